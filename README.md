# Arosa-TEQ

Arosa-TEQ is a 2x8 MIMO turbo equalizer for underwater acoustic array
modems: one chip in IHP SG13G2 at 115 MHz, with two MAC lanes, seven SRAM
macros and a 60-pad ring. It separates two QPSK streams received on eight
hydrophones in blocks of 128 symbols, with up to four passes per block,
and exchanges LLRs with a channel decoder on the host over a byte link.

<img src="doc/img/arosa_routed.png" width="360" alt="Routed chip (run R11)">

The picture shows the routed chip of run R11: the four sample banks on
the west side of the core, a tap bank at the north and south edges beside
its lane, the LLR bank at the east edge, and the pad ring with one core
supply pair on each edge.

## Status

The chip is **not signed off**, and release 1.0 is not made. The last
whole run (R11, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a
clean clone of commit 9b8679a) ended SIGNOFF OPEN: 30 checks of the
sign-off command pass, every project check passes (the power ratios, the
clock tree, scan shift, the start from X, the netlist BIST and the
timing models), and the mutant score stays open in `signoff/pending`. A
release needs `signoff run signoff/arosa.toml --release` to pass, which
allows nothing open, so it was not attempted. The hand-off views in
`views/` and `make handoff` come from the layout of R11. Figures below
come from R11 unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 41,000 (first estimate 32,000, see doc/spec.rst section 1), ceiling 64,000 | 41,333 logic cells, 42,727 with buffers (LANES = 2) | R11 |
| Pass over a 128-symbol block | < 40,000 cycles | 33,972 cycles (full load), 25,780 at LANES = 3 | R11 bench; `make bench-lanes3` on commit d7accdf |
| Setup, every mode and corner | >= 0 | +0.949 ns (slow corner, inside lane 0) | R11 |
| Hold, every mode and corner | >= 0 | +0.135 ns (fast corner, a scan path in lane 1) | R11 |
| core_clk insertion delay from the pad | <= 3.5 ns | 2.35 ns | R11, `make clock-check` |
| core_clk skew, SRAM clock pins included | <= 0.6 ns | 0.28 ns | R11, `make clock-check` |
| Static IR drop at 1.25 times full load | <= 2% (1.6% at full load) | 0.33% VDD, 0.34% VSS at full load | R11 |
| Full-load power, slow corner | -- | 47.4 mW (`make power`), 48.0 mW (sign-off) | R11 |
| Idle standard-cell power | <= 15% of full load | 3.3% (1.15 of 34.4 mW) | R11, `make power` |
| Partial-load core power | <= 60% of full load | 51.9% at the same block rate | R11, `make power` |
| Die (locked goal) | 2,700 x 2,700 um | 2,700 x 2,700 um | R11 |
| Core start utilization | 52% | 52.0% (1,686 um core on the row grid); 56.8% after layout | R11 |
| Global route overflow | none | 0 | R11 |
| Scan chains | 8 of equal length | 720 or 721 flip-flops, all shifted in simulation | R11, `make scan-sim` |
| Memory BIST | all 7 macros | passes on the final netlist in 5,141 cycles; a stuck cell in sample bank 2 or in the tap bank of lane 1 is reported on the pins | R11, `make bist-sim` |
| Control outputs after reset | never unknown | none unknown | R11, `make xcheck` |
| Coverage | 90% lines and branches | 96.9% lines, 95.4% branches | R11 |
| Mutants caught | 85% (all), 70% (control) | 22 of 30, 73.3% (open); control 16 of 20, 80% | R11 |
| DRC, LVS | clean | clean | R11 |

The netlist simulations run without the routed delays, because the
simulator takes the kit's cell models without their timing blocks; the
timing of shift and BIST rests on the sign-off's static timing of those
modes. The runs of `make bist-sim` with a stuck macro were skipped in
R11 by a Makefile fault (fixed in commit c2d358a) and were run afterwards
on R11's netlist (runs/r11_whole_signoff.rst).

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

- Mutants: 22 of 30 caught in R11 against 85%, after three attempts
  (R05, R09 and R11). The testbench now checks the BIST latency to the
  cycle, a power-up reset with `core_clk` stopped, and a block's last
  frame meeting the take of the queue head, which caught two more. The
  eight survivors do not reach the pins while the memories are good:
  lost resets that the clock edge given in every reset flushes or that
  are loaded before use, wake terms of clock gates whose branch other
  terms keep clocked, and a tap bank left out of the march, which only a
  faulty memory shows (`make bist-fault-sim` catches it, outside the
  sign-off's testbench). The reasons for each are in
  runs/r11_whole_signoff.rst. Because the design and the draw stay as
  they are, the item stays in `signoff/pending` and release 1.0 waits.
- The testbench's twelve runs take 52 s together in the sign-off, over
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
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `views/` | Hand-off views that integration reads: LEF abstract, Liberty of each corner, SDC of each mode (see `doc/integration.rst`) |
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
layout, and the floorplan and scan check. It prints `N passed, N failed`.

Single stages are Makefile targets: `make synth`, `make synth-units`,
`make floorplan`, `make scan`, `make pdn`, `make place`, `make checks`,
`make cts`, `make route`, `make eco`, `make finish`, `make gds`, `make image`,
`make equiv`, `make early`, `make check-floorplan`, `make clock-check`,
`make scan-sim`, `make xcheck`, `make bist-sim`, `make power`,
`make signoff-function`, `make bench-lanes3`, `make handoff`,
`make views`, `make handoff-check` and `make pads`. `make signoff`
builds everything from synthesis to the hand-off views, runs the whole
sign-off and then the project's own checks, and fails if any of them
fails. A stage is redone when the content of its inputs changes.
`LANES=3` builds the three-lane variant in a folder of its own.
