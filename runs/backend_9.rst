.. ----------------------------------------------------------------------
.. backend_9.rst
.. The ECO's route without in-session restarts
.. ----------------------------------------------------------------------

==============================================================
Backend 9: the ECO's route on backend_8's routed database
==============================================================

1 Run
=====

The run starts from backend_8's routed database, whose inputs hash the
same, and runs the ECO and the stages after it. ``make signoff`` ran
twice in one checkout: on commit 7b91f1f (section 3.1), whose ECO
failed in the functional session's route, and on commit 49c2c1f
(section 3.2). The routes ran on 14 threads.

2 Changes
=========

Rerouting beside the edits (7b91f1f). Every signal net of a cell in the
same row within 0.6 um of a new, resized or moved cell is routed again
on its old guides, and the router could start again up to three times
after DRT-1231 in the same session.

Scan-enable nets and restarts (49c2c1f). The scan flops' ``SE`` pin is
an M2 bar about 1 um long, and its access points lie at one end. A kept
wire that meets the bar at the other end leaves the pin with no access
point in a router window that holds only that end, and the router stops
with DRT-1231. Every scan-enable net (262 beyond those the edits already
dirtied, 344 in all with 15,036 pins) is now routed again. A session
that still loses a pin writes it to a list and fails; make then runs the
session again from its input, with the nets of that pin's cell routed
again, at most three times.

3 ECO
=====

3.1 Functional session on 7b91f1f (failed)
-------------------------------------------

From ``5_4_eco_func.log``:

::

    eco func: before: WC setup worst    -29.3 ps, total     -430.4 ps
    eco func: before: WC hold  worst     12.0 ps, total        0.0 ps
    eco func: before: TC hold  worst     10.1 ps, total        0.0 ps
    eco func: before: BC hold  worst     -1.6 ps, total       -1.9 ps
    eco: 1 clock leaf nets split, 2 buffers
    [INFO RSZ-0038] Inserted 28 buffers in 20 nets.
    [INFO RSZ-0051] Resized 76 instances: 9 up, 0 up match, 0 down, 67 VT
    [INFO RSZ-0032] Inserted 169 hold buffers.
    eco func: 599 nets changed by the edits
    eco: 272 edited cells, 907 cells beside them (with themselves), 2131 signal nets
    eco func: 2135 nets to reroute

The edits were backend_8's, as the inputs were. The router's passes:

====== ===================== ============ ============
Try    Pass                  Elapsed      Markers
====== ===================== ============ ============
1      0, incremental        20 min 43 s  7,216
1      1                     stopped      DRT-1231
2      0, incremental        22 min 14 s  12,992
2      1                     22 min 49 s  7,923
2      2                     11 min 29 s  7,759
2      3                     10 min 20 s  5,829
2      4                     2 min 5 s    5,758
2      5                     53 s         5,747
2      6 to 64               0 s each     5,747
====== ===================== ============ ============

The first try lost the access point of
``u_buffer3.g_prefetch[2].u_prefetch.g_entry[0].data_reg[15]/SE`` in
its second pass, the same pin as in backend_8's stock try, although the
cell was beside no edit. The second try, in the same session, began
from the first one's markers and stopped at 5,747, which passes 6 to 64
did not touch (each ran in under a second): 1,956 spacing, 1,243
end-of-line keep-out, 1,148 shorts and 998 rechecks, 3,119 of them on
M2, 1,321 naming a rail and 1,837 on clock nets. backend_8's
in-session retry had stopped the same way at 855. backend_7, whose
router lost no pin, ended with none. The stage failed (FLW-0961) at
04:53, 125 minutes after it began.

3.2 Functional session on 49c2c1f
---------------------------------

The session began at 04:56 from the same routed database and made the
same edits. Beside them 262 scan-enable nets went too, and 2,397 nets
were routed again (``5_4_eco_func_1.log``):

====== ===================== ============ ============
Pass   Kind                  Elapsed      Markers
====== ===================== ============ ============
0      incremental           19 min 58 s  11,264
1      incremental           21 min 46 s  2,764
2      incremental           14 min 59 s  2,408
3      DRC                   12 min 33 s  84
4      guide tiles           4 min 34 s   17
5      guide tiles           1 min 17 s   13
6      guide tiles           59 s         13
7      stubborn tiles        9 min 9 s    0
====== ===================== ============ ============

No pin lost its access point. The route took 85 minutes after 2
minutes 11 seconds of pin access and peaked at 38.3 GB, and the session
ended at 06:30, 94 minutes after it began. On the session's own
extraction afterwards:

::

    eco func: after: WC setup worst      1.4 ps, total        0.0 ps
    eco func: after: WC hold  worst     12.0 ps, total        0.0 ps
    eco func: after: TC hold  worst     16.7 ps, total        0.0 ps
    eco func: after: BC hold  worst      5.8 ps, total        0.0 ps

Setup fell by 3.9 ps from the +5.3 ps that repair had reached in the
session to the rerouted nets' extraction (by 0.4 ps on backend_7), so
the 5 ps margin kept it met.

3.3 Shift session
-----------------

The session began at 06:30 on ``5_eco_func.odb``
(``5_5_eco_shift_1.log``):

::

    eco shift: before: WC setup worst   1398.9 ps, total        0.0 ps
    eco shift: before: WC hold  worst    -75.5 ps, total   -21117.7 ps
    eco shift: before: TC hold  worst    -63.9 ps, total   -19241.3 ps
    eco shift: before: BC hold  worst    -65.8 ps, total   -20992.2 ps
    [INFO RSZ-0046] Found 654 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 819 hold buffers.
    eco shift: 1638 nets changed by the edits
    eco: 819 edited cells, 3057 cells beside them (with themselves), 3228 signal nets
    eco: 303 scan-enable nets added
    eco shift: 3531 nets to reroute

