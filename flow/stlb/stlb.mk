# ============================================================================
# stlb.mk
# Top level flow from synthesis to GDS, and the bank's views
# ============================================================================

include flow/lib/flow.mk

TOP_BUILD   := build/stlb
TOP_VIEWS   := build/stlb_views
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_ENV     := BUILD_DIR=$(TOP_BUILD) VIEWS_DIR=$(TOP_VIEWS)

# Yosys and OpenROAD run on four threads whatever THREADS says, so that a
# rerun on another machine places the same cells.
TOP_YOSYS    := YOSYS_MAX_THREADS=4 $(YOSYS) -c
TOP_OPENROAD := $(OPENROAD) -no_init -no_splash -threads 4 -exit

# The tree, routing, ECO and final stages run on eight threads, as the
# bank's. A run on a shared machine may pass fewer (TOP_BACKEND_THREADS).
TOP_BACKEND_THREADS  ?= 8
TOP_OPENROAD_BACKEND := BACKEND_THREADS=$(TOP_BACKEND_THREADS) $(OPENROAD) -no_init -no_splash \
                        -threads $(TOP_BACKEND_THREADS) -exit

# ---------------------------------------------------------------- inputs
TOP_RTL      := rtl/stlb_pkg.sv rtl/lib/stlb_sram.sv rtl/lib/stlb_clock_gate.sv \
                rtl/lib/stlb_sync.sv rtl/bank/stlb_bank.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SDC      := constraints/stlb.func.sdc constraints/stlb.shift.sdc
TOP_COMMON   := flow/lib/flow.mk flow/lib/platform.tcl flow/stlb/setup.tcl flow/stlb/stlb.mk
TOP_ORLIB    := flow/lib/rc.tcl flow/lib/stage.tcl flow/lib/report.tcl
TOP_TOOLS     = $(shell $(YOSYS) -V) $(shell $(OPENROAD) -version 2>/dev/null) FLOW_HOME=$(FLOW_HOME)

# The views come from the routed bank. CI, which stops the bank at
# placement, passes the placed database instead.
TOP_BANK_DB  ?= build/stlb_bank/6_final.odb
TOP_BANK_LEF := $(TOP_VIEWS)/stlb_bank.lef
TOP_BANK_SS  := $(TOP_VIEWS)/stlb_bank_ss.lib
TOP_BANK_FF  := $(TOP_VIEWS)/stlb_bank_ff.lib
TOP_BANK_TT  := $(TOP_VIEWS)/stlb_bank_tt.lib
TOP_BUDGET   := $(TOP_VIEWS)/stlb_bank_ss.budget.lib $(TOP_VIEWS)/stlb_bank_ff.budget.lib

# ---------------------------------------------------------------- targets
.PHONY: top-synth top-floorplan top-place top-power-sources bank-views top-clean

top-synth:         $(TOP_BUILD)/1_synth.v
top-floorplan:     $(TOP_BUILD)/2_floorplan.odb
top-place:         $(TOP_BUILD)/3_place.odb
top-power-sources: flow/stlb/power_sources.toml
bank-views:        $(TOP_BANK_LEF) $(TOP_BANK_SS) $(TOP_BANK_FF) $(TOP_BANK_TT)

