.. ----------------------------------------------------------------------
.. backend_1.rst
.. Clock tree, repair and routing of placement_4
.. ----------------------------------------------------------------------

=============================================
Run backend_1: clock tree and route of RTL 9da6bed
=============================================

1 Clock tree and repair
=======================

``make cts`` on placement_4 (commit bcc6c2c settings, 8 threads) built the
trees from SLVT ``BUFx12f`` buffers, hung each bank's clock pin on its own
``BUFx16f`` beside the leaf buffer of the nearest register, read the SDC
again and repaired setup (800 iterations at most) and then hold with the HB
cells freed. The stage's log reads::

    cts_post: before repair: WC setup worst   -181.8 ps, total   -37951.4 ps
    cts_post: before repair: BC hold  worst   -133.2 ps, total  -102777.0 ps
    [INFO RSZ-0032] Inserted 5764 hold buffers.
    cts_post: after repair: WC setup worst    -20.2 ps, total      -66.3 ps
    cts_post: after repair: WC hold  worst     10.4 ps, total        0.0 ps
    cts_post: after repair: TC hold  worst     12.7 ps, total        0.0 ps
    cts_post: after repair: BC hold  worst      3.3 ps, total        0.0 ps

The stage took 33 minutes, 20 of them in setup repair and 11 in hold
repair. A second run of the same stage, forced by an edit of the settings
file, gave the same figures. Before repair the worst setup paths ended on
the enable pins of the descriptor queue's clock gates, whose clock arrives
one gated subtree earlier than the registers that launch the late push
flags. Repair took those from -181.8 to above -20 ps. The worst hold paths
ran from the write stage into the bank pins.

The stage's own report (``make report STAGE=cts``, estimated parasitics at
SS) gives the figures below.

============== ======== =========== ======== ========= ========
Clock          Sinks    Min ps      Median   Max ps    Skew ps
============== ======== =========== ======== ========= ========
clk_n          6,423    340.0       371.9    443.6     103.5
clk_s          6,423    331.9       360.0    391.6     59.7
clk_apb        1,216    261.3       272.9    312.1     50.9
============== ======== =========== ======== ========= ========

The bank clock pins of ``clk_n`` arrive at 424 to 473 ps and those of
``clk_s`` at 369 to 383 ps. The two core medians lie 11.9 ps apart (limit
25). Insertion misses the limit of 350 ps on both core clocks, and skew
misses 80 ps on ``clk_n``. Hold buffers take 1,029.8 um2, 8.21% of the cell
area (limit 9%), 5,847 of the chains on scan links, 709 at macros and 247
at ports. The SLVT share is 8.0%.

2 Why the tree is late
======================

The latest ``clk_n`` sinks are the registers of ``u_buffer0``. Their clock
path, at SS, reads::

     1   10.2   49.4   25.2   25.2 ^ clk_n (in)
     2    9.9  120.1   76.0  101.2 ^ u_clock_mux_n.u_select/Y (AO22x2_ASAP7_75t_R)
     1    2.5   14.7   25.5  126.7 ^ delaybuf_24_clk_n/Y (BUFx12f_ASAP7_75t_SL)
     ...                                delaybuf_25 to delaybuf_28
     1    4.7    9.8   15.3  201.1 ^ clkbuf_regs_0_clk_n/Y (BUFx12f_ASAP7_75t_SL)
     2   16.8   21.9   21.1  222.2 ^ clkbuf_0_clk_north_regs/Y (BUFx12f_ASAP7_75t_SL)
     1   10.6   16.0   24.7  246.9 ^ clkbuf_1_0_0_clk_north_regs/Y (BUFx12f_ASAP7_75t_SL)
     4   19.4   25.8   27.4  274.3 ^ clkbuf_1_0_1_clk_north_regs/Y (BUFx12f_ASAP7_75t_SL)
    21   77.8   65.7   34.6  308.8 ^ clkbuf_3_1_0_clk_north_regs/Y (BUFx12f_ASAP7_75t_SL)
    24   19.1   34.1  130.1  438.9 ^ clkbuf_leaf_2_clk_north_regs/Y (BUFx12f_ASAP7_75t_SL)

