..
   ============================================================================
   runs.rst : table of layout and synthesis runs
   ============================================================================

=====================
ROMANSH-PDP run table
=====================

Each run that decided something is listed in the following table, with the
stage it reached and its figures at the slow corner (ss_100C_1v60, 5% derate,
0.36 ns setup uncertainty). Timing before the clock tree uses ideal clocks and
placement estimates of the wires. SRAM timing rests on a typical-only view with
a 10% derate and is an estimate. The commit is the one whose files the run
used, and the record gives the details.

.. table:: Runs

   ====== ========= ================= ======== ======== ======= ========= ===== ========= ========= =====================
   Run    Commit    Stage             WNS ns   TNS ns   Hold ns Overflow  DRC   Cells     Area um2  Record
   ====== ========= ================= ======== ======== ======= ========= ===== ========= ========= =====================
   L1     eec99bf   lane alone        +1.24    0.00     +0.92   n/a       n/a   1,165     11,312    lane_trial.rst
   P1     d78b005   legal placement   -1.01    -2.87    +0.36   n/a       n/a   50,378    675,349   first_placement.rst
   P2     10880a2   legal placement   0.00     0.00     +0.36   n/a       n/a   50,378    678,465   first_placement.rst
   C1     5d3ff90   clock tree        +0.77    0.00     +0.10   38,069    n/a   50,378    n/a       ring_street.rst
   R1     76a83b2   routed, GDS       +0.85    0.00     +0.09   223       0     50,378    734,927   ring_street.rst
   S1     76a83b2   whole sign-off    +0.949   0.00     +0.081  223       7     50,612    707,423   signoff_first.rst
   S2     01932e6   whole sign-off    +0.948   0.00     +0.081  223       3     50,612    708,283   signoff_first.rst
   S3     edfa234   SIGNOFF PASS      +0.948   0.00     +0.081  223       0     50,612    708,283   signoff_first.rst
   ====== ========= ================= ======== ======== ======= ========= ===== ========= ========= =====================

Cells are those of the synthesized netlist, and area is the placed standard-cell
area with taps and repair cells (the design area less the nine macros). From
the clock tree on, hold is the worst of the slow and fast corners, and from
routing on the timing uses extracted parasitics. Overflow is counted over the
capacity that the router holds back, and C1 stopped at global routing. The S
runs are the sign-off command's own figures: DRC is the kit's deck, cells are
those of its synthesized-netlist count, and area is its placed cell area
without taps. Overflow and DRC are given from global routing on.
