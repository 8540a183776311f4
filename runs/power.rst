..
   ============================================================================
   power.rst : sign-off power of both revisions by kind and by unit
   ============================================================================

==============================================================
Sign-off power by kind and by unit (S13 and S14)
==============================================================

The power check of the sign-off command runs the workload test on the final
netlist and reports power at tt_025C_1v80 with that run's pin activity and
extracted parasitics. The figures below split its instance table for
release 1.0, run S13 (``base``) and run S14 (``north``) of commit e19fcd2,
the clean-clone ``make signoff``. They were made with
``flow/power_split.py``, which read each run's ``power/instances.tsv``, its
``activity/activity.tcl`` and the kit's typical Liberty. All figures are in
mW at the typical corner.

1 Power figure and the instance table
=====================================

The command reported 163.3 mW for S13 and 161.9 mW for S14. Of each figure,
54.0 mW is not in the instance table: the sign-off settings add 6.0 mW for
each of the nine SRAM instances (the macro power setting of the sign-off
limits), on top of
the power that the SRAM's own Liberty view gives. The table holds the rest,
as the following comparison shows.

.. table:: Power figure against the instance table

   ====================================  ========  ========
   Item                                  S13       S14
   ====================================  ========  ========
   Power figure of the command           163.270   161.860
   SRAM power added by the settings       54.000    54.000
   Sum of the instance table             109.270   107.860
   Instances in the table                244,233   207,879
   ====================================  ========  ========

The split reproduces the command's own groups: its sequential figure
(49.160 and 49.149 mW) equals the flip-flops below, its clock figure
(28.404 and 26.987 mW) equals the clock tree and clock gates, its
combinational figure equals the rest, and its macro figure is the SRAM rows
plus the added 54.0 mW.

2 Power by kind
===============

Every instance falls into exactly one kind, and the kinds add up to the
table's sum exactly before rounding. Fill and tap cells (179,736 in S13 and
142,929 in S14) have no power in the table and are not listed. S13's table
divides as follows.

.. table:: Power by kind, run S13 (mW)

   ====================  =====  ========  =========  =======  =======
   Kind                  Cells  Internal  Switching  Leakage    Total
   ====================  =====  ========  =========  =======  =======
   Clock tree             2098    10.130     18.214    0.000   28.344
   Clock gates               8     0.038      0.023    0.000    0.061
   Flip-flops            13575    46.815      2.345    0.000   49.160
   SRAM u_err0.u_macro       1     2.302      0.002    0.018    2.321
   SRAM u_err1.u_macro       1     2.301      0.002    0.018    2.321
   SRAM u_map.u_macro        1     2.301      0.002    0.018    2.321
   SRAM u_ring0.u_macro      1     2.301      0.001    0.018    2.320
   SRAM u_ring1.u_macro      1     2.301      0.001    0.018    2.320
   SRAM u_ring2.u_macro      1     2.301      0.001    0.018    2.320
   SRAM u_ring3.u_macro      1     2.301      0.001    0.018    2.320
   SRAM u_ring4.u_macro      1     2.301      0.002    0.017    2.321
   SRAM u_ring5.u_macro      1     2.301      0.001    0.017    2.320
   Repair buffers        10786     0.751      3.053    0.000    3.804
   Other logic           37753     3.195      3.738    0.000    6.933
   Port buffers            207     0.020      0.064    0.000    0.084
   Antenna diodes           61     0.000      0.000    0.000    0.000
   Total                 64497    81.659     27.450    0.160  109.270
   ====================  =====  ========  =========  =======  =======

The two revisions are compared by total in the next table. The clock tree
of the smaller north outline has 197 fewer buffers and draws 1.419 mW less,
which is nearly all of the 1.410 mW between the revisions.

