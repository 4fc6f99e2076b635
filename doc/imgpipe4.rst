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

The one source of its own besides the top is the register block
(section 3). The design file lists ``rtl/imgpipe4/imgpipe_regs.sv`` in place
of ``rtl/imgpipe/imgpipe_regs.sv``, with the same module name, parameters and
ports. Every other module is the first block's RTL, instantiated unchanged,
and the flow uses the first block's settings, hooks and SDCs (section 5).
Its start is built from the same sources as the first block's, apart from
the top and the register block.

The stage count is set by a top of its own rather than by a parameter
override in synthesis. The bench and sign-off then see the design under its
own name with no parameter changed from outside, the netlist and build area
are kept apart from those of the first block, and the reduced configuration
(``imgpipe_ci``) already shows that the flow scripts and the sign-off
crossings work through such a prefix.

2 Differences
=============

The figures that change with the fourth stage and the register read are
listed in the table below. The first block's cell count and register count
are those of its start.

=============================  =======================  =======================
Item                           imgpipe                  imgpipe4
=============================  =======================  =======================
Stages                         3                        4
SRAMs                          12                       16
``ID``                         0x353A                   0x453A
``CTRL`` bypass bits           [2:0]                    [3:0]
Coefficient addresses          0x20 to 0x78             0x20 to 0x98
Coefficient read               75-way priority chain    100-way mux tree
Cycles through the stages      37                       49
Output FIFO round trip         about 39 ns, 17 words    about 49 ns, 21 words
Cells (buffers, ties aside)    48,055                   80,451
Registers                      7,054                    8,807
Cell area at synthesis         6,851 um2                10,350 um2
=============================  =======================  =======================

A word spends 12 processing cycles in each stage and one to enter, so the
round trip through the output FIFO grows by 9.6 ns. It holds 21 words at the
full rate, and the 32-word output FIFO still sustains it, so ``OUT_ADDR_W``
stays at 5. With every domain on ``test_clk``, a word sent alone takes 58
cycles from ``s_data`` to ``m_data``. The coefficients of stage 3 lie at
``0x80 + WIN k + j``.

The cells grow far more than the fourth stage accounts for. The stock ABC
area script recovers area only down to the delay of the slowest path in the
flattened block, and with the priority chain that path was the register read,
which let the stages be mapped for area. With the mux tree the slowest paths
are the stages' own multipliers, and the stages are mapped for speed. With
the chain the same block had 60,494 cells and 8,637 um2, and its processing
clock had -167 ps of slow-corner setup slack on the floorplan database.

With the first block's settings unchanged the block synthesized to 95,665
cells (11,938 um2), beyond the 90,000 cells that sign-off allows for the
planned 60,000. The carry network of the adders is therefore Yosys's own
Brent-Kung network in place of the Kogge-Stone map that ORFS adds by
default (section 5). The synthesis runs of the choice, each timed on its
floorplan database at the slow corner with ideal clocks and no wires, are
given in the table below. They were made before the first block's present
resets (*imgpipe: image pipeline block*, section 6), and the adopted settings
now give the 80,451 cells of section 2.

===============================================  =======  ==========  ===============
Synthesis                                        Cells    Area (um2)  proc_clk slack
===============================================  =======  ==========  ===============
First block's settings (Kogge-Stone carry)       95,665   11,938.2    +225.5 ps
Brent-Kung carry (adopted)                       79,501   10,273.0    +224.6 ps
Brent-Kung carry, full and half adder cells      64,663   8,148.2     -82.9 ps
Booth multipliers                                100,056  12,495.4    +149.9 ps
Hierarchical synthesis                           109,935  13,303.6    +200.7 ps
===============================================  =======  ==========  ===============

The adder cells map half adders to a cell of the dont_use list and miss the
period, and the other two grow the block. ORFS's wrapped operators, the only
setting that moved the multipliers toward area mapping (69,199 cells), keep
140 adder modules as hierarchy that every later stage must then take, and
were not adopted. The 80,451 cells of the present synthesis are 1.34 times
the plan, because the multipliers keep their speed mapping.

3 Register read
===============

3.1 Structure
-------------

The registers, addresses and bus cycle are those of the image pipeline
datasheet, sections 3.3 and 4. Only the decode and the read of the
coefficients differ from the first block.

The first block turns the address into an entry index,
``((reg_addr - 0x20) >> 5) x 25 + reg_addr[4:0]``, compares it with every
entry and picks the read data through one priority mux an entry. The path from
``reg_addr`` therefore grows linearly with the number of coefficients. In
imgpipe4 the address is split into a block (``reg_addr[7:5]``) and a tap
(``reg_addr[4:0]``), and stage s lies in block s + 1. Each of the 8 x 32 slots
holds its coefficient, or zero where none lies, and the read is a mux tree of
five levels on the tap and three on the block. Its depth grows with the log of
the slot count. The other readable registers lie in block 0, whose slots are
all zero, so they are merged with the coefficient by an OR. The write enables
decode the block and tap directly, without the index arithmetic.

