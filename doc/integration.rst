..
   ============================================================================
   integration.rst : notes for placing romansh_pdp in the chip
   ============================================================================

===============================
ROMANSH-PDP integration notes
===============================

1 Design
========

``romansh_pdp`` is the print-data path of one ink plane, a hard block in
sky130hd with nine ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros. The chip holds
four copies, one per ink plane. Its function, ports and registers are given in
the ROMANSH-PDP interface description, and its floorplan, clocks and power grid
in the ROMANSH-PDP plan. This document gives what the chip needs to place,
connect and time it.

2 Hand-off views
================

The Makefile builds the following views of each revision, ``base`` and
``north``, from a clean checkout. None of them is committed.

.. table:: Hand-off views

   ================ ============================== ===========================================
   View             Form                           Scope
   ================ ============================== ===========================================
   GDS              GDSII                          full layout, macros merged
   LEF              abstract                       outline, pins, supply pins, obstructions
   Liberty          one file a corner              ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95
   Netlist          Verilog                        routed netlist with scan chains
   SPEF             one file a corner              slow with maximum RC, fast with minimum RC,
                                                   typical with nominal RC
   SDC              one file a mode                ``func``, ``shift``, ``capture``
   Sign-off result  report of the sign-off command every check, with its figures
   ================ ============================== ===========================================

Each Liberty view is written with one corner loaded and from constraints
without the input driving cell, so that the chip's own drivers apply and the
fast view carries the fast clock to output. The sign-off command judges the
block's layout and timing, not the views against the layout. Flat timing of the
chip with the block's netlist and SPEF is therefore the check of record for
paths that cross the boundary.

3 Pins
======

The sides of the block's pins are given in the following table. The pins of
both revisions have the same coordinates and layers, and the LEF gives each
one. Release 1.2 re-fits the outline, so every pin has moved against the
abstracts of releases 1.0 and 1.1 that the chip may hold, by at most 24.4 um
(``scan_out[7]``). Each pin keeps its edge, layer and place in the order. The
hand-off check writes each pin's move against release 1.1's LEF, as given in
"ROMANSH-PDP pin moves from release 1.1 to 1.2", and fails if a pin changes
its edge, layer or place in the south order.

.. table:: Pin sides

   ======= ====== =============================================================
   Edge    Pins   Ports
   ======= ====== =============================================================
   South   109    contone and fire streams, in the order below
   West    87     AHB-Lite and ``irq``
   East    23     ``pclk``, ``hclk``, ``prst_n``, ``hresetn``, ``line_start``,
                  ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   North   0
   ======= ====== =============================================================

The south order is set by the print-pipeline hub. From the west corner it is
``ct_data[0]`` to ``ct_data[63]``, ``ct_valid``, ``ct_ready``, ``fire_data[0]``
to ``fire_data[31]``, ``fire_die[1:0]``, ``fire_addr[5:0]``, ``fire_sol``,
``fire_valid`` and ``fire_ready``. All of them lie within the western 60% of
the edge, from 20.0 to 1,566.6 um at a pitch of about 14.3 um. Every pin is on a signal layer, met1 to
met4. No pin lies on the north edge or within the strip that the north revision
cedes.

Every pin, with its edge, layer and position, is listed in the tables of
"ROMANSH-PDP pins, base revision" and "ROMANSH-PDP pins, north revision", which
the Makefile writes from each finished layout.

4 Clocks and resets at the boundary
===================================

``pclk`` (12.0 ns) and ``hclk`` (20.0 ns) are asynchronous to each other. The
block divides and forwards no clock. Every port belongs to one clock, as the
ROMANSH-PDP interface description, section 2, shows, and ``line_start`` is a
synchronous input on ``pclk``. The port budgets count from the mean clock
arrival at the block's registers, so the chip's clock to the block must be
balanced against the insertion delay that the Liberty views carry.

The insertion delays from each clock port, without derate, are given in the
following table for the layouts of release 1.3 (run H8). Skew is the spread
over every sink of the group, clock-gated registers included. Each SRAM is
clocked through its own clock gate, enabled only in cycles with an access,
and the SRAM rows give the arrival at the macro's clock pin. No SRAM is
clocked by ``hclk``, and the SRAM figures are estimates, because the SRAMs
have a typical view only.

