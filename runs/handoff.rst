..
   ============================================================================
   handoff.rst : hand-off views of both revisions and their checks
   ============================================================================

================================================
Hand-off views of both revisions (H1 and H2)
================================================

Run H1 is ``make handoff`` on the layouts of the flow runs of both revisions
at commit a5e098c, with the view scripts and checks of commit 08a3bbd. make
was given ``-o`` for each revision's finished database, GDS, DEF and netlist,
so that no flow stage could start. Run H2 is ``make handoff`` at commit
d461416 on the released layouts, R8 (``base``) and N9 (``north``), whose
stages were all unchanged. The tables give H2's figures, and the worked
examples in the text are H1's. Timing figures are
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

.. table:: LEF checks, layouts of runs R8 and N9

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

.. table:: Liberty views, layouts of runs R8 and N9

   ======== ===================== ================================ ===========================
   Corner   Library               Conditions                       Cells of
   ======== ===================== ================================ ===========================
   slow     ``romansh_pdp_slow``  1.60 V, 100 C                    sky130_fd_sc_hd__ss_100C_1v60
   typ      ``romansh_pdp_typ``   1.80 V, 25 C                     sky130_fd_sc_hd__tt_025C_1v80
   fast     ``romansh_pdp_fast``  1.95 V, -40 C                    sky130_fd_sc_hd__ff_n40C_1v95
   ======== ===================== ================================ ===========================

The fast clock-to-output is at most 0.36 of the slow one on all 86 outputs
(``hrdata[31]``, 1.603 against 4.487 ns in ``base``), so the fast view does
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

.. table:: ``base``, layout of run R8

   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   Corner Group        Setup   View    Diff    Shifted  Hold    View    Diff    Shifted
                       flat                    diff     flat                    diff
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   slow   contone_in   1.226   1.671   +0.445  -0.001   0.603   1.139   +0.535  -0.004
   slow   fire_ready   0.901   1.349   +0.448  +0.002   0.826   1.362   +0.536  -0.003
   slow   line_start   2.303   2.750   +0.447  +0.001   1.899   2.436   +0.537  -0.002
   slow   resets       4.894   2.126   -2.768  -5.637   4.064   4.324   +0.259  -0.001
   slow   ahb_in       6.587   6.659   +0.071  +0.002   0.506   0.762   +0.257  -0.004
   slow   ct_ready     3.577   3.662   +0.085  -0.005   2.210   2.208   -0.002  -0.006
   slow   fire_out     3.976   4.061   +0.084  -0.005   1.320   1.323   +0.004  -0.000
   slow   ahb_out      2.944   2.911   -0.033  -0.009   1.687   1.479   -0.208  +0.003
   slow   scan_out     2.326   2.413   +0.087  -0.003   1.289   1.290   +0.001  -0.003
   fast   contone_in   4.932   5.114   +0.183  +0.000   0.135   0.301   +0.166  -0.002
   fast   fire_ready   4.962   5.145   +0.183  +0.001   0.219   0.385   +0.166  -0.001
   fast   line_start   4.473   4.656   +0.182  +0.000   0.622   0.788   +0.166  -0.001
   fast   resets       8.398   2.722   -5.676  -6.732   1.454   1.536   +0.083  -0.001
   fast   ahb_in       9.217   9.258   +0.041  +0.001   0.100   0.183   +0.082  -0.001
   fast   ct_ready     5.373   5.375   +0.002  -0.002   0.671   0.691   +0.020  +0.001
   fast   fire_out     5.504   5.506   +0.002  -0.001   0.372   0.392   +0.020  +0.000
   fast   ahb_out      7.370   7.349   -0.021  -0.001   0.514   0.452   -0.061  +0.000
   fast   scan_out     5.317   5.319   +0.003  -0.001   0.396   0.416   +0.020  +0.001
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========

