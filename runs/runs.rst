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
   ====== ========= ================= ======== ======== ======= ========= ===== ========= ========= =====================

Cells are those of the synthesized netlist, and area is the placed standard-cell
area with taps and repair cells (the design area less the nine macros). Overflow and DRC are given from global routing on.
