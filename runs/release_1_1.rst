..
   ============================================================================
   release_1_1.rst : power recovery and hand-off findings, R9 to S20
   ============================================================================

==============================================================
Power recovery and hand-off findings (R9 to S20)
==============================================================

Runs: ``make flow-final FLOW_THREADS=8`` for the base, the north revision's
flow with 6 threads, the sign-off command's power check alone on R9 and N10
(runs W1 and W2), and the whole sign-off command on the final layouts. The
split of the power figure by kind and unit is in the run record "Sign-off power by kind and by unit". All
power figures are at tt_025C_1v80 on the workload run, and every figure
through an SRAM rests on its typical-only view.

1 Power
=======

1.1 Where the power went
------------------------

Release 1.0 drew 163.3 mW (S13). The sign-off settings add 54.0 mW for the
nine SRAMs, which no change can recover, and the instance table holds the
other 109.3 mW. In that table the flip-flops took 49.2 mW, of which an
estimated 44.5 mW was the clock pin, the clock tree 28.3 mW and the SRAMs'
own internal power 20.9 mW. The lines of the table that the fixes answer are
given in the following table.

.. table:: Release 1.0 power table lines and their fixes

   ================================================ ========= ==============================================
   Line of the table (S13)                          Power     Fix
   ================================================ ========= ==============================================
   ``u_corner_turn.staging``, 5,120 flip-flops      17.3 mW   a clock gate for each staging row of 40
   ``u_skew_fifo`` delay lines and error links      7.5 mW    a clock gate for each row, on the step
   ``u_corner_turn.queue_entry_*``, 528 flip-flops  1.7 mW    a clock gate for each queue entry
   ``u_fire_seq.fifo_entry``, 328 flip-flops        1.1 mW    a clock gate for each FIFO entry
   ``u_cfg_cdc`` shadow configuration               1.2 mW    one clock gate, open when a job starts
   SRAM internal power, nine macros                 20.9 mW   the macro clock gated by the request
   ================================================ ========= ==============================================

Every staging row shifts only while it fills or drains, about one cycle in
eight. The macro's Liberty charges 13.8 pJ on every clock edge, selected or
not, and the macros were selected in 5% (``u_map``) to 17% (ring) of the
cycles. The skew delay lines move on every step, 79% of the workload's
cycles, so their gates recover little. Repair buffering was 3.8 mW and was
left as it is. Each gate has ``scan_en`` on its test enable (plan, section
7.4), and the sign-off command times every gate's enable in every mode at
both corners.

1.2 Result
----------

R9 carried every gate with the placement of 1.0's flow. The power check
alone gave 117.3 mW for the base (W1) and 118.5 mW for the north revision
(W2), against the targets of 130.6 and 129.5 mW, in one attempt. The hold
multiplexers of the gated registers went with their enables, so synthesis
gave 42,656 cells instead of 51,666, and the placed cell area fell by 11%.
The outline is held by release 1.0's pins, so utilization falls with it.
The final figures are those of section 5.

2 Placement after the gating
============================

2.1 Where the units went
------------------------

Without the hold multiplexers, global placement from a free start no longer
kept the floorplan's order. In R9 six lanes lay in the west column and the
fire sequencer and the ingress in the south band, and the global route
overflowed by 2,748 tracks, 2,072 of them horizontal in the band under
``u_map``. Disconnecting the gated clocks during placement changed nothing,
and regions cannot hold the units, because the placer closes a region to
every other cell and the units' logic is unnamed after flat synthesis.

The fix starts each unit's registers and gates in the place that the
floorplan plans for it, lanes in order along the band, and lets global
placement go on from there (``flow/place.tcl``). The runs that decided it are
given in the following table.

.. table:: Placement runs after the gating

   ======= ====================================== ========= ========= ===========================================
   Run     Placement                              Setup     Overflow  Outcome
   ======= ====================================== ========= ========= ===========================================
   R9      free start                             +0.858    2,748     lanes in the west column
   R10     units started at single points         +0.018    2,201     lanes spread over 1.2 mm each, five slew
                                                                      misses on the reset tree
   R11     units started spread over their boxes  +0.351    3,103     three slew misses on the reset tree
   R12     lanes started east of the corner       -4.42     none      stopped after placement
   R13     error store started under channel 1    +0.296    failed    global route stopped, section 2.2
   ======= ====================================== ========= ========= ===========================================

