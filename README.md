# Arosa-TEQ

Arosa-TEQ is a 2x8 MIMO turbo equalizer for underwater acoustic array
modems: one chip in IHP SG13G2 at 115 MHz, with two MAC lanes, seven SRAM
macros and a 60-pad ring. It separates two QPSK streams received on eight
hydrophones in blocks of 128 symbols, with up to four passes per block,
and exchanges LLRs with a channel decoder on the host over a byte link.
Release 2.0 is a pin-compatible derivative with three lanes and eight
macros on the same die, which passes over a block in three quarters of
the cycles.

<img src="doc/img/arosa_routed.png" width="360" alt="Routed chip (run R13)">

The picture shows the routed chip of run R13: the four sample banks on
the west side of the core, a tap bank at the north and south edges beside
its lane, the LLR bank at the east edge, and the pad ring with one core
supply pair on each edge. Release 1.1 differs from it in 86 nets
only.

## Status

The chip is **not signed off**: the mutant score is open in all four
configurations, release 1.0 (`signoff/arosa.toml`), its metal revision 1
(`signoff/arosa_eco1.toml`, release 1.1), the 130 MHz speed grade
(`signoff/arosa_130.toml`, release 1.2) and the three-lane derivative
(`signoff/arosa_lanes3.toml`, release 2.0). All four include the chip's
setup from `signoff/arosa_setup.toml`.