Three parts make up the excess. The clock mux's ``AO22x2`` takes 76 ps at
a slew of 120 ps. The tree builder adds five delay buffers (85 ps) in front
of the ungated register tree to match the gated subtrees, which have three
levels below each gate. The leaf buffers that feed the spread clusters of
``u_buffer0`` take 110 to 130 ps. The next tree run therefore needs smaller
sink clusters (a cluster diameter of about 20 um), a stronger drive right
after each clock mux, and fewer gated levels, so that the balancing delay
is not needed.

3 Global route
==============

Five global routes ran on the tree's database, each after a pin-access
step that found an access point for every pin, banks included.

========= ================================= ============ =================
Attempt   Layer adjustments (M2 to M7)      Iterations   Result
========= ================================= ============ =================
g1        0.50 0.30 0.20 0.10 0.10 0.10     20 of 30     stopped by hand
g2        0.45 0.30 0.20 0.10 0.10 0.10     30           17 cells overflow
g3        0.45 0.30 0.15 0.05 0.05 0.05     15, allowed  stopped, GRT-0116
g4        as g3, every route allowed     15, allowed  stopped, EST-0005
g5        0.40 0.25 0.10 0.00 0.00 0.00     30           no overflow
========= ================================= ============ =================

Attempt g1 still had 11 overflowing cells after 20 extra iterations, beside
the east banks' pin edges (x = 283 to 290 um) and under the north pins. It
was stopped, and its settings edit forced the tree stage to run again,
which gave the same database. Attempt g2 ended with GRT-0116::

    M4              887734        327187           36.86%             1 /  0 /  8
    M5             1099553        254872           23.18%             0 /  3 /  7
    M6             1014109        343017           33.08%             1 /  0 /  2
    Total          5609535       1589985           28.34%             2 /  3 / 17
    [WARNING GRT-0704] Try reduce the layer adjustment from 10% to 4%

The overflow lies on M4 to M6, not on M2, so g3 keeps less on those layers
and allows the few cells that 15 iterations leave (12, on M2 to M6) to the
detailed router. Its first route passed, but the stock step's later
incremental route does not take the step's arguments and stopped on the
same cells::

    [WARNING GRT-0115] Global routing finished with congestion.
    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion.

For attempt g4, a wrapper in ``route_pre_grt.tcl`` added
``-allow_congestion`` to every global route of the step. It passed both
routes and the antenna check, and then stopped where the step estimates
parasitics from the global route, which the router does not offer after a
route that ended with overflow::

    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO ANT-0002] Found 0 net violations.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

In the stock step, allowing overflow does not get past this point, so the
wrapper and the allowance were taken out again.

Attempt g5 ran in a flow variant of its own on a copy of the tree's
database, with no reserve above M4 and less on M2 to M4, as the router's
warning suggested (GRT-0704), and without repair at global route. It ended
without overflow, and its pin access again found an access point for every
pin::

    #stdCellPinNoAp        = 0
    #macroNoAp             = 0
    M2              663090        259279           39.10%             0 /  0 /  0
    M4              989392        289043           29.21%             0 /  0 /  0
    M6             1146692        358168           31.23%             0 /  0 /  0
    Total          6343114       1500688           23.66%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1032752 um
    route_post_grt: WC setup worst   -200.2 ps, total   -28494.2 ps
    route_post_grt: BC hold  worst   -100.1 ps, total   -20742.0 ps

The settings now hold g5's reserves, with repair at global route on. With
global-route parasitics and no repair, setup reads -200.2 ps at SS and hold
-59.1, -85.0 and -100.1 ps at SS, TT and FF, so the repair at global route
has real work to do before a detailed route is worth starting. No detailed
route was started in this session. Repair at global route was left
out in g3 and g4 (``SKIP_INCREMENTAL_REPAIR``), since each extra iteration
took one to two and a half minutes. The detailed route, GDS, views and the
full sign-off run are still to come on this RTL.
