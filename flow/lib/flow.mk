# ============================================================================
# flow.mk
# Make helpers shared by the flow fragments
# ============================================================================

ifndef FLOW_MK_INCLUDED
FLOW_MK_INCLUDED := 1

OPENROAD ?= openroad
YOSYS    ?= yosys
XVFB_RUN ?= xvfb-run -a -s "-screen 0 1600x1200x24"

# The fragments leave the including Makefile's default goal alone.
flow_default_goal := $(.DEFAULT_GOAL)

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------- content stamps
# $(call content_stamp,STAMP,FILES,SETTINGS) is the recipe of a stamp that
# depends on FORCE. The stamp holds the hash of every input file and of the
# settings text, and is rewritten only when that changes, so a stage that
# depends on it reruns when its inputs' content changes, never for a date.
define content_stamp
	@mkdir -p $(dir $(1))
	@{ sha256sum $(2) && echo '$(3)'; } > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; \
	else mv $(1).new $(1); echo "inputs of $(notdir $(basename $(1))) changed"; fi
endef

# ---------------------------------------------------------------- stage runs
# $(call run_stage,NAME,LOG_DIR,COMMAND) runs a tool with its log, adds the
# wall time to LOG_DIR/run_times.txt and prints the log's tail on failure.
define run_stage
	@mkdir -p $(2)
	@echo "$(1): running"
	@start=$$(date +%s); \
	$(3) > $(2)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%-22s %6d s  exit %d  %s\n' $(1) $$seconds $$status "$$(date -u +%FT%TZ)" >> $(2)/run_times.txt; \
	echo "$(1): $$seconds s, exit $$status"; \
	if [ $$status -ne 0 ]; then tail -30 $(2)/$(1).log; exit $$status; fi
endef

.DEFAULT_GOAL := $(flow_default_goal)

endif
