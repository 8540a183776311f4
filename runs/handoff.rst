..
   ============================================================================
   handoff.rst : hand-off views of both revisions and their checks
   ============================================================================

==========================================
Hand-off views of both revisions (H1)
==========================================

Run H1 is ``make handoff`` on the layouts of the flow runs of both revisions
at commit a5e098c, with the view scripts and checks of commit 08a3bbd. The
stage scripts, settings and constraints did not change between the two
commits. make was given ``-o`` for each revision's finished database, GDS,
DEF and netlist, so that no flow stage could start. Timing figures are
OpenSTA's (``sta`` 3.1.0) with the hand-off SPEF at ss_100C_1v60 and
ff_n40C_1v95. The SRAM clock pin figures rest on the typical-only SRAM view
and are estimates.

1 Views
=======

``make handoff`` writes the views of ``base`` and then of ``north`` into
``build/flow/base/handoff`` and ``build/flow/north/handoff``, and then runs
``make handoff-check``. The views of each revision are given in the following
table.

.. table:: Hand-off views of one revision

   ========== ========================================== ===============================================
   View       File                                       Written
   ========== ========================================== ===============================================
   GDS        ``romansh_pdp.gds``                        copy of the flow's final GDS, pins on datatypes
                                                         16 and 20
   LEF        ``romansh_pdp.lef``                        abstract of ``10_finish``
   Netlist    ``romansh_pdp.v``                          same session as the LEF, fill cells left out
   Liberty    ``romansh_pdp_{slow,typ,fast}.lib``        one session a corner, with that corner's cells
                                                         and no input driver
   SPEF       ``romansh_pdp_{slow,typ,fast}.spef``       in the Liberty session of the corner, with the
                                                         maximum, nominal and minimum rules
   SDC        ``romansh_pdp_{func,shift,capture}.sdc``   one session a mode
   ========== ========================================== ===============================================

The GDS top cell ``romansh_pdp`` spans 2,664.32 x 1,675.52 um in ``base`` and
2,664.32 x 1,588.48 um in ``north``, as KLayout reads it. On the finished
layouts ``make handoff`` took 4 min 38 s: 60 s for the views of each
revision, and the rest for the checks at ``-j 4`` and the stamp comparison of
the unchanged stages. From a clean checkout the two
flows come first: ``make handoff`` in a fresh clone at commit 6bb0fcc, at the
default 4 threads, took 33 min 37 s and ended with every check passed. Its
base DEF, LEF and fast Liberty were byte-identical to those of the runs at
a5e098c, and its timing tables equal the ones below.

2 Constraints at the fast corner
================================

The mode constraints were written with the input driver bound to the first
library that the session read, the slow one. A session at the fast corner
alone, as the chip's sign-off reads each corner, stopped at the first driver
line and read nothing after it:

.. code-block:: text

   Error 115: romansh_pdp_func.sdc line 563, library 'sky130_fd_sc_hd__ss_100C_1v60' not found.

The view script now drops the library's name from ``set_driving_cell``, so
that the driver is taken from the corner's own library (commit cba499d).
``make handoff-check`` reads every mode's file at each corner alone, with that
corner's cells, and requires both clocks. All 18 readings pass, and a copy of
the functional file with the library name put back fails with the error
above.

3 LEF pins
==========

``flow/check_abstract.py`` compares every pin shape of a LEF with the DEF of
its own layout (layer, position and size, in database units, and direction
and use), and the north revision's LEF with the base's. The north cut lowers
the north edge by the strip and leaves the die's lower left corner at the
origin of both DEFs, so the shift that the outline implies is zero in x and
y, and every south, west and east pin is compared in place. The results are
given in the following table.

.. table:: LEF checks, layouts of the flow runs at a5e098c

   ======================================== ======= ============================== ========
   Check                                    Pins    Shapes or pins by edge         Result
   ======================================== ======= ============================== ========
   ``base`` LEF against its DEF             221     S 109, W 202, E 138, N 0       PASS
   ``north`` LEF against its DEF            221     S 109, W 202, E 138, N 0       PASS
   ``north`` LEF against ``base`` LEF       221     pins S 109, W 89, E 25; strip  PASS
                                                    87.04 um, shift 0
   ``base`` LEF copy, ``ct_valid`` moved    221     one difference                 FAIL
   0.46 um along the edge
   ``north`` LEF copy, ``hsel`` moved       221     one difference                 FAIL
   0.46 um along the edge
   ======================================== ======= ============================== ========

