..
   ============================================================================
   interface.rst : ports, registers and behaviour of romansh_pdp
   ============================================================================

=================================
ROMANSH-PDP interface description
=================================

1 Overview
==========

``romansh_pdp`` is the print-data path of one ink plane. It takes an eight-row
contone stream from the print-pipeline hub, compensates dead and weak nozzles,
halftones every row by error diffusion, splits the 4,928 printed columns over
four overlapping printhead dies, and returns 32-bit fire words to the hub in
firing order. Software configures it over AHB-Lite and starts it in jobs.

This document gives everything that is seen at the ports and registers. The
reference model and the testbench are written from it. The following sizes are
used throughout.

.. table:: Main sizes

   ============== ======== ==========================================
   Name           Value    Meaning
   ============== ======== ==========================================
   COLUMNS        4,928    printed columns, numbered 0 to 4927
   LANES          8        rows in one contone beat
   DIES           4        printhead dies, numbered 0 to 3
   NOZZLES        1,280    nozzles of one die
   DIE_PITCH      1,216    first column of die d is 1,216 d
   PRIMITIVES     32       bits of one fire word
   ADDRESSES      40       fire words of one die line
   RING_LINES     19       lines held between halftoning and firing
   ============== ======== ==========================================

2 Clocks and resets
===================

The two clocks are asynchronous to each other. Every port belongs to one of
them, as the following table shows.

.. table:: Clock domains

   ========== ======== ================ ===========================================
   Clock      Period   Reset            Ports
   ========== ======== ================ ===========================================
   ``pclk``   12.0 ns  ``prst_n``       ``ct_*``, ``fire_*``, ``line_start``
   ``hclk``   20.0 ns  ``hresetn``      ``h*`` (AHB-Lite), ``irq``
   ========== ======== ================ ===========================================

The block is specified at these two periods.
Both resets are active low. Assertion acts at once and release is synchronized
to the domain's own clock, so the logic of a domain leaves reset on the second
rising edge of its clock after the reset pin rises. ``prst_n`` can rise at any
time. ``hresetn`` must rise synchronously to ``hclk``, at most 9.0 ns after a
rising edge, as AHB-Lite requires, because the bus interface of the slave leaves
reset on the first rising edge after it (section 8.2). Section 8 gives what a
reset of one domain alone does.

3 Ports
=======

The ports are listed in the following table. Every input is sampled and every
output launched on the rising edge of its clock.

.. table:: Ports

   ================== ===== ====== ===================================================
   Port               Dir   Width  Function
   ================== ===== ====== ===================================================
   ``pclk``           in    1      print clock
   ``prst_n``         in    1      print-domain reset, active low
   ``hclk``           in    1      fabric clock
   ``hresetn``        in    1      fabric-domain reset, active low
   ``ct_data``        in    64     contone beat, byte k is row k of the batch
   ``ct_valid``       in    1      beat valid
   ``ct_ready``       out   1      beat accepted when high with ``ct_valid``
   ``fire_data``      out   32     fire word, bit p fires primitive p
   ``fire_die``       out   2      die of the fire word
   ``fire_addr``      out   6      fire address, 0 to 39
   ``fire_sol``       out   1      first word of a die line
   ``fire_valid``     out   1      fire word valid
   ``fire_ready``     in    1      fire word accepted when high with ``fire_valid``
   ``line_start``     in    1      print-line strobe, one per line of web travel
   ``hsel``           in    1      AHB-Lite slave select
   ``haddr``          in    12     AHB-Lite byte address
   ``htrans``         in    2      AHB-Lite transfer type
   ``hwrite``         in    1      AHB-Lite write
   ``hsize``          in    3      AHB-Lite transfer size
   ``hwdata``         in    32     AHB-Lite write data
   ``hready``         in    1      AHB-Lite bus ready
   ``hreadyout``      out   1      AHB-Lite slave ready
   ``hresp``          out   1      AHB-Lite response, 1 is ERROR
   ``hrdata``         out   32     AHB-Lite read data
   ``irq``            out   1      interrupt, active high level
   ``scan_mode``      in    1      test mode, 0 in functional operation
   ``scan_en``        in    1      scan shift enable, 0 in functional operation
   ``scan_in``        in    8      scan chain inputs
   ``scan_out``       out   8      scan chain outputs
   ================== ===== ====== ===================================================

