.. ----------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their cover
.. ----------------------------------------------------------------------

===========================
Euphrates-RXB design review
===========================

1 Design under review
=====================

Euphrates-RXB returns cells from the egress of four pipelines to their
ingress through a cell buffer per pipe, a packet allocator and a registered
4x4 crossbar, as the specification describes. Its plan was reviewed before
design work by working concrete cases through it: area and pins against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards. Only faults shown by a failing case are
listed, each with the fix made to the plan or the reason for none, and the
test or run that covers it.

Severity is high for a fault that breaks a target of the specification,
loses a cell or hangs a port in normal use or in a required test, or that
cannot be built. It is medium for a fault that needs a narrow pattern or a
misconfiguration, or that costs area or margin.

Bench runs are named by their plusarg (``test=NAME``). Flow checks are the
floorplan check ``scripts/check_floorplan.py`` (macro orientation, pin
sides, utilisation), the early sign-off run in CI, the full sign-off run,
and the protocol models that ``make model`` checks.

2 Review of the plan
====================

The findings of the review of the plan are listed below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Bank conflicts. Slot s is fixed in bank s[0], and a two-entry
       first-in first-out staging buffer stalled the refill at every change
       of parity. A backlog draining on channel 2 while the intake took
       5-cell packets on channels 0 and 1 ran at 0.90 cells a cycle, and
       the worst pattern found at 0.80.
     - high
     - Four-entry staging buffer that writes any entry whose bank the read
       leaves free, oldest first. A refill of a staged slot is served from
       the stage (specification, section 2.5).
     - ``test=workload``, a channel 2 backlog drained while 5-cell packets
       arrive on channels 0 and 1, then mixed channels and lengths
   * - 2
     - Deadlock. Inputs and outputs were locked across channels. A channel 0
       packet stalled at zero credits held output 1 and input 0, so channel
       2 waited on channel 0, and a loop through channels 0 and 1 closed.
     - high
     - Packets are locked per output and channel and cells move one at a
       time, channel 2 first. Channels may interleave on a delivery port
       (specification, section 4).
     - ``test=deadlock``, ``make model``
   * - 3
     - Reordering by the bypass. With a cell staged, or a refill read in
       flight, and a prefetch entry free, the next cell of the channel
       bypassed the banks and left first.
     - medium
     - A cell bypasses only when its channel has nothing staged, nothing in
       the banks and no refill read on its way (specification, section 2.6).
     - ``test=order``, with credit limits of 2, irregular credit return and a
       per-channel order check
   * - 4
     - Descriptor port starved. A stream of one-cell packets wrote a
       descriptor every cycle, and the single-port memory never served the
       refill read of a draining channel.
     - medium
     - Eight-entry descriptor write queue in flip-flops. Refill reads go
       first, and credits are held back while the queue is more than half
       full (specification, section 2.4, as changed by case 11).
     - ``test=one_cell``, one-cell packets against the descriptor memory
   * - 5
     - Shift hold unrepaired. With ``scan_en`` held at 1 in shift, OpenSTA
       left the registers behind clock gates unclocked, so the flow repaired
       no hold on about 6,600 chain flip-flops. An enable held at one value
       in every mode also fails sign-off's rule.
     - high
     - Shift is set by ``scan_mode`` alone. ``scan_en`` is free and timed
       at 4.0 ns against ``scan_clk`` (specification, section 6.2).
     - Sign-off timing in ``shift`` with hold at FF, and the scan shift
       simulation through every chain (``scripts/scan_shift_sim.py``)
   * - 6
     - Cut packet hangs an output. ``rst_south_n`` during a 12-cell packet
       from input 2 to output 0 left output 0 waiting for an end cell that
       no longer existed, with no way to mark the five cells already
       delivered.
     - high
     - ``outQ_cell_error`` added. The output closes the packet with one
       cell that carries end and error. The intake drops cells without an
       open packet and closes an open packet on a new start (interface
       datasheet, sections 8 and 9).
     - ``test=reset_core`` (each core reset alone in mid-traffic, with a
       cell at the first edge after the release), ``test=reset_apb``,
       ``test=errors``
   * - 7
     - Credit state after a reset. A 2-cycle reset ignored 4 of the 10
       credits in flight and reloaded 16, which gave 22 against a 16-cell
       buffer. The intake's return of a whole region also broke the
       descriptor cap.
     - high
     - A core reset also resets the pipes on its side and lasts at least
       16 cycles. The intake keeps the egress pipe's credits at most the
       smaller of free slots and free descriptor entries (specification,
       sections 3.1 and 6.3).
     - ``test=reset_core``, which checks that each reloaded counter sends
       exactly its limit and that every credit returns once traffic has
       drained, and ``test=one_cell`` against the descriptor cap
   * - 8
     - Ranges. A region of 0 slots left channel 2 with no credit, so the
       escape channel could not drain. A 9-bit length wrapped a 576-cell
       packet to 64 cells.
     - medium
     - Regions even and at least 16, other writes answered with
       ``apb_pslverr``. Length of 10 bits (1,024 cells). Pass 3 illegal
       (specification, section 2.3).
     - ``test=apb`` for illegal sizes, ``test=max_length`` (packets of
       1,024 and 1,030 cells), ``test=errors``
   * - 9
     - Pin access of a turned bank. Its 267 M4 signal pins land on a
       horizontal edge, reachable only by a via from M5 beside the M4
       obstruction.
     - medium
     - Superseded by case 12. The banks stand upright with their pins on
       the west edge on M4, where M4 reaches them directly.
     - ``scripts/check_floorplan.py``, run backend_2 (detailed route with
       an access point for every pin and no violation), sign-off routing
       check
   * - 10
     - Hold-buffer area. Bank inputs (50 ps hold), scan links and
       north-south paths were estimated at 535 to 720 um2 of BUFx2 against
       about 560 um2 allowed.
     - medium
     - HB delay cells kept for hold repair. Bank clock pins clocked no later
       than their launching registers. Hold buffers reported by class
       (specification, section 9.2).
     - Hold-buffer report by class at each corner from the first run with a
       clock tree (planned)

