..
   ============================================================================
   closure.rst : routing margin, fabric reset constraints and path groups
   ============================================================================

==============================================================
Routing margin, fabric reset and path groups (R7 to S12)
==============================================================

Runs: ``make flow-final FLOW_THREADS=8`` for the base, the north revision's
flow with 6 threads, and the sign-off command on each. The layouts of R6 and
N6 were rebuilt at commit a5e098c, whose layout files equal those of a312686,
and gave the same overflow, 2,176 and 2,437 tracks. Overflow is the router's
count over the capacity that it holds back (``ROUTE_ADJUSTMENT``: met1 45%,
met2 35%, met3 and met4 10%), at the global route after the repairs of the
routing stage. ``make congestion`` splits it by region of the floorplan
(``flow/congestion.py``), and a region called SRAM pin faces is the ring of
20 um around each SRAM.

1 Routing margin
================

1.1 Where the overflow lay
--------------------------

Overflow by layer is given in the following table, from the router's final
congestion report of each run.

.. table:: Overflow by layer, tracks

   ======= ======== ======== ======== ========
   Layer   R6       N6       R8       N9
   ======= ======== ======== ======== ========
   met1    1,534    1,457    77       2,194
   met2    190      339      178      178
   met3    440      628      32       793
   met4    12       13       4        15
   Total   2,176    2,437    291      3,180
   ======= ======== ======== ======== ========

Overflow by region is given in the following table, as horizontal and
vertical tracks. The report gives no layer for a gcell edge, so the split is
by direction: met1 and met3 run horizontally, met2 and met4 vertically.

.. table:: Overflow by region, horizontal / vertical tracks

   ================ ============ ============ ============ ============
   Region           R6           N6           R8           N9
   ================ ============ ============ ============ ============
   South band       1,648 / 33   1,393 / 24   58 / 3       1,370 / 28
   West column      4 / 95       5 / 48       1 / 46       7 / 82
   East column      0 / 0        0 / 9        0 / 19       0 / 7
   Ring street      2 / 0        301 / 0      9 / 0        929 / 0
   Channels         0 / 0        0 / 45       0 / 0        0 / 0
   SRAM pin faces   320 / 74     386 / 218    41 / 114     681 / 75
   Over SRAMs       0 / 0        0 / 8        0 / 0        0 / 1
   ================ ============ ============ ============ ============

In R6, 76% of the overflow lay in the south band, and most of that in its
corner under the west half of ``u_map``, the westmost bottom SRAM, between
x = 467 and 760 um (``doc/congestion_base_r6.png``). The corner held the
arithmetic of lanes 2 and 3 (``nand2``, ``xnor2``, ``fa``, ``maj3``) at a
placed density of only 28%, because the placer had already swollen the cells
there. Of the nets on its overflowing edges, 75% were local (under 150 um),
and the rest were the wires that run between the west column and the rest of
the band. Those must turn this corner, because the SRAMs block met1, met2 and
nearly all of met3, and ``u_map`` drops its 65 bottom-edge pins into the same
rows. The ring street and the channels were clear in the base. The north revision added overflow in
the street, which takes the corner-turn staging once the strip is ceded, and
at the SRAM pin faces.

The overflow of the base rose in three steps, as the run table shows: from 223
(R1) to 1,036 (R2) with the third review's RTL, which grew each lane by 121
cells and took the dead flag through the skew FIFO; to 2,310 (R3) with the
frozen outline and repairs that keep the synthesized logic; and to 2,176 (R5)
with a tie cell for each tied pin, which changed little. In R6 the legal
placement alone overflowed by 1,017 tracks with the clock nets left out, and
the clock tree stage then doubled it to 2,082 at the first global route. That
stage inserts 2,161 design-rule buffers and then removes 3,078 and inserts
3,818 in timing repair, since the repair may only buffer and size. The
settings of R1 and R3 were not rebuilt to measure each step alone.

1.2 Attempts
------------

Each attempt was judged at global route, first on the legal placement with
the clock nets left out (a route of about 10 s), then after the clock tree.
The placement figures, and the clock-tree figures of the P runs, come from
trial runs on the constraints of R6. The other figures come from whole flow
runs on the constraints of section 2, where the clock-tree figure is the
routing stage's first global route. The attempts and the diagnostic runs that
decided them are given in the following table. The layer adjustments stayed
as they are.

