.. ----------------------------------------------------------------------
.. spec.rst
.. Specification of the rxb recirculation crossbar
.. ----------------------------------------------------------------------

===========================
Euphrates-RXB specification
===========================

1 Design
========

Euphrates-RXB (block ``rxb``) takes cells that need another pass through
the switch from the egress of one of the four pipelines and returns them to
the ingress of the pipeline that each packet names. It is hardened as one
flat block in ASAP7 at 1.0625 GHz (941 ps) and signed off at the level
``rxb``. The whole block routes in one run, so a split into separately
hardened partitions would only add a budget split, abstracts and flat
timing.

Each pipe P (0 to 3) owns one intake port, one cell buffer and one delivery
port. Pipes 0 and 1 run on ``clk_n`` and pipes 2 and 3 on ``clk_s``. The
allocator and the crossbar join the four pipes, and the register file runs
on ``clk_apb``. Ports, cell and credit protocols, registers and the
outcome of requests that meet are given in the interface datasheet and are
not repeated here.

The units are listed below.

================ ========================= ===== ============== ==========================================
Unit             Module                    Count Clock          Contents
================ ========================= ===== ============== ==========================================
Intake port      ``rxb_intake``            4     pipe's         pin register, packet checks, credit return
Cell buffer      ``rxb_cell_buffer``       4     pipe's         two 256x128 banks, descriptor memory,
                                                                refill
Write staging    ``rxb_write_stage``       4     pipe's         four-entry staging buffer
Descriptor queue ``rxb_descriptor_queue``  4     pipe's         eight-entry descriptor write queue
Head prefetch    ``rxb_prefetch``          12    pipe's         ``PREFETCH_DEPTH`` cells of one channel
Allocator        ``rxb_allocator``         1     each output's  grants per output and channel, cell
                                                                moves, closing cells of cut packets
Crossbar         ``rxb_crossbar``          1     each output's  registered 4x4 data and sideband
Delivery port    ``rxb_delivery``          4     output's       credit counters, quiet period
Register file    ``rxb_regfile``           1     ``clk_apb``    APB4 slave, configuration, probes
Configuration    ``rxb_config_port``       2     core domain's  configuration copy of one core domain
Status           ``rxb_status_port``       4     pipe's         event counters, occupancy capture
Probe            ``rxb_probe``             12    ``clk_apb``    occupancy probe with threshold compare
================ ========================= ===== ============== ==========================================

Every technology cell sits behind a wrapper, as listed below.

======================== ========================== ==========================================
Wrapper                  Cells                      Use
======================== ========================== ==========================================
``rxb_sram_256x128``     fakeram_256x128            cell bank, two per pipe
``rxb_sram_64x28``       fakeram7_64x28             descriptor memory, one per pipe
``rxb_clock_gate``       ICGx1_ASAP7_75t_R          staging entries, prefetch, crossbar
``rxb_clock_mux``        INVx1 and AO22x2           ``scan_clk`` select at each clock root
``rxb_sync``             two flip-flops             synchroniser of flags and levels
``rxb_reset_sync``       four flip-flops            reset synchroniser of each domain
======================== ========================== ==========================================

The head prefetch depth is the top parameter ``PREFETCH_DEPTH`` (2 to 4).
Its default is ``rxb_pkg::PREFETCH_DEPTH_DEFAULT``, which the define
``RXB_PREFETCH_DEPTH`` sets (3 if undefined), so the testbench can be built
at depths 2 and 4 with ``+define+RXB_PREFETCH_DEPTH=N`` and no edit.

2 Channels and storage
======================

2.1 Channels
------------

The pass count of a cell selects its virtual channel: pass 0 is channel 0
(first pass), pass 1 is channel 1 (second pass) and pass 2 is channel 2
(final-pass escape). Pass 3 is illegal. A cell keeps its channel from
intake to delivery. A final-pass packet is never sent back into the block,
so channel 2 waits only on the ingress pipes, and the chain of dependencies
from channel 0 to 1 to 2 has no cycle. Channel 2 therefore always drains,
and channels 0 and 1 drain behind it.

2.2 Slots and regions
---------------------

Each cell buffer holds 512 cell slots in two single-port banks of 256 words
of 128 bits. Slot s lies in bank s[0] at row s[8:1], so consecutive slots
alternate between the banks. Each channel owns a contiguous circular region
of slots, and a packet occupies consecutive slots of its channel's region.
The banks hold data alone. Start, end, destination and pass are rebuilt
from the packet's descriptor when a cell is read back.

2.3 Region and descriptor sizes
-------------------------------

The default configuration and its legal ranges are listed below. The
register fields and the order of writes are given in the interface
datasheet, section 10.2.

