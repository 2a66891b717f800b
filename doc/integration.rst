.. ----------------------------------------------------------------------
.. integration.rst
.. Chip integration notes for the rxb block
.. ----------------------------------------------------------------------

===============================
Euphrates-RXB integration notes
===============================

1 Block
=======

Euphrates-RXB (``rxb``) is one flat hardened block in ASAP7 at 1.0625 GHz
that returns recirculated cells from the egress of each of the four
pipelines to the ingress of the pipeline that each packet names. It holds
twelve SRAM macros and fills the channel between pipes 0 and 1 on its north
edge and pipes 2 and 3 on its south edge, with its long side east-west. The
ports and their protocols are in the interface datasheet, and the block's
structure and budgets in the specification.

1.1 Outline
-----------

The outline was fixed at RTL freeze and does not follow the netlist. The
flow sets it as constants (``DIE_AREA`` and ``CORE_AREA``), and the
floorplan check fails on any other. Its figures are listed below, in um
from the lower-left corner of the die.

=============== ==============================================================
Item            Value
=============== ==============================================================
Die             (0, 0) to (413.424, 108.000), 413.424 x 108.000 um
Core            (2.16, 2.16) to (411.264, 105.840), 409.104 x 103.680 um
Margin          2.16 um on every side, without cells
Rows            384 rows of 0.27 um, each of 7,576 sites of 0.054 um
Orientation     R0 only
=============== ==============================================================

The block is placed in R0 alone, because its pin edges face their own
pipes and FinFET devices must not be turned.

1.2 Keep-outs
-------------

The block routes its signals on M1 to M7 and its supply mesh on M8 and
M9. The LEF view obstructs every one of these layers over the whole die
apart from the pins, so the chip routes nothing across the block. The
block asks for no keep-out outside its die, but the chip must reach each
signal pin from beyond the die edge on the pin's own layer. The 2 um
halos of the macros and the soft blockages at the mouths of the channels
between them lie inside the core and need nothing from the chip.

2 Pins
======

Every signal pin is a rectangle 0.5 um deep at the die edge, as wide as
the minimum width of its layer (0.024 um on M4 and M5, 0.032 um on M6 and
M7). The pins of a group alternate between the group's two layers, and
each intake and delivery group ends at its east side with its three
credit pins. The groups are listed below along each edge, west to east on
the north and south edges and south to north on the west edge, with the
centres of their first and last pins (floorplan of the flow at commit
8257516).

======================================= ===== ======== ======== ========= =========
Group                                   Pins  Edge     Layers   First um  Last um
======================================= ===== ======== ======== ========= =========
``in0_*`` intake of pipe 0              142   north    M5, M7   x 35.052  x 92.048
``out0_*`` delivery of pipe 0           141   north    M5, M7   x 93.660  x 200.316
``clk_n``                               1     north    M7       x 205.712
``rst_north_n``                         1     north    M5       x 207.708
``out1_*`` delivery of pipe 1           141   north    M5, M7   x 213.084 x 319.788
``in1_*`` intake of pipe 1              142   north    M5, M7   x 321.372 x 378.448
``in2_*`` intake of pipe 2              142   south    M5, M7   x 120.924 x 178.000
``out2_*`` delivery of pipe 2           141   south    M5, M7   x 179.244 x 200.652
``clk_s``                               1     south    M7       x 205.712
``rst_south_n``                         1     south    M5       x 207.708
``out3_*`` delivery of pipe 3           141   south    M5, M7   x 212.796 x 234.204
``in3_*`` intake of pipe 3              142   south    M5, M7   x 235.500 x 292.496
Scan ports                              34    west     M4, M6   y 4.524   y 37.520
``scan_clk``                            1     west     M6       y 38.672
``clk_apb``                             1     west     M4       y 39.996
``rst_apb_n``                           1     west     M6       y 41.360
APB ports                               89    west     M4, M6   y 42.348  y 103.644
======================================= ===== ======== ======== ========= =========

