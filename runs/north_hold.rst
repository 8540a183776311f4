..
   ============================================================================
   north_hold.rst : hold padding and the north floorplan check, N29 to S28
   ============================================================================

============================================
Hold padding and the north floorplan check
============================================

Runs: the north revision's trials N29 to N38 and the clock tree probes N39
and N40, each in a build folder of its own from the base placement of
release 1.2's first release commit (d9befb5), whose base layout the flow
still builds byte for byte; the check run N41; the record run S25R; the
release runs S24 and S25 of commit 1605535; the probe run T1 on S25's
layout; N42, the north revision with the ECO's tie fix (commit cb5ebc5);
the record run S26R; the release runs S27 and S28 and the hand-off run H7.
Every north flow run used 6 threads and every base flow run 8. N29 to N40 ran in work trees whose flow files equal those of commit
2f74390, with the settings given below on make's command line; N29 to N32
ran before the channels took a ceiling each, with the same placement. N41
built the north revision from a clean work tree of commit f1185a1, whose
settings are those of N34, and its ``final.def`` and GDS equal N34's byte for
byte. Region densities and
utilization are the floorplan check's, on the finished layout unless
stated, and overflow is the router's total after the routing stage's
repairs.

1 Cause
=======

In the first release commit of release 1.2 the north revision (N20) failed
its floorplan check on the west column, 69.85% against 68%, and on channel
1, 16.08% against 15% (run record "Spare cells, re-fitted outline and
margins", section 2.3). The column's hold buffers, 17,131 um2, were traced
to the router's hold repair. Besides the ends under its margin, the repair
pads ends that meet the margin narrowly, as a reserve for coupling and
variation, up to 0.6% of the area and up to 3% where the clock tree has
skew on purpose (the tool notes, "ROMANSH-PDP tool set", section 3, give the tool's lines). The
flow's own timing lines of N20's routing stage show where it started:

.. code-block:: text

   scene           setup_ws  setup_tns   hold_ws   hold_tns
   timing: 8_global_route func_fast          3.437      0.000     0.009      0.000
   timing: 8_global_route_repaired func_fast 3.897      0.000     0.100      0.000

Hold slack was already positive at the routing stage, and 434 ends under the
margin of 0.10 ns took 2,657 buffers. The ECO's first round padded 1,180
ends that met its margin of 0.05 ns with 1,229 more. Most sit on scan
inputs of the corner turn, which lie in the column. The flow has a setting
for this, ``HOLD_PADDING``, which stays 1 for the base, whose layout is
signed off, and is 0 for the north revision. Repair then mends only the ends
under the margin.

2 Trials
========

The trials are given in the following table. Every trial had padding off.
Ceilings during global placement are given for channel 0 and channel 1, or
for the west column, and N35 is N34's routed database with the ECO's hold
margin at 0.10 ns.

.. table:: North revision trials

   ====== ============================== ========= ========= ========= ======== ======== =========================================
   Run    Settings                       Column    Channel   Util.     Overflow Setup    End
   ====== ============================== ========= ========= ========= ======== ======== =========================================
   N20    release, padding on            69.85%    16.08%    48.38%    9,075    +0.142   column and channel 1 over the check
   N29    padding off                    67.65%    15.49%    47.06%    9,193    +0.195   channel 1 over; hold -0.007 ns at sign-off
   N30    channels 12 and 12             69.95% R  12.92% R  47.74% R  n/a      n/a      column over at routing, stopped
   N31    corner turn 400 um into street 59.58% P  11.33% P  n/a       n/a      n/a      no change at placement, stopped
   N32    N31, channels 13 and 13        69.19% R  13.54% R  47.52% R  n/a      n/a      column over at routing, stopped
   N33    channels 15 and 12             68.27%    14.73%    47.44%    10,669   n/a      column over
   N34    channels 15 and 13             67.94%    14.86%    47.25%    9,694    +0.444   whole check passes, ECO clean in 4 rounds
   N35    N34, ECO hold margin 0.10 ns   68.02%    14.88%    47.29%    9,694    n/a      column over
   N36    N35, column 85%                66.05%    16.22%    48.39%    12,139   n/a      channel 0 over
   N37    N35, channels 13, column 85%   65.88%    14.10%    47.85%    13,313   n/a      ECO left 5 violations after 8 rounds
   N38    N35, channels 14 and 13,       66.06%    14.49%    47.55%    11,700   +0.010 F ECO clean in 8 rounds, setup low
          column 88%
   ====== ============================== ========= ========= ========= ======== ======== =========================================

R marks a figure at the routing stage and P one at legal placement. Setup is
the sign-off command's slack at the slow corner, from a timing run of the
layout (``--only slack``), and F marks the flow's own figure. The channel
column gives the denser channel.

Without padding the column lost 12,630 um2 and passed (N29), but utilization
fell to 47.06%, just over the check's lower bound of 47%, and channel 1,
whose cells are slew and setup repair buffers on nets along the error store
macros, stayed over 15%. A ceiling on channel 1 alone cleared it. A ceiling
on channel 0 as well moved that channel's cells into the column (N30, N32),
and starting the corner turn further into the street changed nothing after
global placement (N31). A ceiling on the column made room in it (N36 to
N38), but the cells went into channel 0 or the south band, the global route
overflowed by 2,000 to 3,600 tracks more, and the ECO needed all eight
rounds.

N34 is taken. Its column passes by 0.06 points, so the margin on the check
is thin, and its utilization lies 0.25 points inside the lower bound.

3 Hold at sign-off
==================

Padding had also covered the gap between the flow's hold slack at the fast
corner and sign-off's. In N29 the ECO closed every end to at least 0.05 ns,
and sign-off read one end at -0.007 ns:

.. code-block:: text

   hold/func/ff_n40C_1v95 fail -0.007292 ns (at least 0),
     u_stitch.in_column[3][1]$_DFF_P_/Q to
     u_corner_turn.g_staging[3].g_row[0].shift_row[6]$_DFF_P_/SCD

The flow timed the same path at +0.058 ns. Its launch clock arrives through
the free branch of the ``pclk`` tree and its capture clock through a
corner-turn row's clock gate, 0.34 ns later in the flow and 0.41 ns later in
sign-off, whose clock buffers on both branches are 3 to 7% slower. At the
fast corner sign-off reads the clock nets over 0.1 pF of N34 at a median of
1.014 times the flow's capacitance and up to 1.288 times, against a median
of 0.989 at the slow corner, so the slow corner's calibration does not carry
over in full. N34's worst hold
end at sign-off is +0.025 ns. Raising the ECO's hold margin to 0.10 ns
(N35) added 138 hold buffers and put the column at 68.02%, over the check.
The flow's fast-corner extraction was not calibrated again, so the hold
margin of the north revision rests on its sign-off run alone.

The flow times both corners in one session, and a session with several
corners can mix them. Probe run T1 timed S25's north layout at the fast
corner with that corner's library alone, as sign-off does, by
``runs/probes/fast_hold.tcl``, and with both corners loaded as the flow's
stages do. The corner-turn scan input that is sign-off's worst hold end,
``u_corner_turn.g_staging[3].g_row[7].shift_row[12]``, read +0.0624 ns both
ways, against sign-off's +0.025 ns, so the corner mix does not cause that
gap. The input port path from ``ct_data[47]`` to
``u_ingress.skid_data[47]`` read +0.0530 ns alone and +0.0283 ns with both
corners, because its input delay counts from the tree's earliest register
arrival, which the two sessions take from different registers (2.0022 and
1.9776 ns). There the flow is the more pessimistic, and its final timing's
+0.028 ns at the fast corner is this end.

4 Clock tree probes
===================

Of the column's 24,231 um2 of clock buffers in N34, 2,609 cells serve 8,388
registers and 152 clock gates, 3.3 sinks a buffer, because the registers of
different clock gates lie interleaved and each gate's leaves are clustered
apart. Two clock tree stages were run again on N29's placement. A skew limit
of 0.5 ns in place of 0.15 ns (N39) built 3,736 buffers against 3,680 and
shortened the paths to 11 to 15 cells. A cluster span of 120 um in place of
60 um (N40) built 2,409 buffers, but the column's clock buffers fell by
3,061 um2 only and the clock tree stage's hold buffers in it rose by 3,296
um2. Neither was taken.

5 Release runs and the tie fault
================================

Commit 1605535 holds N34's settings and the north rows renewed by S25R. A
clean clone of it rebuilt both revisions with ``make signoff
SIGNOFF_FLAGS=--release`` in 65 min 45 s. The base's ``final.def`` equalled
the first release commit's byte for byte and the north revision's equalled
N34's. The base passed (S24, SIGNOFF PASS, 32 checks). The north revision
failed one check (S25): the faults check, whose clean run of the planted
untied SRAM pin fault already failed, because the project's macro tie check
failed on the clean layout:

.. code-block:: text

   macro_ties: u_ring0.u_macro/addr1[0] wants a tie cell's LO output, has macro_pin_buffer23956/X (sky130_fd_sc_hd__buf_2)
   macro_ties: u_ring0.u_macro/addr1[1] wants a tie cell's LO output, has macro_pin_buffer23958/X (sky130_fd_sc_hd__buf_2)
   macro_ties: FAIL build/flow/north/10_finish.odb (2 faults, 9 macros)

Every other check of S25 passed, the floorplan check's planted fault
among them. The two pins lie on u_ring0's north face, 16 um under the strip
line, where no row of cells stands, so their tie cells were placed 87 and
93 um east, on the first row beside the macro, and their tie nets run along the
face. In N34 the router took both nets up to a met4 jumper of 10 and 11 um,
over the ECO's limit of 5 um, and the ECO put a buffer beside each pin, as
it does where a jumper could hide a driver's diffusion from sign-off's
antenna check. A tie cell's outputs have no diffusion in the cell library,
so that reason does not hold on a tie net, and the buffer took the pin off
the tie cell of its own that the placement stage gives each tied pin
(ROMANSH-PDP plan, section 10.5), which the macro tie check asks for. In
N20 (S22) the macro tie check passed, so no tie net had taken such a buffer
there. The N34 sign-off run, which was stopped before it reached the
faults, and S25R, which ran only the checks that give figures, had not run
the macro tie check, and the flow's own checks were not run on N34 before
its settings were committed.

The ECO now leaves a macro pin out of its jumper buffers when a tie cell
drives the pin's net (commit cb5ebc5). N42 ran the ECO and finish stages
again on S25's routed databases. The base's ECO found no tied pin with a
jumper, and its ``final.def`` is byte-identical. The north revision's ECO
ended clean in 4 rounds, as in N34, and the macro tie check passes with 99
tied port-1 pins against 97.

S26R renewed the north rows on N42's layout with ``--record --only`` on
the checks that give them (placement, routing, power, slack, constrained
and exceptions): setup +0.389 ns, against N34's +0.443 ns, now on a path
inside the error store (``u_err_store.write_issue`` to ``read_word[9]``),
and hold +0.025 ns on the same corner-turn end. A run of the antenna and
frozen checks on N42 passed before the release run. Commit 3c29eca holds
these rows.

A clean clone of commit 3c29eca rebuilt both
revisions with ``make signoff SIGNOFF_FLAGS=--release`` in 85 min 46 s, with
the base's ``final.def`` equal to S24's and the north revision's to N42's,
byte for byte. Both passed: the base in S27 (32 checks, frozen and levels
not applicable) and the north revision in S28 (33 checks, levels not
applicable), each with its record check against the committed rows. ``make
handoff`` then ran in the same clone in 2 min 23 s and passed (H7).

6 Figures before and after
==========================

The north revision of the first release commit (N20, S22) and that of the
release commit (N42, S28) are compared in the following table. Densities
and utilization are the floorplan check's on the finished layout, overflow
the router's after the routing stage's repairs, and timing, slew, power and
drop sign-off's. N20's channel 0 density was not recorded.
.. table:: North revision, N20 against N42

   ================================ ================ ================
   Figure                           N20 (S22)        N42 (S28)
   ================================ ================ ================
   West column density              69.85%           67.94%
   Channel 1 density                16.08%           14.09%
   Channel 0 density                n/a              14.82%
   Utilization                      48.38%           47.25%
   Hold buffers                     5,016            1,190
   Hold buffer area                 22,170 um2       5,677 um2
   Overflow, horizontal / vertical  5,890 / 3,185    6,650 / 3,044
   Router's total overflow          9,075            9,694
   Setup slack, slow                +0.142 ns        +0.389 ns
   Hold slack, fast                 +0.095 ns        +0.025 ns
   Worst slew, slow                 0.671 ns         0.658 ns
   Workload power                   120.2 mW         119.6 mW
   Static IR drop                   0.44%            0.44%
   Clock cells to a register, mean  14.64            13.28
   ================================ ================ ================

The overflow by region, in horizontal and vertical tracks, went from N20's
south band 2,776 / 185, ring street 1,586 / 1, channels 5 / 1,335 and SRAM
pin faces 1,444 / 1,542 to N42's 2,707 / 200, 1,680 / 0, 0 / 1,195 and
2,161 / 1,418 (``make congestion``). The pin faces took 717 horizontal
tracks more, whose cause was not traced. The routing margin stays open.

7 Not checked
=============

- The flow's extraction at the fast corner was not calibrated against
  sign-off's, so the north revision's hold margin, +0.025 ns, rests on the
  sign-off run alone (design review, finding 50).
- The padding stays on in the base, whose layout is signed off with it; the
  base was not built without it.
- The port budgets' reference register differs between a session with one
  corner and one with both (section 3); the flow's figure there is the more
  pessimistic, and the flow was not changed.
- The margins of the floorplan check are thin: the west column passes by
  0.06 points and utilization lies 0.25 points above the lower bound. No
  other placement was signed off.
- The clock tree probes N39 and N40 were run on N29's placement only and
  were not routed.
- The flow's own checks run only in ``make signoff``; a trial's settings
  were committed (f1185a1) on N34's sign-off checks and the floorplan check
  alone, before the macro tie check had run on that layout (section 5).
