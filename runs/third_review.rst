..
   ============================================================================
   third_review.rst : third review's RTL, frozen outline and north revision
   ============================================================================

===========================================================
Third review, frozen outline and north revision (R2 to S10)
===========================================================

Runs: ``make flow-final FLOW_THREADS=8`` for the base, the north revision's
flow with 6 threads, ``make pins``, and the sign-off command on each. Flow
figures are the flow's own at ss_100C_1v60 and ff_n40C_1v95 with extracted
parasitics, and sign-off figures are the command's. SRAM paths rest on the
typical-only view with a 10% derate and are estimates.

1 RTL change
============

The third review (design review, section 4) changed the error store's
rounding, the AHB slave's reset and the dead-column handling of the lanes.
The testbench ran each case on the design before and after the change, with
the results in the following table.

.. table:: Directed cases before and after the RTL change

   ====================================== ======================== ======================
   Case (testbench run)                   Before                   After
   ====================================== ======================== ======================
   Light and dark tones (tone_ramp)       tones 1 to 6 and 250 to  tones 2 to 253 within
                                          254 print none of their  2% of their density,
                                          minority density         tone 1 at 0.65 of it
   Access on the first edge after reset   ID read returns 0        ID read returns the ID
   (reset_fabric)
   Dead columns, 8-bit dither (basic)     804 dots on dead columns 0
   Late underrun (job_rules)              pass                     pass
   Pause after a batch's first beat       pass                     pass
   (gaps)
   ====================================== ======================== ======================

The lane alone (run L2, run record "Halftone lane timing trial") grew from 1,165 to 1,286 cells
and kept 1.736 ns of slack on the loop.

2 Utilization over the bar
==========================

Run R2 (commit b483b1e) routed the new RTL on the outline that the floorplan
script sized from the netlist. It met timing, but the cell area had grown
with the RTL, and the floorplan check failed:

.. code-block:: text

   utilization 43.57% ... target 42% when routed
   check utilization: FAIL, 43.57% placed, at most 43%

The outline is therefore frozen at the routed cell area of R2 (plan, section
10.2), and ``CORE_FROZEN`` holds the core at 2,643.85 x 1,652.41 um before
snapping.

The whole sign-off of the new RTL before R2 (S4, commit bed943d) failed on two
checks of the project's own making. The committed feed points were those of the
old outline, and the bench had 16 runs, over the sign-off command's 12. The
feed points were written again from the power grid stage, and the four new
cases run inside the existing runs basic, tone_ramp, gaps and job_rules
(commit b483b1e).

3 North revision, first attempt
===============================

Run N1 (commit b483b1e) cut the strip from R2's stitched placement and placed
and routed again. The whole sign-off of N1 failed on two checks:

.. code-block:: text

   FAIL  placement    cell at (16.1, 1564) is 21.62 um from a tap
   FAIL  frozen       logic: 10,147 changes

The cut kept the old taps below the strip line, but the new top row needs the
taps of a boundary row. The north stage now removes every tap and inserts them
again. The frozen table allows sizes, buffers, inverter pairs, clones and pin
swaps only. The router's setup repair rebuilds cones of logic on its own
(1,293 rebuilt cells in R2's final netlist, 3,914 in N1's), so both revisions
differed from their common placement by different rebuilt logic. Every repair
of both revisions now keeps the synthesized logic, which the tool notes
describe. N1 also ran at 49.79% routed and 69.76% in the west column, over the
check's 49% and 68%, on the outline of R2. The whole sign-off of R2 (S5) was
stopped before its end by a restart of the machine, and was not run again on
4 Frozen outline
================

Run R3 is the base on the frozen outline with the logic kept (commit de4d079).
Run N2 is the north revision from R3's stitched placement with the same
scripts. N2 ended its single ECO round with one slew violation:

.. code-block:: text

   eco: 0 setup ends, 0 hold ends, 1 slew, 0 capacitance, 0 fanout violations
   u_map.u_macro/din0[7]                   0.75    0.86   -0.11 (VIOLATED)

The net had a buf_2 from the first round's repair and a 0.07 pF detour. The
ECO stage now repeats repair and routing while violations are left, up to
three rounds, and run N3 (commit a325e1a) cleared it in the second round. The
stage scripts of a325e1a also call the router's own commands through the tool
file, and a base run with them gave byte-identical databases up to the
stitched placement, which were compared. The later stages were not
compared, since the next change followed before that run ended.

