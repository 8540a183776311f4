..
   ============================================================================
   plan.rst : specification, floorplan and clocking of romansh_pdp
   ============================================================================

================
ROMANSH-PDP plan
================

1 Design
========

``romansh_pdp`` is the print-data path of one ink plane of a narrow-web label
press. It takes an eight-row contone stream from the print-pipeline hub,
compensates dead and weak nozzles, halftones every row by error diffusion,
splits the printed columns over four overlapping printhead dies, turns each die
line from nozzle order into fire order and returns fire words to the hub in
firing order. Four copies serve the four ink planes of a 1,200 dpi page-wide
module.

The block is one flat level in sky130hd with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros and about 37,000 standard cells
(estimate). It runs at 83.3 MHz on the print clock. What is seen at the ports
and registers is given in the ROMANSH-PDP interface description, which the
reference model and the testbench are written from. This document gives how the
block is built and why its sizes and budgets hold.

The main sizes follow from the printhead, as the following table shows.

.. table:: Main sizes

   ===================== ============= ===============================================
   Name                  Value         Derivation
   ===================== ============= ===============================================
   LANES                 8             one row a lane, set by the eight-row beat
   COLUMNS               4,928         4 x 1,280 nozzles less 3 overlaps of 64
   DIE_PITCH             1,216         1,280 nozzles less the 64-column overlap
   PRIMITIVES            32            nozzle n = 40 p + a, so 1,280 = 32 x 40
   ADDRESSES             40            fire words of one die line
   RING_LINES            19            2 x LANES lines in flight plus a stagger of 3
   Ring words            3,040         19 lines x 4 dies x 40 addresses, of 3,072
   Error store words     986           4,928 errors of 6 bits, five a word, of 1,024
   Map words             308           4,928 columns of 2 bits, sixteen a word, of 512
   ===================== ============= ===============================================

2 Pipeline
==========

The data path is one pipeline in the print clock domain. Each unit is one
module, as listed in the following table.

.. table:: Units

   ================ ======================= ==================================================
   Unit             Module                  Function
   ================ ======================= ==================================================
   Ingress          ``pdp_ingress``         registered valid/ready slice for ``ct_*``, column
                                            and batch counters, hold from the ring
   Compensation     ``pdp_nozzle_comp``     one map word per 16 columns, three-column window
                                            on all eight rows, owns ``u_map``
   Skew             ``pdp_skew_fifo``       delays row k by k x SKEW steps
   Halftone lane    ``pdp_ht_lane`` x 8     error diffusion, dither and threshold, 1-bit dot
   Error store      ``pdp_err_store``       last lane writes packed 6-bit errors, lane 0
                                            reads them one batch later, owns ``u_err0``,
                                            ``u_err1``
   Stitching        ``pdp_stitch``          column to die and nozzle, ramp mask in the
                                            three overlaps
   Corner turn      ``pdp_corner_turn``     two 320-dot staging groups a lane, byte-masked
                                            writes into the ring
   Ring             ``pdp_ring``            six macros on port 0, a write queue each, fire
                                            reads ahead of writes
   Fire sequencer   ``pdp_fire_seq``        strobes, stagger, offset, rotated start address,
                                            output slice for ``fire_*``
   Registers        ``pdp_ahb_regs``        AHB-Lite slave, register file and interrupt
   Crossing         ``pdp_cfg_cdc``         configuration, status and map access between
                                            the two clock domains
   ================ ======================= ==================================================

Every cell that is chosen by hand stands behind a wrapper: ``pdp_sram_512x32``
(the SRAM macro, port 0 only), ``pdp_clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``), ``pdp_sync`` (two-flop synchronizer) and
``pdp_reset_sync`` (reset synchronizer with scan bypass).

The ingress, compensation, skew FIFOs and lanes advance together, one step for
each accepted beat, and hold while ``ct_valid`` is low. SKEW is therefore
counted in steps, and a gap in the input changes no dot. After the last beat of
a batch the steps go on without beats until the batch has left the last lane.
The lane's latency from its input to its error output is at most 3 steps, so
SKEW = 4 + SKEW_EXTRA leaves lane k+1 the errors of lane k at columns c-1, c
and c+1 when it takes column c.

3 Halftone lane
===============

3.1 Loop structure
------------------

Each lane is an error-diffusion engine for one row (ROMANSH-PDP interface
description, section 6.2). Only the previous pixel's weighted error lies inside
the one-cycle loop, because the next pixel needs its result. The pixel, row
error, dither, threshold and the dot values 0 and 255 are folded into
precombined terms in earlier pipeline stages. The loop holds exactly three
parts:

* a partial-product tree for W_E (4 bits) times the previous error (9 bits),
  added to the precombined term,
* the sign of the comparison, from a parallel-prefix carry,
* a select between two candidate errors that are already clamped.

The weighted error is rounded to the nearest integer by a constant of 8 in the
precombined term, so that the loop gains nothing. A dead column carries its
flag from compensation through the skew delay, and its compare term is replaced
by a constant further below zero than the product can reach. Its dot is then 0
and its whole sum passes on as error, again without logic in the loop.

A ripple of full-adder cells in this loop is estimated at about 19 ns at the
slow corner, and a second addition after the comparison at about 14 ns. Synthesis is therefore
kept from mapping the loop's adders to a ripple chain, and the lane is
synthesized and timed alone before the rest of the RTL is written.

3.2 Loop budget
---------------

The loop's budget is derived in the following table, at ss_100C_1v60 with scan
flip-flops. The data path figure includes the launching flip-flop's clock to
output and the 5% derate.

.. table:: Halftone loop budget

   ====================================== ========== ================================
   Item                                   Time       Source
   ====================================== ========== ================================
   Clock period                           12.00 ns   83.3 MHz print clock
   Setup uncertainty                      0.36 ns    the specification's
   Setup of a scan flip-flop              0.5 ns     ``sdfxtp`` at ss_100C_1v60
   Data path budget                       10.00 ns   loop structure of section 3.1
   Slack at the budget                    1.1 ns     12.00 less the three above
   ====================================== ========== ================================

The lane-alone timing run must show at least 1.0 ns of slack, so that placement
and wiring in the full block can take about 1 ns.