Both streams use the valid/ready rule: a transfer takes place on each rising
edge at which valid and ready are both high. The sender holds valid and the
data stable until the transfer, except that ``prst_n`` withdraws a fire word at
once (section 8.1). ``ct_ready`` and ``fire_valid`` do not depend
on ``ct_valid`` or ``fire_ready`` in the same cycle.

4 Registers
===========

4.1 Map
-------

The registers lie in the fabric domain. Only 32-bit accesses (``hsize`` = 2) at
word-aligned addresses are supported. Any other access ends with an ERROR
response and has no effect. A read of an address without a register returns
zero, and a write to it is ignored, both with an OKAY response. The register
map is given in the following table.

.. table:: Register map

   ========== ============== =========== ============ =============================================
   Offset     Name           Access      Reset        Fields
   ========== ============== =========== ============ =============================================
   0x000      ID             RO          0x50440101   [31:8] identification 0x504401,
                                                      [1:0] METAL_REV
   0x004      CTRL           WO, reads 0 0            [0] START
   0x008      STATUS         mixed       0            [0] BUSY (RO), [1] DONE (W1C),
                                                      [2] UNDERRUN (W1C), [3] OVERRUN (W1C),
                                                      [4] PREADY (RO)
   0x00C      IRQ_EN         RW          0            [3:1] enables for DONE, UNDERRUN, OVERRUN
   0x010      JOB_LINES      RW          0            [15:3] job length N in lines, [2:0] read 0
   0x014      WEIGHTS        RW          0x00001537   [3:0] W_E, [7:4] W_SW, [11:8] W_S,
                                                      [15:12] W_SE
   0x018      HALFTONE       RW          0x00000F80   [7:0] THRESHOLD, [15:8] DITHER_MASK,
                                                      [17:16] SKEW_EXTRA
   0x01C      DITHER_SEED    RW          0x0000ACE1   [15:0] SEED
   0x020      WEAK_GAIN      RW          0x00000040   [7:0] GAIN
   0x024      ROTATION       RW          0x00000001   [5:0] ROT_STEP
   0x030      DIE0           RW          0            [1:0] STAGGER, [15:8] OFFSET,
                                                      [21:16] START_ADDR, [24] BLANK
   0x034      DIE1           RW          0            as DIE0
   0x038      DIE2           RW          0            as DIE0
   0x03C      DIE3           RW          0            as DIE0
   0x040      RAMP0_LO       RW          0xFFFFFFFF   overlap 0, mask bits 31 to 0
   0x044      RAMP0_HI       RW          0            overlap 0, mask bits 63 to 32
   0x048      RAMP1_LO       RW          0xFFFFFFFF   overlap 1, mask bits 31 to 0
   0x04C      RAMP1_HI       RW          0            overlap 1, mask bits 63 to 32
   0x050      RAMP2_LO       RW          0xFFFFFFFF   overlap 2, mask bits 31 to 0
   0x054      RAMP2_HI       RW          0            overlap 2, mask bits 63 to 32
   0x800      MAP            RW          undefined    512 words, 0x800 + 4 w for word w
   ========== ============== =========== ============ =============================================

Bits not named read as zero. ROT_STEP and START_ADDR hold 0 to 39, and a write
of 40 to 63 stores 39. METAL_REV gives the metal revision of the layout, 1 in
release 1.3. BLANK
(section 7.6) and METAL_REV hold from release 1.3 on. In release 1.2, ID reads
0x50440100 and bit 24 of DIE0 to DIE3 reads 0 and ignores writes. The configuration registers, JOB_LINES to RAMP2_HI, can
be written at any time. Their values are copied into the print domain when a job
starts and are used for the whole job, so a write during a job acts from the
next job on. A write to them while a START is being passed to the print domain
is held with wait states, for at most 12 ``hclk`` cycles, until the copy is
made. Every other access, except to the map and in the first two cycles after
``hresetn`` rises (section 8.2), ends with no wait state, or with the two-cycle
ERROR response.

4.2 Status and interrupt
------------------------

