# ============================================================================
# eco1.mk
# ECO 1: patched sources, resynthesis and the metal-only stage
# ============================================================================

# Included after the top's fragment, whose final database is the start.
ifndef TOP_BUILD
$(error eco/eco1/eco1.mk needs flow/stlb/stlb.mk included first)
endif

ECO1_BUILD   := build/eco1
ECO1_SOURCES := $(ECO1_BUILD)/src
ECO1_LOGS    := $(ECO1_BUILD)/logs
ECO1_STAMPS  := $(ECO1_BUILD)/stamps
ECO1_PATCHES := eco/eco1/rtl.patch eco/eco1/tb.patch
ECO1_ENV     := BUILD_DIR=$(ECO1_BUILD) VIEWS_DIR=$(TOP_VIEWS)
ECO1_BASE    := $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v

.PHONY: eco1-sources eco1-synth eco1-nets eco1-final eco1-clean

eco1-sources: $(ECO1_SOURCES)/patched
eco1-synth:   $(ECO1_BUILD)/1_synth.v
eco1-nets:    $(ECO1_BUILD)/nets.tcl
eco1-final:   $(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final.gds $(ECO1_BUILD)/6_final.v

eco1-clean:
	rm -rf $(ECO1_BUILD)

# ---------------------------------------------------------------- patched sources
# The frozen sources are copied and the patches applied to the copy. The
# RTL tree, with links to the flow and constraints, is synthesized. The
# full copy holds rtl/, tb/ and model/ as the project does, with the
# design description that sign-off reads.
ECO1_RTL_TREE := $(ECO1_BUILD)/rtl_tree

$(ECO1_STAMPS)/rtl.sha: FORCE
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv rtl/*/*.sv)) eco/eco1/rtl.patch eco/eco1/eco1.mk,patch)

$(ECO1_RTL_TREE)/patched: $(ECO1_STAMPS)/rtl.sha
	rm -rf $(ECO1_RTL_TREE)
	mkdir -p $(ECO1_RTL_TREE)
	cp -r rtl $(ECO1_RTL_TREE)/
	ln -s $(CURDIR)/flow $(CURDIR)/constraints $(ECO1_RTL_TREE)/
	patch -d $(ECO1_RTL_TREE) -p0 --no-backup-if-mismatch < eco/eco1/rtl.patch
	touch $@

$(ECO1_STAMPS)/sources.sha: FORCE
	$(call content_stamp,$@,$(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv model/*.sv)) $(ECO1_PATCHES) \
	  design.json eco/eco1/design_json.py eco/eco1/eco1.mk,patch)

$(ECO1_SOURCES)/patched: $(ECO1_STAMPS)/sources.sha
	rm -rf $(ECO1_SOURCES)
	mkdir -p $(ECO1_SOURCES)
	cp -r rtl tb model $(ECO1_SOURCES)/
	for file in $(ECO1_PATCHES); do patch -d $(ECO1_SOURCES) -p0 --no-backup-if-mismatch < $$file || exit 1; done
	python3 eco/eco1/design_json.py design.json $(ECO1_SOURCES) $(ECO1_SOURCES)/design.json
	touch $@

# ---------------------------------------------------------------- resynthesis
# The patched RTL is synthesized by the top's own script, in the copy, on
# the bank's slow view. Its netlist is what the ECO'd top must equal.
$(ECO1_STAMPS)/synth.sha: $(ECO1_RTL_TREE)/patched $(TOP_BANK_SS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE %/patched,$^) $(sort $(wildcard $(ECO1_RTL_TREE)/rtl/*.sv $(ECO1_RTL_TREE)/rtl/*/*.sv)) \
	  $(TOP_COMMON) flow/lib/synth.tcl flow/stlb/synth.tcl,$(TOP_TOOLS))

$(ECO1_BUILD)/1_synth.v: $(ECO1_STAMPS)/synth.sha
	$(call run_stage,1_synth,$(ECO1_LOGS),(cd $(ECO1_RTL_TREE) && BUILD_DIR=$(CURDIR)/$(ECO1_BUILD) \
	  VIEWS_DIR=$(CURDIR)/$(TOP_VIEWS) $(TOP_YOSYS) flow/stlb/synth.tcl))

