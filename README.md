# Arosa-TEQ

Arosa-TEQ is a 2x8 MIMO turbo equalizer for underwater acoustic array
modems: one chip in IHP SG13G2 at 115 MHz, with two MAC lanes, seven SRAM
macros and a 60-pad ring. It separates two QPSK streams received on eight
hydrophones in blocks of 128 symbols, with up to four passes per block,
and exchanges LLRs with a channel decoder on the host over a byte link.
Release 2.0 is a pin-compatible derivative with three lanes and eight
macros on the same die, which passes over a block in three quarters of
the cycles.

<img src="doc/img/arosa_routed.png" width="360" alt="Routed chip (run R34)">

The picture shows the routed chip of run R34: the four sample banks on
the west side of the core, a tap bank at the north and south edges beside
its lane, the LLR bank at the east edge, and the pad ring with one core
supply pair on each edge.

## Status

The chip is **not signed off**: the mutant score is open in all four
configurations, release 1.0 (`signoff/arosa.toml`), its metal revision 1
(`signoff/arosa_eco1.toml`, release 1.1), the 130 MHz speed grade
(`signoff/arosa_130.toml`, release 1.2) and the three-lane derivative
(`signoff/arosa_lanes3.toml`, release 2.0). All four include the chip's
setup from `signoff/arosa_setup.toml`.

Every configuration carries the RTL mends of commit bd2fa7c: a pass
after the first starts only once its a priori words are all written, so
read replies queued ahead of them no longer hang the link; a header with
no words no longer holds read replies; and the capture unit stays in
reset while the core domain is (run R34). Every configuration was
therefore laid out anew from synthesis, release 1.1 included, which is
now built from its patched sources with release 1.0's flow instead of
by a metal-only change on release 1.0's database.