A pipe's intake pins lie over its own pair of banks, and its delivery
pins between that pair and the middle of the edge, next to the crossbar.
The scan ports run ``scan_en``, ``scan_mode``, ``scan_in`` and
``scan_out`` from the south, and the APB ports run from ``apb_psel`` to
``apb_irq``. Within a group the ports are in name order, with bits in
index order, and the LEF view of the delivered run gives the place of
each pin. Every input expects a driver no weaker
than BUFx4_ASAP7_75t_R, and every output is sized for 5 fF.

3 Clocks
========

The clock pins are listed below.

============== ========= =============== =============================================
Pin            Period    Edge            Source and relation
============== ========= =============== =============================================
``clk_n``      941 ps    north, middle   core PLL through the north spine
``clk_s``      941 ps    south, middle   same PLL through the south spine, within
                                         30 ps of ``clk_n`` at the pins
``clk_apb``    10 ns     west            asynchronous to both core clocks
``scan_clk``   10 ns     west            replaces all three in shift mode
============== ========= =============== =============================================

Every path between ``clk_n`` and ``clk_s`` inside the block is timed as a
synchronous path, so the two must come from one PLL and reach their pins
within the 30 ps pin offset of the specification.

Each core clock pin is a sink of the chip's balanced tree with the block's
own insertion delay. The chip's tree must drive the pin early by the mean
register arrival below, so that the block's registers are clocked together
with the registers of the neighbouring pipes. The Liberty views carry the
delay in their arcs, which start at the clock pin. The figures below come
from run backend_15, which gave ``SIGNOFF PASS`` on its final database:
the latest register by the project's clock checks on that database's
extraction, the medians by its final report, the arrivals by sign-off's
clock-arrival figures (``clock_arrival_CLOCK_MODE_CORNER_ns`` in its
report) of the same database, read as it gives them. The block is not
released yet, so a later run may change them.

=============================== ========== ========== ========== ==================================
Figure, ps                      SS         TT         FF         Run
=============================== ========== ========== ========== ==================================
``clk_n`` latest register       344.7      277.4      243.4      backend_15, project checks
``clk_s`` latest register       339.2      270.9      236.7      backend_15, project checks
``clk_n`` median register       319.4                            backend_15, final report
``clk_s`` median register       317.9                            backend_15, final report
``clk_apb`` median register     232.8                            backend_15, final report
``clk_n`` clock arrival         296.1      233.7      201.3      backend_15, sign-off figures
``clk_s`` clock arrival         295.1      231.2      197.9      backend_15, sign-off figures
``clk_apb`` clock arrival       218.8      169.4      143.7      backend_15, sign-off figures
``scan_clk`` clock arrival      461.4      356.7      300.0      backend_15, sign-off, shift mode
=============================== ========== ========== ========== ==================================

4 Port budgets
==============

The budget of every port counts from the mean arrival of the port's clock
at the block's registers, not from the clock pin. Each mode's SDC sets
the port delays against the register whose clock arrives nearest that mean
at every corner, once the tree is built, which is how sign-off measures
them. With the clock pin driven early by the block's mean arrival (section
3), that reference is the clock edge at the neighbours' registers. An input
budget of 380 ps therefore asks the egress pipe for valid data at the pin
380 ps after that edge at the latest. The budgets are those of the
specification, section 7, and sign-off holds every register on a port path
within 5% of the period (47.05 ps) of the mean.

5 Resets
========

Each reset pin is asynchronous and active low. A synchroniser of four
flip-flops brings both assertion and release onto the domain's own clock,
so the domain enters reset within three edges after its pin falls and
leaves it four or five edges after its pin rises. The registers use
synchronous resets, so the domain's clock must run while its pin is low.
The reset pins are listed below.

=============== ============= ======================= ========================
Pin             Clock         Held low at least       Quiet after release
=============== ============= ======================= ========================
``rst_north_n`` ``clk_n``     16 cycles               16 cycles
``rst_south_n`` ``clk_s``     16 cycles               16 cycles
``rst_apb_n``   ``clk_apb``   -                       none
=============== ============= ======================= ========================