.. table:: Clock insertion delay (ns)

   ======== ======== ====== ========== ======= ======= ======= =======
   Revision Corner   Clock  Sinks      Min     Mean    Max     Skew
   ======== ======== ====== ========== ======= ======= ======= =======
   base     slow     pclk   registers  5.816   6.097   6.924   1.107
   base     slow     pclk   SRAMs      5.980   6.049   6.160   0.181
   base     slow     hclk   registers  2.716   2.735   2.748   0.032
   base     fast     pclk   registers  2.102   2.205   2.438   0.337
   base     fast     pclk   SRAMs      2.138   2.168   2.206   0.068
   base     fast     hclk   registers  0.998   1.006   1.011   0.013
   north    slow     pclk   registers  6.094   6.358   6.834   0.739
   north    slow     pclk   SRAMs      6.330   6.542   6.840   0.510
   north    slow     hclk   registers  2.788   2.804   2.815   0.027
   north    fast     pclk   registers  2.172   2.266   2.437   0.265
   north    fast     pclk   SRAMs      2.232   2.319   2.406   0.174
   north    fast     hclk   registers  1.023   1.035   1.039   0.016
   ======== ======== ====== ========== ======= ======= ======= =======

The two revisions differ by about 0.26 ns on ``pclk`` at slow, because each
has its own tree. Against release 1.2 (run H7) the mean ``pclk`` insertion at
slow rose by 1.21 ns in ``base`` and by 0.63 ns in ``north``, and why the tree
builder built deeper trees for release 1.3's netlist was not traced. A chip
that switches between revisions or releases must balance its clock again.

The budgets are listed in the following table. Each is the time that the block
takes of the period, outside it.

.. table:: Port budgets

   ============================== ======== ============== ===============
   Ports                          Clock    Input delay    Output delay
   ============================== ======== ============== ===============
   ``ct_*``, ``fire_*``           ``pclk`` 4.8 ns         5.4 ns
   ``line_start``                 ``pclk`` 6.0 ns
   AHB-Lite, ``irq``              ``hclk`` 9.0 ns         10.0 ns
   ``scan_*``                     both     40% of period  40% of period
   ============================== ======== ============== ===============

Every input is taken as driven by ``sky130_fd_sc_hd__buf_4``, and every output
as loaded with 20 fF. Every port path begins or ends at a register of the
block, never at a macro.

``prst_n`` and ``hresetn`` are active low, and their assertion acts at once.
Either can be asserted alone, and the ROMANSH-PDP interface description,
section 8, gives what the ports show meanwhile. ``prst_n`` is asynchronous. Its
release is synchronized inside, so the chip may release it at any time.

``hresetn`` must rise synchronously to ``hclk``, at most 9.0 ns after a rising
edge of ``hclk`` (the AHB input budget), as AHB-Lite requires (ROMANSH-PDP
interface description, section 2). The bus interface flip-flops of the AHB
slave (``data_valid``, ``data_write``, ``data_word`` and ``resp_state``) take
``hresetn`` directly, without a synchronizer. They leave reset on the first
rising edge after the release and so keep a transfer whose address phase ends
on that edge. The register file behind them leaves reset through a two-flop
synchronizer on the second edge. A transfer taken on the first edge waits in
its data phase with ``hreadyout`` low until then. Without a taken transfer,
``hreadyout`` stays high, so an IDLE gets a zero-wait OKAY at any time. The
constraints take ``hresetn`` as an ``hclk`` input that rises between 0 and
9.0 ns after the edge, so the recovery and removal of these flip-flops, and of
both stages of ``u_hrst_sync``, are timed against ``hclk`` at both corners.
Its path to the fabric-reset synchronizer on ``pclk`` is bounded to one
``hclk`` period without a removal check (ROMANSH-PDP plan, section 7.6). In
functional operation every path to ``hreadyout`` starts at an ``hclk``
flip-flop and has one cycle. The exception names only the block's ports and
clocks, so the hand-off SDC applies it unchanged where the chip times the
block through its Liberty views, and the chip adds no bound of its own on
``hresetn``.

A later release, or one that reaches the bus interface flip-flops inside their
recovery or removal window, breaks this. Each of the four flip-flops, and each
bit of ``data_word`` and ``resp_state``, can then leave reset on the first or
on the second edge, independently of the others, or go metastable. The
register file is not affected, because its synchronizer only moves its release
by one edge and a taken transfer waits with ``hreadyout`` low until it runs.
A release too close after an edge meets the removal window of that edge
instead. The flip-flops then leave reset one edge early, which is harmless
while the master drives IDLE, or go metastable. The outcomes for a transfer
whose address phase ends on the first edge after the release are given in the
following table.

