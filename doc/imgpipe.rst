.. ===========================================================================
.. imgpipe.rst : image pipeline test block datasheet
.. ===========================================================================

==============================
imgpipe: image pipeline block
==============================

1 Design
========

imgpipe filters a stream of pixels with a chain of two-dimensional
convolutions. Pixels arrive and leave on the pixel clock, the convolutions run
on the faster processing clock, and a 16-bit register bus on its own clock
sets the kernels and reads the status. Two asynchronous FIFOs with Gray-coded
pointers carry the stream into and out of the processing domain.

Each processing stage holds the last ``WIN - 1`` lines of its input in
``fakeram7_256x32`` SRAMs, one line in each, and forms a ``WIN`` x ``WIN``
window ending at every pixel. A stage multiplies the window by its kernel,
rounds and saturates the sum and passes the result to the next stage. The full
configuration has three stages with a 5 x 5 window, so it contains twelve
SRAMs.

A stream word carries ``LANES`` pixels of ``PIX_W`` bits, and one SRAM word
holds one stream word (30 of 32 bits in the full configuration). A stage
reads and writes its SRAMs once a word and computes one output pixel a cycle,
so it accepts a word at most every ``LANES`` processing cycles. The block
keeps up with one word per pixel cycle while ``LANES`` processing periods are
no longer than one pixel period. In the full configuration, at a processing
period of 0.8 ns and a pixel period of 2.4 ns, this is 2.4 ns against 2.4 ns.

The stages never stall. A word enters the first stage only when the output
FIFO has room for it and for every word still in the stages. A word spends 37
processing cycles in the three stages of the full configuration (12 a stage,
and one to enter). It can be read about three pixel cycles after it is
written to the FIFO, and its entry is seen free about three processing cycles
after it is read. This round trip of about 39 ns holds 17 words at the full
rate, so the 32-word output FIFO sustains it with margin. The reduced
configuration's 8-word output FIFO holds its round trip only while three
processing periods are no longer than one pixel period, as at its clocks of
0.8 and 2.4 ns, and it keeps up only then. With every domain on
``test_clk``, a word sent alone takes 46 cycles from ``s_data`` to
``m_data``.

2 Ports
=======

The ports are listed in the table below. Every port except the clocks,
resets and ``test_mode`` belongs to the clock named in the table.

===============  =====  ==================  ==========  ===========================================
Port             Dir    Width               Clock       Function
===============  =====  ==================  ==========  ===========================================
pix_clk          in     1                   \-          pixel clock
proc_clk         in     1                   \-          processing clock
reg_clk          in     1                   \-          register bus clock
pix_rst_n        in     1                   async       pixel domain reset, active low
proc_rst_n       in     1                   async       processing domain reset, active low
reg_rst_n        in     1                   async       register domain reset, active low
test_mode        in     1                   static      1 runs every domain on ``test_clk``
test_clk         in     1                   \-          test clock
s_valid          in     1                   pix_clk     input word valid
s_sof            in     1                   pix_clk     input word is the first of a frame
s_eol            in     1                   pix_clk     input word is the last of a line
s_data           in     PIX_W x LANES       pix_clk     input pixels
s_ready          out    1                   pix_clk     input word accepted at this edge if valid
m_valid          out    1                   pix_clk     output word valid
m_sof            out    1                   pix_clk     output word is the first of a frame
m_eol            out    1                   pix_clk     output word is the last of a line
m_data           out    PIX_W x LANES       pix_clk     output pixels
m_ready          in     1                   pix_clk     output word taken at this edge if valid
reg_en           in     1                   reg_clk     bus request
reg_we           in     1                   reg_clk     1 for a write
reg_addr         in     8                   reg_clk     register address
reg_wdata        in     16                  reg_clk     write data
reg_rdata        out    16                  reg_clk     read data, valid with ``reg_ack``
reg_ack          out    1                   reg_clk     request done, high for one cycle
===============  =====  ==================  ==========  ===========================================

3 Operation
===========

3.1 Stream
----------