=================== ============== ================================ ===========================
Quantity            Default        Legal                            Set by
=================== ============== ================================ ===========================
Region size         192, 192, 128  even, at least 16, sum at most   bank alternation, escape
                                   512                              channel, bank depth
Descriptor entries  24, 24, 16     at least 2, sum at most 64       descriptor memory depth
Credit limit        16, 16, 16     1 to 16                          ingress buffer of 16 cells
=================== ============== ================================ ===========================

The defaults fill both stores (192 + 192 + 128 = 512 slots and
24 + 24 + 16 = 64 entries). Every packet on channel 2 has passed through
channels 0 and 1 before, so the escape channel carries the least traffic
and gets a quarter of the slots, and channels 0 and 1 share the rest
equally. Regions and descriptor shares are in the same 3:3:2 proportion, so
every channel has one entry for each 8 slots (192 / 24 = 128 / 16 = 8).
Packets of 8 cells or more fill a region before its entries run out, and
shorter packets are limited by the entries (24 x 4 = 96 cells of 4-cell
packets on channel 0). Every region is far larger than the intake's credit
loop, which the descriptor shares bound (section 3.1).

A region must be even because the regions lie one after another and wrap
on themselves. With even sizes every region starts on an even slot and ends
on an odd one, so the wrap from its last slot to its first keeps the bank
alternation. An odd size puts two consecutive cells of a channel into one
bank at the wrap and shifts the parity of every region above it, which
breaks the schedule of section 2.5.

Every accepted cell takes a slot, including a cell that bypasses the banks,
so the cells held in the buffer's own stages count against the region. A
channel can hold up to nine of them there at depth 4 (three staged, four in
the prefetch and one refill read landing). A region must hold at least 16
slots so that a channel, the escape channel above all, keeps room beyond
those stages and still takes cells while its prefetch is full. A region of
zero would give channel 2 no credit at all. Channel 2 would then stop taking
cells, and channels 0 and 1 would wait on it.

Two descriptor entries per channel are the least with which one packet can
leave while the next one is stored behind it. The sums are the sizes of the
two memories.

2.4 Descriptor memory
---------------------

The descriptor memory (one fakeram7_64x28 per pipe) holds the sideband of
each stored packet. Its word is listed below.

=============== ===== ==========================================
Field           Bits  Contents
=============== ===== ==========================================
head            9     first slot of the packet
length          10    cells minus one, up to 1,024 cells
destination     2     delivery pipe
channel         2     0, 1 or 2, equal to the pass count
empty           4     empty bytes of the end cell
error           1     the packet was cut
=============== ===== ==========================================

The fields fill the 28 bits. A descriptor is written once, at the
packet's end cell, through an eight-entry write queue in flip-flops. The
packet that is still arriving on a channel is described by that channel's
open-packet register, so its first cells can leave before its end cell
arrives.

The memory has one port, which serves both descriptor writes from the
queue and refill reads for packets that leave through the banks. Refill
reads go first while the queue holds four entries or fewer. While it holds
more than four, the write goes first. One descriptor enters the queue for
each packet that closes, and two in the cycle in which a one-cell packet
cuts the open packet of its channel. Such a cycle needs an earlier cycle
that opened the cut packet without a descriptor, so a run of
two-descriptor cycles takes each channel at most once. From four entries,
with a refill read holding the port, the worst case is therefore::

    4 + 2 = 6, then 6 + 2 - 1 = 7 and 7 + 2 - 1 = 8 on the other two channels

after which each further cycle adds at most one descriptor and removes one.
The queue never holds more than its eight entries, with no entry to spare.

The intake also returns no credit while the queue holds more than four
entries (interface datasheet, section 4). Once the cells already credited
have arrived, the queue drains and the refill reads take the port again.
Refill reads can therefore be held off only for as long as the egress pipe
holds credits.

2.5 Bank schedule
-----------------

A single-port bank performs one access per cycle, so a write and a read can
proceed together only in different banks. Cells to be written first enter
a four-entry write staging buffer. In each cycle the refill read takes the
bank of the slot that it reads, and the staging buffer writes the oldest
entry of each bank that the read leaves free, two entries in a cycle
without a read. A refill of a slot that is still staged is served from the
staging buffer, and that entry then leaves without a bank write.

The cells of one channel use consecutive slots, so both the writes and the
refill reads of one channel alternate between the banks. A staged entry
waits only in a cycle in which the read takes its bank, and then waits for
at most the next read of that channel, which takes the other bank. With one
cell arriving and one refill read a cycle, at most three entries are held at
the start of a cycle::

    3 held + 1 arriving = 4 entries

