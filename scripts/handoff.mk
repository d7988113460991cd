# ============================================================================
# handoff.mk
# Hand-off views of both levels from their final databases
# ============================================================================

# Included after the flow fragments, whose build folders these views read.
ifndef BANK_BUILD
$(error scripts/handoff.mk needs flow/stlb_bank/stlb_bank.mk included first)
endif
ifndef TOP_BUILD
$(error scripts/handoff.mk needs flow/stlb/stlb.mk included first)
endif

HANDOFF          := build/handoff
HANDOFF_BANK     := $(HANDOFF)/stlb_bank
HANDOFF_TOP      := $(HANDOFF)/stlb
HANDOFF_LOGS     := $(HANDOFF)/logs
HANDOFF_STAMPS   := $(HANDOFF)/stamps
HANDOFF_OPENROAD := $(OPENROAD) -no_init -no_splash -threads 1 -exit
HANDOFF_ENV      := HANDOFF_DIR=$(HANDOFF)

# The sources are the final stage's files. They are hashed, never made
# here, so that a hand-off never starts a flow stage.
HANDOFF_BANK_DB  ?= $(BANK_BUILD)/6_final.odb
HANDOFF_TOP_DB   ?= $(TOP_BUILD)/6_final.odb
HANDOFF_BANK_SRC  = $(foreach suffix,odb gds v spef,$(basename $(HANDOFF_BANK_DB)).$(suffix))
HANDOFF_TOP_SRC   = $(foreach suffix,odb gds v spef,$(basename $(HANDOFF_TOP_DB)).$(suffix))

# The run that made each database goes into the manifest, as named in
# runs/index.rst (make handoff HANDOFF_BANK_RUN=r07 HANDOFF_TOP_RUN=r08).
HANDOFF_BANK_RUN ?=
HANDOFF_TOP_RUN  ?=

HANDOFF_CORNERS  := SS TT FF
HANDOFF_MODES    := func shift
corner_tag        = $(shell echo $(1) | tr A-Z a-z)

# The SRAM macro has a typical view only. Every Liberty view says so in
# its header comment, and the manifest repeats it.
HANDOFF_SRAM_NOTE := SRAM paths rest on the typical-only view of fakeram7_128x64 with a 10% derate at every corner, so their figures are estimates

# ---------------------------------------------------------------- view list
# Each view with the script that generates it, as the manifest lists them.
HANDOFF_VIEWS := \
  stlb_bank/stlb_bank.odb:flow/stlb_bank/finish.tcl \
  stlb_bank/stlb_bank.gds:flow/stlb_bank/finish.tcl \
  stlb_bank/stlb_bank.v:flow/stlb_bank/finish.tcl \
  stlb_bank/stlb_bank.lef:flow/stlb/bank_views.tcl \
  $(foreach c,$(HANDOFF_CORNERS),stlb_bank/stlb_bank_$(call corner_tag,$(c)).lib:flow/stlb/bank_views.tcl) \
  $(foreach c,$(HANDOFF_CORNERS),stlb_bank/stlb_bank_$(call corner_tag,$(c)).insertion:flow/stlb/bank_views.tcl) \
  $(foreach c,$(HANDOFF_CORNERS),stlb_bank/stlb_bank.$(c).spef:flow/stlb_bank/finish.tcl) \
  $(foreach m,$(HANDOFF_MODES),stlb_bank/stlb_bank.$(m).sdc:scripts/handoff_sdc.tcl) \
  stlb/stlb.odb:flow/stlb/finish.tcl \
  stlb/stlb.gds:flow/stlb/finish.tcl+flow/stlb/merge_bank_gds.py \
  stlb/stlb.v:flow/stlb/finish.tcl \
  stlb/stlb_flat.v:scripts/handoff_flat_netlist.tcl \
  stlb/stlb.lef:scripts/handoff_top_views.tcl \
  $(foreach c,$(HANDOFF_CORNERS),stlb/stlb_$(call corner_tag,$(c)).lib:scripts/handoff_top_views.tcl) \
  $(foreach c,$(HANDOFF_CORNERS),stlb/stlb_$(call corner_tag,$(c)).insertion:scripts/handoff_top_views.tcl) \
  $(foreach c,$(HANDOFF_CORNERS),stlb/stlb.$(c).spef:flow/stlb/finish.tcl) \
  $(foreach m,$(HANDOFF_MODES),stlb/stlb.$(m).sdc:scripts/handoff_sdc.tcl) \
  spares.csv:scripts/spare_list.tcl

HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(foreach view,$(HANDOFF_VIEWS),$(firstword $(subst :, ,$(view)))))

.PHONY: handoff handoff-views handoff-readback handoff-clean

handoff: $(HANDOFF)/MANIFEST $(HANDOFF)/readback.txt
	@echo "handoff: $(words $(HANDOFF_FILES)) views in $(HANDOFF), manifest $(HANDOFF)/MANIFEST, read-back $(HANDOFF)/readback.txt"

handoff-views:    $(HANDOFF_FILES)
handoff-readback: $(HANDOFF)/readback.txt

handoff-clean:
	rm -rf $(HANDOFF)

# ---------------------------------------------------------------- checks
# $(call handoff_nonempty,FILES) fails the recipe on a missing or empty view.
define handoff_nonempty
	@for file in $(1); do \
	  if [ ! -s $$file ]; then echo "handoff: $$file is missing or empty"; exit 1; fi; \
	done
endef

# $(call handoff_note,LIB) writes the SRAM note into the Liberty header.
define handoff_note
	@sed -i '0,/^  comment *: "";/s//  comment : "$(HANDOFF_SRAM_NOTE)";/' $(1)
	@grep -q '^  comment : "SRAM paths rest on' $(1) || { echo "handoff: no SRAM note in $(1)"; exit 1; }
endef

# ---------------------------------------------------------------- sources
$(HANDOFF_STAMPS)/bank.sha: FORCE
	$(call content_stamp,$@,$(HANDOFF_BANK_SRC),$(BANK_TOOLS))

$(HANDOFF_STAMPS)/top.sha: FORCE
	$(call content_stamp,$@,$(HANDOFF_TOP_SRC),$(TOP_TOOLS))

# ---------------------------------------------------------------- copies
# The database, GDS, netlist and extracted SPEF are the final stage's
# own. ASAP7 has one set of extraction rules, which sign-off uses at each
# of its corners, so one extraction serves SS, TT and FF.
HANDOFF_BANK_COPIES := $(addprefix $(HANDOFF_BANK)/stlb_bank.,odb gds v $(addsuffix .spef,$(HANDOFF_CORNERS)))
HANDOFF_TOP_COPIES  := $(addprefix $(HANDOFF_TOP)/stlb.,odb gds v $(addsuffix .spef,$(HANDOFF_CORNERS)))

$(HANDOFF_BANK_COPIES) &: $(HANDOFF_STAMPS)/bank.sha
	@mkdir -p $(HANDOFF_BANK)
	cp $(basename $(HANDOFF_BANK_DB)).odb $(HANDOFF_BANK)/stlb_bank.odb
	cp $(basename $(HANDOFF_BANK_DB)).gds $(HANDOFF_BANK)/stlb_bank.gds
	cp $(basename $(HANDOFF_BANK_DB)).v $(HANDOFF_BANK)/stlb_bank.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(basename $(HANDOFF_BANK_DB)).spef $(HANDOFF_BANK)/stlb_bank.$$corner.spef || exit 1; \
	done
	$(call handoff_nonempty,$(HANDOFF_BANK_COPIES))

# The top's GDS already holds the bank's layout, merged by its final stage.
$(HANDOFF_TOP_COPIES) &: $(HANDOFF_STAMPS)/top.sha
	@mkdir -p $(HANDOFF_TOP)
	cp $(basename $(HANDOFF_TOP_DB)).odb $(HANDOFF_TOP)/stlb.odb
	cp $(basename $(HANDOFF_TOP_DB)).gds $(HANDOFF_TOP)/stlb.gds
	cp $(basename $(HANDOFF_TOP_DB)).v $(HANDOFF_TOP)/stlb.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(basename $(HANDOFF_TOP_DB)).spef $(HANDOFF_TOP)/stlb.$$corner.spef || exit 1; \
	done
	$(call handoff_nonempty,$(HANDOFF_TOP_COPIES))

# ---------------------------------------------------------------- bank views
# The bank's views come from the script that wrote those the top was
# built on, one corner a session. The slow session also writes the LEF.
HANDOFF_BANK_INPUTS := $(HANDOFF_STAMPS)/bank.sha flow/stlb/bank_views.tcl flow/stlb/setup.tcl \
                       flow/stlb_bank/setup.tcl constraints/stlb_bank.func.sdc constraints/stlb.func.sdc

