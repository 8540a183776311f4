..
   ============================================================================
   release_1_3_layout.rst : release 1.3 repaired and laid out anew
   ============================================================================

==========================================================
Release 1.3: repairs and a new layout of both revisions
==========================================================

Runs: the trial layouts R20/N43, R21/N44, R22/N45 and R23/N46 with their
sign-off runs S31 to S36R, the north layouts N47 to N51, the record layouts
R24 and N51 with S37R and S38R, and the release layouts R25/N52 with the
release runs S39 and S40. Every layout was built by ``make signoff`` from
synthesis on, at the Makefile's thread counts, in a work tree or a clean clone
of the commit named.

1 Changes
=========

Release 1.3 takes BLANK and METAL_REV from the metal-only attempt's patches
into the RTL, the model and the testbench, and repairs five faults of release
1.2's RTL and constraints. Each repair has a test that fails on the RTL
before it and passes after it, as given in the following table.

.. table:: Repairs and their tests

   ===================================== ================================ ===================================================
   Fault                                 Test                             On the RTL before the repair
   ===================================== ================================ ===================================================
   ring places freed in strobe order     batch_rate run, ring_release     "ring_release_skip: batch 2 not taken by cycle
                                                                          14673 (place free at 10325, batch 1 ended at
                                                                          14609)"
   IDLE wait state after a fabric reset  reset_fabric run, reset_idle     "case A, release 1.0 ns after the edge: hreadyout
                                                                          0, hresp 0 on the first edge after fabric reset,
                                                                          with no transfer taken"
   two-cycle exception to ``hreadyout``  sign-off exceptions and slack    the exception timed the path to the second edge
                                                                          (required 29.400 ns)
   one-domain reset on the crossing      control group unit test, six     13 failed checks, for example "hresetn alone with
                                         skew tests                       the START pair at 1: 1 jobs started"
   DONE before BUSY's fall               control group unit test,         "done_order job 1: STATUS 0x00000010, BUSY reads 0
                                         done_order                       before DONE reads 1"
   ===================================== ================================ ===================================================

The sign-off command allows the bench twelve runs and no reference into the
design, so the two new bench tests run inside existing runs, and the tests
that hold one end of a toggle pair over an edge stand in the control
group's unit test, which continuous integration now runs. The bench reads
STATUS at every ``hclk`` edge at each job end and fails on BUSY 0 with DONE
0, and its 64-cycle pause check applies whatever the fire side does. The
testbench, model and unit tests pass in Verilator and in the simulator.

2 Trial layouts
===============

R20 and N43 (commit 98127a2, BLANK, METAL_REV and the ring repair) placed,
routed and timed cleanly, but S31 and S32 failed four checks. The bench had
13 runs. BLANK's registers crossed into ``pclk`` without a crossing entry.
The RTL check failed ``die_blank``, ``cfg_blank`` and ``hrdata[24]``,
although the netlist decodes each DIE word to its own flip-flop: it paired
the elements of the one-bit unpacked array ``die_blank [4]`` in the opposite
order to the netlist's, and passes since BLANK is a packed vector (S33,
S34). The record check failed on the moved figures.

R21 and N44 (commit 9053435, all repairs) were stopped in sign-off, where
the bench's probe into the design did not build for the activity run. R22
and N45 (commit 8da25a1) ran three layouts at once and lost the north ECO
to the memory limit. Run again alone, the base passed every check but the
record (S33). The north revision failed antenna and hold (S34):

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net11749 on met4 at
           u_err1.u_macro/addr0[1] (ratio 8175.33, at most 400.00)
   FAIL  slack        69 of 72 items passed
           fail hold/func/ff_n40C_1v95: -0.007646 ns (at least 0),
           u_corner_turn.g_queue[4].g_entry[0].entry_data[0]$_DFF_P_/Q to
           u_corner_turn.g_staging[11].g_row[2].shift_row[18]$_DFF_P_/SCD;
           4 of 27420 endpoints miss, by 0.01181 ns in all

The SRAM pin shared its lower wiring with a scan input and climbed to
195 um of met4 towards its driver. The ECO's jumper test took any cell pin on
the lower wiring as protection, and now takes only the net's driver
(commit fd00f22). The hold ends are shift paths between two corner-turn
clock gates. The flow read the worst at +0.06 ns against the ECO's 0.05 ns
margin, and sign-off read the capture leaf 0.094 ns later and the launch
leaf 0.033 ns later. R23 and N46 (commit fd00f22) passed antenna in both
revisions, and north's hold missed again by 0.008 ns (S36R), so the north
revision's ECO now repairs hold to 0.10 ns. The base of R23 ended its worst
path, a stitch path whose capture leaf has 0.76 ns less insertion than its
launch leaf, at +0.143 ns in the flow and +0.203 ns in sign-off, under
release 1.1's +0.264 ns, so the ECO now repairs setup to 0.25 ns (commit
c9c35cc). A north layout of commit 84a2301 (N47) was stopped for that
change before it finished.