A core reset also resets the egress and ingress pipes on its side. It must
last at least 16 cycles of its clock, so that no credit pulse is still on
its way when it ends. After a core domain leaves reset, its intake ports
return no credit and its delivery ports send no cell for 16 cycles
(``rxb_pkg::QUIET_CYCLES``), so nothing leaves that side earlier than 16
cycles after the pin rises and the pipes there must be ready by then.
``rst_apb_n`` may be asserted alone at any time, and an APB access then
waits with ``apb_pready`` low until the domain has left reset. The domains
may be reset and released in any order, and what a reset of one domain
alone does to traffic is given in the interface datasheet, section 8.
While ``scan_mode`` is high the synchronised resets are held inactive.

6 Credits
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
* For one cell a cycle on every delivery port, it returns each credit
  within 10 cycles of the cell that used it, counted from the edge that
  drives the cell on the block's pins to the edge at which the block
  captures the credit pulse (specification, section 3.2). It may hold
  credits longer, and the rate of the interface datasheet, section 7, then
  does not hold.
* It never returns more credits than it has received cells, and after a
  reset it sends none before it has received a cell (interface
  datasheet, section 5).

7 Power
=======

The supply pins are fourteen ``VDD`` and fourteen ``VSS`` straps on M9,
1.6 um wide, over the core's height from y = 2.151 to 105.849 um. The
``VSS`` straps are centred at x = 8.16 + 30.24 k um and the ``VDD`` straps
at x = 11.36 + 30.24 k um, for k = 0 to 13. M8 and M9 carry power alone
inside the block, and the chip's grid must join the M9 pins along their
length.

The specification's 3% static drop per rail is the block's own share,
measured from its M9 pins to its cells. A chip grid above the block adds
its own drop, and the two add, so the chip's budget must allow for both.
At the typical supply of 0.70 V the block's share is 21 mV. For the drop
analysis each macro is taken at the power listed below, on top of what its
Liberty view gives. These are estimates, because the SRAM views are
abstract.

=================== ========================= ======= ========== ==========
Macro               Use                       Count   Each       Total
=================== ========================= ======= ========== ==========
fakeram_256x128     cell buffer bank          8       5 mW       40 mW
fakeram7_64x28      descriptor memory         4       1 mW       4 mW
=================== ========================= ======= ========== ==========

The static drop measured so far is listed below. The block drew 113.3 mW
on the workload in run backend_15, 80.0 mW of it in the SRAMs (112.1 and
80.0 mW in run backend_7, 111.0 and 80.1 mW in run signoff_1).

============================================= ======== ====== ===============
Figure                                        Drop     Share  Run
============================================= ======== ====== ===============
``VDD``, sign-off                             24.8 mV  3.55%  signoff_1
``VSS``, sign-off                             23.2 mV  3.31%  signoff_1
``VDD``, present grid, own estimate           15.7 mV  2.2%   grid_trials_1
worst rail, present grid, sign-off            12.6 mV  1.81%  backend_7
worst rail, present grid, sign-off            12.0 mV  1.71%  backend_15
============================================= ======== ====== ===============

In the runs up to backend_7 each worst point lies at the descriptor
memory of pipe 0, near the south edge; backend_15's was not located. The own estimate ran on the clock-tree database of run backend_3,
whose grid has more straps at the descriptor memories, and it read about a
third above sign-off on the older grid.

8 Hand-off views
================

``make views`` builds the views listed below into ``build/views`` from the
final database of a ``make signoff`` run, which builds them as its first
step. They are not kept in the repository.

=========================== ===============================================
File                        Contents
=========================== ===============================================
``rxb.gds``                 layout of the block, merged with the
                            standard-cell layouts by the kit's flow
``rxb.lef``                 abstract (section 8.1)
``rxb_func_SS.lib``         timing model of the ``func`` mode at SS
``rxb_func_TT.lib``         timing model of the ``func`` mode at TT
``rxb_func_FF.lib``         timing model of the ``func`` mode at FF
``rxb_shift_SS.lib``        timing model of the ``shift`` mode at SS
``rxb_shift_TT.lib``        timing model of the ``shift`` mode at TT
``rxb_shift_FF.lib``        timing model of the ``shift`` mode at FF
``rxb.v``                   final netlist with scan
``rxb.spef``                parasitics extracted from the final layout
``rxb_func.sdc``            constraints of the ``func`` mode (section 8.3)
``rxb_shift.sdc``           constraints of the ``shift`` mode
=========================== ===============================================

