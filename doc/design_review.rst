..
   ============================================================================
   design_review.rst : review findings against the plan and their cover
   ============================================================================

=========================
ROMANSH-PDP design review
=========================

1 Findings
==========

The ROMANSH-PDP plan was reviewed against the requirements before design work
began. The review worked concrete cases through the plan, recomputed its
budgets, and kept only faults that it could show with a failing case. The plan
was then corrected. Each finding is listed in the following table with its
severity, the change to the plan or the reason for none, and the test or run
that covers it.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Errors clamped to 6 bits inside the loop reach a pixel with at most 31
       levels. A flat tone of 64 never reaches the threshold of 128 and prints
       white, and tones of 160 and above print solid. A model with the same
       clamp agrees with the RTL, so the bit-exact check cannot see it.
     - high
     - Errors keep 9 signed bits inside and between lanes. The 6-bit clamp
       applies only where errors are written to the error store.
     - tone_ramp
   * - 2
     - Skew counted in cycles breaks on any input gap. With SKEW 5 and a gap
       of 3 cycles after column 100, lane 1 reads the error of lane 0 for
       column 101 before it exists, and the fault spreads to every later row.
     - high
     - The front pipeline advances on accepted beats and holds in gaps. After
       a batch's last beat, steps run without beats until the batch has left
       the last lane.
     - gaps
   * - 3
     - The toggle handshakes fail under a reset of one domain. After
       ``hresetn`` alone the print side sees a toggle edge and applies reset
       values, which changes the printed output. After ``prst_n`` alone a stale
       acknowledge ends the next map read with the previous read's data.
     - high
     - Both ends of every toggle pair are cleared while either domain is in
       reset. A pending access ends with ERROR when ``prst_n`` asserts, and
       accesses end with ERROR until PREADY rises.
     - reset_print, reset_fabric
   * - 4
     - A line that one die never sends is never released. With ``fire_ready``
       low for three line periods, strobes are dropped, each die skips other
       lines, and ``ct_ready`` stays low for good within two batches. A
       stagger change during a job leaves lines unsent in the same way.
     - high
     - Every strobe is counted once printing has started. Lines skipped by an
       overrun count as sent. Stagger and offsets change only between jobs.
     - overrun
   * - 5
     - Printing had no job start or end. Strobes before the first beat release
       slots that batch 0 then fills, and the ring deadlocks after about
       11,700 cycles. A stagger makes a die ask for lines -1 to -3, which sets
       UNDERRUN in every fault-free job. Lane 0 reads an unwritten error store
       on the first batch.
     - high
     - Jobs of N lines are configured and started by software. Strobes are
       ignored until line 0 is complete. Each die's line count starts at minus
       its stagger, and lines outside the job go out blank without a flag.
       Lane 0 takes a zero row error on a job's first batch. A job ends after N
       plus the largest stagger strobes, with the ring empty.
     - job_rules
   * - 6
     - The ring write load was understated. Overlap columns go to two dies, so
       a batch needs 5,120 byte writes in 4,928 cycles, and 1.25 bytes a cycle
       around each overlap. One write a cycle gives 642 to 655 cycles a line
       and refills staging groups before they have drained.
     - high
     - Each ring macro has a write queue, the path from the staging groups
       carries at least two bytes a cycle, and an assertion checks that no
       staging group refills before it has drained.
     - workload
   * - 7
     - The middle and lower macro rows cannot abut, because their port-1 pins
       face each other. With 60 um gaps everywhere, the logic regions of the
       north revision run at about 71% density, above 68%, the density taken
       as the limit for routing such logic on met1 to met4.
     - high
     - A routing slot of 10 um under a hard placement blockage replaces the
       gap between the middle and lower rows. The south band grows by 50 um,
       and the logic regions run at about 61% in the north revision. Region
       densities are reported for both revisions.
     - floorplan check in CI, and on both routed revisions (run N3: west
       column 67.24%)
   * - 8
     - The halftone loop meets 12.0 ns with one structure only. A ripple of
       full-adder cells takes about 19 ns, and a second addition after the
       comparison about 14 ns.
     - medium
     - The loop structure and its budget of 10.0 ns are part of the plan, and
       synthesis is kept from mapping the loop's adders to a ripple chain.
     - lane-alone timing run (run record "Halftone lane timing trial")
   * - 9
     - A port-1 input that faces a core edge cannot be reached by a tie cell.
       This hits the east macro column in the base and the upper row in the
       north revision.
     - medium
     - Every macro keeps at least 15 um from the core edge and from the strip
       line.
     - macro input tie listing (``check-ties``) and sign-off LVS, runs S9 and
       S10, on both revisions
   * - 10
     - Lane counts other than 8 break the requirements. Ten lanes need a
       23-line ring in eight macros, and six lanes a two-row buffer, because a
       beat always carries eight rows.
     - medium
     - The lane count is fixed at 8. A first cell count far from 37,000
       corrects the planned size.
     - first synthesis cell count (runs/)
   * - 11
     - The sign-off figure ``utilisation_pct`` counts macros and reads about
       82%, so a 42% target held to it would fail.
     - low
     - Utilization is defined in the plan and measured by the project's own
       script, and stays out of the specification's limits.
     - floorplan check in CI

