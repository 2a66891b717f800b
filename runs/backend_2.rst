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

3 Detailed route
================

``make route ROUTE_WNS_LIMIT=-70`` started the detailed router (12
threads) on this database. The gate was lowered from -50 to -70 ps on the
command line for this run alone, because a full pass through GDS and
sign-off was wanted to measure the misses on extracted parasitics, and
because the remaining setup paths are few (TNS -1.1 ns) and mostly on one
crossing. Pin access found an access point for every pin, banks included,
before the first pass::

    #stdCellPinNoAp        = 0
    #stdCellPinCnt         = 307585
    #macroNoAp             = 0

The route ended with no violation after eight iterations. It took 2 h 49 min
(2 h 40 min in the router), 108,000 s of CPU time and 36 GB of memory at
its peak. The first three iterations took most of the time, since each of
them routes every net again.

========= ============ ============
Iteration Violations   Elapsed min
========= ============ ============
0         37,457       40
1         7,394        45
2         5,712        37
3         410          24
4         26           6
5         4            1
6         4            1
7         0            5
========= ============ ============

Most of the first iteration's markers lay on M2 (11,637 end-of-line
keep-out, 5,387 recheck, 2,578 short). The route has 871,844 um of wire,
mostly on M3 (220,205 um) and M6 (206,222 um), and 1,011,663 vias. The
antenna check found no violation on nets or pins, so no diode was needed.
For review finding 9, the detailed route of the upright banks ends with no
violation in the router's own check, pin access included.

4 Final database and sign-off
=============================

``make final`` (ECO round off) wrote the final database, its extraction
and the GDS in 10 minutes. Sign-off then ran on that database in four
parts (``--only`` with the timing, layout, deck and logic checks), with
the results below. The gate-level bench, the RTL match, power and IR drop
have not run on it.

