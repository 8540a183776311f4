..
   ============================================================================
   first_placement.rst : first synthesis and placement of the full design
   ============================================================================

======================================
First synthesis and placement (P1, P2)
======================================

Runs: ``make flow-detail`` (synthesis, floorplan, power grid, scan swap,
global placement, scan stitch, legal placement). P1 used commit d78b005 with
the synthesis script of that commit, P2 commit 10880a2. Figures are at
ss_100C_1v60 with ideal clocks and placement estimates of the wires.

1 Cell count
============

The first synthesis of the full design, eight lanes, gave the figures in the
following table. The planned size was 37,000 cells.

.. table:: First synthesis, eight lanes

   ============================ ==================
   Figure                       Value
   ============================ ==================
   Cells                        50,378
   Registers                    13,501
   Cell area, without macros    542,590 um2
   Lanes                        8
   ============================ ==================

The count is 36% above the estimate. Synthesis of each unit alone gave the
split in the following table (unit runs, not the flat netlist).

.. table:: Cells by unit, from synthesis of each unit alone

   ==================== ============ ==========
   Unit                 Cells        Registers
   ==================== ============ ==========
   pdp_corner_turn      16,316       6,252
   pdp_ht_lane x 8      9,320        1,160
   pdp_skew_fifo        4,660        2,038
   pdp_fire_seq         3,374        838
   pdp_nozzle_comp      3,160        626
   pdp_stitch           2,791        448
   pdp_ring             1,427        310
   pdp_ahb_regs         about 1,275  358
   pdp_ingress          606          184
   pdp_err_store        606          177
   pdp_cfg_cdc          about 555    523
   ==================== ============ ==========

The corner turn holds the plan's 5,120 staging flip-flops (eight lanes, two
groups of 320 dots), each with a hold multiplexer, and the skew FIFOs hold
1,568 flip-flops of row delay at the largest skew. These two account for most
of the excess over the estimate. The planned size is therefore corrected to
about 50,000 cells. The locked ceiling of 74,000 cells still holds, and the
outline is sized from the synthesized cell area, so the floorplan derivation
is unchanged in method.

2 Placement timing
==================

P1 placed the design with no timing repair. Only three endpoints failed, all
in the corner turn's drain-channel select:

.. code-block:: text

   u_corner_turn.channel_byte[0][0]/D   required 11.17  actual 12.18  slack -1.01
   u_corner_turn.channel_byte[2][0]/D   required 11.17  actual 12.13  slack -0.96
   u_corner_turn.channel_byte[1][0]/D   required 11.14  actual 12.03  slack -0.90

   _044308_/Y (a221oi_1)   cap 0.06 pF   slew 3.19 ns   delay 2.59 ns

The worst path runs from ``group_draining`` through the priority select of
sixteen staging groups. Its length is modest, but one a221oi_1 drives a long
net with a 3.2 ns slew. Electrical repair and setup repair on placement
estimates were added before legal placement (P2). P2 meets 12.0 ns at
placement with a worst setup slack of +2.31 ns.

.. table:: Placement before and after repair

   ======= ========== ========== =========== ==================
   Run     WNS ns     TNS ns     Hold ns     Utilization
   ======= ========== ========== =========== ==================
   P1      -1.01      -2.87      +0.36       39.4%
   P2      0.00       0.00       +0.36       39.4%
   ======= ========== ========== =========== ==================

Hold is with ideal clocks and is judged again after the clock tree.
Utilization is the plan's definition, measured by the floorplan check.

3 Floorplan check (P2)
======================

The floorplan check passed every item on P2. Its region densities were 41.6%
in the south band, 42.1% in the west column, 42.3% in the ring street, 39.5%
and 58.2% in the two channels, and 38.6% in the north band. All 13,501
flip-flops lie on eight chains, chains 0 to 6 of equal length and chain 7 with
453 fabric-domain flip-flops.

4 Not checked
=============

These runs have no clock tree, no routing and no extracted parasitics. The
SRAM timing rests on the typical-only view with a 10% derate.
