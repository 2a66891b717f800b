.. ----------------------------------------------------------------------
.. interface.rst
.. Ports, protocols and registers of rxb
.. ----------------------------------------------------------------------

=================================
Euphrates-RXB interface datasheet
=================================

1 Function
==========

``rxb`` takes cells that leave the egress of one of four pipelines and
returns them to the ingress of the pipeline that each packet names. Pipe P
(0 to 3) sends cells into intake port ``inP`` and receives cells from
delivery port ``outP``. A cell is 128 bits of data with sideband. Packets
are sequences of cells from a start cell to an end cell, and a cell of one
packet never overtakes another cell of the same packet.

Each cell carries a pass count. Pass 0, 1 and 2 select virtual channel 0
(first pass), 1 (second pass) and 2 (final-pass escape). Flow control is by
credits, one credit per cell and per channel, in both directions.

All times in this document are counted in rising edges of the clock of the
port concerned. Pipes 0 and 1 use ``clk_n``, pipes 2 and 3 use ``clk_s``
(both 941 ps, from one PLL), and the register file uses ``clk_apb``.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ====== ======= ==================================================
Port           Dir    Width   Description
============== ====== ======= ==================================================
clk_n          in     1       Core clock of pipes 0 and 1, 1.0625 GHz
clk_s          in     1       Core clock of pipes 2 and 3, 1.0625 GHz
clk_apb        in     1       Register file clock, 100 MHz, asynchronous
scan_clk       in     1       Shift clock, 100 MHz
rst_north_n    in     1       Reset of the ``clk_n`` domain, active low
rst_south_n    in     1       Reset of the ``clk_s`` domain, active low
rst_apb_n      in     1       Reset of the ``clk_apb`` domain, active low
scan_mode      in     1       High in shift mode, static
scan_en        in     1       Scan enable, low in functional mode
scan_in        in     16      Scan chain inputs
scan_out       out    16      Scan chain outputs
============== ====== ======= ==================================================

2.2 Intake port P
-----------------

The intake port of pipe P has the ports below. The egress pipe drives the
inputs and receives the credits.

=================== ====== ======= =============================================
Port                Dir    Width   Description
=================== ====== ======= =============================================
inP_cell_valid      in     1       A cell is transferred in this cycle
inP_cell_start      in     1       First cell of a packet
inP_cell_end        in     1       Last cell of a packet
inP_cell_empty      in     4       Empty bytes of the end cell (0 to 15)
inP_cell_dest       in     2       Delivery pipe of the packet
inP_cell_pass       in     2       Pass count, selects the channel (3 is illegal)
inP_cell_data       in     128     Cell data
inP_credit          out    3       One credit for channel c while bit c is high
=================== ====== ======= =============================================

2.3 Delivery port Q
-------------------

The delivery port of pipe Q has the ports below. The ingress pipe receives
the cells and returns the credits.

=================== ====== ======= =============================================
Port                Dir    Width   Description
=================== ====== ======= =============================================
outQ_cell_valid     out    1       A cell is delivered in this cycle
outQ_cell_start     out    1       First cell of a packet
outQ_cell_end       out    1       Last cell of a packet
outQ_cell_error     out    1       The packet was cut (end cell only)
outQ_cell_empty     out    4       Empty bytes of the end cell, zero otherwise
outQ_cell_pass      out    2       Pass count of the packet, equal to its channel
outQ_cell_data      out    128     Cell data
outQ_credit         in     3       One credit for channel c while bit c is high
=================== ====== ======= =============================================

The delivery outputs hold their last values while ``outQ_cell_valid`` is low.

2.4 Register interface
----------------------

The APB4 slave has the ports below.

=============== ====== ======= =================================================
Port            Dir    Width   Description
=============== ====== ======= =================================================
apb_psel        in     1       Select
apb_penable     in     1       Access phase
apb_pwrite      in     1       Write
apb_paddr       in     12      Byte address, bits 1:0 ignored
apb_pwdata      in     32      Write data
apb_pstrb       in     4       Byte strobes of a write
apb_pprot       in     3       Protection, ignored
apb_prdata      out    32      Read data
apb_pready      out    1       Transfer completes in this cycle
apb_pslverr     out    1       Transfer error, valid with ``apb_pready``
apb_irq         out    1       Interrupt, level, active high
=============== ====== ======= =================================================