Repair took 35 seconds, against 80 s and 1,151 cells on backend_7's
database, where the delay row and the ``scan_mode`` repeaters were not
yet in. The router's passes:

====== ===================== ============ ============
Pass   Kind                  Elapsed      Markers
====== ===================== ============ ============
0      incremental           21 min 44 s  11,809
1      incremental           22 min 11 s  2,433
2      incremental           12 min 30 s  1,810
3      DRC                   9 min 33 s   65
4      guide tiles           1 min 31 s   15
5      guide tiles           30 s         15
6      stubborn tiles        5 min 22 s   6
7      guide tiles           4 s          0
====== ===================== ============ ============

No pin lost its access point. The route took 73 minutes 29 seconds and
the session ended at 07:52, 82 minutes after it began. On the session's
own extraction afterwards:

::

    eco shift: after: WC setup worst   1283.8 ps, total        0.0 ps
    eco shift: after: WC hold  worst     -1.7 ps, total       -1.7 ps
    eco shift: after: TC hold  worst      1.9 ps, total        0.0 ps
    eco shift: after: BC hold  worst     -1.0 ps, total       -1.0 ps

Shift hold is within 2 ps of met: one endpoint at SS and one at FF,
whose names the session does not print. The functional mode was not
timed again after the shift session's delay cells.

4 Final database and sign-off
=============================

The final stage and the views ran on ``5_eco.odb`` from 07:52 to 08:05.
The final stage's own report on its extraction
(``build/backend/base/final/summary.rpt``):

::

    clk_n_insertion_ps                 328.5
    clk_n_skew_ps                      28.6
    clk_s_insertion_ps                 350.1
    clk_s_skew_ps                      56.3
    median_difference_ps               2.6
    setup_WC_worst_ps                  -3.1
    hold_WC_worst_ps                   26.8
    hold_TC_worst_ps                   16.8
    hold_BC_worst_ps                   8.9
    cells                              81656
    cell_area_um2                      12284.9
    hold_buffer_share_pct              4.07

``scripts/signoff.sh`` was stopped after its picture step, and
``signoff run signoff/rxb.toml --only slack,electrical --out
build/signoff_b9 -j 8`` judged the final database (206 s):

=========================== ============ ============ ============
Item                        SS           TT           FF
=========================== ============ ============ ============
setup, functional           +1.4 ps      +149.9 ps    +212.6 ps
hold, functional            +26.8 ps     +16.8 ps     +8.9 ps
output setup, functional    +78.3 ps     +213.5 ps    +273.0 ps
output hold, functional     +78.1 ps     +37.8 ps     +14.4 ps
setup, shift                +1,281.5 ps  +2,559.1 ps  +3,149.8 ps
hold, shift                 +0.07 ps     +3.4 ps      +0.2 ps
output hold, shift          +109.4 ps    +58.0 ps     +27.6 ps
worst slew                  288 ps       271 ps       282 ps
=========================== ============ ============ ============

Every item of both groups passed; the groups failed only on their
pending rows, under which nothing failed any more (``nothing fails
under the pending row rxb:slack: remove the row``), and the rows
``rxb:slack`` and ``rxb:electrical`` were removed. The worst setup path
runs from ``u_allocator.g_input[1].pop_flops[0]`` to
``u_allocator.g_output[3].g_channel[1].next_reg``, and the worst shift
hold is at ``in2_cell_pass[1]`` into ``u_intake2.pin_pass[1]``. The
final stage's own report read setup -3.1 ps at SS where sign-off read
+1.4 ps. The full ``signoff run signoff/rxb.toml -j 12 --record`` then
judged the same database from 08:12 to 08:35:

::

    SIGNOFF PASS rxb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

and wrote its 17 figures to ``runs/signoff.csv``.

5 Stage times
=============

========================== ============ =========================================
Stage                      Elapsed      Notes
========================== ============ =========================================
ECO, functional, 7b91f1f   125 min      failed with 5,747 markers (section 3.1)
ECO, functional, 49c2c1f   94 min       2,397 nets, route 85 min, no marker
ECO, shift, 49c2c1f        82 min       3,531 nets, route 73 min, no marker
Final database and views   13 min       07:52 to 08:05
Project checks             not run      stopped before them
Sign-off, slack and elec.  3 min 26 s   ``--only slack,electrical``
Sign-off, full             23 min       SIGNOFF PASS, ``-j 12``
========================== ============ =========================================

The stages up to the detailed route are backend_8's and did not run
again.

6 What was not run, and what follows
====================================

- The project's checks (scan shift, hold buffers by class, clock
  figures, four-state run, views, floorplan) did not run on backend_9's
  final database. The sign-off that passed judged a
  database of a build folder whose stages up to the detailed route ran
  in backend_8, not one ``make signoff`` from an empty ``build/``.
- Each ECO session now takes about an hour and a half, most of it in the
  router's first three passes, which visit every window of the block.
  backend_7 found that passes 1 and 2 mend little. The schedule of one
  incremental pass and then the DRC passes left stuck markers on
  backend_8 only after a retry in the same session, which is now known
  to leave them with the stock schedule as well; it is the next thing to
  try for the ECO's run time, with the two sessions' edits in one route
  after it.
- Insertion: ``clk_s`` at one gated leaf (363.3 ps at SS on backend_7)
  waits for a balance that bounds each branch's latest register, a
  clock-stage change that reruns every stage after the tree.
- ``flow/config.mk``'s comment on the shift delay row still gives
  backend_7's ``clk_apb``-to-core paths over 150 ps at SS, where
  ``scripts/shift_hold_probe.tcl`` read +61.8 ps (backend_8's record);
  that part of the file is an input of the global route and of every
  stage after it, and it was not edited.