The layouts were signed off in the recording runs of run R35, one
configuration at a time, on the layouts of R34 with the configurations,
views and testbench of commit b501390. They renewed every row of
`runs/signoff.csv` and printed:

    SIGNOFF OPEN arosa (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record
    SIGNOFF OPEN arosa_eco1 (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN arosa_130 (not signed off): 29 passed; open: mutants; not applicable: frozen, levels, faults, record
    SIGNOFF OPEN arosa_lanes3 (not signed off): 30 passed; open: mutants; not applicable: frozen, levels, record

The mutant score, 23 of 30 in each against the bar of 85%, is the one
open item of each. Every project check passed on all four databases. A
release run of a clean clone (`make signoff SIGNOFF_FLAGS=--release`),
R38, rebuilt releases 1.0, 1.1 and 1.2 from synthesis with the recorded
figures and views, and failed each on the mutant score alone. It was
stopped for time during the grade's power runs. R40 ran the rest in
clean clones: the grade's power runs and project checks, and the
derivative's whole part, whose command also failed on the mutant score
alone. Every project check passed there with the recorded figures, so
every part of a release run has now been run on every configuration,
though not in one run.

The table gives the figures of runs R34 and R35: the layouts built from
the sources of commit 539fcb2 (no layout input changed after it), signed
off with the configurations, views and testbench of commit b501390.
Commits after it change the documents, this README, the run records,
the pending rows' text, the command-latency testbench (R36, R39), two
prerequisite lines of the Makefile and the order of the SDF copy
script's checks, none of which moves a figure of the table.
The README's text is that of commit 4995d2c, brought up to date with
runs R39 to R41. The commits after it add this pointer, compute two
values of the command-latency testbench's chain part once instead of
twice, with the same output, and align a row of the runs table. None
moves a figure.

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 (130 MHz) | Release 2.0 (three lanes) |
|---|---|---|---|---|---|
| Standard cells | planned about 41,000, ceiling 64,000 (82,000 at three lanes) | 42,792 of synthesis, plus 833 spare cells | 42,811, plus 833 spare cells | 43,016, plus 833 spare cells | 55,620 of synthesis (ceiling 82,000), plus 54 spare cell groups |
| Pass over a 128-symbol block | < 40,000 cycles | 33,940 cycles | 33,940 cycles | 33,940 cycles | 25,748 cycles (goal 26,667) |
| Setup, every mode and corner | >= 0 | +1.052 ns | +1.151 ns | +0.025 ns at 7.692 ns | +0.965 ns |
| Hold, every mode and corner | >= 0 | +0.135 ns | +0.119 ns | +0.140 ns | +0.129 ns |
| core_clk insertion delay (`make clock-check`) | <= 3.5 ns | 2.10 ns | 2.23 ns | 2.16 ns | 2.14 ns |
| core_clk skew (`make clock-check`) | <= 0.6 ns | 0.27 ns | 0.36 ns | 0.45 ns, with the read registers' offset | 0.30 ns |
| Idle standard-cell power (`make power`) | <= 15% of full load | 3.3% (1.089 of 33.214 mW) | 3.5% (1.168 of 33.503 mW) | 3.3% (1.248 of 37.515 mW) | 2.4% (1.091 of 45.065 mW) |
| Partial-load core power (`make power`) | <= 60% of full load | 52.0% | 52.1% | 52.0% | 51.8% |
| Full-load power, slow corner | -- | 45.4 mW (`make power`), 46.0 mW (sign-off) | 45.7 mW (`make power`), 46.3 mW (sign-off) | 51.2 mW (`make power`), 51.8 mW (sign-off) | 62.2 mW (`make power`), 63.0 mW (sign-off) |
| Static IR drop | <= 2% at 1.25 times full load | 0.33% (3.6 mV) worst rail | 0.33% (3.6 mV) worst rail | 0.40% (4.3 mV) worst rail | 0.44% (4.7 mV) worst rail |
| Coverage | 90% lines and branches | 97.6% lines, 96.6% branches | 97.6% lines, 96.6% branches | 97.8% lines, 96.8% branches | 98.1% lines, 97.0% branches |
| Global route overflow | none | 0 | 0 | 0 | 0 |
| Utilization | 52% at the floorplan | 51.8%; 56.9% placed | 51.8%; 56.9% placed | 51.9%; 57.0% placed | 51.9%; 57.1% placed |
| Scan, BIST on the routed netlist | pass | pass without delays and with the SDF of the slow and fast corner | the same | the same, at 7.692 ns | the same, BIST walk over all eight macros |
| Mutants caught | 85% (all), 70% (control) | 23 of 30 (open); control 17 of 20 | 23 of 30 (open); control 17 of 20 | 23 of 30 (open); control 16 of 20 | 23 of 30 (open); control 16 of 20 |
| DRC, LVS | clean | clean, the kit's extra rules included | clean, the kit's extra rules included | clean, the kit's extra rules included | clean, the kit's extra rules included |

## Release 1.0

Release 1.0 is laid out from the RTL of commit bd2fa7c, the release's
RTL with the link and capture mends, and reads ID 0xAE02. Its RTL,
testbench and scripts are as they were otherwise. The one open item is
the mutant score, 23 of 30 since run R19 and again in R35, with the same
survivors. Each survivor by module and signal is listed below, with the
outcome of the command's proof run by hand without its 20 s limit (run
R17) and how it was judged.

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
that limit (R17, and again under signoff 1.6d in R22 and R37), so they stay
survivors. This is listed in `signoff/pending` as a fault of the
command. Mutant 15, the tap bank of lane 1 left out of the march, is
caught by the testbench since R19. Control survivors 92 (inputs_moved,
a counterexample in frame 1), 106 (parser active) and 109 (step_load
never reset) were not traced to the pins; the control bar is met.

Hand-off (`make handoff`, into `build/arosa/handoff/`): the GDS with
seal ring and fill, the scan-inserted routed netlist, SPEF and Liberty
at each corner, LEF, SDC of each mode, SDF of the slow and fast corner,
the power of the three workloads by part (`make power`) and the IR drop
(sign-off `ir`), and the netlist simulations `make scan-sim`,
`bist-sim`, `xcheck` and the timed `scan-sim-sdf-*` and `bist-sim-sdf-*`
runs. The layout holds 49 spare cell groups (doc/spec.rst section 8.1,
places in doc/integration.rst section 8).

## Release 1.1

Release 1.1 is metal revision 1: CMD bit 3 clears DROPS together with
the sticky flags, with DROPS reading 1 where the clear meets a drop, and
ID reads 0xAE12 (doc/interface.rst section 5.1). The host judges the
link by DROPS over an interval, and in release 1.0 only `rst_n` cleared
the counter.

The revised RTL and benches are patches in `eco/` that make applies to
copies in `build/arosa_eco1/src`. `make REVISION=1` lays them out into
`build/arosa_eco1/` with release 1.0's flow and settings, so none of
release 1.0's stages is redone for it. The revision was first made in
metal alone on 38 spare cells of release 1.0's routed database, by
`flow/metal_eco.tcl` with `eco/arosa_eco1.tcl`. Those scripts name
cells of the netlist that the RTL before the mends built, so they stay
in the tree outside the build and CI, and run at commit 6fd0513. The
revision's configuration has no frozen table and no metal-change goals
since then, and no faults of its own.

The open item of release 1.1 is its mutant score, 23 of 30, with the
draw and the survivors of release 1.0, since the patch leaves the drawn
expressions as they are (`signoff/pending`, arosa_eco1:mutants:all).

Hand-off of release 1.1 (`make REVISION=1 handoff`, into
`build/arosa_eco1/handoff/`): the same views as release 1.0's, the text
views in `views/arosa_eco1/` with the LEF equal to release 1.0's, the
power of the three workloads and the project's checks on the revision's
database (`make REVISION=1 TARGET`, or `make eco-check-TARGET`).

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
(`flow/settings_130.tcl`) are the only change. Its read registers of the
sample banks are clocked one buffer behind their leaves (`flow/offsets.tcl`,
run R25). The grade's design description (`build/arosa_130/design.json`),
netlist runs and power runs take 7.692 ns.

<img src="doc/img/arosa_130_routed.png" width="240" alt="Routed speed grade (run R34)">

The grade is **not signed off**. Its mutant score is 23 of 30 with
release 1.0's survivors (`signoff/pending`, arosa_130:mutants:all), and
its control score 16 of 20: control mutant 102 escapes the drops run at
7.692 ns. Its tightest path after the mends is the sample bank read at
+0.025 ns in sign-off.

Hand-off of release 1.2 (`make GRADE=130 handoff`, into
`build/arosa_130/handoff/`): the same views as release 1.0's, with the
SDC of each mode at the 7.692 ns period, the text views in
`views/arosa_130/`, the power of the three workloads (`make GRADE=130
power`) and the project's checks on the grade's database (`make
GRADE=130 TARGET`).

## Release 2.0

Release 2.0 is the three-lane derivative on new base layers: release
1.0's RTL with metal revision 1's DROPS clear, `LANES` = 3 and ID 0xAE03,
with eight macros on release 1.0's 2,700 um die and 60-pad ring, so it
drops into a board that holds release 1.0 or 1.1 (doc/spec.rst section
14, doc/integration.rst section 7.3). A pass over a block takes
25,748 cycles against 33,940, under the goal of 26,667.

`make LANES=3` builds it into `build/arosa_lanes3/`, from copies of the
sources with the revision's patches, the lane count and the ID applied,
and from a copy of `flow/` that reads the derivative's settings
(`flow/settings_lanes3.tcl`) and floorplan additions
(`flow/floorplan_lanes3.tcl`). The floorplan is that of runs R29 and
R30, with the rows kept free of cells above and below lane 1's tap bank
widened from 20 um to 30 um in R34, after the first route of the mended
RTL overflowed by 2 tracks at the bank's north-east corner.

<img src="doc/img/arosa_lanes3_routed.png" width="240" alt="Routed three-lane derivative (run R34)">

The derivative is **not signed off**. Its mutant score is 23 of 30
(`signoff/pending`, arosa_lanes3:mutants:all), with release 1.0's seven
survivors under its own numbers. Its control score fell from 17 to 16
of 20 in R35, still over the bar of 70%: control mutant 103, the ring's
`tail == j` term in `lead_next`, the same term as the grade's 102, now
escapes. Every other check passed, the
derivative's two faults of its own included (a mirrored tap bank for the
floorplan check, an open collar flag for the BIST run).

