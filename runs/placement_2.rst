.. ----------------------------------------------------------------------
.. placement_2.rst
.. Placement after the first round of RTL timing work
.. ----------------------------------------------------------------------

=================================================
Run placement_2: after the first RTL timing round
=================================================

1 What changed
==============

The allocator now decides each move at its input and its output by one rank
(channel 2 first, then the channel the output favours, then channel 1), from
registered readiness flags, and duplicates its pop register. The cell
buffer forms every counter's neighbour values in advance and lets the late
signals only pick one, the prefetch precomputes its clock-gate enables, and
the descriptor queue no longer stores addresses. Unit syntheses at SS with
ideal clocks moved the allocator from 1,009 to 655 ps and the cell buffer's
worst register path from 626 to 567 ps.

2 Result
========

``make place`` from synthesis on 8 threads. The reports read::

    standard cells (synthesis)      72429
    placed cells                    73595
    flops                           13941
    SLVT share                        5.7 %
    cell area                     10917.3 um2
    utilisation                      54.0 %
    wns max -128.7
    tns max -64964.9

The global placer ended with::

    [INFO GPL-0089] Routability finished. Reverting to minimal observed routing congestion, could not reach target.
    [INFO GPL-1005] Routability final weighted congestion: 1.0898

3 Diagnosis
===========

Of 1,675 failing endpoints, every group of note is on the pipe side. The
worst are listed below, as worst slack in ps, endpoint count, and start and
end group.

======== ===== ====================================== ==========================================
Slack    Count Start                                  End
======== ===== ====================================== ==========================================
-128.7   20    u_intakeN.buffer_channel               u_bufferN bank address pins
-103.6   383   u_intakeN.buffer_channel               descriptor queue words
-96.0    4     write stage slot registers             descriptor queue count
-94.5    55    u_intakeN.buffer_channel               queued counts
-74.7    411   u_intakeN.buffer_channel               prefetch data registers
======== ===== ====================================== ==========================================

The intake hands the cell to the buffer with a 2-bit encoded channel that is
decoded deep in the buffer's logic, with a fanout in the hundreds, from a
register placed near the pins. The worst path also runs through unsized x1
RVT gates, since no setup repair runs before the clock tree (SLVT is at
5.7% of a 32% allowance). The next RTL round hands the channel over one-hot
and registered per channel, and the flow gains setup repair after the tree.
