..
   ============================================================================
   release_1_2.rst : spare cells, re-fitted outline and margins, F1 to S23R
   ============================================================================

===========================================================
Spare cells, re-fitted outline and margins (F1 to S23R)
===========================================================

Runs: the floorplan trials F1 to F6 (base flow through routing with 4
threads, each in a build folder of its own, the north revision of F2 and F5
as well), the working-tree layouts R15 to R17 and N17 to N19 (``make
signoff``'s thread counts, 8 for the base and 6 for the north revision), the
record runs S21R and S22R, the release runs S21 and S22, and the later
trials N23 to N28, R18 and R19 of section 2.5. All power
figures are at tt_025C_1v80 on the workload run, and every figure through an
SRAM rests on its typical-only view. This record ends with the first release
commit of release 1.2 (d9befb5). The north revision that release 1.2 ships
was built later, as N42, and signed off in release run S28 (run record "Hold
padding and the north floorplan check"); the base is this record's R17.

1 Outline and spare cells
=========================

Release 1.1's routed base held 723,414 um2 of cells on release 1.0's outline,
39.93% by the plan's definition (section 10.1). The outline is re-fitted to
that cell area and the spare cells' 8,808 um2 at 42% and 1.6:1 (plan, section
10.2): core 2,624.30 x 1,642.88 um and die 2,644.54 x 1,664.64 um, 4.40 mm2,
against 2,664.32 x 1,675.52 um before. Every pin is placed again by the same
rules, and the pin-move table of the integration notes gives each pin's move
against release 1.1.

The 40 spare groups (plan, section 10.5) are created after global placement,
one on each cell of a 400 um grid in every region that holds logic: 7 in the
south band, 8 in the west column, 6 in the ring street, 4 in each channel, 4
in the strip east of the macros and 7 in the north band. The scan stitch
leaves the 160 spare flip-flops off the chains, and the north revision's
placement moves the base's groups without adding any. The distance from
each register to the nearest group centre (Manhattan, from the final DEF by
``make spares``) is given in the following table.

.. table:: Distance from a register to the nearest spare group

   ========== ========== ========== ========== =====================================
   Layout     Registers  Maximum    95%        Median
   ========== ========== ========== ========== =====================================
   R17        13,761     275.6 um   230.1 um   134.7 um
   N20        13,761     275.8 um   229.9 um   131.1 um
   ========== ========== ========== ========== =====================================

The registers include the clock gates. Equivalence, structure and crossings
pass with the spares (S21R, S22R), the scan shift passes through all eight
chains, and the north revision's frozen check passes with the base's spares
in its logic.

2 Routing margin
================

2.1 Floorplans
--------------

The re-fit takes 3.8% of the free area away, and the spares take another
0.5%, from a layout whose global route already overflowed by 3,333 tracks
(R14). Three floorplans of the new outline were judged at the global route,
as given in the following table. The overflow is the router's total after
the routing stage's repairs (the first route where the stage did not get that
far), at the flow's layer adjustments.

.. table:: Floorplan trials of the re-fitted outline

   ===== ========== ============ ============ =========== ========== ========== ===========================
   Run   Street um  Channels um  South band   West column Base       North      Outcome
   ===== ========== ============ ============ =========== ========== ========== ===========================
   F1    120        60, 60       159.88       437.46      14,582     n/a        setup -5.06 ns on detours
   F5    120        60, 75       159.88       422.28      13,475     14,447     band overflow as F1
   F2    100        60, 75       180.58       422.28      4,648      11,045     chosen
   F3    100        60, 75       180.58       422.28      5,687      n/a        F2 with a 30% ceiling under
                                                                                the lower row's pin faces
   F4    90         50, 65       187.48       442.52      4,667      n/a        setup -0.62 ns at global route
   ===== ========== ============ ============ =========== ========== ========== ===========================

