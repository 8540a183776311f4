..
   ============================================================================
   release_1_3.rst : metal-only change of release 1.3, M1 to S30
   ============================================================================

=====================================================
Release 1.3: BLANK and METAL_REV in the metal masks
=====================================================

This record covers release 1.3's first attempt, a change in the metal masks
alone. It did not sign off, and release 1.3 was then laid out anew (run
record "Release 1.3: repairs and a new layout of both revisions"). The
scripts, patches and configurations that it names stay in ``eco/``,
``flow/`` and ``tools/eco.mk`` and run at commit 1b0db69, whose Makefile
calls them.

Runs: the layouts M1 to M7 of the change on both revisions, the sign-off runs
S29 (base) and S30 (north) of M7, and the check of continuous integration
on the edit list (C2). Every change run started from release 1.2's layouts,
rebuilt by the frozen flow; base routes used 6 to 12 threads and north routes
6 or 8. Flow timing rests on the router's own extraction of the patched layout at the
slow corner (setup) and fast corner (hold); sign-off figures are the sign-off
command's.

1 Start layouts
===============

Release 1.2 (commit 3c29eca) was rebuilt in a clean clone with build/ empty
by its release run (S27 and S28), and again in the working tree from commit
f97c109, which changed no layout script. The final DEF and GDS of the two
builds are equal byte for byte. Their SHA-256 digests are given in the
following table and stand in ``eco/release_1_2.sha256``, which ``make``
checks (``flow/eco_start.sh``) before any edit.

.. table:: Release 1.2 layouts

   ========== ========= ==================================================================
   Revision   File      SHA-256
   ========== ========= ==================================================================
   base       final.def 3bb0f0028c2497582cbd99ec95c9f1d4726b2c6556767d38c45af59a6112ef92
   base       final.gds 5d37a980e465563120f4037bd8ec178cdba899fc76d20d733ec5e8c91b070b1d
   north      final.def 6a22f489e66595820a466e106224589aafa34acfa6fa6d7a5b16ca30e07d680b
   north      final.gds 92f293782d401bdbe39bdae9971fcc2b0196f612430e1352edb4fcbf661c5bfc
   ========== ========= ==================================================================

A copy of the digest file with one digest changed makes the check fail
("build/flow/base is not release 1.2's layout"), as the fault
``changed_start_digest`` of the base change's sign-off configuration plants.

2 The change in gates
=====================

The RTL patch adds four BLANK flip-flops to the register file, their four
shadow copies, a term of the read pipeline's blank flag, a mask of the
UNDERRUN event and the read paths of BLANK and METAL_REV. The shadow copy has
no reset, because the fire sequencer reads it only during a job, which loads
it first; this lets it stand in the plain scan flip-flops, of which each
group has two. The change maps onto the spares as given in the following
table (M7).

.. table:: Gates of the change on spares (M7)

   ============================= ==================== ====================================================
   Function                      Spares               Joins
   ============================= ==================== ====================================================
   BLANK of DIE0 to DIE3         4 sdfrtp, 4 buf,     write enable of each DIE register, hwdata[24], the
                                 4 mux2               hclk leaf, hrst_n and scan enable of the nearest
                                                      register file flip-flop, the scan chain after it
   shadow copy                   4 sdfxtp             the START clock gate's leaf of the nearest shadow
                                                      register, the chain after it
   BLANK read, hrdata[24]        3 mux2, nand2, nor2, data_word[1:0], read_active, the DIE range decode,
                                 a21oi, inv           after the register file's gate of bit 24
   METAL_REV, hrdata[1:0]        inv, 4 nor2, 2 inv   the ID read, a tie each, after the gate of each bit
   read pipeline blank flag      7 nand2, nor2, 2 inv the one-hot die selects of the flag's own logic,
                                                      before stage_blank[0]
   UNDERRUN mask                 4 inv, 4 nor2        one pin of the event's logic for each die
   ============================= ==================== ====================================================

The list of logical edits is ``eco/edits.txt``, written by
``eco/make_edits.py`` from the base layout: for each spare pin the kind of
net it joins (a standing net by name, the net of a pin, a port, a new gate,
a tie, or the clock leaf, reset, scan enable and chain place of a named
register), with what the net is. The same list is applied to both
revisions; ``flow/eco_apply.tcl`` resolves it on each database and writes
``resolved.txt`` beside it. The clock leaves, scan neighbours and the cells
after the inserted gates differ between the revisions, and
``flow/eco_compare.py`` compares the two resolved lists by the source of each
net through buffers, inverter pairs and clock gates: 164 edits in each, PASS.
With one north edit moved to another net (``tests/faults/eco_rewired_pin.py``)
it fails (``eco_compare: FAIL``).

