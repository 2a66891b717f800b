.. ----------------------------------------------------------------------
.. placement_1.rst
.. First synthesis and placement
.. ----------------------------------------------------------------------

=========================================
Run placement_1: first synthesis and size
=========================================

1 What ran
==========

``make synth floorplan place`` on the RTL as first written, at
``PREFETCH_DEPTH`` 3, with scan swap and stitching in the flow's hooks, on 8
threads. Synthesis took 5 min 23 s, floorplan 3 min 45 s and placement
35 min 7 s, of which the timing-driven global placement took 894 s.

2 Size
======

The size report of the floorplan step read as follows::

    standard cells                  74339
    flops to scan                   14217
    cell area                      9930.4 um2
    scan swap increase             1036.4 um2
    macro area                    11587.0 um2
    core                          410.832 x 103.680 um
    die                           415.152 x 108.000 um

The plan estimated 32,000 to 36,000 synthesised cells and 48,000 placed
instances. The design came out at about twice that, with 76,960 placed
cells. The flip-flops alone (14,217) are close to the planned synthesised
count: 2,850 per pipe, of which 1,251 hold the head prefetch and about 550
the staging buffer, plus the crossbar, allocator and register file.

3 Prefetch depth
================

The plan sets ``PREFETCH_DEPTH`` from the first synthesis, within 2 to 4, to
come nearest 48,000 placed instances. Unit syntheses of the pipe side at
each depth, mapped as the flow maps them, gave the block totals below.

===== ============ ===========
Depth Cells        Flip-flops
===== ============ ===========
2     64,904       12,223
3     71,501       13,891
4     77,448       15,559
===== ============ ===========

Depth 2 comes nearest, but at depth 2 the refill decision must use the same
cycle's pop, and that path reached the bank address pins at 874 ps with
ideal clocks and no wires, against 941 ps less 58 ps of uncertainty and the
derates. Depth 3 decides from registers. Depth 3 is kept, and the size
overrun is listed as open: it lies in the base logic, not in the prefetch.

4 Timing
========

Setup at SS before any repair, from ``timing_ss.rpt``::

    wns max -152.8
    tns max -115166.7
    violating endpoints at SS: 2331 (clk_n 1162, clk_s 1169)
    -152.8  u_intake0.buffer_channel[1]$_DFF_P_/QN -> u_buffer0.u_descriptor_queue.address[36]$_DFFE_PP_/D

The worst path had 28 logic levels inside the cell buffer, from the intake's
registered channel to the descriptor write queue. A separate unit synthesis
of the allocator reached 1,009 ps. Both were restructured before the next
run (placement_2).
