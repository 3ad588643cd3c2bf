# Arosa-TEQ

Arosa-TEQ is a 2x8 MIMO turbo equalizer for underwater acoustic array
modems: one chip in IHP SG13G2 at 115 MHz, with two MAC lanes, seven SRAM
macros and a 60-pad ring. It separates two QPSK streams received on eight
hydrophones in blocks of 128 symbols, with up to four passes per block,
and exchanges LLRs with a channel decoder on the host over a byte link.

<img src="doc/img/arosa_routed.png" width="360" alt="Routed chip (run R13)">

The picture shows the routed chip of run R13: the four sample banks on
the west side of the core, a tap bank at the north and south edges beside
its lane, the LLR bank at the east edge, and the pad ring with one core
supply pair on each edge.

## Status

The chip is **not signed off**: the mutant score is open. Release 1.0
was built from commit d38de4a (run R13, runs/r13_release.rst) with a
clean clone and an empty HOME by `make signoff THREADS=8
SIGNOFF_FLAGS=--release`. It printed `SIGNOFF FAIL arosa (not signed
off): 30 passed; failed: mutants, record`. With `--release` nothing may
stay open, so the pending mutant score (22 of 30, 73.3%, bar 85%)
fails, and the record check failed on one figure (excepted endpoints
1,814 against 1,810, the spare flops' clock pins), because a release
run may not renew the record. A second run of the same commit with
`--record` ended SIGNOFF OPEN with only mutants open and renewed
`runs/signoff.csv`; the release run has not been repeated since. Every
project check passed on the release database, and the views in
`views/` equal its layout. Figures below come from R13 unless a row
names another run. This README was last brought up to date at commit
2e05fb3, whose changes after d38de4a are records and documents only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 41,000, ceiling 64,000 | 42,727 with buffers, plus 833 spare cells | R13 |
| Pass over a 128-symbol block | < 40,000 cycles | 33,972 cycles | R13 bench |
| Setup, every mode and corner | >= 0 | +0.952 ns | R13 |
| Hold, every mode and corner | >= 0 | +0.134 ns | R13 |
| core_clk insertion delay | <= 3.5 ns | 2.33 ns | R13, `make clock-check` |
| core_clk skew | <= 0.6 ns | 0.30 ns | R13, `make clock-check` |
| Idle standard-cell power | <= 15% of full load | 3.4% (1.16 of 34.3 mW) | R13, `make power` |
| Partial-load core power | <= 60% of full load | 51.9% | R13, `make power` |
| Full-load power, slow corner | -- | 47.3 mW (`make power`), 47.9 mW (sign-off) | R13 |
| Static IR drop | <= 2% at 1.25 times full load | 0.34% (3.7 mV) worst rail at the sign-off workload | R13 |
| Coverage | 90% lines and branches | 96.9% lines, 95.4% branches | R13 |
| Global route overflow | none | 0 | R13 |
| Utilization | 52% at the floorplan | 52.0%; 57.2% placed | R13 |
| Scan, BIST on the routed netlist | pass | pass without delays and with the SDF of the slow and fast corner | R13, R12 |
| Mutants caught | 85% (all), 70% (control) | 22 of 30 (open); control 17 of 20 | R13 |
| DRC, LVS | clean | clean | R13 |

## Release 1.0

The one open item is the mutant score. Each survivor, by module and
signal, and how it was judged not to reach the pins:

| Mutant | Change | Reason | Judged by |
|---|---|---|---|
| 0 | arosa_sequencer token_pipe never reset | flushed by the clock edges of every reset, with every root gate open | reading the RTL |
| 25 | arosa_sequencer sweep_d never reset | loaded from a reset register at the first edge of the reset | reading the RTL |
| 21 | arosa_sync u_rx_fifo.u_wr_gray_sync.meta never reset | loaded from the reset write pointer in the reset | reading the RTL |
| 31 | arosa_sequencer sweep_cycle never reset | set at every sweep start before it is read | reading the RTL |
| 10 | arosa_clocking in_reset, rst_core_n stuck at 0 | root gates stay closed during reset, power only | reading the RTL |
| 11 | arosa_packet_builder open_words[2] stuck at 0 in active | a wake term whose branch other terms keep clocked | reading the RTL |
| 26 | arosa_ring queued[1] stuck at 0 in wake | a wake term whose branch other terms keep clocked | reading the RTL |
| 15 | arosa_sram_tap bist_addr[8] stuck at 1 in bist_in_range | the tap bank of lane 1 is left out of the march | run: made by hand, `make bist-fault-sim` fails (R13) |

Control survivors 92 (inputs_moved), 106 (parser active) and 109
(step_load never reset) were not traced to the pins; the control bar is
met. Nothing here was proved by the command, whose proofs did not end.

Hand-off (`make handoff`, into `build/arosa/handoff/`): the GDS with
seal ring and fill, the scan-inserted routed netlist, SPEF and Liberty
at each corner, LEF, SDC of each mode, SDF of the slow and fast corner,
the power of the three workloads by part (`make power`) and the IR drop
(sign-off `ir`), and the netlist simulations `make scan-sim`,
`bist-sim`, `xcheck` and the timed `scan-sim-sdf-*` and `bist-sim-sdf-*`
runs (R12). The layout holds 49 spare cell groups
(doc/spec.rst section 8.1, places in doc/integration.rst section 8).
The testbench's twelve runs take 48 s against the command's advice of
40 s.

## Closed and open

Closed since run R05: metal coverage in every 800 um window (R06), the
global route overflow (R07, the route stage now fails on any), the hold
margin at the fast corner (R07 and the ECO stage), the idle and
partial-load power ratios (R08, R11), the faults check of the project's
own checks, the hand-off views (`make handoff`, committed text views in
`views/` compared by the sign-off), the soft resets in test mode (commit
3e572a6, found by the testbench's `resets` run) and a scan lockup latch
behind a synchronizer's first stage (R10, fixed in the scan stitch).

Still open:

- Mutants: 22 of 30 caught in R13 against 85%, after four attempts
  (R05, R09, R11 and R13); see the release section above.
- The testbench's twelve runs take 48 s together in the sign-off, over
  the 40 s that the command advises; the gate-level and mutant checks
  are slower for it but pass.
- The three-lane build is taken through the testbench and synthesis
  only, not through layout.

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
| `tb/` | Reference model (`arosa_model_pkg.sv`) and the self-checking testbench |
| `constraints/` | SDC for the modes func, shift and bist, arranged by clock and interface |
| `flow/` | Layout stages in Tcl: floorplan, scan, power grid, placement, checks, clock tree, routing, ECO, finish, picture |
| `tools/` | Everything that names the synthesis, layout, equivalence and simulation tools; see `tools/README.rst` |
| `scripts/` | The project's own checks: floorplan and scan targets, clock tree, scan chain trace, power ratios, timing models against the routed chip, pad table |
| `tests/cases/` | Testbenches of the netlist simulations (scan shift, four-state reset, BIST, power activity) |
| `eco/` | Metal revision 1: patches of the RTL and benches, and the change on spare cells that `flow/metal_eco.tcl` makes |
| `signoff/` | Sign-off configurations of release 1.0 (`arosa.toml`) and metal revision 1 (`arosa_eco1.toml`), locked limits and pending items |
| `views/` | Hand-off views that integration reads: LEF abstract, Liberty of each corner, SDC of each mode (see `doc/integration.rst`); those of metal revision 1 in `views/arosa_eco1/` |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The build needs the installed tools named in `tools/README.rst`, the IHP
SG13G2 kit under `$PDK_ROOT`, Verilator, OpenROAD, and the sign-off
command `signoff`, which is the project's sign-off: only its verdict
SIGNOFF PASS counts as signed off.

The test command is `bash .ci/run`. It runs the testbench through the
sign-off command (lock, design, bench, coverage and mutants), the testbench again at three
lanes, the flow through global placement with its checks, equivalence of
the placed netlist with the RTL, the early sign-off run on the placed
layout, and the floorplan and scan check. Beside these it applies the
patches of metal revision 1 and runs that configuration's lock, design,
bench, coverage and mutants. It prints `N passed, N failed`.

Single stages are Makefile targets: `make synth`, `make synth-units`,
`make floorplan`, `make scan`, `make pdn`, `make place`, `make checks`,
`make cts`, `make route`, `make eco`, `make finish`, `make gds`, `make image`,
`make equiv`, `make early`, `make check-floorplan`, `make clock-check`,
`make scan-sim`, `make xcheck`, `make bist-sim`, `make power`,
`make signoff-function`, `make bench-lanes3`, `make handoff`,
`make views`, `make handoff-check` and `make pads`. Metal revision 1
has `make eco-sources`, `make eco-final`, `make eco-gds`, `make
eco-handoff`, `make eco-function` and `make eco-check-TARGET`, which
runs a project check of the release on the revision's database. `make
signoff` builds everything from synthesis to the hand-off views, runs
the whole sign-off and then the project's own checks for release 1.0,
then does the same for metal revision 1 on the release's database, and
fails if any of them fails. A stage is redone when the content of its inputs changes.
`LANES=3` builds the three-lane variant in a folder of its own.