3 Routing among the held wiring
===============================

The router moves neighbouring wires to make way, so the changed nets are
routed in a scratch layout in which every other net stands as special
wiring of the same shapes (``flow/eco_held.py``), and their routes are
spliced into the edited DEF (``flow/eco_splice.py``). A net that lost a pin
loses its wiring; a net that only gained pins keeps it, and the router adds
the branches. The detailed route cures antennas with metal bridges alone,
and the stage fails if the cell count changes: the first routes, with the
router's default cure, added antenna diodes and load gates, which a metal
change cannot have.

The north revision's rows are denser. In M1, met1 to met3 left 3 spacing
markers and 16 antenna violations that bridges did not cure, so its changed
nets also take met4 (``flow/eco_config.mk``); the base keeps met1 to met3. In
M6 the north route first left 5 antenna violations, which a second pass of
bridges cured, and, with the changed nets rerouted whole, one short between
the rerouted die select ``_004911_`` and the held net ``_001109_`` at
(110.10, 317.15) on met2, with either router seed. In M7 the nets that only
gain pins keep their wiring, and the short is gone. The router's own check of the scratch layout also reports 600
markers between held shapes, from the special copies' patches; the spliced
layout keeps the real wiring, which sign-off checks.

M7's layouts repeat: built again by the make targets of the change in
fresh folders, with the committed thread counts (8 base, 6 north), their
final DEF and GDS came out equal byte for byte to M7's (MD5 of the DEF
3e5e0ef0... base and be18c1d6... north). ``make eco`` itself then failed on
the edit generator's call, which lacked the chain listing argument; with it
mended, ``make eco`` on the working tree checked the start digests, wrote an
edit list equal to the committed one, left the layouts byte-identical and
passed the revisions' comparison (2 min 39 s, the routes unchanged by their
stage checksums).

4 Timing of the change
======================

Each layout was timed in every mode at both corners. The runs that decided
something are given in the following table.

.. table:: Layouts of the change

   ===== ============================================= ================ ================
   Run   Edit list                                     base setup/hold  north setup/hold
   ===== ============================================= ================ ================
   M1    20 mux2, spares by summed distance, fixed     n/a              -9.130 / -0.977
         templates                                                      (sign-off SPEF)
   M2    gates at the ports, nearest templates         -2.666 / +0.067  -3.503 / +0.026
   M3    line_data of the flag's logic cleared         rejected         rejected
   M4    BLANK read through the DIE selects, BLANK     -0.291 / +0.068  -0.774 / +0.017
         flip-flops buffered, shadow without reset
   M5    flag by a mux on current_die, BLANK read by   -0.905 / +0.066  -1.006 / +0.024
         data_word, gates at the register file
   M6    placement by wire length, flag by one-hot     +0.342 / +0.068  route fails
         selects, current_die left alone
   M7    M6, nets that only gain pins keep their       +0.342 / +0.068  -0.214 / +0.019
         wiring
   ===== ============================================= ================ ================

M1 failed on long wires from weak drivers: a shadow flip-flop 1.6 mm from
the clock leaf that it joined moved that leaf's registers by over 1 ns
(hold -0.977 ns), and a NAND2B of the UNDERRUN logic drove a mux2 1.7 mm
away (setup -9.13 ns). The spare choice then weighed standing nets three
times a new gate's, took each flip-flop's clock leaf from the nearest
register of its branch, and buffered the BLANK flip-flops' long branches.
M3 cleared each die's line_data where the blank flag's logic reads it; the
equivalence of the edit list on the placed netlist against the patched RTL
named the data pin of ``u_fire_seq.read_valid`` as the difference, because
synthesis shares that logic between the flag and the ring read, and the
list was dropped. M5 forms the blank of the current die from the one-hot
die selects of the flag's own logic, so that ``current_die``, whose paths
had 2.3 ns of slack in release 1.2, takes no load (M5's north setup was
-1.006 ns through it).

In M7 the north revision's worst setup path is hrdata[1] (-0.214 ns in the
flow): ``data_word[0]`` drives the two read muxes of BLANK as well, and the
register file's gate of bit 1 drives the METAL_REV gates 250 um away. The
spares are chosen in the base, where the same path keeps +0.342 ns overall;
the north revision placed the register file anew.

5 Sign-off
==========

