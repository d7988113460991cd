# ============================================================================
# checks.mk
# Floorplan, scan, X and SLVT checks of the placed levels
# ============================================================================

# Included after the flow fragments, whose stage targets these checks read.
ifndef BANK_BUILD
$(error scripts/checks.mk needs flow/stlb_bank/stlb_bank.mk included first)
endif
ifndef TOP_BUILD
$(error scripts/checks.mk needs flow/stlb/stlb.mk included first)
endif

CHECKS_BUILD   := build/checks
CHECKS_CASES   := $(CHECKS_BUILD)/cases
CHECK_OPENROAD := $(OPENROAD) -no_init -no_splash -threads 1 -exit

BANK_PLACED    := $(BANK_BUILD)/3_place.odb
BANK_PLANNED   := $(BANK_BUILD)/2_floorplan.odb
TOP_PLACED     := $(TOP_BUILD)/3_place.odb
BANK_FINAL     := $(BANK_BUILD)/6_final.odb
TOP_FINAL      := $(TOP_BUILD)/6_final.odb

FLOORPLAN_CASES := $(basename $(notdir $(wildcard tests/cases/bank_*.tcl tests/cases/top_*.tcl)))
FLAT_CASES      := $(wildcard tests/cases/flat_*.sh)

.PHONY: checks bank-floorplan-check top-floorplan-check x-check bank-scan-flush top-scan-flush \
        slvt-check flat-timing checks-selftest floorplan-check-selftest x-check-selftest \
        scan-flush-selftest slvt-check-selftest flat-timing-selftest nested-drc-check nested-drc-selftest

# Flat timing and the nested DRC check read the sign-off run folders, so
# they stand apart from the checks on the databases.
checks: bank-floorplan-check top-floorplan-check x-check bank-scan-flush top-scan-flush slvt-check