.. table:: Power by kind, S13 against S14 (mW)

   ====================  =======  =======  ==========
   Kind                      S13      S14  Difference
   ====================  =======  =======  ==========
   Clock tree             28.344   26.925      -1.419
   Clock gates             0.061    0.062      +0.001
   Flip-flops             49.160   49.149      -0.011
   SRAM u_err0.u_macro     2.321    2.321      +0.000
   SRAM u_err1.u_macro     2.321    2.321      +0.000
   SRAM u_map.u_macro      2.321    2.321      +0.000
   SRAM u_ring0.u_macro    2.320    2.320      +0.000
   SRAM u_ring1.u_macro    2.320    2.321      +0.001
   SRAM u_ring2.u_macro    2.320    2.320      +0.000
   SRAM u_ring3.u_macro    2.320    2.320      +0.000
   SRAM u_ring4.u_macro    2.321    2.320      -0.001
   SRAM u_ring5.u_macro    2.320    2.320      +0.000
   Repair buffers          3.804    3.820      +0.016
   Other logic             6.933    6.930      -0.003
   Port buffers            0.084    0.090      +0.006
   Antenna diodes          0.000    0.000      +0.000
   Total                 109.270  107.860      -1.410
   ====================  =======  =======  ==========

3 Flip-flop clock pin power
===========================

The table gives internal, switching and leakage power for each instance,
not for each pin, so the clock pin share of the flip-flops is an estimate.
For every flip-flop it is the toggle rate of its CLK pin in the activity
file times the CLK pin's internal energy in the typical Liberty, taken as
the mean of the rise and fall tables. The table carries no pin slew, so the
energy is read at the lowest point of the slew index, and the highest point
gives an upper bound of 47.608 mW (S13) and 47.601 mW (S14). The 232
flip-flops whose other pins never toggle show how close the estimate comes:
their internal power in the table is 0.764 mW against 0.763 mW estimated, in
both runs. No flip-flop has an estimate above its own internal power. The
rest of the flip-flop power (internal power of the data, scan and reset pins
and of the output, and switching of the output net) is given as data and
output. The charging of the CLK pin capacitance itself is the switching
power of the clock tree buffer that drives it, so it is in the clock tree
row.

.. table:: Flip-flop power by part, S13 against S14 (mW)

   ====================  ======  ======  ==========
   Part                     S13     S14  Difference
   ====================  ======  ======  ==========
   Clock pin (estimate)  44.487  44.487      +0.000
   Data and output        4.673   4.662      -0.011
   Leakage                0.000   0.000      +0.000
   Total                 49.160  49.149      -0.011
   ====================  ======  ======  ==========

With the clock tree and the clock gates, the clock pins take about
72.9 mW of the 109.3 mW in S13's table. The lane flip-flops are clocked
through their gates at 1.32e8 toggles a second in the workload, against
1.67e8 for pclk, and every other flip-flop of the print clock at the full
rate.

4 Power by unit
===============

Flip-flops and clock gates are counted by the top-level unit of their
instance name, with the eight lanes together as ``g_lane``. The synthesized
logic, repair and port buffers keep no hierarchy in their names, so they go
to the rest with the tie cells and antenna diodes. The following table
gives each unit's flip-flops and clock pin estimate for S13.

.. table:: Flip-flop power by unit, run S13 (mW)

   =============  ==========  ==================  ===========  =======
   Unit           Flip-flops  Of which clock pin  Clock gates    Total
   =============  ==========  ==================  ===========  =======
   g_lane              4.801               3.287        0.060    4.861
   u_ahb_regs          0.803               0.802        0.000    0.803
   u_cfg_cdc           1.910               1.906        0.000    1.910
   u_corner_turn      21.336              20.879        0.000   21.336
   u_err0              0.108               0.103        0.000    0.108
   u_err1              0.109               0.103        0.000    0.109
   u_err_store         0.937               0.809        0.000    0.937
   u_fire_seq          2.915               2.869        0.000    2.915
   u_hrst_sync         0.005               0.005        0.000    0.005
   u_ingress           0.722               0.643        0.000    0.722
   u_map               0.112               0.109        0.000    0.112
   u_nozzle_comp       2.377               2.090        0.000    2.377
   u_prst_sync         0.008               0.008        0.000    0.008
   u_ring              1.764               1.622        0.000    1.764
   u_ring0             0.111               0.109        0.000    0.111
   u_ring1             0.111               0.109        0.000    0.111
   u_ring2             0.111               0.109        0.000    0.111
   u_ring3             0.112               0.109        0.000    0.112
   u_ring4             0.112               0.109        0.000    0.112
   u_ring5             0.112               0.109        0.000    0.112
   u_skew_fifo         8.779               7.011        0.000    8.779
   u_stitch            1.805               1.587        0.000    1.805
   Clock tree              -                   -            -   28.344
   SRAMs                   -                   -            -   20.886
   Rest                    -                   -            -   10.820
   Total              49.160              44.487        0.060  109.270
   =============  ==========  ==================  ===========  =======

