..
   ============================================================================
   signoff_first.rst : first whole sign-off run and the npc.2 fix
   ============================================================================

===========================================
First whole sign-off run (S1) and ECO (S2)
===========================================

S1 is ``signoff run signoff/romansh_pdp.toml`` in full on the routed design
R1 (commit 76a83b2), in the three modes at ss_100C_1v60, tt_025C_1v80 and
ff_n40C_1v95. It took 46 minutes on ten cores. S2 is the same run after the ECO
described below.

1 Result of S1
==============

Every check passed but two. The failing lines of the report were these:

.. code-block:: text

   FAIL  drc      rule/npc.2 : 7 of 'npc.2 : min. npc spacing, should be
                  manually merged if less than : 0.27um' at (375.90, 1064.68),
                  (184.38, 1140.84), (365.32, 281.32) and 4 more
   ERROR record   runs/signoff.csv has no row for romansh_pdp

The main figures of S1 are given in the following table. Timing through the
SRAMs rests on their typical-only view with a 10% derate, so those paths are
estimates.

.. table:: Figures of S1

   ==================================== ==========================================
   Figure                               Value
   ==================================== ==========================================
   Setup slack, func, ss_100C_1v60      +0.949 ns
   Hold slack, func, ff_n40C_1v95       +0.081 ns
   Setup slack, shift and capture       +17.35 ns
   Static IR drop                       0.45% (8.1 mV)
   Power, workload run                  159.0 mW, 74.9 mW of it in the SRAMs
   Router violations, antenna           0, 0
   LVS                                  pass
   Cells placed, cell area              62,052, 707,423 um2
   Wire length, vias                    3.22 m, 559,378
   Mutants                              93.3% and 90.0% (bars 85% and 70%)
   Coverage                             99.6% of lines, 98.3% of branches
   ==================================== ==========================================

2 Diagnosis
===========

The seven npc.2 markers lie where a ``sky130_fd_sc_hd__and2_0`` abuts a
``sky130_fd_sc_hd__o21ai_0``, for example ``_042485_`` (and2_0, MX) beside
``_074020_`` (o21ai_0, R180) at x 375.82 um. The two cells' nitride poly cut
shapes then stand closer than 0.27 um. The router's checker does not know the
rule, so only the kit's deck sees it. The finished design held 13 such pairs.

The record error comes from the run table of the sign-off command, which needs
a run with ``--record``.

3 Fix
=====

The ECO stage finds each and2_0 that abuts an o21ai_0, frees it alone, gives it
a site of padding on each side and legalizes it again, with every other cell
locked. The nets of the moved cells are routed again incrementally. On R1 it
moved the 13 cells, changed 219 cells in all with the repair that the stage
runs anyway, and routed 429 nets again with no router, antenna or wiring
violation and no timing violation. The finished design then holds no such
pair. S2 runs the whole sign-off with ``--record`` on that design.

4 Second and third runs
=======================

S2 (commit 01932e6, the 13-cell ECO) left three npc.2 markers, each where an
and2_0 abuts an a21boi cell:

.. code-block:: text

   FAIL  drc   rule/npc.2: 3 of 'npc.2 : min. npc spacing ...' at (348.76, 836.25),
               (147.28, 980.71), (208.00, 841.69)
               _067327_ a21boi_0 | _068172_ and2_0,  _067834_ a21boi_2 | _068176_ and2_0

The same shape of the and2_0 meets other neighbours, so the ECO now pads every
and2_0 that abuts a logic cell (116 cells), keeps the repair it runs from
choosing and2_0, and fails if one still abuts. It changed 320 cells and routed
721 nets again, with no router, antenna, wiring or timing violation. S2 also
judged the static drop from feed points of an earlier outline, which the
configuration now takes from the power grid stage.

S3 (commit edfa234) is the whole run with ``--record`` on that design. It ends
``SIGNOFF PASS romansh_pdp: 30 passed; not applicable: frozen, levels, faults,
record``. Its figures are given in the following table, and its verdict lines
are kept in ``signoff/reports/romansh_pdp_s3.txt``.

.. table:: Figures of S3

   ==================================== ==========================================
   Figure                               Value
   ==================================== ==========================================
   Setup slack, func, ss/tt/ff          +0.948 / +3.762 / +4.475 ns
   Hold slack, func, ss/tt/ff           +0.361 / +0.177 / +0.081 ns
   Setup slack, shift and capture       +17.34 / +18.12 / +18.40 ns
   Hold slack, shift and capture        as func
   Clock skew, latency, port skew       0.486 ns, 4.41 ns, 0.213 ns
   Clock slew at typical                121.6 ps
   Static IR drop                       0.45% (8.1 mV)
   Power, workload run                  159.0 mW, 74.9 mW of it in the SRAMs
   DRC, router violations, antenna      0, 0, 0
   LVS                                  pass
   Cells placed, cell area              62,277, 708,283 um2
   Wire length, vias                    3.22 m, 561,176
   ==================================== ==========================================

The SRAM paths are estimates, since their view is typical only.