.. table:: Outcomes of a late hresetn release

   ===================================== ==================================================
   Bus interface on the first edge       Outcome
   ===================================== ==================================================
   all four flip-flops still in reset    the transfer is lost: its data phase ends with
                                         OKAY on the second edge, a write is dropped and
                                         a read returns zero
   ``data_valid`` out of reset, some     the access is made on another word, whose index
   bits of ``data_word`` or              has some of the intended bits cleared, or as a
   ``data_write`` still in reset         read: a write can change another register (one to
                                         WEIGHTS, word 5, can reach CTRL, word 1, and start
                                         a job), and a read returns another register
   ``resp_state`` still in reset         an access that must end with ERROR (a size other
                                         than a word, an unaligned address, or a map access
                                         while PREADY reads 0) ends with OKAY, a write is
                                         dropped and a read returns zero
   a flip-flop metastable                it settles to either value with the outcomes
                                         above. Until then ``hresp`` follows
                                         ``resp_state`` through gates and can show a false
                                         ERROR while ``hreadyout`` is low
   ===================================== ==================================================

``scan_mode`` and ``scan_en`` must be 0 in functional operation. With
``scan_mode`` high the reset pins act directly, and the eight chains run at
25 MHz.

5 Revisions
===========

Both revisions ship, because the printhead drive block to the north has grown
and the chip floorplan review is pending. They are given in the following
table.

.. table:: Revisions

   ========== ===================================== ==========================
   Revision   Outline                               Utilization
   ========== ===================================== ==========================
   ``base``   die 2,644.54 x 1,664.64 um            42.72% routed
   ``north``  die 2,644.54 x 1,580.32 um, a         47.54% routed
              full-width north strip of 84.32 um
              less
   ========== ===================================== ==========================

The outline is re-fitted in release 1.2 to the routed cell area of release
1.1's base and the spare cells (ROMANSH-PDP plan, section 10.2), and release
1.3 keeps it. The utilization figures are those of the layouts of release
1.3, runs R25 and N52, as the floorplan check measures them.
``north`` reuses the netlist of ``base`` with repair cells only, and every
south, west and east pin keeps its coordinates and layer. A scripted pin comparison checks every pin of
``north`` against ``base`` and fails on any difference of position, size or
layer.

6 Power and IR drop
===================