.. table:: Attempts on the routing margin

   ======= ================================================= ============= ============= ==============
   Run     Change against R6                                 Placement     Clock tree    Routed (after
                                                             (no clocks)                 repair)
   ======= ================================================= ============= ============= ==============
   R6      none                                              1,017         2,082         2,176
   P3      routability target 0.70 instead of 0.85           1,815         not run       not run
   R7      30% ceiling under ``u_map``'s west 300 um         283           542           519
   P4      R7 and a 30% ceiling in 20 um round every SRAM    458           932           not run
   P5      R7 at 20% or over 450 um                          2,030 / 753   not run       not run
   P6      R7 and a 40 um strip along ``u_map``'s west edge  706           1,596         not run
   R8      ceiling widened 150 um into the west column       173           307           291
   P7      R8 at placement density 0.50 or 0.60              1,593 / 136   3,071 / 500   not run
   N7      north revision with R8's ceiling                  not run       3,055         3,054
   N8      north revision with R7's ceiling                  not run       4,506         4,499
   N9      north revision with no ceiling (taken)            not run       3,253         3,180
   ======= ================================================= ============= ============= ==============

A lower routability target swelled cells over the whole band and made it
worse. A stronger or wider ceiling moved the lanes into the ring street, which
then overflowed (P5). Ceilings at every SRAM face, or along the west edge of
``u_map``, did the same to the street and the channels (P4, P6). Widening the
ceiling into the west column's bottom rows (R8) took the turn itself out of
the crowded rows, and the base ended with 291 tracks, 13% of R6. The
constraints of section 2 changed the timing-driven placement too, so N9 is not
N6 with the ceiling removed.

1.3 Result and limit
--------------------

The base overflows by 291 tracks, 87% fewer than R6, with no edge over its raw
capacity and detailed routing clean. It does not reach zero. The rest lies at
the SRAM pin faces along the west column (114 vertical) and at the corner's
edges.

The north revision keeps no ceiling (N9) and overflows by 3,180, more than
N6's 2,437. With the base's ceiling (N7) it overflowed by 3,054, but its west
column was placed to 69.46%, over the floorplan check's 68%, and with R7's
narrower ceiling (N8) by 4,499. The north places the same logic in 5% less
core, and the north band that holds the corner-turn staging in the base is
gone, so the staging goes to the ring street (929) and the south band stays as
crowded as in N6 (1,370). The constraints of section 2 and the base's new
stitched netlist moved its placement as well, which is why N9 differs from N6
by more than any setting explains.

What limits both is the outline. The die-area goal holds the base at its
frozen die, nine SRAMs block met1 to met3 over 2.6 of its 4.5 mm2, and
signals may use met1 to met4 only. Zero overflow at the flow's adjustments was
not reached in either revision after three attempts each, and this stays open.

2 Fabric reset constraints
==========================

Up to R6 the constraints bounded every path from ``hresetn`` by an unclocked
11.0 ns, the ``hclk`` period less the AHB input budget, and declared its hold
checks false. The bus interface flip-flops (``data_valid``, ``data_write``,
``data_word``, ``resp_state``) take ``hresetn`` without a synchronizer, so
their recovery and removal against ``hclk`` were not timed. From R7 on,
``hresetn`` is an ``hclk`` input with the AHB input budget, at most 9.0 ns and
at least 0 ns after the edge (0.4 of the period in the test modes). Its paths
to the two synchronizers that take it keep a one-period bound without a
removal check, and its path to ``hreadyout`` has two cycles. The plan gives
every exception, the endpoints that it covers and the proofs of the three
that lie inside ``hclk`` (section 7.6). The sign-off command's sdc check then
asked for a port budget of ``hresetn``, which the shared sign-off settings now
give.

The flow's timer, at ss_100C_1v60 with extracted parasitics, gives the
recovery of the bus interface flip-flops from ``hresetn`` +4.893 ns in R8 and
+5.839 ns in N9 (section 3). In ``func``, the endpoints of each path from a
reset port are given in the following table, from a report of every path from
the port on R8, with the hold exception left out for the ``prst_n`` rows.