top-clean:
	rm -rf $(TOP_BUILD)/1_synth.v $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/3_place.odb \
	  $(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/5_1_grt.guide $(TOP_BUILD)/5_route.odb \
	  $(TOP_BUILD)/5_2_route_maze.log $(TOP_BUILD)/5_eco.odb $(TOP_BUILD)/5_eco_*.spef $(TOP_BUILD)/6_final.* \
	  $(TOP_BUILD)/synth $(TOP_STAMPS) $(TOP_REPORTS) $(TOP_LOGS)

# ---------------------------------------------------------------- synthesis
# The bank's slow Liberty is used once bank-views has written it; until
# then the bank's port list stands in, so CI synthesizes without the bank.
$(TOP_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$@,$(TOP_RTL) $(TOP_COMMON) flow/lib/synth.tcl flow/stlb/synth.tcl $(wildcard $(TOP_BANK_SS)),$(TOP_TOOLS))

$(TOP_BUILD)/1_synth.v: $(TOP_STAMPS)/synth.sha
	$(call run_stage,1_synth,$(TOP_LOGS),$(TOP_ENV) $(TOP_YOSYS) flow/stlb/synth.tcl)

# ---------------------------------------------------------------- floorplan
# The strap offsets over the banks come from the bank's setup.
$(TOP_STAMPS)/floorplan.sha: $(TOP_BUILD)/1_synth.v $(TOP_BANK_LEF) $(TOP_BANK_SS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_SDC) \
	  flow/stlb/floorplan.tcl flow/stlb/pdn.tcl flow/stlb_bank/setup.tcl scripts/scan_insert.tcl,$(TOP_TOOLS))

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha
	$(call run_stage,2_floorplan,$(TOP_LOGS),$(TOP_ENV) $(TOP_OPENROAD) flow/stlb/floorplan.tcl)

# ---------------------------------------------------------------- placement
# The layout picture is drawn without a display.
$(TOP_STAMPS)/place.sha: $(TOP_BUILD)/2_floorplan.odb $(TOP_BANK_SS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_SDC) \
	  flow/stlb/place.tcl scripts/scan_stitch.tcl flow/lib/spares.tcl,$(TOP_TOOLS))

$(TOP_BUILD)/3_place.odb: $(TOP_STAMPS)/place.sha
	$(call run_stage,3_place,$(TOP_LOGS),$(TOP_ENV) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/stlb/place.tcl)

# ---------------------------------------------------------------- feed points
$(TOP_STAMPS)/power_sources.sha: $(TOP_BUILD)/3_place.odb $(TOP_BANK_SS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_SDC) \
	  flow/stlb/power_sources.tcl,$(TOP_TOOLS))

flow/stlb/power_sources.toml: $(TOP_STAMPS)/power_sources.sha
	$(call run_stage,power_sources,$(TOP_LOGS),$(TOP_ENV) $(TOP_OPENROAD) flow/stlb/power_sources.tcl)

# ---------------------------------------------------------------- bank views
# Each corner's timing view is written in a session of its own. The slow
# session also writes the abstract.
$(TOP_STAMPS)/bank_views.sha: $(TOP_BANK_DB) FORCE
	$(call content_stamp,$@,$< $(wildcard $(basename $(TOP_BANK_DB)).spef) $(TOP_COMMON) $(TOP_ORLIB) flow/lib/corners.tcl flow/lib/block_latency.tcl flow/stlb/bank_views.tcl \
	  flow/stlb_bank/setup.tcl constraints/stlb_bank.func.sdc $(TOP_SDC),$(TOP_TOOLS))

$(TOP_BANK_SS) $(TOP_BANK_LEF) $(TOP_VIEWS)/stlb_bank_ss.insertion $(TOP_VIEWS)/stlb_bank_ss.budget.lib &: $(TOP_STAMPS)/bank_views.sha
	$(call run_stage,bank_views_ss,$(TOP_LOGS),$(TOP_ENV) VIEW_CORNER=SS BANK_DB=$(TOP_BANK_DB) \
	  $(TOP_OPENROAD) flow/stlb/bank_views.tcl)

$(TOP_BANK_FF) $(TOP_VIEWS)/stlb_bank_ff.insertion $(TOP_VIEWS)/stlb_bank_ff.budget.lib &: $(TOP_STAMPS)/bank_views.sha
	$(call run_stage,bank_views_ff,$(TOP_LOGS),$(TOP_ENV) VIEW_CORNER=FF BANK_DB=$(TOP_BANK_DB) \
	  $(TOP_OPENROAD) flow/stlb/bank_views.tcl)

$(TOP_BANK_TT) $(TOP_VIEWS)/stlb_bank_tt.insertion $(TOP_VIEWS)/stlb_bank_tt.budget.lib &: $(TOP_STAMPS)/bank_views.sha
	$(call run_stage,bank_views_tt,$(TOP_LOGS),$(TOP_ENV) VIEW_CORNER=TT BANK_DB=$(TOP_BANK_DB) \
	  $(TOP_OPENROAD) flow/stlb/bank_views.tcl)