3 Cell transfer into an intake port
===================================

A cell is transferred on each rising edge at which ``inP_cell_valid`` is
high. There is no ready signal. The egress pipe must hold a credit of the
cell's channel for each cell it sends, and it spends that credit with the
cell. Every cell carries its own pass count, so the cells of packets of
different channels may interleave on one intake port. Within one channel,
the cells of a packet must be contiguous.

The fields are used as follows:

* ``start`` opens a packet on the cell's channel, and ``end`` closes it. A
  cell with both is a one-cell packet.
* ``dest`` and ``empty`` are taken from the start cell and the end cell of
  the packet. They are ignored on other cells.
* A packet holds at most 1,024 cells. The 1,024th cell of a longer packet is
  delivered with ``end`` and ``error`` set and ``empty`` zero, and the
  remaining cells up to the packet's end cell are dropped as cells without
  an open packet.

Cells that break these rules are handled as in section 9 and counted in the
register file.

4 Credit return of an intake port
=================================

Bit c of ``inP_credit`` is a pulse that gives the egress pipe one credit of
channel c. At most one credit per channel is returned per cycle, and the
three channels return independently.

Each channel owns a region of the pipe's 512 cell slots and a share of its
64 descriptor entries. A packet takes a descriptor entry at its start cell
and gives it back once the cell buffer has begun to deliver it (for a packet
whose cells go straight into the head prefetch, when its end cell arrives). The intake keeps the number of credits
that the egress pipe holds for a channel, counting those still on their way
as cells, at most the smaller of the channel's free slots and its free
descriptor entries. Credits held back are returned, one a cycle, as room
frees. No credit is returned while the descriptor write queue holds more than
four of its eight entries.

Seen at the pins, these rules bound the credits of channel c that the
egress pipe holds (received and not yet spent) as follows. They plus the
cells of channel c in the block (received and neither delivered nor dropped)
never exceed the region size, since a cell holds its slot until it leaves
the head prefetch. They plus the packets of channel c whose end cell has
been received and not yet delivered never exceed the descriptor share plus
``PREFETCH_DEPTH`` plus 3, since a packet gives its entry back before its
cells leave the prefetch, the crossbar register and the pins. No cell sent
within these rules is ever dropped as an overflow.

After its domain leaves reset the egress pipe holds no credit. Once the
quiet period of section 8 has passed, the intake returns credits one per
cycle and per channel until the egress pipe holds the smaller of the region
size and the descriptor share of each channel. With the default
configuration that is 24, 24 and 16 credits.

A cell that arrives when its channel has no free slot or no free descriptor
entry was sent without a credit. It is dropped and counted as an overflow.

5 Delivery of cells
===================

A delivery port sends at most one cell per cycle, with
``outQ_cell_valid`` high for that cycle. Each cell spends one credit of its
channel at the port.

Each delivery port keeps a credit counter per channel. The counter loads the
credit limit of its channel (register ``CREDIT_LIMIT``, default 16) when the
port's domain leaves reset, falls by one for each cell sent on the channel,
and rises by one for each cycle in which ``outQ_credit[c]`` is high. A port
never sends a cell on a channel whose counter is zero. The ingress pipe must
never return more credits than it has received cells, so the counter never
exceeds the limit.

Pulses on ``outQ_credit`` while the port's domain is in reset are ignored.
The domain leaves reset four or five edges after its reset pin rises
(section 8), and a pulse between the pin rising and that edge may or may not
count. An
ingress pipe therefore sends no credit before it has received a cell.

The outputs of a delivered cell are:

* ``start``, ``end`` and ``data`` as received.
* ``pass`` equal to the packet's channel.
* ``empty`` as received on the end cell, and zero on every other cell.
* ``error`` set only on the end cell of a cut packet (section 9).

6 Allocation and order
======================

Each delivery port grants packets per channel. A port has at most one open
packet in each channel, and an intake port has at most one packet open on the
delivery ports in each channel. A new packet on a port's channel is granted
round robin among the intake ports whose oldest waiting packet on that
channel names the port, and only while the port holds at least one credit of
that channel.