The west and east counts hold the supply pins, which are on both edges. The
first copy is made and checked by every ``make handoff-check``, and the
target fails when that copy passes. The second was run once by hand.

4 Liberty corners
=================

``flow/check_liberty.py`` reads each view's library name and its nominal
voltage and temperature against the kit's Liberty of the corner, and requires
every clock-to-output arc and both insertion delays to fall from slow over
typical to fast. Both revisions pass, with the figures in the following
table.

.. table:: Liberty views, layouts of the flow runs at a5e098c

   ======== ===================== ================================ ===========================
   Corner   Library               Conditions                       Cells of
   ======== ===================== ================================ ===========================
   slow     ``romansh_pdp_slow``  1.60 V, 100 C                    sky130_fd_sc_hd__ss_100C_1v60
   typ      ``romansh_pdp_typ``   1.80 V, 25 C                     sky130_fd_sc_hd__tt_025C_1v80
   fast     ``romansh_pdp_fast``  1.95 V, -40 C                    sky130_fd_sc_hd__ff_n40C_1v95
   ======== ===================== ================================ ===========================

The fast clock-to-output is at most 0.36 of the slow one on all 86 outputs
(``scan_out[5]``, 3.057 against 8.597 ns in ``base``), so the fast view does
not carry the slow corner's delays. A copy of the fast view with the slow
view's tables under the fast header fails on every output. Section 5 shows
the fast view's outputs within 1 ps of fast flat timing once both count the
budgets from the same point.

5 Views against flat timing
===========================

Each corner's Liberty view is timed in a wrapper that holds one instance of
the block, with every port straight through, under the block's functional
constraints (``constraints/romansh_pdp_func.sdc``). The flat run times the
routed netlist with the SPEF and the hand-off functional constraints of the
same corner, in the same tool. The port groups are given in the following
table, by interface as the constraints budget them.

.. table:: Port groups

   ============== ===== ==========================================================
   Group          Dir   Ports
   ============== ===== ==========================================================
   contone_in     in    ``ct_data``, ``ct_valid``
   fire_ready     in    ``fire_ready``
   line_start     in    ``line_start``
   resets         in    ``prst_n``, ``hresetn``
   ahb_in         in    ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``,
                        ``hwdata``, ``hready``
   ct_ready       out   ``ct_ready``
   fire_out       out   ``fire_data``, ``fire_die``, ``fire_addr``, ``fire_sol``,
                        ``fire_valid``
   ahb_out        out   ``hreadyout``, ``hresp``, ``hrdata``, ``irq``
   scan_out       out   ``scan_out``
   ============== ===== ==========================================================

The wrapper is timed twice. In the view run the clocks are ideal, as a chip
that times the block through its view before its own tree is built. In the
shifted run the clocks are propagated and every budget is moved by the
arrival at the flat run's reference register, late for setup and early for
hold, so that both runs count the budgets from the same point. The worst
slack of each group is given in the following two tables, in ns. A
difference is the wrapper's slack less the flat slack, and ``resets`` has no
hold check, since the constraints exempt both reset pins.

.. table:: ``base``, layout of the flow run at a5e098c

   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   Corner Group        Setup   View    Diff    Shifted  Hold    View    Diff    Shifted
                       flat                    diff     flat                    diff
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   slow   contone_in   1.529   1.887   +0.358  -0.002   0.711   1.381   +0.671  -0.002
   slow   fire_ready   1.132   1.492   +0.360  -0.000   0.748   1.420   +0.671  -0.001
   slow   line_start   2.021   2.383   +0.363  +0.003   1.953   2.625   +0.672  -0.001
   slow   resets       2.261   2.258   -0.003  +2.889   none    none
   slow   ahb_in       6.850   6.936   +0.085  +0.001   0.507   0.735   +0.228  -0.002
   slow   ct_ready     4.170   4.353   +0.183  -0.005   1.773   1.648   -0.126  -0.005
   slow   fire_out     4.248   4.428   +0.180  -0.008   1.316   1.189   -0.126  -0.005
   slow   ahb_out      2.261   2.258   -0.003  +1.283   1.578   1.387   -0.191  +0.000
   slow   scan_out     2.055   2.239   +0.184  -0.004   2.396   2.272   -0.125  -0.004
   fast   contone_in   5.070   5.216   +0.146  -0.000   0.199   0.416   +0.216  -0.000
   fast   fire_ready   5.024   5.171   +0.147  +0.000   0.186   0.403   +0.216  -0.000
   fast   line_start   4.446   4.593   +0.146  -0.000   0.617   0.834   +0.217  -0.000
   fast   resets       6.894   6.893   -0.001  +1.051   none    none
   fast   ahb_in       9.326   9.367   +0.041  +0.000   0.099   0.176   +0.078  -0.001
   fast   ct_ready     5.556   5.597   +0.040  -0.001   0.554   0.525   -0.029  -0.000
   fast   fire_out     5.569   5.609   +0.040  -0.001   0.390   0.361   -0.029  +0.000
   fast   ahb_out      6.894   6.893   -0.001  +0.643   0.476   0.418   -0.059  +0.000
   fast   scan_out     5.175   5.215   +0.040  -0.001   0.753   0.724   -0.029  -0.000
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========