The south band's height decides the base. At 160 um, on either channel
width, the band overflowed horizontally by 3,805 tracks and the north band by
4,196 (F1), and the detours cost 5 ns of setup before repair. The 20 um taken
from the ring street brought the base to a third of that. The street cannot
give more to the north revision: with the street at 100 um, F2's north
revision overflowed by 2,884 horizontal tracks along the street, where N16 at
120 um had 8, while F5's north revision, with the street at 120 um and the
band at 160 um, overflowed by 14,447 tracks in all. A ceiling under the lower
row's pin faces (F3) moved overflow from the band to the pin faces (1,616
horizontal tracks against 788). A street of 90 um with narrower channels (F4)
gave the band 7 um more and the west column 20 um more, and overflowed as
much as F2. F2 is kept, with the changes of sections 2.2 and 4.

2.2 Skew delay rows in the ring street
--------------------------------------

In release 1.1's north revision 68 registers of skew delay row 5 lay in the
ring street (run record "Power recovery and hand-off findings", section 5.5),
and in F2's north revision
144 registers of rows 4, 5 and 7 did. A delay row is a shift chain whose
registers connect to their two neighbours and the row's clock gate alone, so
a chain has the same wire length wherever its middle lies, and global
placement pushes the middle into the least dense rows within reach: up
channels 0 and 1 into the street, whose density is capped at 25% against the
band's 50% and more. Each such chain then crosses the channel twice, and
channel 1 overflowed by 1,133 vertical tracks in F2's north revision. The
placement script now returns every register and gate of a delay row that
global placement leaves north of the band and east of the west column to its
lane's box before legalization (250 cells in R17, 21 in N20, where the fire
sequencer's start box of section 4 had already changed the placement). No
register of a delay row lies in the ring street of R17 or N20.

2.3 North revision's region densities
-------------------------------------

The north revision has no north band, and on the re-fitted outline its west
column is 35 um narrower than in release 1.1. After its ECO N20 held
399,924 um2 of cells in the west column (69.85%) and 15,591 um2 in channel 1
(16.08%), over the floorplan check's 68% and 15%, so the check failed and
with it the planted fault of the floorplan check, which needs a passing clean
copy. In the column the corner turn held 162,521 um2, its staging included,
the unnamed logic 90,694 um2, hold buffers 17,180 um2, the shadow
configuration 15,835 um2 and the fire sequencer 13,971 um2, and in channel 1
the ECO's slew buffers took 2,929 um2.

Two placements were tried for the north revision alone, with the channels
held to 10% during global placement and the shadow configuration, whose
consumers are the lanes, started in the band. Started between lanes 3 and 4
(N21), its inputs from the AHB slave ran along the band, and the global route
overflowed by 20,468 tracks. Started in the band under the west column (N22),
the global route overflowed by 6,774 tracks, less than N16's 6,935, and setup
after routing read +0.840 ns, but its ECO did not converge: after eight rounds
14 slew violations were left, up to 1.85 ns on nets between the corner turn
and lane 7 (``u_corner_turn.lane_distance[7]``), with setup at -0.239 ns.
Neither was kept, and release 1.2 ships the north revision of N20, which the
release run S22 builds again. The west column needs room that only the
base's floorplan can give, and the base's release layout fixes that
floorplan, so the miss stays open.

2.4 Result
----------