Once granted, the packet's cells move one at a time. In each cycle a port
takes one cell from its open packets that have a cell and a credit, and an
intake port sends at most one cell per cycle. Where the order rules below
leave the choice free, channel 2 goes first, and channels 0 and 1 alternate.
A packet that runs out of credits stalls without holding anything else, so
channel 2 never waits on a stalled packet of channel 0 or 1. Under contention a delivery port or an intake port
may stay idle for a cycle in which another choice of cells would have let it
send.

The order rules that a user can rely on are:

* The cells of one packet leave in order and without other cells of the same
  channel between them.
* The packets of one channel from one intake port to one delivery port leave
  in the order in which they arrived.
* Cells of different channels may interleave on a delivery port.
* Without contention, cells of different channels from one intake port to
  one delivery port whose channels both have a credit at the delivery port
  leave in the order in which they arrived, whatever the intake port holds
  for other ports or channels. The one exception is a pair of cells that
  have each waited while eight later cells of their intake port were held
  at once, of which the higher channel goes first. A cell that meets the
  latency bound of section 7 never waits that long.
* The order between packets of different intake ports, and otherwise between
  channels, is free apart from the priority of channel 2.

7 Latency and throughput
========================

Without contention, a cell takes at most 8 cycles from the edge at which it
is captured at the intake pins to the edge after which it is driven on the
delivery pins. Without contention means that no other intake port sends to
the same delivery port, whatever the lengths and channels of the packets.
A credit pulse captured at a delivery port, for a channel whose counter was
zero and whose next cell is waiting, is followed by that cell within 5
cycles.

With packets of four cells or more and without contention, every intake port
accepts and every delivery port sends one cell per cycle, 544 Gb/s in total
(four ports of 128 bits at 1.0625 GHz). This holds while each ingress pipe
returns each credit within 10 cycles of the cell that used it and the credit
limit is 16. Contention-free means that the packets from each intake port
name one delivery port, and no two intake ports name the same one.

Throughput is measured over a steady window. The window starts when every
delivery port has sent its first 64 cells and ends 2,000 cycles later. The
figure is 544 Gb/s times the number of cells delivered in the window divided
by four times the window's length in cycles.

8 Resets and modes
==================

Each domain has its own asynchronous reset input. Assertion and release
both pass through a synchroniser of four flip-flops, so the domain enters
reset within three edges after its pin falls and leaves it four or five edges
after its pin rises, depending on where in the cycle the pin rises. A core
domain leaves reset later while the register file is in reset or applies a
configuration write (section 10.2). A core reset is shared with the egress and ingress pipes
on its side and must last at least 16 cycles.

After a core domain leaves reset, its intake ports return no credit and its
delivery ports send no cell for 16 cycles. No credit and no cell therefore
leaves the block earlier than 16 cycles after the reset pin rises, and the
pipes on that side must be ready to take them by then. An intake port ignores
``inP_cell_valid`` while its domain is in reset.

A reset of one domain alone has the effects below.

=============== ===============================================================
Reset           Effect
=============== ===============================================================
rst_north_n     Pipes 0 and 1 lose every cell held in the block and every
                packet in progress. A packet from pipe 0 or 1 that is open on
                delivery port 2 or 3, with at least one cell sent, is closed
                by one extra cell with ``end`` and ``error`` set, sent on that
                port after a credit. Until that cell has been sent, or port 2
                or 3 has been reset, the channel of pipe 0 or 1 takes no new
                grant. A packet from pipe 2 or 3 that is open on delivery
                port 0 or 1, with at least one cell sent, is discarded at its
                source up to its end cell, and its slots are freed. The
                intake still applies section 9 to its cells and counts them,
                and a start cell that cuts it adds no closing cell. Packets of
                pipes 2 and 3 that have not started wait. Delivery ports 0
                and 1 reload their credit counters from the credit limits.
rst_south_n     The same, with north and south exchanged.
rst_apb_n       Registers return to their defaults, probes and the interrupt
                clear, and an access waits with ``apb_pready`` low until the
                domain has left reset. Traffic continues, and the core domains
                keep their running configuration.
