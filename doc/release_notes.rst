..
   ============================================================================
   release_notes.rst : contents, build and limits of each release
   ============================================================================

==========================
ROMANSH-PDP release notes
==========================

1 Contents
==========

A release is named by its commit (section 8). Release 1.3 holds
``romansh_pdp``, the print-data path of one ink plane, in two revisions on one
netlist with spare cells: ``base`` (die 2,644.54 x 1,664.64 um) and
``north`` (die 2,644.54 x 1,580.32 um, a north strip of 84.32 um ceded). It
keeps release 1.2's outline, re-fitted there to 42% utilization, so every pin
stands where release 1.2 put it and has moved against releases 1.0 and 1.1;
the hand-off check tabulates the moves. The sources,
constraints, layout scripts and sign-off configurations are committed. The views that go to the
chip integrator are built from them and are given in the following table, for
each revision.

.. table:: Delivered views

   ================== ========================================= ==============================
   View               Built by                                  Where
   ================== ========================================= ==============================
   GDS                ``make signoff`` or ``make handoff``      ``build/flow/REV/handoff``
   LEF abstract       ``make handoff``                          ``build/flow/REV/handoff``
   Liberty, 3 corners ``make handoff``                          ``build/flow/REV/handoff``
   Routed netlist     ``make handoff``                          ``build/flow/REV/handoff``
   SPEF, 3 corners    ``make handoff``                          ``build/flow/REV/handoff``
   SDC, 3 modes       ``make handoff``                          ``build/flow/REV/handoff``
   Sign-off result    ``make signoff``                          ``build/signoff``
   ================== ========================================= ==============================

The integration notes give the pins, port budgets, clocks and resets, the
insertion delays, the power and IR-drop share, the SRAM estimates and the
spare cells with the way to make a metal-only change. The pin tables, the
pin-move table and the spare tables of both revisions are generated from the
released layouts.

2 Building
==========

The tools that the README lists must be installed, with the sky130A PDK in
``$PDK_ROOT``. From a clean checkout, ``make signoff`` builds both revisions to
GDS side by side, runs the project's own checks and the pin comparison, and
runs the sign-off command on each, with ``SIGNOFF_FLAGS=--release`` for a
release run. ``make handoff`` then writes and checks the views. Every stage
and result repeats exactly at the thread counts that the Makefile gives.

3 Results
=========

In release 1.3 both revisions pass the sign-off command at the limits of
the specification as release runs (S39 and S40). Both revisions of release
1.2 pass (S27 and S28), as do both of release 1.1 (S19 and S20) and of
release 1.0 (S13 and S14). The figures are those that the README gives. The
release runs, the clean-clone rebuild and its wall time are recorded in the
run records of each release.

4 Release 1.3
=============

4.1 Changes
-----------

Release 1.3 adds two functions and repairs five faults of release 1.2, and
lays out both revisions anew from the repaired RTL on release 1.2's outline
and floorplan. Its changes and their reasons are given in the following
table.

.. table:: Changes of release 1.3

   ====================================== ==========================================================
   Change                                 Reason
   ====================================== ==========================================================
   BLANK in bit 24 of DIE0 to DIE3        a failed printhead die is kept from firing while the
                                          press prints on (interface description, section 7.6)
   METAL_REV in bits 1:0 of ID, reads 1   software tells the release that carries BLANK
   Ring places freed when every die has   strobe order held batches back after an OVERRUN or a
   sent or skipped the line               slow fire side
   ``hreadyout`` held low only for a      an IDLE right after a fabric reset got a wait state
   taken transfer
   No multicycle path from ``hresetn`` to its proof was false, and it left a data phase that ends
   ``hreadyout``                          on the first edge after the release untimed
   Toggle-pair compares taken into        a reset of one domain alone could be taken as a request,
   registers on the link reset, START and an acknowledge or an event
   map data taken two edges before their
   request is confirmed
   BUSY falls on the edge that sets DONE  the order rested on crossing delays that no constraint
                                          bounds
   BLANK a packed vector                  the sign-off command's RTL check paired the unpacked
                                          array's elements in reverse
   Layout ECO's jumper test looks for the a gate on a macro input's lower wiring was taken as a
   driver, setup repaired to 0.25 ns      diode (antenna ratio 8,175 in sign-off), and a stitch
                                          path ended under release 1.1's +0.264 ns
   North revision: ECO hold repaired to   sign-off read four corner-turn shift ends 0.066 ns worse
   0.10 ns, channel 0's spares in the     than the flow, and channel 0 ended at 15.02% to 15.13%,
   ring street                            over the floorplan check's 15%
   Testbench: place model per die, pause  the tests that show the faults above fail before their
   check with the fire side stalled,      repairs; the tests that hold one end of a toggle pair
   STATUS watched at each job end, unit   stand in the unit test, since the sign-off command's bench
   tests of one-domain resets in          may not reach inside the design
   continuous integration
   ====================================== ==========================================================