The routing margin is not met. Overflow by region is given in the following
table, as horizontal and vertical tracks at the global route after the
routing stage's repairs, split by ``make congestion``. R14 and N14 are the
layouts of release 1.1 (N16 has N14's route), and R17 and N20 those of
release 1.2 (N20 has N19's route).

.. table:: Overflow by region, horizontal / vertical tracks

   ================ ============ ============ ============ ============
   Region           R14          R17          N14          N20
   ================ ============ ============ ============ ============
   South band       1,404 / 58   1,183 / 25   4,351 / 191  2,776 / 185
   West column      0 / 18       6 / 113      29 / 43      79 / 24
   East column      0 / 71       0 / 0        0 / 0        0 / 0
   Ring street      0 / 0        1 / 0        8 / 0        1,586 / 1
   Channels         0 / 429      0 / 0        0 / 523      5 / 1,335
   North band       7 / 0        2,041 / 85   0 / 0        0 / 0
   Lower gap        0 / 2        0 / 0        0 / 2        0 / 15
   SRAM pin faces   191 / 1,075  785 / 62     712 / 1,055  1,444 / 1,542
   Over SRAMs       0 / 50       0 / 0        0 / 21       0 / 83
   Router's total   3,333        4,301        6,935        9,075
   ================ ============ ============ ============ ============

In the base the wider channel 1 and the taller band cleared the channels and
most of the pin faces' vertical overflow, but the north band over the west
columns now carries 2,041 horizontal tracks of overflow: the west column is
20 um narrower than in release 1.1 and at 67.35% density, so the corner
turn's staging spills into the band over ``u_ring0``, and its wires run west
along it to the column (repair buffer nets, staging rows and their gated
clocks). In the north revision, which has no north band, the 100 um street
overflows by 1,586 horizontal tracks at its west mouth and beside channel 1,
and channel 1 between the error store macros by 1,335 vertical tracks. Both
revisions route in detail with no violation. Five floorplans of the
re-fitted outline missed the margin (section 2.1), and the best of them
stays, with these causes, listed as open.

2.5 North revision's region densities after the release
---------------------------------------------------------

After the release runs, six more layouts of the north revision and two of
the base were made from the release's base placement, in worktrees of
bc66235 and the commits after it, with build folders of their own, at the
release's thread counts (8 for the base, 6 for the north revision). Their
settings are the optional ones that the placement and stitch scripts now
hold, each off unless set: ``WEST_COLUMN_DENSITY``, a ceiling on the west
column during global placement, ``CHANNEL_PLACE_DENSITY``, the channels'
ceiling during global placement in place of the floorplan check's 15%, and
``SCAN_GATE_ORDER``, given on ``make``'s command line with the placement
stage's checksum removed, since the checksums cover files and not the
environment. With all three unset the base's placement database and stitched
DEF are byte-identical to R17's (checksums compared). Region densities are
the floorplan check's, at legal placement unless stated.

.. table:: North revision trials after the release

   ====== ================================ =========== =========== ============ ============================================
   Run    Settings                         Column      Channel 1   Overflow     End
   ====== ================================ =========== =========== ============ ============================================
   N20    release                          59.52%      10.89%      9,075        finished, column 69.85%, channel 1 16.08%
   N23    column 80, channels 11           55.82%      9.01%       13,410       ECO round 4: 3 router violations, stopped
   N24    column 75, channels 10           n/a         n/a         16,578       stopped in ECO round 1 (131 slews)
   N25    column 88, channels 12           n/a         n/a         10,098       finished, column 71.02%, utilization 49.62%
   N26    channels 12, gate order          n/a         n/a         6,936        ECO round 4: 14,773 router violations
   N27    column 92, channels 12, gate     n/a         n/a         8,311        finished, column 67.79%, utilization 46.70%
          order
   N28    as N27, on R19's chains          n/a         n/a         15,815       finished, floorplan check passed, setup +0.078
   ====== ================================ =========== =========== ============ ============================================

The column's ceiling worked at placement and not after it. At 80% (N23) it
moved 4.6 points of the column into the band, which then carried 4,428
horizontal tracks of overflow against N20's 2,776, and channel 1 2,106
vertical tracks against 1,335; after the clock tree the column stood at
63.71% and the band at 62.19%. Its ECO's fourth round changed 594 cells and
left three router violations, and extraction then refused the layout. At 88%
(N25, channels at 12%) the finished column stood at 71.02%, and the whole
layout at 49.62%, over the floorplan check's 49% and 1.24 points over N20:
the paths that the ceiling stretched took more repair cells, and these went
back into the column. A placement alone with the column at 88% and the
channels at 15% had put the column at 57.49% against 59.52%. N25's channel
1, placed under a ceiling of 12%, ended at 14.09%, under the check's 15%,
where N20's, under 15%, ended at 16.08%.

The column's growth was traced by cell name on N20 (the column's cells at
legal placement, after the clock tree and finished: 340,259, 381,993 and
397,307 um2 without fill and decap). Of the 57,048 um2 that it gained, clock
buffers took 22,851 um2 and hold buffers 17,131 um2. 3,495 of those hold
buffers, 15,160 um2, sit on scan inputs of the corner turn, and of the 2,174
corner-turn scan inputs that took hold buffers, 2,169 are reached from a
register under another clock root: the chains, stitched by location, step
from one clock gate's registers to another's at almost every register, since
the registers of different gates lie interleaved, and registers under
different roots take their clocks through different trees. Of the 3,860
corner-turn scan inputs without hold buffers, 1,923 cross a root too, where
the later register launches. Both revisions hold the same pattern: 4,885
hold buffers, 25,443 um2, in R17, and 5,016, 22,170 um2, in N20.

``SCAN_GATE_ORDER`` = 1 keeps each gate's registers together in its chain,
at the place of their centre, and otherwise keeps the serpentine order; the
stitch found 177 clock gates in the print domain. On the base (R18) it left
580 hold buffers, 2,680 um2, at the routing stage against R17's 3,719,
20,850 um2, and 1,046 um2 of them in the west column against 14,046; but
since the base's chains are stitched after global placement, their wires now
ran back and forth through the interleaved groups, and the global route
overflowed by 10,127 tracks against 4,301, with 192 slew violations at the
ECO's start against 84. R18 was stopped in its ECO. The north revision
places again with the chains in the netlist, and its global route (N26)
overflowed by 6,936 tracks against N20's 9,075, with 261 hold buffers, 1,290
um2, at the routing stage; but its column already stood at 67.89% at the
routing stage, since global placement filled the room that the hold buffers
had left, and its ECO failed in the fourth round, where the third round's
new routes had left a lane 7 loop path at -1.510 ns and the repair inserted
536 buffers and resized 696 cells, which the router could not route again
(14,773 violations).

N27 repeated N26 with the column held to 92%. At the routing stage its
column stood at 67.71% and its setup slack read +0.513 ns, and its ECO ended
after four rounds with no violation left (79 slew violations at its start).
Finished, it passes the floorplan check's region densities (column 67.79%,
channel 1 12.88%, street 21.98%, band 55.74%) with 490 hold buffers, 2,135
um2, and the flow's setup slack reads +0.329 ns and hold +0.098 ns; but with
the hold buffers gone its utilization is 46.70%, under the check's 47%,
since the outline was fitted to a netlist that held them. The global route
overflowed by 8,311 tracks, 1,856 of them vertical in channel 1. N27 was not
signed off, and its base (R18's stitch) was not finished.

R19 and N28 put the gate-ordered chains into the base's netlist before a
second global placement (``SCAN_GATE_ORDER`` in the placement stage, from
215e5e6 on), so that the placer sees them, and the stitch stage orders them
again on the new places. The base's global route (R19) still overflowed by
9,631 tracks, 4,145 of them horizontal in the north band, and its setup
slack read -0.789 ns at the routing stage (TNS -9.975 ns), with 786 hold
buffers, 4,189 um2; the placer had pulled each gate's registers together
against their functional nets, and 506 cells of the skew delay rows had to
be returned to the band against R17's 250. Its ECO's first round left 44
setup ends and 68 slew violations, and the second changed 3,530 cells, after
which the global route stopped on congestion: R19 failed. N28, the north
revision on R19's stitched netlist with N27's ceilings, finished with its
ECO clean after six rounds and passed the whole floorplan check (column
66.51%, channel 1 14.39%, street 22.54%, utilization 47.17%), with 931 hold
buffers, 4,527 um2; but its global route overflowed by 15,815 tracks (5,532
horizontal in the band, 1,718 in the street) and the flow's setup slack
read +0.078 ns, under +0.264 ns, and its base has no finished layout. Chains
that the placer weighs like functional nets cost the base more than the
hold buffers did.

None of these is taken: the column's ceiling moves the repair cells rather
than making room, and the gate order is a change of the base's netlist,
which the north revision reuses frozen, so it needs the base's chains to be
known at global placement, an outline fitted again to the smaller cell area,
and a new base sign-off. On such an outline the logic regions' share of the
free area stays what the utilization targets make it, so the column's room
has to come from the floorplan's split between the column, the band, the
street and the channels. The floorplan check's failure in the north revision
stays open, with these causes: the north revision's logic regions run at
about 65% on average at 48% utilization, since the street and channels are
held to 25% and 15%, and the column's clock and hold buffers, added after
placement, carry it over 68%.

3 Extraction correlation
========================

3.1 Comparison
--------------

The flow's final slow-corner SPEF of release 1.1 was compared net by net with
sign-off's extraction of the same layout (S19, S20) by
``flow/parasitics_compare.py``. A clock net is one reached from ``pclk`` or
``hclk`` through buffers, inverters and clock gates, and a net counts as large
when sign-off reads it over 0.1 pF, so that each class keeps its nets from
one flow extraction to the next (163 clock nets in the base, 165 in the north
revision). The ratio is sign-off's total capacitance over the flow's. Both
extractions read the kit's maximum rules.

3.2 Cause
---------

Two causes were found. The technology LEF gives no cut resistance, so the
flow's extraction guessed it from each cut's size, while sign-off takes the
kit's figure for one cut (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38
ohm). Large clock nets read a median 29% (base) and 25% (north) less
resistance in the flow.