$(HANDOFF_BANK)/stlb_bank_ss.lib $(HANDOFF_BANK)/stlb_bank_ss.insertion $(HANDOFF_BANK)/stlb_bank.lef &: $(HANDOFF_BANK_INPUTS)
	$(call run_stage,handoff_bank_ss,$(HANDOFF_LOGS),VIEWS_DIR=$(HANDOFF_BANK) VIEW_CORNER=SS \
	  BANK_DB=$(HANDOFF_BANK_DB) $(HANDOFF_OPENROAD) flow/stlb/bank_views.tcl)
	$(call handoff_nonempty,$(HANDOFF_BANK)/stlb_bank_ss.lib $(HANDOFF_BANK)/stlb_bank_ss.insertion $(HANDOFF_BANK)/stlb_bank.lef)
	$(call handoff_note,$(HANDOFF_BANK)/stlb_bank_ss.lib)

$(HANDOFF_BANK)/stlb_bank_%.lib $(HANDOFF_BANK)/stlb_bank_%.insertion: $(HANDOFF_BANK_INPUTS)
	$(call run_stage,handoff_bank_$*,$(HANDOFF_LOGS),VIEWS_DIR=$(HANDOFF_BANK) \
	  VIEW_CORNER=$(shell echo $* | tr a-z A-Z) BANK_DB=$(HANDOFF_BANK_DB) $(HANDOFF_OPENROAD) flow/stlb/bank_views.tcl)
	$(call handoff_nonempty,$(HANDOFF_BANK)/stlb_bank_$*.lib $(HANDOFF_BANK)/stlb_bank_$*.insertion)
	$(call handoff_note,$(HANDOFF_BANK)/stlb_bank_$*.lib)

# ---------------------------------------------------------------- top views
# Each corner's top view is timed on the bank's view of the same corner.
HANDOFF_TOP_INPUTS := $(HANDOFF_STAMPS)/top.sha scripts/handoff_top_views.tcl flow/stlb/setup.tcl \
                      constraints/stlb.func.sdc

$(HANDOFF_TOP)/stlb_ss.lib $(HANDOFF_TOP)/stlb_ss.insertion $(HANDOFF_TOP)/stlb.lef &: \
    $(HANDOFF_TOP_INPUTS) $(HANDOFF_BANK)/stlb_bank_ss.lib
	$(call run_stage,handoff_top_ss,$(HANDOFF_LOGS),$(HANDOFF_ENV) HANDOFF_CORNER=SS \
	  TOP_DB=$(HANDOFF_TOP_DB) $(HANDOFF_OPENROAD) scripts/handoff_top_views.tcl)
	$(call handoff_nonempty,$(HANDOFF_TOP)/stlb_ss.lib $(HANDOFF_TOP)/stlb_ss.insertion $(HANDOFF_TOP)/stlb.lef)
	$(call handoff_note,$(HANDOFF_TOP)/stlb_ss.lib)

$(HANDOFF_TOP)/stlb_%.lib $(HANDOFF_TOP)/stlb_%.insertion: $(HANDOFF_TOP_INPUTS) $(HANDOFF_BANK)/stlb_bank_%.lib
	$(call run_stage,handoff_top_$*,$(HANDOFF_LOGS),$(HANDOFF_ENV) HANDOFF_CORNER=$(shell echo $* | tr a-z A-Z) \
	  TOP_DB=$(HANDOFF_TOP_DB) $(HANDOFF_OPENROAD) scripts/handoff_top_views.tcl)
	$(call handoff_nonempty,$(HANDOFF_TOP)/stlb_$*.lib $(HANDOFF_TOP)/stlb_$*.insertion)
	$(call handoff_note,$(HANDOFF_TOP)/stlb_$*.lib)

