# Simulator runs behind the own checks: Poppy runs the reset bench, the scan shift
# bench and the testbench's bist run on a netlist, in four states, and exits 1 on $error.

KIT_MODELS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*.v)
# Our own models of the kit cells that the RTL's wrappers instantiate
OWN_CELL_MODELS = $(addprefix tb/models/,$(addsuffix _ASAP7_75t_R.sv,DFFHQNx1 ICGx1 AO22x2 INVx1 HB4xp67))
MACRO_MODELS = $(foreach macro,$(MACROS),tb/models/$(macro).sv)
SIM_TIMEOUT ?= 900
SIM_THREADS ?= 4

# reset_x_rtl OUT_DIR TOP_FILE: the RTL from all-X, with TOP_FILE in place of rtl/bisha_ksg.sv
define reset_x_rtl
	mkdir -p $(1)
	timeout $(SIM_TIMEOUT) poppy sim $(patsubst rtl/bisha_ksg.sv,$(2),$(RTL_FILES)) $(OWN_CELL_MODELS) $(MACRO_MODELS) \
	  tb/reset_x/reset_x_tb.sv +incdir+tb/models --top reset_x_tb --seed 1 > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(reset_x|RESULT)' $(1)/sim.log; echo "simulator exit $$status"; exit $$status
endef

# reset_x_netlist OUT_DIR NETLIST [TIE_OFF]: a netlist from all-X with the kit's cell models, paths off
define reset_x_netlist
	mkdir -p $(1)
	python3 scripts/sim_netlist.py $(2) $(1)/netlist.v $(if $(3),--tie-off $(3))
	timeout $(SIM_TIMEOUT) poppy sim $(1)/netlist.v $(addprefix -v ,$(KIT_MODELS)) $(MACRO_MODELS) tb/reset_x/reset_x_tb.sv \
	  +incdir+tb/models --top reset_x_tb --seed 1 -nospecify --threads $(SIM_THREADS) > $(1)/sim.log 2>&1; status=$$?; \
	  grep -E '^(reset_x|RESULT)' $(1)/sim.log; echo "simulator exit $$status"; exit $$status
endef

# scan_shift OUT_DIR NETLIST CHAINS CORNER PROTOCOL [TOP]: the aligned reference
# with zero line delay, then the run with the line stages' delay at CORNER
define scan_shift
	mkdir -p $(1)/reference $(1)/$(4)
	python3 scripts/scan_chains.py $(3) $(1)/scan_chains.svh
	python3 scripts/sim_netlist.py $(2) $(1)/netlist.v
	python3 scripts/line_delay.py zero $(1)/reference/line_delay.svh
	python3 scripts/line_delay.py $(4) $(1)/$(4)/line_delay.svh
	timeout $(SIM_TIMEOUT) poppy sim $(1)/netlist.v $(MACRO_MODELS) tb/scan/scan_line_cell.sv $(addprefix -v ,$(KIT_MODELS)) \
	  tb/scan/scan_shift_tb.sv +incdir+$(1) +incdir+$(1)/reference +incdir+tb/models --top scan_shift_tb -nospecify \
	  -DSCAN_DUT=$(or $(6),$(TOP)) --threads $(SIM_THREADS) +mode=record +protocol=$(5) +stream=$(1)/reference/stream_$(5).txt \
	  > $(1)/reference/sim_$(5).log 2>&1; status=$$?; \
	  grep -E '^(scan_shift|RESULT)' $(1)/reference/sim_$(5).log | sed 's/^/reference: /'; echo "simulator exit $$status"; exit $$status
	timeout $(SIM_TIMEOUT) poppy sim $(1)/netlist.v $(MACRO_MODELS) tb/scan/scan_line_cell.sv $(addprefix -v ,$(KIT_MODELS)) \
	  tb/scan/scan_shift_tb.sv +incdir+$(1) +incdir+$(1)/$(4) +incdir+tb/models --top scan_shift_tb -nospecify \
	  -DSCAN_DUT=$(or $(6),$(TOP)) --threads $(SIM_THREADS) +mode=compare +protocol=$(5) +stream=$(1)/reference/stream_$(5).txt +corner=$(4) \
	  > $(1)/$(4)/sim_$(5).log 2>&1; status=$$?; \
	  grep -E '^(scan_shift|RESULT)' $(1)/$(4)/sim_$(5).log; echo "simulator exit $$status"; exit $$status
endef

# bist_netlist OUT_DIR NETLIST [PLUSARGS]: the testbench's bist run on a netlist with the kit's cell models, paths off
BIST_TIMEOUT ?= 600
define bist_netlist
	mkdir -p $(1)
	python3 scripts/sim_netlist.py $(2) $(1)/netlist.v
	timeout $(BIST_TIMEOUT) poppy sim $(1)/netlist.v $(addprefix -v ,$(KIT_MODELS)) $(MACRO_MODELS) tb/ksg_tb_pkg.sv tb/ksg_tb.sv \
	  +incdir+tb +incdir+tb/models --top ksg_tb --seed 1 -nospecify --threads $(SIM_THREADS) +test=bist $(3) > $(1)/sim.log 2>&1; \
	  python3 scripts/bench_result.py $(1)/sim.log --run bist --figure bist_cycles --exit $$?
endef
