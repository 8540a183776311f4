..
   ============================================================================
   verification.rst : surviving mutants, colliding requests, second simulator
   ============================================================================

=======================================================================
Surviving mutants, requests that meet and the second simulator (V1, V2)
=======================================================================

Runs: V1 is ``signoff run signoff/romansh_pdp.toml --only mutants -j 4`` at
commit a5e098c, before any change here. V2 is the same command with ``--only
bench,mutants,coverage`` at commit 7db960c, after the testbench changes. C0 and
B0 are the coverage and bench checks alone on an exported copy of commit
a5e098c. The RTL is the frozen RTL in all of them. Mutants and broken designs
were applied by hand to copies of the RTL outside the repository and run with
``BENCH_RTL`` pointing at the copy.

1 Surviving mutants
===================

V1 caught 28 of 30 mutants and 18 of 20 control mutants, and named four
survivors. V2 names the same four. They are given in the following table.

.. table:: Survivors of V1 and V2

   ====== ======================== =========================================== ==================================
   No.    Place                    Change                                      Effect at the ports
   ====== ======================== =========================================== ==================================
   10     pdp_ahb_regs.sv:184      bit 1 of ``RESP_ERROR_FIRST`` inverted in   ERROR of a map access cut by
                                   the map wait state, so it goes to           ``prst_n`` comes one wait state
                                   ``RESP_MAP_LAUNCH``                         later
   20     pdp_corner_turn.sv:350   ``queue_head_slot == group`` stuck at 1     a line turns complete one or two
                                   in the written bits of a group              cycles earlier
   90     pdp_err_store.sv:161     ``write_end`` stuck at 1 in the load of     none
                                   ``pending_data``
   102    pdp_ingress.sv:124       ``step`` stuck at 1 in ``pop``              none
   ====== ======================== =========================================== ==================================

1.1 ERROR state of the AHB slave (10)
-------------------------------------

In the map wait state the slave moves to the first ERROR state once PREADY
falls. The mutant moves to the launch state instead. In the map wait state
PREADY falls only with ``prst_n``, because ``hresetn`` resets the state itself,
and it then stays low for at least three ``hclk`` edges. The launch state
starts no access and goes to the first ERROR state on the next edge, so the
response carries one more wait state with ``hresp`` low, and nothing else
changes. The reset_print run shows it in its round 2, a map write cut by
``prst_n``::

   design:  [16072] round 2: access in flight ended with ERROR after 6 wait states
   mutant:  [16073] round 2: access in flight ended with ERROR after 7 wait states

The interface description (sections 4.4 and 8.1) requires an ERROR for a map
access in progress when ``prst_n`` asserts, and bounds the fall of PREADY to
three ``hclk`` cycles, but gives no bound on when that ERROR comes. A check
written from it cannot tell the two apart, so no test was added. The mutant
stays a survivor until the description states the latency.

1.2 Group compare of the corner turn's queue (20)
-------------------------------------------------

A group is complete when it has drained and the last queue entry that it put
into each of the six write queues (addresses 34 to 39) has been written. In
the mutant the last entry of any group sets the bit of every group, so a group
that others overtook completes as soon as its drain ends, while its own last
entries may still wait in the queues. A copy of the design with counters in
the corner turn ran all twelve runs: every group completion (256 to 4,096 a
run) would have come one or two cycles earlier under the mutant.

The queued entries are written within those cycles. A die line is read no
earlier than five cycles after its strobe is acted on (snap, wait, base, start
and locate states), so the words sent are the same. The only difference at the
ports is a strobe acted on inside the one or two cycles, which sends the line
whole in the mutant and blank with UNDERRUN in the design. The interface
description (sections 7.2 and 7.5) allows both, because it does not give the
cycle at which a line turns complete, and the strobes_at_completion case of the
job_rules run accepts either. No test was added, and the mutant stays a
survivor.

1.3 Write end in the error store's pending data (90)
----------------------------------------------------

``pending_data`` feeds only ``macro_wdata``, which is loaded from it in every
cycle and reaches the data pins of the two error macros. A word that ends in
cycle t is written in cycle t+2: ``write_issue`` is high in t+1, the request
register is loaded at the end of t+1, and the macro samples its data pins at
the end of t+2, from ``macro_wdata`` as loaded at the end of t+1, which is
``pending_data`` during t+1. The design loads ``pending_data`` at the end of
t. The mutant loads it at every write event, and its last load before t+1 is
also at the end of t, with the same ``write_data``, because t has a write
event. Every word written is therefore the same. In other cycles the mutant
changes only the data pins during reads and idle cycles, which the macro
ignores. ``pending_data`` has no reset, and no word is written before the
first word end has loaded it in both, so the mutant is equivalent at the
ports. The sign-off proof cuts the macros out and sees their pins as outputs,
and its rule for RAM pins covers idle cycles only, so it could not replace the
mutant.

