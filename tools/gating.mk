# Clock gating checks: gatesyn and eqcheck prove each gated unit equal to its
# release 1.0 RTL, and Poppy runs the testbench with the gate-open assertions.

.PHONY: gate-equiv gate-equiv-job test-gate-equiv gate-checks-run gate-checks test-gate-checks

# Gated units, one line each: the module, then a parameter and its value where
# the proof runs once for each value in use
GATE_UNITS := \
  $(foreach bank,0 1 2 3 4 5 6 7,ksg_live_bank:BANK=$(bank)) \
  ksg_flags \
  ksg_counters \
  ksg_kill_manager:KILL_SLOTS=2 \
  $(foreach port,0 1 2 3,ksg_cancel_port:PORT=$(port)) \
  ksg_mbist

GATE_RELEASE ?= 4fd3855
GATE_EQUIV_THREADS ?= 4
GATE_EQUIV_BUDGET_S ?= 600

# eqcheck refuses paths through links, so the work lies in the cache's real folder
GATE_EQUIV_DIR = $(abspath $(or $(realpath build),build))/checks/gate_equiv
GATE_RELEASE_DIR = $(GATE_EQUIV_DIR)/release
GATE_LIB_DIR = $(GATE_EQUIV_DIR)/libs
gate_job_name = $(subst :,_,$(subst =,,$(1)))

# Every unit into its own folder, then the summary
gate-equiv:
	rm -rf $(GATE_EQUIV_DIR) && mkdir -p $(GATE_EQUIV_DIR)
	for job in $(GATE_UNITS); do \
	  name=$$(echo $$job | tr -d = | tr : _); \
	  $(MAKE) --no-print-directory gate-equiv-job GATE_JOB=$$job GATE_WORK=$(GATE_EQUIV_DIR)/$$name > $(GATE_EQUIV_DIR)/$$name.log 2>&1; \
	  echo $$? > $(GATE_EQUIV_DIR)/$$name.rc; \
	done
	python3 scripts/gate_equiv_summary.py $(GATE_EQUIV_DIR) $(foreach job,$(GATE_UNITS),$(call gate_job_name,$(job)))

# Release sources, straight from the commit: a missing commit stops the run.
# The release's units get the reset handshake mends of the later RTL, so that
# the proofs compare the gating alone.
GATE_RELEASE_PATCH = verif/gate_release_handshake.patch
$(GATE_RELEASE_DIR)/design.json: $(GATE_RELEASE_PATCH)
	git cat-file -e $(GATE_RELEASE)^{commit}
	rm -rf $(GATE_RELEASE_DIR) && mkdir -p $(GATE_RELEASE_DIR)
	git archive -o $(GATE_RELEASE_DIR).tar $(GATE_RELEASE) rtl design.json
	tar -xf $(GATE_RELEASE_DIR).tar -C $(GATE_RELEASE_DIR)
	patch -p1 -d $(GATE_RELEASE_DIR) < $(GATE_RELEASE_PATCH)

# Libraries, unpacked once, since eqcheck reads no gzip
$(GATE_LIB_DIR)/done:
	rm -rf $(GATE_LIB_DIR) && mkdir -p $(GATE_LIB_DIR)
	for lib in $(KIT_LIBS); do name=$$(basename $$lib .gz); \
	  case $$lib in *.gz) gzip -dc $$lib > $(GATE_LIB_DIR)/$$name;; *) cp $$lib $(GATE_LIB_DIR)/$$name;; esac || exit 1; done
	touch $@

# One proof: GATE_JOB is a line of GATE_UNITS, GATE_WORK its folder, and
# GATE_RTL the release 1.1 sources (the design's by default).
GATE_JOB ?=
GATE_WORK ?=
GATE_RTL ?= $(RTL_FILES)
gate_unit = $(firstword $(subst :, ,$(GATE_JOB)))
gate_parameters = $(addprefix -parameter ,$(wordlist 2,9,$(subst :, ,$(GATE_JOB))))
gate_libraries = $(foreach lib,$(KIT_LIBS),$(GATE_LIB_DIR)/$(notdir $(lib:.gz=)))