# ---------------------------------------------------------------- clock tree
TOP_BACKEND := flow/lib/corners.tcl flow/lib/clock_tree.tcl flow/lib/block_latency.tcl

.PHONY: top-cts top-route top-eco top-final

top-cts:   $(TOP_BUILD)/4_cts.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco:   $(TOP_BUILD)/5_eco.odb
top-final: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v

$(TOP_STAMPS)/cts.sha: $(TOP_BUILD)/3_place.odb $(TOP_BANK_SS) $(TOP_BANK_FF) $(TOP_BUDGET) \
                     $(TOP_VIEWS)/stlb_bank_ss.insertion $(TOP_VIEWS)/stlb_bank_ff.insertion FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_BACKEND) $(TOP_SDC) \
	  flow/stlb/clock.tcl flow/lib/spares.tcl,$(TOP_TOOLS))

$(TOP_BUILD)/4_cts.odb: $(TOP_STAMPS)/cts.sha
	$(call run_stage,4_cts,$(TOP_LOGS),$(TOP_ENV) $(TOP_OPENROAD_BACKEND) flow/stlb/clock.tcl)

# ---------------------------------------------------------------- routing
$(TOP_STAMPS)/route.sha: $(TOP_BUILD)/4_cts.odb $(TOP_BANK_SS) $(TOP_BANK_FF) $(TOP_BUDGET) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_BACKEND) $(TOP_SDC) \
	  flow/lib/route.tcl flow/stlb/route.tcl,$(TOP_TOOLS))

$(TOP_BUILD)/5_route.odb: $(TOP_STAMPS)/route.sha
	$(call run_stage,5_route,$(TOP_LOGS),$(TOP_ENV) $(TOP_OPENROAD_BACKEND) flow/stlb/route.tcl)

# ---------------------------------------------------------------- repair on the routed top
$(TOP_STAMPS)/eco.sha: $(TOP_BUILD)/5_route.odb $(TOP_BANK_SS) $(TOP_BANK_FF) $(TOP_BUDGET) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_BACKEND) $(TOP_SDC) \
	  flow/lib/route.tcl flow/lib/eco.tcl flow/lib/extract.tcl flow/stlb/eco.tcl flow/stlb/corner_timing.tcl,$(TOP_TOOLS))

$(TOP_BUILD)/5_eco.odb: $(TOP_STAMPS)/eco.sha
	$(call run_stage,5_eco,$(TOP_LOGS),$(TOP_ENV) $(TOP_OPENROAD_BACKEND) flow/stlb/eco.tcl)

# ---------------------------------------------------------------- final views
# The GDS keeps the bank as an empty cell named after its abstract, which
# sign-off fills with the bank's own layout. The picture is drawn without
# a display.
TOP_BANK_GDS := $(basename $(TOP_BANK_DB)).gds

$(TOP_STAMPS)/final.sha: $(TOP_BUILD)/5_eco.odb $(TOP_BANK_LEF) $(TOP_BANK_SS) $(TOP_BANK_FF) $(TOP_BANK_TT) \
                       $(TOP_BANK_GDS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_BACKEND) $(TOP_SDC) \
	  flow/lib/stream.tcl flow/lib/route.tcl flow/stlb/finish.tcl flow/stlb/merge_bank_gds.py,$(TOP_TOOLS) $(shell klayout -v))

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/6_final.v &: $(TOP_STAMPS)/final.sha
	$(call run_stage,6_final,$(TOP_LOGS),$(TOP_ENV) BANK_GDS=$(TOP_BANK_GDS) QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD_BACKEND) \
	  flow/stlb/finish.tcl)

# ---------------------------------------------------------------- drop by step
# A diagnosis of the grid, outside sign-off: the drop that each layer and
# via step takes on the final database (section 12 of the specification).
.PHONY: top-ir-steps

top-ir-steps: $(TOP_BUILD)/6_final.odb
	bash scripts/ir_steps.sh $(TOP_BUILD)/6_final.odb $(TOP_REPORTS)/ir_steps
