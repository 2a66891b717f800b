.. ----------------------------------------------------------------------
.. backend_8.rst
.. Shift-mode hold, scan_mode slew and the two-session ECO
.. ----------------------------------------------------------------------

=============================================================
Backend 8: shift-mode hold, scan_mode slew and a two-mode ECO
=============================================================

1 Run
=====

The run starts from backend_7's clock tree, whose inputs hash the same,
and runs every stage after it again. ``make route`` ran on commit
e057f33 (global and detailed route), and then ``make signoff`` on commit
62b9088, whose ECO failed in the functional session's route (section
6.1). ``scripts/signoff.sh`` went on with its checks on backend_7's
final database after its build step failed; they were stopped and their
results are not used. ``make eco`` on fe31b86, with the router's stock
schedule, was stopped in its route to leave the session time to land
(section 6.2). No final database, view, project check or sign-off came
from this run. The routes ran on 14 threads.

2 Causes and changes
====================

Three misses of backend_7 were read back to their causes on backend_7's
final database and sign-off extraction.

Shift-mode hold. A timing session of the shift SDC on sign-off's
parasitics sorted the hold misses by the trees that launch and capture
them:

=================================== ======== ======== ======== ============
Launch to capture                   SS (ps)  TT (ps)  FF (ps)  Ends at SS
=================================== ======== ======== ======== ============
core trees to ``clk_apb`` tree      -77.7    -45.3    -27.0    285
``clk_apb`` tree to core trees      +61.8    --       -17.4    0
pipe inputs to intake and delivery  -69.2    --       -58.8    532
``scan_in`` to first scan flops     -64.3    -63.0    -61.4    11
``scan_en`` to scan enables         -19.7    --       -35.9    18
APB write data                      -18.7    --       --       2
=================================== ======== ======== ======== ============

The classes add up to sign-off's 848 endpoints at SS. At TT the session
did not split the ports from the trees, so only the worst of each kind
is given. The settings file gives the ``clk_apb``-to-core paths of
backend_7 over 150 ps at SS; that was a misreading of the first
session's output, and ``scripts/shift_hold_probe.tcl`` read +61.8 ps.

The nine BUFx2 cells ahead of the ``clk_apb`` mux were set for the
stock tree, when that tree was early in shift mode. On the trunk it is
late: the row adds 254 ps at SS, and the ``clk_apb`` registers capture
171 ps after the ``clk_s`` registers that feed them (``count_held`` to
``count_copy``). Five cells (``RXB_SHIFT_BALANCE``) move it about 100 ps
earlier at SS. The port and scan misses have no functional counterpart
that the flow repairs: the shift SDC holds every port at 0 ps from the
mean register arrival (the locked limits give 0 to 4 ns in shift), and
the flow's hold repair times the functional SDC alone. The ECO now runs
a second session on the shift SDC that repairs hold only
(``flow/eco.tcl``). On backend_7's database that session found 972
endpoints under its 10 ps margin, from -77.7 ps, and ended at +10.0 ps
with 1,151 delay buffers (0.5% of area); it was stopped before routing.

Slew of ``scan_mode``. The clock stage inserts the root buffer of
``scan_mode`` by its port on the west edge, and its net ran to five leaf
buffers up to 273 um east. Repeaters every 60 um east of the root
(``RXB_SCAN_MODE_SPAN``), inserted before global routing, now take the
loads at and beyond their place, so that no net of the chain spans more
than 60 um along x.

Functional setup. The ECO repaired setup to +0.02 ps in its session, and
the rerouted nets read -0.4 ps on extraction afterwards. The functional
session now repairs to a margin of 5 ps.

The ECO's route was given one incremental pass and then the router's
table from its first DRC pass on, in place of the stock three
incremental passes over every window; section 6.1 gives why that went
back.

3 Stage times
=============