# ---------------------------------------------------------------- runs
# $(call check_run,NAME,COMMAND) keeps the log and the wall time, and shows
# the verdict lines and every miss.
define check_run
	@mkdir -p $(CHECKS_BUILD)/logs
	@start=$$(date +%s); \
	$(2) > $(CHECKS_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	printf '%-26s %6d s  exit %d  %s\n' $(1) $$seconds $$status "$$(date -u +%FT%TZ)" >> $(CHECKS_BUILD)/logs/run_times.txt; \
	grep -E '^(FAIL|ok|FLOORPLAN CHECK|X-CHECK|x-check|SCAN FLUSH|scan-flush|SLVT CHECK|NESTED DRC)' $(CHECKS_BUILD)/logs/$(1).log; \
	echo "$(1): $$seconds s, exit $$status, log $(CHECKS_BUILD)/logs/$(1).log"; \
	exit $$status
endef

# ---------------------------------------------------------------- floorplan and scan targets
bank-floorplan-check: $(BANK_PLACED) $(BANK_PLANNED)
	$(call check_run,bank_floorplan_check,CHECK_LEVEL=stlb_bank CHECK_DB=$(BANK_PLACED) \
	  CHECK_FLOORPLAN_DB=$(BANK_PLANNED) $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

top-floorplan-check: $(TOP_PLACED)
	$(call check_run,top_floorplan_check,CHECK_LEVEL=stlb CHECK_DB=$(TOP_PLACED) \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl)

# ---------------------------------------------------------------- four-state run
x-check:
	$(call check_run,x_check,bash scripts/check_x.sh)

# ---------------------------------------------------------------- scan shift
# The chains are flushed through the routed netlists.
bank-scan-flush: $(BANK_FINAL)
	$(call check_run,bank_scan_flush,BANK_DB=$(BANK_FINAL) bash scripts/scan_flush.sh stlb_bank)

top-scan-flush: $(BANK_FINAL) $(TOP_FINAL)
	$(call check_run,top_scan_flush,BANK_DB=$(BANK_FINAL) TOP_DB=$(TOP_FINAL) bash scripts/scan_flush.sh stlb)

# ---------------------------------------------------------------- threshold voltage
# The combined figure counts the bank four times, as placed, from the
# routed databases.
slvt-check: $(BANK_FINAL) $(TOP_FINAL)
	$(call check_run,slvt_check,SLVT_INPUTS="$(BANK_FINAL)*4 $(TOP_FINAL)" \
	  $(CHECK_OPENROAD) scripts/slvt_share.tcl)

# ---------------------------------------------------------------- flat timing
# Both levels from their sign-off run folders, at SS and FF in both modes.
flat-timing:
	@bash scripts/flat_timing.sh

# ---------------------------------------------------------------- bad inputs
# Each bad input must make its check fail, with the miss that its header
# expects, while the good input passes.
checks-selftest: floorplan-check-selftest x-check-selftest scan-flush-selftest slvt-check-selftest \
                 flat-timing-selftest nested-drc-selftest

floorplan-check-selftest: bank-floorplan-check top-floorplan-check \
                          $(addprefix $(CHECKS_CASES)/,$(addsuffix .caught,$(FLOORPLAN_CASES)))
	@echo "floorplan-check-selftest: all $(words $(FLOORPLAN_CASES)) bad inputs caught, good databases pass"

# A case edits a copy of the placed or floorplan database, or overrides
# the level's setup.
$(CHECKS_CASES)/%.caught: tests/cases/%.tcl scripts/check_floorplan.tcl $(BANK_PLACED) $(BANK_PLANNED) $(TOP_PLACED) FORCE
	@mkdir -p $(@D)
	@rm -f $@
	@level=$$(sed -n 's/^# level: *//p' $<); \
	input=$$(sed -n 's/^# input: *//p' $<); \
	expect=$$(sed -n 's/^# expect: *//p' $<); \
	if [ "$$level" = stlb_bank ]; then placed=$(BANK_PLACED); planned=$(BANK_PLANNED); \
	else placed=$(TOP_PLACED); planned=; fi; \
	override=; source=; \
	case "$$input" in \
	  placed)    source=$$placed;  placed=$(@D)/$*.odb ;; \
	  floorplan) source=$$planned; planned=$(@D)/$*.odb ;; \
	  setup)     override=$< ;; \
	  *)         echo "$*: unknown input '$$input'"; exit 1 ;; \
	esac; \
	if [ -n "$$source" ]; then \
	  printf 'read_db %s\nsource %s\nwrite_db %s\n' $$source $< $(@D)/$*.odb > $(@D)/$*.apply.tcl; \
	  $(CHECK_OPENROAD) $(@D)/$*.apply.tcl > $(@D)/$*.apply.log 2>&1 \
	    || { tail -5 $(@D)/$*.apply.log; echo "$*: the bad input does not apply"; exit 1; }; \
	fi; \
	CHECK_LEVEL=$$level CHECK_DB=$$placed CHECK_FLOORPLAN_DB=$$planned CHECK_SETUP_OVERRIDE=$$override \
	  $(CHECK_OPENROAD) scripts/check_floorplan.tcl > $(@D)/$*.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -E "^FAIL: .*$$expect" $(@D)/$*.log > $(@D)/$*.lines; then \
	  echo "$*: caught, $$(head -1 $(@D)/$*.lines)"; touch $@; \
	else \
	  echo "$*: NOT caught (exit $$status, expected '$$expect'), log $(@D)/$*.log"; exit 1; \
	fi

x-check-selftest: x-check
	@if bash scripts/check_x.sh tests/cases/x_no_reset.plusargs > $(CHECKS_BUILD)/x_check_selftest.log 2>&1; then \
	  echo "x-check-selftest: x_no_reset NOT caught"; exit 1; fi
	@grep -q '^X-CHECK FAIL: .* unknown samples' $(CHECKS_BUILD)/x_check_selftest.log \
	  || { echo "x-check-selftest: x_no_reset failed without unknown outputs"; exit 1; }
	@echo "x-check-selftest: x_no_reset caught, $$(grep '^X-CHECK FAIL' $(CHECKS_BUILD)/x_check_selftest.log)"