S29 (base) and S30 (north) judge M7 with the change's configurations,
``romansh_pdp_eco`` and ``romansh_pdp_north_eco``, as record runs
(``--record``) of commit a9cf92f. Neither passes. Their figures are given
against release 1.2's release runs in the following table, and their check
lines stand in the sign-off report excerpts ``romansh_pdp_eco_s29.txt`` and
``romansh_pdp_north_eco_s30.txt`` in ``signoff/reports``.

.. table:: Sign-off of release 1.3 (S29, S30) against release 1.2 (S27, S28)

   ============================ ============ ================== ============ ====================
   Figure                       base 1.2     base 1.3           north 1.2    north 1.3
   ============================ ============ ================== ============ ====================
   Verdict                      PASS         FAIL: clocks,      PASS         FAIL: slack, clocks,
                                             electrical                      electrical, goals
   Setup, ss_100C_1v60          +0.400 ns    +0.394 ns          +0.389 ns    -0.002 ns (hrdata[1]);
                                                                             registers +0.389 ns
   Hold, fast corner            +0.087 ns    +0.067 ns          +0.025 ns    -0.001 ns, and -0.002 ns
                                                                             at tt
   Hold, slow corner            +0.369 ns    +0.369 ns          +0.268 ns    +0.109 ns
   Recovery, removal            +4.343,      +4.337,            +3.009,      +2.971, +0.179 ns
                                +0.200 ns    +0.189 ns          +0.182 ns
   Worst slew, ss_100C_1v60     0.663 ns     2.716 ns, 159      0.658 ns     3.05 ns, 151 pins
                                             pins over 0.75                  over 0.75
   Capacitance limit            met          8 nets over        met          13 nets over
   Clock pin slew, tt_025C_1v80 met          181.7 ps, 25 pins  met          281.9 ps, 31 pins
                                             over 150                        over 150
   Workload power               118.9 mW     119.0 mW           119.6 mW     119.7 mW
   Static IR drop               0.42%        0.42%              0.44%        0.44%
   DRC, LVS                     0, clean     0, clean           0, clean     0, clean
   Cells added, removed,        n/a          0, 0, 0, 0         n/a          0, 0, 0, 0
   resized, moved
   Nets rerouted                n/a          116 (at most 116)  n/a          113 (at most 113)
   Frozen: base layers, pins,   n/a          pass               n/a          pass
   pin order, outline, met5
   Equivalence, RTL check       pass         pass               pass         pass
   ============================ ============ ================== ============ ====================

The north revision's setup miss is the output path from
``u_ahb_regs.data_word[0]`` to ``hrdata[1]``, whose register file gate now
drives the METAL_REV gates, and its hold miss is the scan input of
``u_cfg_cdc.cfg_ramp[21]`` from ``u_fire_seq.die_order[1][1]``, a register
on a clock leaf that a shadow flip-flop of BLANK joined. Its goals check
fails on setup alone. In both revisions every other check passes;
the faults check plants its faults only at a release, and levels does not
apply.

The paths that the patch touches are listed net by net in
``runs/release_1_3_paths_base.txt`` and ``runs/release_1_3_paths_north.txt``:
for each changed net, the worst setup and hold slack at its loads over every
mode, read by the change's timing stage (``make -f tools/eco.mk
eco-timing``) with the parasitics of S29 and S30 at the slow and fast
corners. Their worst figures are given in the following table. For a clock
leaf the figure is that of the paths that its registers launch; the paths
that they capture, such as the north revision's hold miss at the scan input
of ``u_cfg_cdc.cfg_ramp[21]``, are not in the lists. The stage's own worst
setup of the north revision, -0.103 ns on the same hrdata[1] path, is
pessimistic against sign-off's -0.002 ns: the port budgets' reference
register differs between a session with one corner and one with both (run
record "Hold padding and the north floorplan check", section 3).

.. table:: Paths through the changed nets (S29 and S30 parasitics)

   ========== ============================================ ============================================
   Revision   Worst setup                                  Worst hold
   ========== ============================================ ============================================
   base       +0.998 ns, hrdata[1] (``eco_hrdata_1``,      +0.190 ns, registers on
              ``net5841``, ``_000833_``)                   ``clknet_leaf_34__000743_``
   north      -0.103 ns, hrdata[1] (``eco_hrdata_1``,      +0.255 ns, registers on
              ``u_ahb_regs.data_word[0]``)                 ``clknet_leaf_48__000743_``
   ========== ============================================ ============================================

Of the 116 changed nets of the base revision 27 carry no timed path (ties,
scan enables in the function mode and the like), and of the north
revision's 113, the same kinds.