.. table:: ``north``, layout of the flow run at a5e098c

   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   Corner Group        Setup   View    Diff    Shifted  Hold    View    Diff    Shifted
                       flat                    diff     flat                    diff
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   slow   contone_in   1.488   1.801   +0.313  -0.000   0.746   1.434   +0.688  -0.003
   slow   fire_ready   0.700   1.014   +0.315  +0.002   1.056   1.745   +0.689  -0.002
   slow   line_start   2.034   2.348   +0.315  +0.002   1.925   2.613   +0.688  -0.003
   slow   resets       1.577   1.574   -0.003  +2.684   none    none
   slow   ahb_in       6.627   6.708   +0.081  +0.001   0.498   0.708   +0.211  -0.002
   slow   ct_ready     3.436   3.630   +0.194  -0.006   2.394   2.220   -0.174  -0.003
   slow   fire_out     4.211   4.405   +0.194  -0.006   1.280   1.106   -0.174  -0.003
   slow   ahb_out      1.577   1.574   -0.003  +2.077   1.712   1.537   -0.174  +0.001
   slow   scan_out     1.890   2.084   +0.194  -0.006   1.726   1.551   -0.175  -0.004
   fast   contone_in   5.106   5.264   +0.158  -0.000   0.180   0.375   +0.195  -0.001
   fast   fire_ready   4.925   5.083   +0.159  +0.000   0.276   0.471   +0.196  -0.000
   fast   line_start   4.443   4.602   +0.159  +0.000   0.593   0.788   +0.195  -0.001
   fast   resets       6.630   6.628   -0.001  +0.992   none    none
   fast   ahb_in       9.255   9.296   +0.041  -0.003   0.092   0.163   +0.071  -0.001
   fast   ct_ready     5.337   5.352   +0.016  -0.001   0.709   0.690   -0.020  +0.000
   fast   fire_out     5.595   5.611   +0.016  -0.001   0.367   0.346   -0.020  +0.000
   fast   ahb_out      6.630   6.628   -0.001  +0.915   0.527   0.478   -0.050  -0.000
   fast   scan_out     5.155   5.171   +0.016  -0.001   0.517   0.497   -0.020  -0.000
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========

Every group is timed in all three runs. On every path that starts or ends at a
register the shifted run is within 8 ps of flat timing, so the views carry the
block's arcs, its clock-to-output at each corner and its insertion delay
correctly. The differences of the view run over 20 ps come from the point
that the budgets count from, as the following lines of ``base`` at slow show
for ``ct_valid`` (flat run above, view run below):

.. code-block:: text

   0.000    5.069 ^ u_cfg_cdc.cfg_start_addr[1]$_DFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfrtp_1)
   4.800    9.869 ^ input external delay
   0.001   16.593 ^ u_ingress.skid_data[3]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
           1.529   slack (MET)

   4.800    4.800 ^ input external delay
  -4.597    7.043   macro clock tree delay
  -0.334    6.709   library setup time
           1.887   slack (MET)

The flat run counts every budget from the reference register that the
hand-off constraints name, at its late arrival for setup (5.069 ns) and its
early arrival for hold (4.586 ns), with the 5% derate, while the capturing
register is taken at its own early or late arrival. With ideal clocks the
timer takes the view's own insertion delay off each arc instead, the early
one (4.597 ns) from a setup check and the late one (5.135 ns) from a hold
check, and the budgets then count from the register at the port itself. At
inputs the view run is better by 5.069 - 4.597 = 0.47 ns for setup and
5.135 - 4.586 = 0.55 ns for hold, less 0.11 ns and plus 0.12 ns for the input
driver and slew of the clock port, which an ideal clock leaves out: +0.36 and
+0.67 ns in the table. The spread is about 10% of the insertion delay, from
the derate on both sides of the tree, and so it is 0.15 to 0.22 ns at the fast
corner and smaller on ``hclk``, whose tree is half as long. At outputs the
same shift makes setup better by up to 0.19 ns and hold worse by up to
0.19 ns.