A word moves on a rising edge of ``pix_clk`` at which both valid and ready
are high. Once ``m_valid`` is high, it and its word stay unchanged until the
word moves or a reset lowers ``m_valid`` (section 6). Lane 0
(``s_data[PIX_W-1:0]``) is the leftmost pixel of the word. A line is a whole
number of words, and ``s_eol`` marks its last word. The first word of a frame
carries ``s_sof``, and a word with ``s_sof`` starts a new frame, also within
a line. The output stream has the same framing as the input, word for word,
so ``m_sof`` and ``m_eol`` repeat ``s_sof`` and ``s_eol``. A frame needs no
end marker, and its height is not configured.

A line may hold at most 256 words, the depth of the SRAMs. The ``LINE``
register gives the expected line length, which is used only for the status
bits of section 4.

3.2 Convolution
---------------

Every stage computes, for the pixel in line ``y`` and column ``x`` of the
frame,

.. code-block:: text

   sum(y, x) = sum over k, j in 0 .. WIN-1 of C[k][j] * p(y - k, x - j)
   q(y, x)   = (sum(y, x) + 2^(FRAC-1)) >> FRAC      (arithmetic shift)
   out(y, x) = q clamped to 0 .. 2^PIX_W - 1

where ``p`` is the stage input, taken as 0 above the first line and left of
the first column of the frame. The window therefore ends at the current pixel
(``k`` counts lines up, ``j`` columns left), so the output frame has the size
of the input frame and no lines are added at its end. Where a line is longer
than the line above it, an output pixel whose window reaches past the end of
the shorter line is undefined. Coefficients ``C[k][j]`` are signed
``COEF_W``-bit numbers with ``FRAC`` fraction bits (1.0 is ``2^FRAC``). Pixels
are unsigned. The reset kernel has ``C[0][0] = 1.0`` and all other
coefficients 0, which passes the image through unchanged.

3.3 Register bus
----------------