3.3 Error range
---------------

Errors keep their full signed range, 9 bits from -256 to 255, inside a lane and
from one lane to the next. A 6-bit clamp inside the loop would limit the error
that a pixel can receive to 31 levels. At a threshold of 128 without dither,
every flat tone below 97 would then print white (97 + 31 = 128), and every tone
above 159 would print solid (160 - 32 = 128).

Only the error store holds 6 bits. The last lane's error is divided by 8 before
it is clamped to -32 to 31, and lane 0 of the next batch multiplies it by 8, so
the whole range of -256 to 248 crosses the batch boundary. A plain division
would lose up to 7 levels at each boundary, and a plain clamp would hold the
error of a light tone at 31. A flat tone of 5, for example, builds its error by
about 9 levels a line and ends a batch at about 71, still below the threshold.
Clamped to 31 at every boundary, it would never print a dot, and tones 1 to 6
would print white and 249 to 254 solid. The division therefore adds a random
offset of 0 to 7 from a rounding register of its own before it rounds down, so
the stored error is on average exactly the error, and small errors keep
building across batches. The word format and both macros are unchanged. The
tone_ramp run of section 12 checks the densities without the
reference model.

4 Corner turn and ring
======================

4.1 Transpose
-------------

A fire word for address a holds one bit from each of the 32 primitives of a die
line, so it is complete only once all 32 primitives have passed. The corner
turn is therefore a true transpose. Each lane stages eight primitives at a time
(8 x 40 = 320 dots) and then writes one byte of each of the 40 address words,
using the byte mask. Each lane has two staging groups, so that it can feed two
dies at once in an overlap. A staging group must never refill before it has
drained, and an assertion checks this.

The groups alternate along a line. A group that completes has at least 256
columns to drain its 40 bytes before it is needed again. The 256 columns occur
at each overlap, where the first group of the next die starts 64 columns before
the last group of the current die ends. Elsewhere the group has 320 columns.

4.2 Write load
--------------

Overlap columns go to two dies, so one row carries 4 x 1,280 = 5,120 dots, or
640 bytes. The write load that follows is given in the following table for all
eight lanes together.

.. table:: Ring write load

   ==================================== =============== ====================================
   Window                               Load            Derivation
   ==================================== =============== ====================================
   Whole batch                          1.04 bytes a    8 x 640 bytes in 4,928 cycles
                                        cycle
   256 columns around an overlap        1.25 bytes a    8 lanes x 40 bytes in 256 cycles
                                        cycle
   Inside an overlap                    2.00 bytes a    two dots a column on every lane
                                        cycle
   ==================================== =============== ====================================

One byte write a cycle would give 642 to 655 cycles a line and refill staging
groups before they drain. Each ring macro therefore has its own write queue,
and the path from the staging groups to the queues carries at least two bytes a
cycle. When the queues are full, the ring holds every step of the front
pipeline, which loses no data.

4.3 Word mapping
----------------

A fire word is addressed by its line slot s (0 to 18), die d and address a, as
word w = 160 s + 40 d + a, from 0 to 3,039. Word w lies in macro w mod 6 at row
w div 6, whose largest value is 506. The 40 words of one die line are spread
over all six macros, six or seven in each, so the fire reads of one line and the
byte writes of one staging group both share out over the six ports. Fire reads
go ahead of writes at each macro.

5 Throughput
============

5.1 Cycles a line
-----------------

Each lane takes one pixel a cycle, so throughput is set by the lanes. The count
is made on the input side, from the first beat of a 64-line band to the last
ring write of that band, because the fire side runs at the web's pace. The last
lane finishes a batch 7 x SKEW steps after the first, and the pipeline fill
takes about 14 steps more. The figures are derived in the following table.

.. table:: Throughput

   ============================================= ============== ==========================================
   Case                                          Cycles a line  Derivation
   ============================================= ============== ==========================================
   One batch with its flush, SKEW 4              about 620      (4,928 + 34) / 8
   One batch with its flush, SKEW 7              about 623      (4,928 + 55) / 8
   Band of eight batches, SKEW 7, bound          about 628      (8 x 4,928 + 7 x 55 + 400) / 64
   Workload run, strobes every 630 cycles        629            run ``workload`` of the testbench
   Requirement                                   640            eight lanes over a 64-line band
   Web at 2.0 m/s and 1,200 dpi                  881            12.0 ns period, 94,488 lines/s
   ============================================= ============== ==========================================

Each batch is followed by a flush of 34 + 7 x SKEW_EXTRA steps, in which it
leaves the last lane before the next batch's first beat is taken. The input side
reaches these figures only while the fire side frees eight ring places for each
batch, that is while strobes come about as fast as batches are made. Faster
strobes than one every 623 cycles at SKEW 7 run ahead of the lines and give
UNDERRUN, and slower ones fill the ring, so that the ingress waits with
``ct_ready`` low and the count follows the strobe period. The figure is
therefore measured with strobes every 630 cycles, staggers and offsets of 0, and
no UNDERRUN, as the interface description states. At the web's pace of 881
cycles a line the ring fills and the input side waits, with a margin of about
29% over the web.

5.2 Lane count
--------------

The lane count is fixed at 8. The requirements name 6 to 10 lanes as the
parameter that moves size most, but only 8 matches the eight-row beat and the
19-line ring in six macros. Six lanes would need a buffer for two rows of every
batch, and ten lanes a ring of 2 x 10 + 3 = 23 lines, 3,680 words in eight
macros. Any other count also changes the port width. The RTL still takes LANES
as a parameter, and the first synthesis counts cells at 8. If that count is far
from 37,000, the planned size is corrected and the plan is reviewed again.

The first synthesis gave 50,378 cells and 13,501 registers at eight lanes, 36%
above the estimate (run P1 in the run table). The corner turn's 5,120 staging
flip-flops with their hold multiplexers and the skew FIFOs' 1,568 delay
flip-flops account for most of the excess. The planned size is corrected to
about 50,000 cells, within the ceiling of 74,000, and section 10.2 gives the
outline at that size.

6 Jobs and flow control
=======================