Hand-off of release 2.0 (`make LANES=3 handoff`, into
`build/arosa_lanes3/handoff/`): the same views as release 1.0's, the
text views in `views/arosa_lanes3/`, the power of the three workloads
(`make LANES=3 power`) and the project's checks on the derivative's
database (`make LANES=3 TARGET`).

## Closed and open

Closed since run R05: metal coverage in every 800 um window (R06), the
global route overflow (R07, the route stage now fails on any), the hold
margin at the fast corner (R07 and the ECO stage), the idle and
partial-load power ratios (R08, R11), the faults check of the project's
own checks, the hand-off views (`make handoff`, committed text views in
`views/` compared by the sign-off), the soft resets in test mode (commit
3e572a6, found by the testbench's `resets` run) and a scan lockup latch
behind a synchronizer's first stage (R10, fixed in the scan stitch).

Closed with releases 1.1 to 2.0: metal revision 1 (R15), the kit's
extra DRC rules (R18, R26, R30), the faulty-macro BIST walk (R19), the
130 MHz speed grade (R23 to R27), the three-lane derivative (R28 to
R31), the reset runs at every core cycle of each transfer between
clocks (R32) and the release run of all four configurations (R33).

Closed with the link and capture mends (R34, R35): the link hang on
reads ahead of the a priori packet of a waiting pass, the read replies
held after header-only packets, and frames taken while the core domain
is in reset, each with a test in the testbench that fails on the RTL
before the mend; new layouts of all four configurations, signed off in
their recording runs with every project check passed; and the places in
the interface specification and the integration notes that left a
reader to guess (command latencies, CMD bits meeting the BIST, reads of
CMD and unused addresses, BLOCK's queue count, clearing RUN, short
frames, and `core_clk` below its rated frequency).

Closed since: the interface specification states that a second read
while a reply waits holds the link until that reply goes out, and gives
the latency of a packet held behind it from the `host_clk` edge that
takes the waiting reply's last byte. `make command-latency` measures it
on the RTL of releases 1.0 and 1.1 and of the derivative (R36). Behind a
chain of reads a packet is counted from the reply ahead of the last
read, since that reply can wait for a whole extrinsic packet begun after
the reply before it, and the same command measures a chain of three
reads in blocks of two passes (R39).

Still open:

- Mutants: 23 of 30 caught against 85% in every configuration, after
  five attempts (R05, R09, R11, R13 and R19); see the release 1.0
  section above. Two survivors are equal to the design but outlast the
  command's fixed 20 s proof limit (R17), which signoff 1.6d keeps at
  patience 1 and 10 (R22), and still did when tried again (R37).
- The speed grade's control score is 16 of 20: control mutant 102
  escapes the drops run at 7.692 ns, whose overrun burst stands at a
  fixed time after the pass header (R32). The derivative's is 16 of 20
  since R35, where its control mutant 103 on the same term escapes. It
  holds the comparison with a third loss held at once at 0, and at
  three lanes the drops run's burst never holds three losses, at any of
  13 delays tried (R41). No test reaches that case at three lanes yet.
- No single release run covers all four configurations. R38 covers
  releases 1.0, 1.1 and the grade's sign-off, and R40 the grade's
  project checks and the derivative, each from a clean clone.
- The parts laid out anew keep their IDs (0xAE02, 0xAE12, 0xAE03), so
  software cannot tell a part with the mends from one without.
- The testbench's twelve runs take about 59 s together (R34), over the
  40 s that the command advises. The drops run alone needs 256 blocks
  to take the 8-bit block tag once round, 42.7 ms at the specified
  sample clock, so the runs were not made shorter without dropping that
  check (R20).
- Weaknesses of the reset runs (R32): the start state of each trial is
  random in its registers only, flip-flops at random coming from the
  gate-level runs; the capture sweep's follow-on frames come at full
  rate; the datapath reset crosses the host words by time, not one
  trial a cycle. A plain Verilator build of the RTL from all ones fails
  the second BIST of the `bist` run, which sign-off's own all-ones runs
  do not; it was not traced.
- Weaknesses of the tests of the mends (R34): loose time bounds that
  catch a hang rather than a slow link, the order of the replies ahead
  of a pass header checked only through the parse of the bytes after
  them, and power-ups that never place a frame on the uncertain third
  `smp_clk` edge after the core leaves reset.
- Weaknesses of the held-packet latency runs (R36, R39): a host that
  takes every byte at once, chains of at most three reads, one block at
  a time in the chain trials, 115 MHz only, and no command whose last
  byte arrives while the waiting reply is already going out.

## RTL freeze

The RTL was frozen at commit 59c0f45 with the outline of run R04: die
2,700 x 2,700 um, core 1,686 x 1,686 um centred (1,690 um on the row
grid), sized from a starting utilization of 52%. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit
and its run record. Three changes were made since: the clock gating of
commit ef9182d for the power report (run R08), the test-mode mask of
both soft resets in commit 3e572a6 for a failing test (runs R10 and
R11), and the link and capture mends of commit bd2fa7c for three faults
seen at the pins (run R34).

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
| `tests/cases/` | Testbenches of the netlist simulations (scan shift, four-state reset, BIST, power activity), of the BIST with forced macro faults and of the command latencies on the RTL |
| `eco/` | Metal revision 1: patches of the RTL and benches, which the revision's and the derivative's builds apply, and the earlier metal-only change on spare cells (`eco/arosa_eco1.tcl` with `flow/metal_eco.tcl`), which is outside the build and runs at commit 6fd0513 |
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
bench, coverage and mutants. After the chip's steps it runs metal
revision 1's placement, equivalence, early sign-off run and floorplan
check, the speed grade's lock, design and bench at 7.692 ns, its
placement, early sign-off run and floorplan check, and then the
derivative's lock, design and bench, its placement, equivalence, early
sign-off run and floorplan check. It prints `N passed, N failed`.

Single stages are Makefile targets: `make synth`, `make synth-units`,
`make floorplan`, `make scan`, `make pdn`, `make place`, `make checks`,
`make cts`, `make route`, `make eco`, `make finish`, `make gds`, `make image`,
`make equiv`, `make early`, `make check-floorplan`, `make clock-check`,
`make scan-sim`, `make xcheck`, `make bist-sim`, `make command-latency`, `make power`,
`make signoff-function`, `make lanes3-function`, `make handoff`,
`make views`, `make handoff-check` and `make pads`. `REVISION=1` runs
any stage or check of release 1.0 on metal revision 1 in
`build/arosa_eco1/`, which adds `make eco-sources`, `make eco-gds`,
`make eco-handoff`, `make eco-function` and `make eco-check-TARGET`.
`make signoff` builds everything from synthesis to the hand-off views,
runs the whole sign-off and then the project's own checks for release
1.0, then does the same for metal revision 1, the speed grade and the
derivative, each from synthesis, and fails if any of them fails.
`GRADE=130` runs any stage or check of release 1.0 on the
speed grade in `build/arosa_130/`, and the grade adds `make GRADE=130
grade-sources`, `offsets` and `group-paths` and `make grade-function`.
`LANES=3` does the same for the three-lane derivative in
`build/arosa_lanes3/`, which adds `make LANES=3 lanes3-sources` and
`congestion`, and `make signoff` ends with its whole sign-off and
project checks. A stage is redone when the content of its inputs
changes.