# gate_synthesize INCLUDE FILES OPTIONS COMMANDS LOG: gatesyn's commands as in
# tools/synth.tcl. Flops map to DFFHQN, clock gates come from the source
# alone, and every register stays by name, so that eqcheck pairs them.
define gate_synthesize
	gatesyn -e "set_thread_count $(GATE_EQUIV_THREADS)" "read_liberty {$(gate_libraries)}" \
	  "set_dont_use {DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}" \
	  "set_register_policy keep" "set_keep_registers" "set_design_rules -same_polarity" \
	  "read_rtl -top $(gate_unit) $(gate_parameters) -include $(1) -undefined fixed {$(2)}" \
	  "synthesize -effort low -period 1000 -provable $(3)" $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# gate_equiv_job FOLDER GOLDEN NETLIST GATES [CONSTANTS]: an eqcheck job of two
# files in FOLDER/in, register by register on the unit's clock
define gate_equiv_job
	printf '%s\n' "input_paths:" "  - ['in/$(2)']" "  - ['in/$(3)']" \
	  "verilog_design1_top: '$(gate_unit)'" "verilog_design2_top: '$(gate_unit)'" \
	  "liberty_files: [$(subst $(gate_space),$(gate_comma) ,$(strip $(foreach lib,$(gate_libraries),'$(lib)')))]" \
	  "registers: paired" "coarse_cells: words" "golden_x: free" "controls: plain" "clock: ['clk']" \
	  "clock_gates: $(4)" $(if $(5),"constants: {$(5)}") "hints: ['in/stages']" \
	  "threads: $(GATE_EQUIV_THREADS)" "budget_wall_s: $(GATE_EQUIV_BUDGET_S)" "report_json: 'report.json'" > $(1)/job.yaml
	cd $(1) && eqcheck --config job.yaml > eqcheck.log 2>&1; echo $$? > $(1).rc
	grep -h Verdict $(1)/eqcheck.log || echo "$(1): no verdict in eqcheck.log"
endef
gate_comma := ,
gate_space := $(subst ,, )

# The release unit gains the scan_en input of release 1.1, unread, so that the
# ports pair; eqcheck holds it at 0 on both sides.
gate-equiv-job: $(GATE_RELEASE_DIR)/design.json $(GATE_LIB_DIR)/done
	test -n "$(GATE_JOB)" && test -n "$(GATE_WORK)"
	rm -rf $(GATE_WORK) && mkdir -p $(GATE_WORK)/release/in $(GATE_WORK)/rtl/in
	echo $$(date +%s) > $(GATE_WORK)/start
	release=$(GATE_RELEASE_DIR)/rtl/$(gate_unit).sv; \
	  test -f $$release || { echo "$(gate_unit): no $$release in release $(GATE_RELEASE)"; exit 1; }; \
	  ! grep -q scan_en $$release || { echo "$(gate_unit): release $(GATE_RELEASE) already has scan_en"; exit 1; }; \
	  sed -E 's/^(\s*input\s+logic\s+rst\s*,)$$/\1\n  input  logic scan_en,/' $$release > $(GATE_WORK)/$(gate_unit)_release.sv; \
	  test $$(grep -c scan_en $(GATE_WORK)/$(gate_unit)_release.sv) = 1 || { echo "$(gate_unit): no single rst input to add scan_en to"; exit 1; }
	cd $(GATE_RELEASE_DIR) && files=$$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); \
	  echo " $$files " | grep -q " rtl/$(gate_unit).sv " || { echo "$(gate_unit): not among the release's files"; exit 1; }; \
	  files=$$(echo $$files | sed "s#rtl/$(gate_unit).sv#$(GATE_WORK)/$(gate_unit)_release.sv#"); \
	  $(call gate_synthesize,rtl,$$files,-words $(GATE_WORK)/release/in/golden.v -removed $(GATE_WORK)/release_registers.txt,,$(GATE_WORK)/synth_release.log)
	$(call gate_synthesize,rtl,$(GATE_RTL),-words $(GATE_WORK)/rtl/in/golden.v -removed $(GATE_WORK)/registers.txt -stages $(GATE_WORK)/rtl/in/stages,"write_netlist -flat $(GATE_WORK)/rtl/in/net.v",$(GATE_WORK)/synth.log)
	cp $(GATE_WORK)/rtl/in/net.v $(GATE_WORK)/release/in/net.v
	cp -r $(GATE_WORK)/rtl/in/stages $(GATE_WORK)/release/in/stages