BUSY is high from the cycle after a START write that starts a job until the job
ends. DONE is set when a job ends, and BUSY falls in the same ``hclk`` cycle, so
at the end of a job that no reset cut DONE reads 1 no later than BUSY reads 0.
UNDERRUN and OVERRUN are set by the events of section 7. The three flags are
sticky and are cleared by writing 1 to them. UNDERRUN and OVERRUN show in STATUS
at most 5 ``hclk`` cycles plus 4 ``pclk`` cycles after the strobe that sets them
is acted on, or for OVERRUN arrives (section 7.4), and DONE and the fall of BUSY
at most 5 ``hclk`` cycles plus 2 ``pclk`` cycles after the job ends
(section 7.5).
PREADY is high while the print domain is out of reset and able to take map
accesses and jobs. It falls within three ``hclk`` cycles after ``prst_n``
asserts and rises within eight ``hclk`` cycles after the print domain leaves
reset. The interrupt is a registered level, ``irq`` = OR over DONE, UNDERRUN and
OVERRUN each ANDed with its enable.

4.3 Starting a job
------------------

Writing 1 to START starts a job if BUSY is 0, PREADY is 1 and N is not zero.
Otherwise the write is ignored. N must be a multiple of 8, so that a job is a
whole number of batches, B = N / 8.

4.4 Map access
--------------

The map window holds the dead/weak map, two bits per column. Word w holds
columns 16 w to 16 w + 15, with column 16 w + i in bits 2 i + 1 and 2 i. Words
308 to 511 exist and can be written and read but are not used. The map codes
are given in the following table.

.. table:: Map codes

   ====== ===========================================
   Code   Column
   ====== ===========================================
   0      good
   1      weak, value raised by GAIN
   2      dead, value moved to its neighbors
   3      dead, as code 2
   ====== ===========================================

A map access crosses into the print domain. It is held with wait states until
the print domain has done it, which takes at most 40 ``hclk`` cycles. A map
access while PREADY is 0 ends with an ERROR response. A map access whose data
phase ends after the first rising edge of ``hclk`` that follows the assertion of
``prst_n`` ends with ERROR. A map access that is in
progress when ``prst_n`` asserts ends no later than the fourth rising edge of
``hclk`` after the assertion. A write ended by ERROR may or
may not have changed the word. The map is not cleared by any reset.

5 Contone input
===============

5.1 Beats and batches
---------------------

A job of N lines is sent as B batches of eight lines. Batch b holds lines 8 b to
8 b + 7, and is sent as 4,928 beats, one for each column, in order from column 0
to column 4927. Byte k of ``ct_data`` (bits 8 k + 7 to 8 k) is the contone
value v of line 8 b + k at that column, where 0 is no ink and 255 full ink.

``ct_ready`` is low outside a job, after the last beat of a job, while the
print domain is in reset, and before the first beat of a batch until the ring
has eight free lines for it (section 7.5). After the last beat of a batch it
also stays low until that batch has left the last lane, for at least
7 (4 + SKEW_EXTRA) and at most 64 cycles, and longer only while the ring lacks
eight free lines for the next batch (section 7.5), so the
lines of a batch are completed however long the hub pauses after the first beat
of the next batch. Within a batch the hub can pause at any time by holding
``ct_valid`` low. A pause changes no printed dot.

``ct_ready`` rises for the first beat of a job at most 15 ``pclk`` cycles after
the data phase of the START write. The hub offers the first beat of a job only
once the job has started, that is once BUSY reads 1. A beat offered earlier is held under the valid/ready
rule, and if the START does not start a job (section 8.2, ``hresetn`` during a
START pass), the next job that starts takes it as its column 0.

5.2 Throughput
--------------

With ``ct_valid`` held high and the fire side keeping up, a batch is accepted
at one beat a cycle, and a 64-line band takes no more than 640 cycles per line
on average, counted from the first beat of the band to the last ring write of
the band. The testbench takes the band's span of accepted beats plus 400 cycles
as the bound on that count (section 7.5). The figure holds with
``line_start`` every 630 cycles, all staggers and offsets 0, SKEW_EXTRA 3 and no
UNDERRUN. Strobes much slower than that fill the ring, and the count then
follows the strobe period.

6 Image processing
==================

