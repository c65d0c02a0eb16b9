# bisha_ksg: synthesis, layout through placement, checks and sign-off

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
-include model/model.mk

.PHONY: synth scan floorplan pdn place ci-flow equivalence early check-floorplan test-check-floorplan \
	bumps power-views picture signoff-bench clean-flow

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

place: $(FLOW_DIR)/place.odb
$(FLOW_DIR)/place.odb: $(FLOW_DIR)/pdn.odb flow/place.tcl
	$(call layout,place)

# CI: the flow through placement, held to every mode's constraints
ci-flow: place
	$(call layout_check,func)
	$(call layout_check,shift)
	$(call layout_check,capture)
	$(call layout_check,bist)

equivalence: place
	$(call equivalence,$(FLOW_DIR)/place.v)

# Sign-off

# Supply sources at the bumps that land on the floorplan's core
bumps: floorplan
	python3 scripts/bump_sources.py $(FLOW_DIR)/floorplan.def signoff/bumps.toml

power-views:
	python3 scripts/macro_power_views.py build/power_views $(MACROS)

early: place power-views
	signoff run signoff/$(TOP).toml -j $(THREADS) --early $(FLOW_DIR)/place.def

signoff-bench: power-views
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench

# Floorplan and scan targets

check-floorplan: place
	python3 scripts/check_floorplan.py $(FLOW_DIR)/place.def --floorplan $(FLOW_DIR)/floorplan.def

test-check-floorplan:
	python3 tests/test_check_floorplan.py

picture: place
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }

clean-flow:
	rm -rf $(FLOW_DIR)
