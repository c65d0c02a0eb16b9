# bisha_ksg: synthesis, layout to GDS and the hand-off views, checks and sign-off

TOP := bisha_ksg
THREADS ?= 8
FLOW_DIR ?= build/flow
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := $(wildcard constraints/*.sdc)
MACROS := fakeram_256x64 fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64

# Threshold flavours for synthesis and repair, regular first
FLOW_VT ?= RVT LVT

# Placement target density, from the 54% starting utilization plus the cells
# that timing repair adds in placement
PLACE_DENSITY ?= 0.62

export TOP THREADS FLOW_DIR RTL_FILES MACROS FLOW_VT PLACE_DENSITY
export FLOW_SDC := constraints/func.sdc
export SYNTH_SDC := constraints/func.sdc
export SYNTH_VT := $(FLOW_VT)
export SYNTH_NETLIST := $(FLOW_DIR)/synth/$(TOP).v

include tools/tools.mk
include tools/checks.mk
include tools/gating.mk
include tools/wrap.mk
include tools/handshake.mk
include verif/proofs.mk
-include model/model.mk

.PHONY: synth scan floorplan pdn global_place stitch place cts repair grt route final gds views ci-flow equivalence equivalence-route early check-floorplan test-check-floorplan \
	bumps power-views picture picture-route signoff-bench signoff release clean-flow \
	vt-share start-utilization reset-x-rtl reset-x-netlist own-checks test-own-checks

# Stages, each restartable from its own checkpoint

synth: $(FLOW_DIR)/synth/$(TOP).v
$(FLOW_DIR)/synth/$(TOP).v: design.json $(RTL_FILES) $(SDC_FILES) tools/synth.tcl
	$(call synthesize,$(FLOW_DIR)/synth)

scan: $(FLOW_DIR)/scan.odb
$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/synth/$(TOP).v flow/setup.tcl flow/scan.tcl
	$(call layout,scan)

floorplan: $(FLOW_DIR)/floorplan.odb
$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/scan.odb flow/floorplan.tcl constraints/crossbar_pin_order.txt
	$(call layout,floorplan)

pdn: $(FLOW_DIR)/pdn.odb
$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/floorplan.odb flow/pdn.tcl
	$(call layout,pdn)

global_place: $(FLOW_DIR)/global_place.odb
$(FLOW_DIR)/global_place.odb: $(FLOW_DIR)/pdn.odb flow/global_place.tcl
	$(call layout,global_place)

stitch: $(FLOW_DIR)/stitch.odb
$(FLOW_DIR)/stitch.odb: $(FLOW_DIR)/global_place.odb flow/stitch.tcl
	$(call layout,stitch)

place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/stitch.odb flow/place.tcl
	$(call layout,place)

cts: $(FLOW_DIR)/cts.odb
$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/place.odb flow/cts.tcl
	$(call layout,cts)

repair: $(FLOW_DIR)/repair.odb
$(FLOW_DIR)/repair.odb: $(FLOW_DIR)/cts.odb flow/repair.tcl $(SDC_FILES)
	$(call layout,repair)

grt: $(FLOW_DIR)/grt.odb
$(FLOW_DIR)/grt.odb: $(FLOW_DIR)/repair.odb flow/grt.tcl
	$(call layout,grt)

route: $(FLOW_DIR)/route.odb
$(FLOW_DIR)/route.odb: $(FLOW_DIR)/grt.odb flow/route.tcl flow/eco.tcl
	$(call layout,route)
	$(call layout,eco)

final: $(FLOW_DIR)/final.spef
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/route.odb flow/final.tcl $(SDC_FILES)
	$(call layout,final)

# GDS merged from the routed DEF, the kit's cell GDS and empty fakeram cells
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
VT_TAGS = $(foreach vt,$(FLOW_VT),$(if $(filter SLVT,$(vt)),SL,$(if $(filter LVT,$(vt)),L,R)))
gds: $(FLOW_DIR)/views/$(TOP).gds
$(FLOW_DIR)/views/$(TOP).gds: $(FLOW_DIR)/route.odb flow/gds.py
	mkdir -p $(FLOW_DIR)/views
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/route.def $@ --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
	    $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef) \
	  --gds $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds) --allow-empty '^fake' \
	  > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# Hand-off views: GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDC per mode
views: gds final
	$(call layout_view,slow)
	$(call layout_view,fast)
	cp $(FLOW_DIR)/final.spef $(FLOW_DIR)/views/$(TOP).spef
	$(MAKE) --no-print-directory pin-order views-offsets-SS views-offsets-FF
	ls -l $(FLOW_DIR)/views

# Hand-off files and checks of the views. VIEWS_OUT and VIEWS_WORK let them
# read a finished layout and write elsewhere.
VIEWS_OUT ?= $(FLOW_DIR)/views
VIEWS_WORK ?= $(FLOW_DIR)
BIST_DIR ?= $(CHECKS_DIR)/bist_netlist
BIST_PLUSARGS ?=
.PHONY: pin-order liberty-compare bist-netlist test-views

pin-order:
	python3 scripts/pin_order.py $(FLOW_DIR)/route.def --output $(VIEWS_OUT)/$(TOP).pin_order.txt

views-offsets-%:
	THREADS=4 python3 scripts/group_offsets.py --corner $* --def $(FLOW_DIR)/route.def --spef $(FLOW_DIR)/final.spef \
	  --work $(VIEWS_WORK)/views_offsets --output $(VIEWS_OUT)/$(TOP).offsets_$*.txt

liberty-compare:
	THREADS=4 python3 scripts/liberty_compare.py --views $(FLOW_DIR)/views --work $(VIEWS_WORK)/liberty_compare \
	  --output $(VIEWS_WORK)/liberty_compare/table.txt

bist-netlist:
	$(call bist_netlist,$(BIST_DIR),$(FLOW_DIR)/views/$(TOP).v,$(BIST_PLUSARGS))

test-views:
	status=0; for test in pin_order bench_result liberty_compare; do \
	  python3 tests/test_$$test.py || status=1; \
	done; exit $$status

# CI: the flow through placement, held to every mode's constraints
ci-flow: place
	$(call layout_check,func)
	$(call layout_check,shift)
	$(call layout_check,capture)
	$(call layout_check,bist)

equivalence: place
	$(call equivalence,$(FLOW_DIR)/place.v)

equivalence-route: final
	$(call equivalence,$(FLOW_DIR)/views/$(TOP).v)

# Sign-off

# Supply sources at the bumps that land on the floorplan's core
bumps: floorplan
	python3 scripts/bump_sources.py $(FLOW_DIR)/floorplan.def signoff/bumps.toml

power-views:
	python3 scripts/macro_power_views.py build/power_views $(MACROS)

early: place power-views
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW_DIR)/place.def

signoff-bench: power-views
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench,coverage,mutants

# The whole sign-off: every stage to the hand-off views, the command in both power
# workloads, one after the other since each takes about 30 GB, each recorded in
# runs/signoff.csv, then the own checks.
# Four jobs keep a run of this size within the machine's memory.
SIGNOFF_JOBS ?= 4
signoff: views power-views
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) -D workload=shift --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# The release: the same two runs under sign-off's release bars, where nothing
# may be open and the figures must agree with the committed runs/signoff.csv,
# then the own checks.
release: views power-views
	status=0; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) --release || status=1; \
	signoff run signoff/$(TOP).toml -j $(SIGNOFF_JOBS) -D workload=shift --release || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	exit $$status

# Floorplan and scan targets

check-floorplan: place
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --floorplan $(FLOW_DIR)/floorplan.def
	python3 scripts/check_chains.py $(FLOW_DIR)/place.def

test-check-floorplan:
	python3 tests/test_check_floorplan.py
	python3 tests/test_check_chains.py

# Own checks on the latest layout stage, for what sign-off does not measure

CHECKS_DIR ?= build/checks
# the stage whose DEF was written last, and the netlist written last
CHECK_STAGE ?= $(basename $(notdir $(firstword $(shell ls -t $(wildcard $(foreach stage,route grt repair cts place,$(FLOW_DIR)/$(stage).def)) 2>/dev/null))))
CHECK_NETLIST ?= $(firstword $(shell ls -t $(wildcard $(FLOW_DIR)/views/$(TOP).v $(foreach stage,route grt repair cts place,$(FLOW_DIR)/$(stage).v)) 2>/dev/null))
# parasitics for the group offsets: the final extraction if it is newer than the
# routed DEF, else a routed DEF is extracted here and a placed one estimated
FINAL_SPEF = $(shell test $(FLOW_DIR)/final.spef -nt $(FLOW_DIR)/route.def 2>/dev/null && echo $(FLOW_DIR)/final.spef)
CHECK_SPEF_SS ?= $(if $(filter route,$(CHECK_STAGE)),$(FINAL_SPEF))
CHECK_SPEF_FF ?= $(if $(filter route,$(CHECK_STAGE)),$(FINAL_SPEF))
SCAN_DIR ?= $(CHECKS_DIR)/scan
SCAN_NETLIST ?= $(CHECK_NETLIST)
SCAN_CHAINS ?= $(FLOW_DIR)/chains.txt
SCAN_PROTOCOL ?= dead_cycle
SCAN_DUT ?= $(TOP)
RESET_X_DIR ?= $(CHECKS_DIR)/reset_x
RESET_X_TOP ?= rtl/bisha_ksg.sv
RESET_X_NETLIST ?= $(CHECK_NETLIST)
RESET_X_TIE_OFF ?=
OWN_CHECKS := vt-share start-utilization group-offsets-SS group-offsets-FF reset-x-rtl reset-x-netlist scan-shift-SS scan-shift-FF \
  handshake-checks

vt-share:
	python3 scripts/vt_share.py $(FLOW_DIR)/$(CHECK_STAGE).def

start-utilization:
	python3 scripts/start_utilization.py $(FLOW_DIR)/$(CHECK_STAGE).def $(FLOW_DIR)/floorplan.def

group-offsets-%:
	THREADS=4 python3 scripts/group_offsets.py --corner $* --def $(FLOW_DIR)/$(CHECK_STAGE).def $(if $(CHECK_SPEF_$*),--spef $(CHECK_SPEF_$*)) \
	  --work $(CHECKS_DIR)

reset-x-rtl:
	$(call reset_x_rtl,$(RESET_X_DIR)/rtl,$(RESET_X_TOP))

reset-x-netlist:
	$(call reset_x_netlist,$(RESET_X_DIR)/netlist,$(RESET_X_NETLIST),$(RESET_X_TIE_OFF))

scan-shift-%:
	$(call scan_shift,$(SCAN_DIR),$(SCAN_NETLIST),$(SCAN_CHAINS),$*,$(SCAN_PROTOCOL),$(SCAN_DUT))

# Every own check runs, each into CHECK.out and CHECK.rc, before the summary judges them
own-checks:
	mkdir -p $(CHECKS_DIR)
	echo "inputs: $(FLOW_DIR)/$(CHECK_STAGE).def, $(CHECK_NETLIST), $(SCAN_CHAINS), parasitics $(or $(sort $(CHECK_SPEF_SS) $(CHECK_SPEF_FF)),extracted or estimated)" \
	  > $(CHECKS_DIR)/inputs.txt
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check > $(CHECKS_DIR)/$$check.out 2>&1; echo $$? > $(CHECKS_DIR)/$$check.rc; \
	done
	python3 scripts/own_checks_summary.py $(CHECKS_DIR) $(OWN_CHECKS)

test-own-checks:
	status=0; for test in vt_share start_utilization group_offsets reset_x scan_shift handshake; do \
	  python3 tests/test_$$test.py || status=1; \
	done; exit $$status

picture: place
	PICTURE_STAGE=place PICTURE_WIDTH=2400 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
# The viewer leaves out cells under a few pixels, so the placed picture is drawn large and scaled down
	convert runs/$(TOP)_place.png -resize 600x runs/$(TOP)_place.png

picture-route: route
	PICTURE_STAGE=route PICTURE_WIDTH=600 QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture_route.log 2>&1 || { tail -20 $(FLOW_DIR)/picture_route.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR)