6.1 Nozzle compensation
-----------------------

Each line is compensated alone. For a line with contone values v[c] and map
codes m[c], column c is dead if m[c] is 2 or 3, and weak if m[c] is 1. The
compensated value is

* u[c] = 0 for a dead column,
* u[c] = min(255, own[c] + left[c] + right[c]) otherwise,

where own[c] is v[c] for a good column and v[c] + floor(v[c] GAIN / 256) for a
weak one, left[c] = v[c-1] - floor(v[c-1] / 2) if column c-1 exists and is dead,
else 0, and right[c] = floor(v[c+1] / 2) if column c+1 exists and is dead, else
0. A dead column's value therefore goes half to each neighbor, with the odd unit
to the right. A share that would go to a dead neighbor or past the edge of the
line is lost. The map is read during the job, so a map write during a job takes
effect from some later line, and the line at which it does is not specified.
Each line uses either the old or the new value of every map word. Whether a
column is dead goes with its value u[c] to error diffusion.

6.2 Error diffusion
-------------------

Line L is halftoned from column 0 to column 4927. The error of a pixel is spread
to four neighbors with the weights W_E (same line, next column), W_SW, W_S and
W_SE (next line, previous, same and next column), each 0 to 15, in sixteenths.

Let p[c] be the error of line L-1 at column c, with p[-1] = p[4928] = 0. For the
first line of a job p is all zero. For a line that is the first of a batch other
than the first, p[c] = 8 q[c], where q[c] is the stored error of line L-1
(section 6.4). For every other line p is the error of line L-1 with no further
clamp.

For c from 0 to 4927, with e[-1] = 0:

* r[c] = W_SE p[c-1] + W_S p[c] + W_SW p[c+1]
* a[c] = W_E e[c-1] + r[c]
* s[c] = u[c] + floor((a[c] + 8) / 16)
* t[c] = THRESHOLD + (x[c] AND DITHER_MASK) - floor(DITHER_MASK / 2)
* dot[c] = 0 if column c is dead, else 1 if s[c] >= t[c], else 0
* e[c] = clamp(s[c] - 255 dot[c]), where clamp limits the value to -256 to 255

All values are signed integers, and floor rounds toward minus infinity. A dot
of 1 is printed ink. The weighted error is rounded to the nearest integer, so
that a flat tone v prints at a mean density of v / 255 from the lightest to the
darkest tone once the error has built up. Every job starts with no error, so
with the reset values of WEIGHTS, HALFTONE and DITHER_SEED the reference model
prints the first dot of tones 1, 2 and 4 on lines 120, 40 and 17 of the job,
and the first blank pixel of tones 254, 253 and 251 on lines 119, 39 and 17. A
dead column never gets a dot, and its whole sum s[c] passes on as error to the
live columns around it. Over an area that contains dead columns a flat tone
keeps that density only where no share is lost and no compensated value is
clipped, that is up to v = 170 beside a single dead column and up to 127
between two.

6.3 Dither
----------

Lane k, which halftones lines 8 b + k, has a 16-bit linear feedback shift
register x. At the start of a job it is loaded with SEED XOR (k times 0x1111),
or with 0x0001 if that is zero. x[c] above is the low eight bits of the register
for the pixel in question. After each pixel of the lane the register steps
once, to {x[14:0], x[15] XOR x[13] XOR x[12] XOR x[10]}, so that it steps 4,928
times for each batch and carries on from one batch to the next.

6.4 Error store
---------------

The errors of the last line of each batch, e[c] of line 8 b + 7, are stored in
six bits for the first line of the next batch. The stored error is

* q[c] = floor((e[c] + y[c]) / 8), limited to -32 to 31,

where y[c] is the low three bits of a 16-bit rounding register. The register is
loaded at the start of a job with SEED XOR 0x8888, or with 0x0001 if that is
zero, and steps as in section 6.3 after each stored error, 4,928 times for each
batch. The next batch receives p[c] = 8 q[c], from -256 to 248. Because y[c]
is spread evenly over 0 to 7, the stored error is on average exactly e[c], so a
light or dark tone keeps building its error across batch boundaries.

6.5 Skew
--------

