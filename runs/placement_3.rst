.. ----------------------------------------------------------------------
.. placement_3.rst
.. Placement after the second round of RTL timing work
.. ----------------------------------------------------------------------

==================================================
Run placement_3: one-hot hand-over into the buffer
==================================================

1 What changed
==============

The intake now decides whether a cell is accepted at its pin edge, from the
pins and the buffer's next-edge room flags, and hands the cell to the buffer
with one valid and one close flag per channel instead of an encoded
channel. The staging buffer keeps a registered bank flag per entry, and the
descriptor queue takes one-hot pushes and keeps a one-hot tail. A unit
bench run beside the previous RTL, comparing every output in every cycle,
showed no difference at depths 2, 3 and 4.

2 Result
========

``make place`` from synthesis at commit 56566be, 8 threads. The reports
read::

    standard cells (synthesis)      72690
    placed cells                    72150
    flops                           14057
    SLVT share                        6.1 %
    cell area                     10925.0 um2
    core                          408.240 x 103.680 um
    die                           412.560 x 108.000 um
    utilisation                      53.7 %
    wns max -68.0
    tns max -4726.8

The failing endpoints fell from 1,675 to 223. The groups left are listed
below, as worst slack in ps, endpoint count, and start and end group.

======== ===== ====================================== ==========================================
Slack    Count Start                                  End
======== ===== ====================================== ==========================================
-68.0    31    u_reset_sync_north.retime[1]           allocator engaged flags of outputs 2 and 3
-67.7    8     u_reset_sync_north.retime[1]           allocator next-grant flags
-64.9    11    u_bufferN.inflight                     u_bufferN.queued
-59.9    4     u_bufferN.inflight                     descriptor queue count
-54.0    24    u_reset_sync_north.retime[1]           allocator source registers
======== ===== ====================================== ==========================================

3 Diagnosis and next step
=========================

The intake and staging paths of placement_2 are gone. What is left is the
north domain's reset, one register whose fan-out reaches the allocator
state of the south outputs across the block, and the refill-in-flight
register of each buffer into its queued counts. The placed WNS of -68 ps is
7.2% of the period, above the aim of about 5% (-47 ps). Setup repair has not
run at this stage. The planned fix registers each source domain's reset at
the outputs that use it, and precomputes the queued count for both values of
the in-flight flag.

The global placer ended with a routability overflow of 0.177::

    [WARNING GPL-0999] Revert to iter:  908 overflow: 0.177 HPWL: 621849924

No global route has run on this placement.

The placed layout is in ``placement_3.png``: the eight banks stand upright
in four pairs, each pair around the channel that holds its pipe's buffer
logic, with the descriptor memories at the ends of the outer pairs' banks.