Printing is organized in jobs of N lines, N a multiple of 8. Software writes the
configuration and sets START. The configuration is copied into the print domain
at the start of the job and never changes during it. On the first batch of a
job, lane 0 takes a row error of zero and does not read the error store, whose
contents are undefined after power-up and stale after an earlier job.

The ring holds 19 line slots. The ingress starts a batch only when the slots of
all eight of its lines are free, and holds ``ct_ready`` low otherwise. Strobes
on ``line_start`` are ignored until line 0 is complete in the ring, and from
then on every strobe is counted, because the web cannot wait. Each die sends
the line given by the strobe count less its stagger. Lines outside the job go
out blank without a flag, and a line that is not complete in time goes out
blank and sets UNDERRUN. A strobe during a line is held once, and a further one
sets OVERRUN and counts its lines as sent. A slot is released once every die
has sent or skipped its line, so no stall of the hub can hold a slot for ever.
The job ends after N plus the largest stagger strobes, with the ring empty, and
sets DONE.

The exact rules, and the outcome wherever two requests meet, are given in the
ROMANSH-PDP interface description, sections 4.3, 5, 7 and 8.3.

7 Clocks, resets and modes
==========================

7.1 Clocks
----------

The two clocks are asynchronous to each other. Both enter as ports, and no
clock is divided or generated inside the block. Their limits are given in the
following table.

.. table:: Clocks

   ========== ========== ============== ============== ==============================
   Clock      Period     Setup          Hold           Domain
                         uncertainty    uncertainty
   ========== ========== ============== ============== ==============================
   ``pclk``   12.0 ns    0.36 ns        0.05 ns        whole data path, all SRAMs
   ``hclk``   20.0 ns    0.60 ns        0.05 ns        AHB slave, register file
   ========== ========== ============== ============== ==============================

7.2 Resets
----------

Each domain has its own asynchronous, active-low reset, ``prst_n`` for the print
domain and ``hresetn`` for the fabric domain. Assertion acts at once, and
release is synchronized by ``pdp_reset_sync``. AHB-Lite releases ``hresetn``
synchronously to ``hclk``, and a master can start a transfer in the first cycle
after it, whose address phase ends with ``hready`` from the default slave. The
address and response flip-flops of the AHB slave are therefore reset by
``hresetn`` directly and record that transfer, which then waits in its data
phase until the register file leaves reset one edge later. A reset of one domain alone
leaves the other working. No port accepts a transfer while the logic behind it
is in reset, and an AHB access to print-domain resources while ``prst_n`` is
asserted ends with ERROR. The ROMANSH-PDP interface description, section 8,
gives what each port shows meanwhile.

7.3 Modes
---------

There are three timing modes. Their names are used in every constraint file
and sign-off run, as the following table shows.

.. table:: Timing modes

   ============ ============== ============ =========================================
   Mode         ``scan_mode``  ``scan_en``  Clocks
   ============ ============== ============ =========================================
   ``func``     0              0            ``pclk`` 12.0 ns, ``hclk`` 20.0 ns
   ``shift``    1              1            both 40.0 ns (25 MHz)
   ``capture``  1              0            both 40.0 ns
   ============ ============== ============ =========================================

In ``shift`` and ``capture`` both clocks have 0.60 ns of setup and 0.05 ns of
hold uncertainty, and every port has 40% of the period as its budget.

7.4 Scan
--------

Scan is full scan with eight chains, from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 6 hold print-domain flip-flops and chain 7 the fabric domain, so
that no chain crosses a domain. Every flip-flop is swapped for its scan twin
after the floorplan, and the chains are stitched by location after the first
global placement, balanced within 10%. No chain ends on the first stage of a
synchronizer. The RTL leaves ``scan_in`` open and ties ``scan_out`` to 0.
Stitched by location alone, the chains step between different clock gates'
registers, and their shift paths take most of the hold buffers: 25,443 um2
in the base, and 5,677 um2 in the north revision, whose hold repair pads no
end that meets its margin (section 10.4). The stitch can keep each gate's registers together
(``SCAN_GATE_ORDER``); neither revision of release 1.2 takes it, since it
changes the base's netlist, and neither stitching it after global placement
nor placing again with it served the base (design review, finding 48).

Registers that hold their value in most cycles are clocked through clock gates
(``pdp_clock_gate``), as listed in the following table. Every gate has
``scan_en`` on its test enable, so that every gate is open during shift, and in
``capture`` each gate follows its functional enable. The placer puts each gate
among the registers that it drives, except the SRAM gates, which the clock
tree stage moves beside the macro clock pin and drives at the registers' depth
of the tree. The sign-off command times the enable of every gate (setup and
hold of the gating check) in every mode at both corners.

.. table:: Clock gates

   ============================ ======= ================ ====================================
   Group                        Gates   Registers a gate Enable
   ============================ ======= ================ ====================================
   Halftone lane                8       156              lane step or job start
   Corner-turn staging row      128     40               row fill or group drain
   Ring write queue entry       24      24               push into that entry
   Skew delay row k (1 to 7)    7       56 k + 27        step
   Dead flags of the skew       1       49               step
   Fire FIFO entry              8       41               write into that entry
   Shadow configuration         1       333              job start accepted
   SRAM clock                   9       one macro        access request
   ============================ ======= ================ ====================================

In ``scan_mode`` the reset synchronizers are bypassed, so that the tester
controls both resets directly.

7.5 Crossings
-------------

Configuration crosses from the fabric domain as held data, qualified by a
synchronized toggle, and is copied into print-domain shadow registers when a
job starts. Status and map accesses use the same handshake. Both ends of every
toggle pair are cleared while either domain is in reset by a link reset, the
AND of the domain's own reset and the other domain's reset synchronized into
its clock. An access that is pending when ``prst_n`` asserts ends with ERROR,
and accesses to the print domain keep ending with ERROR until the print domain
reports ready through a synchronized level (PREADY).

The link reset asserts asynchronously and reaches the two ends of a pair at
slightly different times, so the compare of a pair can pulse while it asserts.
Each compare is therefore taken only into a register that the same link reset
clears, and logic outside the link reset reads only that register. These
registers are listed in the following table.