The ``resets`` row and the setup of ``ahb_out`` are the path from ``hresetn``
to ``hreadyout`` under its own maximum delay. That path starts at a port
without an input delay, so the flat run counts no clock arrival on it. The
view run agrees within 3 ps, and the shifted run is off by the output budget's
shift (+0.6 to +2.9 ns), which does not apply to this path.

A chip that times the block through these views with ideal clocks therefore
reads the port hold of ``pclk`` inputs up to 0.22 ns better at the fast corner
(0.69 ns at slow) than flat timing does, and their setup up to 0.16 ns better.
Flat timing with the block's netlist and SPEF stays the check of record for
paths that cross the boundary. With propagated clocks and the budgets
counted from the block's reference register, the views agree with it within
8 ps.

6 Clock insertion delay
=======================

``flow/clock_insertion.tcl`` times the routed netlist with the hand-off SPEF
and functional constraints, without the input driver on the clock ports and
without the derate, and reads the late arrival of the rising edge at every
register clock pin and every SRAM clock pin from a clock edge at the port.
The figures are given in the following table, in ns. Skew is the spread from
the earliest to the latest sink of the group.

.. table:: Insertion delay, layouts of the flow runs at a5e098c

   ======== ====== ====== ========== ======= ======= ======= ======= =======
   Revision Corner Clock  Sinks      Count   Min     Mean    Max     Skew
   ======== ====== ====== ========== ======= ======= ======= ======= =======
   base     slow   pclk   registers  13,122  4.551   4.747   5.089   0.538
   base     slow   pclk   SRAMs      9       4.596   4.733   4.799   0.203
   base     slow   hclk   registers  453     2.577   2.587   2.599   0.022
   base     fast   pclk   registers  13,122  1.648   1.742   1.832   0.184
   base     fast   pclk   SRAMs      9       1.688   1.736   1.775   0.086
   base     fast   hclk   registers  453     0.939   0.945   0.952   0.013
   north    slow   pclk   registers  13,122  4.517   4.662   5.012   0.495
   north    slow   pclk   SRAMs      9       4.541   4.664   4.736   0.195
   north    slow   hclk   registers  453     2.392   2.405   2.413   0.021
   north    fast   pclk   registers  13,122  1.630   1.711   1.799   0.168
   north    fast   pclk   SRAMs      9       1.670   1.700   1.720   0.051
   north    fast   hclk   registers  453     0.881   0.894   0.897   0.016
   ======== ====== ====== ========== ======= ======= ======= ======= =======

No SRAM is clocked by ``hclk``. The second port of each SRAM is deselected,
and its clock pin (``clk1``) is tied off and has no clock. The minimum and
maximum register figures equal the clock tree path delays of the Liberty
views at zero input slew (4.551 and 5.089 ns on ``pclk`` in ``base`` at
slow), which is how the views carry them. The SRAM clock pins lie within the
registers' spread, and their mean is within 14 ps of the registers' mean. The
``pclk`` skew of 0.50 to 0.54 ns at slow is the spread over every register,
clock-gated lanes included, and not the skew between registers that share a
path.

7 Not checked and open
======================

The layouts are those of the flow runs at a5e098c. The final layouts come from
a later run, and every figure above changes with them, so ``make handoff``
must be run again on them. The LEF's obstructions and antenna figures, the
GDS beyond its top cell and extent, the typical SPEF and Liberty beyond their
conditions and delay order, and the shift and capture constraints beyond their
reading were not checked. The hand-off GDS is the flow's final GDS and was not
run through DRC or LVS here. The SPEF of the views is extracted again in the
view session and was not compared with the flow's own final SPEF.

The constraints of commit f6ab0b5 bound ``hresetn`` to its reset
synchronizers by pin (``u_hrst_sync.stage*/RESET_B`` and
``u_cfg_cdc.u_fabric_reset_print.stage*/RESET_B``). The wrapper cannot see
those pins, so the bound and its hold exception are dropped there (OpenSTA's
warning 473), and the view times ``hresetn`` into the print-domain
synchronizer against the 12.0 ns crossing bound instead of one ``hclk``
period. On a base layout built with those constraints, the shifted run read
-0.743 ns for ``resets`` at slow against +4.894 ns flat. A chip that times
the block through its views needs that bound in terms it can see, such as the
``pclk`` clock, and the tables above do not yet cover those constraints.