# ---------------------------------------------------------------- constraints
$(HANDOFF_BANK)/stlb_bank.%.sdc: $(HANDOFF_STAMPS)/bank.sha scripts/handoff_sdc.tcl constraints/stlb_bank.%.sdc
	$(call run_stage,handoff_bank_sdc_$*,$(HANDOFF_LOGS),$(HANDOFF_ENV) HANDOFF_LEVEL=stlb_bank HANDOFF_MODE=$* \
	  HANDOFF_DB=$(HANDOFF_BANK_DB) $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	$(call handoff_nonempty,$@)

$(HANDOFF_TOP)/stlb.%.sdc: $(HANDOFF_STAMPS)/top.sha scripts/handoff_sdc.tcl constraints/stlb.%.sdc \
    $(HANDOFF_BANK)/stlb_bank_ss.lib
	$(call run_stage,handoff_top_sdc_$*,$(HANDOFF_LOGS),$(HANDOFF_ENV) HANDOFF_LEVEL=stlb HANDOFF_MODE=$* \
	  HANDOFF_DB=$(HANDOFF_TOP_DB) $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl)
	$(call handoff_nonempty,$@)

# ---------------------------------------------------------------- flat netlist
$(HANDOFF_TOP)/stlb_flat.v: $(HANDOFF_TOP)/stlb.v $(HANDOFF_BANK)/stlb_bank.v scripts/handoff_flat_netlist.tcl
	$(call run_stage,handoff_flat_netlist,$(HANDOFF_LOGS),$(HANDOFF_ENV) \
	  $(HANDOFF_OPENROAD) scripts/handoff_flat_netlist.tcl)
	$(call handoff_nonempty,$@)

# ---------------------------------------------------------------- spare cells
$(HANDOFF)/spares.csv: $(HANDOFF_STAMPS)/bank.sha $(HANDOFF_STAMPS)/top.sha scripts/spare_list.tcl
	$(call run_stage,handoff_spares_bank,$(HANDOFF_LOGS),SPARE_DB=$(HANDOFF_BANK_DB) SPARE_LEVEL=stlb_bank \
	  SPARE_OUT=$@.bank $(HANDOFF_OPENROAD) scripts/spare_list.tcl)
	$(call run_stage,handoff_spares_top,$(HANDOFF_LOGS),SPARE_DB=$(HANDOFF_TOP_DB) SPARE_LEVEL=stlb \
	  SPARE_OUT=$@.top $(HANDOFF_OPENROAD) scripts/spare_list.tcl)
	@{ echo "level,instance,master,x_um,y_um,orientation,state"; cat $@.bank $@.top; } > $@
	@rm -f $@.bank $@.top
	$(call handoff_nonempty,$@)

# ---------------------------------------------------------------- manifest
$(HANDOFF)/MANIFEST: $(HANDOFF_FILES) scripts/handoff_manifest.sh
	@HANDOFF_DIR=$(HANDOFF) HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	  HANDOFF_BANK_DB=$(HANDOFF_BANK_DB) HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) \
	  HANDOFF_BANK_RUN="$(HANDOFF_BANK_RUN)" HANDOFF_TOP_RUN="$(HANDOFF_TOP_RUN)" \
	  HANDOFF_SRAM_NOTE="$(HANDOFF_SRAM_NOTE)" bash scripts/handoff_manifest.sh > $@.partial \
	  || { rm -f $@.partial; exit 1; }
	@mv $@.partial $@
	@echo "handoff: manifest lists $$(grep -c '^view ' $@) views"

# ---------------------------------------------------------------- read-back
$(HANDOFF)/readback.txt: $(HANDOFF)/MANIFEST scripts/handoff_readback.sh scripts/handoff_readback.tcl \
    scripts/handoff_readback_sta.tcl scripts/handoff_gds_check.py
	@HANDOFF_DIR=$(HANDOFF) OPENROAD="$(OPENROAD)" bash scripts/handoff_readback.sh

# ---------------------------------------------------------------- bad inputs
# Each case edits a copy of the hand-off, whose files are hard links, and
# then the read-back or the manifest must fail with the line that the
# case's header expects. It stays out of checks-selftest, because the
# hand-off needs the run names on the command line.
HANDOFF_CASES := $(wildcard tests/cases/handoff_*.sh)

.PHONY: handoff-selftest

handoff-selftest: $(HANDOFF)/readback.txt
	@for file in $(HANDOFF_CASES); do \
	  name=$$(basename $$file .sh); \
	  check=$$(sed -n 's/^# check: *//p' $$file); \
	  sessions=$$(sed -n 's/^# session: *//p' $$file); \
	  expect=$$(sed -n 's/^# expect: *//p' $$file); \
	  copy=$(CHECKS_CASES)/$$name; \
	  rm -rf $$copy; mkdir -p $$copy; \
	  cp -al $(HANDOFF)/stlb_bank $(HANDOFF)/stlb $(HANDOFF)/MANIFEST $$copy/; \
	  ( cd $$copy && bash $(CURDIR)/$$file ) || { echo "$$name: the bad input does not apply"; exit 1; }; \
	  case $$check in \
	    readback) HANDOFF_DIR=$$copy HANDOFF_SESSIONS="$$sessions" OPENROAD="$(OPENROAD)" \
	                bash scripts/handoff_readback.sh > $$copy.log 2>&1 ;; \
	    manifest) HANDOFF_DIR=$$copy HANDOFF_VIEWS="$(HANDOFF_VIEWS)" \
	                HANDOFF_BANK_DB=$(HANDOFF_BANK_DB) HANDOFF_TOP_DB=$(HANDOFF_TOP_DB) \
	                HANDOFF_BANK_RUN=case HANDOFF_TOP_RUN=case HANDOFF_SRAM_NOTE=note \
	                bash scripts/handoff_manifest.sh > $$copy.log 2>&1 ;; \
	    *) echo "$$name: unknown check '$$check'"; exit 1 ;; \
	  esac; \
	  status=$$?; \
	  line=$$(grep -E -m1 "$$expect" $$copy.log); \
	  if [ $$status -eq 0 ] || [ -z "$$line" ]; then \
	    echo "$$name: NOT caught (exit $$status, expected '$$expect'), log $$copy.log"; exit 1; fi; \
	  echo "$$name: caught, $$line"; \
	  rm -rf $$copy; \
	done
	@echo "handoff-selftest: all $(words $(HANDOFF_CASES)) bad inputs caught, the hand-off itself passes"