The capacitance gap is not due to a setting. Each of the coupling threshold
(0.1 and 5 fF), a wider coupling reach or context depth, removing the clock
tree's non-default rule, a higher effort and exact extraction gave a SPEF
byte-identical to the flow's on the north layout, and the nominal rules made
the gap larger. The two extractions weigh the layers differently: a per-layer
fit over the base's large nets gives sign-off 8% more capacitance than the
flow on met3, 11% more on met4, and 8% and 6% less on met1 and met2. The
clock trunks carry 98% of their capacitance on met3 and met4 and show the
shortfall in full, while long signal nets carry half of theirs on met1 and
met2, where the errors cancel. On the north ``pclk`` root the ground
capacitance agreed (0.202 against 0.198 pF), and sign-off found 0.226 pF of
coupling against the flow's 0.139 pF, most of it to met1 wiring under the
met3 trunk. Why the two extractions differ inside was not traced.

3.3 Fix
-------

The flow now sets the kit's cut resistance before every extraction
(``RCX_VIA_OHMS``) and extracts with the kit's rules scaled by layer
(``RCX_LAYER_SCALE``: met1 0.92, met2 0.94, met3 1.08, met4 1.11), which also
drive the wire estimates of every stage after placement and the hand-off
SPEF. The factors were fitted on the base of release 1.1 and applied to the
north revision as they stand, and to the minimum and nominal rules without a
fit of their own. The ratios on release 1.1's layouts, extracted again with
the fix, are given in the following table (p5 and p95 are the 5th and 95th
percentiles).

