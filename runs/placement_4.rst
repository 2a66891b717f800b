.. ----------------------------------------------------------------------
.. placement_4.rst
.. Placement after local reset copies
.. ----------------------------------------------------------------------

==========================================
Run placement_4: local reset copies
==========================================

1 What changed
==============

In placement_3 the north domain's last reset flip-flop drove the allocator
state of the south outputs across the block (-68.0 ps), and each buffer's
refill-in-flight flag reached its queued count through the late refill
choice (-64.9 ps). Commit 9da6bed gives every pipe its own copy of each
domain's reset, loaded from the synchroniser's third flip-flop so that it
equals the reset in every cycle, and forms the queued count and the
descriptor queue's count for each outcome of the late choice. The bench
passed its 12 runs on this RTL.

2 Result
========

``make place`` from synthesis at commit 9da6bed, 8 threads. The reports
read::

    standard cells (synthesis)      73190
    placed cells                    72509
    flops                           14061
    SLVT share                        6.1 %
    cell area                     10964.5 um2
    core area                     42415.9 um2
    die                           413.424 x 108.000 um
    utilisation                      53.7 %
    wns max -50.2
    tns max -4233.4

The worst endpoints, at SS with ideal clocks and before setup repair::

   -50.2  u_buffer2.inflight[0]$_SDFF_PP0_/QN  -> u_buffer2.u_descriptor_queue.count[3]$_SDFF_PP0_/D
   -46.5  u_buffer1.g_prefetch[1].u_prefetch.valid[2]$_SDFF_PP0_/QN -> u_buffer1.u_descriptor_queue.count[0]$_SDFF_PP0_/D
   -45.9  u_buffer2.inflight[0]$_SDFF_PP0_/QN  -> u_buffer2.u_descriptor_queue.count[0]$_SDFF_PP0_/D

The reset paths are gone from the list. The table compares the runs.

=================== ============ ============
Figure              placement_3  placement_4
=================== ============ ============
WNS (ps)            -68.0        -50.2
TNS (ns)            -4.7         -4.2
placed cells        72,150       72,509
flops               14,057       14,061
=================== ============ ============

3 Diagnosis
===========

The worst path left runs from the in-flight flag through the refill choice
into the shared descriptor queue's count, 26 cells deep, with five placement
buffers on it, and no timing repair has acted on it yet. WNS is 5.3% of the
period, 3.2 ps short of the aim of -47 ps. The global placer again reverted
to its best snapshot::

    [WARNING GPL-0999] Revert to iter:  727 overflow: 0.181 HPWL: 644418207

The floorplan check passed all ten items on this placement. The placed
picture is ``placement_4.png``.