2 Points without change
=======================

Three further points need no change to the plan, for the reasons given in the
following table.

.. list-table:: Points without change
   :header-rows: 1
   :widths: 45 55

   * - Point
     - Reason
   * - The SRAMs have a typical view only, and a 10% derate on it may be
       optimistic.
     - Every figure that rests on that view is marked as an estimate.
   * - Each ``dout0`` pin allows 27.6 fF.
     - Read data are buffered beside the macro.
   * - The SRAM model drives read data unknown one nanosecond after each
       rising edge.
     - Every read word is captured at that edge, in the SRAM wrapper.

3 Review after the first synthesis
==================================

The planned size rose from 37,000 to about 50,000 cells at the first synthesis,
and batches now flush out of the lanes before the next one begins. The plan and
the interface description were then reviewed again against the requirements
alone, in the same way. The findings are listed in the following table.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 12
     - The throughput figure holds only for strobes between about 623 and 635
       cycles with a stagger of 3. At the web's 881 cycles the workload would
       read about 800, and at 616 cycles strobe 8 comes before line 8 is
       complete and sets UNDERRUN. The plan still gave the figures of batches
       without a flush.
     - medium
     - The measurement conditions (strobes every 630 cycles, staggers and
       offsets 0, SKEW_EXTRA 3, no UNDERRUN) are part of the interface
       description, and the plan's figures include the flush.
     - workload
   * - 13
     - With the 6-bit clamp at each batch boundary, flat tones 1 to 7 print no
       dot and 250 to 254 print solid, so a density test over every tone
       would fail on a correct design.
     - medium
     - The dead bands were stated in the interface description, and the
       tone-ramp run judged v = 0, 16 to 240 and 255. Superseded by finding 20,
       which removes the dead bands.
     - tone_ramp
   * - 14
     - The block is held to the whole 3% drop from its own pins, so any drop in
       the chip grid makes the total too high.
     - medium
     - The block's drop is measured and reported in the integration notes
       (0.47% and 0.48% in runs S9 and S10), with a share of 1% proposed for
       the block.
     - sign-off ir check, runs S9 and S10
   * - 15
     - Chain 7 holds the fabric domain only, about 450 flip-flops against about
       1,860 in each print chain, so the eight chains cannot be balanced within
       10%.
     - low
     - The 10% balance applies to chains 0 to 6. Chain 7 takes the fabric
       domain whole.
     - floorplan check in CI
   * - 16
     - Outcomes were missing for START just after ``prst_n`` asserts, a write
       held by a START pass at a print reset, ``hresetn`` during a map access or
       a START pass, and events in the first ``pclk`` cycles after ``hresetn``
       rises.
     - medium
     - Each outcome is given in the interface description, section 8.
     - reset_print, reset_fabric (the START pass cases are not driven yet)
   * - 17
     - An asynchronous reset that clears the map macro's address flip-flops
       during a write could write another word.
     - low-medium
     - No change needed: the address, data and mask flip-flops of every macro
       have no reset, so only the request can be cut short, and only the word
       being written can change.
     - reset_print
   * - 18
     - ``prst_n`` withdraws ``fire_valid`` without a transfer, against the
       stream rule of section 3.
     - low
     - The exception is stated in section 3 of the interface description.
     - reset_print
   * - 19
     - The utilization and region figures of the plan were those of the
       estimate.
     - low
     - The plan gives the figures of run P2.
     - floorplan check in CI

The second review found the north revision, the pin counts, the port budgets,
the loop budget, the SRAM read path, the ring and store mappings and the
400-cycle ring bound sound at the new size.

4 Third review of the plan
==========================

A third review worked five further cases through the plan and the interface
description. Each case was given a directed run of the testbench, which was run
on the design as it stood and again after the fix. Three cases held, and they
are listed in the following table.

.. list-table:: Findings of the third review
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - With a plain 6-bit clamp at each batch boundary, the error of a flat
       tone of 5 ends every batch at about 71 and is stored as 31, so it never
       reaches the threshold. Tones 1 to 6 print white and 249 to 254 solid,
       and a model written from the same rule agrees. Rounding the weighted
       error down also loses about half a level a pixel, so tone 1 prints at
       about half its density.
     - high
     - The stored error is the error divided by 8 with a random offset of 0 to
       7 from a rounding register, clamped to 6 bits, and multiplied by 8 on
       reading. The weighted error is rounded to nearest. Finding 13 is
       superseded. Before the fix tones 1 to 6 and 250 to 254 printed at
       none of their minority density, after it tones 2 to 253 print within
       2% of it.
     - tone_ramp (light and dark tones)
   * - 21
     - A master starts a transfer in the first cycle after ``hresetn`` rises.
       ``hready`` then comes from the default slave, so the address phase ends
       while this slave's address flip-flops are still held by the reset
       synchronizer. The slave then ends the data phase with OKAY and without
       the access. The testbench tied ``hready`` to ``hreadyout`` and did not
       see this.
     - high
     - ``hresetn`` is released synchronously to ``hclk``, as AHB-Lite
       requires, and clears the slave's address and response flip-flops
       directly. The transfer waits in its data phase until the register file
       leaves reset. The testbench models a default slave. Before the fix the
       ID read on the first edge returned zero.
     - reset_fabric
   * - 22
     - Compensation sets a dead column's value to 0, but its neighbors' errors
       still reach it, so it can still get a dot, which the nozzle cannot
       print. In light tones this loses much of the ink that compensation
       moved.
     - high
     - The dead flag goes with the pixel to the lane, and a dead column's
       compare term is replaced by a constant that gives no dot, so its whole
       error passes to live columns without logic in the loop. Before the fix
       a job with an 8-bit dither mask put 804 dots on dead columns.
     - basic (dead columns)