.. table:: Sign-off over flow capacitance, slow corner, release 1.1 layouts

   ========= ======= ====== ======== ======== ======== ======== ========
   Revision  Class   Nets   Fix      Median   p5       p95      Max
   ========= ======= ====== ======== ======== ======== ======== ========
   base      clock   163    before   1.088    1.045    1.168    1.246
   base      clock   163    after    0.994    0.961    1.083    1.151
   base      signal  1,091  before   1.000    0.925    1.087    1.220
   base      signal  1,091  after    0.990    0.954    1.071    1.205
   north     clock   165    before   1.081    1.040    1.189    1.242
   north     clock   165    after    0.991    0.959    1.097    1.136
   north     signal  1,072  before   0.994    0.935    1.085    1.317
   north     signal  1,072  after    0.983    0.953    1.089    1.232
   ========= ======= ====== ======== ======== ======== ======== ========

The fix centres the clock nets and cuts their tail, and the median
resistance ratio of large clock nets falls from 1.29 to 1.02. The width
between the 5th and 95th percentiles barely changes, because that scatter is
net by net. On the layouts of release 1.2 the flow's final SPEF against
sign-off's gives the ratios in the following table (S21R for R17, and the
parasitics check of the stopped run S22R for N20).

.. table:: Sign-off over flow capacitance, slow corner, release 1.2 layouts

   ========= ======= ====== ======== ======== ======== ========
   Layout    Class   Nets   Median   p5       p95      Max
   ========= ======= ====== ======== ======== ======== ========
   R17       clock   220    1.000    0.962    1.059    1.324
   R17       signal  1,040  0.991    0.950    1.086    1.260
   N20       clock   180    0.990    0.959    1.081    1.145
   N20       signal  1,470  0.980    0.948    1.100    1.403
   ========= ======= ====== ======== ======== ======== ========