Line 8 b + k is processed 4 + SKEW_EXTRA beats behind line 8 b + k - 1. SKEW
changes only latency, never a dot.

7 Printing
==========

7.1 Stitching and fire words
----------------------------

Die d prints columns 1,216 d to 1,216 d + 1,279, nozzle n being column
1,216 d + n. The three overlaps, o = 0 to 2, are columns 1,216 (o + 1) + j for j
from 0 to 63, each printed by nozzle 1,216 + j of die o and nozzle j of die
o + 1. Bit j of the 64-bit mask RAMPo gives that column's dot to die o if it is
1, and to die o + 1 if it is 0. The other die gets 0 at that nozzle.

Nozzle n = 40 q + a belongs to primitive q and fire address a. The fire word of
die d, line L and address a holds, in bit q, the dot given to nozzle 40 q + a
of die d in line L.

7.2 Lines and strobes
---------------------

A rising edge of ``line_start``, sampled on ``pclk``, is a strobe. Strobes are
ignored outside a job and, within a job, until the 4 x 40 fire words of line 0
are complete. From then on every strobe is counted, k = 0, 1, 2 and so on, up
to the last strobe of the job, k = N - 1 + S_max, where S_d is die d's STAGGER
and S_max the largest of the four. Later strobes are ignored.

At strobe k, die d sends line k - S_d. A line below 0 or at N and above is sent
as 40 all-zero words, with no flag. A line from 0 to N - 1 whose fire words are
not complete when the strobe is acted on (section 7.4) is sent as 40 all-zero
words and sets UNDERRUN.

7.3 Order of fire words
-----------------------

The words of one strobe are sent die by die. The dies go in order of OFFSET,
and dies of equal OFFSET in order of die number. ``fire_valid`` is first high
with a die line's first word on the later of two ``pclk`` edges: the
(12 + max(OFFSET_d, 1))-th edge after the one on which the strobe is acted on,
and the 12th edge after the one that takes the last word of the die line ahead
of it. A die line is sent as 40 words, on consecutive cycles while
``fire_ready`` is high, from address A = (START_ADDR_d + k ROT_STEP) mod 40 up
to 39 and on from 0 to A - 1.
``fire_sol`` is high with the first of them. ``fire_die`` and ``fire_addr`` give
each word's die and address.

7.4 Strobes that come too soon
------------------------------

A strobe arrives on the rising edge of ``pclk`` at which ``line_start`` is first
sampled high. A line is being sent until its last word has been taken, so a
strobe that arrives before the edge that takes the previous strobe's last word
is held, and one that arrives on or after that edge is acted on at once. A held
strobe is acted on at the edge that takes the previous strobe's last word. A
strobe that arrives while one is already held sets OVERRUN and is skipped. The lines of
a skipped strobe count as sent, and no word is sent for them. Strobes are never
lost from the count, so that die d always sends line k - S_d at strobe k.

7.5 Ring and job end
--------------------

The ring holds 19 lines. Line L occupies place L mod 19 from the first beat of
its batch until every die has sent or skipped it and all its fire words have
been written. The fire words of a batch are complete in the ring at most 400
cycles after the batch's last beat. A batch is accepted only when the places of
all eight of its lines are free. A place whose fire words are written becomes
free on the edge that takes the last word of its line from the last die to send
it, or on the edge at which the strobe that skips it arrives. Once the batch
ahead has left the last lane (section 5.1), ``ct_ready`` is high for the first
beat of a batch no later than the eighth ``pclk`` edge after the edge on which
the last of its eight places becomes free.

The job ends when every die has sent or skipped its line of the last strobe and
every line's fire words have been written, so that the ring is empty. If the
fire words are written by then, that is at most 6 ``pclk`` cycles after the
edge that takes the last fire word of the job. DONE is then set and BUSY falls
(section 4.2). Strobes after that are ignored, and ``ct_ready`` stays low until the
next job. Two jobs with the same input and configuration give the same fire
words.

A line is written only from its own beats. If the hub stops within a batch
and the strobes run on, the lines of that batch are sent as zeros and set
UNDERRUN, but their places stay taken and the job does not end. The remaining
beats of the job are still accepted after the last strobe, their lines are
written and freed, and only then does the job end. Every beat of a job is
therefore taken by that job, and the next job starts with its own column 0.