5 Sign-off failures on the frozen outline
=========================================

The whole sign-off of R3 (S6, commit 854158f) passed every check but one:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
     fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew15511/A 0.8012 ns (at most 0.75)

The ECO stage was given a design slew limit of 0.675 ns, 10% under the
constraints' (R4 and N4, commit f7dfc66), but sign-off (S7, stopped after the
same failure at 0.8042 ns) still found the pin. The net is constant. A single
tie cell, placed at (1,896, 568) um, fed the D pins of the five reset
synchronizers near (200, 340) um through four buf_2 over 1,700 um, and the
flow's timer gives a constant net no slew, so no repair saw it. Every tied pin
now gets a tie cell of its own beside it after global placement (134 ties, R5
and N5, commit 369122b).

The whole sign-off of R5 (S8) then passed the electrical check and failed on
one antenna:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
     fail nets: 1 nets break an antenna rule: net9453 on met4 at u_err1.u_macro/addr0[0]
     (ratio 1849.87, at most 400.00)

The route leaves the SRAM pin on met3 and climbs to a 69 um met4 jumper on its
way to the driver. Sign-off credits the driver's diffusion to a met4 pin only
along wiring below met4, so it counts the jumper with no diode. The router's
own check credits the driver and required 2,778, so its repair left the net
alone, and a repair with a 40% margin on R5 did not touch it either. The ECO
stage now finds each macro input pin whose wiring below met4 reaches no cell
but climbs to more than 5 um of met4, and buffers it beside the pin. That test
is stricter than sign-off's: on R5 it named 16 pins in the base and 18 in the
north revision, against the one that sign-off found. S8 was stopped after the
failure, so its DRC, LVS, power and simulation checks were not read on R5.

6 Result
========

Runs R6 and N6 (commit a312686) buffered 18 SRAM pins in the base and 19 in
the north revision, and no pin was left after the first round. The whole
sign-off passed for both, S9 for the base and S10 for the north revision,
with the figures in the following table. ``make pins`` passed on the same
layouts, and so did the project's own checks (scan shift through all eight
chains, four-state reset, macro ties, floorplan).

.. table:: Sign-off runs S9 and S10, commit a312686

   ================================== ===================== =====================
   Figure                             Base (S9)             North (S10)
   ================================== ===================== =====================
   Verdict                            SIGNOFF PASS          SIGNOFF PASS
   Die                                2,664.32 x 1,675.52   2,664.32 x 1,588.48
   Setup, func, ss_100C_1v60          +0.679 ns             +0.499 ns
   Hold, worst corner                 +0.100 ns             +0.082 ns
   Setup, shift and capture           +15.83 ns             +15.58 ns
   Port skew                          0.271 ns              0.229 ns
   Static IR drop                     0.47% (8.5 mV)        0.48% (8.6 mV)
   Power, workload                    165.6 mW              164.9 mW
   Placed cell area, no taps          739,170 um2           734,874 um2
   Utilization, plan's definition     42.40% (R6)           48.01% (N6)
   West column density                56.21% (R6)           67.53% (N6)
   Global-route overflow              2,176 tracks (R6)     2,437 tracks (N6)
   DRC, LVS                           0, clean              0, clean
   Frozen logic, pins, pin order      n/a                   pass
   ================================== ===================== =====================

The worst setup path of both starts at the print-domain reset synchronizer
(``u_prst_sync.stage2``). The utilization, density and overflow rows are the
flow's own figures for the same layouts.

7 Open
======

Global-route overflow over the capacity that the router holds back rose from
223 tracks (R1) to about 2,200 to 2,400. No edge is over its raw capacity and
detailed routing is clean, so it is left. The buffers at macro pins rest on a
test that only approximates sign-off's antenna check from above.

The mutant check of S9 and S10 passed its bars (28 of 30, 18 of 20 control
mutants) with four survivors, which no test yet catches: a constant bit of
the AHB slave's ERROR response state, the group compare of the corner turn's
queue, the write end in the error store's pending data, and the lane step in
the ingress pop. The crossing check lists the reset inputs ``prst_n`` and
``hresetn`` with their reasons and does not verify them.
