# ----------------------------------------------------------------------
# handoff.mk
# Hand-off views of the routed chip
# ----------------------------------------------------------------------

# ================================================================ views
# Every view is built from the final database into $(HANDOFF). The LEF,
# the Liberty of each corner and the SDC of each mode are committed in
# views/ as well, and sign-off compares the two.
HANDOFF         := $(BUILD)/handoff
HANDOFF_WORK    := $(BUILD)/reports/handoff
HANDOFF_DB      := $(BUILD)/final/final.odb
HANDOFF_MODES   := func shift bist
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

# The delays of the netlist runs come from the corners that bound them
HANDOFF_SDF_CORNERS := slow_1p08V_125C fast_1p32V_m40C

HANDOFF_VIEWS := $(HANDOFF)/$(TOP).gds \
                 $(HANDOFF)/$(TOP).v \
                 $(HANDOFF)/$(TOP).lef \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc) \
                 $(foreach corner,$(HANDOFF_SDF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).sdf)

# Kit views of each corner, the typical one as the slow and fast ones are
# taken: cells from the platform, pads and SRAMs from the kit
KIT_TYP_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                $(KIT_REF)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                $(foreach macro,$(MACROS),$(call macro_view,$(macro),lib,_typ_1p20V_25C.lib))

HANDOFF_LIBS_slow_1p08V_125C := $(KIT_SLOW_LIBS)
HANDOFF_LIBS_typ_1p20V_25C   := $(KIT_TYP_LIBS)
HANDOFF_LIBS_fast_1p32V_m40C := $(KIT_FAST_LIBS)

# Wire capacitance of each corner against the flow's nominal extraction
# rules. Sign-off times the slow corner with 12% more and the fast corner
# with 12% less, and the views follow it.
HANDOFF_CAP_slow_1p08V_125C := 1.12
HANDOFF_CAP_typ_1p20V_25C   := 1
HANDOFF_CAP_fast_1p32V_m40C := 0.88

.SECONDARY: $(HANDOFF_VIEWS) \
            $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_WORK)/sdc-$(mode).inputs) \
            $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_WORK)/spef-$(corner).inputs $(HANDOFF_WORK)/lib-$(corner).inputs) \
            $(foreach corner,$(HANDOFF_SDF_CORNERS),$(HANDOFF_WORK)/sdf-$(corner).inputs)

# ================================================================ layout and netlist
$(HANDOFF)/$(TOP).gds: $(BUILD)/final/final.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(HANDOFF_DB)
	mkdir -p $(@D)
	cp $(BUILD)/final/final.v $@

$(HANDOFF_WORK)/lef.inputs: $(HANDOFF_DB) $(FLOW_DIR)/handoff_lef.tcl $(FLOW_DIR)/stamp.tcl $(FLOW_COMMON) FORCE
	$(call inputs,$(KIT_LEFS))
$(HANDOFF)/$(TOP).lef: $(HANDOFF_WORK)/lef.inputs
	mkdir -p $(@D)
	$(call layout,$(FLOW_DIR)/handoff_lef.tcl,$(HANDOFF_DB),$@,$(HANDOFF_WORK)/lef)

# ================================================================ constraints
# Each mode's SDC as the timer reads it, in one file with clocks
# propagated
$(HANDOFF_WORK)/sdc-%.inputs: $(HANDOFF_DB) $(SDC_FILES) $(FLOW_DIR)/handoff_sdc.tcl $(FLOW_DIR)/stamp.tcl $(FLOW_COMMON) FORCE
	$(call inputs,$* $(KIT_SLOW_LIBS))
$(HANDOFF)/$(TOP)_%.sdc: export HANDOFF_MODE = $*
$(HANDOFF)/$(TOP)_%.sdc: $(HANDOFF_WORK)/sdc-%.inputs
	mkdir -p $(@D)
	$(call layout,$(FLOW_DIR)/handoff_sdc.tcl,$(HANDOFF_DB),$@,$(HANDOFF_WORK)/sdc-$*,$(SDC_DIR)/$(DESIGN)_$*.sdc)

