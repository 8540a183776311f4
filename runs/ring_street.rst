..
   ============================================================================
   ring_street.rst : ring-street congestion and the first routed design
   ============================================================================

=============================================
Ring-street congestion and first routing (R1)
=============================================

Runs: ``make flow-final`` in ``build/flow/base``. The failing run C1 used
commit 5d3ff90's flow with the 60 um street of the plan. The routed run R1 is
commit 76a83b2. Figures are the flow's own at ss_100C_1v60 and ff_n40C_1v95
with extracted parasitics after routing, and estimates before it.

1 Failure
=========

The clock tree of C1 met timing (setup +0.77 ns slow, hold +0.10 ns fast), but
global routing stopped on congestion:

.. code-block:: text

   total overflow 38,069 (10,373 with no capacity held back)
   hot spot 271 to 314% at (1090, 1132) um, ring street at the west channel
   1,115 nets across the street box x 600 to 1,856, y 959 to 1,132 um
   574 tracks found there

2 Diagnosis
===========

The congestion map, a picture of where each unit's cells were placed and the
nets crossing cut lines through the street were read. The corner turn's
staging flip-flops (5,120, about 28% of the logic) were spread over the north
band, the east channel and the street, and the drain channels, write queues
and read capture sat in the street with them. At each cut line 290 to 340 nets
ran along the street, which has about 185 horizontal tracks after the capacity
held back by the router. A wider street alone was filled again by the placer.

3 Fix
=====

The ring street is 120 um (121.66 um as built), and the south band becomes
152.98 um. During global placement only, the street is limited to 25% cell
density and each channel to 15%, and a soft blockage covers the north band
east of the middle column. These keep-outs are removed afterwards, so repair
and legalization can still place buffers there. The placer targets 0.55
density and a routing congestion of 0.85, and global routing holds back 0.10 of
met3 in place of 0.20. Per-macro fences were tried and dropped, because the
placer's regions shut all other cells out of them.

.. table:: Runs that decided the fix (overflow at legal placement unless noted)

   ======= ================================================ ============ ===========================
   Run     Change                                           Overflow     Result
   ======= ================================================ ============ ===========================
   C1      street 60 um                                     33,949       global route fails
   E1      street 120 um only                               21,855       street filled again
   E2      and keep-outs                                    3,784        large gain
   E3, E5  per-macro fences                                 85,775 7,692 dropped
   E15     north band open over two columns                 1,410        routed, 0 DRC
   E17     routing target 0.85                              843          routed, 0 DRC
   E26     channels 70 um                                   1,146 (CTS)  no gain, channels stay 60
   R1      street 120, density 0.55, met3 0.10              91           adopted
   ======= ================================================ ============ ===========================

4 Result
========

R1 routes with no router violation, no antenna violation and no wiring fault,
twice with byte-identical final DEFs. Its figures are given in the following
table.

.. table:: Routed design R1

   ================================== ==================================================
   Figure                             Value
   ================================== ==================================================
   Global-route overflow              223 tracks on 199 edges, over the held-back
                                      capacity only, 0 above the raw capacity
   Detailed-route violations          0
   Antenna violations                 0
   Setup, func, slow corner           +0.849 ns, TNS 0
   Hold, slow and fast corners        +0.346 ns, +0.089 ns
   Setup, shift and capture           +17.28 ns, +18.39 ns
   Cell area, taps and repair         734,927 um2
   Utilization, plan's definition     42.62% routed, 39.47% placed
   ================================== ==================================================

The SRAM paths rest on the typical-only view with a 10% derate and are
estimates.

5 Open
======

The routing overflow is not zero, though every edge still has free tracks, and
it varies strongly with the placement seed (1,151 to 1,235 after the clock tree
at seeds 2 and 3). The queue and port registers of ``u_ring1`` sit in the north
band above it, and those of ``u_ring2`` further west, which uses street
tracks. The north revision's strip takes the north band, which now holds about
107,000 um2 of base logic. The north revision was not run.
