.. ===========================================================================
.. entropy.rst : entropy coder test block datasheet
.. ===========================================================================

==============================
entropy: entropy coder block
==============================

1 Design
========

entropy compresses a stream of bytes by adaptive binary range coding. Bytes
arrive and coded bytes leave on the stream clock, and the coding runs on the
faster coding clock. Two asynchronous FIFOs with Gray-coded pointers carry the
stream into and out of the coding domain.

The stream is cut into blocks by ``s_last``. Byte ``i`` of a block is coded by
lane ``i mod LANES``, and each lane codes its share of the block on its own,
with its own models, into a coded block of its own. Coded bytes leave with the
number of their lane on ``m_lane``, and ``m_last`` marks the last byte of a
lane's coded block. A receiver sorts the bytes by lane and decodes each lane's
block alone. The order in which the bytes of different lanes leave is free.

A lane codes a byte as eight binary decisions, most significant bit first,
each with an adaptive probability of its own. The top ``TREE_BITS`` bits walk
a binary tree of models and each lower bit has one model for its position, so
a lane of the full configuration holds 63 + 2 = 65 models. The arithmetic is
the range coder of the LZMA format, with a 32-bit range, 11-bit probabilities
adapted by a shift of 5 and renormalization a byte at a time, as the LZMA
specification (Igor Pavlov) gives it for its range decoder and bit models.
Unlike LZMA, a coded block has no leading zero byte. Every model starts a
block at one half.

A lane codes one bit a coding cycle in a three-stage pipeline. The first
stage selects the bit and reads its model, the second scales the range by the
model's probability (one 21 x 11 multiply) and renormalizes it, and the third
adds to the low end of the interval and releases settled bytes. The range
step is a loop of one cycle and sets the coding period (section 11).

2 Ports
=======

The ports are listed in the table below. Every port except the clocks,
resets and ``test_mode`` belongs to the clock named in the table.

===============  =====  ==================  ==========  ===========================================
Port             Dir    Width               Clock       Function
===============  =====  ==================  ==========  ===========================================
stream_clk       in     1                   \-          stream clock
code_clk         in     1                   \-          coding clock
stream_rst_n     in     1                   async       stream domain reset, active low
code_rst_n       in     1                   async       coding domain reset, active low
test_mode        in     1                   static      1 runs both domains on ``test_clk``
test_clk         in     1                   \-          test clock
s_valid          in     1                   stream_clk  input byte valid
s_last           in     1                   stream_clk  input byte is the last of a block
s_data           in     8                   stream_clk  input byte
s_ready          out    1                   stream_clk  input byte accepted at this edge if valid
m_valid          out    1                   stream_clk  coded byte valid
m_last           out    1                   stream_clk  coded byte is the last of its lane's block
m_lane           out    LANE_W              stream_clk  lane that coded the byte
m_data           out    8                   stream_clk  coded byte
m_ready          in     1                   stream_clk  coded byte taken at this edge if valid
===============  =====  ==================  ==========  ===========================================

``LANE_W`` is ``log2(LANES)`` rounded up, and at least 1 (2 in the full
configuration).

3 Operation
===========

3.1 Stream
----------

A byte moves on a rising edge of ``stream_clk`` at which both valid and ready
are high. Once ``m_valid`` is high, it and its byte, with ``m_last`` and
``m_lane``, stay unchanged until the byte moves or a reset lowers ``m_valid``
(section 6). A block holds 1 to ``BLOCK_MAX`` bytes (8,192 in the full
configuration) and ends with the byte that carries ``s_last``. There is no
empty block.

Each lane sends one coded block for every block, also when the block is
shorter than ``LANES`` and gave the lane no byte. The last byte of each coded
block carries ``m_last``, and a lane sends nothing of the next block before
it. A receiver has decoded a block once it holds ``LANES`` coded blocks of it,
one ending with ``m_last`` on every lane.

3.2 Lanes
---------

The coding domain deals the bytes of a block to the lanes in turn, starting
at lane 0. The lane that takes the last byte of a block closes its coded
block with it. Every other lane, from the next one round, is then given a
flush item with no byte, which closes its coded block, and the next block
starts again at lane 0. A lane that has taken its item is free for the next
one, so the dealing stops only when the lane whose turn it is still holds one.

3.3 Models
----------

Bit ``k`` of a byte (``k`` = 0 for the most significant bit) is coded with the
model given in the table below, for ``TREE_BITS`` = 6. Model ``n`` of the tree
is reached by the bits above bit ``k``, a 1 followed by them, so the root is
model 1.