# A bit that is not kept is a wire or constant in the words, which eqcheck takes on trust
	for record in release_registers registers; do \
	  awk -F'\t' '!/^#/ && $$2 != "class" && $$2 != "kept"' $(GATE_WORK)/$$record.txt > $(GATE_WORK)/$$record.unpaired; \
	  test ! -s $(GATE_WORK)/$$record.unpaired || { echo "$(gate_unit): register bits not kept in $$record.txt:"; head $(GATE_WORK)/$$record.unpaired; exit 1; }; \
	done
# release 1.0 against the gated netlist, each gate folded into its flops as their load enable
	$(call gate_equiv_job,$(GATE_WORK)/release,golden.v,net.v,as_enables,scan_en: 0)
# the gated netlist against its own RTL, gates as cells
	$(call gate_equiv_job,$(GATE_WORK)/rtl,golden.v,net.v,as_cells)
	echo $$(( $$(date +%s) - $$(cat $(GATE_WORK)/start) )) > $(GATE_WORK)/seconds
	test "$$(cat $(GATE_WORK)/release.rc)" = 0 && test "$$(cat $(GATE_WORK)/rtl.rc)" = 0

# A bank whose group enable misses a write term must fail the proof as not equal
test-gate-equiv:
	python3 tests/test_gate_equiv.py $(GATE_EQUIV_DIR)/test

# gate-checks-run: one testbench run in Poppy with the gate-open assertions
# bound, GATE_CHECKS_RTL in place of the design's sources. The bench's files
# come from design.json, with the assertions added where it lacks them.
GATE_CHECKS_DIR ?= $(CHECKS_DIR)/gate_checks
GATE_CHECKS_RTL ?= $(RTL_FILES)
GATE_CHECKS_TEST ?= +test=workload
GATE_CHECKS_LOG ?= $(GATE_CHECKS_DIR)/gate_checks.log
# a gate forced open fires in every cycle, so the run ends at the 20th message
GATE_CHECKS_ERRORS ?= 20
GATE_CHECKS_FILE := verif/ksg_gate_checks.sv
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
BENCH_INC := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["inc"]))')
gate-checks-run:
	mkdir -p $(dir $(GATE_CHECKS_LOG))
	timeout $(SIM_TIMEOUT) poppy sim $(GATE_CHECKS_RTL) $(OWN_CELL_MODELS) $(MACRO_MODELS) \
	  $(filter-out $(GATE_CHECKS_FILE),$(BENCH_FILES)) $(GATE_CHECKS_FILE) $(addprefix +incdir+,$(BENCH_INC)) --top ksg_tb \
	  --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --stop-after-errors $(GATE_CHECKS_ERRORS) $(GATE_CHECKS_TEST) > $(GATE_CHECKS_LOG) 2>&1

# Every run of the bench, each into its own log. A run passes when Poppy exits
# 0, no gate-open assertion fired, no BENCH FAIL is printed and BENCH PASS is
# the last line.
gate-checks:
	rm -rf $(GATE_CHECKS_DIR)/runs && mkdir -p $(GATE_CHECKS_DIR)/runs
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' > $(GATE_CHECKS_DIR)/runs/plusargs.txt
	status=0; runs=0; while read -r plusargs; do \
	  name=$$(echo "$$plusargs" | tr -d + | tr ' =' '_-'); log=$(GATE_CHECKS_DIR)/runs/$$name.log; start=$$(date +%s); \
	  $(MAKE) --no-print-directory gate-checks-run GATE_CHECKS_TEST="$$plusargs" GATE_CHECKS_LOG=$$log > /dev/null 2>&1; exit_code=$$?; \
	  fired=$$(grep -c 'clocked with no write or reset' $$log); last=$$(tail -n 1 $$log); \
	  if [ $$exit_code = 0 ] && [ "$$fired" = 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    verdict=PASS; else verdict=FAIL; status=1; fi; \
	  echo "$$plusargs: exit $$exit_code, $$fired gate-open messages, last line '$$last', $$(( $$(date +%s) - start )) s, $$verdict"; \
	  runs=$$((runs + 1)); \
	done < $(GATE_CHECKS_DIR)/runs/plusargs.txt; \
	test $$runs -gt 0 || { echo "no bench run listed in design.json"; status=1; }; \
	echo "gate checks: $$runs runs, $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# A gate of each unit forced open must trip its own assertion
test-gate-checks:
	python3 tests/test_gate_checks.py --work $(GATE_CHECKS_DIR)/test