1.4 Lane step in the ingress pop (102)
--------------------------------------

``pop`` is ``step & beat_valid`` and ``step`` is ``~back_hold & (beat_valid |
tail != 0)``, so the mutant differs only in a cycle with ``back_hold`` and a
beat. ``back_hold`` registers the refill hold of the corner turn, which rises
when a lane is 16 steps or fewer from its next group and the buffer that group
needs is still full. It never rises, for the following reasons.

* A buffer that fills at column c is next needed at column c + 257 or later
  (die d byte 2 and die d + 1 byte 0, die d byte 3 and die d + 1 byte 1, and
  321 columns from the last group of a line to the next batch). The hold
  therefore needs the drain to take more than 240 steps, so more than 240
  cycles.
* A drain is two set-up cycles and 40 pushes. A channel visits each queue once
  in six pushes, so a queue takes at most three pushes in six cycles. It pops
  in every cycle except one in which a fire read hits its macro, at most one in
  six. A queue never fills, and a channel waits only when a lower channel
  pushes to the same macro, after which the two are a step apart. A drain takes
  at most 44 cycles.
* By the first point each lane has at most one full group at a time, so at most
  seven other groups are served before a given one. Three channels give it one
  within three drains, and it has drained at most 176 cycles after it filled.

The copy with counters agrees: in all twelve runs ``back_hold`` never rose,
the least distance with the needed buffer still full was 154 steps, and the
longest time from full to drained was 103 cycles. The mutant is equivalent at
the ports by this argument, which is reasoning checked against the runs and
not a proof by a tool. It also shows that no input reaches the refill hold.

1.5 Before and after
--------------------

The status of each survivor is given in the following table.

.. table:: Survivors before and after

   ====== ============ ============ ================================================
   No.    V1           V2           Status
   ====== ============ ============ ================================================
   10     survived     survived     the description gives no latency for the ERROR
   20     survived     survived     the description gives no cycle for completion
   90     survived     survived     equivalent at the ports (section 1.3)
   102    survived     survived     equivalent at the ports by reasoning (1.4)
   ====== ============ ============ ================================================

2 Requests that meet
====================

Three cases of the interface description that the testbench did not drive now
run inside existing runs. Each new check was seen to fail on a broken copy of
the design, given in the table of section 2.4.

2.1 Clearing write and DONE event
---------------------------------

The description (section 8.3) gives the outcome: the event wins and the flag
stays set. In the registers run a job of eight lines ends while the bench
writes 1 to DONE in every ``hclk`` cycle, back to back, from the first word of
the last strobe until 40 cycles after the last word. The event therefore meets
a clearing write. With the DONE interrupt enabled, ``irq`` must be high at
exactly one edge, since DONE holds for the cycle before the next write, and
STATUS must read BUSY 0 and no flag afterwards. The design gives::

   [34169] 155 STATUS writes back to back, irq high at 1 edges

2.2 START pass cut by prst_n
----------------------------

In the reset_print run, before its last job, four START writes are each
followed at once by a WEIGHTS write. ``prst_n`` asserts inside the START's data
phase and one, three and four edges after its address phase, so that the START
is ignored, taken and cancelled at once, or cancelled while it holds the
write. The held write must end with OKAY within 12 wait states and keep its
value, every STATUS read with PREADY 0 must show BUSY 0 and no flag, and after
release an access in the first cycle (a STATUS read, or a map read that ends
with ERROR or the right word) and later reads must show that no job runs, while
``ct_ready`` stays low. The held writes waited 0, 0, 1 and 2 cycles.

2.3 START pass cut by hresetn
-----------------------------

In the reset_fabric run, after its job, three START passes of an eight-line
job with its own weights, halftone, seed, rotation and staggers are cut by
``hresetn`` inside the START's data phase and one and three edges after its
address phase. The first access after release is on the first edge: a
WEIGHTS read, which must return its reset value, or a map read, which must end
with ERROR. Every register must then read its reset value. When BUSY reads 1
the job must run to the end with the configuration of its START, every word
checked. When BUSY reads 0 no job may run and ``ct_ready`` stays low. The two
earlier cuts gave no job and the last one a job, and the bench requires both
outcomes.

The hub offers the first beat only once BUSY shows the job. A first version
offered it at the START, and after a pass that started no job the beat, held
as the valid/ready rule requires, was taken as column 0 of the next job, whose
lines then differed from the model near column 0.

2.4 Broken copies
-----------------

Each new check was run on a copy of the design broken as given in the
following table. Copies marked alone broke older checks of the same run first,
so a scratch copy of the testbench ran only the new cases for them. The
clearing case and the ``prst_n`` case are the same in commits aa1b2ae and
7db960c, and the rows for ``hresetn`` ran with the testbench of 7db960c.