.. table:: Endpoints of the reset ports in func (R8)

   ============ ========================================================= =========
   Port         Endpoints                                                 Count
   ============ ========================================================= =========
   ``prst_n``   reset pins of ``u_prst_sync`` and of the print-reset      4
                synchronizer of the crossing, both stages
   ``prst_n``   ``prst_n`` input of the scan bypass mux of each, held     2
                unselected by case analysis
   ``hresetn``  reset pins of the bus interface flip-flops (recovery      15
                and removal timed)
   ``hresetn``  reset pins of ``u_hrst_sync`` and of the fabric-reset     4
                synchronizer, both stages (bounded, no removal check)
   ``hresetn``  ``hreadyout`` (two cycles)                                1
   ============ ========================================================= =========

The six ``prst_n`` endpoints are the six that the sign-off command counts for
its bound and its hold false path in ``func``. None is a flip-flop that takes
the reset without a synchronizer.

3 Worst paths by group
======================

``make flow-final`` now ends with ``flow/path_groups.tcl``, which times the
finished layout at ss_100C_1v60 in ``func`` with the slow extracted
parasitics and reports the worst setup path of each group. The results for
both revisions are given in the following table. Figures through a macro rest
on the typical-only SRAM view with a 10% derate and are estimates.

.. table:: Worst setup slack by path group, ss_100C_1v60, func (ns)

   =========================== ======== ======== ============================================
   Group                       R8       N9       Worst path in R8
   =========================== ======== ======== ============================================
   Port inputs                 +6.587   +7.021   ``hwdata[21]`` to ``u_ahb_regs.die_start_addr``
   Port outputs                +2.871   +3.381   ``u_ahb_regs.data_word`` to ``hrdata[14]``
   Lane loop                   +0.685   +0.238   ``take_column`` to ``loop_compare`` (lane 4)
   Into the ring macros        +8.290   +8.471   ``u_ring.ring_sram_req`` to ``csb0``
   Ring macro reads            +3.746   +3.597   ``u_ring0.u_macro/dout0`` to ``rdata``
   Error store macro reads     +3.716   +4.053   ``u_err0.u_macro/dout0`` to ``rdata``
   Map macro reads             +2.975   +1.995   ``u_map.u_macro/dout0`` to ``rdata``
   Reset tree, synchronizers   +1.562   +1.373   ``u_prst_sync.stage2`` to ``RESET_B`` (recovery)
   Reset tree, ``hresetn``     +4.893   +5.839   ``hresetn`` to ``resp_state`` (recovery)
   Reset tree, ``prst_n``      +8.811   +8.420   ``prst_n`` to the print-reset synchronizer
   Crossings, pclk to hclk     +9.973   +9.903   ``map_rdata_hold`` to ``host_map_rdata``
   Crossings, hclk to pclk     +7.017   +8.659   ``hresetn`` to the fabric-reset synchronizer
   =========================== ======== ======== ============================================

In S9 and S10 the worst setup path of both revisions was the recovery from
``u_prst_sync.stage2``. On the new layouts the lane loop binds both revisions
in the flow's timer, the compensation binds both in the sign-off command
(section 5), and the reset tree keeps more than 1.3 ns in either. The reset tree is a
chain rather than a balanced tree: the sign-off command's worst recovery path
of the base (run S11) passes 20 buffers placed by the design-rule and timing
repairs between the synchronizer and a ring controller flip-flop.

.. code-block:: text

   Startpoint: u_prst_sync.stage2$_DFF_PN0_
   Endpoint: u_ring.ring_sram_req[2]$_DFF_PP0_
             (recovery check against rising-edge clock pclk)
     5.4981 ^ u_prst_sync.stage2$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
    14.7266 ^ u_ring.ring_sram_req[2]$_DFF_PP0_/RESET_B (sky130_fd_sc_hd__sdfrtp_1)
    16.4456   data required time
     1.7190   slack (MET)

The reset tree does not bind the north revision's margin, so the layout was
not changed for it. The lane loop of N9 keeps +0.238 ns in the flow's timer.

4 Verification items
====================

The testbench work of this round is recorded in the run record "Surviving
mutants, requests that meet and the second simulator" (runs V1 and V2). No surviving mutant was killed. Mutants 10 (the ERROR state
of the AHB slave) and 20 (the group compare of the corner turn) change only
latencies that the interface description does not bound, so no test written
from it can tell them apart. Mutants 90 (the write end in the error store's
pending data) and 102 (the step in the ingress pop) are equivalent at the
ports, by reasoning checked against counters in the twelve runs, not by a
tool proof. The testbench now drives a clearing write to DONE in every cycle
across a job's end (the event wins) and START passes cut by ``prst_n`` and by
``hresetn`` with an access in the first cycle after release, each seen to
fail on a broken copy of the design. The bench and the unit tests run in the
team's simulator as well as in Verilator, and all pass in both.