==============  =================================  ==========
Bits            Model                              Models
==============  =================================  ==========
k < TREE_BITS   ``2^k + (byte >> (8 - k))``        1 to 63
k >= TREE_BITS  ``2^TREE_BITS + k - TREE_BITS``    64 and 65
==============  =================================  ==========

With ``CONTEXT_BITS`` above 0, the top ``CONTEXT_BITS`` bits of the lane's
previous byte of the block (0 for its first) select one of ``2^CONTEXT_BITS``
such sets of models.

A model holds the probability ``p`` that the bit is 0, in units of 1/2048.
After the bit is coded, ``p`` becomes ``p + ((2048 - p) >> 5)`` for a 0 and
``p - (p >> 5)`` for a 1. It therefore stays within 31 to 2017.

3.4 Range coding
----------------

At the start of a block each lane has ``range`` = 0xFFFFFFFF, ``low`` = 0, no
cached byte and no pending byte. A bit with model probability ``p`` is coded
as follows.

.. code-block:: text

   bound = (range >> 11) * p
   bit 0:   range = bound
   bit 1:   low = low + bound,  range = range - bound
   then, if range < 2^24:   range = range << 8,  shift low

``low`` has 33 bits, the top one being a carry into bytes not yet sent.
Because ``p`` lies within 31 to 2017, a range of at least 2^24 leaves at least
2^17 after a bit, so one shift always restores it. Shifting ``low`` looks at
its top byte with the carry, ``top = low >> 24``.

.. code-block:: text

   top != 0xFF:  send the cached byte plus the carry, if there is a cached byte,
                 then the pending bytes, each 0xFF plus the carry (0x00 after a carry);
                 cache = top & 0xFF,  pending = 0
   top == 0xFF:  pending = pending + 1
   always:       low = (low & 0xFFFFFF) << 8

At the end of a block low is shifted five times, and the byte cached by the
fifth shift is not sent. A coded block therefore holds exactly 4 bytes more
than the number of shifts while coding (its renormalizations). A decoder as in
the LZMA specification, started from the first 4 bytes in place of 5, reads
exactly the coded block.

4 Lane state
============

The block has no register bus. The state of each lane that verification
needs is listed in the table below, with its value at the start of a block.
The three lanes are ``u_code.g_lane[0..2].u_lane``.

=================  ======================  ============  ==========================================
Register           Width                   Block start   Contents
=================  ======================  ============  ==========================================
range              32                      0xFFFFFFFF    width of the coding interval
low                33                      0             low end of the interval, with the carry
cache              8                       none          last settled byte, not yet sent
pending            15                      0             0xFF bytes waiting behind the cache
model              65 x 11                 1024          probabilities of a 0, section 3.3
jobs               2 x 33                  empty         releases being written out
queue              4 x 9                   empty         coded bytes with their last flag
=================  ======================  ============  ==========================================

``pending`` counts at most one shift a coded bit and one a flush step, so its
width covers ``8 ceil(BLOCK_MAX / LANES) + 6`` shifts, 21,854 in the full
configuration.

5 Clocks and crossings
======================

The two clocks are unrelated. Each crossing is listed in the table below,
with the bound its paths need so that the receiving side sees a coherent
value. The bounds are given for the full configuration's coding period of
0.95 ns, and they scale with it.

================================  ==============  ==========================================  ==================
Signals                           Direction       Scheme                                      Bound
================================  ==============  ==========================================  ==================
u_fifo_in write pointer           stream to code  Gray code, 2-flop ``u_sync_wr_gray``         0.95 ns
u_fifo_in read pointer            code to stream  Gray code, 2-flop ``u_sync_rd_gray``         0.95 ns
u_fifo_out write pointer          code to stream  Gray code, 2-flop ``u_sync_wr_gray``         0.95 ns
u_fifo_out read pointer           stream to code  Gray code, 2-flop ``u_sync_rd_gray``         0.95 ns
FIFO storage                      both            read under the synchronized pointers        0.95 ns
coding side running               code to stream  2-flop ``u_sync_code_up``                    none
================================  ==============  ==========================================  ==================

Each synchronizer is a plain chain of two flip-flops named ``meta`` and
``sync``. The first feeds only the second. The read side of the output FIFO
feeds an output register that drives ``m_valid``, ``m_last``, ``m_lane`` and
``m_data``.

6 Resets
========

Each reset is asserted asynchronously and released through a two-flop
synchronizer in each domain (``u_rst_stream_link`` and ``u_rst_code_link``).
Both synchronizers take ``stream_rst_n`` and ``code_rst_n`` together, because
a block cut off on either side cannot be finished. The effect of each reset
alone is given in the table below.