.. table:: ``north``, layout of run N9

   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   Corner Group        Setup   View    Diff    Shifted  Hold    View    Diff    Shifted
                       flat                    diff     flat                    diff
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========
   slow   contone_in   0.660   0.979   +0.319  -0.001   0.697   1.646   +0.949  -0.006
   slow   fire_ready   0.622   0.944   +0.322  +0.002   0.739   1.691   +0.952  -0.003
   slow   line_start   1.309   1.631   +0.322  +0.002   2.615   3.568   +0.952  -0.002
   slow   resets       5.692   3.662   -2.030  -4.817   3.213   3.431   +0.218  -0.002
   slow   ahb_in       7.022   7.122   +0.100  +0.003   0.515   0.731   +0.216  -0.004
   slow   ct_ready     4.433   4.846   +0.413  -0.006   1.581   1.372   -0.210  -0.003
   slow   fire_out     4.025   4.438   +0.413  -0.006   1.273   1.061   -0.213  -0.006
   slow   ahb_out      3.451   3.387   -0.065  -0.007   1.690   1.516   -0.175  +0.002
   slow   scan_out     2.029   2.443   +0.414  -0.005   1.469   1.257   -0.211  -0.005
   fast   contone_in   4.776   4.908   +0.132  -0.000   0.195   0.521   +0.326  -0.001
   fast   fire_ready   4.859   4.991   +0.132  +0.000   0.193   0.519   +0.327  -0.000
   fast   line_start   4.109   4.242   +0.133  +0.001   0.844   1.171   +0.327  -0.000
   fast   resets       8.740   3.252   -5.488  -6.518   1.151   1.224   +0.072  -0.001
   fast   ahb_in       9.363   9.414   +0.050  +0.001   0.097   0.169   +0.072  -0.001
   fast   ct_ready     5.642   5.775   +0.133  -0.001   0.476   0.415   -0.061  -0.000
   fast   fire_out     5.513   5.646   +0.133  -0.001   0.363   0.302   -0.061  +0.000
   fast   ahb_out      7.490   7.461   -0.029  -0.001   0.515   0.465   -0.050  +0.001
   fast   scan_out     5.261   5.393   +0.133  -0.001   0.478   0.417   -0.061  -0.000
   ====== ============ ======= ======= ======= ======== ======= ======= ======= ========

Every group is timed in all three runs. On every path that starts or ends at a
register the shifted run is within 8 ps of flat timing, so the views carry the
block's arcs, its clock-to-output at each corner and its insertion delay
correctly. The differences of the view run over 20 ps come from the point
that the budgets count from, as the following lines of ``base`` at slow show
for ``ct_valid`` in H1 (flat run above, view run below):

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

In H2 the view run reads the ``pclk`` inputs 0.32 to 0.95 ns better than
flat timing at slow and 0.13 to 0.33 ns better at fast, for the same reason,
and the shifted run agrees within 9 ps on every group but ``resets``.

The ``resets`` row differs by 2.0 to 5.7 ns. Since commit f6ab0b5 the
constraints time ``hresetn`` as an ``hclk`` input and bound its paths to the
two reset synchronizers by their pins (``u_hrst_sync.stage*/RESET_B`` and
``u_cfg_cdc.u_fabric_reset_print.stage*/RESET_B``). The wrapper cannot see
those pins, so the bound and its hold exception are dropped there (OpenSTA's
warning 473), and the view times ``hresetn`` into the print-domain
synchronizer against the 12.0 ns ``hclk`` to ``pclk`` crossing bound instead
of one ``hclk`` period. With ideal clocks the view still reads +2.126 to
+3.662 ns, but the shifted run reads -0.743 ns in ``base`` at slow. A chip that times the block through its
views must bound ``hresetn`` to the block's ``pclk`` registers itself, as the
integration notes say, or read that path as a false violation.

A chip that times the block through these views with ideal clocks therefore
reads the port hold of ``pclk`` inputs up to 0.33 ns better at the fast corner
(0.95 ns at slow) than flat timing does, and their setup up to 0.45 ns better.
Flat timing with the block's netlist and SPEF stays the check of record for
paths that cross the boundary. With propagated clocks and the budgets
counted from the block's reference register, the views agree with it within
9 ps, except on ``resets``.

6 Clock insertion delay
=======================

``flow/clock_insertion.tcl`` times the routed netlist with the hand-off SPEF
and functional constraints, without the input driver on the clock ports and
without the derate, and reads the late arrival of the rising edge at every
register clock pin and every SRAM clock pin from a clock edge at the port.
The figures are given in the following table, in ns. Skew is the spread from
the earliest to the latest sink of the group.