========================== ============ =========================================
Stage                      Elapsed      Notes
========================== ============ =========================================
Global route               15 min       delay row, repeaters, route, repair
Detailed route             84 min       set-up 4 min, seven passes 80 min
ECO, functional, own route 104 min      failed with 855 markers (section 6.1)
ECO, functional, stock     47 min       stopped in its second try (section 6.2)
ECO, shift session         not run
Final database, checks     not run
Sign-off                   not run
========================== ============ =========================================

The stages up to the clock tree are backend_7's and did not run again.

4 Global route
==============

``build/backend/base/grt/summary.rpt`` (SS for setup and insertion, each
corner for hold, global-route parasitics):

::

    clk_n_insertion_ps                 337.8
    clk_n_skew_ps                      34.3
    clk_s_insertion_ps                 350.1
    clk_s_skew_ps                      53.8
    median_difference_ps               3.3
    setup_WC_worst_ps                  -7.1
    hold_WC_worst_ps                   13.9
    hold_TC_worst_ps                   12.3
    hold_BC_worst_ps                   9.6
    cells                              80638
    cell_area_um2                      12179.9
    hold_buffer_share_pct              3.28

The global route had no overflow (21.2% of the derated resources used).
The five delay cells and four ``scan_mode`` repeaters went in before it;
setup at global route read -7.1 ps against -1.4 ps on backend_7.

On the routed database's extraction (the ECO's own, ``5_route.spef``),
``scripts/shift_hold_probe.tcl`` read the shift mode at SS as below,
against backend_7's final database at SS on sign-off's extraction:

=================================== ============ ============ ============
Launch to capture                   backend_7    backend_8    Ends missed
=================================== ============ ============ ============
core trees to ``clk_apb`` tree      -77.7        +24.5        0
``clk_apb`` tree to core trees      +61.8        -2.6         1
pipe inputs to intake and delivery  -69.2        -74.6        524
``scan_in`` to first scan flops     -64.3        -56.6        9
``scan_en`` to scan enables         -19.7        -12.0        12
=================================== ============ ============ ============

The delay row did what it was set for: the ``clk_apb`` tree moved 102 ps
earlier at SS and its captures from the core trees keep 24.5 ps. The
paths the other way now miss at one synchroniser input by 2.6 ps (and at
four by up to 42.9 ps at FF), which the shift session's repair covers,
as it covers the ports. The leaf buffers of ``scan_mode`` read 47.4 to
106.4 ps of slew at SS and the repeaters up to 106.9 ps, against 348 to
834 ps on backend_7.

5 Detailed route
================

The flow's pass schedule (``flow/detail_route.tcl``), from
``5_2_route.log``:

====== ============================ ============ ============
Pass   Stock entry, kind, offset    Elapsed      Markers
====== ============================ ============ ============
0      0, full, 0                   18 min 58 s  36,796
1      3, DRC, 0                    33 min 38 s  10,950
2      4, DRC, -1                   17 min 17 s  454
3      5, DRC, -2                   3 min 17 s   8
4      6, DRC, -3                   1 min 49 s   5
5      7, DRC, -4                   1 min 42 s   5
6      8, DRC, -5                   3 min 18 s   0
====== ============================ ============ ============

The passes took 80 minutes, against 74 on backend_7, for the same work:
766,501 um of wire and 985,787 vias.

6 ECO
=====

6.1 Functional session, pass schedule of its own (failed)
----------------------------------------------------------

``make signoff`` on 62b9088 ran the ECO's functional session on the
routed database (``5_4_eco_func.log``):

::

    eco func: before: WC setup worst    -29.3 ps, total     -430.4 ps
    eco func: before: WC hold  worst     12.0 ps, total        0.0 ps
    eco func: before: TC hold  worst     10.1 ps, total        0.0 ps
    eco func: before: BC hold  worst     -1.6 ps, total       -1.9 ps