============ ======= =====================================================
Check        Result  Figure
============ ======= =====================================================
size         pass    2 of 2
equiv        pass    6 of 6, final against synthesised netlist
structure    pass    7 of 7, after five unread APB inputs were listed
crossings    fail    3 of 4, 34,056 crossings without an entry
corners      pass    11 of 11
parasitics   pass    3 of 3
slack        fail    28 of 39 items pass
electrical   fail    7 of 13 items pass, 358 slew misses at SS
clocks       fail    11 of 16 items pass
sdc          pass    23 of 23
constrained  pass    19 of 19
exceptions   pass    3 of 3
placement    pass    4 of 4
macros       pass    11 of 11
grid         pass    7 of 7
antenna      n/a     the kit has no antenna rules
drc          pass    3 of 3, on 93 of 462 windows
lvs          pass    7 of 7 (metal traced to the cells' pins, no deck)
============ ======= =====================================================

The structure check first failed on five unread inputs, the APB address
bits 1:0 and the protection bits, which the interface datasheet ignores.
They are now listed with that reason, and the check passes. The
configuration has no crossing entry yet, so every crossing is unlisted,
the three reset synchronisers first.

The DRC deck ran on 93 of the die's 462 windows. Its 55,233 markers lie in
17 rules that stock blocks break too, which sign-off does not judge; the
most frequent are via enclosures (V7.M8.AUX.2 11,214, V4.M5.AUX.2
11,126, V5.M6.AUX.2 7,245, V2.M3.AUX.2 5,211, V6.M7.AUX.2 4,472), M1.S.2
(5,435), LIG.S.4-5 (5,172) and M4.S.5 (3,572).

Slack by mode and corner, from sign-off's own extraction, is listed
below; TNS is the sum over the endpoints that miss.

===== ====== ============== ======================= ======================
Mode  Corner Setup WNS ps   Hold WNS ps             Endpoints that miss
===== ====== ============== ======================= ======================
func  SS     -132.8         -8.2                    208 setup, 3 hold
func  TT     met            -22.4                   4 hold
func  FF     met            -38.8                   79 hold
shift SS     met            -240.2                  569 hold
shift TT     met            -210.5                  657 hold
shift FF     met            -200.3                  782 hold
===== ====== ============== ======================= ======================

The clocks check finds 576 of the 14,062 register clock pins with a slew
above 60 ps at TT (worst 244.7 ps), on the routed leaf nets, and port skew
on clk_n of 49.7, 53.0 and 58.3 ps at SS, TT and FF against 47.05 ps at
``u_intake0.pin_dest[1]``. Setup TNS at SS is -4.91 ns. One crossbar output misses its output budget
by 11.8 ps at SS, and in the shift mode the APB read-data outputs miss
hold by up to 68.5 ps. Hold TNS in the functional mode is -13, -74 and
-563 ps at SS, TT and FF, and in the shift mode -27.4, -28.6 and -33.3 ns.

``make checks`` on the final database (the flow's extraction, which gives
the same slack as sign-off's) measures the clock figures below.

====== ======================= ======================= ===============
Corner clk_n insertion / skew  clk_s insertion / skew  Medians apart
====== ======================= ======================= ===============
SS     492.6 / 170.4           474.4 / 144.1           12.3
TT     394.4 / 151.2           378.5 / 138.8           16.9
FF     343.8 / 146.0           329.8 / 137.7           18.0
====== ======================= ======================= ===============

Insertion misses 350 ps at SS and TT, skew misses 80 ps at every corner,
and the medians stay within 25 ps. The same checks measure the
hold buffers at 1,206.2 um2, 9.46% of the cell area against 9% (scan links
721.5 um2, macro inputs 328.2 um2, other 104.1 um2, ports 35.4 um2 and
crossings 17.0 um2 at SS). The SLVT share is 8.52%. ``make scan-sim`` on
the final netlist passes all 16 chains. The four-state run of the final
netlist in Icarus stopped at its limit of 1,800 s, so that check fails on
this database; its run on the RTL passes.

5 Causes of the misses
======================

The worst setup path at SS writes bank data in ``u_buffer3``: a write-stage
register, an ``OA211x2`` driving 24.7 fF at a slew of 156 ps, two repair
buffers, two ``HB4xp67`` hold cells (106 ps each) and a ``BUFx2`` driving
33 fF into the bank pin. The routed nets carry more load than the global
route had estimated, and many weak drivers now see slews of 150 to 330 ps.

The shift-mode hold misses come from clock trees that the functional mode
keeps apart. In shift mode every register runs on ``scan_clk``, and a
register of the APB tree (clocked at 344 ps) launches into a synchroniser
of the north tree (clocked at 669 ps, behind its five delay buffers). The
flow repairs hold with the functional SDC, where such paths are
asynchronous crossings, so they got no hold repair. ``scan_clk`` also
enters through a ``BUFx2`` that drives 44 fF at a slew of 290 ps.

The slew misses above 1 ns are all on ``scan_mode``, an input held by case
analysis, which the flow's port buffering leaves out; its 35 loads span the
die. The others are on ordinary routed nets of weak drivers.

6 Timing ECO stage
==================

The final stage can now run a timing ECO on the routed database, before
the final report and the GDS (``flow/eco.tcl``, as the fill step's hook,
with ``RXB_ECO=1``). It extracts the routed database, and where any slack
misses it repairs setup and then hold, legalises only the new and resized
cells, destroys the wires of every net they touch, routes those again
globally and in detail, fills, and extracts again.

One round ran on a copy of the routed database, in a flow variant of its
own at 4 threads. Its extraction gave the same worst slack as sign-off's
(-132.8 ps setup at SS, -38.8 ps hold at FF). Setup repair reached
+0.3 ps in 3.4 minutes by resizing 178 cells (156 of them a faster Vt),
without a new buffer. Hold repair then inserted 16 buffers and ended at
-8.1 ps at a bank's write-data pin, where it found no room within the
setup margin (RSZ-0064). The round left 1,409 nets to route again::

    eco: before: WC setup worst   -132.8 ps, total    -4929.3 ps
        final |  0 | 178 |  0 |  0 |  2 | +0.0% |  0.317 | ... |  0 | ...
        final |  2 |  16 |  0 | +0.2% | -8.124 | -18.838 | u_buffer0.g_bank[1]...
    eco: 1409 nets to reroute

The incremental detailed route then needed 25.7 GB and reached 10% of its
first iteration in 11 minutes, since the router walks every tile of the
block even for a few nets. It was stopped for lack of time, so the round
has not written a database, and the stage stays off by default. It needs
the router's 12 threads, and its figures after routing are still to come.