.. table:: Registers that take the compare of a toggle pair

   ====================== ======== ==================================================
   Register               Clock    Read by
   ====================== ======== ==================================================
   ``start_taken``        ``pclk`` shadow clock gate enable, ``start_loaded``
   ``map_taken``          ``pclk`` map address and data load, ``map_loaded``
   ``host_start_pending`` ``hclk`` BUSY, configuration write stall
   ``job_open``           ``hclk`` BUSY
   ``event_new``          ``hclk`` DONE, UNDERRUN and OVERRUN flags
   ``host_map_done``      ``hclk`` AHB response, map read data
   ====================== ======== ==================================================

A pulse taken on an edge is cleared by the register's own reset before the
next edge, because the recovery checks of the link reset's release hold its
tree below one period from the synchronizer to every pin. A reset of one
domain alone is therefore never taken as a request, an acknowledge or an
event.

``hresetn`` clears the register file and the held map copies through
``u_hrst_sync`` at once, but reaches the print link reset only through the
fabric-reset synchronizer (11.0 ns from the port at most, section 7.6) and its
tree (under 12.0 ns), so up to 23 ns later. The shadow configuration therefore
loads one edge after ``start_taken``, and ``job_start`` follows two edges after
the load. The map address and data are taken under ``map_taken`` and
``map_req`` rises two edges later. When the clear reaches the data before they
are taken, the link reset clears the qualifier within those 24 ns, so a job
starts with the configuration written before its START or not at all, and a
map write lands with its own word and data or not at all.

BUSY is the OR of the pending START, ``job_open`` and the synchronized busy
level. ``job_open`` is set by the START's acknowledge and cleared by the DONE
event of that job on the edge that sets DONE, and ``job_closed`` then masks
the busy level until it falls. BUSY thus falls on the same ``hclk`` edge that
sets DONE, whatever the delays of the two crossings. A job over which
``hresetn`` was asserted has lost ``job_open``, and its order rests on the busy
level, which falls six ``pclk`` cycles (72 ns) after the DONE toggle. That
covers both crossings' 12.0 ns bound, an extra edge in either synchronizer and
the two further ``hclk`` edges of the DONE path.

The latencies that the testbench measures without a reset are given in the
following table.

.. table:: Crossing latencies

   ======================================= ================================
   From, to                                Latency
   ======================================= ================================
   START write, ``job_start``              7 ``pclk`` cycles
   START write, end of the START pass      7 to 8 ``hclk`` cycles
   map launch, map access done             9 to 10 ``hclk`` cycles (idle)
   end of a job, DONE set and BUSY falls   80.8 to 99.3 ns, same edge
   ======================================= ================================

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with a hold
false path, and never by a clock group. The held data must settle before the
synchronized toggle is seen, two receiving cycles after it is launched, so the
bound is one period of the receiving clock.

``hresetn`` is an ``hclk`` input with the AHB input budget, 9.0 ns at most and
0 ns at least after the edge. Recovery and removal of every ``hclk`` flip-flop
that it clears are timed at both corners without an exception. These are the
bus interface flip-flops, which take it directly, and both stages of
``u_hrst_sync``. ``hresetn`` also clears the fabric-reset synchronizer of the
crossing, on ``pclk``, and that path is an ``hclk`` to ``pclk`` crossing. The
9.0 ns input budget leaves only 3.0 ns of the 12.0 ns crossing bound for the
``hclk`` tree and the route from the east edge, which is too little, so the
path is bounded to one ``hclk`` period from the port to ``pclk`` instead. Its removal is not checked, under the crossing's hold false
path, because the synchronizer takes the release. Its two stages are cleared
together and load a constant 1 into the first stage. A release inside the
recovery or removal window can leave the first stage unresolved for one cycle,
and the second stage samples it one cycle later, so the synchronized reset
leaves on the second or third edge and never glitches. ``hreadyout`` needs
no exception, because ``hresetn`` reaches it in ``func`` only through the
asynchronous clears of ``hclk`` flip-flops, which static timing does not
time, and in the test modes through the synchronizer bypass as an ordinary
one-cycle path. Every exception on ``hresetn`` names only ports and clocks,
so the block's constraints apply unchanged around its Liberty views.
``prst_n`` can rise at any time and reaches only synchronizers in ``func``, so
its paths are bounded to one ``pclk`` period without a hold check. Section 7.6 lists every exception.

7.6 Timing exceptions
---------------------

Every exception of the constraints is given in the following table, with the
endpoints that it covers in each mode as the sign-off command counts them for
the base layout of release 1.0. The mode straps are case analysis on
``scan_mode`` and ``scan_en`` and are given in section 7.3.

.. table:: Timing exceptions

   === ============================================ ============ ==================== ===========================================
   No. Exception                                    Modes        Endpoints            Reason
                                                                 func / shift / capt.
   === ============================================ ============ ==================== ===========================================
   1   ``set_max_delay`` 12.0 ns (40.0 ns in test)  all          6 / 1,474 / 1,474    asynchronous ``prst_n`` to its two
       from ``prst_n``                                                                synchronizers, bounded to one period
   2   ``set_false_path -hold`` from ``prst_n``     all          6 / 1,474 / 1,474    the synchronizers take the release
   3   ``set_max_delay`` one ``hclk`` period from   all          2 / 15 / 15          release of ``hresetn`` at the
       ``hresetn`` to ``pclk``                                                        ``pclk`` flip-flops that it clears,
                                                                                      past the 12.0 ns crossing bound
                                                                                      (section 7.5)
   4   ``set_max_delay -ignore_clock_latency``      all          39 / 39 / 39         held data under a synchronized toggle
       12.0 ns, ``pclk`` to ``hclk``                                                  (section 7.5)
   5   ``set_false_path -hold``, ``pclk`` to        all          39 / 39 / 39         a synchronizer takes every crossing
       ``hclk``
   6   ``set_max_delay -ignore_clock_latency``      all          379 / 392 / 392      held data under a synchronized toggle
       12.0 ns, ``hclk`` to ``pclk``                                                  (section 7.5)
   7   ``set_false_path -hold``, ``hclk`` to        all          379 / 392 / 392      a synchronizer takes every crossing
       ``pclk``
   === ============================================ ============ ==================== ===========================================

