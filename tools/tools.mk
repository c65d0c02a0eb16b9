# Tool commands behind the Makefile's stages: gatesyn synthesizes, laypnr lays
# out, eqcheck proves the placed netlist against the RTL.

SYNTH_EFFORT ?= medium
export SYNTH_EFFORT

# laypnr's own steps, which the stages call as hooks
export FLOW_HOOKS := tools/layout_hooks.tcl

# synthesis OUT_DIR: netlist, reports and the stages that guide eqcheck
define synthesize
	mkdir -p $(1)
	gatesyn tools/synth.tcl $(1) > $(1)/synth.log 2>&1 || { tail -40 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-2]' $(1)/synth.log
endef

# layout STAGE: flow/STAGE.tcl, its log beside the checkpoints
define layout
	mkdir -p $(FLOW_DIR)
	laypnr -threads $(THREADS) -exit flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }
endef

# layout view CORNER: one corner's Liberty (and at SS the LEF abstract) in a session of its own
define layout_view
	VIEW_CORNER=$(1) laypnr -threads $(THREADS) -exit flow/views.tcl > $(FLOW_DIR)/views_$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/views_$(1).log; exit 1; }
endef

# layout check MODE: the placed database against one mode's constraints
define layout_check
	CHECK_MODE=$(1) laypnr -threads $(THREADS) -exit flow/check.tcl > $(FLOW_DIR)/check_$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/check_$(1).log; exit 1; }
	python3 tools/unmatched.py $(FLOW_DIR)/check_$(1).log
endef

# Equivalence of the placed netlist with the RTL, in the cache's real folder,
# since eqcheck refuses paths through links and inputs in its working folder.
# The scan outputs leave both sides: only the netlist's chains drive them.
EQ_DIR = $(realpath build)/flow/eqcheck
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIBS = $(foreach vt,$(FLOW_VT),$(addprefix $(NLDM)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib))
MACRO_LIBS = $(foreach macro,$(MACROS),$(NLDM)/$(macro).lib)

# equivalence NETLIST
define equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in/libs
	for lib in $(KIT_LIBS) $(MACRO_LIBS); do name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(EQ_DIR)/in/libs/$$name;; *) cp $$lib $(EQ_DIR)/in/libs/$$name;; esac; done
	gatesyn ref --top $(TOP) $(addprefix --lib ,$(KIT_LIBS) $(MACRO_LIBS)) --remove-port scan_out \
	  --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || { tail -20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/eqcheck_netlist.py $(1) $(EQ_DIR)/in/net.v
	cp -r $(FLOW_DIR)/synth/stages $(EQ_DIR)/in/stages
	cd $(EQ_DIR) && eqcheck --config $(CURDIR)/tools/eqcheck.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; exit $$status
endef