The kit ships no layout of the SRAM macros, so the GDS holds the twelve
macro instances as references to empty cells named ``fakeram_256x128``
and ``fakeram7_64x28``, which the chip's memory layouts must replace.
Sign-off takes them as black boxes with their LEF pins (run signoff_1). The
kit has one set of extraction rules, so one SPEF serves every corner. The
hold-buffer report by path class (section 10) goes with the views.

8.1 LEF abstract
----------------

The abstract holds the die outline of section 1.1, every signal pin on
the edge and layer of section 2, and ``VDD`` and ``VSS`` as pins on the
block's M9 straps (section 7), 14 of each net over the core's height.
Obstructions cover the die on every metal layer that the block draws on,
M1 to M9, apart from one routing pitch around each pin of that layer.

OpenROAD's ``write_abstract_lef`` gives the pins and supply pins, but its
obstructions are one rectangle on every occupied layer, implants
included, the size of the placed shapes. They cover the block's own pins,
which a router above could then not reach, and stop short of the east
edge. ``flow/views.tcl`` therefore draws the obstructions again from the
database and keeps the pins as written.

8.2 Liberty models
------------------

Each model is written by OpenROAD's ``write_timing_model`` in a session
of its own, with only its corner's libraries loaded, on the final
database with its SPEF and the clocks propagated through the built tree.
With several corners loaded in one session, a fast model takes the slow
corner's clock-to-output, which hides hold misses at the chip. The
sessions are listed below.

====================== ======== ====== ====== ==============================
Model                  Mode     Corner ORFS   Clock pins
====================== ======== ====== ====== ==============================
``rxb_func_SS.lib``    func     SS     WC     ``clk_n``, ``clk_s``, ``clk_apb``
``rxb_func_TT.lib``    func     TT     TC     ``clk_n``, ``clk_s``, ``clk_apb``
``rxb_func_FF.lib``    func     FF     BC     ``clk_n``, ``clk_s``, ``clk_apb``
``rxb_shift_SS.lib``   shift    SS     WC     ``scan_clk``
``rxb_shift_TT.lib``   shift    TT     TC     ``scan_clk``
``rxb_shift_FF.lib``   shift    FF     BC     ``scan_clk``
====================== ======== ====== ====== ==============================

A session reads its mode's SDC of section 8.3 without the driving cells,
because the tool counts a driving cell into every arc. The tool sets the
port delays, loads, derates and source latencies of the SDC aside, so the
models hold the block's own timing from its pins, with the arcs below.

=========================== ===============================================
Arc                         Figure
=========================== ===============================================
Setup of an input           worst over the input's registers of the data
                            delay from the pin plus the register's setup
                            time, less the clock pin's latency to it
Hold of an input            worst over the input's registers of the clock
                            pin's latency plus the hold time, less the
                            shortest data delay
Clock to output             latest arrival at the output after the clock
                            pin's edge, as a table over the output's load
Clock tree path             earliest and latest latency from the clock pin
                            to the registers
=========================== ===============================================

The port budgets of section 4 are not part of the models. The chip meets
them when its own paths to and from the pins leave the models' setup,
hold and clock-to-output at every corner, with the clock pins driven as
section 3 asks. Clock uncertainty and OCV derates are not in the models
either, and the chip applies its own. The clock-to-output arcs carry the
latest arrival only, since the tool writes no early table, so a hold check
at the chip against an output uses that late figure.

Ports that a mode leaves untimed have no arcs. These are ``scan_clk``,
``scan_mode`` and ``scan_en`` in the ``func`` model, and the three
functional clocks, the three resets and ``scan_mode`` in the ``shift``
model. The inputs that the register file ignores (``apb_paddr[1:0]`` and
``apb_pprot``) have none in any model.

