# ============================================================================
# stlb_bank.mk
# Bank flow from synthesis through detailed placement
# ============================================================================

include flow/lib/flow.mk
bank_default_goal := $(.DEFAULT_GOAL)

BANK_BUILD   := build/stlb_bank
BANK_LOGS    := $(BANK_BUILD)/logs
BANK_STAMPS  := $(BANK_BUILD)/stamps
BANK_REPORTS := $(BANK_BUILD)/reports
BANK_ENV     := BUILD_DIR=$(BANK_BUILD)

# ---------------------------------------------------------------- inputs
BANK_RTL     := rtl/stlb_pkg.sv rtl/lib/stlb_sram.sv rtl/lib/stlb_clock_gate.sv \
                rtl/lib/stlb_sync.sv $(sort $(wildcard rtl/bank/*.sv))
BANK_SDC     := constraints/stlb_bank.func.sdc constraints/stlb_bank.shift.sdc
BANK_COMMON  := flow/lib/flow.mk flow/lib/platform.tcl flow/stlb_bank/setup.tcl \
                flow/stlb_bank/stlb_bank.mk
BANK_ORLIB   := flow/lib/rc.tcl flow/lib/stage.tcl flow/lib/report.tcl
# Tool versions join every stamp, asked once and only when a stamp is made.
BANK_TOOLS    = $(eval BANK_TOOLS := $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null) \
                  FLOW_HOME=$(FLOW_HOME))$(BANK_TOOLS)

# ---------------------------------------------------------------- targets
.PHONY: bank-synth bank-floorplan bank-gpl bank-place bank-picture bank-power-sources bank-clean

bank-synth:         $(BANK_BUILD)/1_synth.v
bank-floorplan:     $(BANK_BUILD)/2_floorplan.odb
bank-gpl:           $(BANK_BUILD)/3_1_gpl.odb
bank-place:         $(BANK_BUILD)/3_place.odb $(BANK_REPORTS)/3_place.png
bank-picture:       $(BANK_REPORTS)/3_place.png
bank-power-sources: flow/stlb_bank/power_sources.toml

bank-clean:
	rm -rf $(BANK_BUILD)/1_synth.v $(BANK_BUILD)/2_floorplan.odb $(BANK_BUILD)/3_1_gpl.odb \
	  $(BANK_BUILD)/3_place.odb $(BANK_BUILD)/synth $(BANK_STAMPS) $(BANK_REPORTS) $(BANK_LOGS)

# ---------------------------------------------------------------- synthesis
$(BANK_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$@,$(BANK_RTL) $(BANK_COMMON) flow/lib/synth.tcl flow/stlb_bank/synth.tcl,$(BANK_TOOLS))

$(BANK_BUILD)/1_synth.v: $(BANK_STAMPS)/synth.sha
	$(call run_stage,1_synth,$(BANK_LOGS),$(BANK_ENV) $(YOSYS) -c flow/stlb_bank/synth.tcl)

# ---------------------------------------------------------------- floorplan
$(BANK_STAMPS)/floorplan.sha: $(BANK_BUILD)/1_synth.v FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) $(BANK_ORLIB) $(BANK_SDC) \
	  flow/stlb_bank/floorplan.tcl scripts/scan_insert.tcl,$(BANK_TOOLS))

$(BANK_BUILD)/2_floorplan.odb: $(BANK_STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,$(BANK_LOGS),$(BANK_ENV) $(OPENROAD) -no_init -exit flow/stlb_bank/floorplan.tcl)

# ---------------------------------------------------------------- global placement
$(BANK_STAMPS)/gpl.sha: $(BANK_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) $(BANK_ORLIB) $(BANK_SDC) \
	  flow/stlb_bank/global_place.tcl scripts/scan_stitch.tcl,$(BANK_TOOLS))

$(BANK_BUILD)/3_1_gpl.odb: $(BANK_STAMPS)/gpl.sha
	$(call run_stage,3_1_gpl,$(BANK_LOGS),$(BANK_ENV) $(OPENROAD) -no_init -exit flow/stlb_bank/global_place.tcl)

# ---------------------------------------------------------------- detailed placement
$(BANK_STAMPS)/place.sha: $(BANK_BUILD)/3_1_gpl.odb FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) $(BANK_ORLIB) $(BANK_SDC) \
	  flow/stlb_bank/place.tcl flow/lib/spares.tcl,$(BANK_TOOLS))

$(BANK_BUILD)/3_place.odb: $(BANK_STAMPS)/place.sha
	$(call run_stage,3_place,$(BANK_LOGS),$(BANK_ENV) $(OPENROAD) -no_init -exit flow/stlb_bank/place.tcl)

# ---------------------------------------------------------------- picture and feed points
$(BANK_STAMPS)/picture.sha: $(BANK_BUILD)/3_place.odb FORCE
	$(call content_stamp,$@,$< flow/lib/report.tcl flow/stlb_bank/picture.tcl,$(BANK_TOOLS))

$(BANK_REPORTS)/3_place.png: $(BANK_STAMPS)/picture.sha
	$(call run_stage,3_place_picture,$(BANK_LOGS),$(BANK_ENV) $(XVFB_RUN) $(OPENROAD) -no_init -no_splash flow/stlb_bank/picture.tcl)

# The feed points follow the floorplan's straps and the top's strap list.
$(BANK_STAMPS)/power_sources.sha: $(BANK_BUILD)/2_floorplan.odb FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) flow/lib/stage.tcl flow/stlb_bank/power_sources.tcl,$(BANK_TOOLS))

flow/stlb_bank/power_sources.toml: $(BANK_STAMPS)/power_sources.sha
	$(call run_stage,power_sources,$(BANK_LOGS),$(BANK_ENV) $(OPENROAD) -no_init -exit flow/stlb_bank/power_sources.tcl)

# ---------------------------------------------------------------- clock tree
BANK_BACKEND := flow/lib/corners.tcl flow/lib/clock_tree.tcl

.PHONY: bank-cts bank-route bank-eco bank-final

bank-cts:   $(BANK_BUILD)/4_cts.odb
bank-route: $(BANK_BUILD)/5_route.odb
bank-eco:   $(BANK_BUILD)/5_eco.odb
bank-final: $(BANK_BUILD)/6_final.odb $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/6_final.v

$(BANK_STAMPS)/cts.sha: $(BANK_BUILD)/3_place.odb FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) $(BANK_ORLIB) $(BANK_BACKEND) $(BANK_SDC) \
	  flow/stlb_bank/clock.tcl flow/lib/spares.tcl,$(BANK_TOOLS))

$(BANK_BUILD)/4_cts.odb: $(BANK_STAMPS)/cts.sha
	$(call run_stage,4_cts,$(BANK_LOGS),$(BANK_ENV) $(OPENROAD) -no_init -exit flow/stlb_bank/clock.tcl)

# ---------------------------------------------------------------- routing
$(BANK_STAMPS)/route.sha: $(BANK_BUILD)/4_cts.odb FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) $(BANK_ORLIB) $(BANK_BACKEND) $(BANK_SDC) \
	  flow/lib/route.tcl flow/stlb_bank/route.tcl,$(BANK_TOOLS))

$(BANK_BUILD)/5_route.odb: $(BANK_STAMPS)/route.sha
	$(call run_stage,5_route,$(BANK_LOGS),$(BANK_ENV) $(OPENROAD) -no_init -exit flow/stlb_bank/route.tcl)

# ---------------------------------------------------------------- slew repair on the routed bank
$(BANK_STAMPS)/eco.sha: $(BANK_BUILD)/5_route.odb FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) $(BANK_ORLIB) $(BANK_BACKEND) $(BANK_SDC) \
	  flow/lib/route.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/stlb_bank/eco.tcl,$(BANK_TOOLS))

$(BANK_BUILD)/5_eco.odb: $(BANK_STAMPS)/eco.sha
	$(call run_stage,5_eco,$(BANK_LOGS),$(BANK_ENV) $(OPENROAD) -no_init -exit flow/stlb_bank/eco.tcl)

# ---------------------------------------------------------------- final views
# The stage ends with the layout picture, so it runs under a virtual display.
$(BANK_STAMPS)/final.sha: $(BANK_BUILD)/5_eco.odb FORCE
	$(call content_stamp,$@,$< $(BANK_COMMON) $(BANK_ORLIB) $(BANK_BACKEND) $(BANK_SDC) \
	  flow/lib/stream.tcl flow/lib/route.tcl flow/stlb_bank/finish.tcl,$(BANK_TOOLS) $(shell klayout -v))

$(BANK_BUILD)/6_final.odb $(BANK_BUILD)/6_final.gds $(BANK_BUILD)/6_final.v &: $(BANK_STAMPS)/final.sha
	$(call run_stage,6_final,$(BANK_LOGS),$(BANK_ENV) $(XVFB_RUN) $(OPENROAD) -no_init -no_splash -exit \
	  flow/stlb_bank/finish.tcl)

.DEFAULT_GOAL := $(bank_default_goal)