=============== ===============================================================

The closing cell of a cut packet carries ``start`` low, ``end`` and
``error`` high, ``empty`` zero, ``data`` zero and the packet's ``pass``.

In shift mode (``scan_mode`` high) ``scan_clk`` clocks every register, the
synchronised resets are held inactive, and the scan chains shift while
``scan_en`` is high.

9 Error handling
================

The intake handles the cases below and counts each in the register file.

====================================== =========================================
Case                                   Outcome
====================================== =========================================
Cell without an open packet on its     Dropped; counted as ORPHAN. Its credit
channel (not a start cell)             returns, since no slot was used.
Start cell on a channel whose packet   The open packet is closed as cut: its
is open                                delivery port sends, after the cells
                                       already received of it, one extra cell
                                       with ``end`` and ``error`` set. The new
                                       packet then proceeds. Counted as CUT.
Packet longer than 1,024 cells         The 1,024th cell leaves with ``end`` and
                                       ``error`` set and is counted as CUT; the
                                       rest are dropped as ORPHAN.
Start cell with pass 3                 The whole packet is dropped, up to its
                                       end cell. Counted once as ILLEGAL.
Cell with no free slot or descriptor   Dropped; counted as OVERFLOW.
entry in its channel
Start cell with no room, on a channel  The open packet is closed as cut
whose packet is open                   (counted as CUT), then the start cell
                                       is dropped and counted as OVERFLOW.
====================================== =========================================

10 Register file
================

10.1 Access
-----------

Registers are 32 bits wide at word addresses. Every transfer has at least
one wait state: ``apb_pready`` rises in the second cycle of the access phase
at the earliest. A legal write to a configuration register waits further,
until both core domains have seen the write's update flag rise and fall,
which takes about seven ``clk_apb`` cycles and never more than 16. A read of
an event counter right after the register file leaves reset waits until the
first copy from the core domains has arrived. A probe sample read before the
probe's first sample returns zero with bit 31 clear. While
the register file is in reset no transfer completes (section 8). Writes honour ``apb_pstrb`` byte by byte, and the resulting
word is then checked. ``apb_pslverr`` is set, and nothing changes, for a
write of an illegal value, a write to a read-only register and any access to
an address not listed below. Reads of unlisted addresses return zero.
Bits outside a register's fields read as zero. A configuration write that
sets one is illegal, and the other registers ignore them.

10.2 Register map
-----------------

The registers are listed below. Q is 3 x pipe + channel, from 0 to 11.

============= =================== ==== ======== ================================
Offset        Name                Type Reset    Contents
============= =================== ==== ======== ================================
0x000         ID                  RO   fixed    Identifier, 0x5258_4201
0x010         REGION_SIZE0        RW   192      Slots of channel 0 per pipe
0x014         REGION_SIZE1        RW   192      Slots of channel 1 per pipe
0x018         REGION_SIZE2        RW   128      Slots of channel 2 per pipe
0x020         DESC_ENTRIES0       RW   24       Descriptor entries of channel 0
0x024         DESC_ENTRIES1       RW   24       Descriptor entries of channel 1
0x028         DESC_ENTRIES2       RW   16       Descriptor entries of channel 2
0x030         CREDIT_LIMIT0       RW   16       Credit limit of channel 0
0x034         CREDIT_LIMIT1       RW   16       Credit limit of channel 1
0x038         CREDIT_LIMIT2       RW   16       Credit limit of channel 2
0x040         IRQ_STATUS          W1C  0        Bit Q: probe Q matched
0x044         IRQ_ENABLE          RW   0        Bit Q: probe Q raises ``apb_irq``
0x080+0x10P   ORPHAN_COUNT        RO   0        Pipe P, cells without a packet
0x084+0x10P   CUT_COUNT           RO   0        Pipe P, packets closed as cut
0x088+0x10P   ILLEGAL_COUNT       RO   0        Pipe P, packets with pass 3
0x08C+0x10P   OVERFLOW_COUNT      RO   0        Pipe P, cells without room
0x100+0x10Q   PROBE_CONTROL       RW   0        Probe Q control
0x104+0x10Q   PROBE_THRESHOLD     RW   0        Probe Q threshold, 10 bits
0x108+0x10Q   PROBE_SAMPLE        RO   0        Probe Q last sample
============= =================== ==== ======== ================================