The shift model is wanted at the corner where shift mode binds. Its
setup has more than 1.8 ns to spare (run signoff_1), so hold decides. In
shift mode the three roots pass ``scan_clk`` into trees that were
balanced for their own clocks, and their spread grows with cell delay,
so hold was worst at SS in run signoff_1 (-240.2, -210.5 and -200.3 ps
at SS, TT and FF), while on backend_9's final database the shift hold
that ``make check-views`` measures was worst at FF. The shift model is
therefore written at SS, TT and FF, like the functional one, and
``make check-views`` fails when the model of the corner where the
database's shift hold binds is missing.

8.3 SDC
-------

``rxb_func.sdc`` and ``rxb_shift.sdc`` are the sign-off SDCs
(``constraints/rxb_func.sdc`` and ``constraints/rxb_shift.sdc``) as read
on the final database with all three corners loaded, and written back by
OpenSTA's ``write_sdc``. Each port budget names as its reference pin the
register whose clock arrives nearest the mean at every corner, so the
files stand alone, without the sign-off helper that measures the mean.

8.4 Checks
----------

``make check-views`` holds the views to the final database, and ``make
check-views-selftest`` runs the same check on edited copies of the views
in ``tests/cases/views``, each of which must fail its listed items. The
items are listed below.

==================================== ======================================
Item                                 Passes when
==================================== ======================================
``files``                            every view is present and not empty,
                                     with a shift model at each corner
``lef outline``                      the size equals the die's
``lef pin names``                    the signal pins equal the database's
``lef pin directions``               each pin has its database direction
``lef pin layers``                   each pin is on its database layer
``lef pin sides``                    each pin is on its database edge
``lef pin shapes``                   each pin has its database rectangle
``lef supply pins``                  ``VDD`` and ``VSS`` are on M9, equal to
                                     the database's pin shapes, each on a
                                     strap of its net
``lef obstruction layers``           the obstructed metal layers are those
                                     that the database draws on
``lef obstructions clear of pins``   no obstruction overlaps a pin of its
                                     layer
``lef obstruction cover``            the obstructions cover the die, apart
                                     from 0.2 um around each pin at most
``netlist ports``                    the netlist's ports and directions
                                     equal the database's
``spef ports``                       the SPEF's ports and directions equal
                                     the database's
``sdc func``, ``sdc shift``          clocks, periods and case analysis
                                     equal those of the sign-off SDC
``liberty MODE CORNER ports``        the pins and directions equal the
                                     database's
``liberty MODE CORNER arcs``         every output and every timed input
                                     has an arc
``liberty MODE CORNER timing``       setup, hold, clock-to-output and
                                     clock-tree latency of a set of ports
                                     lie within 0.5 ps of the database's
                                     timing at that corner, under the
                                     model's conditions
``liberty shift corner``             a shift model stands at the corner
                                     of the worst shift-mode hold slack
==================================== ======================================

9 Scan
======

The scan ports are listed below.

=================== ====== ============================================
Port                Width  Use
=================== ====== ============================================
``scan_mode``       1      static, high selects ``scan_clk`` at every
                           root and holds the synchronised resets off
``scan_en``         1      high to shift, low to capture and in
                           functional mode
``scan_clk``        1      shift and capture clock, 100 MHz
``scan_in``         16     chain inputs
``scan_out``        16     chain outputs
=================== ====== ============================================

The block has sixteen chains, balanced within 10%, which start and end on
the west edge. Every register is on a chain except the four flip-flops of
each reset synchroniser. A chain passes from one clock domain to another
only through a lockup latch (a DLLx1 named ``scan_lockup_<chain>_<n>``),
which is transparent while the clock of the register ahead of it is low,
so the register behind it may be clocked up to half a ``scan_clk`` period
later. In run placement_4 the chains hold 847 to 917 flip-flops with one
lockup latch, so one load takes 917 cycles of ``scan_clk``, 9.17 us at
100 MHz.

Shift mode is entered and left in the steps below.

1. Stop ``clk_n``, ``clk_s``, ``clk_apb`` and ``scan_clk`` low. Each clock
   root selects its clock through a plain AND-OR gate, so ``scan_mode``
   must change only while the clocks are stopped.
2. Drive ``scan_mode`` high. Every root then passes ``scan_clk``, and the
   synchronised resets are held inactive.
