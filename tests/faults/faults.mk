# ----------------------------------------------------------------------
# faults.mk
# Planted faults in the built databases and netlist
# ----------------------------------------------------------------------

# Read after the Makefile, for its paths and layout step:
#   make -f Makefile -f tests/faults/faults.mk fault-clock-detour
# Each fault overwrites a built file in place, so it refuses to run while
# build is the link to the shared build folder. The sign-off plants the
# faults in a copy of the project, where build is a folder of its own.
.PHONY: fault-guard
fault-guard:
	@if [ -L build ]; then echo "build is a link to the shared build; plant faults in a copy"; exit 1; fi

FAULT_REPORTS = $(BUILD)/reports/faults

# ================================================================ databases
.PHONY: fault-clock-detour fault-turned-macro fault-flipped-tap-bank
fault-clock-detour: fault-guard
	$(call layout,tests/faults/clock_detour.tcl,$(CLOCK_DB),$(CLOCK_DB),$(FAULT_REPORTS))
	tail -n 1 $(FAULT_REPORTS)/clock_detour.log

fault-turned-macro: fault-guard
	$(call layout,tests/faults/turned_macro.tcl,$(CHECK_DB),$(CHECK_DB),$(FAULT_REPORTS))
	tail -n 1 $(FAULT_REPORTS)/turned_macro.log

# The derivative's middle tap bank, with LANES=3
fault-flipped-tap-bank: fault-guard
	$(call layout,tests/faults/flipped_tap_bank.tcl,$(CHECK_DB),$(CHECK_DB),$(FAULT_REPORTS))
	tail -n 1 $(FAULT_REPORTS)/flipped_tap_bank.log

# ================================================================ netlist
.PHONY: fault-open-scan-link fault-tied-reset fault-open-third-collar
fault-open-scan-link: fault-guard
	python3 tests/faults/rewire_pin.py $(GATE_NETLIST) 'u_core.u_mbist.bist_fail$$' SCD --to open

fault-tied-reset: fault-guard
	python3 tests/faults/rewire_pin.py $(GATE_NETLIST) 'u_core.u_mbist.bist_done$$' RESET_B --to high

# The fail flag of the derivative's third tap bank collar, with LANES=3
fault-open-third-collar: fault-guard
	python3 tests/faults/rewire_pin.py $(GATE_NETLIST) 'u_core.g_lane[2].u_lane.u_tap_bank.bist_fail$$' D --to open