The configuration registers (region sizes, descriptor entries and credit
limits) hold values in bits 9:0, 6:0 and 4:0. Their legal values are:

* Region sizes even, at least 16, and summing to at most 512.
* Descriptor entries at least 2, summing to at most 64.
* Credit limits from 1 to 16.

A write is checked against the other two registers of its group as they
stand, so moving room from one channel to another takes two writes, the
decrease first.

A configuration value takes effect in a core domain when that domain next
leaves reset. The domain copies the registers while it is in reset and no
configuration write is in progress. A core domain stays in reset while the
register file is in reset or a configuration write is in progress, and
leaves it two cycles after the first copy that follows, so it never starts
on a copy that is not a register value.

The event counters are 16 bits wide and stop at 65,535. They clear when the
pipe's domain is reset, not when the register file is. The register file
copies them, and the queue occupancies, from the core domains in the
background, so a read returns a value at most 32 ``clk_apb`` cycles old.

10.3 Occupancy probes
---------------------

Each of the 12 queues (one per pipe and channel) has a probe after the
queue-utilization probe of "A Configurable Monitoring Infrastructure for
NoC-Based Architectures", section II.A. The occupancy of a queue is the
number of cells of that channel held in the pipe's cell buffer, its staging
buffer and head prefetch included.

The fields of ``PROBE_CONTROL`` are listed below.

======= =========== ============================================================
Bits    Field       Meaning
======= =========== ============================================================
0       ENABLE      Probe runs
2:1     COMPARE     0: sample above threshold, 1: equal, 2: below, 3: never
31:16   INTERVAL    Sampling interval in ``clk_apb`` cycles, 0 counts as 1
======= =========== ============================================================

While ENABLE is set, the probe takes a sample as soon as it is enabled and
then every INTERVAL cycles. The sample goes into ``PROBE_SAMPLE`` bits 9:0,
and bit 31 of that register is set from the first sample on. A sample for
which the comparison holds sets bit Q of ``IRQ_STATUS``. ``apb_irq`` is high
while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set. Clearing
ENABLE stops the probe and keeps its last sample.

11 Requests that meet
=====================

The cases below are those in which two requests can meet on one resource or
address in one cycle, with their outcomes.

=============================================== ===============================
Case                                            Outcome
=============================================== ===============================
Two delivery ports could take a cell from one   The intake port sends one cell.
intake port in one cycle                        Channel 2 goes first, after any
                                                older cell for its own port;
                                                otherwise the order is free. The
                                                other port sends nothing from
                                                that intake port in that cycle.
A grant and a reset of the source's domain in   The grant is dropped with no
one cycle                                       cell sent and no closing cell.
A grant and a reset of the delivery port's      The grant is lost; the packet
domain in one cycle                             waits at its source.
A credit pulse in the cycle a counter loads at  The pulse may or may not count
reset exit                                      (section 5); ingress pipes send
                                                none then.
An APB write to a configuration register while  The domain keeps its previous
a core domain is leaving reset                  values and takes the new one at
                                                its next reset.
A refill of a slot that is still staged         The cell is served from the
                                                staging buffer; order and data
                                                are unchanged.
A start cell inside an open packet              Section 9, CUT.
A start cell with no room inside an open packet Section 9, CUT and OVERFLOW.
A cell without an open packet                   Section 9, ORPHAN.
A start cell with pass 3                        Section 9, ILLEGAL.
A write of an out-of-range configuration value  ``apb_pslverr``; no change.
An access in the first cycle after a reset pin  A core port returns its first
rises                                           credit and sends its first cell
                                                no earlier than 16 cycles
                                                later. An APB access waits
                                                with ``apb_pready`` low until
                                                the domain has left reset, then
                                                completes normally.
A write that clears a bit of ``IRQ_STATUS``,    The bit stays set.
in the cycle of a sample of that probe that
sets it
=============================================== ===============================