3 Second reading of the plan
============================

A second reading of the plan, after the fixes above, found the cases below.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 11
     - Descriptor write queue overflow. Many one-cell packets wait in the
       banks behind a stalled output. When the outputs resume, refill reads
       take the descriptor port every second cycle, while one-cell packets
       sent on credits already returned still arrive, one descriptor a
       cycle. With refill reads always first, 18 descriptors arrive in 18
       cycles against 9 writes, and the ninth one waiting finds the
       eight-entry queue full.
     - high
     - Descriptor writes go first while the queue holds more than four
       entries, so it never overflows (specification, section 2.4).
     - ``test=one_cell``
   * - 12
     - Turned banks cannot be made. ASAP7 is a FinFET process, and a bank
       turned by 90 degrees puts its transistors across the permitted
       direction. The abstracts show nothing wrong.
     - high
     - The banks stand upright, in R0, R180, MX or MY only (specification,
       section 8.2).
     - ``scripts/check_floorplan.py``, which allows only R0, R180, MX and
       MY
   * - 13
     - Port timing counted from the registers rather than from the clock
       pin.
     - none
     - Not a fault. The block's clock pins sit inside the chip's balanced
       tree, which drives them early by the block's insertion delay, so the
       neighbours' registers and the block's registers are clocked together.
       The budgets therefore count from the mean register arrival, as the
       limits state. The integration notes, section 2, give the rule.
     - Sign-off's ``sdc`` check (port budgets from the mean arrival) and
       ``clocks`` check (port registers near the mean arrival)
   * - 14
     - Credits and cells sent just after a reset reach a neighbouring pipe
       still in reset, because the releases on one side can differ by a
       cycle or more.
     - high
     - After the internal release, the intake returns no credit and the
       delivery ports send no cell for 16 cycles (specification, section
       6.3).
     - ``test=reset_core``, which checks that no credit and no cell leaves
       a domain until 16 cycles after its reset pin rises
   * - 15
     - Reset assertion reaches running logic of the other core domain
       asynchronously. A two-flop synchroniser releases on the clock but
       asserts at once, and the other core domain reads that reset to close
       cut packets.
     - medium
     - Two further flip-flops follow each synchroniser, so assertion is
       synchronous too (specification, section 6.3).
     - ``test=reset_core``, and sign-off's ``crossings`` check

4 Protocol models
=================

The Murphi models of ``make model`` found the cases below in the rules as
they stood, each as a counterexample.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 16
     - Reset between a grant and the first cell. A one-cell packet from a
       south pipe is granted on a north output, and ``rst_south_n`` falls
       before the cell leaves. Closing the packet sends a lone cell with end
       and error, which the ingress sees as a cell without an open packet.
     - medium
     - A granted packet with no cell sent is not closed. Its grant is
       dropped and nothing is sent (interface datasheet, section 11).
     - ``make model`` (message model with resets),
       ``tests/cases/model_cut_before_first_cell.txt``
   * - 17
     - Descriptor read before its write. A one-cell packet staged behind a
       full prefetch is refilled in the cycle after its end cell, while its
       descriptor still waits in the write queue, so the memory read
       returns stale data.
     - high
     - A refill whose descriptor has not yet been written takes it from
       registers (the queue or the packet registers), never from the memory.
     - ``make model`` (cell buffer model),
       ``tests/cases/model_descriptor_forward.txt``, ``test=one_cell``