============  ====================================================  =======================
Reset         Cleared                                               Kept
============  ====================================================  =======================
stream_rst_n  both FIFOs, the dealing, every lane (coder state,     nothing, since the block
              models, jobs and queue) and the output register.      has no settings
              ``s_ready`` and ``m_valid`` are low at once.
code_rst_n    the same as ``stream_rst_n``                          nothing
============  ====================================================  =======================

No port accepts a transfer while the logic behind it is in reset.
``s_ready`` stays low until both link resets have been released and the
coding side is seen running in the stream domain (``u_sync_code_up``), about
three coding cycles and two stream cycles after the later of the two resets
ends. A byte offered in the first cycle after a reset ends is held by the
sender and taken then. ``m_valid`` is held low by the stream link reset and
rises only with the first coded byte of a new block.

A reset in mid-block loses that block. Its coded bytes that had already left
``m_data`` stay delivered, the rest never appear, and no lane sends ``m_last``
for it, so the receiver drops the lane blocks it holds in part. The first byte
accepted after the reset starts a new block at lane 0, with every model at
one half.

7 Test mode
===========

With ``test_mode`` at 1 both domains run on ``test_clk``. Each domain clock
passes through its own clock mux, an ``AO22x2_ASAP7_75t_R`` whose second input
pair is ``test_clk`` and ``test_mode``, while the first pair takes the
functional clock and the inverse of ``test_mode`` from the one shared
``INVx2_ASAP7_75t_R``. The instances are ``u_clkmux_stream``,
``u_clkmux_code`` and ``u_testmode_inv``, and all three are marked
``dont_touch``. In test mode the crossings of section 5 become paths of a
single clock and are timed as such. ``test_mode`` is static and must only
change while both resets are asserted.

8 Rates
=======

The rate is the number of bytes taken a stream cycle while the sender holds
``s_valid`` high, which is the share of those cycles on which ``s_ready`` is
high. It is given for blocks sent back to back with ``m_ready`` held high. A
block of ``N`` bytes that its lanes code to ``C`` bytes in all is limited by
the coding, by the output and by runs of 0xFF.

8.1 Coding
----------

A lane codes one bit a coding cycle, so it takes 8 coding cycles a byte and
the lanes together take ``LANES`` bytes every 8 coding cycles. The block keeps
up with one byte per stream cycle while 8 coding periods are no longer than
``LANES`` stream periods. In the full configuration, at a coding period of
0.95 ns and a stream period of 2.6 ns, this is 7.6 ns against 7.8 ns.

Each block costs every lane 5 more coding cycles for its flush, and the
busiest lane can lose a few more at the end of a block while its flush
releases wait for the output. The lanes keep up with a block when
``8 ceil(N / 3) + 6`` coding periods are no longer than ``N`` stream periods,
which in the full configuration holds for every block of 161 bytes or more.
Without the extra cycle the limit would be 148 bytes, but blocks of one
repeated byte lost up to 0.2% of the stream cycles at 148 bytes and 0.5% at
160. Every byte value but 0xFF was taken at the full rate when repeated in
blocks of each size from 161 to 175 bytes and of the sizes with the least
margin up to 199. Shorter blocks hold ``s_ready`` low for a few cycles at
their end, once the 8-word input FIFO is full.

8.2 Output
----------

Coded bytes leave at one per stream cycle at most, which matches the input
rate. A lane releases at most one byte a coding cycle, and the merge writes
one a coding cycle into the output FIFO, taking the lanes in turn. When the
output falls behind, the output register and FIFO fill, the merge stops and
the 4-byte queue of each lane fills. A lane's emitter then stops, and the
lane itself stops once both of its job slots hold releases that are not yet
written out. Its item buffer fills, the dealing stops at that lane and
``s_ready`` falls once the input FIFO is full. This happens while ``m_ready``
is held low and also while the coded stream is longer than its input, which
then limits the rate to ``N / C``. Because each lane adds 4 bytes a block
(section 3.4) and random bytes do not compress, random data is taken at this
rate.

8.3 Runs of 0xFF
----------------

A run of 0xFF, which here means 0xFF bytes in a row among the bytes of one
lane (every third byte of the block), holds back the lane's coded bytes until
they can all leave at once. Every bit of the run is a 1, which keeps the
upper part of the interval. The top end of the interval therefore stays near
all ones while ``low`` climbs toward it, and the top byte of ``low`` is 0xFF
at every renormalization, no byte settles, and nearly the whole coded
block of the lane waits as one pending run (18 bytes a lane for a block of
148 bytes of 0xFF, 80 for one of 8,192).