3.2 Timing budget
-----------------

In test mode the bus inputs arrive 500 ps after the mean clock arrival of the
block, and the read must reach the ``reg_rdata`` register within the rest of
the 2.0 ns test period. The budget at the slow corner is derived below.

.. code-block:: text

   test_clk period                          2,000.0 ps
   reg_addr input delay                      -500.0 ps
   setup uncertainty                          -20.0 ps
   setup of DFFASRHQNx1_ASAP7_75t_R           -36.5 ps
   logic, wires and clock offset            1,443.5 ps

The register flops are clocked earlier than the mean arrival of the block,
which takes a further share of the budget once the clock tree is built. The
read logic of both structures, timed on the floorplan database with ideal
clocks and without wires, is given in the table below.

============================  =======================  ===========  ==========
Read                          Cells, reg_addr to flop  Logic delay  Slack
============================  =======================  ===========  ==========
Priority chain, 100 entries   62                       894.9 ps     548.5 ps
Mux tree, 256 slots           12                       370.4 ps     1,073.1 ps
============================  =======================  ===========  ==========

4 Floorplan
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
   A_core    = 10,350.1 / 0.65 + 2 x 3,734.7          = 23,393 um2

The square core of 152.95 um is rounded to whole sites and rows. The
results are given in the table below.

=========================  ====================
Quantity                   imgpipe4
=========================  ====================
Blocked area               7,469 um2
Cell area (synthesis)      10,350 um2
Core                       152.98 x 153.09 um
Die                        157.30 x 157.41 um
Core area outside SRAMs    15,951 um2
Utilization                64.9%
=========================  ====================

The SRAM row fits the core with 14.1 um to spare at the right-hand end,
where the back of the last SRAM faces 12.1 um of rows beyond its halo. Between
the two SRAM rows lie 64.6 um of full-width rows.

5 Settings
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
Planned cells (sign-off)     60,000                               the 60,494 cells synthesized with the chain
``SYNTH_OPERATIONS_ARGS``    ``-noabc``                           drops the Kogge-Stone carry map (section 2)
Crossing names (sign-off)    prefix ``u_imgpipe.``                the wrapper's instance
``POST_CTS_TCL``             ``flow/imgpipe4/cts_post.tcl``       test clock branches balanced (section 5.1), then
                                                                  the first block's hook unchanged
===========================  ===================================  ==================================================

The SDCs name only ports and clocks, so they apply unchanged. The test-mode
budget of the register bus (500 ps of external delay on ``test_clk``) and the
test period are kept. The budget was set for the first block's 75-way read,
and the mux tree of section 3 holds the 100-way read within it.

5.1 Test clock branches
-----------------------

In test mode ``test_clk`` reaches every register through the three clock
muxes, and signoff's clocks check wants each register at a port within 5% of
the test period (100 ps) of the registers' mean arrival. That mean is close
to the processing tree's, which holds 7,800 of the 8,807 registers. With the
fourth stage that tree's insertion delay grew more than the other two, and
the first routed start of this flow had the pixel port registers 110.3 ps
before the mean (234 of 942 port registers over).

Measured after the tree is built, with placement parasitics and signoff's
own latency measure, the slow corner gave these mean arrivals of
``test_clk``: 321.5 ps under the pixel mux, 438.1 ps under the processing
mux and 346.6 ps under the register mux. The hook therefore puts a chain of
``BUFx2_ASAP7_75t_R`` on the test clock's branch into each faster mux's
``B1`` pin, one stage at a time, until that tree's mean at the slow corner
is within half a stage of the slowest tree's. The chain is seen in test mode
only: the functional clocks enter the muxes on ``A1``. On the database of
the first start it took 5 stages for the pixel mux and 4 for the register
mux, and left the three means at 438.2, 438.1 and 440.3 ps at the slow
corner and 243.6, 248.6 and 238.2 ps at the fast corner. The routed start is
judged by signoff like any other.

6 Expected timing
=================

The processing clock stays at 800 ps. The requirements' window for
slow-corner worst setup slack is 5 to 10% of the period (40 to 80 ps). With
the setup repair after power recovery that both blocks share, the routed
start ends at 92.2 ps and the first block's at 85.7 ps, both above the
window. Most paths on the processing clock lie inside a stage
(shadow kernel registers into the multipliers, the SRAM capture and the adder
tree), and the fourth stage repeats that logic under the same setup margin
and power recovery. The paths that span the block (the input FIFO's read
side, the control that admits words into the first stage and the credit count
from the output FIFO) run over a core that is 20% wider, which can cost a few
picoseconds.

The priority chain missed test-mode setup by 91 ps at global routing, where
its floorplan slack of 548.5 ps had shrunk by about 640 ps to wires, the clock
offset of the register flops and repair. The mux tree gains 524.6 ps of logic
delay over the chain, so the register read is expected to pass at global
routing with about 430 ps to spare if wires and the clock offset take the same
share. The slowest path from ``reg_addr`` is then the coefficient write
enable, with 1,043.4 ps of slack on the floorplan database.