The fourth entry takes the arriving cell, because an entry that leaves is
not reused before the next edge, so that a refill served from it can still
read its data. With three entries held and a cell arriving, a refill read
that would leave no entry to write waits for one cycle. That costs the
cycle's read but never a cell, and it can happen only when the refill reads
interleave all three channels while cells of all three arrive. A backlog
that drains on one channel while the intake writes all three, which
includes case 1 of the design review, never waits.

2.6 Head prefetch and bypass
----------------------------

The head prefetch keeps the first ``PREFETCH_DEPTH`` cells of each channel
in flip-flops, with their sideband. The crossbar reads the prefetch alone,
and the allocator reads it together with the refill landing in the cycle. A
cell goes straight from the intake into the prefetch, past the banks, only
when its channel has nothing staged, nothing in the banks and no refill
read on its way, and the prefetch has a free entry. Otherwise it could
overtake a cell that arrived before it.

A prefetch entry freed by a pop is refilled from the banks after the refill
lag. If the refill decision is registered, the lag is two cycles (decision,
then bank read), and if it uses the same cycle's pop it is one. The
allocator decides each move a cycle ahead, on the prefetch as it will stand
after the next edge. The pop under way removes entry 0, and a refill landing
in the cycle counts as the entry behind the last one that stays. Both views
are formed from registers and the pop selects one. One pop a cycle then
needs one cell in the prefetch and one landing at every edge, and the depth
must exceed the lag::

    depth >= lag + 1, so depth 3 and 4 can register the decision and depth 2
    must use the same cycle's pop.

A view without the landing would need one entry more than this rule gives.

3 Flow control
==============

3.1 Intake credits
------------------

The egress pipe holds credits for each channel, which the intake returns as
described in the interface datasheet, section 4. The credits that the egress
pipe holds, together with the cells still on their way, never exceed the
smaller of the channel's free slots and its free descriptor entries. A stream
of one-cell packets therefore cannot overrun the descriptor memory. After a
reset the egress pipe holds no credit, and the intake returns the smaller of
the region size and the descriptor share of each channel (24, 24 and 16 by
default) once the quiet period of section 6.3 has passed.

For one cell a cycle into a pipe, the egress pipe must hold at least as many
credits as the length of its own loop. A credit leaves the intake's credit
register on one edge and its cell is captured by the intake register E
cycles later, so at one cell a cycle E + 1 credits are outstanding. The free
descriptor entries bound them. Without contention each cell stays at most 8
cycles, so a 4-cell packet holds its entry for less than its own arrival
plus that stay, 3 + 8 = 11 cycles, and at most 11 / 4 rounded up = 3 entries
of a channel are in use at once::

    channel 2:      E + 1 <= 16 - 3 = 13, so E <= 12 cycles
    channels 0, 1:  E + 1 <= 24 - 3 = 21, so E <= 20 cycles

The free slots allow far more, at least 128 - 9 = 119 on channel 2 with nine
cells of the channel held. An egress pipe that sends within 10 cycles of a
credit, as the ingress pipes return theirs, keeps every channel at one cell
a cycle, with 2 cycles to spare on channel 2.

3.2 Delivery credits
--------------------

Each delivery port keeps a credit counter per channel, loaded with the
credit limit (default 16) when its domain leaves reset (interface datasheet,
section 5). The loop of one credit runs from the edge that drives a cell on
the delivery pins, through the ingress pipe, which returns the pulse to the
credit register within 10 cycles, to the edge that drives the next cell
using that credit. The credit path of section 5 takes at most 5 edges
(4 cycles) and uses 3 (2 cycles)::

    loop <= 10 + 4 = 14 cycles at the bound of 5 edges
    loop <= 10 + 2 = 12 cycles with the 3 edges of section 5

A limit of 16 therefore sustains one cell a cycle on one channel, with two
credits to spare even at the bound. A limit L below 14 gives at least
L / 14 cells a cycle on that channel.

4 Allocation and crossbar
=========================

Each output has its own arbiter on the output's clock. Packets are granted
per output and channel. An output holds at most one open packet in each
channel, and an input has at most one packet open in each channel. A new
packet on an output's channel is granted round robin among the inputs whose
channel head is a start cell for that output, and only while the output
holds a credit of that channel.

Cells then move one at a time. In each cycle an output takes one cell from
its open packets that have a cell and a credit, and each input sends at most
one cell. Every candidate move is ranked once, and its input and its output
rank it the same way, so that both decide in parallel. The moves from one
input to one output form a group, which ranks at the rank of its highest
channel, and within the group the cell that arrived first at the intake
ranks first. Between groups, channel 2 ranks first, then the channel that
the output favours (the favour alternates between channels 0 and 1), then
channel 1 before channel 0. No two groups at one input or one output share
a rank, so the ranks form one order over all moves and the highest
candidate always goes. A cell of channel 0 or 1 therefore goes ahead of
channel 2 only when it arrived earlier and moves in that cycle. A packet
that runs out of credits stalls without holding anything else, so channel 2
never waits on a stalled packet of channel 0 or 1. The user-visible order
rules are those of the interface datasheet, section 6.