The flush releases the run as a single job. The three lanes flush within a
few coding cycles of each other, so their three runs share the one output and
leave at one byte a stream cycle. Each lane stops once its run and the next
release fill both of its job slots, and ``s_ready`` falls as in section 8.2.
The coded bytes of the block therefore leave after its input instead of
beside it, and a block of 0xFF takes 25 to 31 stream cycles fewer than
``N + C``. At 148 bytes ``s_ready`` is low on 26% of the stream cycles, and at
8,192 bytes on 2.8%. A run followed by other bytes in the same block is
released where it ends, at about the same cost, and a run in one lane alone
costs less, since the other lanes go on. Runs of up to 8 bytes a lane, set
in text, were taken at the full rate in blocks of 161 bytes, but runs of 10
already cost up to 4% of the stream cycles.

8.4 Rate rule
-------------

The rule below holds for every input.

- A block that the lanes keep up with (section 8.1), that codes to no more
  bytes than it holds, that has no run of 0xFF and in which no stretch of
  bytes codes to more than 5 bytes beyond its own length is taken at the full
  rate, except that ``s_ready`` can fall for up to 5 stream cycles about 14
  bytes into a block while the flush of the block before it leaves. A stretch
  codes to the renormalizations of its bytes in their lanes, each of which
  becomes one coded byte, and the flush belongs to no stretch. At a block end the three lanes flush at once, their
  releases fill both job slots of a lane while the merge and the output FIFO
  drain at one byte a stream cycle, and a lane whose slots are full takes no
  byte of the next block until the input FIFO has filled. No byte is lost.
- A block that codes to more bytes than it holds and has no run of 0xFF is
  taken at ``N / C``. Measured over ten blocks the rate may lie up to 1% below
  this, because of the coded bytes in flight at the two ends of the window.
  A stretch that codes to more bytes than it holds fills the output side
  (about 24 bytes in the output register, the output FIFO, the byte queues
  and the open jobs) even within a block that codes shorter, is then taken at
  its own ``N / C``, and leaves the next block's start a longer fall of
  ``s_ready``, which grows by 3 stream cycles for each byte still pending in
  a lane at its block's end.
- Every block is taken at ``N / (N + C)`` or more, as if its coded bytes left
  after its input.

The bench's rate run (``+test=rate``) holds each class to the floor that the
rule sets, and the classes of the first clause to the full rate, which is
stricter than the rule by the fall it allows. The rates it measured, each
over ten blocks after two that fill the pipeline (three blocks after two for
8,192 bytes), are listed in the table below with the floor that the rule
sets. For a class of the first clause that floor is ``N / (N + 5)``.

====================================  ======  ========  =======  ============  =======
Data                                  N       C         Rate     s_ready low   Floor
====================================  ======  ========  =======  ============  =======
random bytes                          161     172.5     0.9339   6.6%          0.9240
random bytes                          8,192   8,287.7   0.9885   1.2%          0.9786
text                                  161     144.1     1.0000   0             0.9699
bytes 60 to 67, one in 8 random       161     139.2     1.0000   0             0.9699
0x00                                  161     80.0      1.0000   0             0.9699
0x00 and 0xFF alternating             161     134.0     1.0000   0             0.9699
0xFF                                  148     78.0      0.7382   26.2%         0.6549
0xFF                                  161     80.0      0.7474   25.3%         0.6680
0xFF                                  8,192   264.0     0.9722   2.8%          0.9688
0xFF, then random for the last 1/3    161     129.4     0.7627   23.7%         0.5544
0xFF every third byte, text between   161     122.0     0.8846   11.5%         0.5689
====================================  ======  ========  =======  ============  =======

9 Parameters
============

The parameters of the ``entropy`` module are listed in the table below. The
cell count is from Yosys synthesis with the RVT slow-corner libraries, the way
the stock flow maps ASAP7, buffers and tie cells not counted.

=============  ========  =====================================================================
Parameter      Full      Meaning
=============  ========  =====================================================================
LANES          3         coding lanes, each with its own models and coded stream
TREE_BITS      6         top bits of a byte coded through the tree of models (1 to 8)
CONTEXT_BITS   0         bits of the previous byte that select a set of models (0 to 8)
BLOCK_MAX      8192      longest block in bytes, which sizes the pending count
IN_ADDR_W      3         log2 of the input FIFO depth (at least 2)
OUT_ADDR_W     3         log2 of the output FIFO depth (at least 2)
QUEUE_ADDR_W   2         log2 of the depth of each lane's byte queue
Models         65        models a lane, ``2^TREE_BITS - 1 + 8 - TREE_BITS`` a set
Registers      3,363     flip-flops after synthesis
Cells          24,534    standard cells after synthesis
=============  ========  =====================================================================