The largest clock ratio of R17 is on ``clknet_1_1_0_pclk`` (0.151 pF in the
flow, 0.200 pF in sign-off), a net of the tree's upper levels whose slew
stays far under the limit.

3.4 ECO slew margin
-------------------

At the slow corner a clock buffer's output slew is close to linear in its
load, 0.035 ns plus 1.44 ns/pF for ``clkbuf_16``. A net that the flow passes
at the limit L then reads about 0.035 + r (L - 0.035) ns in sign-off, where r
is the capacitance ratio, so L may be at most 0.035 + 0.715 / r ns. Before the
fix r reached 1.246, and the ECO's 0.675 ns covered r up to 1.117 only. After
it r reaches 1.151 (base) and 1.136 (north), which asks for 0.656 and 0.664
ns, so the ECO's design limit is now 0.655 ns. With the heavier clock trunks
the base's ECO (R16) found a staging row's gated clock net over that limit,
and the buffers that split it were legalized up to 125 um from their places
in the crowded west column, so the gate's slew rose to 1.02 ns over three
rounds. The ECO now sizes such a gate to its largest drive before it splits
the net. Once a round has changed nothing, the ECO also splits a signal net
over the limit whose route runs over four times its pins' span, with a
buffer at the route's far corner. The north revision's ECO (N19) left a net
between two repair buffers 128 um apart in channel 1, routed 2,537 um round
``u_err1``, at 0.76 ns through five rounds, and eight rounds without the
split kept it. With the split in round 7 the ECO ends with no violation
(N20), in eight rounds, which the north revision now takes. The base's ECO
never stalls, and its database is byte-identical with and without the split.

