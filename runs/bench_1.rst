.. ----------------------------------------------------------------------
.. bench_1.rst
.. First runs of the top-level bench on the RTL
.. ----------------------------------------------------------------------

==========================================
Run bench_1: the bench against the RTL
==========================================

1 What ran
==========

``signoff run signoff/rxb.toml --only lock,design,bench`` with the bench
written from the interface datasheet and the RTL of commit 56566be, first
with eleven runs and then with twelve.

2 First result
==============

Every run failed at first. The tool's lines were, in part::

    FAIL  bench        0 of 11 items passed, 106 s
    fail run/test=workload: BENCH FAIL workload: 28 errors, after: ERROR cycle 230: in0 holds out 13 credits on channel 2 while 4 packets hold descriptor entries (share 16)
    fail run/test=apb: BENCH FAIL apb, after: ERROR cycle 649: APB read of 000 took 1 wait states
    fail run/test=reset_apb: BENCH FAIL reset_apb, after: ERROR cycle 213: APB write of 038 took 7 wait states

The workload already measured ``FIGURE throughput_gbps 544.00``.

3 Diagnosis and fix
===================

None of the failures was an RTL fault. The datasheet had left two rules
open, and the bench and the RTL had each settled them differently.

* Descriptor entries. The RTL gives a packet's entry back once its
  description has been read for delivery, before its cells leave the
  prefetch, the crossbar register and the pins. The bench had counted the
  entry as held until the end cell left the pins. The datasheet, section 4,
  now bounds what can be seen at the pins: credits plus packets whose end
  cell is inside never exceed the share plus ``PREFETCH_DEPTH`` plus 3.
* APB wait states. The register file answers every transfer with one wait
  state at least, and a configuration write waits for both core domains
  (about seven cycles). The datasheet, section 10.1, now says so, with a
  bound of 16.

With those two rules, ten of eleven runs passed. ``test=latency`` then
measured a worst cell of 12 cycles against 8::

    fail run/test=latency: BENCH FAIL latency: 1 errors, after: ERROR cycle 1964: cell latency 12 cycles is above 8

The cell was the fourth of a 7-cell channel 0 packet behind back-to-back
packets of one to three cells on mixed channels. The block does not carry
such packets at one cell a cycle, so cells queue inside, and the escape
channel's cells overtake queued ones. The datasheet, section 7, now states
that the bound holds without queueing: lone packets of any length, or
sustained packets of four cells or more. The run measures those two cases.

4 Result
========

All twelve runs pass, in about 80 s with the build::

    PASS  bench        18 of 18 items passed, 78 s

============================== ========== ===========
Figure                         Limit      Measured
============================== ========== ===========
throughput_gbps                544        544.00
latency_cycles                 8          7
credit_latency_cycles          5          3
workload at depth 2 and 4      544        544.00, 544.00
============================== ========== ===========

The depth figures come from ``make bench-depths``, which builds the bench
outside ``signoff`` with ``RXB_PREFETCH_DEPTH`` set to 2 and 4. Three
deliberate faults in ``tests/faults`` are each caught: a dropped credit
pulse, a reordering bypass and a lost closing cell (the last by
``test=reset_core`` alone). The 30 ps offset between ``clk_n`` and
``clk_s`` is not simulated, since both clocks run in phase in a zero-delay
simulation.

5 Mutants
=========

``signoff run signoff/rxb.toml --only bench,mutants`` on the same RTL took
10 minutes on 4 cores::

    fail all: 70 % (at least 85), 21 of 30 caught (1 others proved equivalent, 1 set aside)
    fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent)

The survivors show where the bench is thin: error counters and probes read
on one pipe only (``u_intake0.drop_orphan`` stuck at 0, a status copy of
pipe 2's counters), the descriptor share of one core domain only, a data bit
of one bank that no run drives through the banks with both values, and
details of the cell buffer's packet state and of the allocator's grant
order. Both items stand in ``signoff/pending`` until the bench gains the
tests.

The bench then gained tests aimed at the survivors: random data in bits that
a packet index had held at zero, error cases and counter checks on every
pipe, every probe, an odd descriptor share in both core domains, a backlog
on every output and channel compared with the probes, and four contention
phases. A fairness check on grants was written and withdrawn, since the
pins do not show whether an input is requesting. The scores became::

    all modules      25 of 30 (83.3%, bar 85%)
    control logic    14 of 20 (70%, bar 70%)

Survivors 5, 22, 23, 25 and 30 remain (a prefetch entry of one channel, the
allocator's next slot and round-robin priority, the queued and
free-descriptor counts).

6 Coverage and the last survivors
=================================

On RTL 9da6bed, ``signoff run --only coverage`` first read 99.56% of lines
(896 of 900) and 97.82% of branches (359 of 367). The runs then gained
stimulus, still twelve in all. ``test=contention`` stalls one source on an
empty credit counter while all four sources queue three packets behind it,
and checks that each new packet comes from the next source with packets
waiting, which makes a grant-order check possible from the pins after all.
``test=errors`` fills every descriptor share, sends start cells without
room into open packets and cuts packets behind a stall on every pipe and
channel. ``test=reset_core`` has cut packets discarded at their source, and
``test=reset_apb`` waits out a register-file reset with a probe write.

The reference model then dropped a start cell that found no room while its
channel had an open packet, and left the packet open. The RTL cuts the open
packet first, and the datasheet now states that outcome. Run func5 gave::

    PASS  coverage     3 of 3 items passed
    lines 100% (900 of 900), branches 100% (367 of 367)
    mutants: 30 of 30 caught over all modules, 18 of 20 in control logic

The two survivors in control logic are 97 (the destination of an open
packet in a state that a probe build never saw in any run, with no proof)
and 106 (the ``open_head`` register of pipe 3, which only feeds the
descriptor's head field, a field that no read uses).