# The timing models are written without the board's drivers, which would
# count into every arc, and without the derates and clock uncertainty,
# which the design that places the chip applies to them.
HANDOFF_MODEL_SDC := $(HANDOFF_WORK)/model.sdc
HANDOFF_DROPPED   := set_driving_cell|set_timing_derate|set_clock_uncertainty

$(HANDOFF_MODEL_SDC): $(HANDOFF)/$(TOP)_func.sdc
	mkdir -p $(@D)
	! grep -E '^($(HANDOFF_DROPPED)) .*\\$$' $<
	grep -v -E '^($(HANDOFF_DROPPED)) ' $< > $@

# ================================================================ parasitics
# One extraction at the nominal rules, scaled for each corner in the
# capacitance unit of its SPEF header
$(HANDOFF_WORK)/spef.inputs: $(HANDOFF_DB) $(FLOW_DIR)/handoff_spef.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(FLOW_COMMON) FORCE
	$(call inputs,$(KIT_LEFS))
$(HANDOFF_WORK)/nominal.spef: $(HANDOFF_WORK)/spef.inputs
	$(call layout,$(FLOW_DIR)/handoff_spef.tcl,$(HANDOFF_DB),$@,$(HANDOFF_WORK)/spef)

$(HANDOFF_WORK)/spef-%.inputs: $(HANDOFF_WORK)/nominal.spef FORCE
	$(call inputs,$(HANDOFF_CAP_$*))
$(HANDOFF)/$(TOP)_%.spef: $(HANDOFF_WORK)/spef-%.inputs
	$(if $(HANDOFF_CAP_$*),,$(error no wire capacitance is given for corner $*))
	mkdir -p $(@D)
	head -20 $(HANDOFF_WORK)/nominal.spef | grep -qx '\*C_UNIT 1 PF'
	sed -e '1,20s/^\*C_UNIT 1 PF$$/*C_UNIT $(HANDOFF_CAP_$*) PF/' $(HANDOFF_WORK)/nominal.spef > $@

# ================================================================ timing models
# Each corner in a session of its own
$(HANDOFF_WORK)/lib-%.inputs: $(HANDOFF_DB) $(HANDOFF_MODEL_SDC) $(HANDOFF)/$(TOP)_%.spef \
                              $(FLOW_DIR)/handoff_lib.tcl $(FLOW_DIR)/stamp.tcl $(FLOW_COMMON) FORCE
	$(call inputs,$* $(HANDOFF_LIBS_$*))
$(HANDOFF)/$(TOP)_%.lib: export HANDOFF_CORNER = $*
$(HANDOFF)/$(TOP)_%.lib: export HANDOFF_LIBS = $(HANDOFF_LIBS_$*)
$(HANDOFF)/$(TOP)_%.lib: export HANDOFF_SPEF = $(HANDOFF)/$(TOP)_$*.spef
$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF_WORK)/lib-%.inputs
	$(if $(HANDOFF_LIBS_$*),,$(error no libraries are given for corner $*))
	$(call layout,$(FLOW_DIR)/handoff_lib.tcl,$(HANDOFF_DB),$@,$(HANDOFF_WORK)/lib-$*,$(HANDOFF_MODEL_SDC))

# ================================================================ delays
# Each corner in a session of its own, with the functional constraints,
# which the BIST mode shares. The SDF files are never committed.
HANDOFF_SDF_SDC := $(HANDOFF)/$(TOP)_func.sdc

$(HANDOFF_WORK)/sdf-%.inputs: $(HANDOFF_DB) $(HANDOFF_SDF_SDC) $(HANDOFF)/$(TOP)_%.spef \
                              $(FLOW_DIR)/handoff_sdf.tcl $(FLOW_COMMON) FORCE
	$(call inputs,$* $(HANDOFF_LIBS_$*) $(LAYOUT_SDF_OPTIONS))