Each cell buffer keeps the arrival order in a window of eight entries, which
lists the channels of its newest cells, oldest first. A cell is entered when
it is accepted, and its entry is removed when the cell leaves the prefetch,
with the entries behind it moving up. An arrival at a full window pushes the
first entry out, and that cell counts as old from then on, in a count per
channel. Every old cell arrived before every listed one, and the old cells
of a channel are its oldest, so a pop takes an old cell while its channel
has one, and a cell's rank in the window is its rank from the head less its
channel's old cells. An old cell ranks before a listed one, and of two old
cells the higher channel goes first. A cell becomes old only when eight
later cells of its pipe are held at once, which takes eight cycles at one
arrival a cycle. Cells held for another output or on a channel without
credits therefore leave the window to the cells that move, and below the
latency bound of section 5 every compared cell is listed and the order is
exact.

For each pair of channels the order of their heads is registered for three
cases of the next cycle (no pop of either, a pop of the lower channel, a pop
of the higher channel), and the allocator's pop register selects one. These
bits are formed from the window as it stands before the cycle's pop and
arrival, which act only in the last gates, so that the order path starts at
the window's registers. The window, the three counts of old cells and the
nine order bits are 55 flip-flops per pipe.

For packets of four cells or more the arbiter grants the next packet while
the current end cell is still in the prefetch, so back-to-back packets leave
without a gap. The crossbar register of each output drives the delivery
pins directly. Crossbar paths from a pipe on one core clock to an output on
the other are ordinary timed paths between synchronous clocks (section 6.1).

5 Latency budget
================

The two latency bounds of the specification are planned below, counted in
rising edges of the pipe's clock with the capture edge as edge 1. The
interface datasheet counts the cycles between the capture edge and the
driving edge, which is one fewer. This table is the one place where the
stage list is kept.

===== =============================== =============================== ===============================
Edge  Cell, bypass                    Cell, through the banks         Credit
===== =============================== =============================== ===============================
1     intake register captures pins   intake register captures pins   credit register captures pin
2     channel decode, bypass write    channel decode, write into the  move and pop registered, with
      into the prefetch               staging buffer                  the pulse counted as a credit
3     move and pop registered         staging buffer writes the bank  crossbar register loads the
                                                                      cell and drives the pins
4     crossbar register loads the     refill read, bank captures the  spare
      cell and drives the pins        address
5                                     read data enters the prefetch,  spare
                                      move and pop registered
6                                     crossbar register loads the
                                      cell and drives the pins
7                                     spare
8                                     spare
===== =============================== =============================== ===============================

The cell bound is 8 edges and the credit bound 5. The bank path uses 6 and
keeps two edges in hand, and a refill served from the staging buffer skips
the bank write. The allocator's move register holds the grant of a new
packet or the selection of the next cell of an open one, and the pop that
removes the cell from the prefetch at the same edge as the crossbar loads
it. A cell read from a bank is moved at the edge at which it enters the
prefetch, since the allocator counts the landing read (section 2.6). A
credit pulse in the credit register counts toward the move decided in that
cycle, in parallel with the counter update, so the credit path uses 3
edges. The ingress buffers fix the credit latency and the pass budget the
cell latency, so the spare edges are the only room for a further register
stage on either path.

6 Clocks, resets and modes
==========================

6.1 Clocks
----------

The clocks are listed below.

============== ========= ================================ ====================================
Clock          Period    Source                           Domain
============== ========= ================================ ====================================
``clk_n``      941 ps    north spine, pin on north edge   pipes 0 and 1, outputs 0 and 1
``clk_s``      941 ps    south spine, pin on south edge   pipes 2 and 3, outputs 2 and 3
``clk_apb``    10 ns     pin on west edge                 register file
``scan_clk``   10 ns     pin on west edge                 every register in shift
============== ========= ================================ ====================================

``clk_n`` and ``clk_s`` come from one PLL and reach their pins within 30 ps
of each other, so every path between them is timed as a synchronous path.
``clk_apb`` is asynchronous to both. An ``rxb_clock_mux`` at each of the
three functional roots selects ``scan_clk`` while ``scan_mode`` is high.

The timing margins are listed below. Paths between ``clk_n`` and ``clk_s``
add the 30 ps pin offset to both uncertainties.

============================= ========= ========= ======================
Paths                         Setup     Hold      Derivation
============================= ========= ========= ======================
within one clock              28 ps     8 ps      specification
between ``clk_n``, ``clk_s``  58 ps     38 ps     28 + 30, 8 + 30
============================= ========= ========= ======================