Two cases did not hold. If the hub stops within the last batch of a job while
the strobes run on, the lines of that batch go out as zeros with UNDERRUN, but
their places stay taken until their beats have come and their fire words are
written, so the job ends only after its last beat and the next job starts with
its own column 0 (job_rules). The rule is now stated in the interface
description, section 7.5. If the hub sends the first beat of a batch and then
pauses for several line times, the previous batch has already left the lanes,
because ``ct_ready`` stays low after a batch's last beat until it has, so every
line of it is printed (gaps).

5 Closure of the signed-off layouts
===================================

After both revisions were signed off (runs S9 and S10), a further review
looked for what a block owner would not hand over: routing margin,
constraints kinder than the interface description, and listed items without a
test. Its findings are given in the following table. Rows 23 and 24 changed
the layout scripts and the constraints, row 28 the interface description, and
rows 25 to 27 nothing.

.. list-table:: Findings of the closure review
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 23
     - Global routing of R6 overflowed the capacity that the router holds back
       by 2,176 tracks (N6: 2,437), ten times R1's. Detailed routing was clean,
       but a metal-only ECO after release would find no room. 1,650 of the
       tracks lay in the south band's corner under ``u_map``, where the wires
       between the west column and the band turn round the SRAM array.
     - medium
     - During global placement the corner, from 150 um inside the west column
       to 300 um under ``u_map``, is held to 30% cell density. The base fell
       to 291 tracks. The north revision has no spare area near the corner:
       with the ceiling its west column went over the floorplan check's 68%,
       so it keeps none and overflows by 3,180 (N9). Zero overflow was not
       reached in three attempts on each revision, and it stays open.
     - runs R8 and N9, ``make congestion``
   * - 24
     - The constraints bounded every path from ``hresetn`` by an unclocked
       11.0 ns and removed its hold checks. The bus interface flip-flops take
       ``hresetn`` without a synchronizer and must leave reset on the first
       ``hclk`` edge after it rises, so their recovery and removal against
       ``hclk`` are real checks, and neither was timed. A release that reached
       them early, close to the next edge, passed the constraints.
     - medium
     - ``hresetn`` is an ``hclk`` input with the AHB input budget (9.0 ns at
       most, 0 ns at least). Its paths to the two synchronizers keep a
       one-period bound without a removal check, and its path to
       ``hreadyout`` has two cycles, with the proofs in the plan, section 7.6.
     - sign-off slack, recovery and removal (S11, S12)
   * - 25
     - A map access in its data phase when ``prst_n`` asserts must end with
       ERROR, but the interface description gives no bound on when. A slave
       that spends one more wait state in the launch state first (7 wait
       states against 6 in the reset_print run) meets the description, so no
       test can tell them apart and the mutant of the ERROR state survives.
     - low
     - None in the design, which starts the ERROR on the first ``hclk`` edge
       after PREADY falls. The bound is open in the interface description.
     - reset_print, run V2
   * - 26
     - The interface description gives no cycle at which a line turns
       complete. With the corner turn's group compare stuck at 1 every group
       completes one or two cycles early. The words sent stay the same,
       because a die line is read at least five cycles after its strobe is
       acted on, and only a strobe inside that window sends the line whole
       instead of blank with UNDERRUN, which the description allows.
     - low
     - None. The fire sequencer's lead of at least five cycles over the last
       queued ring writes must be kept by any change to its pipeline.
     - job_rules, run V2
   * - 27
     - The corner turn's refill hold, which the ingress registers, can never
       rise: a buffer is needed again at least 257 columns after it fills, and
       a group is drained within 176 cycles (103 at most over the twelve
       runs). The pop without its step is therefore equivalent at the ports,
       and the hold logic is unreachable.
     - low
     - None. The hold stays as a guard. The argument is reasoning checked
       against the runs, not a proof by a tool.
     - run V2
   * - 28
     - ``hresetn`` during a START pass leaves the job started or not. A hub
       that offers the first beat right after its START holds that beat, as
       the valid/ready rule requires, when no job started, and the next job
       takes it as its column 0, which shifts the first columns of its lines.
     - medium
     - The interface description (section 5.1) now says that the hub offers
       the first beat of a job only once BUSY reads 1. The RTL is unchanged.
     - reset_fabric

