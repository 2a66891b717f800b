.. ----------------------------------------------------------------------
.. backend_2.rst
.. Global route with repair and detailed route of backend_1
.. ----------------------------------------------------------------------

==================================================
Run backend_2: routing of RTL 9da6bed
==================================================

1 Global route with repair
==========================

``make grt`` (8 threads) started from the clock-tree database of backend_1,
which the stage hashes found unchanged, with the layer reserves of attempt
g5 (M2 0.40, M3 0.25, M4 0.10, none above) and repair at global route on.
The route again ended without overflow and with an access point for every
pin. The stage took 59 minutes: 2 for ``repair_design`` (101 buffers on 69
slew misses), 13 for setup repair (800 iterations) and 22 for hold repair.
The stage log reads::

    [INFO RSZ-0094] Found 534 endpoints with setup violations.
        final |  2 | 741 | 28 | 1 | 11 | +0.0% |  -7.525 |  -12.5 | ...
    [INFO RSZ-0046] Found 2331 endpoints with hold violations.
        0     |  0 |   0 |  0 |   +0.0% | -100.166 | -19884.768 | ...
        final |  1 | 279 |  0 |   +0.7% |   10.002 |      0.000 | ...
    [INFO RSZ-0032] Inserted 279 hold buffers.
    route_post_grt: WC setup worst    -68.9 ps, total    -1085.9 ps
    route_post_grt: WC hold  worst    -18.7 ps, total      -30.9 ps
    route_post_grt: TC hold  worst    -35.9 ps, total      -85.6 ps
    route_post_grt: BC hold  worst    -46.6 ps, total     -351.2 ps

Repair ended at -7.5 ps of setup and +10.0 ps of hold, but the step then
legalises the new cells and routes their nets again, and the figures above
are those after that second route. The stage's report (global-route
parasitics at SS) gives the figures below.

==================== =========== =============
Figure               backend_1   backend_2
                     tree        global route
==================== =========== =============
clk_n insertion ps   443.6       495.9
clk_n skew ps        103.5       153.0
clk_s insertion ps   391.6       471.9
clk_s skew ps        59.7        136.3
Median difference ps 11.9        30.8
Setup WC ps          -20.2       -68.9
Hold FF ps           +3.3        -46.6
Cells                85,290      87,150
Hold buffers %       8.21        9.46
SLVT %               8.0         8.5
==================== =========== =============

2 Why hold and the clocks moved
===============================

The clock figures grow because the tree's leaf nets, once routed, carry
far more wire than the M5 estimate of the tree stage assumed. The worst
hold path at FF runs between two entries of one prefetch stage of
``u_buffer3``, whose gated clocks come from neighbouring leaves. Read with
both estimates on the same database, its capture clock changes as
follows::

                                  global route     placement estimate
    clkbuf_4_4__f_..entry[0]/Y     235.7 ps          209.8 ps
    leaf net, cap / sink slew       29.8 fF / 201 ps   15.1 fF / 38 ps
    data_reg[87]/CLK               302.5 ps          221.8 ps
    slack                          -46.6 ps          +19.9 ps

The leaf's wire delay grows from 12 to 67 ps. Clock nets route on M4 and
above (the platform's lowest clock layer), so every register pin needs a
via stack, and on the global route the leaf carries twice the estimated
capacitance. The misses at the other corners follow the same leaves.

The worst setup path crosses from ``clk_s`` to ``clk_n`` (allocator pop
flags into the crossbar data registers). Hold repair put an
``HB4xp67`` on it, which takes 307 ps at a slew of 222 ps from the
``OA222x2`` ahead of it. That chain is a setup-and-hold conflict of the
crossing, with 58 ps of setup and 38 ps of hold uncertainty on it.

3 Timing ECO stage
==================

The final stage can now run a timing ECO on the routed database, before
the final report and the GDS (``flow/eco.tcl``, as the fill step's hook,
with ``RXB_ECO=1``). It extracts the routed database, and where any slack
misses it repairs setup and then hold, legalises only the new and resized
cells, destroys the wires of every net they touch, routes those again
globally and in detail, fills, and extracts again. The round has not run on
this design yet, so it is off by default.
