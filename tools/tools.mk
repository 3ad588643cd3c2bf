# ----------------------------------------------------------------------
# tools.mk
# Tool commands and options for the Makefile
# ----------------------------------------------------------------------

# ================================================================ tools
SYNTH_TOOL  ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL  ?= eqcheck
SIM_TOOL    ?= poppy
IMAGE_TOOL  ?= openroad
GDS_TOOL    ?= klayout

# Every run is pinned to this many threads
THREADS ?= 8

# The layout tool's tree builder spends skew on setup timing unless it is
# bounded. Half of the 0.6 ns budget leaves the rest to routing.
LAYOUT_TREE_OPTIONS ?= -max_skew 0.3

# The layout tool's SDF writer gives 0 to arcs that timing leaves out (the
# reset arcs and those held by case analysis) unless it is told to work
# them out.
LAYOUT_SDF_OPTIONS ?= -compute_unused_arcs

# ================================================================ synthesis
# $(call synthesize,OUT,RTL,SDC,UNITS) runs tools/synth.tcl into folder OUT
define synthesize
	mkdir -p $(1)
	SYNTH_OUT=$(1) \
	SYNTH_TOP=$(TOP) \
	SYNTH_RTL="$(2)" \
	SYNTH_SDC=$(3) \
	SYNTH_SDC_DIRS="$(SIGNOFF_HOME) constraints" \
	SYNTH_LIBS="$(KIT_SLOW_LIBS)" \
	SYNTH_LEFS="$(KIT_LEFS)" \
	SYNTH_UNITS="$(4)" \
	SYNTH_THREADS=$(THREADS) \
	$(SYNTH_TOOL) --run-record $(1)/run.json tools/synth.tcl > $(1)/synth.log 2>&1 \
	    || { tail -20 $(1)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
endef

# ================================================================ layout
# $(call layout,SCRIPT,IN,OUT,REPORTS[,SDC]) runs one stage script on the
# database IN and saves OUT, with the flow's constraints unless SDC is given
define layout
	mkdir -p $(4)
	FLOW_IN=$(2) \
	FLOW_OUT=$(3) \
	FLOW_SDC=$(or $(5),$(FLOW_SDC)) \
	FLOW_REPORTS=$(4) \
	FLOW_THREADS=$(THREADS) \
	FLOW_TREE_OPTIONS="$(LAYOUT_TREE_OPTIONS)" \
	FLOW_SDF_OPTIONS="$(LAYOUT_SDF_OPTIONS)" \
	$(LAYOUT_TOOL) -no_init -no_splash -exit -threads $(THREADS) \
	    -log $(4)/$(basename $(notdir $(1))).log $(1) > /dev/null 2>&1 \
	    || { tail -30 $(4)/$(basename $(notdir $(1))).log; exit 1; }
endef

# $(call picture,SCRIPT,DEF,PNG) draws a placed DEF with the open tool,
# since the layout tool draws no pictures and its .odb stays its own
define picture
	QT_QPA_PLATFORM=offscreen \
	FLOW_IN=$(2) \
	FLOW_OUT=$(3) \
	KIT_LEFS="$(KIT_LEFS)" \
	$(IMAGE_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
endef

# $(call open_db,SCRIPT,DEF,ODB) writes a DEF into a database that the
# open tools and sign-off read, since the layout tool's own stays its own
define open_db
	FLOW_IN=$(2) \
	FLOW_OUT=$(3) \
	KIT_LEFS="$(KIT_LEFS)" \
	$(IMAGE_TOOL) -no_init -no_splash -exit -threads $(THREADS) $(1) > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
endef

# ================================================================ GDS
# The kit's own seal ring and fill scripts run in KLayout with the kit's
# technology, which they find through these two variables.
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts

# $(call merge_gds,SCRIPT,DEF,GDS) streams a routed DEF with the layouts of
# its cells in GDS_CELLS
define merge_gds
	mkdir -p $(dir $(3))
	$(GDS_TOOL) -zz -r $(1) \
	    -rd design=$(2) \
	    -rd lefs="$(KIT_LEFS)" \
	    -rd cells="$(GDS_CELLS)" \
	    -rd layer_map=$(GDS_MAP) \
	    -rd 'allow_empty=$(GDS_EMPTY)' \
	    -rd output=$(3) > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
endef

# $(call seal_ring,IN,OUT,SIDE) adds the kit's seal ring around a square die
define seal_ring
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	$(GDS_TOOL) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	    -rd width=$(3) -rd height=$(3) -rd input=$(1) -rd output=$(2) > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# $(call fill,SCRIPT,IN,OUT) fills Activ, GatPoly and Metal1 to Metal5, in
# place of the kit's own fill of these layers. Its front-end fill is far
# too slow on a die of this size, and its metal fill leaves the routed
# core under the 25% coverage rule.
define fill
	$(GDS_TOOL) -zz -r $(1) -rd design=$(2) -rd output=$(3) -rd threads=$(THREADS) > $(3).log 2>&1 \
	    || { tail -20 $(3).log; exit 1; }
endef

# $(call top_metal_fill,IN,OUT) fills TopMetal1 and TopMetal2 inside the
# seal ring
define top_metal_fill
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) \
	$(GDS_TOOL) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py \
	    -rd output_file=$(2) -rd no_activ -rd no_metal $(1) > $(2).log 2>&1 \
	    || { tail -20 $(2).log; exit 1; }
endef

# ================================================================ equivalence
# $(call equivalence,FOLDER,NETLIST,STAGES) proves NETLIST equal to the RTL
# in functional mode. The checker takes pads for boxes, which stop held
# inputs, so it reads a run-time copy of the pad library without the pad
# marks and scan_en and test_mode reach the core as 0.
EQUIV_IO_LIB = $(filter %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(KIT_SLOW_LIBS))
EQUIV_LIBS   = $(filter-out $(EQUIV_IO_LIB),$(KIT_SLOW_LIBS))

define equivalence
	rm -rf $(1)
	mkdir -p $(1)/in
	$(SYNTH_TOOL) ref --top $(TOP) --all-boxes $(foreach lib,$(KIT_SLOW_LIBS),--lib $(lib)) \
	    --threads $(THREADS) --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(RTL_FILES) > $(1)/ref.log 2>&1 \
	    || { tail -20 $(1)/ref.log; exit 1; }
	cp $(2) $(1)/in/net.v
	cp -r $(3) $(1)/in/stages
	sed -e '/pad_cell : true;/d' -e '/is_pad : true;/d' $(EQUIV_IO_LIB) > $(1)/in/io.lib
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(TOP)'" \
	    "verilog_design2_top: '$(TOP)'" \
	    "liberty_files: [$(foreach lib,$(EQUIV_LIBS),'$(lib)',) 'in/io.lib']" \
	    "mode: replace" \
	    "golden_x: dont_care" \
	    "coarse_cells: true" \
	    "control_rule: off" \
	    "clock: ['core_clk', 'smp_clk', 'host_clk']" \
	    "constants: {scan_en: 0, test_mode: 0}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: 3600" > $(1)/job.yaml
	cd $$(realpath $(1)) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1 \
	    || { tail -8 equiv.log; exit 1; }
	grep -o 'Verdict: [A-Z-]*' $(1)/equiv.log
endef

# ================================================================ simulation
# $(call simulate,TOP,FILES,SEED,LOG) runs a testbench in four states. The
# SRAM models' timing checks are left out, as RTL has no delays.
define simulate
	mkdir -p $(dir $(4))
	$(SIM_TOOL) sim -nospecify $(2) --top $(1) --seed $(3) > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	tail -3 $(4)
endef

# $(call simulate_verdict,TOP,FILES,LOG,NAME[,PLUSARGS]) runs a testbench
# in four states and passes only if it exits 0 and prints NAME PASS. A
# netlist takes the kit's cell models and starts from X.
define simulate_verdict
	mkdir -p $(dir $(3))
	$(SIM_TOOL) sim -nospecify $(2) --top $(1) --seed $(SEED) --threads $(THREADS) $(5) > $(3) 2>&1; \
	status=$$?; \
	grep -v ': warning: ' $(3) | tail -n 24; \
	if [ $$status -ne 0 ] || ! grep -q '^$(4) PASS' $(3); then \
	    echo "$(4) FAIL: exit $$status, see $(3)"; exit 1; \
	fi
endef

# $(call simulate_timed,TOP,FILES,LOG,NAME,SDF,PICK[,PLUSARGS]) runs a
# netlist testbench with the delays of SDF on its instance dut, the min or
# max of each triplet as PICK says. Notifiers stay at rest, and every
# failed timing check goes to LOG.tchk. The run passes only if it exits 0
# and prints NAME PASS, the SDF was applied in full, and every check that
# failed after the time the testbench names lies on a synchronizer stage:
# setup or hold on one of SYNC_FIRST_STAGES, recovery or removal on one
# of RESET_SYNC_STAGES. SDF rows of instances that the netlist leaves out
# are matched by SDF_ABSENT.
define simulate_timed
	mkdir -p $(dir $(3))
	rm -f $(3).tchk $(3).violations $(3).status
	$(SIM_TOOL) sim $(2) --top $(1) --seed $(SEED) --threads 1 \
	    -sdf $(6):$(1).dut=$(5) -sdf_port_wires +no_notifier -tchk_report $(3).tchk $(7) > $(3) 2>&1; \
	echo $$? > $(3).status
	@status=$$(cat $(3).status 2>/dev/null); \
	grep -v -e ': warning: ' -e '^\[sdf\] ' $(3) | tail -n 24; \
	fail=0; \
	if [ "$$status" != 0 ] || ! grep -q '^$(4) PASS' $(3); then \
	    echo "$(4) FAIL: exit $$status, see $(3)"; fail=1; \
	fi; \
	grep '^\[sdf\] ' $(3) | awk -v absent=$$(grep -c -e '$(SDF_ABSENT)' $(5)) '$(SDF_APPLIED)' \
	    || { echo "$(4) FAIL: the SDF was not applied in full, see $(3)"; fail=1; }; \
	from=$$(sed -n 's/^timing checks judged from \([0-9][0-9]*\) ps$$/\1/p' $(3)); \
	rows=$$(sed -n 's/^\[tchk\] timing checks (report-only, unit 1ps): \([0-9][0-9]*\) violation.*/\1/p' $(3)); \
	if [ -z "$$from" ] || [ -z "$$rows" ] \
	    || [ "$$(head -n 1 $(3).tchk 2>/dev/null)" != "$$(printf 't\tinstance\tcell\tcheck\tt_ref\tt_event\tlimit\tshort_by')" ] \
	    || [ $$(($$(wc -l < $(3).tchk) - 1)) -ne $$rows ]; then \
	    echo "$(4) FAIL: the timing checks could not be judged, see $(3)"; exit 1; \
	fi; \
	SYNC='$(SYNC_FIRST_STAGES)' RESET='$(RESET_SYNC_STAGES)' \
	    awk -F '\t' -v from=$$from -v out=$(3).violations '$(CHECKS_JUDGED)' $(3).tchk \
	    || { head -n 8 $(3).violations; echo "$(4) FAIL: timing checks failed, see $(3).violations"; fail=1; }; \
	exit $$fail
endef

# The simulator's line on an SDF: every cell found, every path and check
# applied, every wire but those of absent instances, nothing clamped,
# skipped or unparsed, and no instance annotated in part
SDF_APPLIED = \
    function numbers(pattern,  text) { \
        if (!match($$0, pattern)) return "none"; \
        text = substr($$0, RSTART, RLENGTH); \
        gsub(/[^0-9]+/, " ", text); sub(/^ /, "", text); sub(/ $$/, "", text); \
        return text \
    } \
    { lines++ } \
    { split(numbers("cells [0-9]+/[0-9]+ matched [(][0-9]+ not found, [0-9]+ CELLTYPE"), n, " "); \
      if (n[1] != n[2] || n[3] != 0 || n[4] != 0) bad = bad " cells" } \
    { split(numbers("IOPATH [0-9]+ [(][0-9]+ applied"), n, " "); if (n[1] != n[2]) bad = bad " IOPATH" } \
    { split(numbers("INTERCONNECT/PORT [0-9]+ [(][0-9]+ applied, [0-9]+ unresolved"), n, " "); \
      if (n[1] != n[2] + n[3] || n[3] != absent) bad = bad " INTERCONNECT" } \
    { split(numbers("TIMINGCHECK [0-9]+ [(][0-9]+ applied"), n, " "); if (n[1] != n[2]) bad = bad " TIMINGCHECK" } \
    { if (numbers("clamped [0-9]+; skipped constructs [0-9]+; parse errors [0-9]+") != "0 0 0") bad = bad " parse" } \
    /coverage:/ { if (numbers("[(][0-9]+ partial, [0-9]+ not, [0-9]+ path rows") != "0 0 0") bad = bad " coverage" } \
    END { if (lines != 1) bad = bad " summary"; if (bad != "") print "SDF not applied in full:" bad; exit (bad != "") }

# Failed timing checks by kind and place, the rows outside the
# synchronizer stages written to out
CHECKS_JUDGED = \
    NR == 1 { next } \
    $$1 < from { early++; next } \
    $$4 ~ /^\$$(setup|hold|setuphold)$$/ && $$2 ~ ENVIRON["SYNC"] { sync++; next } \
    $$4 ~ /^\$$(recovery|removal|recrem)$$/ && $$2 ~ ENVIRON["RESET"] { sync++; next } \
    { print > out; other++ } \
    END { printf "timing checks: %d failed, %d before %d ps, %d on synchronizer stages, %d elsewhere\n", \
          NR - 1, early, from, sync, other; exit (other > 0) }