Exception 3 bounds a crossing, for the reason given in section 7.5.

In ``func``, the hold false path from ``prst_n`` covers the reset pins of the
two stages of ``u_prst_sync`` and of the print-reset synchronizer of the
crossing, and the ``prst_n`` input of the scan bypass mux of each, which case
analysis holds unselected. No flip-flop takes ``prst_n`` without a
synchronizer. In the test modes the bypass passes ``prst_n`` and ``hresetn`` to
every reset pin, and the tester holds both steady while it clocks.

8 Ports
=======

Port names are fixed by interface, and the ROMANSH-PDP interface description,
section 3, lists every port. Port delays are budgets from the mean clock
arrival at the registers, in mode ``func``. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output drives 20 fF. The interfaces, their
edges and budgets are given in the following table, with the time that each
budget leaves inside the block at the slow corner after the setup uncertainty.

.. table:: Port budgets

   ================== ======= ======== ================== ====================
   Interface          Edge    Clock    Delay in / out     Left inside
   ================== ======= ======== ================== ====================
   Contone            south   ``pclk`` 4.8 / 5.4 ns       6.84 / 6.24 ns
   Fire               south   ``pclk`` 4.8 / 5.4 ns       6.84 / 6.24 ns
   Line start         east    ``pclk`` 6.0 ns in          5.64 ns
   AHB-Lite           west    ``hclk`` 9.0 / 10.0 ns      10.40 / 9.40 ns
   Clocks and resets  east             asynchronous
   Scan               east    both     40% of 40.0 ns     23.40 ns
   ================== ======= ======== ================== ====================

The pins on each edge are counted in the following table. No pin of any kind
lies on the north edge or within the strip of section 10.4.

.. table:: Pins by edge

   ======= ====== ==========================================================
   Edge    Pins   Ports
   ======= ====== ==========================================================
   South   109    ``ct_data[63:0]``, ``ct_valid``, ``ct_ready``,
                  ``fire_data[31:0]``, ``fire_die[1:0]``, ``fire_addr[5:0]``,
                  ``fire_sol``, ``fire_valid``, ``fire_ready``
   West    87     AHB-Lite and ``irq``
   East    23     ``pclk``, ``hclk``, ``prst_n``, ``hresetn``, ``line_start``,
                  ``scan_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
   North   0
   ======= ====== ==========================================================

The print-pipeline hub sets the south order. From the west corner it is
``ct_data[0]`` to ``ct_data[63]``, ``ct_valid``, ``ct_ready``, ``fire_data[0]``
to ``fire_data[31]``, the fire tags and the fire handshake, all within the
western 60% of the edge. The 109 pins in 1,470 um give a pitch of about
13.5 um. Contone bits 0 to 7 are row 0, so lane 0 lies at the west end of the
south band, nearest its pins.

9 Memories
==========

The nine macros are used on port 0 only, as listed in the following table.

.. table:: SRAM instances

   ======================== =========================== ====================== ==================
   Instances                Use                         Writer                 Reader
   ======================== =========================== ====================== ==================
   ``u_map``                dead/weak map               AHB, through the       compensation
                                                        crossing
   ``u_err0``, ``u_err1``   next-batch errors           last lane              lane 0
   ``u_ring0`` to           19-line fire-order ring     corner turn            fire sequencer
   ``u_ring5``
   ======================== =========================== ====================== ==================

Port 1 is deselected (``csb1`` high, ``clk1`` and ``addr1`` low), because its
pins face away from the logic in the floorplan. Its inputs lie on three faces of
each macro (``clk1`` and two ``addr1`` bits on the north face, ``csb1`` and five
on the east face, two on the south face), so every face that carries one must be
reachable by a tie wire (section 10.3).

The macro's Liberty charges the same energy on each clock edge, whether the
macro is selected or not, so the wrapper clocks the macro only in cycles with
an access, through a clock gate enabled by the request. Read data leave the
macro after the falling edge of the clock, and the macro's model drives them
unknown one nanosecond after the next rising edge of its clock. The wrapper
therefore captures each read word at the next rising edge of ``pclk``, which
gives the read half a cycle. Each ``dout0`` pin allows 27.6 fF, so read data are buffered
beside the macro.

The kit gives these macros a typical-corner Liberty only (tt_025C_1v80). Their
timing at the slow and fast corners is taken from that view with a 10% derate,
which may be optimistic. Every SRAM timing figure in this document, in the runs
and in the sign-off results is therefore an estimate. The read path is
estimated in the following table.

.. table:: SRAM read path (estimate)

   ====================================== ========== ====================================
   Item                                   Time       Source
   ====================================== ========== ====================================
   Falling edge                           6.00 ns    half of 12.0 ns
   Clock to ``dout0``                     0.58 ns    0.53 ns typical, derated by 10%
   Setup uncertainty                      0.36 ns    the specification's
   Setup of the capturing flip-flop       0.5 ns     ``sdfxtp`` at ss_100C_1v60
   Left for buffer and wire               4.6 ns     12.00 less the four above
   ====================================== ========== ====================================

10 Floorplan
============

10.1 Utilization
----------------

Utilization is defined as standard-cell area over core area less macro area.
Taps, clock tree and repair cells count as standard cells, and fill and decap do
not. Only this definition turns the ceded strip of section 10.4 into 48%. The
sign-off figure ``utilisation_pct`` counts macros and reads about 77% (80.7% in
the north revision at run P2), so the
project's own floorplan check measures the 42% and 48%.

10.2 Outline
------------

The core is sized at 42% utilization and 1.6:1, long side south. The outline is
recomputed from the first routed cell area and then frozen. At the planning
estimate it is derived as in the following table.