# ---------------------------------------------------------------- pin order
# The tables are committed under doc/pins. The check holds the placed
# banks of the top's final database to the bank table.
PIN_TABLES   := doc/pins/stlb_bank.pins.csv doc/pins/stlb.pins.csv
PIN_CASES    := $(wildcard tests/cases/pins_*.tcl)
PIN_CHECK    := $(HANDOFF_OPENROAD) scripts/pin_order.tcl

.PHONY: pin-tables pin-order-check pin-order-check-selftest

checks: pin-order-check
checks-selftest: pin-order-check-selftest

pin-tables:
	@test -n "$(HANDOFF_BANK_RUN)" -a -n "$(HANDOFF_TOP_RUN)" \
	  || { echo "pin-tables: set HANDOFF_BANK_RUN and HANDOFF_TOP_RUN"; exit 1; }
	PIN_ACTION=write PIN_LEVEL=stlb_bank PIN_DB=$(HANDOFF_BANK_DB) PIN_RUN=$(HANDOFF_BANK_RUN) \
	  PIN_TABLE=doc/pins/stlb_bank.pins.csv $(PIN_CHECK) | grep '^wrote'
	PIN_ACTION=write PIN_LEVEL=stlb PIN_DB=$(HANDOFF_TOP_DB) PIN_RUN=$(HANDOFF_TOP_RUN) \
	  PIN_TABLE=doc/pins/stlb.pins.csv $(PIN_CHECK) | grep '^wrote'

pin-order-check:
	$(call check_run,pin_order_check,PIN_ACTION=check PIN_DB=$(HANDOFF_TOP_DB) \
	  PIN_TABLE=doc/pins/stlb_bank.pins.csv $(PIN_CHECK))

# Each case edits a copy of the top's final database, and the check must
# then fail with the miss that the case's header expects.
pin-order-check-selftest: pin-order-check
	@mkdir -p $(CHECKS_CASES)
	@for file in $(PIN_CASES); do \
	  name=$$(basename $$file .tcl); \
	  expect=$$(sed -n 's/^# expect: *//p' $$file); \
	  printf 'read_db %s\nsource %s\nwrite_db %s\n' $(HANDOFF_TOP_DB) $$file $(CHECKS_CASES)/$$name.odb \
	    > $(CHECKS_CASES)/$$name.apply.tcl; \
	  $(HANDOFF_OPENROAD) $(CHECKS_CASES)/$$name.apply.tcl > $(CHECKS_CASES)/$$name.apply.log 2>&1 \
	    || { echo "$$name: the bad input does not apply"; exit 1; }; \
	  if PIN_ACTION=check PIN_DB=$(CHECKS_CASES)/$$name.odb PIN_TABLE=doc/pins/stlb_bank.pins.csv \
	      $(PIN_CHECK) > $(CHECKS_CASES)/$$name.log 2>&1; then \
	    echo "$$name: NOT caught, log $(CHECKS_CASES)/$$name.log"; exit 1; fi; \
	  grep -E "^FAIL: +$$expect" $(CHECKS_CASES)/$$name.log > /dev/null \
	    || { echo "$$name: failed without '$$expect', log $(CHECKS_CASES)/$$name.log"; exit 1; }; \
	  echo "$$name: caught, $$(grep -E "^FAIL: +$$expect" $(CHECKS_CASES)/$$name.log)"; \
	  rm -f $(CHECKS_CASES)/$$name.odb; \
	done
	@echo "pin-order-check-selftest: all $(words $(PIN_CASES)) bad inputs caught, the good database passes"
