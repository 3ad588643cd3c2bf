# Arosa-TEQ

Arosa-TEQ is a 2x8 MIMO turbo equalizer for underwater acoustic array
modems: one chip in IHP SG13G2 at 115 MHz, with two MAC lanes, seven SRAM
macros and a 60-pad ring. It separates two QPSK streams received on eight
hydrophones in blocks of 128 symbols, with up to four passes per block,
and exchanges LLRs with a channel decoder on the host over a byte link.

<img src="doc/img/arosa_routed.png" width="360" alt="Routed chip (run R04)">

The picture shows the routed chip: the four sample banks on the west
side of the core, a tap bank at the north and south edges beside its
lane, the LLR bank at the east edge, and the pad ring with one core
supply pair on each edge.

## Status

The chip is **not signed off**. The last whole sign-off (run R05, a clean
clone of commit 59c0f45, the frozen RTL) ended SIGNOFF OPEN: 27 checks
pass, and two stay open in
`signoff/pending` (mutant score and metal coverage). The clock gating of
commit ef9182d, an RTL change made for the power report, brought both
power ratios of the project's own check inside their limits on a layout
of its own, which has not been through a whole sign-off yet. The RTL is frozen
(see below). Figures come from run R05 unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Standard cells | planned about 41,000 (first estimate 32,000, see doc/spec.rst section 1), ceiling 64,000 | 40,853 at LANES = 2 (53,030 at 3), 42,609 with buffers | R01, R05 |
| Pass over a 128-symbol block | < 40,000 cycles | 33,972 cycles (full load), 25,780 at LANES = 3 | bench workload |
| Setup, every mode and corner | >= 0 | +1.106 ns | R05 |
| Hold, every mode and corner | >= 0 | +0.035 ns | R05 |
| core_clk insertion delay from the pad | <= 3.5 ns | 2.40 ns | R05, `make clock-check` |
| core_clk skew, SRAM clock pins included | <= 0.6 ns | 0.35 ns | R05, `make clock-check` |
| Static IR drop at full load | <= 1.6% | 0.32% VDD, 0.31% VSS (passes in R05) | R04 |
| Full-load power, slow corner | -- | 47.3 mW (52.7 mW in R05) | `make power`, layout of ef9182d |
| Idle standard-cell power | <= 15% of full load | 3.3% (1.14 of 34.2 mW) | `make power`, layout of ef9182d |
| Partial-load core power | <= 60% of full load | 51.9% at the same block rate | `make power`, layout of ef9182d |
| Die | about 2,700 um | 2,700 x 2,700 um | R02 |
| Core start utilization | 52% | 51.9% (1,686 x 1,686 um core) | R02 |
| Scan chains | 8 of equal length | 718 or 719 flip-flops, all shifted in simulation | `make scan-sim` |
| Memory BIST | all 7 macros | passes on the final netlist in 5,141 cycles | `make bist-sim` |
| Control outputs after reset | never unknown | none unknown | `make xcheck` |
| Coverage | 90% lines and branches | passes | R05 |
| Mutants caught | 85% (all), 70% (control) | 23 of 30, 77% (open); control passes | R05 |
| DRC, LVS | clean | LVS clean; DRC open on Metal2 to Metal5 coverage in 800 um windows (the reworked fill passes the kit's density deck alone) | R05 |

## RTL freeze

The RTL is frozen from this commit on, with the floorplan of run R04: die 2,700 x 2,700 um, core 1,686 x 1,686
um centred, sized from a starting utilization of 52%. A later RTL change
needs a reason from a report, a review or a failing test, given in its
commit and its run record.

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

## Open items

- Mutants: 23 of 30 caught against 85%; the survivors need runs that
  reset pipeline registers while they hold other values.
- The testbench polls STATUS for up to 200 cycles after a BIST start
  before it expects BISTRUN. The link now holds the next packet until
  the start is decided, so a STATUS read right behind the command
  already shows the outcome, and no run checks that yet.
- DRC: Metal2 to Metal5 coverage under 25% in some 800 um windows in
  run R05. The fill step was reworked after it (commit 4ebe894) and
  passes the kit's density deck on its own build; it has not been
  through a whole sign-off yet.
- Hand-off views: `make handoff` builds them and the text views are
  committed in `views/`. The Liberty views agree with the routed chip's
  port timing within 0.2% (`make handoff-check`), but no whole
  `make signoff` has run with them yet.
- The three-lane floorplan variant has not been taken through layout.