.. table:: Broken copies and the failure they gave

   ============================ ============== ===================================================
   Copy                         Run            First failure
   ============================ ============== ===================================================
   clearing write wins over     registers      DONE event lost to a clearing write in the same
   the DONE event                              cycle
   START handshake ignores      reset_print    AHB access to 0x014 not answered (the held write)
   ``prst_n``
   START toggle kept through    reset_print,   AHB access to 0x014 not answered
   ``prst_n``                   alone
   START pass cancelled 16      reset_print,   write held by a START pass ended with OKAY after
   ``hclk`` cycles late         alone          15 wait states
   print side START request     reset_print,   ct_ready high outside a job (a job after release)
   kept through ``prst_n``      alone
   configuration copied again   reset_fabric,  job start_pass_2: 0 of 10 strobes printed after
   during ``hresetn``           alone          200000 cycles
   print side START request     reset_fabric,  ct_ready high outside a job (after the last beat
   kept through ``hresetn``     alone          of the job that the pass started)
   bus interface flops on the   reset_fabric,  WEIGHTS read in the first cycle after fabric
   synchronized reset           alone          reset: OKAY, 00000000
   ============================ ============== ===================================================

3 Second simulator
==================

The testbench and the unit tests now also run in the team's four-state
simulator (ROMANSH-PDP tool set, section 7), beside Verilator, which the
sign-off command uses. Every run and unit test builds and passes in both, as
the following table gives for commit aa1b2ae. The simulator's times include
its build, Verilator's bench times do not (the build took 35.2 s), and its unit
times do.

.. table:: Results in both simulators

   ================ ============ ============ ============ ============
   Run or test      Simulator    Seconds      Verilator    Seconds
   ================ ============ ============ ============ ============
   basic            pass         2.8          pass         4.96
   tone_ramp        pass         3.0          pass         5.87
   gaps             pass         2.3          pass         3.00
   reset_print      pass         1.2          pass         1.62
   reset_fabric     pass         1.6          pass         1.47
   overrun          pass         1.5          pass         1.20
   job_rules        pass         2.3          pass         5.54
   workload         pass         1.4          pass         2.14
   batch_rate       pass         1.4          pass         0.65
   registers        pass         1.4          pass         1.29
   backpressure     pass         2.3          pass         2.18
   config_edges     pass         1.5          pass         1.84
   lane (unit)      pass         0.5          pass         14.4
   front (unit)     pass         2.2          pass         17.4
   ctrl (unit)      pass         0.2          pass         35.3 with back
   back (unit)      pass         0.7          pass         with ctrl
   ================ ============ ============ ============ ============

The registers run on the copy whose clearing write wins fails in the
simulator too, on its BENCH FAIL line.

4 Sign-off figures
==================

The figures of V2 are given in the following table, with those of V1, C0
and B0 before the changes. All three checks of V2 passed, and every run of the
bench passed.

.. table:: Sign-off figures before and after

   ========================== ==================== ====================
   Figure                     Before (V1, C0, B0)  After (V2)
   ========================== ==================== ====================
   mutants caught             28 of 30             28 of 30
   control mutants caught     18 of 20             18 of 20
   proved equivalent          3                    3
   survivors                  10, 20, 90, 102      10, 20, 90, 102
   lines covered              1,307 of 1,314       1,307 of 1,314
                              (99.467%)            (99.467%)
   branches covered           532 of 543           532 of 543
                              (97.974%)            (97.974%)
   rtl_simulation_s           28.419               32.194
   ========================== ==================== ====================

The list of lines and branches not reached is the same in C0 and V2. The
bench time of the sign-off command depends on the load that the machine
carries beside it, which was high during V2. The bench binaries of B0 and V2,
run one after the other on each of the twelve runs, took 27.49 s and 27.94 s
in all, so the new cases add about 0.45 s, and both stay within the 30 s that
design.json gives the bench.

5 Failed or unchecked
=====================

The four survivors stay. Two need a bound in the interface description before
a test can tell them apart, and two are equivalent by the reasoning of
sections 1.3 and 1.4, which no tool has proved.

These new checks were not seen to fail on any broken copy: the first-cycle
STATUS and map reads after ``prst_n`` rises, the rule that a STATUS read with
PREADY 0 shows BUSY 0 and no flag, the bound of one ``irq`` edge in the
clearing case, and the four-read bound on PREADY falling.

The bench time of V2 (rtl_simulation_s 32.194) is over the 30 s of
design.json, while B0 measured 28.419 under a lighter load. The paired
measurement of section 4 puts both under 30 s, but the figure that the
sign-off command reports depends on the load and may exceed the budget again.

In Verilator a wait on the named event ``ahb_address_taken`` ended at once in
the first version of the new cases, at the edge after a transfer that had
already triggered it, so the new cases count edges from an idle bus instead.
The older cut of the reset_print run waits on the same event and may act one
edge earlier than its comment says. This was not looked into further.
