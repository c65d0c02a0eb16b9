# Proofs for the gated RTL, with sby, from verif/proofs

.PHONY: gate-proofs test-gate-proofs

# The bad tasks of the .sby files read their copies from this folder, so it is fixed
PROOFS_DIR := build/checks/proofs
PROOFS_JOBS ?= 2
PROOFS_TIMEOUT_S ?= 600

PROOFS_GOOD := bank_hold:bank2 bank_hold:bank6 kill_manager_init:good
PROOFS_BAD := bank_hold:bank2_bad bank_hold:bank6_bad kill_manager_init:bad

# proof_jobs JOBS STATUS EXIT: every FILE:TASK of JOBS in its own folder, each held to
# the status word that sby writes and to its exit code. A missing status, an error or a
# time-out never matches.
define proof_jobs
	mkdir -p $(PROOFS_DIR)
	status=0; runs=0; for job in $(1); do \
	  file=$${job%%:*}; task=$${job#*:}; work=$(PROOFS_DIR)/$${file}_$$task; start=$$(date +%s); \
	  timeout $(PROOFS_TIMEOUT_S) sby -f -j $(PROOFS_JOBS) -d $$work verif/proofs/$$file.sby $$task > $$work.log 2>&1; exit_code=$$?; \
	  result=$$(cut -d' ' -f1 $$work/status 2>/dev/null); \
	  if [ "$$result" = $(2) ] && [ $$exit_code = $(3) ]; then verdict="as expected"; else verdict=WRONG; status=1; fi; \
	  echo "$$file $$task: $${result:-no status}, exit $$exit_code, $$(( $$(date +%s) - start )) s, $$verdict"; \
	  grep -ho 'failed assertion .*' $$work.log | sort -u | sed 's/^/  /'; \
	  runs=$$((runs + 1)); \
	done; \
	test $$runs -gt 0 || status=1; exit $$status
endef

gate-proofs:
	$(call proof_jobs,$(PROOFS_GOOD),PASS,0)

# Bad copies made from the RTL: a bank whose group enable misses its cancel term, and a
# kill manager whose reset leaves the marks. Each sed must change exactly one line.
test-gate-proofs:
	rm -rf $(PROOFS_DIR)/bad && mkdir -p $(PROOFS_DIR)/bad
	sed 's/^\( *group_write\[g\] = group_write\[g\] | ret_group\[i\]\[g\]\) | cancel_group\[i\]\[g\];$$/\1;/' \
	  rtl/ksg_live_bank.sv > $(PROOFS_DIR)/bad/ksg_live_bank.sv
	sed '/^ *rec_mark <= .0;$$/d' rtl/ksg_kill_manager.sv > $(PROOFS_DIR)/bad/ksg_kill_manager.sv
	for unit in ksg_live_bank ksg_kill_manager; do \
	  changed=$$(diff rtl/$$unit.sv $(PROOFS_DIR)/bad/$$unit.sv | grep -c '^<'); \
	  test $$changed = 1 || { echo "$$unit: $$changed lines changed in the bad copy, not 1"; exit 1; }; \
	done
	$(call proof_jobs,$(PROOFS_BAD),FAIL,2)