The two revisions are compared by unit total in the next table. The clock
pin estimates of every unit are equal in both runs, since the workload and
the flip-flop cells' CLK energy are the same.

.. table:: Power by unit, S13 against S14 (mW)

   =============  =======  =======  ==========
   Unit               S13      S14  Difference
   =============  =======  =======  ==========
   g_lane           4.861    4.818      -0.043
   u_ahb_regs       0.803    0.804      +0.001
   u_cfg_cdc        1.910    1.910      +0.000
   u_corner_turn   21.336   21.341      +0.005
   u_err0           0.108    0.109      +0.001
   u_err1           0.109    0.112      +0.003
   u_err_store      0.937    0.944      +0.007
   u_fire_seq       2.915    2.916      +0.001
   u_hrst_sync      0.005    0.005      +0.000
   u_ingress        0.722    0.724      +0.002
   u_map            0.112    0.112      +0.000
   u_nozzle_comp    2.377    2.394      +0.017
   u_prst_sync      0.008    0.008      +0.000
   u_ring           1.764    1.773      +0.009
   u_ring0          0.111    0.112      +0.001
   u_ring1          0.111    0.112      +0.001
   u_ring2          0.111    0.111      +0.000
   u_ring3          0.112    0.111      -0.001
   u_ring4          0.112    0.112      +0.000
   u_ring5          0.112    0.112      +0.000
   u_skew_fifo      8.779    8.767      -0.012
   u_stitch         1.805    1.805      +0.000
   Clock tree      28.344   26.925      -1.419
   SRAMs           20.886   20.884      -0.002
   Rest            10.820   10.839      +0.019
   Total          109.270  107.860      -1.410
   =============  =======  =======  ==========

The corner turn's 6,252 flip-flops take 21.3 mW, over 40% of all
flip-flop power, and 20.9 mW of it is clock pin power. They have no clock
gate, so they are clocked every pclk cycle whether or not a staging group
is being filled.

5 Checks of the split
=====================

The script stops with an error on a missing file, a line that it cannot
parse, an instance name or cell that fits no kind, an instance of the
activity file that is not in the table, or kinds, units or flip-flop parts
that do not add up exactly to the table's sum. It was run once on a copy of
S13's table cut in the middle of line 1,781, and once on a copy cut after
60,000 whole lines with S13's activity file. Both runs failed as intended.

::

   power_split: cut_mid.tsv:1781: last line not ended, the table is cut
   power_split: cut_line.tsv: 64436 instances of the activity file are not
   in the table (first _039628_), so the table is incomplete or from another run

Without an activity file a table cut at a line end cannot be told from a
whole one, and the script says so in its output. Printed columns are
rounded to 1 uW so that each adds up to its own printed total, so a row's
parts can differ from its total by 0.001 mW (SRAMs in S13).

6 Limits of these figures
=========================

The SRAM rows rest on the build-time SRAM view, which has a typical corner
only, so they are estimates. The flip-flop clock pin split is an estimate
as described in section 3. Only the typical corner and the workload run's
activity were read. Glitches are not counted by the command. The logic that
synthesis flattened cannot be given to a unit from the table, so the rest
(10.8 mW) is not divided further.