The north layouts N48 to N50 (commits c9c35cc to 3de68d3) all failed the
floorplan check on channel 0, at 15.08%, 15.06% and 15.13% against 15%.
Global placement left the channel at 10.1% to 11.4%, and the tree, its
repairs, routing and the ECO added 3.5 to 5 points there, repair inverters,
clock leaves and reset tree buffers most of it. N49 and N50 lowered channel
1's placement ceiling to 12% and 10%, which reached the eastern channel, not
channel 0. The channel held 881 um2 of spares in four groups, so the north
revision now places those groups in the ring street beside it (commit
1e189be). N51 then passed the floorplan check, with channel 0 at 13.76%, the
ring street at 21.27% and the west column at 67.68%, and its sign-off run
S38R passed. The message of the record commit b8c9734 names that layout N50;
it is N51.

3 Record and release runs
=========================

S37R is the record run of R24's base (clean clone of c9c35cc) and S38R that of
N51 (work tree of 1e189be, built from R24's stitched placement). Both passed,
and their figures are ``runs/signoff.csv`` of commit b8c9734. A clean clone of
b8c9734 then rebuilt both revisions with ``make signoff
SIGNOFF_FLAGS=--release`` (R25 and N52) in 50 min 52 s, and the release runs
S39 and S40 passed (``signoff/reports/romansh_pdp_s39.txt`` and
``romansh_pdp_north_s40.txt``). R25 and N52 have the flow slack of R24 and
N51, and the record check found every recorded figure equal. An earlier
release run of another clean clone of b8c9734 had built layouts with the same
floorplan figures and was cut in sign-off by a stop of the machine. ``make
handoff`` then ran in the clone in 1 min 7 s and passed (H8): the pin tables
and pin moves are those of release 1.2, and the insertion delays are given in
the integration notes, section 4. The figures of release 1.2 and 1.3 are given
in the following table.

.. table:: Release 1.2 against release 1.3

   ======================== ============== ============== =============== ===============
   Figure                   base 1.2 (S27) base 1.3 (S39) north 1.2 (S28) north 1.3 (S40)
   ======================== ============== ============== =============== ===============
   Synthesized cells        42,647         43,774         42,647          43,774
   Utilization (plan's)     42.31%         42.72%         47.25%          47.54%
   Global-route overflow    4,301          4,962          9,694           7,425
   Worst slew, slow         0.663 ns       0.665 ns       0.658 ns        0.650 ns
   Setup slack, slow        +0.400 ns      +0.357 ns      +0.389 ns       +0.374 ns
   Hold slack, fast         +0.087 ns      +0.095 ns      +0.025 ns       +0.053 ns
   Workload power           118.9 mW       118.7 mW       119.6 mW        119.5 mW
   Static IR drop           0.42%          0.43%          0.44%           0.44%
   Lines, branches covered  99.46%, 97.92% 99.63%, 98.16% same            same
   Mutants, all and control 26/30, 18/20   27/30, 17/20   same            same
   Verdict                  PASS           PASS           PASS            PASS
   ======================== ============== ============== =============== ===============

4 Failed or unchecked
=====================

Mutant survivors of the release runs, with their reasons: 10 (the state
after a map access cut by ``prst_n`` takes one more wait state, within the
interface description's bound of four ``hclk`` edges), 16 and 20 (a line
counts as complete one or two cycles early, before any read of it), 90 and
102 (equivalent at the ports, as in release 1.2), and 103 (``map_loaded``
without reset). A bench test in the reset_print run stops ``pclk`` through a
``prst_n`` or ``hresetn`` that cuts a map write at every edge of its
hand-over, and sees no difference on 103: after ``prst_n`` its late request
is a read, since ``prst_n`` clears the write flag, and after ``hresetn``
alone its late write carries the access's own word and data, which the
interface description allows. That test does fail on a copy whose write flag
escapes ``prst_n``. So 17 of 20 control mutants are caught, one fewer than
release 1.1's 18 on a draw that follows the changed RTL.

The bound that the repaired crossing needs, the fabric reset reaching the
print link reset within two ``pclk`` edges of clearing the register file, is
derived from the constraints (11.0 ns from the port) and the recovery checks
of the link reset's tree (under 12.0 ns), and is not timed by a check of its
own. The unit tests hold one end of a toggle pair a whole edge, longer than a
real skew, so they show the mechanism but not its timing. The interface
description's new figures were measured on the bench with a monitor in a
scratch copy, which is not committed, and checked against the RTL by reading
it.
