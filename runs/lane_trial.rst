.. ============================================================================
.. lane_trial.rst : halftone lane synthesized and timed alone
.. ============================================================================

===========================
Halftone lane timing trial
===========================

Run: ``make -f tools/lane_trial.mk`` from the repository root, at commit
eec99bf. Outputs are written to ``build/lane``.

1 Purpose
=========

The error-diffusion loop of ``pdp_ht_lane`` sets the print clock. The plan
(section 2) gives it a data-path budget of 10.0 ns at the slow corner, and the
design review (finding 8) asks for at least 1.0 ns of setup slack on the loop
before the rest of the RTL is written. The lane is synthesized alone against
``constraints/pdp_ht_lane.sdc`` (12.0 ns, 0.36 ns setup uncertainty, 5% early
and late derate on cells and nets), every flip-flop is replaced by its scan
twin with scan data and enable tied low, and OpenROAD times the result at
ss_100C_1v60 after a trial placement with wire estimates on met2 and met3.
The run fails when the loop slack is below 1.0 ns.

2 Result
========

The figures of the run are given in the following table.

.. table:: Lane alone, ss_100C_1v60, scan flip-flops

   ============================== ================================================
   Figure                         Value
   ============================== ================================================
   Cells                          1,165 (145 scan flip-flops, 1 clock gate)
   Full adder cells               113 (80 fa_1, 33 fa_2)
   Area, placed with scan cells   11,312 um2
   Loop setup slack               1.861 ns (required 1.000 ns)
   Worst setup slack              1.241 ns, ``cfg_threshold[2]`` to ``loop_compare[12]``
   Worst hold slack               0.923 ns (ideal clock)
   Latency                        2 steps from the input step to ``out_error``
   ============================== ================================================

The worst loop path starts and ends at the error register. Its main lines from
``build/lane/timing_loop.rpt`` are as follows::

   0.000 ^ out_error[1]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
   1.036 ^ out_error[1]$_DFFE_PP_/Q (sky130_fd_sc_hd__sdfxtp_1)
   1.383 v _1141_/Y (sky130_fd_sc_hd__nand2_1)
   2.452 v _1143_/COUT (sky130_fd_sc_hd__fa_1)
   3.349 v _1372_/COUT (sky130_fd_sc_hd__fa_2)
   4.508 v _1388_/SUM (sky130_fd_sc_hd__fa_1)
   5.306 v _1389_/COUT (sky130_fd_sc_hd__fa_2)
   ...    carry network, 10 gates
   8.511 v _1846_/Y (sky130_fd_sc_hd__nand2_1)
   8.992 v _1848_/X (sky130_fd_sc_hd__o21a_2)
   9.277 v out_error[2]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
  11.640   clock edge less uncertainty
 -0.505    library setup time
   1.861   slack (MET)

The data path is 9.28 ns with the derate, inside the 10.0 ns budget. The four
full adders take 3.9 ns of it, the carry network and the clamp and select about
4.0 ns.

3 Structure
===========

Pixel, row error, dither, threshold, the dot value of 255 and the sign
correction of the partial products are folded in stage 1 into three 16-bit
terms: one for dot 0, one for dot 1 and one for the compare. The loop holds the
four AND rows of the 4-bit weight times the 9-bit error, with the sign bits
inverted, reduced to two rows by two carry-save levels. One more carry-save
level adds each of the three terms, and three 16-bit Kogge-Stone adders give
the two candidate sums and the compare sign. Each candidate is clamped to
-256 to 255, and the sign selects one. The weight is zeroed in stage 1 for
column 0, which stands for e[-1] = 0 at no cost in the loop.

Synthesis trades spare time for area, so the synthesis script raises the setup
uncertainty to 1.86 ns (1.5 ns over the specification's) while the timing run
keeps 0.36 ns. Without this margin the loop was built just fast enough for
12.0 ns and lost its slack after placement.

4 Attempts
==========

Each attempt used the same lane RTL and timing script, unless the table says
otherwise. The attempts and their figures are listed in the following table.

.. table:: Attempts

   === ======================================================== ========= ========== ========
   #   Change                                                   Cells     Loop slack Result
   === ======================================================== ========= ========== ========
   1   Hand-written loop, synthesis at 0.36 ns, all data        1,576     0.377 ns   fail
       inputs at 6.0 ns
   2   As 1, data inputs at 2.0 ns                              1,040     0.025 ns   fail
   3   Loop written with ``*`` and ``+``, synthesis margin      1,222     1.784 ns   pass
       1.86 ns
   4   Hand-written loop, synthesis margin 1.86 ns (this run)   1,165     1.861 ns   pass
   5   As 4, with the dead-column compare term and the          1,286     1.736 ns   pass
       rounding constant of the third review (run L2)
   === ======================================================== ========= ========== ========

Attempt 5 (run L2, commit 3f89800, ``make lane-trial``) adds the dead flag and
a 16-bit select of the compare term in stage 1, outside the loop. The loop
lost 0.125 ns to placement spread, and the longest path of synthesis's own
estimate now ends in stage 1, at ``loop_compare``.

Attempt 1 also missed on stage 1 (-0.492 ns from ``cfg_threshold[0]``), because
configuration and pixel inputs were given half a period. They come from
registers, so the constraints give them 2.0 ns. In attempts 1 and 2 synthesis
rebuilt part of the carry network as a chain of full-adder or maj3 carries
(four fa carries in a row in attempt 2), and the loop's data path reached 10.75
and 11.12 ns. Attempts 3 and 4 differ by less than the spread that small
changes of the text or constraints give, so the margin, not the way the adders
are written, decides the result. The hand-written form is kept because the
layout flow cannot undo its depth.

5 Unit test
===========

``make -f tools/lane_trial.mk test`` runs ``tests/unit/pdp_ht_lane_tb.sv`` in
Verilator and in the simulator. It drives ten lines in three jobs with random
pauses of the step, idle steps and back-to-back lines, and compares every dot,
error, column and output step with the equations of the interface
specification (sections 6.2 and 6.3). It also checks that no output moves
without a step, and that some errors reach the clamp. Both simulators pass
49,280 results with a latency of 2 steps. The scan netlist passed the same test
in Verilator, with the lane parameter at 0.

The test was seen to fail on two altered copies of the lane in
``build/lane/mutant``, which were not kept: W_S taken from bits 7:4 of the
weights (first mismatch at column 0 of the second line), and the p[4928] = 0
mask removed (first mismatch at column 4927 of the first line). Both simulators
exited with an error on each. The slack check was seen to fail with
``LOOP_SLACK=2.0`` and on attempt 2.

6 Not checked
=============

The clock is ideal and the wires are estimates from a trial placement of the
lane alone, so clock skew, routing detours and the lane's place in the south
band are not covered. Hold is checked only at the slow corner. The top-level
synthesis must keep the same margin on this loop, or it will again build the
loop just fast enough for 12.0 ns.
