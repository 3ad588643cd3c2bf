# ----------------------------------------------------------------------
# Makefile
# Build of the Arosa-TEQ chip
# ----------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include tools/tools.mk

TOP          := arosa_chip
DESIGN       := arosa
SIGNOFF_HOME ?= /opt/signoff

# ================================================================ kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_REF      ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_DIR     ?= $(KIT_REF)/sg13g2_sram
MACROS       := RM_IHPSG13_1P_512x64_c2_bm_bist \
                RM_IHPSG13_2P_256x32_c2_bm_bist \
                RM_IHPSG13_2P_256x16_c2_bm_bist

# SRAM views come from the kit's SRAM folder. The platform's copy of the
# 512x64 Liberty writes the DOUT load limit as a string that reads as 0 pF.
# The pads' Liberty is the kit's own, as sign-off's corners name it.
macro_view = $(SRAM_DIR)/$(2)/$(1)$(3)

KIT_SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(KIT_REF)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
                 $(foreach macro,$(MACROS),$(call macro_view,$(macro),lib,_slow_1p08V_125C.lib))
KIT_FAST_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                 $(KIT_REF)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
                 $(foreach macro,$(MACROS),$(call macro_view,$(macro),lib,_fast_1p32V_m55C.lib))
KIT_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
                 $(PLATFORM_DIR)/lef/sg13g2_io.lef \
                 $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
                 $(foreach macro,$(MACROS),$(call macro_view,$(macro),lef,.lef))
export PLATFORM_DIR KIT_SLOW_LIBS KIT_FAST_LIBS KIT_LEFS