Configuration crosses from ``clk_apb`` as held values qualified by a
synchronised update flag, and occupancy samples cross back by a request and
acknowledge handshake. Both kinds are bounded to one core period in the
constraints, which keeps each held word within one sampling edge of its
flag.

6.2 Modes
---------

The two modes are listed below.

=========== =============== ============ =========================================
Mode        ``scan_mode``   ``scan_en``  Clocks
=========== =============== ============ =========================================
``func``    0               0            ``clk_n``, ``clk_s``, ``clk_apb``
``shift``   1               free         ``scan_clk`` alone
=========== =============== ============ =========================================

In ``shift``, ``scan_en`` is left free and timed at 4.0 ns against
``scan_clk``. Both shift and capture paths behind the clock gates are then
timed and repaired for hold, and no enable keeps one value in every mode.

6.3 Resets
----------

Each domain has its own asynchronous reset pin (``rst_north_n``,
``rst_south_n``, ``rst_apb_n``) and its own ``rxb_reset_sync``. The
synchroniser has two flip-flops that the reset pin sets asynchronously,
followed by two plain flip-flops. Assertion and release of the domain's reset therefore
both reach the domain on its own clock edges, as timed paths. Every register
of the domain uses only that registered reset (synchronous, active high,
``rst`` inside the units). Where a core domain needs the other core domain's
reset, for example to close a packet whose source has entered reset, it
reads a copy of that reset on its own clock. The allocator keeps one such
copy of each domain's reset for every pipe, loaded from the synchroniser's
third flip-flop, so the copy equals the domain's reset in every cycle and
the domain's last flip-flop does not drive logic across the block. Because
``clk_n`` and ``clk_s`` are synchronous, these are ordinary timed paths and
not crossings.

The register file raises its busy flag at the first ``clk_apb`` edge after
``rst_apb_n`` falls, from the synchroniser's second capture flip-flop, and
lowers it one cycle after its reset has loaded the defaults. Its words
change no earlier than the third edge after the pin falls, so a core
domain, which sees busy within three of its own edges, never copies a word
while it changes. Each core synchroniser takes its domain's synchronised
busy as a hold input. While the domain is in reset and busy is high, two
flip-flops after the four stages extend the reset, so the domain leaves
reset two cycles after the first edge at which it copies the registers
with busy low, and its reset one cycle ahead stays exact. The copy
therefore always holds register values, at power-up and whatever the
order of the resets.

A core reset also resets the egress and ingress pipes on its side and
lasts at least 16 cycles, so no credit pulse is still on its way when it
ends. After the domain's internal reset ends, its intake returns no credit
and its delivery ports send no cell for 16 cycles
(``rxb_pkg::QUIET_CYCLES``). Neighbouring pipes whose own release comes a
few cycles later then miss nothing. What a reset of each domain alone does
to traffic is given in the interface datasheet, section 8.

While ``scan_mode`` is high the synchronised resets are held inactive.

7 Port budgets
==============

The ports are listed in the interface datasheet, section 2. Their budgets
count from the mean clock arrival at the registers, as sign-off measures
them. The chip's tree drives the block's clock pins early by the block's
own insertion delay, so the block's registers and the neighbours' registers
are clocked together. Every input is driven by BUFx4_ASAP7_75t_R and every
output carries 5 fF.

The budgets and the time left inside the block (period less the outside
delay and the setup uncertainty) are listed below.

================ ============ ============== ============== ===================
Interface        Clock        Outside, max   Outside, min   Left inside
================ ============ ============== ============== ===================
Cell in          pipe's       380 ps         60 ps          941 - 380 - 28 = 533 ps
Credit in        pipe's       500 ps         60 ps          941 - 500 - 28 = 413 ps
Cell out         pipe's       425 ps         -40 ps         941 - 425 - 28 = 488 ps
Credit out       pipe's       470 ps         0 ps           941 - 470 - 28 = 443 ps
APB              ``clk_apb``  4.0 ns         0 ns           10 - 4 - 0.028 = 5.97 ns
Every port       ``scan_clk`` 4.0 ns         0 ns           in ``shift`` only
================ ============ ============== ============== ===================

The cell outputs carry a hold requirement of 40 ps at the receiver, so the
path from the crossbar register to the pin must take at least
40 + 8 = 48 ps at the fast corner. ``scan_mode`` is static and has no budget.

8 Floorplan
===========

8.1 Outline and utilisation
---------------------------