# ---------------------------------------------------------------- nets by function
$(ECO1_STAMPS)/nets.sha: $(TOP_BUILD)/6_final.v FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) eco/eco1/find_nets.py,$(TOP_TOOLS))

$(ECO1_BUILD)/nets.tcl: $(ECO1_STAMPS)/nets.sha
	$(call run_stage,nets,$(ECO1_LOGS),python3 eco/eco1/find_nets.py $(TOP_BUILD)/6_final.v \
	  $(FLOW_HOME)/platforms/asap7/lib/NLDM $@)

# ---------------------------------------------------------------- metal-only stage
$(ECO1_STAMPS)/eco.sha: $(ECO1_BASE) $(ECO1_BUILD)/nets.tcl $(TOP_BANK_SS) $(TOP_BANK_FF) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_BACKEND) $(TOP_SDC) \
	  flow/lib/route.tcl flow/lib/eco.tcl flow/lib/held_wires.tcl eco/eco1/eco.tcl,$(TOP_TOOLS))

$(ECO1_BUILD)/5_eco.odb: $(ECO1_STAMPS)/eco.sha
	$(call run_stage,5_eco,$(ECO1_LOGS),$(ECO1_ENV) ECO_BASE_DIR=$(TOP_BUILD) ECO_NETS=$(ECO1_BUILD)/nets.tcl \
	  $(TOP_OPENROAD_BACKEND) eco/eco1/eco.tcl)

# ---------------------------------------------------------------- final views
# The top's own final stage writes the views of the ECO'd database.
$(ECO1_STAMPS)/final.sha: $(ECO1_BUILD)/5_eco.odb $(TOP_BANK_LEF) $(TOP_BANK_SS) $(TOP_BANK_FF) $(TOP_BANK_TT) \
                        $(TOP_BANK_GDS) FORCE
	$(call content_stamp,$@,$(filter-out FORCE,$^) $(TOP_COMMON) $(TOP_ORLIB) $(TOP_BACKEND) $(TOP_SDC) \
	  flow/lib/stream.tcl flow/lib/route.tcl flow/stlb/finish.tcl flow/stlb/merge_bank_gds.py,$(TOP_TOOLS) $(shell klayout -v))

$(ECO1_BUILD)/6_final.odb $(ECO1_BUILD)/6_final.gds $(ECO1_BUILD)/6_final.v &: $(ECO1_STAMPS)/final.sha
	$(call run_stage,6_final,$(ECO1_LOGS),$(ECO1_ENV) BANK_GDS=$(TOP_BANK_GDS) QT_QPA_PLATFORM=offscreen \
	  $(TOP_OPENROAD_BACKEND) flow/stlb/finish.tcl)

# ---------------------------------------------------------------- proof on the patched ring registers
# The proof that shows the ring registers' surviving mutant equivalent is
# run again on the patched file, which the ECO changes.
.PHONY: eco1-proofs

eco1-proofs: $(ECO1_SOURCES)/patched
	@mkdir -p $(ECO1_BUILD)/formal
	sed 's|^rtl/top/stlb_ring_regs.sv$$|$(ECO1_SOURCES)/rtl/top/stlb_ring_regs.sv|' formal/ring_result_error.sby \
	  > $(ECO1_BUILD)/formal/ring_result_error.sby
	grep -q '^$(ECO1_SOURCES)/rtl/top/stlb_ring_regs.sv$$' $(ECO1_BUILD)/formal/ring_result_error.sby
	$(SBY) -f -d $(ECO1_BUILD)/formal/ring_result_error_func $(ECO1_BUILD)/formal/ring_result_error.sby func \
	  > $(ECO1_BUILD)/formal/ring_result_error_func.log 2>&1; \
	verdict=$$(cut -d' ' -f1 $(ECO1_BUILD)/formal/ring_result_error_func/status 2>/dev/null); \
	echo "ring_result_error on the patched ring registers: $${verdict:-ERROR}, expected PASS"; \
	[ "$$verdict" = PASS ]