The last release run of releases 1.0 and 1.1 is R21 (runs/r21_release.rst):
a clean clone of commit f0e97b4 with an empty HOME, built and signed off
by `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, which builds
release 1.0 from synthesis and then metal revision 1 on its database.
It printed:

    SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
    SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels

With `--release` nothing may stay open, so the pending mutant score (23
of 30, 76.7%, bar 85%) is the one failure of each. Both record checks
passed, and every project check passed on both databases.

The speed grade closed timing at 7.692 ns in implementation alone (runs
R23 to R25), and its recording run R26 printed `SIGNOFF OPEN arosa_130
(not signed off): 29 passed; open: mutants`. Its mutant score is 22 of
30, one below release 1.0's with the same locked testbench (see the
release 1.2 section).

The last release run of all three configurations is R27
(runs/r27_release_1_2.rst): a clean clone of commit c9e9931 with an
empty HOME, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, 8,461 s.
It printed:

    SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
    SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels
    SIGNOFF FAIL arosa_130 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults

The mutant score is again the one failure of each. All three record
checks passed, those of releases 1.0 and 1.1 with their figures
unchanged, and every project check passed on all three databases.

The last release run of all four configurations is R33
(runs/r33_release_2_0.rst): a clean clone of commit 88121cb with an
empty HOME, `make signoff THREADS=8 SIGNOFF_FLAGS=--release`, 11,258 s,
with the reset runs of R32 in its testbench. It printed:

    SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
    SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels
    SIGNOFF FAIL arosa_130 (not signed off): 30 passed; failed: mutants; not applicable: frozen, levels, faults
    SIGNOFF FAIL arosa_lanes3 (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels

The mutant score is the one failure of each: 23 of 30 in all four, the
grade's one more than in R27. All four record checks passed, those of
releases 1.0, 1.1 and 1.2 with their figures unchanged, and every
project check passed on all four databases.

The table gives release 1.0's and release 1.1's figures from R21,
release 1.2's from R25 and R26 and release 2.0's from R30 and R31,
unless a row names another run, and R33's record checks held all four
to them. This README was last brought up to date at commit a7faff2, after
commit 6badc61 recorded run R33, the release run of commit 88121cb;
later commits change this README only. Its figures come from the layout
of commit 2a104be for release 2.0 (runs R30, R31 and R33), of commit
c9e9931 for release 1.2 (R25, R26 and R33) and, for releases 1.0 and
1.1, from the unchanged layouts of R21, which R33's record checks held.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 (130 MHz) | Release 2.0 (three lanes) |
|---|---|---|---|---|---|
| Standard cells | planned about 41,000, ceiling 64,000 | 42,727 with buffers, plus 833 spare cells | the same cells, 38 spares in use | 43,068 of synthesis, plus 833 spare cells | 55,627 of synthesis (ceiling 82,000), plus 54 spare cell groups |
| Pass over a 128-symbol block | < 40,000 cycles | 33,972 cycles | 33,972 cycles | 33,978 cycles (261 us) | 25,780 cycles (goal 26,667) |
| Setup, every mode and corner | >= 0 | +0.952 ns | +0.952 ns | +0.119 ns at 7.692 ns | +0.788 ns |
| Hold, every mode and corner | >= 0 | +0.134 ns | +0.134 ns | +0.135 ns | +0.124 ns |
| core_clk insertion delay (`make clock-check`) | <= 3.5 ns | 2.33 ns | 2.33 ns | 2.24 ns | 2.17 ns |
| core_clk skew (`make clock-check`) | <= 0.6 ns | 0.30 ns | 0.30 ns | 0.39 ns, with the read registers' offset | 0.39 ns |
| Idle standard-cell power (`make power`) | <= 15% of full load | 3.4% (1.159 of 34.257 mW) | 3.4% (1.159 of 34.260 mW) | 3.3% (1.257 of 38.561 mW) | 2.5% (1.155 of 45.801 mW) |
| Partial-load core power (`make power`) | <= 60% of full load | 51.9% | 51.9% | 51.8% | 51.5% |
| Full-load power, slow corner | -- | 47.3 mW (`make power`), 47.9 mW (sign-off) | 47.3 mW (`make power`), 47.9 mW (sign-off) | 53.3 mW (`make power`), 54.0 mW (sign-off) | 64.5 mW (`make power`), 65.4 mW (sign-off) |
| Static IR drop | <= 2% at 1.25 times full load | 0.34% (3.7 mV) worst rail | 0.34% (3.7 mV) worst rail | 0.43% (4.6 mV) worst rail | 0.41% (4.5 mV) worst rail |
| Coverage | 90% lines and branches | 97.4% lines, 96.0% branches | 97.4% lines, 96.2% branches | 97.6% lines, 96.2% branches | 97.9% lines, 96.5% branches (R31) |
| Global route overflow | none | 0 | 0 | 0 | 0 |
| Utilization | 52% at the floorplan | 52.0%; 57.2% placed | unchanged | 51.9%; 56.9% placed | 51.8%; 57.1% placed |
| Scan, BIST on the routed netlist | pass | pass without delays and with the SDF of the slow and fast corner | the same, on the revision's netlist and SDF | pass without delays and with the SDF of the slow and fast corner, at 7.692 ns | pass without delays and with the SDF of the slow and fast corner, BIST walk over all eight macros |
| Mutants caught | 85% (all), 70% (control) | 23 of 30 (open, R21, R33); control 17 of 20 | 23 of 30 (open, R21, R33); control 17 of 20 | 23 of 30 (open, R33); control 16 of 20 | 23 of 30 (open, R31, R33); control 17 of 20 |
| DRC, LVS | clean | clean; the kit's extra rules clean (R18) | clean; the kit's extra rules clean (R18) | clean; the kit's extra rules clean (R26) | clean; the kit's extra rules clean (R30) |
| Cells added, removed, resized, moved | 0 (metal change) | -- | 0, 0, 0, 0; 86 nets rerouted | -- | -- |

## Release 1.0

Release 1.0 is commit 8ca8385 with the layout of commit d38de4a. Its
release runs are R14 and, with the later testbench, R21 (R13 built the
same layout before the record was renewed). The one open item is the
mutant score, 23 of 30 since run R19. Each survivor by module and
signal is listed below, with the outcome of the command's proof run by
hand without its 20 s limit (run R17) and how it was judged.

| Mutant | Change | Proof by hand (R17) | Judged by reading the RTL |
|---|---|---|---|
| 0 | arosa_sequencer token_pipe never reset | undecided | flushed by the clock edges of every reset, with every root gate open |
| 25 | arosa_sequencer sweep_d never reset | undecided | loaded from a reset register at the first edge of the reset |
| 21 | arosa_sync u_rx_fifo.u_wr_gray_sync.meta never reset | undecided | loaded from the reset write pointer in the reset |
| 11 | arosa_packet_builder open_words[2] stuck at 0 in active | undecided | a wake term whose branch other terms keep clocked |
| 10 | arosa_clocking in_reset, rst_core_n stuck at 0 | counterexample in frame 1 | every root gate stays open: the pins show the same values in the same order, 0 to 9 core cycles earlier, which no specified latency bounds (traced in R32); its cost is power |
| 26 | arosa_ring queued[1] stuck at 0 in wake | equal | a wake term whose branch other terms keep clocked |
| 31 | arosa_sequencer sweep_cycle never reset | equal | set at every sweep start before it is read |

Mutants 26 and 31 are equal to the design, but the command stops each
proof after 20 s of CPU time, and its `patience` setting does not raise
that limit (R17, and again under signoff 1.6d in R22), so they stay
survivors. This is listed in `signoff/pending` as a fault of the
command. Mutant 15, the tap bank of
lane 1 left out of the march, is caught by the testbench since R19.
Control survivors 92 (inputs_moved, a counterexample in frame 1), 106
(parser active) and 109 (step_load never reset) were not traced to the
pins; the control bar is met.

Hand-off (`make handoff`, into `build/arosa/handoff/`): the GDS with
seal ring and fill, the scan-inserted routed netlist, SPEF and Liberty
at each corner, LEF, SDC of each mode, SDF of the slow and fast corner,
the power of the three workloads by part (`make power`) and the IR drop
(sign-off `ir`), and the netlist simulations `make scan-sim`,
`bist-sim`, `xcheck` and the timed `scan-sim-sdf-*` and `bist-sim-sdf-*`
runs (R12). The layout holds 49 spare cell groups
(doc/spec.rst section 8.1, places in doc/integration.rst section 8).
The testbench's twelve runs take 43 to 61 s (R19, R21, depending on the
machine's load) against the command's advice of 40 s.

## Release 1.1

Release 1.1 is metal revision 1 of release 1.0, made in metal alone on
its spare cells. The host judges the link by DROPS over an interval, but
in release 1.0 only `rst_n` cleared the counter, which also throws away
the taps and the queue, and a saturated counter told nothing more. In
release 1.1 CMD bit 3 clears DROPS together with the sticky flags, with
DROPS reading 1 where the clear meets a drop, and ID reads 0xAE12 so
that software can tell the revisions apart (doc/interface.rst section
5.1). Nothing else changes.

The release's RTL, testbench and scripts are as they were, and make
still rebuilds release 1.0's database. The revised RTL and benches are
patches in `eco/` that make applies to copies in `build/arosa_eco1/src`.
The change is a stage on the release's routed database
(`flow/metal_eco.tcl` with `eco/arosa_eco1.tcl`): 38 spare cells of six
groups are reconnected, the 86 touched nets routed again, the wires
extracted, and the GDS merged and filled again. No cell is added, moved,
resized or removed, and the clock tree and the power grid on TopMetal1
and TopMetal2 are as released (doc/spec.rst section 8.2, run R15).
Equivalence with the synthesis of the revised RTL passed, and the
sequencer's branch now wakes on the parser's last-byte state, so that a
clear reaches an idle chip.

Runs: R15 (runs/r15_metal_revision_1.rst) is the change and the
revision's recording run, which wrote its rows of `runs/signoff.csv`.
R16 (runs/r16_release_1_1.rst) is the release run of commit
da1737e, a clean clone with an empty HOME built by `make signoff
THREADS=8 SIGNOFF_FLAGS=--release`, which builds and signs off release
1.0 and then the revision on its database. It printed:

    SIGNOFF FAIL arosa (not signed off): 31 passed; failed: mutants; not applicable: frozen, levels
    SIGNOFF FAIL arosa_eco1 (not signed off): 32 passed; failed: mutants; not applicable: levels

In both the pending mutant score is the only failure, since nothing may
stay open with `--release`; both record checks passed, and every
project check passed on both databases. R21 repeated this release run
at commit f0e97b4 with the same outcome and 23 of 30 mutants caught.

The open item of release 1.1 is its mutant score, 23 of 30 since run
R19, with the draw and the survivors of release 1.0, since the patch
leaves the drawn expressions as they are (`signoff/pending`,
arosa_eco1:mutants:all). The testbench's twelve runs took 49 to 68 s in
R19 to R21 against the 40 s advised, because the walk of the clear
across a drop waits for two passes a step.

Hand-off of release 1.1 (`make eco-handoff`, into
`build/arosa_eco1/handoff/`): the GDS with seal ring and fill made
again, the routed netlist, SPEF and Liberty at each corner, SDF of the
slow and fast corner, SDC of each mode and the LEF, which equals release
1.0's; the text views in `views/arosa_eco1/`; the list of the used
spares (`build/arosa_eco1/final/spares_used.txt`); the power of the three
workloads and the project's checks on the revision's database (`make
eco-check-TARGET`).

## Release 1.2

Release 1.2 is the 130 MHz speed grade: release 1.0's RTL and testbench
as they stand, laid out anew and signed off with `core_clk` at 7.692 ns
in func and bist (doc/spec.rst section 13). Its pad ring, die, macros
and floorplan rule are release 1.0's. It reads ID 0xAE02 and lacks
metal revision 1's DROPS clear, so software cannot tell it from release
1.0, and the system must take the grade from the part's marking
(doc/integration.rst section 7.2).

`make GRADE=130` builds it into `build/arosa_130/`, from copies of
`constraints/` and `flow/` in which the period and the grade's settings
(`flow/settings_130.tcl`) are the only change. Release 1.0's and 1.1's
scripts, constraints and settings keep their content, and `make gds`
of release 1.0 reran no stage after the grade was added. The grade's
design description (`build/arosa_130/design.json`), netlist runs and
power runs take 7.692 ns.

Runs: R23 is the trial placement, at which every datapath group met
(sample bank read +0.341 ns, adder tree +0.417, mapper +0.475,
accumulate +0.528, canceller +0.603), so no RTL change was needed. R24
routed it with release 1.0's flow: the sample bank read kept 0.017 ns,
because each macro's clock pin sits behind balancing buffers and lags
its read registers. R25 clocks the 256 read registers of the sample
banks one buffer behind their leaves, in a stage of the grade's own
(`flow/offsets.tcl`), and closes at +0.119 ns setup and +0.135 ns hold,
with 2.24 ns of insertion delay and 0.39 ns of skew. R26 is the
recording run, which wrote the grade's rows of `runs/signoff.csv`:

    SIGNOFF OPEN arosa_130 (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record

<img src="doc/img/arosa_130_routed.png" width="240" alt="Routed speed grade (run R25)">

The grade is **not signed off**. Its mutant score was 22 of 30 with the
locked testbench of R26: the seven survivors of release 1.0 and mutant
24 (the ring's `entry_history`), which the `capture_reset` run caught at
8.695 ns but not at 7.692 ns. The testbench is the project's own again,
and its reset runs now place the meeting frame where the sample port
really starts it, so the run catches mutant 24 at 7.692 ns too (R32) and
the grade stands at 23 of 30 with release 1.0's survivors
(`signoff/pending`, arosa_130:mutants:all). The kit's extra DRC rules
ran once on its GDS, in R26, with no marker.

Hand-off of release 1.2 (`make GRADE=130 handoff`, into
`build/arosa_130/handoff/`): the GDS with seal ring and fill, the
scan-inserted routed netlist, SPEF and Liberty at each corner, SDF of
the slow and fast corner, SDC of each mode with the 7.692 ns period and
the LEF, which equals release 1.0's; the text views in
`views/arosa_130/`; the power of the three workloads (`make GRADE=130
power`) and the project's checks on the grade's database (`make
GRADE=130 TARGET`). Its timed runs read a copy of each SDF in which
three fast-corner arcs of -0.001 ns are written as 0 (R25).

## Release 2.0

Release 2.0 is the three-lane derivative on new base layers: release
1.0's RTL with metal revision 1's DROPS clear, `LANES` = 3 and ID 0xAE03,
with eight macros on release 1.0's 2,700 um die and 60-pad ring, so it
drops into a board that holds release 1.0 or 1.1 (doc/spec.rst section
14, doc/integration.rst section 7.3). A pass over a block takes 25,780
cycles against 33,972, under the goal of 26,667.

`make LANES=3` builds it into `build/arosa_lanes3/`, from copies of the
sources with the revision's patches, the lane count and the ID applied,
and from a copy of `flow/` that reads the derivative's settings
(`flow/settings_lanes3.tcl`) and floorplan additions
(`flow/floorplan_lanes3.tcl`). Its sign-off configuration is
`signoff/arosa_lanes3.toml`, with the locked limits
`signoff/arosa_lanes3.limits.toml`. The one testbench takes the expected
ID from the define `AROSA_CHIP_ID` of each configuration's design
description and every lane-dependent figure from the RTL package.
Releases 1.0, 1.1 and 1.2 keep their sources, scripts, constraints and
settings: `make gds` of release 1.0 and of the grade reran no stage
after the derivative was added.

Runs: R28 is the first synthesis (55,627 cells against about 55,000
planned and the ceiling of 82,000) and the trial placement, at which
every group met, but the first global route overflowed by 193 tracks
between lane 1's tap bank and the LLR bank. R29 records twelve floorplan
attempts to a clean route: the LLR bank raised, lane 1's tap bank moved
to the strip ends with keep-outs at its ends and free rows along it, and
lower route adjustments on Metal2 and Metal3. R30 is the layout taken to
GDS: setup +0.788 ns and hold +0.124 ns in sign-off, 2.17 ns of
insertion delay and 0.39 ns of skew, no overflow, and every project
check passed, the BIST walk over all eight macros at both corners
included. R31 is the power run and the recording run.

<img src="doc/img/arosa_lanes3_routed.png" width="240" alt="Routed three-lane derivative (run R30)">

The derivative is **not signed off**. Its recording run R31 printed:

    SIGNOFF OPEN arosa_lanes3 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

Its mutant score is 23 of 30 (`signoff/pending`,
arosa_lanes3:mutants:all), with release 1.0's seven survivors under its
own numbers. Every other check passed: the kit's extra DRC rules on its
GDS included, and the derivative's two faults of its own (a mirrored
tap bank for the floorplan check, an open collar flag for the BIST run).

Hand-off of release 2.0 (`make LANES=3 handoff`, into
`build/arosa_lanes3/handoff/`): the GDS with seal ring and fill, the
scan-inserted routed netlist, SPEF and Liberty at each corner, SDF of
the slow and fast corner, SDC of each mode and the LEF; the text views
in `views/arosa_lanes3/`; the power of the three workloads (`make
LANES=3 power`, full load 64.5 mW, idle 2.5%, partial 51.5%) and the
project's checks on the derivative's database (`make LANES=3 TARGET`).

## Closed and open

Closed since run R05: metal coverage in every 800 um window (R06), the
global route overflow (R07, the route stage now fails on any), the hold
margin at the fast corner (R07 and the ECO stage), the idle and
partial-load power ratios (R08, R11), the faults check of the project's
own checks, the hand-off views (`make handoff`, committed text views in
`views/` compared by the sign-off), the soft resets in test mode (commit
3e572a6, found by the testbench's `resets` run) and a scan lockup latch
behind a synchronizer's first stage (R10, fixed in the scan stitch).

Closed with release 1.1: the release run of release 1.0 against the
renewed record (R14), metal revision 1 with its patch, stage,
configuration and views (R15), and the floorplan check on a routed
database, whose chain trace now passes the inverter pairs that timing
repair puts on the scan outputs.

Closed after release 1.1: the kit's extra DRC rules on both GDS (R18),
the testbench's faulty-macro BIST walk, which catches mutant 15 (R19),
one file of the chip's setup shared by both configurations, which moved
no recorded figure (R20), the power bench's compile, which the walk had
broken until commit f0e97b4 (R20), and the recording runs and release
run of both configurations at that commit (R20, R21).

Closed with release 1.2: the 130 MHz speed grade's configuration,
build, views and layout, closed at 7.692 ns with every target met but
the mutant score (R23 to R26), and the release run of all three
configurations (R27).

Closed with release 2.0: the three-lane derivative's configuration,
build, floorplan, views and layout, closed at 8.695 ns with every target
met but the mutant score (R28 to R31); its power, IR, clock, scan and
BIST figures, the BIST walk over eight macros included (R30, R31); the
testbench's reset runs, which now step through every core cycle of each
transfer between clocks at the run's period, from a scrambled register
state, and catch the ring's `entry_history` mutant at 7.692 ns as well;
the expected ID, which each configuration's design description gives
the one testbench; and the release run of all four configurations
(R33).

Still open:

- Mutants: 23 of 30 caught in R19 against 85%, after five attempts
  (R05, R09, R11, R13 and R19); see the release 1.0 section above.
  Metal revision 1 has the same draw and survivors. Two survivors are
  equal to the design but outlast the command's fixed 20 s proof limit
  (R17), which signoff 1.6d keeps at patience 1 and 10 (R22).
- The testbench's twelve runs take 43 to 61 s together in release 1.0's
  sign-off and 49 to 68 s in metal revision 1's (R19 to R21, on a
  loaded machine), and 52 to 64 s in the four configurations of R33
  with the longer reset runs of R32, over the 40 s that the command
  advises; the
  gate-level and mutant checks are slower for it but pass. The drops
  run alone needs 256 blocks to take the 8-bit block tag once round,
  42.7 ms at the specified sample clock, so the runs were not made
  shorter without dropping that check (R20).
- The derivative's mutant score is 23 of 30 with the seven survivors of
  release 1.0 (R31).
- The speed grade's mutant score is 23 of 30 with release 1.0's
  survivors since R32, and its control score 16 of 20: control mutant
  102 escapes the drops run at 7.692 ns, whose overrun burst stands at a
  fixed time after the pass header (R32).
- Weaknesses of the reset runs (R32): the start state of each trial is
  random in its registers only, flip-flops at random coming from the
  gate-level runs; the capture sweep's follow-on frames come at full
  rate; the datapath reset crosses the host words by time, not one
  trial a cycle. A plain Verilator build of the RTL from all ones fails
  the second BIST of the `bist` run, which sign-off's own all-ones runs
  do not; it was not traced.

## RTL freeze

The RTL was frozen at commit 59c0f45 with the outline of run R04: die
2,700 x 2,700 um, core 1,686 x 1,686 um centred (1,690 um on the row
grid), sized from a starting utilization of 52%. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit
and its run record. Two changes were made since: the clock gating of
commit ef9182d for the power report (run R08), and the test-mode mask
of both soft resets in commit 3e572a6 for a failing test (runs R10 and
R11).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Design plan (`spec.rst`), interface specification (`interface.rst`), integration notes, review table |
| `rtl/` | SystemVerilog RTL, one module per file; `arosa_chip` holds the pads and `arosa_core` |
| `tb/` | Reference model (`arosa_model_pkg.sv`), the self-checking testbench and the macros' top models with a stuck cell for the BIST walk (`sram_models/`) |
| `constraints/` | SDC for the modes func, shift and bist, arranged by clock and interface |
| `flow/` | Layout stages in Tcl: floorplan, scan, power grid, placement, checks, clock tree, routing, ECO, finish, pictures of the layout and of its congestion; the speed grade's settings (`settings_130.tcl`) and clock offsets stage, the derivative's settings and floorplan additions (`settings_lanes3.tcl`, `floorplan_lanes3.tcl`), and the report of each datapath group's worst path |
| `tools/` | Everything that names the synthesis, layout, equivalence and simulation tools; see `tools/README.rst` |
| `scripts/` | The project's own checks: floorplan and scan targets, clock tree, scan chain trace, power ratios, timing models against the routed chip, pad table |
| `tests/cases/` | Testbenches of the netlist simulations (scan shift, four-state reset, BIST, power activity) |
| `eco/` | Metal revision 1: patches of the RTL and benches, which the derivative takes too, and the change on spare cells that `flow/metal_eco.tcl` makes |
| `signoff/` | Sign-off configurations of release 1.0 (`arosa.toml`), metal revision 1 (`arosa_eco1.toml`), the 130 MHz speed grade (`arosa_130.toml`) and the three-lane derivative (`arosa_lanes3.toml`), the chip's setup that all four include (`arosa_setup.toml`), locked limits and pending items |
| `views/` | Hand-off views that integration reads: LEF abstract, Liberty of each corner, SDC of each mode (see `doc/integration.rst`); those of metal revision 1 in `views/arosa_eco1/`, of the speed grade in `views/arosa_130/` and of the derivative in `views/arosa_lanes3/` |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 kit under `$PDK_ROOT`, Verilator, OpenROAD, and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

The test command is `bash .ci/run`. It runs the testbench through the
sign-off command (lock, design, bench, coverage and mutants), the flow
through global placement with its checks, equivalence of
the placed netlist with the RTL, the early sign-off run on the placed
layout, and the floorplan and scan check. Beside these it applies the
patches of metal revision 1 and runs that configuration's lock, design,
bench, coverage and mutants. After the chip's steps it runs the
speed grade's lock, design and bench at 7.692 ns, its placement, early
sign-off run and floorplan check, and then the derivative's lock, design
and bench, its placement, equivalence, early sign-off run and floorplan
check. It prints `N passed, N failed`.

Single stages are Makefile targets: `make synth`, `make synth-units`,
`make floorplan`, `make scan`, `make pdn`, `make place`, `make checks`,
`make cts`, `make route`, `make eco`, `make finish`, `make gds`, `make image`,
`make equiv`, `make early`, `make check-floorplan`, `make clock-check`,
`make scan-sim`, `make xcheck`, `make bist-sim`, `make power`,
`make signoff-function`, `make lanes3-function`, `make handoff`,
`make views`, `make handoff-check` and `make pads`. Metal revision 1
has `make eco-sources`, `make eco-final`, `make eco-gds`, `make
eco-handoff`, `make eco-function` and `make eco-check-TARGET`, which
runs a project check of the release on the revision's database. `make
signoff` builds everything from synthesis to the hand-off views, runs
the whole sign-off and then the project's own checks for release 1.0,
then does the same for metal revision 1 on the release's database and
for the speed grade from synthesis, and fails if any of them fails. `GRADE=130` runs any stage or check of release 1.0 on the
speed grade in `build/arosa_130/`, and the grade adds `make GRADE=130
grade-sources`, `offsets` and `group-paths` and `make grade-function`.
`LANES=3` does the same for the three-lane derivative in
`build/arosa_lanes3/`, which adds `make LANES=3 lanes3-sources` and
`congestion`, and `make signoff` ends with its whole sign-off and
project checks. A stage is redone when the content of its inputs
changes.