The bus master sets ``reg_en`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until it sees ``reg_ack`` high. The request is
taken at the first edge at which ``reg_en`` is high and ``reg_ack`` is low, and
``reg_ack`` is high in the following cycle, with ``reg_rdata`` valid for a
read. A request in the cycle where ``reg_ack`` is high is not taken, so the
master either drops ``reg_en`` then or presents its next request, which is
taken one cycle later. Reads are never delayed. A write to a staged register
(``CTRL``, ``LINE``, ``CMD`` or a coefficient) waits without an acknowledge
while an update is pending.

3.4 Updates
-----------

The staged registers do not act on the stages directly. Writing ``CMD`` with
``APPLY`` set copies all of them into the processing domain, and ``CLEAR``
clears the status bits. Both start an update, which sets ``STATUS.PENDING``
until the processing domain has taken it (four-phase request and acknowledge
through synchronizers). A ``CMD`` write with neither bit set starts no update.

The processing domain takes an update only when no word is inside the stages
and the input FIFO is empty or holds a start of frame at its head. A word with
``s_sof`` waits in the FIFO behind a pending update, so an update written while
the previous frame is still in flight applies from the next frame on. An
update requested in a pause within a frame that lets the stages empty applies
in mid-frame, so a host applies kernels between frames. A stage whose
``CTRL`` bypass bit is set is given the reset kernel.

4 Registers
===========

The registers are listed in the table below. Unused addresses read 0, and
writes to them and to read-only registers are acknowledged and ignored. Bits
above a field read 0.

=============================  ========  ======  ================  ============================================
Address                        Name      Access  Reset             Contents
=============================  ========  ======  ================  ============================================
0x00                           ID        R       see text          STAGES [15:12], WIN [11:8], LANES [7:4], PIX_W [3:0]
0x01                           CTRL      RW      0x0000            bypass bit of stage s at bit s (staged)
0x02                           LINE      RW      0x00FF            words per line minus one, [7:0] (staged)
0x03                           CMD       W       reads 0x0000      APPLY [0], CLEAR [1]
0x04                           STATUS    R       0x0000            LONG [0], SHORT [1], SOF [2], PENDING [8]
0x05                           FRAMES    R       0x0000            frames started in the processing domain, modulo 2^16
0x20 + 0x20 s + WIN k + j      COEF      RW      0x0010 or 0       ``C[k][j]`` of stage s, sign-extended on read (staged)
=============================  ========  ======  ================  ============================================

``ID`` reads 0x353A in the full configuration and 0x1328 in the reduced one.
The coefficient reset value 0x0010 (1.0) applies to ``C[0][0]`` of each stage.

The status bits are set by the processing domain as words enter the first
stage and stay set until an update with ``CLEAR``. ``LONG`` is set when a line
reaches ``LINE + 1`` words without ``s_eol``, ``SHORT`` when ``s_eol`` comes
on an earlier word, and ``SOF`` when ``s_sof`` comes on a word that is not the
first of a line. ``LONG`` and ``SHORT`` are free for a line during which an
update changes ``LINE``. ``FRAMES`` counts the words with ``s_sof`` that enter
the first stage and crosses to the register domain as a Gray code.

5 Clocks and crossings
======================

The three clocks are unrelated. Each crossing is listed in the table below,
with the bound its paths need so that the receiving side sees a coherent
value. The bounds are given for the full configuration's processing period of
0.8 ns, and they scale with it.

================================  ===========  ==========================================  ==================
Signals                           Direction    Scheme                                      Bound
================================  ===========  ==========================================  ==================
u_fifo_in write pointer           pix to proc  Gray code, 2-flop ``u_sync_wr_gray``         0.8 ns
u_fifo_in read pointer            proc to pix  Gray code, 2-flop ``u_sync_rd_gray``         0.8 ns
u_fifo_out write pointer          proc to pix  Gray code, 2-flop ``u_sync_wr_gray``         0.8 ns
u_fifo_out read pointer           pix to proc  Gray code, 2-flop ``u_sync_rd_gray``         0.8 ns
FIFO storage                      both         read under the synchronized pointers        receiving period
processing side running           proc to pix  2-flop ``u_sync_proc_up``                    none
update request                    reg to proc  2-flop ``u_proc.u_sync_update_req``          none
update acknowledge                proc to reg  2-flop ``u_regs.u_sync_update_ack``          none
status bits                       proc to reg  2-flop ``u_regs.u_sync_sticky``              none
frame count                       proc to reg  Gray code, 2-flop ``u_regs.u_sync_frames``   0.8 ns
staged registers                  reg to proc  held while the update request is high       1.6 ns
================================  ===========  ==========================================  ==================

Each synchronizer is a plain chain of two flip-flops named ``meta`` and
``sync``. The first feeds only the second. The write side of the output FIFO is
never full (section 1). Its read side feeds an output register that drives
``m_valid``, ``m_sof``, ``m_eol`` and ``m_data``.

6 Resets
========

The processing and register resets act asynchronously. Each is asserted at
once and released through a two-flop synchronizer in every domain that it
clears (``u_rst_pix_core`` and ``u_rst_proc_core`` for ``proc_rst_n``,
``u_rst_reg`` for ``reg_rst_n``). The pixel reset closes the stream ports at
once and clears the link only synchronously. Every reset must be asserted at power-up, since the registers of the
pixel domain are initialized by the processing reset.

``proc_rst_n`` is asserted in the pixel and processing domains at once. It
clears every register of both sides of the link (the FIFOs, the stages and
the output register) and of the processing core, and ``s_ready`` and
``m_valid`` are low at once.

``pix_rst_n`` is asserted asynchronously only into ``u_rst_pix_link`` and
``u_rst_proc_link``. The output of ``u_rst_pix_link`` lowers ``s_ready`` and
``m_valid`` at once, as ``proc_rst_n`` does, so no word is taken or delivered
at any rising edge of ``pix_clk`` while ``pix_rst_n`` is low. The output of
each synchronizer also passes a further two-flop synchronizer
(``u_sync_pix_link`` and ``u_sync_proc_link``) and then acts as a synchronous
clear of the link registers in its domain. In each of the pixel and
processing domains the clear takes effect at the second rising edge of that
domain's clock after ``pix_rst_n`` falls, or at the third where the fall
meets the setup and hold window of the first flip-flop, and the next edge
clears the link registers. A word that the input FIFO or the output register
takes before then, with its port already low, is flushed by the clear. The
clear ends at the fourth rising edge of each domain's clock after
``pix_rst_n`` rises, or at the fifth where the rise meets that window, and the
ports stay low until it has ended. The registers of the processing
core (kernels, ``LINE``, status bits, ``FRAMES`` and the update handshake)
never see it. Because the clear is synchronous, the logic in front of them
changes only at clock edges, so an update that waits for a frame boundary is
taken whole, before or after the reset.

Both sides of each FIFO stay on the processing reset. Under the pixel clear
each read side drops its words by taking the synchronized write pointer of
the other side, and the write sides keep their pointers. The jump of a read
pointer can reach its write side incoherent for one cycle, which is harmless
because the processing side has stopped issuing and every word then in the
FIFO is dropped. ``pix_rst_n`` must be held low for at least five cycles of
the slower of ``pix_clk`` and ``proc_clk``, and both clocks must run from its
fall until the clear has ended, so that every word written before the clear
is flushed and the processing side is seen stopped in the pixel domain
before the clear ends. A shorter pixel reset, or one during which a clock
stops, breaks this rule and can drop words sent after it or pass words sent
before it.

The effect of each reset alone is given in the table below.

==========  ==================================================  ==================================================
Reset       Cleared                                             Kept
==========  ==================================================  ==================================================
pix_rst_n   ``s_ready`` and ``m_valid`` at once, then both      registers, applied kernels and LINE, status bits,
            FIFOs, the stages, the line position of the status  FRAMES and the update handshake
            check and the output register
proc_rst_n  as ``pix_rst_n``, and also the applied kernels      registers, including the staged kernels
            (back to the reset kernel), the applied LINE
            (255), the status bits and FRAMES
reg_rst_n   every register to its reset value. No request is    the stream, the applied kernels, status bits and
            acknowledged.                                       FRAMES in the processing domain
==========  ==================================================  ==================================================

No port accepts a transfer while the logic behind it is in reset.
``s_ready`` stays low until both link clears have ended and the processing
side is seen running in the pixel domain, a few cycles of each clock after
the later of the two resets ends. A word offered in the first cycle after a
reset ends is held by the sender and taken then. ``reg_ack`` stays low until
the register reset synchronizer releases, two ``reg_clk`` cycles after
``reg_rst_n`` rises, and a request held from the first cycle is taken at the
third rising edge of ``reg_clk`` after ``reg_rst_n`` rises. A read of the
status bits or ``FRAMES`` taken at the third or fourth rising edge of
``reg_clk`` after ``reg_rst_n`` rises returns 0, and later reads return the
values kept in the processing domain.

After a pixel or processing reset the processing domain drops every word
until one with ``s_sof`` arrives, so a sender that continues an interrupted
frame loses only that frame. Words of a frame that had already left
``m_data`` stay delivered, and the rest of that frame never appears. After a
processing reset the host must write ``CMD`` with ``APPLY`` to bring back its
kernels. A read taken in the first three ``reg_clk`` cycles after a
processing reset begins may return any ``FRAMES`` value, and ``STATUS`` bits
that the reset cleared.

An update pending when the register domain is reset may be lost or taken with
a mixture of old and reset values, so the host applies again after a register
reset. After a register reset, ``PENDING`` can read 1, and staged writes
wait, until an update that the reset interrupted has ended in the processing
domain, within four processing and three register clock cycles of the reset's
start.

7 Test mode
===========

With ``test_mode`` at 1 every domain runs on ``test_clk``. Each domain clock
passes through its own clock mux, an ``AO22x2_ASAP7_75t_R`` whose second input
pair is ``test_clk`` and ``test_mode``, while the first pair takes the
functional clock and the inverse of ``test_mode`` from the one shared
``INVx2_ASAP7_75t_R``. The instances are ``u_clkmux_pix``, ``u_clkmux_proc``,
``u_clkmux_reg`` and ``u_testmode_inv``, and all four are marked
``dont_touch``. In test mode the crossings of section 5 become paths of a
single clock and are timed as such. ``test_mode`` is static and must only
change while all three resets are asserted.

8 Parameters
============

The parameters of the ``imgpipe`` module are listed in the table below. The
reduced configuration is the module ``imgpipe_ci``, which has the same ports
and instantiates ``imgpipe`` with its own values. The cell counts are from
Yosys synthesis with the RVT slow-corner libraries, the way the stock flow
maps ASAP7, buffers and tie cells not counted.

===========  ========  =======  ===============================================================
Parameter    Full      Reduced  Meaning
===========  ========  =======  ===============================================================
PIX_W        10        8        bits of a pixel
LANES        3         2        pixels in a stream word and an SRAM word (PIX_W x LANES <= 32)
WIN          5         3        window size, WIN - 1 SRAMs a stage (WIN <= 5)
STAGES       3         1        stages in series (STAGES <= 7)
COEF_W       6         6        bits of a signed coefficient
FRAC         4         4        fraction bits of a coefficient (FRAC <= COEF_W - 2)
REG_EVERY    2         2        adder tree levels between pipeline registers
IN_ADDR_W    3         3        log2 of the input FIFO depth (at least 2)
OUT_ADDR_W   5         3        log2 of the output FIFO depth (at least 2)
SRAMs        12        2        ``fakeram7_256x32`` instances
Cells        48,055    8,667    standard cells after synthesis, buffers and ties aside
===========  ========  =======  ===============================================================

9 Floorplan
===========

The SRAMs stand in rows along the core's top edge and, in the full
configuration, its bottom edge, six to a row. A ``fakeram7_256x32`` is 8.36 by
42.00 um and has every signal pin on its left edge in M4, so the pins of each
SRAM face a channel of standard-cell rows. The first SRAM of a row is mirrored
(``MY``) with its back on the core's left edge, and the others follow in pairs
that stand back to back, an ``R0`` SRAM on the right of each channel and a
mirrored one after it. Each channel therefore serves the pins of two SRAMs.

.. code-block:: text

   core edge | MY | channel | R0 MY | channel | R0 MY | channel | R0 | rows

The reduced configuration has one row of two SRAMs along the top edge.

9.1 Halo and channels
---------------------

The halo is 2 um on every side of an SRAM that faces rows, and none on a side
that touches the core edge or another SRAM. The stock power grid stops its
follow-pin rails 2 um from a macro, so rows any closer would have no supply,
and the 2 um strip gives the router about 55 M3 tracks along the pins. The
platform's 10 um halo would block 28.36 by 62 um for each SRAM, 21,100 um2
for twelve, which is more than the whole core needs.

A channel is 18 um wide, which leaves 14 um of rows between the halos, with a
tap cell at each end of every row. Each SRAM has 42 inputs (32 data, 8
address, chip and write enable) that need 50 ps of hold at every corner. Five
``BUFx2`` hold buffers (0.073 um2 each) for every input of both SRAMs at a
channel take 31 um2, about 5% of the 588 um2 of rows in the channel, so the
buffers can stand next to the pins.

9.2 Core size
-------------

Utilization is the synthesized standard-cell area over the core area outside
the SRAMs and their halos. The target is 65%. A row of ``n`` SRAMs (``n``
even) of width ``w`` and height ``H`` with halo ``h`` blocks

.. code-block:: text

   A_row = (n w + (n + 1) h) (H + h)

and the core, square unless the SRAM rows need more height, has the area

.. code-block:: text

   A_core = A_cells / 0.65 + rows x A_row

The core is rounded up to whole sites (0.054 um) and rows (0.27 um), and the
die adds 2.16 um on every side for the pins. The figures for both
configurations are given in the table below.

=========================  =====================  ====================
Quantity                   Full                   Reduced
=========================  =====================  ====================
SRAMs                      12, two rows of six    2, one row of two
Width of an SRAM row       104.16 um              34.72 um
Blocked area               5,646 um2              1,000 um2
Cell area (synthesis)      6,851 um2              1,145 um2
Core                       127.28 x 127.44 um     51.19 x 54.00 um
Die                        131.60 x 131.76 um     55.51 x 58.32 um
Core area outside SRAMs    10,574 um2             1,765 um2
Utilization                64.8%                  64.9%
=========================  =====================  ====================

The reduced core is set by the height of its SRAM row and 10 um of rows below
it, and its width then follows from the area.

10 Fanout limit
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
for D of ``DFFHQNx1_ASAP7_75t_R``, 0.58 fF for A of ``INVx1_ASAP7_75t_R``)
and 3 um of routed wire at the platform's 0.173 fF/um for signal wires. The
limit follows as below.

.. code-block:: text

   slew limit       = 320 x (1 - 0.10)                 =  288 ps
   load at 288 ps   = 23.04 + (288 - 167.9) / 7.08     = 40.0 fF
   sink             = 0.6 + 3 x 0.173                  = 1.12 fF
   fanout           = 40.0 / 1.12                      = 35.7, so 35 sinks

Clock nets are built by the clock tree synthesis, whose sink clusters hold at
most 20 sinks a buffer by default, so they stay below the limit.