One clock leaf was split (2 buffers), repair put 28 buffers on 20 nets
for slew, setup repair resized 76 cells (67 of them to a faster Vt) and
reached +5.3 ps against its 5 ps margin, and hold repair put in 169
buffers. 599 nets changed and 601 were routed again, by one incremental
pass and then the router's table from its first DRC pass on:

====== ===================== ============ ============
Try    Pass                  Elapsed      Markers
====== ===================== ============ ============
1      incremental           20 min 2 s   3,190
1      DRC, offset 0         22 min 46 s  855
1      DRC, offset -1        stopped      DRT-1231
2      incremental           19 min 33 s  1,870
2      DRC, offset 0         21 min 40 s  1,389
2      DRC, offset -1        6 min 11 s   866
2      DRC, offsets -2, -3   1 min 28 s   855
2      26 passes more        0 to 1 s     855
====== ===================== ============ ============

In the second DRC pass the router lost the access point of
``u_crossbar.g_output[2].data_reg[63]/SE`` (DRT-1231), and the stage's
retry took every net of that cell's wires and started the route again.
The second try ended with 855 markers (354 shorts, 225 rechecks, 124
spacing, 92 end-of-line keep-outs; 346 on M2, 214 on M3, 136 on M6),
which no later pass took up: each pass of the table ran in under two
seconds and left the same 855. The stage failed (FLW-0961) 104 minutes
after it began. On backend_7 the router's stock schedule mended the last
markers of its ECO in passes of its own (guide tiles and stubborn tiles)
that the one-pass-at-a-time commands do not run. The ECO went back to
the stock schedule (fe31b86).

6.2 Functional session, stock schedule (stopped)
------------------------------------------------

``make eco`` on fe31b86 ran the session again with the router's stock
schedule. Its edits came out the same in number (28 slew buffers, 76
resized cells, 169 hold buffers, 601 nets to route). The stock first
pass left 3,190 markers in 18 min 56 s, as the schedule of section 6.1
had, and in the stock second pass the router lost the access point of
``u_buffer3.g_prefetch[2].u_prefetch.g_entry[0].data_reg[15]/SE``
(DRT-1231) after 7 minutes. The retry started the route again, and the
run was stopped at 01:18, in its first pass, to leave the session time
to land. Both losses were on the scan-enable pins of scan flops near
the edits; on backend_7 the router found every pin. The retry costs a
whole route of the changed nets each time.

6.3 Shift session
-----------------

The shift session has not run on this database. On backend_7's ECO
database (``5_eco.odb``), the session read the shift mode as sign-off
had (-77.7, -62.2 and -61.6 ps at SS, TT and FF), found 972
endpoints under its 10 ps margin, put in 1,151 delay cells (0.5% of the
area) and reached +10.0 ps; it was stopped before its route, on one
thread, as a test of the script.

7 What was not run, and what follows
====================================

- No final database, view, project check or sign-off was made from this
  run; the last sign-off is backend_7's, whose figures stand in
  ``runs/signoff.csv``.
- The shift session has not routed its edits on any database.
- ``make correlation`` was not run.

Causes read from this run, for the next:

- The ECO's route loses a pin access point in its second pass (DRT-1231)
  and starts again, at 20 to 45 minutes a try. Destroying, before the
  route, the wires of every net on the cells beside each new or moved
  cell would give the router those pins from the start; it has not been
  tried.
- The two ECO sessions each route the whole block's windows in their
  first pass (19 minutes here). The shift session's edits could be made
  in the functional session's database before its route, if the shift
  SDC could be timed in the same session; OpenROAD's mode commands
  (``read_sdc -mode``, ``define_scene -mode``) crashed there (signal 11
  in ``Search::mutateTag``) on backend_7's database.
- Insertion: the latest ``clk_s`` registers (363.3 ps at SS on
  backend_7) are eleven of one gated leaf whose branch was padded to the
  latest median; a balance that bounds each branch's latest register is
  a clock-stage change.