7 Release 1.1
=============

Release 1.1 gates the clock of the registers that hold in most cycles and of
every SRAM (ROMANSH-PDP plan, sections 7.4 and 9). The command reported
120.26 mW for the base and 120.22 mW for the north revision, 26.3% and 25.7%
below release 1.0, against the target of 20%. The splits below compare the
release runs of both releases. The layouts of release 1.1's runs are those
of R14 and N14, and the split was made with ``make power-split`` (the script
of commit 0b4d692, which gives the reset tree's buffers a kind of their own).

.. table:: Power by kind, release 1.0 against 1.1 (mW)

   ====================  =======  =======  ==========  =======  =======  ==========
   Kind                  S13      S17      Difference  S14      S18      Difference
   ====================  =======  =======  ==========  =======  =======  ==========
   Clock tree             28.344   23.283      -5.061   26.925   23.029      -3.896
   Clock gates             0.061    0.588      +0.527    0.062    0.590      +0.528
   Flip-flops             49.160   28.137     -21.023   49.149   28.156     -20.993
   SRAMs, nine            20.886    3.321     -17.565   20.884    3.322     -17.562
   Repair buffers          3.804    4.692      +0.888    3.820    4.903      +1.083
   Other logic             6.933    6.168      -0.765    6.930    6.141      -0.789
   Port buffers            0.084    0.075      -0.009    0.090    0.078      -0.012
   Reset tree              0.000    0.000      +0.000    0.000    0.000      +0.000
   Total of the table    109.270   66.264     -43.006  107.860   66.219     -41.641
   Power figure          163.270  120.264     -43.006  161.860  120.219     -41.641
   ====================  =======  =======  ==========  =======  =======  ==========

The release commit of release 1.1, 46c548b, adds the ECO's clock-net split
to the north revision, whose release run S20 reads 120.197 mW (S18:
120.219). ``make power-split`` on S20 gives a table total of 66.197 mW:
clock tree 23.003 mW (S18: 23.029, the new ``clkbuf_16`` counted with the
tree), repair buffers 4.908 (4.903), other logic 6.140 (6.141), flip-flops
28.156 (28.156). The base's layout and figures of S19 equal those of S17.

The flip-flops' clock pins fell from an estimated 44.487 to 23.828 mW in
both revisions, and their data and output part from 4.67 to 4.31 mW. By
unit, the base changed as given in the following table, for the units that
moved by more than 0.1 mW.

.. table:: Power by unit, base (mW)

   ================  =======  =======  ==========
   Unit              S13      S17      Difference
   ================  =======  =======  ==========
   u_corner_turn      21.336    4.694     -16.642
   u_skew_fifo         8.779    7.364      -1.415
   u_cfg_cdc           1.910    0.603      -1.307
   u_fire_seq          2.915    1.884      -1.031
   Clock tree         28.344   23.284      -5.060
   SRAMs              20.886    3.321     -17.565
   Rest               10.820   10.934      +0.114
   ================  =======  =======  ==========

The SRAMs now draw their clock energy only in cycles with an access, 6% of
the cycles for ``u_map`` and 17 to 18% for the others. The skew delay lines
move on 79% of the workload's cycles, so their gates recover 1.4 mW only.
The clock tree fell by 5.1 mW only, because the tree builder made 3,495
buffers for ``pclk`` instead of 2,028: each of the 186 gates is a sink of its
own, and the branches under the gates are balanced against the rest of the
tree, which took its depth from 10 to 14 levels to 11 to 14 and its latency
from 4.06 to 4.17 ns to 4.63 to 4.82 ns (clock tree stage of R8 and R14). The tree's
structure was left as it is, with the targets met. Repair buffers rose by
0.9 mW in the base, on the longer wires of the placement that keeps the
floorplan's order (run record "Power recovery and hand-off findings", section 2).

