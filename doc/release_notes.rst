..
   ============================================================================
   release_notes.rst : contents, build and limits of each release
   ============================================================================

==========================
ROMANSH-PDP release notes
==========================

1 Contents
==========

A release is named by its commit (section 6). Release 1.1 holds
``romansh_pdp``, the print-data path of one ink plane, in two revisions on one
frozen netlist: ``base`` (die 2,664.32 x 1,675.52 um) and ``north`` (die
2,664.32 x 1,588.48 um, a north strip of 87.04 um ceded). Both keep the
outline and every pin of release 1.0. The sources, constraints, layout
scripts and sign-off configurations are committed. The views that go to the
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
insertion delays, the power and IR-drop share and the SRAM estimates. The pin
tables of both revisions are generated from the released layouts.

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

In release 1.1 both revisions pass the sign-off command at the limits of the
specification as release runs (S19 and S20). Release 1.1's first release
commit, 631bc39, passed the ``base`` revision (S17) and failed the ``north``
revision on the slew at five clock pins (S18); the release commit adds the
ECO's clock-net split that mends it, and leaves the netlist and the base's
layout as they were. Both revisions of release 1.0 pass (S13 and S14). The
figures are those that the README gives. The release runs, the clean-clone
rebuild and its wall time are recorded in ``runs/release_1_1.rst`` for
release 1.1 and in ``runs/closure.rst`` for release 1.0.

4 Release 1.1
=============

4.1 Changes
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

4.2 Figures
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

4.3 Known limits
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

5 Release 1.0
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

6 Releases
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
   ======= =========== ========== ================================================================

Commit 631bc39 was release 1.1's first release commit. Its ``base`` revision
passed (S17) with the layout that 46c548b repeats, and its ``north`` revision
failed on one slew (S18), so it is no release of its own.