.. table:: Insertion delay, layouts of runs R8 and N9

   ======== ====== ====== ========== ======= ======= ======= ======= =======
   Revision Corner Clock  Sinks      Count   Min     Mean    Max     Skew
   ======== ====== ====== ========== ======= ======= ======= ======= =======
   base     slow   pclk   registers  13,122  3.972   4.210   4.478   0.505
   base     slow   pclk   SRAMs      9       3.958   4.097   4.259   0.302
   base     slow   hclk   registers  453     2.549   2.561   2.575   0.025
   base     fast   pclk   registers  13,122  1.449   1.548   1.628   0.179
   base     fast   pclk   SRAMs      9       1.462   1.512   1.559   0.098
   base     fast   hclk   registers  453     0.934   0.942   0.947   0.013
   north    slow   pclk   registers  13,122  4.918   5.099   5.637   0.719
   north    slow   pclk   SRAMs      9       4.981   5.069   5.135   0.153
   north    slow   hclk   registers  453     2.547   2.563   2.572   0.025
   north    fast   pclk   registers  13,122  1.794   1.864   2.052   0.258
   north    fast   pclk   SRAMs      9       1.813   1.851   1.868   0.055
   north    fast   hclk   registers  453     0.930   0.942   0.946   0.017
   ======== ====== ====== ========== ======= ======= ======= ======= =======

No SRAM is clocked by ``hclk``. The second port of each SRAM is deselected,
and its clock pin (``clk1``) is tied off and has no clock. The minimum and
maximum register figures equal the clock tree path delays of the Liberty
views at zero input slew, which is how the views carry them. The SRAM clock
pins lie within the registers' spread. The ``pclk`` skew of 0.51 ns
(``base``) and 0.72 ns (``north``) at slow is the spread over every register,
clock-gated lanes included, and not the skew between registers that share a
path.

7 Not checked and open
======================

The LEF's obstructions and antenna figures, the GDS beyond its top cell and
extent, the typical SPEF and Liberty beyond their conditions and delay order,
and the shift and capture constraints beyond their reading were not checked.
The hand-off GDS is the flow's final GDS, which the sign-off command's DRC
and LVS judge, and was not run through them again here. The SPEF of the views
is extracted again in the view session and was not compared with the flow's
own final SPEF. The ``resets`` row of section 5 stays open: the views carry
``hresetn`` into the ``pclk`` synchronizer under the crossing bound, because
the constraints name internal pins.

8 Release 1.1 (H3 to H5)
========================

Run H3 timed release 1.0's base layout flat with the constraints of release
1.1, whose ``hresetn`` exceptions name only ports and clocks, and rebuilt its
views. The ``resets`` group of the shifted run then equals flat timing at
both corners (+0.000 ns, against -5.637 and -6.732 ns in H2), and every
other group equals H2 (run record "Power recovery and hand-off findings", section 4).

Run H4 is ``make handoff`` in the clean clone of release 1.1's first release
commit, 631bc39, after its release runs, on the layouts of R14 and N14, in
1 min 42 s.
Every check passed, and an earlier run on the same layouts from a clone of
4c1c118 gave the same tables. The LEF
check now also reads the antenna figures of each signal pin (132 inputs with
gate area, 86 outputs with diffusion area, and ``htrans[0]``, which reaches no
cell, without figures) and the obstructions, which cover met1 to met4 over the
whole block and met5 over every strap and via of the grid. Each revision's
LEF equals release 1.0's pins in name, layer, shape and count, from the
references in ``tests/cases``, and the check failed as intended on a pin
moved by 0.46 um and on an input without its gate area. The views against
flat timing are summarized in the following table, as the largest difference
of the shifted run over every port group of each revision and corner.

.. table:: Shifted views against flat timing, largest difference (ns)

   ======== ======== ============ ============ =================
   Revision Corner   Setup        Hold         ``resets`` group
   ======== ======== ============ ============ =================
   base     slow     0.006        0.006        0.002
   base     fast     0.001        0.001        0.000
   north    slow     0.012        0.005        0.001
   north    fast     0.004        0.001        0.000
   ======== ======== ============ ============ =================

Run H5 is ``make handoff`` in the clean clone of release 1.1's release
commit, 46c548b, after its release runs S19 and S20, on the layouts of R14
and N16, in 2 min 5 s. Every check passed, the LEF checks gave the same
counts as H4, and the largest differences of the shifted views equal the
table above at every revision and corner. The north revision's ``pclk``
insertion delay at the slow corner now spreads over 0.996 ns (H4: 1.145 ns),
because the ECO's clock-net split took 152 ps off its latest registers.

The ``resets`` row of section 5 is closed: the views carry every exception
on ``hresetn``, and the chip adds no bound of its own. What section 7 lists
as not checked stays so, except the LEF's obstructions and antenna figures.
