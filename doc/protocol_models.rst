=====================
Protocol models
=====================

1 Models
========

The credit and channel protocol of ``rxb`` is checked with two Murphi models,
run by the rumur model checker. The message model covers the whole loop of
egress pipe, intake, cell buffer, allocator, delivery port and ingress pipe,
with recirculation from channel 0 to 1 to 2. The cell buffer model follows one
cell buffer cycle by cycle, with its banks, staging buffer, prefetch and
descriptor write queue. Both are kept at the smallest size at which requests
meet on one output, one bank or one port.

The sources are listed below.

===================================  ===============================================
File                                 Contents
===================================  ===============================================
``model/murphi/rxb_message.m``       message model
``model/murphi/rxb_cell_buffer.m``   cell buffer model, one rule per clock cycle
``flow/model.mk``                    generation, compilation and run of each variant
``tests/cases/model_*.txt``          counterexamples as top-level test cases
===================================  ===============================================

2 Message model
===============

2.1 Contents
------------

The model has two pipes, which stand for one north and one south pipe, each
with its own core domain. Every unit of the block is present, at the sizes in
the table below.

==================================  =====================  ==================
Item                                Model                  Block
==================================  =====================  ==================
Pipes                               2                      4
Channels                            3                      3
Region per channel                  2 slots                at least 16 slots
Descriptor entries per channel      1                      at least 2
Delivery credit limit per channel   1, or 2 with reset     1 to 16
Ingress buffer per channel          the credit limit       16 cells
Egress packets per channel          1                      not set by rxb
Packets in flight                   4, or 3 with reset     not bounded
Packet length                       2 cells for one,       1 to 1,024 cells
                                    1 cell for the others
==================================  =====================  ==================

A packet starts on channel 0 in an egress pipe with a destination chosen freely.
A packet that leaves on channel c comes back through the ingress pipe of its
output on channel c + 1, again with a free destination. A packet on channel 2
is consumed by its ingress pipe.

2.2 Rules
---------

The rules of the block are modelled as they stand in the implementation plan
(sections 2 to 4 and 6).

- The intake holds the credits of the egress pipe for channel c at most the
  smaller of free slots and free descriptor entries, and returns the rest as
  room frees.
- A descriptor is taken at the end cell and freed when the end cell leaves.
- A packet is granted per output and channel, only at its start cell and only
  with at least one credit in that channel at the delivery port.
- Cells then move one at a time. On every output channel 2 goes first over
  the cells of other inputs. The cells of one input to one output go in any
  order, which includes their order of arrival.
- An ingress pipe returns a delivery credit for each cell it drains.
- A core domain reset clears the domain's egress pipe, intake, cell buffer,
  delivery port and ingress pipe together. A packet from the reset source that
  is open on another output is closed with one cell carrying end and error.
  A packet open on a reset output is discarded by its source up to its end cell.

A message that a unit does not expect stops the run with an error. Examples
are a cell without a credit, a start cell while a packet is open, a middle
cell out of order, an error cell with no open packet and a credit above the
limit.

2.3 Decisions
-------------

The following choices had to be made to write the model, and the block or
its neighbours must keep to them.

- The ingress pipe passes a packet on to the next pass only when the egress
  pipe has room for it on the next channel. This is the tightest coupling the
  switch pipelines can have, and it is the coupling that can close a loop
  between channels.
- The egress and ingress pipes keep their channels apart. A neighbour that
  served channels from one queue would put channel 2 behind channels 0 and 1
  and is not covered.
- Credits are returned in the step that frees room, and a reset completes in
  one step. Because the reset lasts at least 16 cycles and no port transfers
  for 16 cycles after it, no credit or cell of the domain is in flight at its
  end. A later credit return only delays sends that the model already contains.
- A packet granted on an output from which no cell has left yet is not cut by
  a reset of either side. When the source is reset the output drops the grant
  and sends nothing. When the output is reset the source drops the grant and
  the packet waits for a new one.

3 Cell buffer model
===================

3.1 Contents
------------

