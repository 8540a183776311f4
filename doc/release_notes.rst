..
   ============================================================================
   release_notes.rst : contents, build and limits of release 1.0
   ============================================================================

==============================
ROMANSH-PDP release 1.0 notes
==============================

1 Contents
==========

Release 1.0 is the commit tagged ``v1.0``. It holds ``romansh_pdp``, the
print-data path of one ink plane, in two revisions on one frozen netlist:
``base`` (die 2,664.32 x 1,675.52 um) and ``north`` (die 2,664.32 x
1,588.48 um, a north strip of 87.04 um ceded). The sources, constraints, layout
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

Both revisions pass the sign-off command at the limits of the specification,
with the figures that the README gives. The release runs, the clean-clone
rebuild and its wall time are recorded in ``runs/closure.rst``.

4 Known limits and open items
=============================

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
   Reset crossings                        ``prst_n`` and ``hresetn`` are listed with reasons and not
                                          verified by the sign-off command
   Surviving mutants                      two change latencies that the interface description does
                                          not bound, two are equivalent by reasoning only
   Antenna buffers at SRAM pins           placed by a test that approximates the sign-off rule
   IR-drop share                          1% proposed for the block, to be agreed with the chip
   North strip                            both revisions ship until the chip floorplan is decided
   ====================================== ==========================================================

5 Releases
==========

A release is named by the commit that it is built from. A tag on that commit
is only an addition to this name, because a tag can be moved or deleted while
the commit stays. The releases are given in the following table.

.. table:: Releases

   ======= =========== ========== ================================================================
   Release Commit      Date       Contents
   ======= =========== ========== ================================================================
   1.0     ``e19fcd2`` 2026-12-20 ``base`` and ``north`` signed off and handed off on one netlist
   ======= =========== ========== ================================================================