# ================================================================ sources
# REVISION=1 builds metal revision 1 into build/arosa_eco1, from copies
# of the sources with the revision's patches applied (see the metal
# revision 1 section below). LANES=3 builds the three-lane derivative
# into build/arosa_lanes3, from copies of the sources with metal revision
# 1's change, the lane count and the derivative's ID applied (see the
# three-lane derivative section below). GRADE=130 builds the 130 MHz
# speed grade into build/arosa_130, from copies of the constraints and the
# flow that only that folder reads (see the speed grade section below).
REVISION ?=
LANES    ?=
GRADE    ?=
$(if $(filter-out 1,$(REVISION)),$(error REVISION takes 1, metal revision 1, or nothing))
$(if $(filter-out 3,$(LANES)),$(error LANES takes 3, the derivative, or nothing))
$(if $(and $(LANES),$(GRADE)),$(error the derivative is built at release 1.0's period, without GRADE))
$(if $(and $(REVISION),$(or $(LANES),$(GRADE))),$(error REVISION builds metal revision 1 alone, without LANES or GRADE))
BUILD := build/$(DESIGN)$(if $(GRADE),_$(GRADE))$(if $(LANES),_lanes$(LANES))$(if $(REVISION),_eco$(REVISION))

# The revision's and the derivative's RTL, testbench and netlist benches
# are copies in $(BUILD)/src
SOURCE_ROOT := $(if $(or $(LANES),$(REVISION)),$(BUILD)/src/)
RTL_PACKAGE := $(SOURCE_ROOT)rtl/arosa_pkg.sv
RTL_FILES   ?= $(RTL_PACKAGE) $(addprefix $(SOURCE_ROOT),$(filter-out rtl/arosa_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_DIR     := $(if $(GRADE),$(BUILD)/constraints,constraints)
SDC_FILES   := $(patsubst constraints/%,$(SDC_DIR)/%,$(sort $(wildcard constraints/*.sdc)))
FLOW_SDC    := $(SDC_DIR)/arosa_func.sdc
FLOW_DIR    := $(if $(or $(GRADE),$(LANES)),$(BUILD)/flow,flow)
GRADE_SETTINGS := $(if $(GRADE),flow/settings_$(GRADE).tcl)
LANES_SETTINGS := $(if $(LANES),flow/settings_lanes$(LANES).tcl)
FLOW_COMMON := $(FLOW_DIR)/load.tcl $(FLOW_DIR)/settings.tcl $(GRADE_SETTINGS) $(LANES_SETTINGS)

# The project's layout checks read the settings beside them, so the
# derivative runs copies next to its flow
SCRIPTS_DIR := $(if $(LANES),$(BUILD)/scripts,scripts)

# The derivative's floorplan runs the release's with additions of its own
FLOORPLAN_EXTRA := $(if $(LANES),flow/floorplan_lanes$(LANES).tcl)

# The derivative's netlist benches expect its ID and its eight macros, and
# its BIST walk puts a stuck cell in each macro in turn
ifneq ($(LANES),)
XCHECK_TB         := $(BUILD)/src/tests/cases/xcheck_tb.sv
BIST_TB           := $(BUILD)/src/tests/cases/bist_netlist_tb.sv
BIST_STUCK_MACROS := 0 1 2 3 4 5 6 7
endif

# Metal revision 1's start from X expects its ID
ifneq ($(REVISION),)
XCHECK_TB := $(BUILD)/src/tests/cases/xcheck_tb.sv
endif

# Units whose cells are counted apart in the count by unit
UNITS := arosa_capture arosa_lane arosa_adder_tree arosa_canceller \
         arosa_soft_mapper arosa_host_link arosa_sequencer arosa_mbist arosa_clocking

# ================================================================ content stamps
# A stage is redone when the content of its inputs changes, not their
# time. Each stage's .inputs file holds the sums of its inputs and its
# settings, and is written only when these differ from the last run.
define inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# The grade's delay copies name their corner through a second expansion
.SECONDEXPANSION:

# ================================================================ synthesis
SYNTH_NETLIST := $(BUILD)/synth/synth.v

$(BUILD)/synth.inputs: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call inputs,$(TOP) $(THREADS) $(KIT_SLOW_LIBS) $(KIT_LEFS))

$(SYNTH_NETLIST): $(BUILD)/synth.inputs
	$(call synthesize,$(BUILD)/synth,$(RTL_FILES),$(FLOW_SDC),)

$(BUILD)/units.inputs: $(RTL_FILES) $(SDC_FILES) tools/synth.tcl tools/tools.mk FORCE
	$(call inputs,$(TOP) $(UNITS) $(KIT_SLOW_LIBS))

$(BUILD)/units/units.txt: $(BUILD)/units.inputs
	$(call synthesize,$(BUILD)/units,$(RTL_FILES),$(FLOW_SDC),$(UNITS))
	cat $@

.PHONY: synth synth-units
synth: $(SYNTH_NETLIST)
synth-units: $(BUILD)/units/units.txt

# ================================================================ layout
# floorplan, scan, power grid, placement; each stage reads the database
# of the one before it, and the kit's views count among its inputs
KIT_VIEWS := $(KIT_LEFS) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS)

$(BUILD)/floorplan.inputs: $(SYNTH_NETLIST) $(FLOW_DIR)/floorplan.tcl $(FLOW_COMMON) $(FLOORPLAN_EXTRA) $(SDC_FILES) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/floorplan.odb: $(BUILD)/floorplan.inputs
	$(call layout,$(FLOW_DIR)/floorplan.tcl,$(SYNTH_NETLIST),$@,$(BUILD)/reports/floorplan)

$(BUILD)/scan.inputs: $(BUILD)/floorplan.odb $(FLOW_DIR)/scan.tcl $(FLOW_COMMON) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/scan.odb: $(BUILD)/scan.inputs
	$(call layout,$(FLOW_DIR)/scan.tcl,$(BUILD)/floorplan.odb,$@,$(BUILD)/reports/scan)

$(BUILD)/pdn.inputs: $(BUILD)/scan.odb $(FLOW_DIR)/pdn.tcl $(FLOW_COMMON) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/pdn.odb: $(BUILD)/pdn.inputs
	$(call layout,$(FLOW_DIR)/pdn.tcl,$(BUILD)/scan.odb,$@,$(BUILD)/reports/pdn)

$(BUILD)/place.inputs: $(BUILD)/pdn.odb $(FLOW_DIR)/place.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/place.odb: $(BUILD)/place.inputs
	$(call layout,$(FLOW_DIR)/place.tcl,$(BUILD)/pdn.odb,$@,$(BUILD)/reports/place)

# Fails on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply pin, in each mode
MODES := func bist shift

$(BUILD)/checks.inputs: $(BUILD)/place.odb $(FLOW_DIR)/checks.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call inputs,$(MODES) $(KIT_VIEWS))
$(BUILD)/checks-%.txt: $(BUILD)/checks.inputs
	$(call layout,$(FLOW_DIR)/checks.tcl,$(BUILD)/place.odb,$@,$(BUILD)/reports/checks-$*,$(SDC_DIR)/arosa_$*.sdc)
$(BUILD)/checks.txt: $(foreach mode,$(MODES),$(BUILD)/checks-$(mode).txt)
	cat $^ > $@
	cat $@

# IMAGE=final draws the routed chip as final.png
IMAGE ?= place

$(BUILD)/image.inputs: $(BUILD)/place.odb flow/image.tcl FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/place.png: $(BUILD)/image.inputs
	$(call picture,flow/image.tcl,$(BUILD)/place.def,$@)

$(BUILD)/image-final.inputs: $(BUILD)/final/final.odb flow/image.tcl FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/final.png: $(BUILD)/image-final.inputs
	$(call picture,flow/image.tcl,$(BUILD)/final/final.def,$@)

# Global-route congestion of the database behind the clock tree, drawn
# with the flow's layers and adjustments
$(BUILD)/congestion.inputs: $(BUILD)/cts.odb $(FLOW_DIR)/congestion.tcl $(FLOW_COMMON) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/congestion.png: $(BUILD)/congestion.inputs
	$(call picture,$(FLOW_DIR)/congestion.tcl,$(BUILD)/cts.def,$@)

.PHONY: congestion
congestion: $(BUILD)/congestion.png

# Worst setup path of each datapath group on GROUP_DB, which is timed
# with propagated clocks from the clock tree on and with GROUP_SPEF where
# one is given
GROUP_DB   ?= $(BUILD)/place.odb
GROUP_SPEF ?=

.PHONY: group-paths
group-paths: export GROUP_CLOCKS_BUILT = $(if $(filter %/place.odb,$(GROUP_DB)),0,1)
group-paths: export GROUP_SPEF := $(GROUP_SPEF)
group-paths: $(FLOW_COMMON) $(FLOW_DIR)/group_paths.tcl $(SDC_FILES)
	$(call layout,$(FLOW_DIR)/group_paths.tcl,$(GROUP_DB),,$(BUILD)/reports/group_paths/$(basename $(notdir $(GROUP_DB))))
	cat $(BUILD)/reports/group_paths/$(basename $(notdir $(GROUP_DB)))/group_paths.txt

.PHONY: floorplan scan pdn place checks image
floorplan: $(BUILD)/floorplan.odb
scan:      $(BUILD)/scan.odb
pdn:       $(BUILD)/pdn.odb
place:     $(BUILD)/place.odb
checks:    $(BUILD)/checks.txt
image:     $(BUILD)/$(IMAGE).png

# ================================================================ clock tree and routing
# Clock trees and repair, routing, the ECO and the filled final database.
# The options of the tree builder count among the inputs of the tree.
$(BUILD)/cts.inputs: $(BUILD)/place.odb $(FLOW_DIR)/cts.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call inputs,$(KIT_VIEWS) $(LAYOUT_TREE_OPTIONS))
$(BUILD)/cts.odb: $(BUILD)/cts.inputs
	$(call layout,$(FLOW_DIR)/cts.tcl,$(BUILD)/place.odb,$@,$(BUILD)/reports/cts)

# The speed grade routes the database of its clock offsets stage
ROUTE_IN := $(if $(GRADE),$(BUILD)/offsets.odb,$(BUILD)/cts.odb)

$(BUILD)/route.inputs: $(ROUTE_IN) $(FLOW_DIR)/route.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/route.odb: $(BUILD)/route.inputs
	$(call layout,$(FLOW_DIR)/route.tcl,$(ROUTE_IN),$@,$(BUILD)/reports/route)

# The ECO repairs what misses in any mode on the extracted wires of the
# routed chip. A chip that meets every target only gets its fill cells.
$(BUILD)/eco.inputs: $(BUILD)/route.odb $(FLOW_DIR)/eco.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call inputs,$(KIT_VIEWS) $(MODES))
$(BUILD)/eco.odb: export FLOW_MODES = $(foreach mode,$(MODES),$(mode) $(SDC_DIR)/$(DESIGN)_$(mode).sdc)
$(BUILD)/eco.odb: export FLOW_SPEF = $(BUILD)/reports/route/route.spef
$(BUILD)/eco.odb: $(BUILD)/eco.inputs
	$(call layout,$(FLOW_DIR)/eco.tcl,$(BUILD)/route.odb,$@,$(BUILD)/reports/eco)

$(BUILD)/finish.inputs: $(BUILD)/eco.odb $(FLOW_DIR)/finish.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/final/final.odb: $(BUILD)/finish.inputs
	$(call layout,$(FLOW_DIR)/finish.tcl,$(BUILD)/eco.odb,$@,$(BUILD)/reports/finish)

# Sign-off reads the final DEF through a database of the open tools, which
# holds the pad and bond pad views that it leaves out of a DEF.
$(BUILD)/export.inputs: $(BUILD)/final/final.odb flow/export.tcl FORCE
	$(call inputs,$(KIT_LEFS))
$(BUILD)/final/signoff.odb: $(BUILD)/export.inputs
	$(call open_db,flow/export.tcl,$(BUILD)/final/final.def,$@)

.PHONY: cts route eco finish final
cts:    $(BUILD)/cts.odb
route:  $(BUILD)/route.odb
eco:    $(BUILD)/eco.odb
finish: $(BUILD)/final/final.odb $(BUILD)/final/signoff.odb
final:  finish

# ================================================================ GDS
# The routed DEF with the layouts of the cells, pads and SRAMs, then the
# kit's seal ring around the die, Activ, GatPoly and Metal1 to Metal5 fill,
# and the kit's fill of the top metals. The die side is the floorplan's.
GDS_CELLS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
             $(PLATFORM_DIR)/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach macro,$(MACROS),$(call macro_view,$(macro),gds,.gds))
GDS_MAP   := $(PLATFORM_DIR)/sg13g2.map

# Placeholder cells of the SRAM layouts, which are empty on purpose
GDS_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
DIE_SIDE  := $(shell sed -n 's/^set floorplan(die) *//p' flow/settings.tcl)

$(BUILD)/gds.inputs: $(BUILD)/final/final.odb flow/gds.py flow/fill.py FORCE
	$(call inputs,$(GDS_CELLS) $(GDS_MAP) $(DIE_SIDE))
$(BUILD)/final/final.gds: $(BUILD)/gds.inputs
	$(call merge_gds,flow/gds.py,$(BUILD)/final/final.def,$(BUILD)/final/merged.gds)
	$(call seal_ring,$(BUILD)/final/merged.gds,$(BUILD)/final/sealed.gds,$(DIE_SIDE))
	$(call fill,flow/fill.py,$(BUILD)/final/sealed.gds,$(BUILD)/final/filled.gds)
	$(call top_metal_fill,$(BUILD)/final/filled.gds,$@)

.PHONY: gds
gds: $(BUILD)/final/final.gds $(BUILD)/final/signoff.odb

# ================================================================ clock check
# Insertion delay and skew of core_clk from its pad on the routed chip.
# CLOCK_DB points it at another database.
CLOCK_DB ?= $(BUILD)/final/final.odb

.PHONY: clock-check
clock-check: $(if $(filter $(BUILD)/final/final.odb,$(CLOCK_DB)),$(BUILD)/final/final.odb)
	$(call layout,$(SCRIPTS_DIR)/clock_tree.tcl,$(CLOCK_DB),,$(BUILD)/reports/clock_tree)
	cat $(BUILD)/reports/clock_tree/clock_tree.txt

# ================================================================ project checks
# Holds the placed design and the flow's settings to the floorplan and
# scan targets of the plan. CHECK_DB points it at another database, and
# FLOW_SPARES_USED at the list of spare cells that a metal change used.
CHECK_DB ?= $(BUILD)/place.odb
FLOW_SPARES_USED ?=
export FLOW_SPARES_USED

.PHONY: check-floorplan
check-floorplan: $(if $(filter $(BUILD)/place.odb,$(CHECK_DB)),$(BUILD)/place.odb)
	$(call layout,$(SCRIPTS_DIR)/check_floorplan.tcl,$(CHECK_DB),,$(BUILD)/reports/check_floorplan)
	cat $(BUILD)/reports/check_floorplan/check_floorplan.txt

# ================================================================ equivalence
# The placed netlist, with its scan chains and repairs, and the netlist
# of synthesis, each against the RTL
.PHONY: equiv equiv-synth
equiv: $(BUILD)/place.odb
	$(call equivalence,$(BUILD)/equiv,$(BUILD)/place.v,$(BUILD)/synth/stages)
equiv-synth: $(SYNTH_NETLIST)
	$(call equivalence,$(BUILD)/equiv-synth,$(SYNTH_NETLIST),$(BUILD)/synth/stages)

# ================================================================ simulation
SIM_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
              $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)
TB_FILES   ?= $(addprefix $(SOURCE_ROOT),tb/arosa_model_pkg.sv $(filter-out tb/arosa_model_pkg.sv tb/arosa_tb.sv,$(sort $(wildcard tb/*.sv))) tb/arosa_tb.sv)
SIM_TOP    ?= arosa_tb
SEED       ?= 1

.PHONY: sim
sim: $(RTL_FILES)
	$(call simulate,$(SIM_TOP),$(SIM_MODELS) $(RTL_FILES) $(TB_FILES),$(SEED),$(BUILD)/sim/$(SIM_TOP)_$(SEED).log)

# The memory BIST on the RTL with faults forced into the macro models, a
# stuck cell in each macro, in two, and an upset that only the last read
# of the march sees. It stands apart from the top-level testbench, which
# may not reach inside the design.
.PHONY: bist-fault-sim
bist-fault-sim: $(RTL_FILES)
	$(call simulate_verdict,bist_fault_tb,$(SIM_MODELS) $(RTL_FILES) tests/cases/host_port.sv tests/cases/bist_fault_tb.sv,$(BUILD)/sim/bist_fault.log,BIST FAULT)

# ================================================================ netlist simulation
# Scan flush, start from X and memory BIST on the routed netlist, each a
# run of a few seconds, so they are redone on every call. GATE_NETLIST
# points them at another netlist, SRAM_MODEL_1P and SRAM_MODEL_2P at other
# SRAM cores.
GATE_NETLIST  ?= $(BUILD)/final/final.v
SRAM_MODEL_1P ?= $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
SRAM_MODEL_2P ?= $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
GATE_MODELS   := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                 $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                 $(KIT_REF)/sg13g2_io/verilog/sg13g2_io.v \
                 $(SRAM_MODEL_1P) $(SRAM_MODEL_2P) \
                 $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)
GATE_BUILD    := $(if $(filter $(BUILD)/final/final.v,$(GATE_NETLIST)),$(BUILD)/final/final.odb)
DFT           := $(BUILD)/dft

# The BIST runs once on good macros and once for each macro of
# BIST_STUCK_MACROS with a stuck cell, which the pins must name.
BIST_STUCK_MACROS ?= 2 5

# The spare cells that a metal change connected, held by the chain trace
# to their listed connections
SCAN_SPARES_USED ?=
SCAN_SPARE_ARGS   = $(if $(SCAN_SPARES_USED),--spares-used $(SCAN_SPARES_USED))

# The chain lengths, read from the netlist, reach the flush as plusargs.
# XCHECK_TB points the start from X at a revision's copy of its bench,
# which expects that revision's ID.
XCHECK_TB ?= tests/cases/xcheck_tb.sv
BIST_TB   ?= tests/cases/bist_netlist_tb.sv
.PHONY: scan-sim xcheck xcheck-rtl command-latency bist-sim $(foreach macro,$(BIST_STUCK_MACROS),bist-sim-stuck-$(macro))
scan-sim: $(GATE_BUILD)
	mkdir -p $(DFT)
	python3 scripts/scan_chains.py $(GATE_NETLIST) --plusargs $(DFT)/chains.plusargs --report $(DFT)/chains.txt $(SCAN_SPARE_ARGS)
	$(call simulate_verdict,scan_shift_tb,$(GATE_MODELS) $(GATE_NETLIST) tests/cases/scan_shift_tb.sv,$(DFT)/scan_shift.log,SCAN SHIFT,$$(cat $(DFT)/chains.plusargs))

xcheck: $(GATE_BUILD)
	$(call simulate_verdict,xcheck_tb,$(GATE_MODELS) $(GATE_NETLIST) tests/cases/host_port.sv $(XCHECK_TB),$(DFT)/xcheck.log,XCHECK)

# Core cycles from the last byte of a register write or command to the
# write, the resets and the end of the BIST, at many phases of host_clk
# against core_clk, and from the last byte of a waiting read reply for a
# command held behind a second read, or behind a third read in a block of
# two passes
command-latency: $(RTL_FILES)
	$(call simulate_verdict,command_latency_tb,$(SIM_MODELS) $(RTL_FILES) tests/cases/host_port.sv tests/cases/command_latency_tb.sv,$(BUILD)/sim/command_latency.log,COMMAND LATENCY)

xcheck-rtl: $(RTL_FILES)
	$(call simulate_verdict,xcheck_tb,$(SIM_MODELS) $(RTL_FILES) tests/cases/host_port.sv tests/cases/xcheck_tb.sv,$(DFT)/xcheck_rtl.log,XCHECK)

bist-sim: $(GATE_BUILD) $(foreach macro,$(BIST_STUCK_MACROS),bist-sim-stuck-$(macro))
	$(call simulate_verdict,bist_netlist_tb,$(GATE_MODELS) $(GATE_NETLIST) tests/cases/host_port.sv $(BIST_TB),$(DFT)/bist.log,BIST SIM,$(BIST_TIMED_ARGS))

$(foreach macro,$(BIST_STUCK_MACROS),bist-sim-stuck-$(macro)): bist-sim-stuck-%: $(GATE_BUILD)
	$(call simulate_verdict,bist_netlist_tb,$(GATE_MODELS) $(GATE_NETLIST) tests/cases/host_port.sv $(BIST_TB),$(DFT)/bist_stuck_$*.log,BIST SIM,+stuck_macro=$* $(BIST_TIMED_ARGS))

# ---------------------------------------------------------------- timed runs
# The scan flush and the memory BIST again, with the delays of the slow
# corner (the largest value of each triplet) and of the fast corner (the
# smallest), read from copies of the hand-off SDF made further below.
# Each run takes one thread, so make -j runs them side by side.
# BIST_CORE_PERIOD runs the BIST at another core_clk period in ns.
SDF_PICK_slow    := max
SDF_PICK_fast    := min
BIST_CORE_PERIOD ?=
DFT_SDF          := $(BUILD)/dft-sdf

# A timing check may fail by design on the first stage of a synchronizer,
# whose data comes from another clock, and on either flop of a reset
# synchronizer, which rst_n releases at any time. Every other check must
# hold. The bond pads are in the layout but not in the netlist.
SYNCHRONIZERS       := u_capture.u_frame_fifo.u_wr_gray_sync u_capture.u_frame_fifo.u_rd_gray_sync \
                       u_capture.u_smp_state_sync u_host_link.u_core_live_sync \
                       u_host_link.u_rx_fifo.u_wr_gray_sync u_host_link.u_rx_fifo.u_rd_gray_sync \
                       u_host_link.u_tx_fifo.u_wr_gray_sync u_host_link.u_tx_fifo.u_rd_gray_sync
RESET_SYNCHRONIZERS := u_clocking.u_core_reset_sync u_clocking.u_host_reset_sync u_clocking.u_smp_reset_sync
sync_flops           = \.dut\.u_core\.($(subst $() ,|,$(subst .,\.,$(1))))\.$(2)\$$
SYNC_FIRST_STAGES   := $(call sync_flops,$(SYNCHRONIZERS),meta(\[[0-9]+\])?)
RESET_SYNC_STAGES   := $(call sync_flops,$(RESET_SYNCHRONIZERS),(meta|sync_n))
SDF_ABSENT          := IO_BOND_

TIMED_CORNERS    := slow fast
SCAN_TIMED       := $(foreach corner,$(TIMED_CORNERS),scan-sim-sdf-$(corner))
BIST_TIMED       := $(foreach corner,$(TIMED_CORNERS),bist-sim-sdf-$(corner))
BIST_TIMED_STUCK := $(foreach corner,$(TIMED_CORNERS),$(foreach macro,$(BIST_STUCK_MACROS),bist-sim-sdf-$(corner)-stuck-$(macro)))
BIST_TIMED_FILES := $(GATE_MODELS) $(GATE_NETLIST) tests/cases/host_port.sv $(BIST_TB)
BIST_TIMED_ARGS   = $(if $(BIST_CORE_PERIOD),+core_period_ns=$(BIST_CORE_PERIOD))

# slow-stuck-2 names the corner and the macro of a faulty-macro run
stuck_corner = $(firstword $(subst -stuck-, ,$(1)))
stuck_macro  = $(lastword $(subst -stuck-, ,$(1)))

TIMED_RUNS := $(SCAN_TIMED) $(BIST_TIMED) $(BIST_TIMED_STUCK)
.PHONY: $(TIMED_RUNS)

# The chain lengths, read from the netlist as for the untimed flush
$(DFT_SDF)/chains.plusargs: $(GATE_NETLIST) scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py $(GATE_NETLIST) --plusargs $@ --report $(DFT_SDF)/chains.txt $(SCAN_SPARE_ARGS)

$(SCAN_TIMED): scan-sim-sdf-%: $(GATE_BUILD) $(DFT_SDF)/chains.plusargs
	$(call simulate_timed,scan_shift_tb,$(GATE_MODELS) $(GATE_NETLIST) tests/cases/scan_shift_tb.sv,$(DFT_SDF)/scan_shift_$*.log,SCAN SHIFT,$(SDF_$*),$(SDF_PICK_$*),$$(cat $(DFT_SDF)/chains.plusargs))

$(BIST_TIMED): bist-sim-sdf-%: $(GATE_BUILD) $(foreach macro,$(BIST_STUCK_MACROS),bist-sim-sdf-%-stuck-$(macro))
	$(call simulate_timed,bist_netlist_tb,$(BIST_TIMED_FILES),$(DFT_SDF)/bist_$*.log,BIST SIM,$(BIST_SDF_$*),$(SDF_PICK_$*),$(BIST_TIMED_ARGS))

$(BIST_TIMED_STUCK): bist-sim-sdf-%: $(GATE_BUILD)
	$(call simulate_timed,bist_netlist_tb,$(BIST_TIMED_FILES),$(DFT_SDF)/bist_$(call stuck_corner,$*)_stuck_$(call stuck_macro,$*).log,BIST SIM,$(BIST_SDF_$(call stuck_corner,$*)),$(SDF_PICK_$(call stuck_corner,$*)),+stuck_macro=$(call stuck_macro,$*) $(BIST_TIMED_ARGS))

# ================================================================ clean
.PHONY: clean
clean:
	rm -rf $(BUILD)

# ================================================================ sign-off
# Each sign-off run writes to a folder of its own, which it empties first.
SIGNOFF_CONFIG := signoff/$(notdir $(BUILD)).toml
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: signoff-function early
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff-function

early: $(BUILD)/place.odb $(if $(or $(GRADE),$(LANES),$(REVISION)),$(BUILD)/design.json)
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/place.def -j $(THREADS) --out build/signoff-early$(if $(GRADE),-$(GRADE))$(if $(LANES),-lanes$(LANES))$(if $(REVISION),-eco$(REVISION))

# The whole sign-off: every stage from synthesis to GDS and the hand-off
# views, then the sign-off command and the project's own checks. Every
# check runs, whatever failed before it, and the target fails at the end
# if any did. A SIGNOFF OPEN verdict exits 0, so its listed misses do not
# fail the target. The configuration reads build/arosa, so BUILD must be
# that folder.
# The power runs take about 25 minutes and read only the routed netlist
# and its extraction, so they run beside the sign-off command.
# SIGNOFF_FLAGS passes --record or --release to the command. The
# command's fault checks call make themselves, so they must not inherit
# this make's flags.
SIGNOFF_OUT    := build/signoff/$(DESIGN)
SIGNOFF_FAILED := $(BUILD)/signoff.failed
SIGNOFF_FLAGS  ?=
PROJECT_CHECKS := clock-check check-floorplan scan-sim xcheck bist-sim $(SCAN_TIMED) $(BIST_TIMED) handoff-check

.PHONY: signoff signoff-release
signoff:
	$(MAKE) signoff-release; release=$$?; \
	$(MAKE) signoff-eco; revision=$$?; \
	$(MAKE) signoff-grade; grade=$$?; \
	$(MAKE) signoff-lanes3; derivative=$$?; \
	echo "release 1.0: exit $$release, metal revision 1: exit $$revision, speed grade 130 MHz: exit $$grade, three-lane derivative: exit $$derivative"; \
	[ $$release = 0 ] && [ $$revision = 0 ] && [ $$grade = 0 ] && [ $$derivative = 0 ]

signoff-release:
	$(if $(filter build/$(DESIGN),$(BUILD)),,$(error the sign-off configuration reads build/$(DESIGN), not $(BUILD)))
	$(MAKE) gds handoff
	rm -f $(SIGNOFF_FAILED)
	{ $(MAKE) power > $(BUILD)/power.log 2>&1 || echo power >> $(SIGNOFF_FAILED); } & \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	    signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) || echo "signoff run" >> $(SIGNOFF_FAILED); \
	wait
	tail -n 20 $(BUILD)/power.log
	for check in $(PROJECT_CHECKS); do $(MAKE) $$check || echo $$check >> $(SIGNOFF_FAILED); done
	if [ -s $(SIGNOFF_FAILED) ]; then echo "failed:"; cat $(SIGNOFF_FAILED); exit 1; fi

# ================================================================ metal revision 1
# REVISION=1 lays out metal revision 1 anew into build/arosa_eco1. Its RTL,
# testbench and netlist benches are copies of the release's with the
# revision's patches in eco/ applied, and its flow, settings and checks
# are the release's, so none of release 1.0's stages is redone for it.
# The metal-only change of the revision (flow/metal_eco.tcl with
# eco/arosa_eco1.tcl) was written for the release 1.0 netlist that the
# RTL before the link and capture mends built, and is no longer part of
# the build.
ECO          := arosa_eco1
ECO_BUILD    := build/$(ECO)
ECO_SRC      := $(ECO_BUILD)/src
ECO_PATCHES  := eco/$(ECO)_rtl.patch eco/$(ECO)_tb.patch eco/$(ECO)_cases.patch
ECO_CONFIG   := signoff/$(ECO).toml
ECO_MAKE      = $(MAKE) REVISION=1
ECO_FAILED   := $(ECO_BUILD)/signoff.failed
ECO_ID       := AE12

# Patched copies, and a design description that names them
$(ECO_BUILD)/src.inputs: $(wildcard rtl/*.sv tb/*.sv tb/sram_models/* tests/cases/*) design.json $(ECO_PATCHES) FORCE
	$(call inputs,$(ECO_ID))
$(ECO_BUILD)/design.json: $(ECO_BUILD)/src.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests
	cp -r rtl tb $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' design.json > $@.new
	python3 -c "import json; d = json.load(open('$@.new')); \
	    assert all(f.startswith('$(ECO_SRC)/') for f in d['files'] + d['bench']['files']); \
	    d['bench']['defines'] = {'AROSA_CHIP_ID': \"16'h$(ECO_ID)\"}; \
	    json.dump(d, open('$@', 'w'), indent=2)"
	rm $@.new

ifneq ($(REVISION),)
$(RTL_FILES) $(TB_FILES) $(XCHECK_TB): $(BUILD)/design.json ;
xcheck: $(XCHECK_TB)
endif

.PHONY: eco-sources eco-function eco-gds eco-handoff
eco-sources: $(ECO_BUILD)/design.json

# The revision's lock, design, bench, coverage and mutants, as CI runs them
eco-function: $(ECO_BUILD)/design.json
	signoff run $(ECO_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out build/signoff-$(ECO)-function

eco-gds:
	$(ECO_MAKE) eco-sources gds
eco-handoff: eco-gds
	$(ECO_MAKE) handoff

# The project's checks on the revision: eco-check-TARGET runs TARGET in
# the revision's folder
ECO_CHECKS := $(foreach check,$(PROJECT_CHECKS),eco-check-$(check))

eco-check-%: FORCE
	$(ECO_MAKE) $*

.PHONY: signoff-eco
signoff-eco:
	$(ECO_MAKE) eco-sources gds handoff
	rm -f $(ECO_FAILED)
	{ $(ECO_MAKE) power > $(ECO_BUILD)/power.log 2>&1 || echo power >> $(ECO_FAILED); } & \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	    signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(ECO) || echo "signoff run" >> $(ECO_FAILED); \
	wait
	tail -n 20 $(ECO_BUILD)/power.log
	for check in $(ECO_CHECKS); do $(MAKE) $$check || echo $$check >> $(ECO_FAILED); done
	if [ -s $(ECO_FAILED) ]; then echo "failed:"; cat $(ECO_FAILED); exit 1; fi

# ================================================================ speed grade 130 MHz
# GRADE=130 lays out release 1.0's RTL anew with core_clk at the grade's
# period, into build/arosa_130. Its constraints are copies of
# constraints/ with that period, and its flow is a copy of flow/ whose
# settings source flow/settings_130.tcl after the chip's own. Release 1.0
# and metal revision 1 keep their scripts, constraints and settings, so
# none of their stages is redone for the grade.
GRADE_PERIOD   := $(if $(GRADE),$(shell sed -n 's/^set grade(core_period) *//p' $(GRADE_SETTINGS)))
GRADE_CONFIG   := signoff/$(DESIGN)_130.toml
GRADE_BUILD    := build/$(DESIGN)_130
GRADE_MAKE      = $(MAKE) GRADE=130
GRADE_FAILED   := $(GRADE_BUILD)/signoff.failed

ifneq ($(GRADE),)
$(if $(GRADE_PERIOD),,$(error $(GRADE_SETTINGS) gives no core_clk period))

# The release's constraints, with the core_clk period as their only change
$(SDC_DIR)/%.sdc: constraints/%.sdc $(GRADE_SETTINGS)
	mkdir -p $(@D)
	sed -E 's/^set core_period +[0-9.]+$$/set core_period $(GRADE_PERIOD)/' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq $(if $(filter clocks.sdc,$(notdir $@)),2,0)

# The release's stage scripts, and its settings followed by the grade's
$(FLOW_DIR)/settings.tcl: flow/settings.tcl $(GRADE_SETTINGS)
	mkdir -p $(@D)
	{ cat $<; printf '\n# Speed grade\nsource %s\n' $(GRADE_SETTINGS); } > $@
$(FLOW_DIR)/%.tcl: flow/%.tcl
	mkdir -p $(@D)
	cp $< $@

# Sink groups of the clock tree clocked late on purpose, as the grade's
# settings list them, with timing repaired again behind them
$(BUILD)/offsets.inputs: $(BUILD)/cts.odb $(FLOW_DIR)/offsets.tcl $(FLOW_COMMON) $(SDC_FILES) FORCE
	$(call inputs,$(KIT_VIEWS))
$(BUILD)/offsets.odb: $(BUILD)/offsets.inputs
	$(call layout,$(FLOW_DIR)/offsets.tcl,$(BUILD)/cts.odb,$@,$(BUILD)/reports/offsets)

.PHONY: offsets
offsets: $(BUILD)/offsets.odb

# The design description for sign-off, with the grade's core_clk period
# and target and its constraints
$(BUILD)/design.json: design.json $(GRADE_SETTINGS)
	mkdir -p $(@D)
	python3 -c "import json; d = json.load(open('$<')); \
	    clock = next(c for c in d['clocks'] if c['port'] == 'core_clk'); \
	    clock['period_ns'] = clock['target_ns'] = $(GRADE_PERIOD); \
	    d['flow']['sdc'] = ['$(FLOW_SDC)']; \
	    json.dump(d, open('$@', 'w'), indent=2)"

# The start from X at the grade's period. The BIST and power runs take
# it as a plusarg.
XCHECK_TB        := $(BUILD)/cases/xcheck_tb.sv
BIST_CORE_PERIOD := $(GRADE_PERIOD)
POWER_PERIOD_ARG := +period_ns=$(GRADE_PERIOD)

$(XCHECK_TB): tests/cases/xcheck_tb.sv $(GRADE_SETTINGS)
	mkdir -p $(@D)
	sed -E 's/(localparam real CORE_PERIOD += )[0-9.]+;/\1$(GRADE_PERIOD);/' $< > $@
	test $$(diff $< $@ | grep -c '^[<>]') -eq 2
xcheck: $(XCHECK_TB)

.PHONY: grade-sources
grade-sources: $(BUILD)/design.json $(SDC_FILES) $(XCHECK_TB)
endif

# The fast corner of a layout can have a few cell arcs whose fastest
# delay is -0.001 ns, the Liberty tables' extrapolation at light load,
# which the simulator would clamp and the timed runs then fail as not
# applied in full. They read a copy with those delays at 0, and any delay
# further below zero stops the copy.
SDF_slow := $(DFT_SDF)/slow.sdf
SDF_fast := $(DFT_SDF)/fast.sdf

$(DFT_SDF)/%.sdf: $(BUILD)/handoff/$(TOP)_$$(SDF_CORNER_$$*).sdf scripts/sdf_floor.py
	mkdir -p $(@D)
	python3 scripts/sdf_floor.py $< $@

# The BIST runs hold scan_en at 0, so their copy leaves out the checks on
# the scan flops' SCD, which a lockup latch drives from another clock
BIST_SDF_slow := $(DFT_SDF)/functional/slow.sdf
BIST_SDF_fast := $(DFT_SDF)/functional/fast.sdf

$(DFT_SDF)/functional/%.sdf: $(BUILD)/handoff/$(TOP)_$$(SDF_CORNER_$$*).sdf scripts/sdf_floor.py
	mkdir -p $(@D)
	python3 scripts/sdf_floor.py --functional $< $@

SDF_CORNER_slow := slow_1p08V_125C
SDF_CORNER_fast := fast_1p32V_m40C
scan-sim-sdf-slow: $(SDF_slow)
scan-sim-sdf-fast: $(SDF_fast)
$(filter bist-sim-sdf-slow bist-sim-sdf-slow-stuck-%,$(TIMED_RUNS)): $(BIST_SDF_slow)
$(filter bist-sim-sdf-fast bist-sim-sdf-fast-stuck-%,$(TIMED_RUNS)): $(BIST_SDF_fast)

# The grade's lock, design and bench, as CI runs them, and its whole
# sign-off with the project's checks, as for release 1.0
GRADE_CHECKS ?= lock,design,bench

.PHONY: grade-function signoff-grade
grade-function:
	$(GRADE_MAKE) grade-sources
	signoff run $(GRADE_CONFIG) --only $(GRADE_CHECKS) -j $(THREADS) --out build/signoff-$(DESIGN)_130-function

signoff-grade:
	$(GRADE_MAKE) grade-sources gds handoff
	rm -f $(GRADE_FAILED)
	{ $(GRADE_MAKE) power > $(GRADE_BUILD)/power.log 2>&1 || echo power >> $(GRADE_FAILED); } & \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	    signoff run $(GRADE_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_130 || echo "signoff run" >> $(GRADE_FAILED); \
	wait
	tail -n 20 $(GRADE_BUILD)/power.log
	for check in $(PROJECT_CHECKS); do $(GRADE_MAKE) $$check || echo $$check >> $(GRADE_FAILED); done
	if [ -s $(GRADE_FAILED) ]; then echo "failed:"; cat $(GRADE_FAILED); exit 1; fi

# ================================================================ three-lane derivative
# LANES=3 lays out release 2.0, the three-lane derivative, into
# build/arosa_lanes3. Its RTL, testbench and netlist benches are copies
# of the release's with metal revision 1's patches applied, then the lane
# count, its ID and its netlist benches' lane count set. Its flow is a
# copy of flow/ whose settings source flow/settings_lanes3.tcl after the
# chip's own, and its layout checks are copies of scripts/ beside that
# flow. Releases 1.0, 1.1 and 1.2 keep their sources, scripts and
# settings, so none of their stages is redone for the derivative.
LANES3_CONFIG  := signoff/$(DESIGN)_lanes3.toml
LANES3_BUILD   := build/$(DESIGN)_lanes3
LANES3_MAKE     = $(MAKE) LANES=3
LANES3_FAILED  := $(LANES3_BUILD)/signoff.failed
LANES3_PATCHES := eco/arosa_eco1_rtl.patch eco/arosa_eco1_tb.patch eco/arosa_eco1_cases.patch
LANES3_ID      := AE03

ifneq ($(LANES),)
# Patched copies, each change checked where it lands, and a design
# description that names them
$(BUILD)/src.inputs: $(wildcard rtl/*.sv tb/*.sv tb/sram_models/* tests/cases/*) design.json $(LANES3_PATCHES) FORCE
	$(call inputs,$(LANES) $(LANES3_ID))
$(BUILD)/design.json: $(BUILD)/src.inputs
	rm -rf $(BUILD)/src
	mkdir -p $(BUILD)/src/tests
	cp -r rtl tb $(BUILD)/src/
	cp -r tests/cases $(BUILD)/src/tests/
	for patch in $(LANES3_PATCHES); do patch -d $(BUILD)/src -p1 --forward --no-backup-if-mismatch < $$patch || exit 1; done
	sed -i -E 's/(localparam int LANES *= *)2;/\1$(LANES);/' $(BUILD)/src/rtl/arosa_pkg.sv
	sed -i -E "s/(CHIP_ID *= 16'h)AE12;/\1$(LANES3_ID);/" $(BUILD)/src/rtl/arosa_host_link.sv
	sed -i -E "s/(8'hAE, 8'h)12\}/\1$(patsubst AE%,%,$(LANES3_ID))}/" $(BUILD)/src/tests/cases/xcheck_tb.sv
	sed -i -E 's/(localparam int +LANES += )2;/\1$(LANES);/' $(BUILD)/src/tests/cases/bist_netlist_tb.sv
	grep -q 'localparam int LANES *= *$(LANES);' $(BUILD)/src/rtl/arosa_pkg.sv
	grep -q "CHIP_ID *= 16'h$(LANES3_ID);" $(BUILD)/src/rtl/arosa_host_link.sv
	grep -q "8'hAE, 8'h$(patsubst AE%,%,$(LANES3_ID))}" $(BUILD)/src/tests/cases/xcheck_tb.sv
	grep -qE 'localparam int +LANES += $(LANES);' $(BUILD)/src/tests/cases/bist_netlist_tb.sv
	sed -E 's#"(rtl|tb)/#"$(BUILD)/src/\1/#' design.json > $@.new
	python3 -c "import json; d = json.load(open('$@.new')); \
	    assert all(f.startswith('$(BUILD)/src/') for f in d['files'] + d['bench']['files']); \
	    d['bench']['defines'] = {'AROSA_CHIP_ID': \"16'h$(LANES3_ID)\"}; \
	    json.dump(d, open('$@', 'w'), indent=2)"
	rm $@.new

$(RTL_FILES) $(TB_FILES) $(XCHECK_TB) $(BIST_TB): $(BUILD)/design.json ;
xcheck: $(XCHECK_TB)
bist-sim $(foreach macro,$(BIST_STUCK_MACROS),bist-sim-stuck-$(macro)) $(BIST_TIMED) $(BIST_TIMED_STUCK): $(BIST_TB)

# The release's stage scripts and layout checks, and its settings
# followed by the derivative's
$(FLOW_DIR)/settings.tcl: flow/settings.tcl $(LANES_SETTINGS)
	mkdir -p $(@D)
	{ cat $<; printf '\n# Three-lane derivative\nsource %s\n' $(LANES_SETTINGS); } > $@
$(FLOW_DIR)/%.tcl: flow/%.tcl
	mkdir -p $(@D)
	cp $< $@
$(FLOW_DIR)/floorplan.tcl: flow/floorplan.tcl flow/floorplan_lanes3.tcl
	mkdir -p $(@D)
	sed '/^cut_rows /i source flow/floorplan_lanes3.tcl' $< > $@
	test $$(diff $< $@ | grep -c '^>') -eq 1
$(SCRIPTS_DIR)/%.tcl: scripts/%.tcl
	mkdir -p $(@D)
	cp $< $@
clock-check check-floorplan: $(FLOW_DIR)/settings.tcl $(patsubst scripts/%,$(SCRIPTS_DIR)/%,$(wildcard scripts/*.tcl))

.PHONY: lanes3-sources
lanes3-sources: $(BUILD)/design.json $(FLOW_COMMON)
endif

# The derivative's lock, design and bench, as CI runs them, and its whole
# sign-off with the project's checks, as for release 1.0
LANES3_CHECKS ?= lock,design,bench

.PHONY: lanes3-function signoff-lanes3
lanes3-function:
	$(LANES3_MAKE) lanes3-sources
	signoff run $(LANES3_CONFIG) --only $(LANES3_CHECKS) -j $(THREADS) --out build/signoff-$(DESIGN)_lanes3-function

signoff-lanes3:
	$(LANES3_MAKE) lanes3-sources gds handoff
	rm -f $(LANES3_FAILED)
	{ $(LANES3_MAKE) power > $(LANES3_BUILD)/power.log 2>&1 || echo power >> $(LANES3_FAILED); } & \
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
	    signoff run $(LANES3_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN)_lanes3 || echo "signoff run" >> $(LANES3_FAILED); \
	wait
	tail -n 20 $(LANES3_BUILD)/power.log
	for check in $(PROJECT_CHECKS); do $(LANES3_MAKE) $$check || echo $$check >> $(LANES3_FAILED); done
	if [ -s $(LANES3_FAILED) ]; then echo "failed:"; cat $(LANES3_FAILED); exit 1; fi

# ================================================================ power
# Power of the routed chip at the slow corner in the full-load, partial
# and idle runs of the testbench, and the two ratios of the plan. The
# routed netlist runs each one and writes its activity over the run's
# window, which the timer reads with the extracted parasitics. The kit's
# cell models do not build in Verilator, so the cells and pads take
# models written from their Liberty, and the clock gate a model of its
# own. Verilator stands in for the simulator here, which took eleven times
# as long for the idle window. POWER_WINDOW_NS cuts every window short.
POWER           := $(BUILD)/power
POWER_RUNS      := workload partial idle
POWER_NETLIST   ?= $(BUILD)/final/final.v
POWER_SPEF      ?= $(BUILD)/reports/eco/eco.spef
POWER_WINDOW_NS ?=
POWER_CELL_LIBS := $(filter-out $(foreach macro,$(MACROS),%/$(macro)_slow_1p08V_125C.lib),$(KIT_SLOW_LIBS))
# The testbench reads LANES from the RTL package, which the flat netlist
# does not hold.
POWER_BENCH     := $(RTL_PACKAGE) $(TB_FILES) tests/cases/arosa_power_tb.sv
POWER_MODELS    := tests/cases/sg13g2_slgcp_1.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                   $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                   $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)
POWER_INPUTS    := $(POWER_NETLIST) $(POWER_SPEF) $(FLOW_SDC) $(KIT_SLOW_LIBS) \
                   $(POWER_BENCH) $(POWER_MODELS) scripts/power.tcl
POWER_MISSING    = $(filter-out $(wildcard $(POWER_INPUTS)),$(POWER_INPUTS))
POWER_ENV        = POWER_DIR=$(POWER) POWER_RUNS="$(POWER_RUNS)" POWER_NETLIST=$(POWER_NETLIST) \
                   POWER_SPEF=$(POWER_SPEF) POWER_SDC=$(FLOW_SDC)

$(POWER)/cells.v: $(POWER_CELL_LIBS)
	mkdir -p $(@D)
	yosys -q -p '$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@' \
	    > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(POWER)/sim.inputs: $(POWER)/cells.v $(POWER_NETLIST) $(POWER_MODELS) $(POWER_BENCH) FORCE
	$(call inputs,)
$(POWER)/sim/arosa_power_tb: $(POWER)/sim.inputs
	rm -rf $(POWER)/sim
	verilator --binary --timing --x-initial unique --x-assign unique \
	    --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
	    -j $(THREADS) --top-module arosa_power_tb -Mdir $(POWER)/sim -o arosa_power_tb \
	    $(POWER)/cells.v $(POWER_MODELS) $(POWER_NETLIST) $(POWER_BENCH) > $(POWER)/sim.log 2>&1 \
	    || { tail -30 $(POWER)/sim.log; exit 1; }

# Each run starts from a random state, which the testbench's reset must
# clear, and ends with its window.
.SECONDARY: $(foreach run,$(POWER_RUNS),$(POWER)/$(run).saif)

$(POWER)/run.inputs: $(POWER)/sim/arosa_power_tb FORCE
	$(call inputs,$(POWER_WINDOW_NS)$(POWER_PERIOD_ARG))
$(POWER)/%.saif: $(POWER)/run.inputs
	$(POWER)/sim/arosa_power_tb +verilator+rand+reset+2 +verilator+seed+1 +test=$* +saif=$@ $(POWER_PERIOD_ARG) \
	    $(if $(POWER_WINDOW_NS),+window_limit_ns=$(POWER_WINDOW_NS)) > $(POWER)/$*.log 2>&1 \
	    || { tail -20 $(POWER)/$*.log; exit 1; }

$(POWER)/%.figures: $(POWER)/%.saif scripts/power.tcl $(POWER_NETLIST) $(POWER_SPEF) $(SDC_FILES)
	rm -f $@
	$(POWER_ENV) POWER_RUN=$* sta -no_init -no_splash -exit scripts/power.tcl \
	    > $(POWER)/$*.power.log 2>&1 || { tail -8 $(POWER)/$*.power.log; exit 1; }
	test -s $@ || { tail -8 $(POWER)/$*.power.log; exit 1; }

# Every input is checked before anything runs, so that a missing one
# fails here and not deep inside a run
.PHONY: power power-missing
power: $(if $(POWER_MISSING),power-missing,$(foreach run,$(POWER_RUNS),$(POWER)/$(run).figures))
	$(POWER_ENV) POWER_RUN= sta -no_init -no_splash -exit scripts/power.tcl

power-missing:
	@printf 'missing input: %s\n' $(POWER_MISSING)
	@exit 1

# The ratios and report alone, from the figures already in POWER
.PHONY: power-summary
power-summary:
	$(POWER_ENV) POWER_RUN= sta -no_init -no_splash -exit scripts/power.tcl

# ================================================================ hand-off views
include flow/handoff.mk