$(HANDOFF)/$(TOP)_%.sdf: export HANDOFF_LIBS = $(HANDOFF_LIBS_$*)
$(HANDOFF)/$(TOP)_%.sdf: export HANDOFF_SPEF = $(HANDOFF)/$(TOP)_$*.spef
$(HANDOFF)/$(TOP)_%.sdf: $(HANDOFF_WORK)/sdf-%.inputs
	$(if $(HANDOFF_LIBS_$*),,$(error no libraries are given for corner $*))
	$(call layout,$(FLOW_DIR)/handoff_sdf.tcl,$(HANDOFF_DB),$@,$(HANDOFF_WORK)/sdf-$*,$(HANDOFF_SDF_SDC))
	grep '^SRAM read rows copied' $(HANDOFF_WORK)/sdf-$*/handoff_sdf.log

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	ls -l $(HANDOFF_VIEWS)

# The text views that integration reads, copied into views/ for a commit,
# or into views/arosa_130/ for the speed grade
COMMITTED_VIEWS := $(HANDOFF)/$(TOP).lef \
                   $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(TOP)_$(mode).sdc)
VIEWS_DIR       := views$(if $(GRADE),/$(DESIGN)_$(GRADE))

.PHONY: views
views: $(COMMITTED_VIEWS)
	mkdir -p $(VIEWS_DIR)
	cp $^ $(VIEWS_DIR)/

# ================================================================ model check
# The port timing of each model against a timing run of the routed
# database at that corner, with the same parasitics and constraints.
# HANDOFF_CHECK_VIEWS points it at other models, such as those in views/.
# Outputs are timed unloaded and at the board's 10 pF.
HANDOFF_CHECK       := $(BUILD)/reports/handoff_check
HANDOFF_CHECK_VIEWS ?= $(HANDOFF)
HANDOFF_CHECK_LOADS := 0 10.0

$(HANDOFF_CHECK)/budgets-%.inputs: $(HANDOFF_DB) $(HANDOFF_MODEL_SDC) $(HANDOFF)/$(TOP)_%.spef \
                                   scripts/port_budgets.tcl FORCE
	$(call inputs,$* $(HANDOFF_LIBS_$*) $(HANDOFF_CHECK_LOADS))
$(HANDOFF_CHECK)/%.budgets: export HANDOFF_LIBS = $(HANDOFF_LIBS_$*)
$(HANDOFF_CHECK)/%.budgets: export HANDOFF_SPEF = $(HANDOFF)/$(TOP)_$*.spef
$(HANDOFF_CHECK)/%.budgets: export HANDOFF_CHECK_LOADS := $(HANDOFF_CHECK_LOADS)
$(HANDOFF_CHECK)/%.budgets: $(HANDOFF_CHECK)/budgets-%.inputs
	$(call layout,scripts/port_budgets.tcl,$(HANDOFF_DB),$@,$(HANDOFF_CHECK)/$*,$(HANDOFF_MODEL_SDC))

.SECONDARY: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/budgets-$(corner).inputs)

.PHONY: handoff-check
handoff-check: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/$(corner).budgets) \
               $(if $(filter $(HANDOFF),$(HANDOFF_CHECK_VIEWS)),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib))
	python3 scripts/handoff_check.py --sdc $(HANDOFF_MODEL_SDC) --report $(HANDOFF_CHECK)/handoff_check.txt \
	    $(foreach corner,$(HANDOFF_CORNERS),--corner $(corner) $(HANDOFF_CHECK_VIEWS)/$(TOP)_$(corner).lib $(HANDOFF_CHECK)/$(corner).budgets)

# ================================================================ pad ring
# Pad order and bond pad positions of each edge, as tables for the
# integration notes
.PHONY: pads
pads: $(HANDOFF_DB)
	$(call layout,scripts/pad_ring.tcl,$(HANDOFF_DB),$(BUILD)/reports/pads/pads.rst,$(BUILD)/reports/pads)
	cat $(BUILD)/reports/pads/pads.rst

# ================================================================ spare cells
# Place of each spare cell group, as a table for the integration notes
.PHONY: spares
spares: $(HANDOFF_DB)
	$(call layout,scripts/spare_cells.tcl,$(HANDOFF_DB),$(BUILD)/reports/spares/spares.rst,$(BUILD)/reports/spares)
	cat $(BUILD)/reports/spares/spares.rst