Setup is the flow's slow-corner figure after the finish stage, except R12 at
placement and R13 after the clock tree. R11's placement, with the reset tree
released after the clock tree stage (section 3), is that of the release
(R14, the base layout of S15 and S17).

2.2 Routing margin
------------------

The routing margin is not met, and the overflow rose against release 1.0.
Overflow by region is given in the following table, as horizontal and
vertical tracks at the global route after the routing stage's repairs,
split by ``make congestion``. R8 and N9 are the layouts of release 1.0, and
R14 and N14 those of release 1.1.

.. table:: Overflow by region, horizontal / vertical tracks

   ================ ============ ============ ============ ============
   Region           R8           N9           R14          N14
   ================ ============ ============ ============ ============
   South band       58 / 3       1,370 / 28   1,404 / 58   4,351 / 191
   West column      1 / 46       7 / 82       0 / 18       29 / 43
   East column      0 / 19       0 / 7        0 / 71       0 / 0
   Ring street      9 / 0        929 / 0      0 / 0        8 / 0
   Channels         0 / 0        0 / 0        0 / 429      0 / 523
   North band       0 / 0        0 / 0        7 / 0        0 / 0
   Lower gap        0 / 0        0 / 0        0 / 2        0 / 2
   SRAM pin faces   41 / 114     681 / 75     191 / 1,075  712 / 1,055
   Over SRAMs       0 / 0        0 / 1        0 / 50       0 / 21
   Router's total   291          3,180        3,333        6,935
   ================ ============ ============ ============ ============

Three places carry it. The south band under ``u_map`` (horizontal) carries
every wire between the west column and the lanes. With the lanes in the
band, in the floorplan's order, more nets cross the band's edge than the
router counts tracks for: R13, which started the error store further west,
stopped on 821 nets across the edge of the band under the lower macro row
against 738 tracks. Channel 1, between ``u_err0`` and ``u_err1`` (vertical),
carries the control pins of ``u_err1``'s west face and the error store
beside them; its tightest gcell reads 122% of what detailed routing can fill
in R14. The strip east of the macros overflowed in the north revision while
lane 7 spread up it (N11, 652 vertical tracks), and the north revision's
ceiling there now keeps it clear. Detailed routing of R14 and N14 ended with
no router violation, and the sign-off routing and DRC checks pass on both.
Release 1.0's 291 tracks came from a placement tuned on the netlist with the
hold multiplexers. Three placements of the gated netlist (R9, R11, R13) did
not bring it back, and the overflow stays open.