The block fills the channel between pipes 0 and 1 on the north and pipes 2
and 3 on the south. Those pipes are reused from the previous generation, so
the outline is about 4:1 with its long side east-west. The core area is set
so that the synthesised netlist, with every flip-flop counted as its scan
twin, and the macros fill 53% of it. The height is a multiple of 2.16 um
(eight rows of 0.27 um, on the 0.048 um M4 track grid of the macro pins)
and at least 84 + 2 + 6 = 92 um, because a bank, its halo and a descriptor
memory stack in one column. The width follows from the area, and the die
adds a margin of 2.16 um on every side. The outline is frozen at RTL freeze.
Since then the die of 413.424 x 108.000 um and the core of 409.104 x
103.680 um are constants of the flow (``DIE_AREA`` and ``CORE_AREA``),
since chip integration holds them, and the floorplan check fails on any
other outline. The sizing step only reports the utilisation that the
netlist gives in that core.

The estimate of the plan and the figures of the first synthesis (``make
synth``, flow variant ``base``, ``PREFETCH_DEPTH`` = 3) are listed below.
The synthesised figures are Yosys's cell statistics and the flow's
floorplan sizing report.

=============================== ======================= ========================== ===============================
Item                            Estimate                First synthesis            Derivation
=============================== ======================= ========================== ===============================
Standard cells                  32,000 to 36,000        74,339
Flip-flops to scan                                      14,217
Standard-cell area              6,200 um2               9,930 um2
Scan flip-flop increase                                 1,036 um2                  each flip-flop as its SDFH twin
Banks, 8 x fakeram_256x128      11,236 um2              11,236 um2                 8 x 16.72 x 84
Descriptor memories, 4 x 64x28  351 um2                 351 um2                    4 x 14.63 x 6
Core area at 53%                33,570 um2              42,554 um2                 (9,930 + 1,036 + 11,587) / 0.53
Core outline                    366 x 92 um             410.832 x 103.680 um       height sqrt(42,554 / 4) = 103.1,
                                                                                   rounded up to 48 x 2.16
Utilisation of the outline      53%                     52.9%                      22,553 / 42,595
Die outline                                             415.152 x 108.000 um       core + 2 x 2.16
=============================== ======================= ========================== ===============================

The synthesised netlist is about twice the estimate in cells and 1.6 times
in area, so the core is 27% larger than planned (42,595 / 33,570) and its
aspect ratio is 3.96. The macro areas are those of the LEF outlines. With
the tap cells in, the floorplan report of the same run gives a utilisation
of 53.4%.

8.2 Macros
----------

ASAP7 is a FinFET process, whose transistors may not be turned, so the
macros stand upright: orientation R0, R180, MX or MY, never turned by 90
degrees. A bank (fakeram_256x128) is 16.72 um wide and 84 um tall, and a
descriptor memory (fakeram7_64x28) 14.63 um wide and 6 um tall. Both have
every signal pin on their west edge on M4, which reaches them directly.

Each pipe's two banks stand on either side of a channel 24 um wide that
holds the pipe's buffer logic, with their pin edges facing it. Bank 0 is
mirrored (MY) so that its pins face east, and bank 1 stays in R0 with its
pins to the west. The banks of pipes 0 and 1 hang from the north edge of
the core, and those of pipes 2 and 3 stand on the south edge. Each
descriptor memory lies under or over its pipe's bank 1, at the opposite
edge of the core, with its pins facing the same channel. The centres of the
pairs are listed below as fractions of the core width.

====== =========== ================
Pipe   Banks on    Pair centre
====== =========== ================
0      north       0.15
2      south       0.36
3      south       0.64
1      north       0.85
====== =========== ================

The north pipes take the outer pairs, so that the south pins over each half
have a pair of their own under them. The pipes of one half overlap in
height, and the logic between their pairs, and in the middle of the block,
joins the pipes to the crossbar. Every macro keeps a 2 um halo. A soft
blockage 5 um deep keeps the open ends of every channel between macros free
for buffers and for the routes that enter the channel on M2 to M4.

8.3 Pins
--------

A pipe's intake pins lie over its own bank pair, above the intake registers
and buffer logic in its channel. Its delivery pins lie between the pair and
the middle of the edge, next to the crossbar registers that drive them. For
pipes 2 and 3, whose pairs are the inner ones, that stretch is 21.5 um, and
placed at the far ends instead their delivery buses crossed their own banks
on M6. The pins of each group alternate between their two layers. The pin
placement is listed below.

==================================================== =============== ============
Pins                                                 Edge            Layers
==================================================== =============== ============
pipes 0 and 1, each over its own half                north           M5, M7
pipes 2 and 3, each over its own half                south           M5, M7
``clk_n``, ``rst_north_n``, at the middle            north           M7, M5
``clk_s``, ``rst_south_n``, at the middle            south           M7, M5
APB, in the north part                               west            M4, M6
``scan_clk``, ``clk_apb``, ``rst_apb_n``             west            M6, M4
scan, in the south part                              west            M4, M6
supplies                                             top             M9
==================================================== =============== ============

