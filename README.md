# Arosa-TEQ

Arosa-TEQ is a 2x8 MIMO turbo equalizer for underwater acoustic array
modems: one chip in IHP SG13G2 at 115 MHz, with two MAC lanes, seven SRAM
macros and a 60-pad ring. It separates two QPSK streams received on eight
hydrophones in blocks of 128 symbols, with up to four passes per block,
and exchanges LLRs with a channel decoder on the host over a byte link.

<img src="doc/img/arosa_routed.png" width="360" alt="Routed chip (run R09)">

The picture shows the routed chip of run R09: the four sample banks on
the west side of the core, a tap bank at the north and south edges beside
its lane, the LLR bank at the east edge, and the pad ring with one core
supply pair on each edge.

## Status

The chip is **not signed off**, and release 1.0 has not been made. The
last whole run (R09, `make signoff` on a clean clone of commit 87f8422)
ended SIGNOFF OPEN: every check of the sign-off command passes except
the mutant score, which stays in `signoff/pending`, and every project
check passes, the power ratios included. The RTL was changed after its
freeze for the power report (root clock gates, commit ef9182d, run R08)
and, after R09, for a failing test (commit 3e572a6, see below).
Figures below come from run R09 unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 41,000 (first estimate 32,000, see doc/spec.rst section 1), ceiling 64,000 | 41,491 logic cells, 42,864 with buffers (LANES = 2) | R09 |
| Pass over a 128-symbol block | < 40,000 cycles | 33,972 cycles (full load), 25,780 at LANES = 3 | R09 bench |
| Setup, every mode and corner | >= 0 | +0.922 ns | R09 |
| Hold, every mode and corner | >= 0 | +0.065 ns (fast corner, a BIST address pin of a tap bank) | R09 |
| core_clk insertion delay from the pad | <= 3.5 ns | 2.03 ns | R09, `make clock-check` |
| core_clk skew, SRAM clock pins included | <= 0.6 ns | 0.29 ns | R09, `make clock-check` |
| Static IR drop at 1.25 times full load | <= 2% (1.6% at full load) | 0.36% VDD, 0.33% VSS at full load | R09 |
| Full-load power, slow corner | -- | 46.9 mW (`make power`), 47.5 mW (sign-off) | R09 |
| Idle standard-cell power | <= 15% of full load | 3.4% (1.14 of 33.8 mW) | R09, `make power` |
| Partial-load core power | <= 60% of full load | 51.8% at the same block rate | R09, `make power` |
| Die (locked goal) | 2,700 x 2,700 um | 2,700 x 2,700 um | R09 |
| Core start utilization | 52% | 51.9% (1,690 x 1,690 um core); 57.1% after layout | R02, R09 |
| Global route overflow | none | 0 | R09 |
| Scan chains | 8 of equal length | 720 or 721 flip-flops, all shifted in simulation | R09, `make scan-sim` |
| Memory BIST | all 7 macros | passes on the final netlist in 5,141 cycles | R09, `make bist-sim` |
| Control outputs after reset | never unknown | none unknown | R09, `make xcheck` |
| Coverage | 90% lines and branches | 96.7% lines, 94.6% branches | R09 |
| Mutants caught | 85% (all), 70% (control) | 20 of 30, 66.7% (open); control 16 of 20, 80% | R09 |
| DRC, LVS | clean | clean (metal coverage closed in R06) | R09 |

## Closed and open

Closed since run R05: metal coverage in every 800 um window (R06), the
global route overflow (R07, the route stage now fails on any), the hold
margin at the fast corner (R07 and the ECO stage), the idle and
partial-load power ratios (R08, R09), the faults check of the project's
own checks, and the hand-off views (`make handoff`, committed text views
in `views/` compared by the sign-off).

Still open:

- Mutants: 20 of 30 caught in R09 against 85%. The clock gating changed
  the RTL and with it the draw. The survivors are lost resets of
  pipeline registers (token_pipe, sweep_d, sweep_cycle, step_load, the
  receive FIFO's pointer synchronizer), wake-up terms of the new gates,
  the MBIST last-element condition and two ring conditions. The
  testbench runs that the requirements ask for (each reset alone in
  mid-traffic at its minimum length, tag wrap, DROPS saturation, a BIST
  failure through a faulty memory model, test mode, the exact BIST start
  rule of the interface specification, section 7) are not in the bench
  yet; the bench still polls STATUS for up to 200 cycles after a BIST
  start.
- After R09 the testbench gained a twelfth run, `resets` (each soft
  reset at random points of a block, the capture reset over a frame
  crossing, `rst_n` behind a datapath reset, in mid-BIST and in pass 1,
  and test mode). It found both soft reset commands still acting with
  `test_mode` = 1, against the interface specification, section 6.4, and
  the sequencer now masks them (commit 3e572a6). That RTL change has
  passed the bench and CI but has not been through layout or a whole
  sign-off; the figures above are those of R09, before it.
- Release 1.0 waits for a whole run with SIGNOFF PASS.
- The three-lane build is taken through the testbench and synthesis
  only, not through layout.

## RTL freeze

The RTL was frozen at commit 59c0f45 with the outline of run R04: die
2,700 x 2,700 um, core 1,686 x 1,686 um centred (1,690 um on the row
grid), sized from a starting utilization of 52%. A later RTL change needs
a reason from a report, a review or a failing test, given in its commit
and its run record. The clock gating of commit ef9182d is the one change
since, made for the power report (run R08).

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