The models are flip-flops, and they make up most of the block. A model costs
about 65 cells and the rest of a lane about 4,000, so each step of
``TREE_BITS`` or ``LANES`` moves the count by several thousand cells.

Only the full configuration is built. The bench's blocks, stalls, short,
carry, stream_reset and test_mode runs also passed, with the bench's
parameters edited to match, on five others. Their ``LANES``, ``TREE_BITS``
and ``CONTEXT_BITS`` were 1, 8, 0 and 2, 7, 0 and 4, 5, 2 and 3, 6, 3 and
5, 8, 1.

10 Floorplan
============

The block has no macro, so utilization is the synthesized standard-cell area
over the whole core area. The target is 65%. The core is square with the area
``A_cells / 0.65``, rounded up to whole sites (0.054 um) and rows (0.27 um),
and the die adds 2.16 um on every side for the pins. The figures are given in
the table below.

=======================================  ====================
Quantity                                 Full
=======================================  ====================
Cell area (synthesis)                    3,189.5 um2
Core                                     70.092 x 70.200 um
Core area                                4,920.5 um2
Die                                      74.412 x 74.520 um
Utilization, synthesized cells           64.8%
Utilization at the end of floorplan      64.9%
=======================================  ====================

The floorplan adds 132 tie cells and 782 tap cells, and the figure at its end
counts the tie cells and leaves out the taps, as for the synthesized cells.

11 Clock period
===============

The coding period is set by the range step, a loop of one cycle from
``range`` through the 21 x 11 multiply, the addition of the low bits of the
range for a 1 and the renormalizing shift back to ``range``. The other paths
of a lane (the model read and the low-end addition) are pipelined around it.

Timed on the floorplan's netlist at the slow corner with ideal clocks and no
wires, the loop takes 756.4 ps over 28 stages, including the 108 ps
clock-to-output of the RVT register. With the 30 ps setup time and the 20 ps
uncertainty, a period of 0.95 ns leaves 143.6 ps (15.1%), and 0.90 ns would
leave 93.6 ps. Wires and the clock tree are allowed 10 to 15% of the loop
(75 to 115 ps), which leaves 29 to 69 ps at 0.95 ns before repair. The stock
repair then reaches its 80 ps margin (``SETUP_SLACK_MARGIN``) with the faster
flavors of the register and its first stages, as it did on the image
pipeline. The image pipeline's start came out 30 ps below that margin after
power recovery, and its reduced configuration, with room to spare as here,
at 67.9 ps. At 0.95 ns this places the start at 50 to 68 ps, 5.3 to 7.1% of
the period. At 0.90 ns the same allowance leaves -21 to 19 ps before repair,
so the repair would have to find up to 100 ps to reach its margin, and a start
that falls short of it ends below 5%.

The stream period of 2.6 ns follows from the rate rule of section 8, and the
test clock runs at 2.0 ns. The port budgets give half of the period of each
port's clock to the outside.

12 Fanout limit
===============

The functional and test SDCs and the merged SDC of the flow limit every net
to a fanout of 35 (``set_max_fanout``), and sign-off checks the same limit.
It is the number of sinks that the smallest buffer of the flow can drive
within the slew limit at the slow corner.

That buffer is ``BUFx2_ASAP7_75t_R``, because the smaller sizes are on the
dont_use list and the RVT flavor is the weakest. Its rising output is the
slower edge. At the slow corner its slew grows by about 7.08 ps per fF
between the table loads of 23.04 and 46.08 fF, whatever the input slew. The
slew limit is the library's ``max_transition`` of 320 ps less the flow's 10%
margin (``SLEW_MARGIN``). A sink costs an input pin of about 0.6 fF (0.52 fF
for D of ``DFFHQNx1_ASAP7_75t_R``, the flip-flop of the models, and 0.58 fF
for A of ``INVx1_ASAP7_75t_R``) and 3 um of routed wire at the platform's
0.173 fF/um for signal wires. The limit follows as below.

.. code-block:: text

   slew limit       = 320 x (1 - 0.10)                 =  288 ps
   load at 288 ps   = 23.04 + (288 - 167.9) / 7.08     = 40.0 fF
   sink             = 0.6 + 3 x 0.173                  = 1.12 fF
   fanout           = 40.0 / 1.12                      = 35.7, so 35 sinks

Clock nets are built by the clock tree synthesis, whose sink clusters hold at
most 20 sinks a buffer by default, so they stay below the limit.