.. table:: Outline derivation

   ==================================== ==================== ============================================
   Item                                 Value                Derivation
   ==================================== ==================== ============================================
   Macro size                           683.10 x 416.54 um   kit LEF
   Macro area                           2.561 mm2            9 macros
   Standard-cell area                   0.50 mm2             estimate for about 37,000 cells
   Free area                            1.190 mm2            0.50 / 0.42
   Core area                            3.751 mm2            macro area plus free area
   Core                                 2,450 x 1,531 um     3.751 mm2 at 1.6:1
   Macro block width                    2,169.3 um           3 x 683.10 + 2 channels of 60
   West column                          about 265 um         2,450 - 15 - 2,169.3
   Macro stack height                   1,319.6 um           3 x 416.54 + street 60 + slot 10 (first plan)
   North strip                          about 61 um          1.190 / 8 mm2 over 2,450 um
   South band                           about 136 um         1,531 - 61 - 15 - 1,319.6
   ==================================== ==================== ============================================

At the corrected size the floorplan script sizes the core from the synthesized
netlist, with flip-flops counted at their scan twins' area (0.627 mm2) and 15%
added for taps, clock tree and repair, 0.721 mm2 in all. The outline of run P2
is given in the following table. It is frozen once the routed cell area is
known.

.. table:: Outline at the first synthesis (run P2)

   ==================================== ==================== ============================================
   Item                                 Value                Derivation
   ==================================== ==================== ============================================
   Standard-cell area, sized            0.721 mm2            netlist with scan twins, plus 15%
   Die                                  2,636.72 x 1,659.20  um, core plus the margins
   Core                                 2,616.48 x 1,637.44  um, aspect 1.598
   North strip                          82.34 um             one eighth of the free area, from y 1,565.98
   Utilization at legal placement       39.4%                0.678 mm2 placed, taps and repair included
   ==================================== ==================== ============================================

The routed design R1 held 0.735 mm2 of cells, 42.62% on the outline of run P2.
After the RTL change of the third review the routed design R2 holds 0.759 mm2,
43.57% on the outline that the floorplan script then sized, 0.57 points over
the floorplan check's bar. The outline is therefore frozen at the routed cell
area of R2, as derived in the following table, and ``CORE_FROZEN`` in the
flow settings holds it. Release 1.1 keeps this outline and every pin, while
its clock gates removed the hold multiplexers of the gated registers, so its
routed designs hold 0.723 mm2 (R14) and 0.717 mm2 (N16) of cells, 39.93% and
45.33% by the definition of section 10.1.

.. table:: Frozen outline from the routed cell area (run R2)

   ==================================== ==================== ============================================
   Item                                 Value                Derivation
   ==================================== ==================== ============================================
   Standard-cell area, routed           0.759 mm2            run R2, taps, clock tree and repair
   Free area                            1.808 mm2            0.759 / 0.42
   Core area                            4.369 mm2            free area plus 2.561 mm2 of macros
   Core                                 2,643.85 x 1,652.41  um, 4.369 mm2 at 1.6:1, before snapping
   North strip                          about 85.5 um        1.808 / 8 mm2 over 2,644 um
   North utilization                    48.0%                0.759 / (1.808 x 7 / 8)
   ==================================== ==================== ============================================

Release 1.2 re-fits the outline to the netlist of release 1.1 with the spare
cells of section 10.5, because at 39.93% the routed base lay below the
floorplan check's band. The outline is derived from the routed cell area of
R14 and the spares, as given in the following table, and ``CORE_FROZEN``
holds it. The die shrinks from 2,664.32 x 1,675.52 um to 2,644.54 x 1,664.64
um, 4.40 mm2 against the die-area goal of 4.47 mm2.

.. table:: Re-fitted outline of release 1.2

   ==================================== ==================== ============================================
   Item                                 Value                Derivation
   ==================================== ==================== ============================================
   Standard-cell area, routed           0.7234 mm2           run R14, taps, clock tree and repair
   Spare cells                          0.0088 mm2           40 groups of 220.2 um2, section 10.5
   Free area                            1.7434 mm2           0.7322 / 0.42
   Core area                            4.3042 mm2           free area plus 2.5608 mm2 of macros
   Core                                 2,624.27 x 1,640.17  um, 4.3042 mm2 at 1.6:1, before snapping
   Core, snapped                        2,624.30 x 1,642.88  um, to the site and the row
   Die                                  2,644.54 x 1,664.64  um, core plus the margins
   North strip                          83.38 um             1.7434 / 8 mm2 over 2,624.30 um, from y 1,570.38
   North utilization                    48.0%                0.7322 / (1.7434 x 7 / 8)
   ==================================== ==================== ============================================

10.3 Placement of macros and logic
----------------------------------

The floorplan follows the data flow. The nine macros form three rows of three
in the north part of the core, on the east side. The upper row (``u_ring0`` to
``u_ring2``, R0) and the middle row (``u_ring3`` to ``u_ring5``, MX) face each
other across a ring street of 100 um, which holds the ring ports, the write
queues and the fire read path. The first plan gave the street 60 um, and run C1
then failed global routing there (run record "Ring-street congestion and first routing"): some 300
nets run along the street at each cut, against about 185 horizontal tracks at
60 um. Releases 1.0 and 1.1 gave it 120 um. Release 1.2 takes 20 um of it for
the south band, whose horizontal tracks bind the global route of the
re-fitted outline (run record "Spare cells, re-fitted outline and margins",
section 2). During global placement the street is held to 25% cell density and each
channel to 15%, and a soft blockage covers the north band east of the middle
column, so that the corner-turn staging goes to the west column and the north
band over the west and middle columns. These keep-outs are removed before
repair and legalization. The lower row (``u_map``, ``u_err0``, ``u_err1``, R0)
faces the south band. The port-1 faces of the middle and lower rows meet across
a routing slot of 10 um under a hard placement blockage. The vertical channels
between columns are 60 um (channel 0) and 75 um (channel 1) wide, and
alternate columns are mirrored so that the port-0 address and control pins
face a channel. Channel 1 is the wider, because it also carries the west face
of ``u_err1`` and the error store beside it.

Every macro keeps at least 15 um from the core edge and from the strip line, so
that each face with a port-1 input can be reached for its tie. Tap insertion
skips rows of cells shorter than 14 um beside a macro, so every such row is
either blocked or given taps.

