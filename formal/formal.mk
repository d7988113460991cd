# ============================================================================
# formal.mk
# Ring and bank proofs, bad inputs, SymbiYosys
# ============================================================================

FORMAL_BUILD := build/formal
SBY          ?= sby

.PHONY: proofs proofs-selftest

# ---------------------------------------------------------------- runs
# $(call sby_run,PROOF,TASK,VERDICT) runs one task of formal/PROOF.sby and
# passes only when the task's status file begins with VERDICT. A task that
# does not run leaves no status and counts as ERROR.
define sby_run
	@mkdir -p $(FORMAL_BUILD)
	@rm -rf $(FORMAL_BUILD)/$(1)_$(2)
	@start=$$(date +%s); \
	$(SBY) -f -d $(FORMAL_BUILD)/$(1)_$(2) formal/$(1).sby $(2) > $(FORMAL_BUILD)/$(1)_$(2).log 2>&1; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$(1)_$(2)/status 2>/dev/null); \
	verdict=$${verdict:-ERROR}; \
	printf '%-20s %-6s %4d s  %-5s expected %s\n' $(1) $(2) $$seconds $$verdict $(3) | tee -a $(FORMAL_BUILD)/run_times.txt; \
	[ "$$verdict" = $(3) ] || { tail -n 20 $(FORMAL_BUILD)/$(1)_$(2).log; exit 1; }
endef

# ---------------------------------------------------------------- proofs at the functional clocks
proofs:
	$(call sby_run,ring_stale_ack,func,PASS)
	$(call sby_run,ring_stale_ack,reach,PASS)
	$(call sby_run,ring_result_error,func,PASS)
	$(call sby_run,ring_result_error,reach,PASS)
	$(call sby_run,bank_fill_drop,func,PASS)
	$(call sby_run,bank_fill_drop,reach,PASS)
	$(call sby_run,bank_sweep_valid,func,PASS)
	$(call sby_run,bank_sweep_valid,reach,PASS)
	$(call sby_run,bank_sweep_gate,func,PASS)
	$(call sby_run,bank_sweep_gate,reach,PASS)
	$(call sby_run,bank_reset_response,func,PASS)
	$(call sby_run,bank_reset_response,reach,PASS)
	$(call sby_run,ring_abort_agrees,func,PASS)
	$(call sby_run,ring_abort_agrees,reach,PASS)

# ---------------------------------------------------------------- bad inputs, which must fail
proofs-selftest:
	$(call sby_run,ring_stale_ack,free,FAIL)
	$(call sby_run,ring_result_error,free,FAIL)
	$(call sby_run,bank_fill_drop,free,FAIL)
	$(call sby_run,bank_sweep_valid,free,FAIL)
	$(call sby_run,bank_sweep_gate,pins,FAIL)
	$(call sby_run,ring_abort_agrees,rearm,FAIL)
