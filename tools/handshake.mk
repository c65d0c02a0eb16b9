# Simulator runs of the handshake bench: resets of one clock domain against the
# toggle handshakes of another, with wire delays into the synchronizers.

HANDSHAKE_DIR ?= $(CHECKS_DIR)/handshake
HANDSHAKE_RTL ?= $(RTL_FILES)
HANDSHAKE_TIMEOUT ?= 300
HANDSHAKE_SEED ?= 1
HANDSHAKE_RUNS := tap_reset acct_reset acct_done_reset acct_done_bist

# Delays as PATH:BIT:PS. A bit that a synchronizer does not have is noted in
# the log and ignored. The BIST controller's synchronizer takes the start
# request on bit 0 and tap_trst_n on bit 1.
HANDSHAKE_DELAYS_tap_reset ?= u_mbist.u_tap_sync:0:40 u_mbist.u_tap_sync:1:300
HANDSHAKE_DELAYS_acct_reset :=
HANDSHAKE_DELAYS_acct_done_reset := u_ring_node.u_core_sync:3:200
HANDSHAKE_DELAYS_acct_done_bist := u_ring_node.u_core_sync:3:200

# the RTL with the delayed synchronizer model in place of its own
HANDSHAKE_FILES = verif/handshake/ksg_sync_delayed.sv $(filter-out %/ksg_sync.sv,$(HANDSHAKE_RTL)) \
  $(OWN_CELL_MODELS) $(MACRO_MODELS) tb/ksg_tb_pkg.sv verif/handshake/handshake_tb.sv

# One run into RUN.log, with its exit status and wall time appended. The
# recipe itself always succeeds, and the judge reads the log.
$(addprefix handshake-sim-,$(HANDSHAKE_RUNS)): handshake-sim-%:
	mkdir -p $(HANDSHAKE_DIR)
	start=$$(date +%s); \
	timeout $(HANDSHAKE_TIMEOUT) poppy sim $(HANDSHAKE_FILES) +incdir+tb/models --top handshake_tb --seed $(HANDSHAKE_SEED) \
	  --threads $(SIM_THREADS) +test=$* $(addprefix +sync_delay=,$(HANDSHAKE_DELAYS_$*)) \
	  +sync_delay_count=$(words $(HANDSHAKE_DELAYS_$*)) > $(HANDSHAKE_DIR)/$*.log 2>&1; status=$$?; \
	echo "simulator exit $$status after $$(( $$(date +%s) - start )) s" >> $(HANDSHAKE_DIR)/$*.log

.PHONY: handshake-checks $(addprefix handshake-,$(HANDSHAKE_RUNS)) $(addprefix handshake-sim-,$(HANDSHAKE_RUNS))

$(addprefix handshake-,$(HANDSHAKE_RUNS)): handshake-%: handshake-sim-%
	python3 scripts/handshake_result.py $(HANDSHAKE_DIR) $*

handshake-checks: $(addprefix handshake-sim-,$(HANDSHAKE_RUNS))
	python3 scripts/handshake_result.py $(HANDSHAKE_DIR) $(HANDSHAKE_RUNS)