The south band holds the ingress, compensation, skew FIFOs and lanes, with lane
0 at the west and lane 7 at the east, under the error store. The west column
holds the AHB slave, the crossing, the corner-turn staging at the mouth of the
ring street and the fire sequencer. The fire output folds back down past the
SRAMs to the fire pins. Before global placement the registers and clock gates
of each unit are spread over its planned place (each lane over one eighth of
the band east of the column, the skew delay row k with lane k), and placement
goes on from there, because from a free start the gated netlist of release
1.1 put most lanes into the west column (run R9). In the north revision the
corner turn also starts 200 um into the street's mouth, so that the shorter
column stays under the 68% of the floorplan check. The east pins need about 6 um each and fit beside the
south band, which meets the east edge below the lower macro row.

The regions that hold logic, and their density at the cell estimate, are given
in the following table. The channels carry routing and the buffers beside the
macro pins, and are not counted. The floorplan check reports each region's
density for both revisions.

.. table:: Logic regions (estimate)

   ====================== ================== ================== ==================
   Region                 Size               Base               North
   ====================== ================== ================== ==================
   South band             2,450 x 136 um     0.333 mm2          0.333 mm2
   West column            265 um wide        0.371 mm2          0.355 mm2
   Ring street            2,169 x 60 um      0.130 mm2          0.130 mm2
   Total                                     0.833 mm2          0.817 mm2
   Density at 0.50 mm2                       60%                61%
   ====================== ================== ================== ==================

Both densities lie below 68%, the density taken as the limit for routing such
logic on met1 to met4. The base's free area north of the macros is not counted, because the
north revision takes most of it.

The routed design R1 has the region densities given in the following table,
measured by the floorplan check. With the street at 120 um the macro stack is
1,379.6 um high, and the south band 152.98 um.

.. table:: Logic regions of the routed design (run R1)

   ====================== ==================
   Region                 Density
   ====================== ==================
   South band             56.0%
   West column            57.5%
   Ring street            17.9%
   Channels               11.6% or less
   North band             42.5%
   ====================== ==================

The north band holds about 0.107 mm2 of logic, most of it corner-turn staging,
which the north revision's strip takes. That revision places it elsewhere
(section 10.4).

10.4 North revision
-------------------

The printhead drive block to the north has grown, so a second revision cedes a
full-width strip along the north edge. Its area is one eighth of the base's
free area, 0.149 mm2 or about 61 um at the estimate, which raises utilization to
0.50 / (1.190 - 0.149) = 48%. The frozen netlist is reused with repair cells
only. Macros and logic may move, but every south, west and east pin keeps its
coordinates and layer, and all targets stand. The base floorplan keeps every
macro, every pin and every supply pin below the strip line, so that the
revision moves logic only. The two revisions are the variants ``base`` and
``north``, and a scripted pin comparison holds the second to the first.

The revision is a script on the base's database after the scan stitch. It cuts
the outline at the base's strip line, snapped down to a whole row, removes the
rows and taps above it and builds the power grid again, which then has exactly
the base's supply pins and feed points. Every standard cell is placed again by
the base's placement script. East of the macros a density ceiling of 10% is
added, because the east column's interface flip-flops packed those narrow
rows to 74% at the first try, and at a ceiling of 50% lane 7 spread up the
strip and overflowed it (run N11). Channel 1 is placed under a ceiling of
13% in place of the floorplan check's 15%, and channel 0 keeps 15%. The
chains stay as stitched, so the stitch is not run again, and the clock tree,
routing, ECO and finish follow as in the base, except that hold repair mends
only the ends under its margin. The router's repair also pads ends that meet
the margin, and in the north revision's west column, which is shorter than
the base's, that padding took 17,131 um2 and carried the column over the
floorplan check's 68% (run record "Hold padding and the north floorplan
check", section 1). The base keeps the padding, since its layout is signed
off with it. The revision's sign-off configuration holds its logic and its pins
to the base's finished layout in a frozen table, and ``make pins`` compares the
shapes, layer and placement of every pin.

10.5 Spare cells
----------------

The block carries spare cells, so that a change of a few tens of gates after
tapeout can be made in the metal layers alone. The cells are grouped, and
each group holds the cells given in the following table. The mix covers what
such a change needs: inverters, NAND and NOR gates for a qualifier or a
polarity, AOI and OAI gates for a compact term, a multiplexer for a select,
a buffer for a long net, a flip-flop of each of the design's three scan
types (no reset, reset, set) for a new state bit or a pipeline stage, and a
clock gate for a new group of gated registers.

.. table:: Cells of one spare group

   ================================ ======= ==========
   Cell                             Count   Area um2
   ================================ ======= ==========
   ``sky130_fd_sc_hd__inv_2``       2       7.51
   ``sky130_fd_sc_hd__buf_4``       1       7.51
   ``sky130_fd_sc_hd__nand2_2``     2       12.51
   ``sky130_fd_sc_hd__nor2_2``      2       12.51
   ``sky130_fd_sc_hd__a21oi_2``     1       8.76
   ``sky130_fd_sc_hd__o21ai_2``     1       8.76
   ``sky130_fd_sc_hd__mux2_2``      1       11.26
   ``sky130_fd_sc_hd__sdfxtp_1``    2       52.55
   ``sky130_fd_sc_hd__sdfrtp_1``    1       31.28
   ``sky130_fd_sc_hd__sdfstp_1``    1       33.78
   ``sky130_fd_sc_hd__sdlclkp_1``   1       18.77
   ``sky130_fd_sc_hd__conb_1``      4       15.01
   Group                            19      220.21
   ================================ ======= ==========

The measure of the count is the distance from a register to its nearest
group, since a change is made beside the registers that it touches. The
groups stand on a grid of 400 um in every region that holds logic (south
band, west column, ring street, both channels, the strip east of the macros
and the north band), one group in each grid cell of a region. This gives 40
groups, 600 spare cells and 160 tie cells, 8,808 um2, which is 1.2% of the
routed cell area. A change of 30 gates near one place then draws on the two
or three nearest groups. The distance from each register to the nearest group
centre is measured on the finished layout by ``make spares``, as given in the
integration notes, section 8.

Every input of a spare is tied low by a tie cell of its own group, one tie
cell for 12 inputs at most, so that the tie nets stay short and under the
slew limit. Every output is left open. The groups are created after global
placement and marked so that no repair resizes or removes them, and the tie
repair, which gives every tied pin a tie cell of its own, passes their ties
by.

