.. ----------------------------------------------------------------------
.. design_review.rst
.. Review findings of the plan and their cover
.. ----------------------------------------------------------------------

======================
Plan review findings
======================

The plan was reviewed before design work by readers who had only the
requirements, the plan and the locked limits. Each finding below is a
failing case that was worked through the plan. A second reading of the
plan, also before any run, added the cases P1 to P4. The root clock
gates added for the power ratios (commit ef9182d) changed the clock
architecture and were reviewed the same way from the documents, which
gave G1 to G4. The change of metal revision 1 (CMD bit 3 clears DROPS,
ID 0xAE12) was reviewed from the documents before its patch was
written, which gave E1 to E4. The 130 MHz speed grade (release 1.2)
was reviewed from the plan and its limits before its first run, which
gave S1 to S4. The three-lane derivative (release 2.0) was reviewed in
the same way before its first run, which gave L1 to L5. The table gives
the
severity, the fix made (or the reason for none) and the test or run that
covers it. Test runs are named by file and plusarg, for example
``tb/arosa_tb.sv +test=workload``.

1 Findings
==========

The findings and their cover are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Cover
   * - R1
     - In shift mode the core reset synchronizer and the soft-reset
       bits are scan flip-flops, so a flush pattern resets the lanes
       and the mapper in mid-shift.
     - high
     - In test mode every domain takes its reset from ``rst_n``
       directly and the soft resets are masked (``arosa_clocking``).
       The shift constraints hold ``rst_n`` at 1.
     - ``make scan-sim``: a 0011 flush and its complement through all
       eight chains of the routed netlist, which puts 0 and 1 on every
       synchronizer, soft-reset and root gate enable flip-flop.
   * - R2
     - A root clock gate's enable flip-flop on a chain closes the gate
       in half the shift cycles, so the chains through it lose data.
     - high
     - Every clock gate is ``sg13g2_slgcp_1`` with its test enable on
       ``test_mode`` (``arosa_clock_gate``).
     - ``make scan-sim``, and ``scripts/scan_chains.py``, which fails on
       any clock gate other than ``sg13g2_slgcp_1`` with its test enable
       on ``test_mode``.
   * - R3
     - A BIST start in mid-block destroys the block and its taps, and a
       BIST at idle finds the lane gates closed and fails a good macro.
     - medium
     - A BIST start is refused while a block is in process or queued
       (STATUS.BISTREF). During the BIST every root gate is open and
       capture is held in reset. BIST_CLK is the macro's own clock.
       Afterwards the datapath is reset and the ring is empty
       (interface specification, section 7).
     - ``tb/arosa_tb.sv +test=bist +stuck_walk=3`` (BIST from idle, a
       start in mid-block that is refused, and a stuck cell in each
       macro in turn, named at the pins, run R19), and ``make bist-sim``
       on the final netlist, with good macros and with a stuck cell in
       sample bank 2 and in the tap bank of lane 1.
   * - R4
     - Resetting only the ``smp_clk`` side of the capture FIFO lets
       stale frames into the ring and misaligns every later block.
     - medium
     - The capture reset is raised in ``core_clk``, reaches
       ``smp_clk`` through its reset synchronizer, and the core side is
       released only after the acknowledge. The block being captured is
       discarded and its slot rewritten from the first word. A stopped
       ``smp_clk`` shows in STATUS.SMPSTALL.
     - ``tb/arosa_tb.sv +test=capture_reset`` (in mid-frame and
       between blocks, next block against the model) and
       ``+test=smp_stall`` (stopped clock).
   * - R5
     - The size check passes up to 1.5 times the locked 64,000 cells.
     - none
     - Kept. The locked value is a ceiling. The planned size is held by
       counting cells at the first synthesis at both lane counts.
     - First synthesis record in ``runs/``.
   * - R6
     - With one stream the next sweep would start before the mapper
       has the error of the previous symbol, so early taps use a stale
       error.
     - medium
     - The sequencer starts a stream's sweep only after the mapper has
       delivered that stream's scaled error of the previous symbol.
     - ``tb/arosa_tb.sv +test=partial`` against the model.
   * - R7
     - Three lanes had no bank order and no floorplan.
     - medium
     - Lanes 0 and 1 read bank 1 in different parts of every sweep
       (lane 1 first, lane 0 last); the floorplan variant of the plan
       applies.
     - The testbench at three lanes in CI, and synthesis at both
       values in the first synthesis record.
   * - R8
     - A macro turned by 90 degrees cannot join the grid.
     - medium
     - No macro is turned; the LLR bank stands R0.
     - ``scripts/check_floorplan.tcl`` (orientations) and the sign-off
       macros and grid checks.
   * - R9
     - The east edge has no room for fillers beside supply pads.
     - medium
     - The die is about 2,700 um square with a filler beside each
       supply pad.
     - DRC of the pad ring in every whole sign-off since run R03, and
       the metal coverage around it in runs R06 and R09.
   * - R10
     - Clocking macros early for SRAM input hold costs more than the
       skew budget.
     - medium
     - SRAM input hold is met by delay cells only, with their area
       reserved in the channels.
     - Hold slack into every SRAM pin at both corners in the sign-off
       timing (run R11: the worst hold end of the chip is a lane register
       at +0.135 ns, so every SRAM input has more) and the project's clock
       script over all ``core_clk`` sinks, SRAM clock pins included.
   * - R11
     - Insertion delay and skew are not in the locked limits.
     - medium
     - Kept out of the lock. The project's clock script measures them
       from the pad over all ``core_clk`` sinks.
     - ``make clock-check`` on every routed database (run R11:
       insertion 2.35 ns, skew 0.28 ns), also run by ``make signoff``.
   * - P1
     - Capture cannot stall. With a slow host or slow passes it
       overwrites the history and then the block in process, and the
       frame rate had no limit.
     - high
     - The minimum frame spacing is 48 ``smp_clk`` cycles. A block whose
       first frame would enter a protected slot (the block in process,
       its history or a queued block) is dropped whole, with
       STATUS.DROP, the DROPS counter and a gap in the tags.
     - ``tb/arosa_tb.sv +test=drops``.
   * - P2
     - Nothing initializes the taps or the first block's history, so
       the first LLRs depend on the power-up contents of the macros.
     - medium
     - The first sweep of each stream after ``rst_n``, a datapath reset
       or the BIST uses the initial taps of the INIT registers.
       History before the first block after a reset, a drop or the
       BIST reads as zero.
     - ``tb/arosa_tb.sv +test=workload`` (first block after reset) and
       ``+test=datapath_reset``, both against the model.
   * - P3
     - The next pass's LLRs could overwrite words that the running pass
       has not read.
     - medium
     - The word of symbol n for pass p + 1 is written only after pass
       p has read symbol n; the link stalls until then.
     - ``tb/arosa_tb.sv +test=packets`` (packets sent at the earliest
       moment, with the results against the model).
   * - P4
     - After a capture reset the start of the next block was ambiguous.
     - medium
     - The first complete frame after the reset is symbol 0 of the next
       block, written from the first word of the same slot, with
       invalid history.
     - ``tb/arosa_tb.sv +test=capture_reset``.
   * - G1
     - Each root gate's enable flip-flop stands beside the gate, where
       the clock is about 2 ns early, yet it counts in the 0.6 ns skew
       over every ``core_clk`` sink, and the path from the wake logic
       into it had no budget.
     - medium
     - The enable flip-flops hang on leaves of the ungated tree,
       balanced with every other sink, and the path from them to the
       gate's early clock is budgeted in the plan (sections 5 and 9).
     - ``make clock-check`` (run R11: skew 0.28 ns over all sinks, the
       enable flip-flops included) and the sign-off timing of run R11.
   * - G2
     - The enable flip-flops take the asynchronous core reset on their
       data input, so a reset just before an edge can leave one
       undecided for a cycle.
     - low
     - Kept and written down in the plan (section 5): every macro enable
       and every register of the branch is held by the same reset.
     - Sign-off crossings check of run R11, ``make xcheck``.
   * - G3
     - In test mode every gate is open through its test enable, so scan
       cannot see an enable flip-flop stuck at 1, which shows only as
       idle current.
     - low
     - Kept, as finding R2 requires the test enable on ``test_mode``;
       written down in the plan (section 5).
     - None by scan. ``make power`` on every routed database shows the
       idle figure.
   * - G4
     - The interface specification said the chip reset clears every
       flip-flop, while the enable flip-flops are set.
     - low
     - Reworded (interface specification, section 6.1).
     - Documents only.
   * - E1
     - The floorplan check fails a spare group whose input is not tied
       or whose output has a load, and the chain trace counts a spare
       flip-flop whose clock is no longer tied as a scan flop on no
       chain. Both fail on any database of a metal change.
     - high
     - The change's stage writes the list of the spare cells that it
       connects. Both checks hold a listed cell to its listed nets and
       every other spare to the spare rules, and act as before without
       a list.
     - ``make eco-check-check-floorplan`` and ``make eco-check-scan-sim``
       on the metal-only database, each seen to fail with a used spare
       left off the list (run R15, at commit 6fd0513). The revision is
       laid out anew since run R34 and uses no spare.
   * - E2
     - ``drops`` and ``drop_event`` change on one edge and the sticky
       flags take the event a cycle later. A plain clear of both after
       a drop counted on the edge before it leaves STATUS.DROP = 1 with
       DROPS = 0.
     - high
     - The outcome is defined at the registers (interface specification,
       section 5.1): a clear that meets a drop on either edge leaves
       DROPS = 1 with STATUS.DROP set.
     - The revision's ``+test=drops`` moves the clear across a drop in
       ``host_clk`` steps and checks the rule at every step, and both
       meeting outcomes must be seen (run R15).
   * - E3
     - The sequencer's root gate wakes on the register write through a
       registered enable, so its branch has no edge in the cycle of the
       write. On an idle chip a clear decoded from the write would clear
       STATUS and leave DROPS.
     - medium
     - The branch wakes one cycle earlier from the parser's last-byte
       state, as the register branch does. The clock tree stays as
       released.
     - The revision's ``+test=drops`` clears an idle chip, on the RTL
       and the revision's netlist (gatesim of runs R15 and R35).
   * - E4
     - Continuous integration that runs only the revision's lock,
       design and bench would pass a patched bench that never reaches
       the clear meeting a drop.
     - medium
     - CI runs the revision's lock, design, bench, coverage and mutants
       beside the chip's.
     - ``.ci/run``.
   * - S1
     - Lane accumulate, canceller correction, adder tree output and
       mapper step scale had 0.59 to 0.75 ns of slack at release 1.0's
       first placement, so at 7.692 ns they would start 0.25 to 0.41 ns
       short. The accumulate is a loop on one register and the others
       are neighbouring stages of the cross-stream loop, so clock
       offsets cannot close them.
     - medium
     - The grade is synthesized toward 7.692 ns, and its first placement
       decides whether it goes on, on each group's worst slack. Where
       implementation cannot close a group, the register stage that
       would is named with its cost in the loop, and not made.
     - Run R23: every group met at the trial placement (+0.341 to
       +0.603 ns), and runs R24 and R25 after routing.
   * - S2
     - An offset or a repair setting of the grade written into the
       flow's scripts or settings would land in release 1.0's tree when
       make rebuilds it, move its figures and put metal revision 1's
       stage on a database that it was not written for.
     - high
     - ``make GRADE=130`` builds the grade in ``build/arosa_130`` from
       copies of ``constraints/`` and ``flow/`` in which only the period
       and ``flow/settings_130.tcl`` differ. Release 1.0's and 1.1's
       scripts, constraints and settings are unchanged, and ``make
       gds`` of release 1.0 reran no stage after the change.
     - The record checks of releases 1.0 and 1.1 in the release run of
       all three configurations.
   * - S3
     - Had the block rate been held by the sample frames, full-load
       power would not rise with the clock while the idle clock trunk
       does, and the idle ratio could pass 15%.
     - medium
     - The workloads are the testbench's runs with their windows as it
       prints them at 7.692 ns, given in core cycles in the
       specification (section 13), and both ratios are taken again at
       130 MHz.
     - ``make GRADE=130 power`` on the grade's routed database (run
       R25).
   * - S4
     - The grade has release 1.0's RTL and testbench, so the open
       mutant score fails it too, and its netlist simulations and power
       runs would stay at 115 MHz unless the grade's period reaches
       them.
     - high
     - The grade's mutant score stands in a pending row of its own
       (``arosa_130:mutants:all``) and its README section says that it
       is not signed off. Its design description, netlist runs and
       power runs take 7.692 ns.
     - The grade's recording and release runs, and its netlist runs at
       7.692 ns (run R25).
   * - L1
     - The derivative runs release 1.0's RTL at three lanes on the same
       testbench, which catches 23 of 30 mutants in the released
       configurations, so its mutant check fails too, while the plan
       called it signed off and gave it no pending row.
     - high
     - The derivative's score stands in a pending row of its own
       (``arosa_lanes3:mutants:all``) with its survivors, and the
       README says that it is not signed off while the row stays. The
       testbench's better reset runs are recorded again in every
       configuration that they move.
     - The derivative's recording run R31 and the release run R33 of
       all four configurations (23 of 30 in each), and the pending rows.
   * - L2
     - The plan's memory section shared bank 2 between lanes 1 and 2,
       while the specification splits the hydrophones 3, 3 and 2, under
       which only bank 1 is shared. Under the first map lane 1 would get
       32 cycles of bank 2 for 64 taps, each stream sweep would grow by
       32 cycles and the pass would come to about 33,972 cycles, 27%
       over the goal.
     - medium
     - Only bank 1 is shared, by lanes 0 and 1, in different thirds of
       each stream sweep (specification, section 3, and interface
       specification, section 9). The north channel serves lanes 0 and
       1, the south channel lanes 1 and 2 through banks 2 and 3.
     - The derivative's bench (``make lanes3-function``): its pass
       figure against the goal, and every run's outputs against the
       model, which a read of bank 1 by both lanes in one cycle would
       corrupt.
   * - L3
     - The busiest lane sweeps 96 of 128 taps a stream, so the pass is
       about 25,800 cycles, 0.76 of release 1.0's, not two thirds. The
       goal of 26,667 leaves about 870 cycles, and each cycle added to a
       stream's sweep costs 256 cycles a pass.
     - low
     - The sweep is not lengthened to close timing. The goal stays, as
       derived from the rate of about 600/LANES cycles a symbol.
     - ``FIGURE pass_cycles`` of the derivative's full-load run against
       the goal in sign-off. No RTL change was needed to close timing
       (runs R28 to R30).
   * - L4
     - With 320 um of pad and bond-pad offset a side, the 65 um core
       ring stops fitting at a core of about 1,930 um, only 6% over the
       area estimate, and the plan's fallback of a larger die changes
       the package and fails the outline goal.
     - low
     - The fallback is a smaller ring offset, down to about 20 um,
       before the die grows. The first synthesis gave a core of 1,834
       um, which leaves 48 um beside the ring, so the offset stays at
       40 um.
     - Run R28 (core and gap) and the outline goal in sign-off (runs
       R31 and R33).
   * - L5
     - A host driver written for release 1.1 clears DROPS with CMD bit
       3. On a derivative with release 1.0's RTL, DROPS keeps its value,
       and the driver counts old drops again.
     - low
     - The derivative's RTL takes metal revision 1's patch and its
       testbench takes the revision's test change. The interface
       specification gives the behaviour of 0xAE03 beside 0xAE02 and
       0xAE12 (section 5.1).
     - The derivative's bench, whose drops run clears DROPS, and
       ``make LANES=3 xcheck``, which reads ID 0xAE03 from the routed
       netlist.