The model holds one cell buffer with two channels, each with a region of four
slots. Slot s of a region lies in bank s[0], so both channels use both banks.
Its sizes are listed below.

===================================  ============  ==============
Item                                 Model         Block
===================================  ============  ==============
Channels                             2             3
Region per channel                   4 slots       at least 16
Staging buffer                       4 entries     4 entries
Prefetch depth                       2 and 3       2 to 4
Descriptor entries per channel       2             at least 2
Descriptor write queue               4 entries     8 entries
Queue level for writes first         more than 2   more than 4
===================================  ============  ==============

Each cycle the intake may write one cell of either channel, as a middle or an
end cell, while it holds a credit. The allocator may take the head of one
channel from the prefetch. Both choices are free, so every arrival and
departure pattern is covered.

3.2 Cycle
---------

One clock cycle is evaluated in the order below.

====  ======================================================================
Step  Action
====  ======================================================================
1     The allocator takes the head cell of one channel from the prefetch.
2     The refill picks a channel with cells behind the prefetch and room in
      it, round robin between channels. At depth 2 the room counts this
      cycle's pop, at depth 3 and 4 only the registered fill.
3     A refill of a slot still staged is taken from the staging buffer.
      Otherwise it reads its bank. Data reaches the prefetch one cycle later.
4     The descriptor port serves a refill that needs a descriptor, unless the
      queue holds more than half, in which case the refill waits and the
      queue writes. Without a read the queue writes its oldest entry.
5     The staging buffer writes its oldest entry whose slot lies in the bank
      that the refill leaves free, at most one entry a cycle.
6     An arriving cell bypasses into the prefetch only when its channel has
      nothing staged, nothing in the banks and no refill read on its way.
      Otherwise it enters the staging buffer. An end cell queues its
      descriptor.
7     The intake returns at most one credit per channel, up to the smaller of
      free slots and free descriptor entries, and none while the descriptor
      queue holds more than half.
====  ======================================================================

3.3 Decisions
-------------

- A refill served from the staging buffer removes the entry, so the cell is
  never written to its bank.
- The staging buffer writes one entry a cycle, also when no refill reads.
- Only the first cell of a packet that is no longer open needs a descriptor.
  The open packet register describes the packet still arriving.
- A descriptor that a refill needs while it is still in the write queue is
  taken from the queue (section 5.2).

4 Properties
============

The properties are checked in every reachable state, as listed below.

==================================================  ===========  ==========================
Property                                            Model        Check
==================================================  ===========  ==========================
A slot is written only when free                    both         error at the write
A lock has exactly one owner, which holds it        message      invariants
A cell read from a slot belongs to its packet       message      error at the read
Cells reach the ingress whole and in order          message      ingress state per channel
Intake and delivery credits are conserved           message      invariants
No packet is lost without a reset                   message      invariant
No stuck state while a packet is unfinished         message      rumur deadlock check
Cells leave in order, none lost or repeated         cell buffer  sequence number at the pop
Every cell is held in exactly one place             cell buffer  invariant
No overflow of staging buffer, prefetch or queue    cell buffer  error at the write
Refill waits at most 1 cycle with cells and room    cell buffer  wait counter, invariant
==================================================  ===========  ==========================

Every rule of the message model either moves a cell or packet forward on its
fixed route or raises an intake credit count that is bounded and falls only
when a cell moves. The state graph has no cycle apart from the final idle
state, so the absence of a stuck state means that every packet is eventually
delivered, or cut by the reset, on every path.

5 Results
=========

5.1 Runs
--------

Each run uses rumur 2025.02.02 with 4 threads, and its C output is compiled
with ``-O2 -mcx16``. The results of ``make model`` are listed below. The time
is that of the check alone. ``make model`` and ``make model-selftest`` from an
empty build folder took 7 min 9 s together, compilation included.