Release 1.3 was first made as a change in the metal masks alone on release
1.2's layouts, which did not sign off (run record "Release 1.3: BLANK and
METAL_REV in the metal masks"). Its patches and scripts stay in ``eco/``,
``flow/`` and ``tools/eco.mk``, outside the build and continuous
integration, and run at commit 1b0db69.

4.2 Figures
-----------

The main figures of releases 1.2 and 1.3 are given in the following table,
from the release runs S27 and S28 (1.2) and S39 and S40 (1.3).

.. table:: Release figures of release 1.3

   ============================== ============== ============== ============== ==============
   Figure                         base 1.2       base 1.3       north 1.2      north 1.3
   ============================== ============== ============== ============== ==============
   Synthesized cells              42,647         43,774         42,647         43,774
   Utilization (plan's)           42.31%         42.72%         47.25%         47.54%
   Global-route overflow          4,301          4,962          9,694          7,425
   Worst slew, slow               0.663 ns       0.665 ns       0.658 ns       0.650 ns
   Setup slack, slow              +0.400 ns      +0.357 ns      +0.389 ns      +0.374 ns
   Hold slack, fast               +0.087 ns      +0.095 ns      +0.025 ns      +0.053 ns
   Workload power                 118.9 mW       118.7 mW       119.6 mW       119.5 mW
   Static IR drop                 0.42%          0.43%          0.44%          0.44%
   DRC, LVS                       0, clean       0, clean       0, clean       0, clean
   Mutants, all and control       26/30, 18/20   27/30, 17/20   the base's     the base's
   Verdict                        PASS           PASS           PASS           PASS
   ============================== ============== ============== ============== ==============

4.3 Known limits
----------------

The limits and open items of release 1.3 are given in the following table.

.. table:: Open items of release 1.3

   ====================================== ==========================================================
   Item                                   State
   ====================================== ==========================================================
   Control mutants                        17 of 20 caught, one under release 1.1's 18; survivors
                                          10, 16 and 20 change timing within stated bounds, and 90,
                                          102 and 103 show no difference at the ports
   Floorplan check of ``north``           passes with little to spare: west column 67.68% against
                                          68%; channel 0 at 13.76% only with its spare groups in
                                          the ring street
   Hold margin                            +0.095 ns (``base``) and +0.053 ns (``north``) at the
                                          fast corner, where the flow's extraction is not
                                          calibrated to sign-off's
   Routing margin                         global route overflows the capacity that the router holds
                                          back by 4,962 tracks (``base``) and 7,425 (``north``);
                                          detailed routing is clean
   Crossing bound after a fabric reset    the print link reset within two ``pclk`` edges of the
                                          register file's clear (about 23 ns against 24 ns) rests
                                          on the constraints and the recovery checks, not on a
                                          timing check of its own
   Clock insertion                        mean ``pclk`` insertion at slow 1.21 ns (``base``) and
                                          0.63 ns (``north``) above release 1.2's, not traced
   SRAM timing                            typical-only view with a 10% derate, so every slack
                                          through a macro is an estimate
   Reset crossings                        ``prst_n`` and ``hresetn`` are listed with reasons and not
                                          verified by the sign-off command
   IR-drop share                          1% proposed for the block, to be agreed with the chip
   North strip                            both revisions ship until the chip floorplan is decided
   ====================================== ==========================================================

5 Release 1.2
=============

5.1 Changes
-----------

Release 1.2 is a new base layer of both revisions, built for tapeout, on an
outline re-fitted to the netlist of release 1.1. The RTL, the function at the
ports, the testbench and the interface description are those of release 1.1.
Its changes and their reasons are given in the following table.

.. table:: Changes of release 1.2

   ====================================== ==========================================================
   Change                                 Reason
   ====================================== ==========================================================
   Outline re-fitted to 42% of the routed on release 1.0's outline the routed designs lay at 39.93%
   cell area and the spares, at 1.6:1     and 45.33%, below the 42% and about 48% of the plan
   Floorplan check bounds utilization     it bounded it from above only
   within one point of 42% and 48%
   40 spare groups, 600 spare cells       no change after tapeout could be made in metal alone
   Ring street 100 um, channel 1 75 um    the re-fitted south band of 160 um overflowed the global
                                          route by 13,475 tracks (F5)
   Skew delay rows held in the band       global placement pushed their chains up the channels into
                                          the ring street
   Fire sequencer output registers start  their paths from ``fire_ready`` set release 1.1's worst
   over the fire pins                     setup slack, +0.264 ns
   Cut resistance and layer factors in    the flow read long clock nets up to 24% lighter than
   the flow's extraction, ECO slew limit  sign-off, more than the ECO's slew margin
   0.655 ns
   ECO sizes a clock gate before it       a split buffer legalized far away raised a gate's slew to
   splits its net, and splits detoured    1.02 ns, and a detoured net kept 0.76 ns through five
   nets; eight rounds in the north        rounds
   revision
   Pin moves against release 1.1 in the   no pin can keep release 1.0's coordinates on the new
   hand-off check                         outline
   North revision's hold repair pads no   the padding put 17,131 um2 of hold buffers into the
   end that meets its margin, channel 1   north revision's west column (69.85%) and channel 1 ended
   placed under 13%                       at 16.08%, over the floorplan check's 68% and 15%, so the
                                          first release commit (d9befb5) failed its north release run
   A tied macro pin gets no jumper buffer the ECO buffered two tied ``addr1`` pins of the north
   in the ECO                             revision's u_ring0, whose tie cells stand 87 um away, and
                                          the macro tie check failed (release run S25)
   ====================================== ==========================================================

5.2 Figures
-----------

The main figures of releases 1.1 and 1.2 are given in the following table,
from the release runs S19 and S20 (1.1) and S27 and S28 (1.2).

.. table:: Release figures

   ============================== ============== ============== ============== ==============
   Figure                         base 1.1       base 1.2       north 1.1      north 1.2
   ============================== ============== ============== ============== ==============
   Die width x height (um)        2,664.32 x     2,644.54 x     2,664.32 x     2,644.54 x
                                  1,675.52       1,664.64       1,588.48       1,580.32
   Utilization (plan's)           39.93%         42.31%         45.33%         47.25%
   Global-route overflow          3,333          4,301          6,935          9,694
   Worst slew, slow               0.665 ns       0.663 ns       0.722 ns       0.658 ns
   Setup slack, slow              +0.264 ns      +0.400 ns      +0.607 ns      +0.389 ns
   Hold slack, fast               +0.091 ns      +0.087 ns      +0.093 ns      +0.025 ns
   Workload power                 120.3 mW       118.9 mW       120.2 mW       119.6 mW
   Static IR drop                 0.41%          0.42%          0.41%          0.44%
   DRC, LVS                       0, clean       0, clean       0, clean       0, clean
   Spare cells                    none           600 in 40      none           the base's
                                                 groups
   Verdict                        PASS           PASS           PASS           PASS
   ============================== ============== ============== ============== ==============

5.3 Known limits
----------------

The limits and open items of release 1.2 are given in the following table.

.. table:: Open items of release 1.2

   ====================================== ==========================================================
   Item                                   State
   ====================================== ==========================================================
   Floorplan check of ``north``           passes with little to spare: west column 67.94% against
                                          68%, utilization 47.25% against the lower bound of 47%
   Hold margin of ``north``               +0.025 ns at the fast corner; its repair pads no end that
                                          meets the margin, and the flow reads the fast corner's
                                          clock nets up to 22% lighter than sign-off, so the margin
                                          rests on the sign-off run
   Hold buffers on scan paths             25,443 um2 in ``base`` and 5,677 um2 in ``north``, most on
                                          scan paths that step between clock gates' registers; the
                                          gate order that removes them changes the base's netlist
   Routing margin                         global route overflows the capacity that the router holds
                                          back by 4,301 tracks (``base``) and 9,694 (``north``),
                                          more than release 1.0's 291 and 3,180; five floorplans
                                          were judged, detailed routing is clean
   Mutants and coverage                   26 of 30 and 18 of 20 mutants caught, 99.46% of lines and
                                          97.92% of branches, as in release 1.1; the fire
                                          sequencer's survivor waits for the testbench to unlock
   SRAM timing                            typical-only view with a 10% derate, so every slack
                                          through a macro is an estimate
   Reset crossings                        ``prst_n`` and ``hresetn`` are listed with reasons and not
                                          verified by the sign-off command
   IR-drop share                          1% proposed for the block, to be agreed with the chip
   North strip                            both revisions ship until the chip floorplan is decided
   ====================================== ==========================================================

6 Release 1.1
=============

6.1 Changes
-----------

Release 1.1 recovers workload power, because the chip carries four copies of
the block. Its changes and their reasons are given in the following table.

.. table:: Changes of release 1.1

   ====================================== ==========================================================
   Change                                 Reason
   ====================================== ==========================================================
   Clock gates on the corner-turn staging the registers held their value in most cycles but were
   rows, ring write queue entries, skew   clocked in every one, and drew 28.8 mW of the 109.3 mW
   delay rows, fire FIFO entries and the  of release 1.0 that the design can change
   shadow configuration
   SRAM clock gated by the request        the macro's Liberty charges every clock edge, selected or
                                          not, 20.9 mW for the nine macros in release 1.0
   Units start in their planned places    without the hold multiplexers, global placement from a
   before global placement                free start left the floorplan's order
   Print reset tree built in the flow     the worst recovery path ran through 20 repair buffers,
                                          9.2 ns of the 12.0 ns period
   ``hresetn`` bounds on ports and        the Liberty views could not carry bounds on internal
   clocks only                            pins, so the chip had to add its own
   Hand-off check of antenna figures,     the check read neither, and the integrator holds release
   obstructions and release 1.0's pins    1.0's abstracts
   Releases named by commit               the tag that named release 1.0 is not in the delivered
                                          repository
   Clock nets over the limit split by the a tree net that routing stretched kept 0.846 ns of slew
   ECO                                    in the north revision (S18), because the ECO's repair
                                          passed clock nets by
   ====================================== ==========================================================

The function at the ports is that of release 1.0. The testbench, the model
and the interface description are unchanged, and the twelve runs pass with
629 cycles a line on the workload.

6.2 Figures
-----------

The main figures of both releases are given in the following table, from the
release runs S13 and S14 (1.0) and S19 and S20 (1.1).

.. table:: Release figures

   ============================== ============== ============== ============== ==============
   Figure                         base 1.0       base 1.1       north 1.0      north 1.1
   ============================== ============== ============== ============== ==============
   Workload power                 163.3 mW       120.3 mW       161.9 mW       120.2 mW
   Setup slack, slow              +0.727 ns      +0.264 ns      +0.346 ns      +0.607 ns
   Hold slack, fast               +0.090 ns      +0.091 ns      +0.090 ns      +0.093 ns
   Recovery slack, slow           +1.719 ns      +3.436 ns      +1.515 ns      +2.943 ns
   Global-route overflow          291            3,333          3,180          6,935
   Utilization (plan's)           41.98%         39.93%         47.80%         45.33%
   Static IR drop                 0.45%          0.41% (7.3 mV) 0.49%          0.41% (7.4 mV)
   Cells (synthesized)            51,657         42,647         51,657         42,647
   DRC, LVS                       0, clean       0, clean       0, clean       0, clean
   ============================== ============== ============== ============== ==============

6.3 Known limits
----------------

The limits and open items of release 1.1 are given in the following table.

.. table:: Open items of release 1.1

   ====================================== ==========================================================
   Item                                   State
   ====================================== ==========================================================
   Clock slew margin                      the worst slew is 0.722 ns against 0.75 ns, on the ``pclk``
                                          root net, to which sign-off's extraction gives 24% more
                                          capacitance than the flow's
   Routing margin                         global route overflows the capacity that the router holds
                                          back by 3,333 tracks (``base``) and 6,935 (``north``),
                                          more than in release 1.0; detailed routing is clean
   Utilization                            below the 42% and 48% that sized the outline, which stays
                                          that of release 1.0
   Mutants and coverage                   26 of 30 and 18 of 20 mutants caught (release 1.0: 28 and
                                          18); coverage 99.46% of lines and 97.92% of branches
                                          (99.47% and 97.97%); the testbench is that of release 1.0
   Setup margin                           the halftone loop keeps less margin than in release 1.0
   SRAM timing                            typical-only view with a 10% derate, so every slack
                                          through a macro is an estimate
   Reset crossings                        ``prst_n`` and ``hresetn`` are listed with reasons and not
                                          verified by the sign-off command
   IR-drop share                          1% proposed for the block, to be agreed with the chip
   North strip                            both revisions ship until the chip floorplan is decided
   ====================================== ==========================================================

7 Release 1.0
=============

The limits and open items of release 1.0 are given in the following table.

.. table:: Open items of release 1.0

   ====================================== ==========================================================
   Item                                   State
   ====================================== ==========================================================
   Routing margin                         global route overflows the capacity that the router holds
                                          back by 291 tracks (``base``) and 3,180 (``north``); no
                                          edge is over its raw capacity and detailed routing is
                                          clean, but a metal-only ECO finds little room
   SRAM timing                            typical-only view with a 10% derate, so every slack
                                          through a macro is an estimate
   Liberty views and ``hresetn``          the views time ``hresetn`` into the ``pclk`` synchronizer
                                          against the crossing bound; the chip must bound it
                                          (answered in release 1.1)
   Reset crossings                        ``prst_n`` and ``hresetn`` are listed with reasons and not
                                          verified by the sign-off command
   Surviving mutants                      two change latencies that the interface description does
                                          not bound, two are equivalent by reasoning only
   Antenna buffers at SRAM pins           placed by a test that approximates the sign-off rule
   IR-drop share                          1% proposed for the block, to be agreed with the chip
   North strip                            both revisions ship until the chip floorplan is decided
   ====================================== ==========================================================

8 Releases
==========

A release is named by the commit that it is built from. A tag on that commit
is only an addition to this name, because a tag can be moved or deleted while
the commit stays. The releases are given in the following table.

.. table:: Releases

   ======= =========== ========== ================================================================
   Release Commit      Date       Contents
   ======= =========== ========== ================================================================
   1.0     ``e19fcd2`` 2026-12-20 ``base`` and ``north`` signed off and handed off on one netlist
   1.1     ``46c548b`` 2026-12-20 workload power recovered by clock gating, reset tree, ``hresetn``
                                  bounds that the views carry, hand-off checks of antenna figures,
                                  obstructions and release 1.0's pins, clock nets split by the
                                  ECO; ``base`` and ``north`` signed off
   1.2     ``3c29eca`` 2026-12-21 outline re-fitted to 42%, 40 spare groups, extraction calibrated
                                  to sign-off, fire sequencer beside its pins, pin moves against
                                  1.1, north hold repair without padding, tied SRAM pins kept on
                                  their tie cells; ``base`` and ``north`` signed off
   1.3     ``b8c9734`` 2026-12-22 BLANK and METAL_REV, ring places freed when every die is done,
                                  no wait state on an IDLE after a fabric reset, no multicycle
                                  path to ``hreadyout``, one-domain resets kept off the crossing,
                                  DONE before BUSY's fall; both revisions laid out anew on 1.2's
                                  outline and signed off (S39, S40)
   ======= =========== ========== ================================================================

Release 1.3 was first attempted as a change in the metal masks alone on
release 1.2's base layers; that attempt was not signed off (S29 and S30 on
a9cf92f) and is no release.

Commits d9befb5 and 1605535 were release 1.2's first and second release
commits. Both built the ``base`` layout that 3c29eca repeats, which passed in
each (S21, S24). The ``north`` revision of d9befb5 failed its floorplan
check (S22), and that of 1605535 the macro tie check inside the faults check
(S25), so neither is a release of its own.

Commit 631bc39 was release 1.1's first release commit. Its ``base`` revision
passed (S17) with the layout that 46c548b repeats, and its ``north`` revision
failed on one slew (S18), so it is no release of its own.