6 Release 1.1
=============

Release 1.1 recovers workload power and answers the findings on release
1.0's hand-off. The findings that it answers, and those that its own changes
raised, are given in the following table with their failing cases.

.. list-table:: Findings of release 1.1
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The block draws 163.3 mW on the workload (run S13), so the four copies
       of the chip draw about 650 mW. Of the 109.3 mW that the design can
       change, the corner-turn staging took 17.3 mW clocking 5,120 flip-flops
       that hold in seven cycles of eight, and the nine SRAMs 20.9 mW, because
       the macro's Liberty charges every clock edge, selected or not.
     - medium
     - Clock gates on the registers that hold in most cycles (plan, section
       7.4) and on each SRAM clock, enabled by the request (plan, section 9).
     - power check of runs W1, W2, S17 and S18; bench and gatesim; gating
       checks of the slack check
   * - 30
     - Without the hold multiplexers that the gates replace, global placement
       from a free start put six lanes into the west column and the fire
       sequencer into the south band (run R9), against the floorplan.
     - medium
     - Each unit's registers and gates start in the place that the floorplan
       plans for it, and global placement goes on from there.
     - runs R10 to R13, S17 and S18 (run record "Power recovery and hand-off findings")
   * - 31
     - The sign-off's worst recovery path of the base ran through 20 repair
       buffers from ``u_prst_sync`` to a ring flip-flop, 9.2 ns of the 12.0 ns
       period (run S13), because repair buffered the reset net as a chain.
     - medium
     - A reset tree by region with the synchronizer placed among its loads,
       built before repair (``flow/reset_tree.tcl``).
     - slack check of runs S17 and S18
   * - 32
     - The constraints bounded ``hresetn`` to its two synchronizers by
       internal pins, which a timing view cannot carry, so the views' resets
       group differed from flat timing by 2.0 to 5.7 ns (run H2) and the chip
       had to bound the path itself.
     - medium
     - ``hresetn`` to the print-domain synchronizer is bounded from the port to
       ``pclk``, and the ``hclk`` synchronizer is timed without an exception
       (plan, section 7.6).
     - runs H3 and H4, sdc, constrained and exceptions checks of S17 and S18
   * - 33
     - The hand-off check read no antenna figure or obstruction of the LEF, so
       an abstract without them would have passed.
     - low
     - The check judges every signal pin's antenna figures, the obstructions
       on met1 to met4 and over the met5 grid, and every pin against release
       1.0's LEF, and is seen to fail on a LEF without one pin's gate area.
     - ``make handoff-check``, run H4
   * - 34
     - The README named release 1.0 by a tag that the delivered repository
       does not carry.
     - low
     - The release notes name every release by its commit, and a tag is only
       an addition.
     - release notes, section 8
   * - 35
     - The outline is held by release 1.0's pins, and the gated registers no
       longer need hold multiplexers, so the placed cell area falls by about
       11% and utilization falls below the 42% and 48% that sized the
       outline.
     - low
     - None. The outline and pins stay those of release 1.0, which the chip
       integrator holds. The figures are reported.
     - floorplan check of runs S17 and S18
   * - 36
     - In the north revision the registers of skew delay row 5 spread from
       the south band up channel 1 to the ring street, and the net from one
       buffer of their gated clock tree runs about 950 um. Sign-off reads
       0.846 ns of slew at five pins on it against 0.75 ns. The flow's own
       extraction read 0.745 ns, over the ECO's design limit of 0.675 ns,
       but the ECO's design-rule repair passes clock nets by, so its last
       round ended with these five violations.
     - medium
     - A tree with wires of at most 300 um removed the miss and pushed the
       west column over the floorplan check's 68% (run N15). The ECO now
       splits such a clock net (row 37).
     - electrical check of run S18, which fails, and of runs S20R and S20,
       which pass
   * - 37
     - The ECO's design-rule repair leaves clock nets alone, so a tree net
       that routing stretches keeps a slew over the limit to sign-off.
     - medium
     - Each round of the ECO finds the clock nets with a load over its design
       limit, parts the loads in two groups by place, and drives the far
       group from a new clock buffer of the driver's master halfway along a
       path through the channels; its nets are then routed again with the
       round's other changes.
     - ECO logs of runs N16, S19 and S20 (one net split in ``north``, none in
       ``base``), electrical check of S20R and S20
   * - 38
     - On release 1.0's outline the routed designs of release 1.1 hold 39.93%
       and 45.33% by the plan's definition, below the 42% and about 48% that
       the outline is sized for, and the floorplan check bounded utilization
       from above only, so it passed them.
     - medium
     - The outline is re-fitted to the routed cell area of R14 and the spare
       cells at 42% and 1.6:1 (plan, section 10.2), every pin is placed again
       by the same rules, and the floorplan check bounds a finished layout
       within one point of 42% and 48% from both sides. It is seen to fail
       on a finished layout taken two points over its target.
     - floorplan check of runs S21 and S22, fault ``added_cell_area``
   * - 39
     - The layout holds no spare cells, so no change after tapeout can be
       made in metal alone.
     - medium
     - 40 spare groups of 15 cells on a 400 um grid in every logic region,
       inputs tied low, outputs open, off the scan chains and the clock
       tree, kept by the north revision (plan, section 10.5).
     - ``make spares``, scan chain and frozen checks, equivalence of runs S21
       and S22
   * - 40
     - Global-route overflow rose from 291 to 3,333 tracks in the base and
       from 3,180 to 6,935 in the north revision (R14, N16), and the
       re-fitted outline takes 3.8% of the free area away.
     - medium
     - Five floorplans of the new outline were judged at the global route.
       The ring street gives 20 um to the south band and channel 1 grows to
       75 um (F2). The target is missed, with the causes recorded.
     - runs F1 to F6, R17 and N19 (run record "Spare cells, re-fitted outline
       and margins", section 2)
   * - 41
     - Global placement pushes the middle of a skew delay row, a shift chain
       bound only to its neighbours, up the channels into the ring street
       (68 registers of row 5 in N16, 144 of rows 4, 5 and 7 in F2's north
       revision).
     - low
     - Registers of a delay row left north of the band and east of the west
       column go back into their lane's box before legalization.
     - placement logs and final DEFs of R17 and N19
   * - 42
     - The flow's extraction read clock nets of over 0.1 pF a median 8% and up
       to 24% lighter than sign-off's, more than the ECO's 10% slew margin, so
       the north revision's worst slew came within 28 ps of the limit (S20).
     - medium
     - The kit's cut resistance and per-layer capacitance factors fitted on
       release 1.1's long nets, and the ECO's design slew limit set from the
       largest ratio left (0.655 ns).
     - ``flow/parasitics_compare.py`` on runs S19, S20, S21R and S22R,
       electrical check of S21 and S22
   * - 43
     - The ECO split a clock net driven by a clock gate with a copy of the
       gate, which the resizer refuses, and with a buffer in its place the
       buffers were legalized far from their places in the crowded west
       column, so the gate's slew rose to 1.02 ns over three rounds.
     - medium
     - The ECO sizes such a gate to its largest drive before it splits the
       net.
     - ECO logs of runs R16, R17 and N19
   * - 44
     - The base's setup margin fell from +0.727 to +0.264 ns (S13, S19). The
       limiter was the ``fire_ready`` input to the fire sequencer, whose
       registers started 1,727 um from the pin, not the halftone loop, which
       lost 0.124 ns.
     - low
     - The fire sequencer's output registers start in the band over the fire
       pins.
     - setup check of runs S21 and S22 (run record "Spare cells, re-fitted
       outline and margins", section 4)
   * - 45
     - With the re-fitted outline no pin can keep release 1.0's coordinates,
       so the hand-off check against release 1.0's pins would fail every pin.
     - low
     - The hand-off check writes each pin's move against release 1.1's LEF
       and fails on a changed set of pins, edge, layer, south order, a south
       pin beyond 60% of the edge or a pin on the north edge. It is seen to
       fail on a LEF with two south pins swapped.
     - ``make handoff-check``, run H6
   * - 46
     - The plan gave the north revision's density ceiling east of the macros
       as 50%, while the flow sets 10% since run N13.
     - low
     - The plan gives 10% and its reason.
     - plan, section 10.4
   * - 47
     - On the re-fitted outline the north revision's west column and channel
       1 stand at 69.85% and 16.08% after the ECO's repairs (N20), over the
       floorplan check's 68% and 15%, so the check fails and with it the
       planted fault of the floorplan check, which needs a passing clean copy.
     - high
     - Answered after the first release commit by finding 49. Before it,
       none: starting the shadow configuration in the band
       with the channels held to 10% raised the global route's overflow to
       20,468 tracks (N21, between lanes 3 and 4) or left slews of up to
       1.85 ns after the ECO (N22, under the west column). A ceiling on the
       column during global placement moved the repair cells instead of
       making room (N23 to N25; N25 finished with the column at 71.02%), and
       a ceiling of 12% on the channels brought channel 1 to 14.09% (N25).
       The column needs room from the base, which the base's release layout
       fixes.
     - floorplan check of runs S22 (fails) and S28 (passes), runs N20 to N26
       (run record "Spare cells, re-fitted outline and margins", section 2.5)
   * - 48
     - The scan chains, stitched by location, step between the registers of
       different clock gates at almost every register in the corner turn, so
       the shift paths take hold buffers: 4,885 of them, 25,443 um2, in the
       base (R17) and 5,016, 22,170 um2, in the north revision (N20), 15,160
       um2 of those in its west column, where they carry it over the
       floorplan check's 68%.
     - medium
     - None in release 1.2. The stitch can keep each clock gate's registers
       together (``SCAN_GATE_ORDER``), which left 580 hold buffers in the
       base at the routing stage against 3,719 (R18), but stitched after
       global placement its chains doubled the base's overflow (10,127
       tracks). In the north revision it met the region densities (N27,
       column 67.79%) but left the utilization at 46.70%, under 47%, since
       the outline was fitted with the hold buffers. With the chains in the
       base's netlist before a second global placement (R19), the placer
       pulled each gate's registers together against their functional nets:
       setup read -0.789 ns at the routing stage and the base's ECO failed,
       while the north revision on those chains passed the floorplan check
       but overflowed by 15,815 tracks with +0.078 ns of setup (N28). An
       order that costs the functional nets nothing, a new fit of the
       outline and a new base sign-off are left to the next release.
     - runs R18, R19 and N26 to N28 (run record "Spare cells, re-fitted outline and
       margins", section 2.5)
   * - 49
     - The router's hold repair also pads ends that meet its margin, as a
       reserve for coupling. In N20, 434 ends under the routing stage's
       margin took 2,657 hold buffers, and the ECO's first round added 1,229
       where no end was under its margin. The west column took 17,131 um2 of
       hold buffers and ended at 69.85%, over the floorplan check's 68%.
     - high
     - The north revision's hold repair mends only the ends under its
       margin (``HOLD_PADDING`` = 0), and channel 1 is placed under 13%.
       N34 ended with the column at 67.94%, channel 1 at 14.09%, channel 0
       at 14.86% and utilization at 47.25%, with 1,190 hold buffers, 5,677
       um2, against 5,016 and 22,170 um2. The base keeps the padding, since
       its layout is signed off with it.
     - floorplan check of runs N34, N42 and S28, runs N29 to N38 (run record
       "Hold padding and the north floorplan check", section 2)
   * - 50
     - Without the padding the flow's hold slack at the fast corner no
       longer covers sign-off's. In N29 the ECO left every end at +0.05 ns
       or more in its own timing, and sign-off read -0.007 ns at a
       corner-turn scan input whose capture clock comes through a row's
       clock gate. At the fast corner sign-off reads the clock nets over 0.1
       pF at a median of 1.014 times the flow's capacitance and up to 1.288
       times (N34), against 0.989 at the slow corner.
     - medium
     - None in the flow. An ECO hold margin of 0.10 ns put the column at
       68.02% (N35). The north revision's hold rests on its sign-off run,
       and the fast corner's extraction is not calibrated again. Timed with
       the fast corner alone (T1), sign-off's worst end reads the same
       +0.062 ns in the flow as with both corners loaded, so the flow's
       two-corner session is not the cause.
     - slack check of N29's timing run (fails) and of S25R, S25, S26R and S28 (pass)
   * - 51
     - The ECO buffered tied macro pins. Its jumper test, which guards
       against a met4 jumper hiding a driver's diffusion from sign-off's
       antenna check, also took tie nets, whose tie cells have no
       diffusion. In the north revision two ``addr1`` pins on u_ring0's
       north face, whose tie cells stand 87 um east, got buffers from their
       tie nets, and the project's macro tie check failed on the clean
       layout, and with it the faults check of release run S25.
     - high
     - A macro pin whose net a tie cell drives gets no jumper buffer (commit
       cb5ebc5). The base's layout is byte-identical, and the north
       revision's passes the macro tie check (N42).
     - macro tie check of S25's north layout (fails) and of N42 (passes),
       faults check of S25 (fails) and S28 (run record "Hold padding and
       the north floorplan check", section 5)

7 Release 1.3
=============

Release 1.3 is a functional change in the metal masks alone. Its changes,
and the findings that its layouts, checks and testbench raised, are given in
the following table. The testbench changes are listed against the locked
testbench, which stays as it is; they stand in ``eco/tb.patch``.

.. list-table:: Findings of release 1.3
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 52
     - When one printhead die fails, the press must print on with the other
       three, and the failed die must receive no dots while the drive block
       sees the same fire sequence. Release 1.2 has no way to do it.
     - high
     - BLANK in bit 24 of DIE0 to DIE3, copied at the job start; the read
       pipeline's blank flag is set for the die and its late lines set no
       UNDERRUN (interface description, section 7.6; RTL patch in
       ``eco/rtl.patch``).
     - overrun run's BLANK jobs: each die alone, dies 1 and 3, all four,
       compared word by word with the job without BLANK; broken copies
       blank_not_applied, underrun_not_masked, blank_at_once, blank_slower
   * - 53
     - Software cannot tell a metal revision from the base by reading the
       block.
     - medium
     - METAL_REV in bits 1:0 of ID, each bit from a tie cell in the layout
       (integration notes, section 8.1).
     - registers run (METAL_REV alone and in the whole ID), broken copies
       metal_rev_wrong, metal_rev_high
   * - 54
     - Only the spare reset flip-flop of group west_0 lies within 150 um of a
       shadow register, so four reset flip-flops for BLANK's shadow copy
       lengthen clock leaves.
     - medium
     - The shadow copy of BLANK has no reset: the fire sequencer reads it
       only during a job, which loads it first. It stands in plain spare
       scan flip-flops, two to a group.
     - equiv and rtl checks of S29 and S30, four-state reset check,
       reset_print and reset_fabric runs
   * - 55
     - An edit list that cleared each die's line_data where the blank
       flag's logic reads it also cleared the ring read of a blanked die,
       because synthesis shares that logic between the flag and
       ``read_valid`` (M3).
     - high
     - The blank of the current die is formed beside the flag's logic from
       its one-hot die selects and set at the flag's input.
     - equivalence of the placed netlist with M3's list (names the
       difference), C2 on M7's list (passes)
   * - 56
     - The router's antenna cure added diodes and load gates to the changed
       nets, which a change in the metal masks cannot have.
     - high
     - The change's route cures antennas with metal bridges alone, and the
       stage fails if the cell count changes.
     - route stage of M1 to M7; frozen check (no cell added) of S29 and S30
   * - 57
     - In the north revision, routed on met1 to met3, the changed nets kept 3
       spacing markers and 16 antenna violations; routed whole, one changed
       net shorted a held net's wire at a pin (M6).
     - medium
     - The north revision's changed nets also take met4; nets that only gain
       pins keep their wiring, and the router adds the branches (M7).
     - route stage of M7 for both revisions
   * - 58
     - The equivalence checker gave no answer within its budget on the
       placed netlist with the edit list, with free registers and with both
       resets named.
     - medium
     - Continuous integration judges the placed netlist with the edit list
       by the sign-off command's equiv check against the patched synthesis.
     - C2 (``eco-ci``); the tool notes, section 8
   * - 59
     - At the slow corner 159 pins of the base's changed nets and 151 of the
       north's exceed the 0.75 ns slew limit (worst 2.716 and 3.05 ns), and
       8 and 13 nets their capacitance limit; 25 and 31 clock pins of the
       new flip-flops' leaves exceed the 150 ps clock slew limit. Four of the
       change's taps are single-strength drivers 137 to 175 um from the
       nearest spare, beyond the load that meets 0.675 ns with any spare of
       release 1.2's grid.
     - high
     - None yet: another mapping of the taps, buffers from free spares on
       the long branches and BLANK flip-flops beside their clock leaves, or
       spares beside the fire sequencer's UNDERRUN logic, a change of the
       base layers. Listed open.
     - electrical and clocks checks of S29 and S30 (fail); ``make
       eco-reach`` (run record "Release 1.3: BLANK and METAL_REV in the
       metal masks", section 5.1)
   * - 60
     - In the north revision hrdata[1] misses the setup target (-0.214 ns
       in the flow, M7; -0.002 ns in sign-off, S30), where the spares chosen
       in the base lie farther from the north revision's register file; the
       scan input of ``u_cfg_cdc.cfg_ramp[21]`` misses hold by 0.002 ns.
     - high
     - None yet. Listed open.
     - slack and goals checks of S30 (fail)
   * - 61
     - Mutant 30 (the overrun drops the held strobe instead of the new one)
       survived, since the scoreboard took any skipped strobe.
     - medium
     - The testbench checks the skip order of section 7.4 in every run.
     - mutants check of S29 (caught); broken copies mutant30_hold_new,
       two_held
   * - 62
     - Mutant 11 (the map wait state passes through the launch state)
       survived, since the interface description gave no bound on a map
       access cut by ``prst_n``.
     - low
     - The bound that the design gives is stated, the fourth ``hclk`` edge
       after the assertion, and tested. The mutant ends on the fourth edge
       and survives, with that reason.
     - reset_print run, broken copy map_cut_late
   * - 63
     - Mutants 16 and 20 make a line count as complete one or two cycles
       early. Its words are still written before they are read.
     - low
     - None: only an exact lower bound on completion, the corner turn's
       internal schedule, would catch them, and no user needs it. Listed
       with that reason.
     - mutants check of S29 (survivors 16 and 20)
   * - 64
     - Testbench changes against the locked copy: the ID checks of the
       registers, reset_print and reset_fabric runs expect 0x50440101; the
       DIE readback checks include bit 24. No check is removed or loosened.
     - low
     - The model's ID value and DIE mask carry the change.
     - bench check of S29 and S30
   * - 65
     - The floorplan check counted every spare flip-flop on a chain as a
       fault, so a used spare could not join a chain.
     - low
     - A spare whose clock pin is on a tie counts as a spare, and a used one
       as a scan flip-flop of its domain. Release 1.2's layouts are
       unchanged (their digests match).
     - floorplan check of the patched layouts (``make -f tools/eco.mk
       eco-checks``)
   * - 66
     - ``make eco`` called the edit generator without the chain listing,
       so the change could not be rebuilt by make from a clean checkout.
     - medium
     - The call passes the base's chain listing; ``make eco`` writes an
       edit list equal to the committed one and repeats M7's layouts byte
       for byte.
     - ``make eco`` on the working tree (run record "Release 1.3: BLANK and
       METAL_REV in the metal masks", section 3)
   * - 67
     - The fire sequencer counted lines as sent in strobe order, from the
       strobe count less the largest stagger. After strobes skipped while
       strobe 0 waited for the fire side (STAGGER 3 on every die), or after
       die 0 (STAGGER 1, OFFSET 0) sent line 4 at strobe 5 with the fire side
       stopped right after it, batch 2 waited for the fire side although the
       places of its lines were free, against the interface description,
       section 7.5.
     - medium
     - Lines sent is the first line that some die has not sent or skipped,
       for each die with its own stagger, counting the dies done in the
       active strobe, the held strobe, skipped strobes and lines below 0.
       The interface description states the bound from a place becoming
       free to ``ct_ready``, eight ``pclk`` edges.
     - batch_rate run (ring_release, fails on the old sequencer); the bench's
       place model per die and its 64-cycle pause check, now applied with the
       fire side stalled too
   * - 68
     - An IDLE whose data phase ended on the first or second ``hclk`` edge
       after ``hresetn`` rose got a wait state, because ``hreadyout`` was
       held low from the release until the register file left reset,
       whether or not a transfer had been taken.
     - medium
     - ``hreadyout`` is held low only in the data phase of a transfer that
       the bus interface has taken, until the register file runs. The pin
       term is gone, and the cleared bus interface gives 1 during reset.
     - reset_fabric run (reset_idle, cases A and B at releases 1 to 9 ns
       after the edge, fails on the old register file); control group unit
       test
   * - 69
     - The two-cycle exception from ``hresetn`` to ``hreadyout`` (the fix of
       finding 24) rested on the claim that no data phase of the slave ends
       on the first edge after the release. An IDLE's data phase does, and
       the path across the die, 0.4 ns in one cycle, was left untimed.
     - high
     - The exception is removed. With finding 68's mend every path to
       ``hreadyout`` in functional operation starts at an ``hclk``
       flip-flop and is timed in one cycle (plan, sections 7.5 and 7.6).
     - sign-off slack and exceptions checks of the release runs; reset_fabric
       run
   * - 70
     - The link reset cleared both ends of each toggle pair asynchronously,
       through different branches, so a reset of one domain alone could
       pulse a pair's compare into logic that the reset left running: a job
       that no START asked for, a mixed configuration, a map word written
       with data that no access wrote, DONE and ``irq`` for a job that
       ``prst_n`` abandoned, a split configuration write, and a map access
       cut by ``prst_n`` ending with OKAY.
     - high
     - Every compare is taken into one register on the same link reset.
       The START's configuration and a map access's held data are taken
       two ``pclk`` edges before the request is confirmed, so a fabric
       reset that has cleared them also clears the confirmation (plan,
       section 7.5).
     - control group unit test: skew_start_idle, skew_start_edge,
       skew_map_idle, skew_event, skew_config_write and skew_map_cut, each
       holding one end of a pair over an edge (all fail on the old crossing).
       The sign-off bench may not reach inside the design, so these tests
       stand in the unit test.
   * - 71
     - DONE before BUSY's fall at a job's end rested on DONE's crossing path
       being less than 4 ns slower than BUSY's, which the 12.0 ns crossing
       bound does not ensure.
     - medium
     - BUSY is held until the job's DONE event is recorded and falls on the
       same ``hclk`` edge that sets DONE, whatever the crossing delays.
     - control group unit test (done_order, DONE's synchronizer held two
       edges late, fails on the old crossing); the bench reads STATUS at
       every ``hclk`` edge at each job end
   * - 72
     - The interface description left a reader to guess thirteen bounds and
       rules (the rated periods, CTRL's read value, wait states, event and
       job-end latencies, the map bound outside a job, the pause condition,
       the START to ``ct_ready`` latency, the 400-cycle ring rule, the cycle
       at which a strobe arrives and a die line starts, the job end, the
       configuration of a START cut by ``hresetn``), and stated that a flat
       tone keeps v / 255 over dead columns and from the first line.
     - low
     - Each point is stated with the repaired design's figure, checked
       against the RTL and measured on the bench; the density statements
       are limited to where they hold, with the reference model's figures.
     - documents only: the figures were measured by a bench monitor in a
       scratch copy, which is not committed, and checked by reading the RTL
       (run record "Release 1.3: repairs and a new layout of both
       revisions", section 4). The committed bench checks the 40-cycle
       map bound, the 4-edge bound on a map access cut
       by ``prst_n``, the 400-cycle ring rule, the 8-edge place bound, the
       64-cycle pause, DONE no later than BUSY's fall and a die line no
       earlier than its OFFSET; the event and job-end latencies, the START
       to ``ct_ready`` latency and a die line's exact first-word cycle rest
       on the scratch measurement and the reading of the RTL alone
   * - 73
     - The sign-off command's RTL check paired the elements of the one-bit
       unpacked array ``die_blank [4]`` in the opposite order to the
       netlist's and failed die_blank, cfg_blank and ``hrdata[24]`` on a
       correct netlist.
     - low
     - BLANK is a packed vector in the register file.
     - rtl check of the release runs