===========================  ==================================  ===========  ============  ======
Variant                      Change from the source              States       Rules fired   Time
===========================  ==================================  ===========  ============  ======
``message``                  none                                3,038,099    12,294,592    52 s
``message_reset``            one reset, 3 packets, credit 2      314,541      1,203,564     5 s
``cell_buffer_depth2``       prefetch depth 2                    4,092,034    39,507,846    118 s
``cell_buffer_depth3``       none                                4,182,402    41,137,542    125 s
===========================  ==================================  ===========  ============  ======

All four report no error. A copy of the reset variant with four packets and a
credit limit of 1 also reported no error, with 10,604,664 states in 204 s. It
is kept out of ``make model`` because it runs too close to the five-minute
limit, so the reset variant there runs with three packets.

5.2 Findings
------------

The models found two gaps in the rules and confirmed three rules by failing
without them. Each counterexample is a test case in ``tests/cases/``.

The table below lists them.

.. list-table::
   :header-rows: 1
   :widths: 4 32 44 20

   * - #
     - Case
     - Outcome and rule
     - Test case
   * - 1
     - A packet from the south pipe is granted on a north output, and the
       south domain is reset before its first cell leaves.
     - The output sent an end and error cell with no start, which the ingress
       rejects. A packet with no cell out must not be closed. Its grant is
       dropped and nothing is sent.
     - ``model_cut_before_first_cell``
   * - 2
     - A one-cell packet is staged behind a full prefetch and refilled in the
       next cycle.
     - The refill read the descriptor memory before the write queue had
       written the entry. A refill must take a descriptor that is still
       queued from the queue.
     - ``model_descriptor_forward``
   * - 3
     - Locks held per output across channels (design review, case 2).
     - Deadlock after 17 steps. A channel 0 packet stalled at zero credits
       held the output, and the channel 1 packet that its ingress waited on
       could not leave. Locks per output and channel remove it.
     - ``model_lock_per_output``
   * - 4
     - Intake credits limited by free slots alone.
     - Two one-cell packets wrote a descriptor with no free entry. The limit
       by free descriptor entries removes it.
     - ``model_descriptor_cap``
   * - 5
     - Bypass that looks only at prefetch room (design review, case 3).
     - A cell overtook the cell whose refill read was in flight, after 12
       cycles. The bypass rule of section 3.2 removes it.
     - ``model_bypass_in_flight``

With the rules as above, no channel with cells and prefetch room waited more
than one cycle for a refill, at depth 2 or 3. Copies of the depth 3 model with
a three-entry staging buffer and with a three-entry descriptor queue also
reported no error, so the staging buffer never held more than three cells and
the queue never more than one entry above its half mark. These figures hold
for two channels and four-slot regions, and say nothing about throughput.

5.3 Self-test
-------------

``make model-selftest`` builds the variants of cases 3 and 5 from the same
sources, through ``LOCK_PER_OUTPUT`` and ``BYPASS_IGNORES_ORDER``, and passes
only when each fails with its own message (``deadlock`` and
``cell left out of order``).

6 Left out
==========

The models leave out the items below, which the testbench must cover.

- Cell data and sideband fields other than start, end and error. Order and
  integrity are checked by packet identity and index.
- Region sizes, credit limits and packet lengths at full size, more than two
  pipes, and channel 2 in the cell buffer model.
- Slot addresses and bank parity in the message model, which keeps each
  region as a queue. The cell buffer model checks them.
- Latency of credits and cells in the message model, and the 16 quiet cycles
  after a reset, which the model replaces by one reset step.
- More than one reset in a run, a reset of the APB domain, and register writes.
- Packets with pass count 3, cells without an open packet and a start while a
  packet is open at the intake. These come from a faulty egress pipe and are
  counted by the intake. Note that a start that closes an open packet can need
  two descriptor entries for one credit, which the descriptor cap does not
  cover.
- Throughput. The refill bound of one cycle shows that no channel starves,
  not that it runs at one cell a cycle.

7 Running
=========

``make model`` runs the four variants one after another and fails when a
property fails, a run does not finish within 300 s, or rumur or the compiler
is missing. ``make model-selftest`` runs the broken variants. Both write to
``build/model/``, where each variant keeps its generated model, C source,
binary and log.