The north revision from R9's free placement (N10) overflowed by 11,144
tracks, with the lanes in the shorter west column. N11 to N14 are the north
revision of R14: N11 with the 1.0 settings (8,547 tracks, one slew miss of
1.15 ns on a net detoured in the east strip), N12 with five ECO rounds, which
left that miss, N13 with a 10% ceiling in the east strip (7,556 tracks, west
column at 68.11% against the floorplan check's 68%), and N14 with the corner
turn also started in the mouth of the ring street (6,935 tracks, west column
at 67.36%).

3 Reset tree
============

In release 1.0 the timing repair buffered the print reset net as it found
it, and the sign-off's worst recovery path of the base ran from
``u_prst_sync`` through 20 repair buffers to ``u_ring.ring_sram_req[2]``,
9.23 ns from the synchronizer's output at the slow corner (S13). The flow now
builds the tree after the port buffers and before any repair
(``flow/reset_tree.tcl``). It finds the net by the synchronizer's output and
its loads by their recovery arcs, places the synchronizer in the region with
the most loads (the west column) where its farthest load is nearest, and
builds levels of ``buf_8`` by region: leaves of up to 20 loads within 300 um,
upper levels of half that fanout, and a trunk of repeaters every 400 um to the
door of each other region. The tree is held through the clock tree stage's
timing repair, which otherwise rebuilt it into long chains, and released
after it, so that the routing and ECO stages may buffer routed nets that
break the slew limit. With repeaters every 600 um and the tree held to the
end, R10 kept five such nets and R11 three, up to 1.00 ns against 0.75 ns.

The tree and its worst recovery path are compared in the following table,
for the base at the slow corner in ``func``.

.. table:: Print reset tree, before and after

   ======================================== ================ ================
   Item                                     S13 (1.0)        S15 (1.1)
   ======================================== ================ ================
   Loads of the synchronized reset          1,437            1,437
   Tree buffers after the clock tree stage  repair chain     183, depth 10
   Cells on the worst recovery path         23               27
   Delay from the synchronizer to that pin  9.23 ns          7.51 ns
   Worst recovery slack                     +1.719 ns        +3.436 ns
   Worst removal slack (fast corner)        +0.118 ns        +0.182 ns
   ======================================== ================ ================

The worst path of S15 ends at ``u_err_store.macro_we[1]`` in the east of the
south band. It passes 10 tree buffers and 17 repeaters that the routing and
ECO repairs put on the long upper links of the south region, so the depth
that the script builds is not the depth that ships. The north revision's tree
has 180 buffers and a depth of 9 after its clock tree stage (N14).

4 Fabric reset constraints and views
====================================

The constraints bounded ``hresetn`` to its two synchronizers by their
internal reset pins, which a Liberty view cannot carry, so the views' resets
group differed from flat timing by 2.0 to 5.7 ns (run H2). Now the ``hclk``
synchronizer ``u_hrst_sync`` is timed like every other flip-flop that
``hresetn`` clears, recovery and removal at every corner, and the path to the
fabric-reset synchronizer on ``pclk`` is bounded from the port to the clock,
``set_max_delay`` of one ``hclk`` period from ``hresetn`` to ``pclk``. The
crossing bound alone would not serve there, because it does not take off the
``hclk`` latency that the input budget counts from, and the path from the
east edge failed it by 4.817 ns on release 1.0's base layout. The hold false
path of the ``hclk`` to ``pclk`` crossing leaves that synchronizer's removal
unchecked, as before. The exceptions fall from 16 to 15 and the excepted
endpoints rise from 8,498 to 8,506 (plan, section 7.6).

Run H3 timed release 1.0's base layout flat with the new constraints and
rebuilt its views. The resets group is compared in the following table,
views against flat timing at each corner.

.. table:: Resets group, views against flat timing (base of release 1.0)

   =============================== ============ ============
   Item                            slow         fast
   =============================== ============ ============
   H2, setup view less flat        -2.768 ns    -5.676 ns
   H2, shifted run less flat       -5.637 ns    -6.732 ns
   H3, setup view less flat        +0.070 ns    +0.040 ns
   H3, shifted run less flat       +0.000 ns    +0.000 ns
   =============================== ============ ============

Every other group equals H2, and the integration notes no longer ask the chip
to bound ``hresetn``. The views of release 1.1 are checked in run H4
(section 5).

5 Sign-off
==========

5.1 Runs
--------

S15 was the whole sign-off of the base (R14) in the working tree, with
``--record``, and gave SIGNOFF PASS. Its own checks stopped at the macro tie
check, which did not yet follow an SRAM clock through its clock gate, and
were run again after the fix: every own check passes on R14 and N14. S16,
on N11, was stopped once its electrical check had failed on the slew of one
detoured net (1.22 ns at slow). The record runs S15R and S16R renewed the
recorded figures from a clean clone of 4c1c118, with the checks that give
them, because the command refuses ``--record`` in a release run. S16R found
the north revision's remaining miss (section 5.3).

The first release runs, S17 and S18, are ``make signoff
SIGNOFF_FLAGS=--release`` in a clean clone of 631bc39 with ``build/`` empty,
in 76 min 29 s. Their layouts are byte-identical to R14 and N14. S18 failed
the north revision on one slew, which the ECO now mends (section 5.3). Run
N16 built the north layout with that ECO, and the record run S20R renewed the
north revision's recorded figures from it. The release runs S19 and S20 are
the same command in a clean clone of 46c548b, the release commit of release
1.1, with ``build/`` empty, in 75 min 20 s. Their layouts are byte-identical to
R14 and N16 (the final DEFs' checksums were compared). The verdicts of both
pairs are given in the following table.

.. table:: Release runs of release 1.1

   ======= ========= ========== ==================== =====================================
   Run     Commit    Revision   Verdict              Checks
   ======= ========= ========== ==================== =====================================
   S17     631bc39   ``base``   SIGNOFF PASS         32 passed, 4 of 4 faults caught
   S18     631bc39   ``north``  SIGNOFF FAIL         32 passed, electrical failed
   S19     46c548b   ``base``   SIGNOFF PASS         32 passed, 4 of 4 faults caught
   S20     46c548b   ``north``  SIGNOFF PASS         33 passed, 4 of 4 faults caught
   ======= ========= ========== ==================== =====================================

The project's own checks passed on both layouts in each pair of runs: pin
comparison (221 pins), scan shift through all eight chains, four-state reset,
macro ties and the floorplan check (base 39.93%, north 45.33%, west column
67.36% in S18 and 67.37% in S20). Each run caught 4 of 4 planted faults of
the project's own checks.

5.2 Figures
-----------

The main figures are given in the following table, against release 1.0. The
base's figures of S19 equal those of S17, and the north revision's figures of
S18 are given for the layout before the ECO's clock-net split.

.. table:: Sign-off figures, release 1.0 against 1.1

   ================================ ============ ============ ============ ============ ============
   Figure                           S13          S19          S14          S18          S20
   ================================ ============ ============ ============ ============ ============
   Power, workload                  163.3 mW     120.3 mW     161.9 mW     120.2 mW     120.2 mW
   Setup slack, slow                +0.727 ns    +0.264 ns    +0.346 ns    +0.599 ns    +0.607 ns
   Hold slack, fast                 +0.090 ns    +0.091 ns    +0.090 ns    +0.093 ns    +0.093 ns
   Recovery slack, slow             +1.719 ns    +3.436 ns    +1.515 ns    +2.948 ns    +2.943 ns
   Removal slack, fast              +0.118 ns    +0.182 ns    +0.202 ns    +0.118 ns    +0.118 ns
   Static IR drop                   0.45%        0.41%        0.49%        0.41%        0.41%
   Port skew                        0.297 ns     0.249 ns     0.101 ns     0.370 ns     0.370 ns
   Worst slew, slow                 n/a          0.665 ns     n/a          0.846 ns     0.722 ns
   Cell area, sign-off              731,562 um2  694,435 um2  731,428 um2  692,365 um2  692,473 um2
   Synthesized cells                51,657       42,647       51,657       42,647       42,647
   Line and branch coverage         99.47, 97.97 99.46, 97.92 same         same         same
   Mutants caught                   28/30, 18/20 26/30, 18/20 same         same         same
   ================================ ============ ============ ============ ============ ============

The fixes cost the base 0.463 ns of setup margin in the halftone loop, while
the north revision gained 0.261 ns. Hold at the fast corner is unchanged.

5.3 North revision
------------------

S16R and S18 failed the north revision on the slew at five pins of one net of
the ``pclk`` tree, 0.846 ns at the slow corner against 0.75 ns. The net
``clknet_5_4__f__000752_`` runs from a ``clkbuf_16`` of the tree under the
clock gate of skew delay row 5, placed in channel 1 beside ``u_ring4``, to
two leaf buffers in the ring street and a leaf buffer and an antenna load in
the south band, 2,972 um of routed wire for about 1,100 um between its pins.
Global placement spread 68 of the row's 308 registers into the ring street,
although they started in lane 5's part of the band. The flow's own
extraction read 0.745 ns at the south pins, over the ECO's design limit of
0.675 ns, so the ECO's last round ended with these five violations; but its
design-rule repair passes clock nets by, and no round acted on them. Run N15
limited every wire of the tree to 300 um: the miss went, but the tree grew to
3,912 buffers and a latency of 8.4 ns, and the west column reached 70.27%
against the floorplan check's 68%.

Each ECO round now finds the clock nets with a load over its design limit,
parts their loads in two groups by place, and drives the group farther from
the driver from a new clock buffer of the driver's master, halfway along a
path that leaves the driver upright through the channel. In N16 it found only
this net (all four loads over the limit) and put a ``clkbuf_16`` for the two
south loads at (1901.6, 372.6) um in channel 1; the base's ECO found none, and
its database is byte-identical to R14's. The two nets are given in the
following table, with the slews at the slow corner in the flow's extraction
and in sign-off's (S20R's parasitics, read in a separate timing session).

.. table:: The split tree net, slow corner

   ================================== ========== ============ ============
   Net and pins                       Wire um    Flow ns      Sign-off ns
   ================================== ========== ============ ============
   before (N14): south loads          2,972      0.745        0.846
   before (N14): street loads         same net   0.711        0.773
   after (N16): street loads          913        0.310        0.335
   after (N16): south loads, new net  403        0.187        0.194
   ================================== ========== ============ ============

The ECO's rounds ended with no violation left (N14: five). S20R and S20 pass
the electrical check. Its worst slew is now 0.722 ns at ``clkbuf_1_1_0_pclk/A``,
on the root net of the ``pclk`` tree, where the flow's extraction reads 0.583
ns, so the margin of 28 ps against the limit rests on sign-off's own figure.
The gap is in capacitance: sign-off's parasitics give that net 0.424 pF
against the flow's 0.342 pF (+24%), and 661 against 627 ohm. Compared net by
net over the final SPEF files of S19 and S20 and the flow's, the clock nets
of over 0.1 pF (136 in ``base``, 140 in ``north``) read a median of 8% and
up to 24% more capacitance in sign-off, while the signal nets of over 0.1 pF
read 1% less and all nets together 4% less. The ECO's margin of 10% on slew
therefore does not cover the longest clock nets. The split left the flow's setup slack at +0.580 ns (N14: +0.538) and
hold at +0.098 ns, and the floorplan check's figures unchanged.

5.4 Verification
----------------

The testbench, the model and the interface description are those of release
1.0. The twelve runs pass on the RTL and both netlists, with 629 cycles a
line. The command's mutant draw comes from each expression's text, and the
RTL edits moved it: 26 of 30 mutants over all modules were caught (1.0: 28)
and 18 of 20 in control logic (1.0: 18). The survivors are given in the
following table. 11 and 20 are the survivors 10 and 20 of release 1.0, 90
and 101 are 90 and 102, and 16 and 30 are new draws.

.. table:: Surviving mutants of S15

   ===== ======= ==================================================================
   No.   Draw    Change
   ===== ======= ==================================================================
   11    all     ``resp_state <= RESP_ERROR_FIRST`` with bit 1 inverted (AHB slave)
   16    all     bit 2 of the channel address stuck at 1 in the queue entry's
                 last flag (``>= 34``), so a group counts written two entries early
   20    all     the slot compare of ``group_written`` stuck at 1
   30    all     ``!held`` stuck at 1 in ``hold_new`` of the fire sequencer
   90    control ``write_end`` stuck at 1 in the error store's pending data
   101   control ``step`` stuck at 1 in the ingress pop
   ===== ======= ==================================================================

16 shortens the time to a complete line, which the interface description
does not bound, as 20 does. 30 is not equivalent: when a strobe arrives while
one is active and another is held, it overwrites the held strobe with the new
one instead of skipping the new one, so the older strobe is the one lost,
against the interface description, section 7.4. The overrun run's
scoreboard accepts any skipped strobe that arrived while another was held,
so it cannot tell which one was dropped. This was found by reading the RTL
and the testbench; no run with the mutant was made beyond the command's. No test was added, because
the testbench is locked for this release. Line coverage is 99.46% and branch
coverage 97.92% (1.0: 99.47% and 97.97%): the same eleven points stay
uncovered, out of fewer lines and branches, since the gated registers lost
their enables.

5.5 Not checked
---------------

The placement of skew row 5's registers in the ring street was found, not
explained. The higher capacitance that sign-off's extraction gives the long
clock nets (section 5.3) was measured, not explained, and the ECO's design
limit does not cover it. The clock tree's growth under the gates
(run record "Sign-off power by kind and by unit", section 7) was left as it is.