Each pipe has 142 intake pins (139 cell inputs and 3 credit outputs) over a
pair of 2 x 16.72 + 24 = 57.4 um, one pin per 0.40 um on two layers with
pitches of 0.048 and 0.064 um, and 141 delivery pins between the pair and
the middle, one pin per 0.15 um for pipes 2 and 3 and 0.76 um for pipes 0
and 1.

8.4 Power grid and routing layers
---------------------------------

Signals use M1 to M7, and the router starts at M2. The macros block M1 to
M4 only, so the crossbar and pin buses cross them on M5 to M7, with the
east-west runs on M6. The power grid is listed below.

========= ========== ========== ====================================
Layer     Width      Pitch      Use
========= ========== ========== ====================================
M1, M2    0.018 um   0.54 um    rails along the rows
M5        0.12 um    5.4 um     straps, with vias on the macros' M4
                                supply stripes
M6        0.288 um   10.8 um    straps
M7        0.544 um   10.8 um    straps
M8        1.6 um     23.04 um   mesh, power alone
M9        1.6 um     30.24 um   mesh and block supply pins
========= ========== ========== ====================================

The macros' supply pins are M4 stripes that run east-west across an
upright macro, so the M5 straps cross every one of them. To carry the
dense current of the descriptor memories, six more M5 straps, two more M6
and two more M7 straps of each net cross each descriptor memory. They have
the widths of the table and run the full height or width of the core.

The grid is sized for a static drop of at most 3% per rail (21 mV at
0.70 V), with 5 mW for each bank and 1 mW for each descriptor memory,
8 x 5 + 4 x 1 = 44 mW of macros (estimates). The 3% is the block's own
share of the chip's drop (integration notes, section 7).

9 Clock trees, hold and test
============================

9.1 Clock trees
---------------

Each core tree starts at its ``rxb_clock_mux`` next to its pin. The tree
budgets are listed below.

=========================== =============== ===============
Figure                      Plan            Limit
=========================== =============== ===============
Insertion delay at SS       250 to 300 ps   350 ps
Skew in each tree           60 ps           80 ps
Median latencies, n and s   within 25 ps    within 25 ps
=========================== =============== ===============

The two trees are built alike so that their median sink latencies match.
Each core root drives a spine each way along the middle of the core, with
a strong SLVT repeater every 45 um, and each spine drives a cell buffer
for every column and half of the core that holds its registers. The
columns end at the middles of the eight banks, so that a column holds
the registers of one channel between banks and of the strips beside it,
and no tree net below the spines crosses a bank, where M6 is the only
east-west layer and the signals that cross the central banks fill it.
The cell buffer drives a tap for the cell's ungated registers and a
buffer for each group of its clock gates within 15 um, and a gate whose
registers spread over more than 40 um, or over two columns, is copied
for each group of them.
The tree builder builds only the leaf level below each tap and each gate.
Delay buffers then bring every branch and every cell up to, but not
past, the latest median of either tree, which also matches the two
trees. Every clock net is routed on M5 to M7 with the default rule,
since a double-spacing rule sent the spines round the banks in the
global route. The figures of the trials are in runs clock_trials_2,
backend_6 and backend_14.
The bank clock pins hang on the register tree, not on a separate macro tree,
and are clocked no later than the registers that launch into them. The
prefetch entries, the write staging buffer and the crossbar registers are
clock gated by ``rxb_clock_gate``, whose test enable is ``scan_en``.

9.2 Hold budget
---------------

Hold-repair buffers must stay within 9% of the standard-cell area in the
routed netlist. That was about 558 um2 of the plan's estimate
(0.09 x 6,200), and is about 990 um2 of the first synthesis with its scan
flip-flops (0.09 x 10,966), before placement adds its buffers. Repair is
expected in three places:

* The crossbar paths between the north and south halves, launched and
  captured by different trees. They need 38 ps of hold uncertainty plus up
  to 25 ps of mismatch between the trees, 63 ps beyond the flip-flop's own
  hold time, which a short path between the halves does not have at FF.
* The bank address and data pins, whose typical-only view asks for 50 ps of
  hold.
* The scan chains, whose links run the long axis between neighbouring flops
  with next to no logic.

The HB delay cells are kept out of synthesis and used for hold repair
alone, so that the repair takes the smallest cells for its delay. Hold buffers are reported by class (crossing, macro,
scan, I/O) at each corner from the first run with a clock tree. Every
standard cell counts toward the SLVT limit of 32%.

9.3 Scan
--------

