.. ----------------------------------------------------------------------
.. integration.rst
.. Chip integration notes for the rxb block
.. ----------------------------------------------------------------------

===============================
Euphrates-RXB integration notes
===============================

1 Block
=======

Euphrates-RXB (``rxb``) is one hardened block in ASAP7 that returns
recirculated cells from the egress of each of the four pipelines to the
ingress of the pipeline that each packet names. It fills the channel
between pipes 0 and 1 on its north edge and pipes 2 and 3 on its south
edge, with its long side east-west (about 4:1). The first synthesis gives
a die of 415.152 x 108.000 um (specification, section 8.1). The outline is
frozen at RTL freeze and is given by the LEF view. The ports and their
protocols are in the interface datasheet, and the block's structure and
budgets in the specification.

2 Clocks
========

The clock pins are listed below.

============== ========= =============== =============================================
Pin            Period    Edge            Source and relation
============== ========= =============== =============================================
``clk_n``      941 ps    north, middle   core PLL through the north spine
``clk_s``      941 ps    south, middle   same PLL through the south spine, within
                                         30 ps of ``clk_n`` at the pins
``clk_apb``    10 ns     west            asynchronous to both core clocks
``scan_clk``   10 ns     west            replaces all three in shift
============== ========= =============== =============================================

Every path between ``clk_n`` and ``clk_s`` inside the block is timed as a
synchronous path, so the two must come from one PLL, with the 30 ps pin
offset of the specification as the largest difference at the pins.

The block's core clock pins sit inside the chip's balanced tree. The chip's
tree must drive each of them early by the block's own insertion delay, so
that the block's registers are clocked together with the registers of the
neighbouring pipes. The block's port budgets count from that mean register
arrival, not from the clock pin, and the neighbours' budgets rest on the
same rule. The insertion delay is planned at 250 to 300 ps at SS (at most
350 ps), and the two trees match within 25 ps. The figure for each corner
is taken from the block's sign-off run and is carried by the Liberty views,
whose arcs start at the clock pin. The chip's clock tree builder must treat
the two core clock pins as sinks with that latency, so that it balances
them against the pipes' own registers.

3 Resets
========

The rules below apply to the three reset pins. Each is asynchronous and
active low, and the block synchronises both assertion and release to the
domain's own clock.

* ``rst_north_n`` also resets the egress and ingress pipes 0 and 1, and
  ``rst_south_n`` pipes 2 and 3. Each must be held low for at least 16
  cycles of its clock, so that no credit pulse is still on its way when it
  ends.
* After its domain leaves reset, the block returns no credit and sends no
  cell for 16 cycles. The pipes on that side must be ready to take credits
  and cells within 16 cycles of their own release.
* An ingress pipe sends no credit to the block after a reset before it has
  received a cell (interface datasheet, section 5).
* ``rst_apb_n`` may be asserted alone at any time. Traffic continues with
  the configuration that the core domains hold.
* While ``scan_mode`` is high the synchronised resets are held inactive.

4 Credits
=========

The egress pipe P, which sends into intake port P, must follow the rules
below.

* It holds no credit after a reset and sends a cell only against a credit
  of the cell's channel. With the default configuration the block returns
  up to 24, 24 and 16 credits for channels 0, 1 and 2.
* To keep one cell a cycle on one channel, it must send within 12 cycles of
  receiving a credit on channel 2, and within 20 cycles on channels 0 and 1
  (specification, section 3.1).

The ingress pipe Q, which receives from delivery port Q, must follow the
rules below.

* It holds a buffer of 16 cells per channel. The credit limit registers
  (default 16) must never be set above that buffer.
* It returns each credit within 10 cycles of the cell that used it, counted
  from the edge that drives the cell on the block's pins to the edge at
  which the block captures the credit pulse. One cell a cycle is then
  sustained on every delivery port (specification, section 3.2).
* It never returns more credits than it has received cells.

5 Port placement
================

The pins of pipes 0 and 1 lie on the north edge and those of pipes 2 and 3
on the south edge, each pipe over its own half, on M5 and M7. Each pipe's
intake pins lie over its own pair of banks, and its delivery pins over the
longer stretch of the rest of its half. That stretch lies toward the middle
for pipes 0 and 1, and toward the west and east ends for pipes 2 and 3. ``clk_n`` and
``rst_north_n`` sit at the middle of the north edge, and ``clk_s`` and
``rst_south_n`` at the middle of the south edge. The APB, scan,
``clk_apb``, ``scan_clk`` and ``rst_apb_n`` pins lie on the west edge on M4
and M6. The exact shapes are those of the LEF view.

The block routes its signals on M1 to M7. Every input expects a driver no
weaker than BUFx4_ASAP7_75t_R, and every output is sized for 5 fF.

6 Power
=======

The supply pins (``VDD`` and ``VSS``) are M9 straps of the block's own grid.
M8 and M9 carry power alone inside the block, and the chip's grid must join
the M9 pins along their length.

The specification's 3% static drop per rail is the block's own share,
measured from its M9 pins to its cells. A chip grid above the block adds its
own drop, and the two add, so the chip's budget must allow for both. At the
typical supply of 0.70 V the block's share is 21 mV. The macros are taken at
5 mW for each bank and 1 mW for each descriptor memory (estimates).

7 Scan
======

The scan ports are listed below.

=================== ====== ============================================
Port                Width  Use
=================== ====== ============================================
``scan_mode``       1      static, high selects ``scan_clk`` at every
                           root and holds the synchronised resets off
``scan_en``         1      shift enable, timed at 4.0 ns in and out
``scan_in``         16     chain inputs
``scan_out``        16     chain outputs
=================== ====== ============================================

The block has sixteen chains, balanced within 10% and stitched by location,
which start and end on the west edge. Lockup latches join the clock domains
along a chain. ``scan_mode`` must be static during a test, driven by a test
control register or tied, and is not timed. In shift every port is timed at
4.0 ns in and out against ``scan_clk`` at 100 MHz. In the first placement the
chains hold 857 to 929 flip-flops, so one load takes 929 cycles of
``scan_clk``, 9.3 us (specification, section 9.3).

8 Hand-off views
================

The block is handed off with the views listed below, which make builds
from the routed database.

=================== ====================================================
View                Contents
=================== ====================================================
GDS                 layout of the cells and wiring (the kit ships no
                    layout of the SRAM macros)
LEF                 abstract with pins, obstructions and M9 supply pins
Liberty             timing model at each corner (SS, TT and FF)
Netlist             final Verilog netlist with scan
SPEF                parasitics extracted from the final layout
SDC                 constraints of the ``func`` and ``shift`` modes
=================== ====================================================

A hold-buffer report by path class (cross-domain, macro, scan, I/O) at each
corner goes with the views.