A partial sign-off run of the base layout of M6 passed frozen (base layers,
pins, pin order, outline, met5), equiv against the synthesis of the patched
RTL, rtl against the patched RTL, structure, crossings, placement, antenna,
macros, grid, parasitics, slack in every mode and corner, power, IR drop,
sdc, constraints and exceptions; it was stopped before routing, DRC and LVS
had ended, for M7. It failed electrical and clocks as S29 does (158 pins
over the slew limit, worst 2.551 ns).

5.1 Why the limits are missed
-----------------------------

The spares stand in 40 groups on a grid of about 350 um, and only the four
west-column groups west_0 to west_3 lie within 250 um of the register file
and the fire sequencer's control logic. They hold 8 inverters, 8 NOR2, 4
MUX2 and 4 reset flip-flops, fewer than the change needs, so part of it
sits 300 to 650 um from the nets it joins, and the new nets carry 0.205 fF
a micron in sign-off's slow-corner extraction (median of the new nets).

The probe ``runs/probes/eco_reach.py`` (``make eco-reach``, after the
sign-off runs) reads, for each standing net that the change taps, its
driver, the distance from the driver to the nearest spare cell of any kind,
the net's capacitance in the slow-corner extraction of release 1.2 (the
``romansh_pdp`` configuration's run on the start layout, whose final DEF has
the recorded digest) and of S29, and
the load at which the driver's output transition reaches 0.675 ns at
ss_100C_1v60, from its Liberty table at the least input transition, its
best case. Its output for the base layout is given in the following table.

.. table:: Standing drivers that the change taps (base, S29, ``make eco-reach``)

   ======================== ============ ========= ======== ======== ======= ======= ============
   Net                      Driver       To spare  1.2 (fF) 1.3 (fF) Least   Limit   Verdict
                                         (um)                        (fF)    (fF)
   ======================== ============ ========= ======== ======== ======= ======= ============
   ``_027903_``, late 0     nor2b_1      165.4     5.4      44.0     39.3    21.1    beyond reach
   ``_027964_``, late 1     nor2_1       174.2     4.9      53.4     40.6    22.2    beyond reach
   ``net5839``, late 2      buf_1        171.7     3.8      61.1     39.0    35.9    beyond reach
   ``_028130_``, late 3     nand2b_1     175.5     2.7      59.5     38.7    41.6    over limit
   ``net5551``, hrdata[24]  nand4_1      136.5     0.4      40.3     28.3    20.6    beyond reach
   ``net5841``, hrdata[1]   nand2_1      93.4      0.3      74.4     19.4    41.8    over limit
   ``_007049_``, DIE1 write inv_1        76.7      19.6     207.3    35.3    54.1    over limit
   ``_007034_``, DIE0 write inv_1        16.4      10.1     139.5    13.4    54.1    over limit
   ======================== ============ ========= ======== ======== ======= ======= ============

"Least" is the release 1.2 load plus the shortest branch to any spare, with
no pin load; where it exceeds the limit, no choice of release 1.2's spares
can carry that tap within the slew target, whatever the buffering after it.
Four taps are beyond reach: the late terms of dies 0, 1 and 2 in the
UNDERRUN event, whose single-strength drivers sit 165 to 175 um from the
nearest spare, and the register file's gate of hrdata[24], 137 um away. Of
the 23 standing nets that the change taps, 8 are under the limit at their
best case, 11 are over it with a shorter branch possible, and those 4 are
beyond reach. The taps over the limit need a spare nearer the driver and
buffers from free spares on their long branches; the new flip-flops need
clock leaves within about 100 um, where only the reset flip-flop of west_0
lies within 150 um of a register of the hclk branch.

The same target's second probe, ``runs/probes/eco_cone.py``, walks the
four taps' cones two cells up in release 1.2's base layout. For the late
terms of dies 0 and 1 every cell there is a single-strength gate of the
same cluster, 137 to 184 um from a spare, and the registers that feed them
(``u_fire_seq.lines_end[0][16]`` and ``[1][16]``, sdfxtp_1) are 167 and 177
um away; only die 2's cone has a buffer (buf_2) within 92 um. So the UNDERRUN
mask per die has no tap within reach in these cones. The probe's walk of loads
(``--loads``) follows hrdata[24] after its gate through an inverter pair to
a clkinv_4 at (109, 560), whose net runs to a buf_6 at (45, 854) across
the box that holds group west_2 (101, 699), so a mapping that joins bit 24
there may be within reach; it was not tried.