The block has one supply pair, ``VDD`` and ``VSS``, shared by cells and
macros (the macros' ``vccd1`` and ``vssd1``). Its supply pins are the met5
straps where they meet the west and east edges below the strip line, and the
chip connects to them there. met5 carries nothing but the grid.

The block is signed off at a static drop of at most 3% on each rail, counted
from its own supply pins, with each SRAM taken as 6 mW. In a hierarchy the
IR-drop limit is shared out between the levels, because their drops add. The
drop of the chip grid up to these pins therefore comes on top of the block's,
and the chip must hold its own share so that the sum stays within the chip's
budget. The block's measured drop is reported with its sign-off result, so that
the remainder can be allotted. In the release runs S27 and S28 the block
dropped 0.42% (7.6 mV) in ``base`` and 0.44% (8.0 mV) in ``north`` from its
pins at the workload's power of 118.9 mW and 119.6 mW, so the chip grid may
take up to 2.56% of the 3% before the sum reaches the limit. The chip carries
four copies of the block, one per ink plane. A share of 1% for the block and
2% for the chip is proposed, which leaves the block half of its share in hand.

7 SRAM estimates
================

The kit gives the SRAM macros a typical-corner Liberty only. Their timing at
the slow and fast corners is that view with a 10% derate, which may be
optimistic. Every slack and delay in the block's sign-off result that involves
a macro pin is therefore an estimate, and so is any figure derived from it.
The boundary arcs of the hand-off Liberty do not pass through a macro, because
every port path ends at a register. Each macro's power is taken as 6 mW, as
the requirements state.

The worst setup slack of the paths through the macros at ss_100C_1v60 is
given in the following table for the layouts of release 1.2 (runs R17 and
N42, rebuilt byte for byte by S27 and S28), from the flow's final timing, as
estimates on that view.

.. table:: SRAM path slack, estimates (ns)

   ============================== ======== ========
   Paths                          base     north
   ============================== ======== ========
   Into the ring macros           +8.165   +7.338
   Ring macro reads               +3.085   +3.004
   Error store macro reads        +3.571   +1.808
   Map macro reads                +2.921   +2.758
   ============================== ======== ========

Each macro clock comes through a clock gate beside its clock pin, so a macro
is clocked only in cycles with an access. The read capture registers stay on
``pclk``.

8 Spare cells and metal-only changes
====================================

Both revisions carry 40 groups of spare cells for a change in the metal
layers alone (ROMANSH-PDP plan, section 10.5). Each group holds two
inverters, a buffer, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, three
kinds of scan flip-flop (two ``sdfxtp_1``, one ``sdfrtp_1``, one
``sdfstp_1``) and a clock gate (``sdlclkp_1``), with their inputs tied low by
four tie cells of the group and their outputs open. The groups stand on a
grid of 400 um in the south band, the west column, the ring street, both
channels, the strip east of the macros and the north band. Every spare, with
its master, place and tie, is listed in "ROMANSH-PDP spare cells, base
revision" and "ROMANSH-PDP spare cells, north revision", which ``make
spares`` writes from each finished layout with a map of the groups. In the
base of release 1.3 every register lies within 276 um of a group centre
(Manhattan distance, 95% within 230 um, run R25). In the north revision, whose
channel 0 groups stand in the ring street, 95% lie within 231 um and the
farthest, in channel 0, 595 um away (N52).

A metal-only change is made on the finished database of the revision
concerned, as a scripted ECO stage of its own. The script disconnects the
chosen spares' inputs from their tie nets, connects them and the changed
nets as the change needs, and routes the touched nets again with an
incremental global route and a detailed route, leaving every cell in place.
A spare flip-flop or clock gate that is used has its clock pin joined to the
nearest leaf net of its domain's tree, and its scan pins joined into a chain
beside a neighbouring register, or it is listed as unscanned. The sign-off
configuration of such a change has a frozen table that keeps the base layers
and placement of the released layout, so that only metal and via masks
change.

8.1 Release 1.3
---------------

Release 1.3 is laid out anew from its RTL on both revisions, with BLANK in
bit 24 of DIE0 to DIE3 and METAL_REV in bits 1:0 of ID (interface
description, sections 4.1 and 7.6), so none of its 600 spare cells is used.
METAL_REV reads 1 from logic of the netlist, and a later metal-only change
sets it like any other function, with spares. A first attempt made the
release as a metal-only change of release 1.2's layouts. It used 47 spares
of the west column and the south band, and did not sign off, because four
of the fire sequencer's UNDERRUN terms lie 137 to 175 um from the nearest
spare (run record "Release 1.3: BLANK and METAL_REV in the metal masks").
Its scripts run at commit 1b0db69.

9 Open points
=============

The points that stay open are listed in the following table.

.. table:: Open points

   ====================================== ==========================================================
   Point                                  State
   ====================================== ==========================================================
   Sign-off of ``base``                   SIGNOFF PASS in release run S39 (release 1.3)
   Sign-off of ``north``                  SIGNOFF PASS in release run S40 (release 1.3)
   North region densities                 west column 67.68% under the floorplan check's 68% with
                                          little to spare; channel 0 at 13.76% with its spare
                                          groups in the ring street
   North hold margin                      +0.053 ns at the fast corner in sign-off, with the
                                          flow's fast-corner extraction not calibrated to it
   Pin comparison of ``north``            passes, 221 pins, on the layouts of R25 and N52
   Pins against release 1.1               every pin moved with the re-fitted outline of release
                                          1.2, by at most 24.4 um; edges, layers and south order
                                          kept
   Frozen outline                         re-fitted in release 1.2 from the routed cell area of R14
                                          and the spare cells, kept in release 1.3
   Share of the IR-drop limit             block 0.44% measured, 1% proposed for the block
   SRAM timing at slow and fast corners   estimate for as long as the kit has a typical view only
   Earliest release of ``hresetn``        taken as the edge itself (0 ns), since the interface
                                          description gives only the latest, 9.0 ns
   North strip                            pending the chip floorplan review, so both revisions ship
   ====================================== ==========================================================