After the floorplan every rising-edge flip-flop is replaced by an SDFH scan
flip-flop of the same drive and threshold voltage. Registers therefore use
synchronous resets, because no ASAP7 scan flip-flop has an asynchronous one.
Only the reset synchronisers keep asynchronous resets, and they keep their
plain flip-flops and stay off the chains.

Sixteen chains, balanced within 10%, are stitched by location once the
cells have a global placement. The clock domains are laid end to end and
cut into chains, so a chain crosses from one domain to another only where a
cut does not fall on a domain boundary, and there through a lockup latch.
Of the possible cuts the one with the fewest lockup latches is taken. Each
chain is walked as a hairpin, east and then back west, so that it starts
and ends on the west edge. The first stage of a synchroniser stays next to
its second stage, so it never ends a chain or feeds a lockup latch.

The chains of the first placement (flow variant ``base``, scan chain report
after global placement) are summarised below.

=============================== ==========================================
Figure                          Value
=============================== ==========================================
Scan flip-flops                 14,217 (6,503 ``clk_n``, 6,503 ``clk_s``,
                                1,211 ``clk_apb``)
Chain length                    857 to 929, ratio 1.084 (limit 1.10)
Lockup latches                  1, from ``clk_apb`` to ``clk_s``
Synchroniser pairs kept         12
=============================== ==========================================

10 Size
=======

The logic was estimated at 32,000 to 36,000 synthesised cells with
``PREFETCH_DEPTH`` = 3, and at 42,000 to 50,000 placed instances once scan,
repair, clock and hold buffers are in. The first synthesis sets
``PREFETCH_DEPTH`` within 2 to 4 to come nearest 48,000 placed instances.
At depth 3 it gave 74,339 standard cells (section 8.1), so by that rule
depth 2 comes nearest. Throughput must hold at every depth in the range,
including depth 2, where the refill decision uses the same cycle's pop
(section 2.6).

11 RTL freeze
=============

The RTL was frozen at commit 9da6bed. The changes since are given below.
The first two are for placed timing, both in the descriptor queue. Run
placement_4 read -50.2 ps at SS before repair against about -47 ps, on the
path from the refill-in-flight flag through the late refill choice into
the queue's count. In commit 84225e2 the queue takes its push flags for
both outcomes of that choice, with the choice itself, and forms count and
tail for each outcome, so that the choice drives only their last AND-OR;
the netlist it synthesises is the one placed twice in run placement_5. In
commit e30aaf5 the pick and both outcomes of count and tail are kept as
nets (a synthesis attribute, with no change of function): synthesis had
merged the last AND-OR into the outcome logic and left eight gates behind
the choice, and one placement of that netlist read -83.8 ps on the cone
(run backend_3).

The third change is for the four-state run of the netlist. The cell
buffer loaded each channel's open-packet count on the accept flag of the
channel and the start bit of the cell, which the intake registers once
for all channels. Synthesis merged that load with the hold and the
increment of the count, so that the next value of a bit became a signal
ANDed with its own inverse. Such a bit stays unknown in four-state
simulation after power-up, although the hardware loads it at the first
start cell, and in the final netlist of run backend_2 it made
``in2_credit`` unknown in 611 of 4,091 samples. The intake now hands its
registered start flag of each channel to the cell buffer, which loads
the count and takes a descriptor entry on that flag. The flag equals the
accept flag and the start bit in every cycle, since the intake takes a
cell as a later cell of a packet only when its start bit is low.

Three changes keep the reset rules of the interface datasheet, section 8.
No move or grant is decided for an output in the cycle before its reset,
since the move register would be cleared with the cell already taken
from its source. An owner that owes a closing cell makes its source
discard nothing when its output resets, and a discard never drops a
start cell and ends at one. The register file's busy and the hold of each
core synchroniser (section 6.3) keep a core domain from starting on a
copy that is not a register value.

Two further changes are for throughput and latency at every prefetch
depth. The allocator counts the refill landing in its view of the prefetch
(section 2.6), and the moves from one input to one output follow the
arrival order that the cell buffer keeps (section 4).

The outline, set by 53% utilisation in run placement_4, is a die of
413.424 x 108.000 um and a core of 409.104 x 103.680 um, with 72,509
placed standard cells. At commits 9da6bed, 84225e2 and e30aaf5, and with
the third change, the bench reaches 100% of the RTL's lines and branches,
and the mutant draws of sign-off were caught (30 of 30 over all modules, 18
of 20 in control logic). The draw of the CI run on commit e226635
leaves one survivor over all modules (29 of 30): the top prefetch entry's
term ``load && valid_reg[k]``, which is never true, since a full prefetch
queue is never loaded (counters in all twelve bench runs, and a
k-induction proof at depths 2 to 4 in a scratch copy that is not one of
the project's checks). A later change to ``rtl/`` needs a reason from a
report, a review or a failing test, given in its commit message.