The worst slew at sign-off is 0.663 ns in the base (S21R, ``antload95/A``)
and 0.671 ns in the north revision (S22R's timing of N20, ``antbuf23433/A``),
against 0.665 and 0.722 ns in
release 1.1 and the target of 0.675 ns.

4 Setup
=======

4.1 Cause of release 1.1's loss
-------------------------------

The base's worst setup slack fell from +0.727 ns (S13) to +0.264 ns (S19),
and neither path is a halftone-loop path. S13's worst path ran in the nozzle
compensation, and S19's from the ``fire_ready`` port to
``u_fire_seq.fire_data[5]``. The worst loop path of each run lost only 0.124
ns, as given in the following table, re-timed from each run's final DEF,
sign-off SPEF and constraints (within 2 ps of sign-off's figures).

.. table:: Worst halftone-loop path, base, slow corner

   ============================ ============================ ============================
   Item                         S13 (release 1.0)            S19 (release 1.1)
   ============================ ============================ ============================
   Path                         lane 4, ``out_error[2]`` to  lane 7, ``out_error[0]`` to
                                ``out_dot``                  ``out_error[5]``
   Slack                        +0.782 ns                    +0.658 ns
   Data path                    10.58 ns, 22 cells           10.39 ns, 32 cells
   Wire delay                   0.075 ns                     0.040 ns
   Endpoint setup time          0.250 ns                     0.557 ns
   Path extent                  x 434 to 1,863 um            x 2,537 to 2,652 um
   ============================ ============================ ============================

The loop is about 10.0 to 10.4 ns of cells in every run. S13's lane 4 carried
the compare sign 1.4 mm west through five repeaters (2.16 ns) to ``out_dot``,
which the free start had put in the west column. S19's lane 7 shared its
starting box at the core's east edge with skew row 7 and the error store, and
five of its nine error registers went over ``u_err1`` into the 17 um strip
east of it, so the loop climbed that strip through four slew buffers and ended
on a 185 um net whose 0.345 ns slew cost 0.31 ns of setup time.

The limiter of S19 was the fire sequencer. Release 1.1 starts its registers
in the west column, which put ``fire_data[5]`` 1,727 um from the
``fire_ready`` pin (658 um in S13). The path from the port grew from 3.96 to
5.22 ns through nets of 510, 294 and 790 um, and its slack fell from +1.431
to +0.263 ns. The next path, the lane weights into lane 0's stage 1, fell
from +1.604 to +0.458 ns for the same reason. The north revision gained
(+0.346 to +0.607 ns, S14 to S20), because the nozzle path that set S14's
figure became compact in the starting box at the band's west end.

4.2 Fix
-------

The fire sequencer's output registers (``fire_data``, ``fire_die``,
``fire_addr``, ``fire_sol``, ``fire_valid``) now start in the band over the
fire pins. In F6, which is R16 with this change alone, the flow's setup slack
after routing read +0.449 ns against +0.291 ns and the base's overflow 4,301
tracks against 5,544. The base's sign-off figures are given in the
following table, against releases 1.0 and 1.1.

.. table:: Setup slack at sign-off, slow corner

   ====================================== ========== ========== ==========
   Path                                   S13 (1.0)  S19 (1.1)  S21R (1.2)
   ====================================== ========== ========== ==========
   Worst, all groups                      +0.727     +0.264     +0.400
   ``fire_ready`` to ``fire_data``        +1.431     +0.263     +0.665
   Worst lane path, loop or stage 1       +0.782     +0.458     +0.500
   ====================================== ========== ========== ==========

The base's worst path now ends at the enable of a corner-turn queue entry's
clock gate (``u_corner_turn.g_queue[1].g_entry[0]``), from the queue count.
In the north revision (N20) S22R's timing gave +0.142 ns, against +0.607 ns
in S20. Its worst path runs from the ingress (``u_ingress.tail[2]``) to the
error store's write slot, through the repair buffers on the net that the ECO
split at the far corner of its detour round ``u_err1`` (section 3.4), so it
carries the channel's congestion, and the margin of +0.264 ns is not kept in
the north revision.

5 Sign-off
==========

5.1 Runs
--------

S21R was the whole sign-off of the base (R17) in the working tree of
97fa6d3, with ``--record``, and gave SIGNOFF PASS with 30 checks passed. S22R,
the north revision's record run on N20, was stopped once the floorplan check
had failed (section 2.3); the checks that it had finished by then passed,
frozen, electrical and slack among them.

The release runs S21 and S22 are ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of d9befb5, the release commit of release 1.2, with ``build/``
empty, in 85 min 0 s (``make`` exit 2). The base's final DEF is byte-identical to
R17's (the checksums were compared), and the north revision's ECO ended as
N20's, with no violation after eight rounds. The verdicts are given in the following table.

.. table:: Release runs of release 1.2

   ======= ========= ========== ==================== ===========================================
   Run     Commit    Revision   Verdict              Checks
   ======= ========= ========== ==================== ===========================================
   S21     d9befb5   ``base``   SIGNOFF PASS         32 passed, 5 of 5 faults caught
   S22     d9befb5   ``north``  SIGNOFF FAIL         32 passed, faults failed (3 of 4)
   ======= ========= ========== ==================== ===========================================

S22 failed on the planted fault ``moved_macro_north`` alone: the sign-off
command runs the floorplan check on a clean copy first, and on the north
revision that run already fails on the region densities of section 2.3, so
the fault cannot be caught. Every other check of S22 passed, frozen,
electrical, drc and lvs among them. Its record check passed against rows that
record run S23R had written into the same clone while S22 ran (``signoff run
--record --only`` on the north layout, started before S22's record check),
so it does not show agreement with the release commit's rows, which held
release 1.1's north figures; against those, setup slack (+0.142 against
+0.607 ns) and wire length (+10.9%) lie outside the 2% band. S23R's figures
are committed after the release commit. The project's own checks passed on
the base, and on the north revision all but the floorplan check (pin
comparison of 221 pins, scan shift, four-state reset, macro ties).

``make handoff`` in the same clone (run H6) took 2 min 16 s and passed: the
abstracts agree with both layouts in pins, antenna figures and obstructions,
the pin moves against release 1.1 keep every edge, layer and the south order
(largest move 24.396 um, ``scan_out[7]``), and the scratch LEFs with two
swapped pins and without a gate area fail as they must.

5.2 Figures
-----------

The main figures are given in the following table, against release 1.1.

.. table:: Sign-off figures, release 1.1 against 1.2

   ================================ ============ ============ ============ ============
   Figure                           S19 (1.1)    S21 (1.2)    S20 (1.1)    S22 (1.2)
   ================================ ============ ============ ============ ============
   Power, workload                  120.3 mW     118.9 mW     120.2 mW     120.2 mW
   Setup slack, slow                +0.264 ns    +0.400 ns    +0.607 ns    +0.142 ns
   Hold slack, fast                 +0.091 ns    +0.087 ns    +0.093 ns    +0.095 ns
   Hold slack, slow                 +0.380 ns    +0.369 ns    +0.350 ns    +0.329 ns
   Recovery slack, slow             +3.436 ns    +4.343 ns    +2.943 ns    +2.526 ns
   Removal slack, fast              +0.182 ns    +0.200 ns    +0.118 ns    +0.171 ns
   Worst slew, slow                 0.665 ns     0.663 ns     0.722 ns     0.671 ns
   Port skew                        0.249 ns     0.240 ns     0.370 ns     0.168 ns
   Static IR drop                   0.41%        0.42%        0.41%        0.44%
   Die area                         4.464 mm2    4.402 mm2    4.232 mm2    4.179 mm2
   Cell area, sign-off              694,435 um2  712,366 um2  692,473 um2  715,942 um2
   Utilization, plan's              39.93%       42.31%       45.33%       48.38%
   Global-route overflow            3,333        4,301        6,935        9,075
   DRC, LVS                         0, clean     0, clean     0, clean     0, clean
   ================================ ============ ============ ============ ============

The worst slews are under 0.675 ns in both revisions, and workload power
stays within release 1.1's targets (130.6 and 129.5 mW). Line and branch
coverage (99.46%, 97.92%) and the mutants caught (26 of 30, 18 of 20) equal
release 1.1's.

6 Not checked
=============

The north revision's floorplan check fails on the region densities of its
west column and channel 1 (section 2.3), and the planted fault of that check
cannot be told from the clean layout; both stay open, after the further
trials of section 2.5. The gate order of the scan chains was judged at the
routing stage and by the hold buffers that the flow inserted; no layout with
it was finished or signed off, and its effect on scan shift was not
simulated. The north revision's
recorded figures were not renewed: record run S22R was stopped, and N20 was
overwritten by the trials N21 and N22 before a record run of it could end,
so the release run compares the north revision with release 1.1's figures.
The north revision's setup slack, +0.142 ns in S22R's timing of N20, is under
release 1.1's +0.264 ns, on the path from the ingress to the error store's
write slot through channel 1 (section 4). The extraction factors rest on
release 1.1's layouts and were checked on release 1.2's (section 3.3), but
not fitted again. Why the two extractions weigh the layers differently was
not traced. The skew delay rows' return to the band was measured by the
registers left in the street, not by timing. Hold at the fast corner of the
calibrated flow was read from the flow's and the sign-off command's reports
only. The spare cells' use in a metal-only change is described in the
integration notes and was not tried on the layout.
