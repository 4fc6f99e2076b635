.. ===========================================================================
.. imgpipe4.rst : four-stage image pipeline datasheet
.. ===========================================================================

====================================================
imgpipe4: image pipeline with four processing stages
====================================================

1 Design
========

imgpipe4 is the image pipeline of the datasheet *imgpipe: image pipeline
block* with a fourth 5 x 5 processing stage and its four line-buffer SRAMs,
16 ``fakeram7_256x32`` in all. The module ``imgpipe4`` has the same ports as
``imgpipe`` and instantiates it as ``u_imgpipe`` with the full configuration
and ``STAGES`` at 4. Operation, ports, clocks, crossings, resets and test
mode are those of the image pipeline datasheet, sections 1 to 7, and every
hierarchical name given there gains the prefix ``u_imgpipe.`` (for example
``u_imgpipe.u_regs.u_sync_frames``).

The stage count is set by a top of its own rather than by a parameter
override in synthesis. The bench and sign-off then see the design under its
own name with no parameter changed from outside, the netlist and build area
are kept apart from those of the first block, and the reduced configuration
(``imgpipe_ci``) already shows that the flow scripts and the sign-off
crossings work through such a prefix.

2 Differences
=============

The figures that change with the fourth stage are listed in the table below.
The first block's cell count and register count are those of its frozen
start.

=============================  =======================  =======================
Item                           imgpipe                  imgpipe4
=============================  =======================  =======================
Stages                         3                        4
SRAMs                          12                       16
``ID``                         0x353A                   0x453A
``CTRL`` bypass bits           [2:0]                    [3:0]
Coefficient addresses          0x20 to 0x78             0x20 to 0x98
Coefficient read               75-way                   100-way
Cycles through the stages      34                       45
Output FIFO round trip         about 37 ns, 16 words    about 46 ns, 19 words
Cells (buffers, ties aside)    48,156                   60,494
Registers                      7,054                    8,807
Cell area at synthesis         6,842 um2                8,637 um2
=============================  =======================  =======================

A word spends 11 processing cycles in each stage and one to enter, so the
round trip through the output FIFO grows by 9 ns. It holds 19 words at the
full rate, and the 32-word output FIFO still sustains it, so ``OUT_ADDR_W``
stays at 5. The coefficients of stage 3 lie at ``0x80 + WIN k + j``.

3 Floorplan
===========

The SRAMs stand in two rows of eight along the core's top and bottom edges,
in the arrangement of the image pipeline datasheet, section 9. The SRAMs are
set in name order, so stages 0 and 1 fill the top row and stages 2 and 3 the
bottom row, and no stage is split between the rows. Halos and channels are
unchanged (2 um and 18 um), so each channel still serves the pins of two
SRAMs with 588 um2 of rows for their hold buffers.

The core follows from the rule of the image pipeline datasheet, section 9.2,
with ``n = 8``, ``w = 8.36 um``, ``H = 42.00 um`` and ``h = 2 um``:

.. code-block:: text

   row width = 8 x 8.36 + 4 x 18                      = 138.88 um
   A_row     = (8 x 8.36 + 9 x 2) x (42 + 2)          = 3,734.7 um2
   A_core    = 8,637.1 / 0.65 + 2 x 3,734.7           = 20,757 um2

The square core of 144.07 um is rounded to whole sites and rows. The
results are given in the table below.

=========================  ====================
Quantity                   imgpipe4
=========================  ====================
Blocked area               7,469 um2
Cell area (synthesis)      8,637 um2
Core                       144.13 x 144.18 um
Die                        148.45 x 148.50 um
Core area outside SRAMs    13,311 um2
Utilization                64.9%
=========================  ====================

The SRAM row fits the core with 5.2 um to spare at the right-hand end, where
the back of the last SRAM faces 3.2 um of rows beyond its halo. Between the
two SRAM rows lie 56.2 um of full-width rows.

4 Settings
==========

The flow takes every setting, hook and SDC of the first block by path, and
the core size and SRAM places follow from the netlist through the same
scripts. The settings that differ are listed in the table below, each with
its reason.

===========================  ===================================  ==================================================
Setting                      imgpipe4                             Reason
===========================  ===================================  ==================================================
``DESIGN_NAME``              ``imgpipe4``                         own top module, netlist and build area
design file                  ``BLOCK_JSON`` (``IMGPIPE_JSON``)    set by the generic start script
SRAMs a row                  8                                    follows from 16 SRAMs in ``IMGPIPE_SRAM_ROWS`` 2
Planned cells (sign-off)     60,000                               the synthesized count of 60,494
Crossing names (sign-off)    prefix ``u_imgpipe.``                the wrapper's instance
===========================  ===================================  ==================================================

The SDCs name only ports and clocks, so they apply unchanged. The test-mode
budget of the register bus (500 ps of external delay on ``test_clk``) is
kept, although the coefficient read behind it is now a 100-way mux in place
of the 75-way mux for which the budget was set.

5 Expected timing
=================

The processing clock stays at 800 ps, and slow-corner worst setup slack is
expected within 5 to 10% of the period (40 to 80 ps), near the 49.9 ps of the
first block's start. Most paths on the processing clock lie inside a stage
(shadow kernel registers into the multipliers, the SRAM capture and the adder
tree), and the fourth stage repeats that logic under the same setup margin
and power recovery. The paths that span the block (the input FIFO's read
side, the control that admits words into the first stage and the credit count
from the output FIFO) run over a core that is 13% wider, which can cost a few
picoseconds. The test-mode register bus is expected to lose some of the first
start's 104.6 ps of test-mode setup slack to the wider read mux and the 25
more write enables.