3. Shift with ``scan_en`` high and capture with ``scan_en`` low. In this
   mode every port is timed at 4.0 ns in and out against ``scan_clk``.
4. To leave, stop ``scan_clk`` low, drive ``scan_mode`` low and reset all
   three domains before traffic starts, since the registers hold test
   data.

10 Hold-repair buffers
======================

Each hold-repair cell is classed by the endpoint that its chain protects,
found in the functional mode, so that a cell keeps its class in both
modes. The classes are listed below in the order in which they are tested.

================ ==========================================================
Class            Endpoint
================ ==========================================================
``cross_domain`` path launched by ``clk_n`` and captured by ``clk_s``, or
                 the reverse
``macro``        SRAM input
``scan``         scan input (SI) of a scan flip-flop
``io``           path from an input port or to an output port
``clock_gate``   enable of a clock gate
``same_clock``   path launched and captured by one clock
``other``        any other timed endpoint
``untimed``      no timed path in the functional mode
================ ==========================================================

``make holdbuf-report`` writes the table from the final database for SS,
TT and FF, with the cells, area and share of the standard-cell area of
each class and the worst hold slack left at its endpoints in the
functional and the shift mode, each under its own sign-off SDC. The
specification's limit is 9% of the standard-cell area, and the check
``check-holdbuf`` fails at any corner above it.

The table below is the report's, from the final database of run backend_15
(``make holdbuf-report``, written by make from that database). Each worst
hold slack is the worst left at the class's endpoints in that mode; the
total row gives each mode's worst over the whole block.

================= ======= ========== ====== ======================== ========================== ===============
Class             Cells   Area um2   Share  Hold, func, ps           Hold, shift, ps            Run
                  SS      SS         %, SS  SS / TT / FF             SS / TT / FF
================= ======= ========== ====== ======================== ========================== ===============
``cross_domain``  13      1.3        0.01   71.8 / 35.5 / 10.5       80.7 / 45.9 / 21.4         backend_15
``macro``         2,559   261.2      2.05   75.0 / 35.9 / 10.1       75.0 / 35.9 / 10.1         backend_15
``scan``          584     59.6       0.47   92.6 / 59.0 / 31.9       92.6 / 59.0 / 31.9         backend_15
``io``            831     82.1       0.64   118.0 / 66.1 / 34.6      40.4 / 20.6 / 4.7          backend_15
``clock_gate``    0       0.0        0.00   -                        -                          backend_15
``same_clock``    291     29.7       0.23   64.8 / 35.8 / 24.4       64.8 / 28.0 / 4.9          backend_15
``other``         0       0.0        0.00   -                        -                          backend_15
``untimed``       30      3.0        0.02   -                        -                          backend_15
total             4,308   436.9      3.43   30.1 / 16.4 / 8.1        20.4 / 16.4 / 4.7          backend_15
total             11,821  1,206.2    9.46   -8.2 / -22.4 / -38.8     -240.2 / -210.5 / -200.3   signoff_1
================= ======= ========== ====== ======================== ========================== ===============

The class of a cell follows the endpoint it protects at each corner, so
the counts move between corners (macro inputs 2,768 at TT and 2,838 at
FF); the total is 4,308 cells and 3.43% at every corner. At SS and TT
the total is worse than every class's, so the worst endpoints there are
ones that no repair cell protects; at FF the worst shift-mode hold is
at an input (``io``). The 30 cells without a timed functional path are
the report's; they were not traced further. The totals of signoff_1
are those of the database it judged (backend_2).

11 Open items
=============

The block is not released at this commit. The figures above come from
the runs named with them. Run backend_15 took the RTL and clock tree of
this commit from backend_14's detailed route (backend_13's placement)
through the ECO and sign-off, and gave ``SIGNOFF PASS``.

The open items are listed in the following table.

=============================== ======================================================= ===============
Item                            State                                                   Run
=============================== ======================================================= ===============
Empty-build run                 backend_15 began from backend_13's placement and ran    backend_15
                                with ``NUM_CORES=4``; no ``make signoff`` from an
                                empty build folder has been run with this tree and ECO
Release                         not made                                                --
=============================== ======================================================= ===============
