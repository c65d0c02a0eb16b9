# Counter wrap bench on Poppy: more than 65,536 orders with counter snapshots
# around the byte wraps. WRAP_RTL is the folder the design's files are read
# from, so a test can run the bench on a changed copy. The gate-open
# assertions are bound here too, since only this bench carries into byte 2.

WRAP_DIR ?= $(CHECKS_DIR)/counter_wrap
WRAP_RTL ?= .
WRAP_TIMEOUT ?= 300
WRAP_FILES = $(addprefix $(WRAP_RTL)/,$(RTL_FILES))

.PHONY: counter-wrap test-counter-wrap

counter-wrap:
	mkdir -p $(WRAP_DIR)
	md5sum $(WRAP_FILES) > $(WRAP_DIR)/rtl.md5
	timeout $(WRAP_TIMEOUT) poppy sim $(WRAP_FILES) $(OWN_CELL_MODELS) $(MACRO_MODELS) tb/ksg_tb_pkg.sv verif/counter_wrap_tb.sv \
	  verif/ksg_gate_checks.sv +incdir+tb/models --top counter_wrap_tb --seed 1 --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(WRAP_DIR)/sim.log 2>&1; status=$$?; \
	  grep -E '^(snapshot|counter_wrap)' $(WRAP_DIR)/sim.log; grep -m 20 -E '^ERROR' $(WRAP_DIR)/sim.log; \
	  echo "simulator exit $$status"; test $$status -eq 0 && grep -q '^counter_wrap PASS$$' $(WRAP_DIR)/sim.log

test-counter-wrap:
	python3 tests/test_counter_wrap.py --work $(WRAP_DIR)/test