A START pass cut by ``hresetn`` can leave the job not started. A hub that
offered the job's first beat at once holds it, as the valid/ready rule
requires, and the next job then takes it as its column 0. The interface
description now says that the hub offers the first beat of a job once BUSY
reads 1 (section 5.1). The RTL did not change.

5 Sign-off
==========

S11 is the whole sign-off of R8, on the scripts and constraints of the
release. It failed on the sdc check alone: the constraints give ``hresetn``
an input delay, and the settings had no port budget for it.

.. code-block:: text

   FAIL  sdc          27 of 30 items passed, 1761 s
     fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 9] ns against the mean clock arrival at ss_100C_1v60)

The shared settings now give ``hresetn`` the AHB input budget (commit
d461416), and S11R, the command with ``--only lock,sdc,bench,mutants,coverage,gatesim``
on the final testbench, passed all six. S12 is the whole sign-off of N9 with
both. The figures of both revisions are given in the following table.

.. table:: Sign-off runs S11 (with S11R) and S12

   ================================== ===================== =====================
   Figure                             Base (S11)            North (S12)
   ================================== ===================== =====================
   Verdict                            FAIL (sdc), then      SIGNOFF PASS
                                      S11R PASS
   Setup, func, ss_100C_1v60          +0.727 ns             +0.346 ns
   Hold, worst corner                 +0.090 ns             +0.090 ns
   Recovery, func, ss_100C_1v60       +1.719 ns             +1.515 ns
   Removal, func, ff_n40C_1v95        +0.118 ns             +0.202 ns
   Setup, shift and capture           +14.44 ns             +15.35 ns
   Port skew                          0.297 ns              0.101 ns
   Static IR drop                     0.45% (8.0 mV)        0.49% (8.9 mV)
   Power, workload                    163.3 mW              161.9 mW
   Placed cell area, no taps          731,562 um2           731,428 um2
   Exceptions, excepted endpoints     16, 8,498             16, 8,498
   DRC, LVS                           0, clean              0, clean
   ================================== ===================== =====================

The worst setup path of both revisions in the sign-off command is now in the
compensation (``u_nozzle_comp.w1_first`` to ``pixel_data``), a group that the
path-group report does not name, and not the reset tree. Against S9 and S10,
the base keeps its setup slack (+0.679 to +0.727 ns) and the north revision
loses 0.15 ns of it (+0.499 to +0.346 ns); hold changes by less than 10 ps. The excepted endpoints fell from 10,319
to 8,498, because the recovery and removal of the ``hresetn`` paths are now
timed, and the sum of the maximum delays from 107 to 72 ns.

6 Release 1.0
=============

Commit e19fcd2 is release 1.0, tagged ``v1.0``. A clean clone of it, with an
empty ``build/``, ran ``make signoff SIGNOFF_FLAGS=--release``: both layouts
side by side, the pin comparison, the project's own checks and a release run
of the sign-off command for each revision (S13 for ``base``, S14 for
``north``). The results are given in the following table.

.. table:: Clean-clone release runs S13 and S14, commit e19fcd2

   ======================================= ============================== ==============================
   Item                                    Base (S13)                     North (S14)
   ======================================= ============================== ==============================
   Sign-off, release run                   SIGNOFF PASS, 32 checks        SIGNOFF PASS, 33 checks
   Faults of the own checks                4 of 4 caught                  4 of 4 caught
   Recorded figures                        17 of 17 equal to S11 and S11R 17 of 17 equal to S12
   Final DEF, GDS and netlist              byte-identical to R8           byte-identical to N9
   Pin comparison                          PASS, 221 pins
   Own checks                              scan shift, four-state, ties,  the same, all pass
                                           floorplan: all pass
   Wall time of ``make signoff``           4,134 s (68 min 54 s), exit 0
   ======================================= ============================== ==============================

Every figure of the README equals the figures of S13 and S14, which equal
those of S11 and S12. The faults planted were a moved ring SRAM (floorplan
check), an open chip select on ``u_map`` (macro ties), a cut scan chain
(scan shift), a flip-flop without reset (four-state reset, base only) and a
moved south pin (pin comparison, north only).