A spare flip-flop has its clock, data, scan and reset or set pins tied low.
It is on no scan chain and not on the clock tree, because a clocked spare
would draw clock power and load the tree for a cell that does nothing until
it is used, and a tied clock keeps it static. A change that uses one joins
its clock pin to the nearest leaf net of its domain's tree and its scan pins
into a chain beside a neighbouring register, or lists the register as
unscanned. The floorplan check counts the spare flip-flops apart from the
chains and fails if one is found on a chain.

The spares belong to the base netlist. The north revision re-places every
cell, and its placement script moves each of the base's groups to the same
place of the grid in the cut outline's regions, the north band's groups into
the rows that stay above the upper macro row. Channel 0's four groups stand
in the ring street instead, two on each side of the channel, because the
tree and the repairs fill that channel in the cut outline: with them inside
it, release 1.3 ended it at 15.02% to 15.13%, over the floorplan check's
15%. It adds none, and the frozen check holds its logic to the base's.

11 Power grid
=============

The grid has met1 rails, met4 vertical straps and met5 horizontal straps, and
met5 carries nothing else. Signals route on met1 to met4. Over each macro, met5
straps connect to the macro's met4 supply ring (``vccd1``, ``vssd1``). The supply
pins are the met5 straps where they meet the west and east edges below the
strip line, so that the north revision keeps them.

The static drop is computed from those feed points, at most 3% on each rail,
that is 48 mV at 1.60 V. Each SRAM is taken as 6 mW, so the nine macros alone
draw about 34 mA. The cells' power comes from the workload run's activity. The
middle macro column lies about 1,100 um from the nearer feed edge, and the strap
pitch and width are chosen so that it stays within the limit.

In a hierarchy the IR-drop limit is shared out between the levels, because
their drops add. This block is held to 3% from its own supply pins. The drop of
the chip grid up to those pins comes on top, and its share is set with the chip
integration.

12 Verification and sign-off
============================

12.1 Testbench
--------------

The specification and a bit-exact reference model come before the RTL. The
self-checking top-level testbench is written from the ROMANSH-PDP interface
description, not from the RTL. Its runs are given in the following table.

.. table:: Testbench runs

   ================ ==========================================================================
   Run              Checks
   ================ ==========================================================================
   basic            a small job with weak and dead columns, every fire word against the model,
                    then 5% dead columns with a wide and a narrow dither, no dot on any of
                    them, stripe densities within 0.02
   tone_ramp        flat tones 0 to 255 over a 64-line band, dot density within 0.02 of
                    v/255, then tones 1 to 6 and 249 to 254 over 192 lines, the minority
                    density within 20% of its share (50% for tone 1), judged without the model
   gaps             random ``ct_valid`` gaps of 1 to 50 cycles, also across batch ends, and
                    idle input after a job's last beat, bit-exact and without underrun, then a
                    pause of 3,000 cycles after the first beat of a batch, every line of the
                    batch before printed, no UNDERRUN
   reset_print      ``prst_n`` alone in mid-traffic with a map read and a configuration write
                    in flight, an access in the first cycle after release
   reset_fabric     ``hresetn`` alone in mid-job, print output unchanged, accesses whose
                    address phase ends on the first or second edge after release, with
                    ``hready`` from a default slave
   overrun          ``fire_ready`` low for three line periods with staggers 0 to 3 and a
                    stagger write in mid-job, OVERRUN, ring empty at the end
   job_rules        first beat after 0 to 3 strobes, staggers (0,1,2,3) and (3,3,3,3), two
                    identical jobs, no unknown on ``fire_data``, one forced underrun, then the
                    hub stopping within the last batch past the last strobe and sending the
                    rest, the job ending after it and the next job starting at its column 0
   workload         a 64-line band at full input rate with the largest SKEW, prints
                    ``FIGURE line_cycles N``
   registers        reset values, W1C, ERROR on narrow and unaligned accesses, the whole map
                    window, ``irq``
   backpressure     random ``ct_valid`` and ``fire_ready`` with a non-default configuration
   batch_rate       one beat every cycle inside a batch with ``ct_valid`` held high
   config_edges     weights, dither, gain, rotation, staggers and offsets at their limits,
                    a dither seed of zero, compensated values checked exactly at the threshold
   ================ ==========================================================================

The workload run measures throughput by the bound of the ROMANSH-PDP interface
description, section 5.2, and gives the activity for power. Its figure must not
exceed 640.

12.2 Sign-off
-------------

The installed ``signoff`` command is the sign-off. It runs on the level
``romansh_pdp``, for each revision, in the modes ``func``, ``shift`` and
``capture`` at the slow and fast corners, with the specification's limits.
Short scripts of the project's own cover what the command does not measure, as
listed in the following table.

.. table:: Own checks

   =========================== ===============================================================
   Check                       Scope
   =========================== ===============================================================
   Scan shift simulation       a pattern shifted through every chain, in and out
   Four-state reset check      no control output unknown after either reset
   Floorplan check             utilization (42% and 48%), region densities, keep-outs, macro
                               clearances and orientation, pin sides and south order,
                               routing layers, scan chain count
   Pin comparison              every south, west and east pin of ``north`` against ``base``
   Macro input tie listing     each macro input pin with its driver
   =========================== ===============================================================

CI runs on every landing. It runs the sign-off command's lock, design and bench
checks (mutants, and coverage from RTL freeze on), the flow through global
placement with the floorplan check, an equivalence check of that netlist
against the RTL, and the sign-off command's early check on the placed design.
``make signoff`` rebuilds both revisions from a clean checkout to GDS and runs
the command and the own checks. The design is signed off when one such run
passes at every level for both revisions and the pin comparison is clean.

12.3 RTL freeze
---------------

The RTL was first frozen at commit b602cdc. The third review (design review,
section 4) found three faults that only a change of the RTL could mend, so the
RTL changed once more, at commit 3f89800: the dead flag and the rounded weight
in the lane, the scaled error store and the reset of the AHB slave's bus
interface. The RTL is frozen again at that commit. A later change to the RTL
needs a reason from a report, a review finding or a failing test, and is
recorded with it in the run records.