7.6 Blanked dies
----------------

From release 1.3, a die can be kept from firing while the press prints on with
the other three. A die whose BLANK is 1 when a job starts sends every line of
that job as 40 all-zero fire words, at the same strobes and cycles, in the
same order and with the same ``fire_die``, ``fire_addr`` and ``fire_sol`` as
it would without BLANK. A line of that die that is not complete at its strobe sets no UNDERRUN.
Everything else is exactly as without BLANK: the other dies' words, UNDERRUN
from the other dies, OVERRUN, ``ct_ready``, the ring and the job end. A
blanked die's complete line is still read from the ring and cleared after the
read, so that the ring frees its place at the same time as without BLANK.

BLANK is configuration like the other fields of DIE0 to DIE3. It is copied into
the print domain when a job starts, so a write during a job acts from the next
job on.

8 Resets of one domain
======================

8.1 Print domain
----------------

While ``prst_n`` is asserted, ``ct_ready`` and ``fire_valid`` are low, and
strobes are ignored. A job in progress is abandoned: BUSY falls and DONE is not
set. PREADY falls, map accesses end with ERROR (section 4.4), and START is
ignored. The fabric registers keep their values. After release, no job runs and
the ring is empty. The print domain then reports ready, and PREADY rises.

8.2 Fabric domain
-----------------

While ``hresetn`` is asserted, ``hreadyout`` is high, ``hresp`` is OKAY, ``irq``
is low and ``hrdata`` is zero. Every register returns to its reset value. A job
in progress goes on with the configuration it started with, and its fire words
are unchanged. A status event of that job that occurs while ``hresetn`` is
asserted, or in the first three ``pclk`` cycles after it rises, is lost. After
release BUSY shows the state of the job again.

The bus interface of the slave leaves reset on the first rising edge of
``hclk`` after ``hresetn`` rises, and the rest of the fabric logic on the
second. A transfer whose address phase ends on either edge is taken, held in
its data phase with ``hreadyout`` low until the fabric logic has left reset, and
then completes normally. Without a transfer taken, ``hreadyout`` stays high. PREADY reads 0 until at most eight ``hclk`` cycles
after ``hresetn`` rises, so a map access in that time ends with ERROR
(section 4.4).

8.3 Requests that meet
----------------------

The cases in which two requests meet on one resource are resolved as follows.

.. table:: Requests that meet

   ==================================== ==================================================
   Case                                 Outcome
   ==================================== ==================================================
   map write and compensation read      compensation goes first, the write is delayed;
                                        each line sees the whole old or new word
   map read and compensation read       compensation goes first, the read is delayed
   START while BUSY                     ignored
   START while PREADY is 0              ignored
   configuration write during a job     acts from the next job
   BLANK write during a job             acts from the next job, the running job's
                                        words are unchanged
   strobe while a line is being sent    held once, then acted on
   strobe while another is held         OVERRUN set, strobe skipped, its lines count as sent
   strobe before line 0 is complete     ignored
   W1C write and a new event together   the event wins, the flag stays set
   ``prst_n`` during a map access       ERROR, the word written or not
   ``hresetn`` during a job             job goes on, its events while ``hresetn`` is
                                        asserted and in the first 3 ``pclk`` cycles
                                        after it rises are lost
   ``hresetn`` during a map access      the word written with the access's own data,
                                        or not
   ``hresetn`` during a START pass      the job started, with the configuration
                                        written before the START, or not started
   transfer in the first two ``hclk``   held until the fabric logic has left reset,
   cycles after ``hresetn`` rises       then done (a map access ends with ERROR)
   START just after ``prst_n`` asserts  no job runs, BUSY reads 0 once PREADY reads 0
   write held by a START pass when      the pass is cancelled and the write completes
   ``prst_n`` asserts                   with OKAY within 12 ``hclk`` cycles
   ==================================== ==================================================

9 Test modes
============

With ``scan_mode`` high, the reset synchronizers are bypassed so that the reset
pins act directly, and every clock gate is open while ``scan_en`` is high. The
eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 6 hold
print-domain flip-flops and chain 7 the fabric domain. Both inputs must be 0 in
functional operation.