scan-flush-selftest: bank-scan-flush
	@if BANK_DB=$(BANK_FINAL) bash scripts/scan_flush.sh stlb_bank tests/cases/scan_si_tied_low.sed \
	    > $(CHECKS_BUILD)/scan_flush_selftest.log 2>&1; then \
	  echo "scan-flush-selftest: scan_si_tied_low NOT caught"; exit 1; fi
	@grep -q '^SCAN FLUSH FAIL: 1 of 2 chains' $(CHECKS_BUILD)/scan_flush_selftest.log \
	  || { echo "scan-flush-selftest: scan_si_tied_low failed otherwise, see $(CHECKS_BUILD)/scan_flush_selftest.log"; exit 1; }
	@echo "scan-flush-selftest: scan_si_tied_low caught, $$(grep '^SCAN FLUSH FAIL' $(CHECKS_BUILD)/scan_flush_selftest.log)"

slvt-check-selftest: slvt-check
	@mkdir -p $(CHECKS_CASES)
	@printf 'read_db %s\nwrite_verilog %s\n' $(BANK_FINAL) $(CHECKS_CASES)/slvt_all_slvt.v > $(CHECKS_CASES)/slvt_netlist.tcl
	@$(CHECK_OPENROAD) $(CHECKS_CASES)/slvt_netlist.tcl > $(CHECKS_CASES)/slvt_netlist.log 2>&1
	@sed -i -f tests/cases/slvt_all_slvt.sed $(CHECKS_CASES)/slvt_all_slvt.v
	@if SLVT_INPUTS=$(CHECKS_CASES)/slvt_all_slvt.v $(CHECK_OPENROAD) scripts/slvt_share.tcl \
	    > $(CHECKS_BUILD)/slvt_check_selftest.log 2>&1; then \
	  echo "slvt-check-selftest: slvt_all_slvt NOT caught"; exit 1; fi
	@grep -q '^FAIL .*slvt_all_slvt.v' $(CHECKS_BUILD)/slvt_check_selftest.log \
	  || { echo "slvt-check-selftest: slvt_all_slvt failed otherwise"; exit 1; }
	@echo "slvt-check-selftest: slvt_all_slvt caught, $$(grep '^FAIL' $(CHECKS_BUILD)/slvt_check_selftest.log)"

# A flat timing case fails on its own FAIL line, which names the budget or
# input that it breaks, so it needs no passing run beside it.
flat-timing-selftest:
	@for file in $(FLAT_CASES); do \
	  bash scripts/flat_timing.sh $$file || exit 1; \
	done
	@echo "flat-timing-selftest: all $(words $(FLAT_CASES)) bad inputs caught"

# ---------------------------------------------------------------- DRC over the banks' SRAMs
# The top's sign-off does not draw the SRAM black boxes inside the banks,
# so the banks' via arrays onto the SRAMs' M4 supply pins break M4.W.3
# there, which the bank's own sign-off, drawing those pins, does not.
# Every marker of the rule must lie over an SRAM outline.
NESTED_DRC_RULES := M4.W.3
NESTED_DRC_RUN    = klayout -zz -rd gds=$(TOP_BUILD)/6_final.gds \
                    -rd lef=$(FLOW_HOME)/platforms/asap7/lef/fakeram7_128x64.lef \
                    -rd rules=$(NESTED_DRC_RULES) -r scripts/check_nested_drc.py

nested-drc-check:
	$(call check_run,nested_drc,$(NESTED_DRC_RUN) -rd drc=build/signoff/stlb/drc)

nested-drc-selftest:
	@rm -rf $(CHECKS_CASES)/nested_drc_outside
	@bash tests/cases/nested_drc_outside.sh build/signoff/stlb/drc $(CHECKS_CASES)/nested_drc_outside
	@$(NESTED_DRC_RUN) -rd drc=$(CHECKS_CASES)/nested_drc_outside > $(CHECKS_CASES)/nested_drc_outside.log 2>&1 \
	  && { echo "nested-drc-selftest: nested_drc_outside passed"; exit 1; } \
	  || grep -q '^NESTED DRC FAIL' $(CHECKS_CASES)/nested_drc_outside.log \
	  || { echo "nested-drc-selftest: nested_drc_outside failed otherwise"; exit 1; }
	@echo "nested-drc-selftest: nested_drc_outside caught, $$(grep '^FAIL' $(CHECKS_CASES)/nested_drc_outside.log)"