Closing release 1.3 therefore needs spares beside the fire sequencer's
UNDERRUN logic, which is a change of the base layers, or another form of the
UNDERRUN mask that no probe here has looked for, and for the rest another
mapping of the taps over the limit with buffers from free spares. These are
left open.

6 Verification of the patched copies
====================================

The testbench patch adds its cases to the existing twelve runs. The BLANK
set runs in the overrun run: one 16-line job with staggers 2, 0, 3 and 1,
offsets 12, 0, 40 and 25 and ROT_STEP 7, whose strobes 8 and 9 come in the
middle of batch 1, so that die 1 sends lines 8 and 9 late and die 3 line 8.
It runs without BLANK, then with BLANK on each die alone, on dies 1 and 3
and on all four; BLANK for the next job is written after strobe 4 of each.
Each job is checked against the model and compared word by word with the job
without BLANK (strobe, die, address, sol, cycle from the strobe, data, and
the batches' timing). The registers run reads BLANK back for each die and
METAL_REV alone, and the reset_fabric run writes BLANK during its job.

The sign-off command's bench, mutants and coverage checks of the patched
copies gave the figures of the following table in S29 and S30; the bench
times are those of the partial runs of the patched copies before them.

.. table:: Verification of the patched copies

   =========================== ==================== ==========================
   Figure                      Release 1.3          Release 1.2
   =========================== ==================== ==========================
   Mutants, all modules        27 of 30             26 of 30
   Mutants, control logic      18 of 20             18 of 20
   Lines covered               99.47% (1305/1312)   99.46%
   Branches covered            97.92% (519/530)     97.92%
   Bench, all runs             48 to 61 s           50 s in the same machine
   Overrun run                 8.2 to 9.3 s         2.1 s
   bench_line_cycles           629                  629
   =========================== ==================== ==========================

Each new check was seen to fail on a broken copy of the RTL or a bad bench
input, 18 cases in all. Among them: BLANK not applied to the blank flag
(``overrun: strobe 0 die 1 line 0 addr 0: got dff8b600, expected
00000000``), UNDERRUN not masked (``UNDERRUN is 1, expected 0``), BLANK taken
at once instead of at the job start, a blanked line started 16 cycles late
(caught only by the comparison with the job without BLANK), BLANK not
readable or not per die, BLANK without reset, METAL_REV 0 or ID bits 3:2 not
zero, mutant 30 planted in a copy, a second held strobe acted on, and a map access cut
by ``prst_n`` that ends two cycles late. The survivors are 11 (the map wait
state passes through the launch state, which the stated bound of four
``hclk`` edges allows), 16 and 20 (a line counts as complete one or two
cycles early, before any read of it), and 90 and 101, equivalent at the
ports by the reasoning of release 1.0's verification record. BLANK was not
run with back-pressure on the fire port, with a full ring, or in the
four-state simulator.

7 Checks of the change
======================

The change's own checks are given in the following table.

.. table:: Checks of the change

   ====================================== ============================ ===================================
   Check                                  Result                       Seen to fail on
   ====================================== ============================ ===================================
   start digests (``flow/eco_start.sh``)  both revisions equal         one digest changed
   revisions' logical edits               PASS, 164 edits each         one north edit on another net
   (``flow/eco_compare.py``)
   mask comparison                        see the integration notes,   the patched GDS missing
   (``flow/gds_compare.py``)              section 8                    ("gds_compare: no file")
   edit list on the placed netlist,       PASS (C2)                    M3's list (difference at
   sign-off equiv against the patched                                  ``u_fire_seq.read_valid``, by
   synthesis                                                           the equivalence checker)
   ====================================== ============================ ===================================

The equivalence checker gave no answer on the placed netlist with the edit
list within its budget (section 8 of the tool notes, "ROMANSH-PDP tool
set"), so continuous integration judges it with the sign-off command's equiv
check (C2, the ``eco-ci-equiv`` target).

8 Not checked
=============

The hand-off views of the patched layouts (``make eco-handoff``) were not
built, because the layouts are not signed off, so the pin-move table against
release 1.2 was not made from them; the frozen check of S29 and S30 found no
pin and no pin order changed. The release runs of the four configurations
and the clean-clone rebuild of release 1.3 were not made. Other mappings of
the change's taps, and buffering of its long branches from free spares, were
not tried (section 5.1). The BLANK cases ran on both patched netlists in
the command's gate-level runs of S29 and S30, but not with back-pressure on
the fire port or with a full ring.
