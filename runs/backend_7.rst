.. ----------------------------------------------------------------------
.. backend_7.rst
.. The present flow from an empty build folder through sign-off
.. ----------------------------------------------------------------------

==========================================================
Backend 7: the present flow, routed, extracted and judged
==========================================================

1 Run
=====

``make grt`` and then ``make signoff`` on commit fda9f19, in one checkout
with an empty ``build/`` (8 threads, 14 for the detailed route and the
ECO's route). The second command found every stage up to the global
route current by its input hashes and went on from there. The stages up
to global route are those of commit 652c398 (trunk repeater every 45 um,
balance counts rounded down, trunk nets on the default rule); fda9f19
adds the detailed route's pass schedule (section 5) and 14 route threads.

The machine of this run is faster than that of backend_6: the same
first detailed-route pass on the same database took 4.1 CPU hours here
and 10.9 there (section 5), so times in this record are not comparable
with earlier records one for one.

2 Stage times
=============

========================== ============ =========================================
Stage                      Elapsed      Notes
========================== ============ =========================================
Synthesis                  2 min        Yosys 1 min 42 s
Floorplan                  2 min
Placement                  13 min       global placement 6 min 21 s
Clock tree                 8 min        trunk, tree, balance, reorder, repair
Clock report               1 min
Global route               14 min       route, then repair
Global route report        1 min
Detailed route             77 min       pin access 2 min, seven passes 74 min
ECO                        66 min       extraction and repair 6 min, route 62 min
Final database and views   23 min       report, GDS, LEF, SDCs, five timing models
Project's checks           37 min       picture, scan shift, checks, views, floorplan
Sign-off                   23 min       ``signoff run`` at ``-j 12``
========================== ============ =========================================

The stages add up to 4 hours 26 minutes. The ECO's time is its stage
from start to the written database; the ECO stage was restarted by hand
afterwards (section 6), and the waits between commands are left out.

3 Placement and clock tree
==========================

Placement repeated backend_6's figure for figure, as the inputs hash the
same: 72,925 placed cells, 10,945.1 um2 of cell area, 53.6% utilisation,
-10.9 ps of setup at SS before repair. The clock tree and global route
repeated trial c8h (runs/backend_6.rst, section 6), whose settings the
flow has carried since 652c398.

4 Global route
==============

``build/backend/base/grt/summary.rpt`` (SS for setup and insertion, each
corner for hold, global-route parasitics):

::

    clk_n_insertion_ps                 334.7
    clk_n_skew_ps                      33.0
    clk_s_insertion_ps                 359.0
    clk_s_skew_ps                      60.3
    median_difference_ps               0.7
    setup_WC_worst_ps                  -1.4
    hold_WC_worst_ps                   10.2
    hold_TC_worst_ps                   12.6
    hold_BC_worst_ps                   10.0
    cells                              80628
    cell_area_um2                      12177.1
    slvt_share_pct                     10.3
    hold_buffer_share_pct              3.28

5 Detailed route
================

The stock router opens with three passes that rip up and route again
every net of every window, then turns to passes that reroute only the
nets of the windows that hold markers. On this block the second and
third full passes were most of the time (backend_6: 81 and 62 of its
190 minutes, with 7,096 and 5,739 markers left). ``flow/detail_route.tcl``
runs the router one pass at a time: the stock first pass, then the
stock table from its first marker-driven (DRC) pass on, stopping at the
first pass without markers and failing the stage if any are left after
the last. The passes, from ``5_2_route.log``:

====== ============================ ============ ========== ============
Pass   Stock entry, kind, offset    Elapsed      CPU time   Markers
====== ============================ ============ ========== ============
0      0, full, 0                   18 min 51 s  4.08 h     37,340
1      3, DRC, 0                    33 min 12 s  7.30 h     10,822
2      4, DRC, -1                   17 min 23 s  3.73 h     447
3      5, DRC, -2                   3 min 3 s    0.45 h     3
4      6, DRC, -3                   12 s         --         2
5      7, DRC, -4                   0 s          --         2
6      8, DRC, -5                   1 min 29 s   0.31 h     0
====== ============================ ============ ========== ============

Peak memory was 35.5 GB. The routed wire is 765,951 um with 986,364
vias.

Pass 0 is the stock pass on the same database as the stock route of
trial c8h's database that an earlier session ran on a slower machine
(its records did not survive that machine): there, pass 0 left the same
37,340 markers in 50 minutes and 10.9 CPU hours, and the stock full
pass 1 left 6,891 markers in 78 minutes and 16.7 CPU hours. Scaled by
pass 0's ratio of CPU time (2.67), that full pass would take about 6.3
CPU hours here, less than the DRC pass 1 of this schedule (7.3), which
also left more markers (10,822). The schedule's gain is in what follows:
its second DRC pass left 447 markers, where the stock route of backend_6
still had 5,739 after its third full pass and needed a DRC pass more. By
that estimate the schedule saves about one full pass, some 20 minutes
on this machine; no stock route ran on this machine to measure it.

After pass 0 the markers were, by kind and layer (the largest only):

::

    eolKeepOut      M2 11718  M3 1091  M4 1196
    Recheck         M2 5065   M3 3407  M4 990
    Short           M2 2448   M3 830   M6 526
    Metal Spacing   M3 2171   M2 743   M6 559
    EOL             M2 1883

and after pass 1:

::

    eolKeepOut      M2 1683   M4 651   M3 463
    Short           M2 1603   M3 534   M6 490
    Metal Spacing   M3 613    M6 499   M5 416

6 ECO on extracted parasitics
=============================

``make eco`` (``flow/eco.tcl``) extracted the routed database in a
session of its own and read the slack at each corner (own extraction,
the kit's one set of rules for all three corners):

::

    eco: before: WC setup worst    -33.5 ps, total     -258.7 ps
    eco: before: WC hold  worst      8.2 ps, total        0.0 ps
    eco: before: TC hold  worst     13.0 ps, total        0.0 ps
    eco: before: BC hold  worst      1.7 ps, total        0.0 ps

Setup fell from -1.4 ps at global route to -33.5 ps after extraction,
on 37 endpoints: crossbar output registers, bank write data and the
allocator's engaged registers. No register clock pin was over 60 ps of
slew in the session's timing, so no clock leaf was split. Repair put 22
buffers on 16 nets for slew and resized 37 cells for setup (-33.5 to
+0.02 ps); no hold endpoint needed a delay cell. 448 nets changed and
450 were routed again, every other net keeping its wires. The router's
stock schedule ran in its incremental mode:

====== ========================= ============ ============
Pass   Kind                      Elapsed      Markers
====== ========================= ============ ============
0      incremental               17 min 4 s   2,593
1      incremental               18 min 28 s  1,595
2      incremental               9 min 36 s   1,588
3      DRC                       9 min 44 s   69
4      guide tiles               2 min 50 s   7
5      guide tiles               30 s         5
6      guide tiles               0 s          5
7      stubborn tiles            1 min 45 s   0
====== ========================= ============ ============

The route took 60 minutes after 2 minutes 20 seconds of pin access, and
peaked at 38.3 GB; the stage ended at 17:58, 66 minutes after it began.
On the ECO's own extraction afterwards:

::

    eco: after: WC setup worst     -0.4 ps, total       -0.6 ps
    eco: after: WC hold  worst     14.4 ps, total        0.0 ps
    eco: after: TC hold  worst     14.1 ps, total        0.0 ps
    eco: after: BC hold  worst      8.7 ps, total        0.0 ps

Passes 1 and 2 routed nothing new and mended little (2,593 to 1,588
markers in 28 minutes); the first DRC pass took 1,588 to 69 in under 10.
A schedule of one incremental pass followed by the stock DRC passes, as
the main route now runs, is the next step for the ECO; it has not run.

The stage's script was edited on disk while the stage ran. OpenROAD
reads its script as it goes, so after the last command of the committed
script (the closing slack report above, with ``5_eco.odb`` already
written) it read the edited tail and stopped with a Tcl syntax error,
and make marked the stage failed. The committed script was restored,
the stage's stamp was written from make's own hash of its inputs, and
``make signoff`` went on from the final stage. The database is the one
the committed script produced; nothing of it was run again.

7 Final database and the project's checks
=========================================

The final stage reported on the final database with the platform's
extraction (``build/backend/base/final/summary.rpt``; SS for setup and
insertion):

::

    clk_n_insertion_ps                 332.2
    clk_n_skew_ps                      43.7
    clk_s_insertion_ps                 363.3
    clk_s_median_ps                    320.0
    clk_s_skew_ps                      62.9
    median_difference_ps               8.5
    setup_WC_worst_ps                  -0.4
    hold_WC_worst_ps                   14.4
    hold_TC_worst_ps                   14.1
    hold_BC_worst_ps                   8.7
    cells                              80800
    cell_area_um2                      12194.5
    hold_buffer_share_pct              3.40

Its electrical report lists five slew misses at SS, all on the inputs of
the five ``scan_mode`` leaf buffers (348 to 834 ps against 320 ps): the
root buffer stands near the port and drives the five leaves across the
whole die. No other pin is over the slew or capacitance limits.

``make checks`` on ``6_final.v`` and the final database, excerpts of
``build/signoff_steps/checks.log``:

::

    SS  total_pct                            3.40      9.0  PASS
    SS  shift_hold_worst_ps                 -77.7        -  info
    TT  shift_hold_worst_ps                 -63.0        -  info
    FF  shift_hold_worst_ps                 -61.4        -  info
    clk_n  SS  insertion_ps               332.2   350.0  PASS
    clk_n  SS  skew_ps                     43.7    80.0  PASS
    clk_s  SS  insertion_ps               363.3   350.0  FAIL
    clk_s  SS  skew_ps                     62.9    80.0  PASS
    both   SS  median_difference_ps         8.5    25.0  PASS
    clk_s  TT  insertion_ps               291.4   350.0  PASS
    clk_s  FF  insertion_ps               254.2   350.0  PASS
    slvt_pct    10.33     32.0  PASS
    CHECK xprop PASS

The four-state run of the final netlist passes: no control output is
unknown after reset, so the two causes found on signoff_1's netlist are
gone from a routed netlist too. ``make scan-sim`` on the final netlist
passed. Hold buffers by class at SS: macro inputs 2,645 (270.0 um2),
scan links 780 (79.6 um2), same-clock 432, I/O 129, cross-domain 74;
3.40% of the cell area at every corner.

8 Sign-off
==========

``make signoff`` ended with ``signoff run signoff/rxb.toml -j 12`` on the
final database (``build/signoff_steps/signoff.raw``):

::

    OPEN  electrical   7 of 13 items passed
      fail slew/func/SS: 5 pins over; worst rxb_scan_mode_leaf_416980/A 0.834 ns (at most 0.32)
    OPEN  slack        35 of 39 items passed
      fail setup/func/SS: -0.000387 ns, u_buffer1.refill[9]$_DFFE_PP_/QN to
           u_buffer1.pending[19]$_SDFF_PP0_/D; 2 of 29737 endpoints miss
      fail hold/shift/SS: -0.077725 ns, u_regfile.g_status[3].u_status_port.count_held[7]
           to u_regfile.count_copy[3][7]; 848 of 44175 endpoints miss
      fail hold/shift/TT: -0.062953 ns, scan_in[13] to ...g_entry[1].data_reg[34]/SI; 704 miss
      fail hold/shift/FF: -0.061376 ns, scan_in[13] to ...g_entry[1].data_reg[34]/SI; 632 miss
    PASS  drc          3 of 3 items passed
    FAIL  ir           2 of 3 items passed
      fail pending/*: nothing fails under the pending row rxb:ir: remove the row
    FAIL  clocks       16 of 17 items passed
      fail pending/*: nothing fails under the pending row rxb:clocks: remove the row
    FAIL  record       15 of 19 items passed
      fail setup_slack_ns: -0.000387, recorded as -0.13277 (within 0.0188)
    SIGNOFF FAIL rxb (not signed off): 25 passed; failed: ir, clocks, record;
      open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels

The slew items are the same five pins in both modes at every corner.
Functional setup passes at TT (+160.5 ps) and FF (+231.8 ps), functional
hold at every corner (+7.6, +13.8, +8.7 ps), shift setup at every corner
(+1,368.0 ps at SS). IR drop read 1.81% (12.6 mV) and clock slew 45.2 ps
at register pins, and both checks failed only on their stale open rows.
Power on the workload is 112.1 mW, 80.0 of it in the SRAMs; DRC found no
violation in its 93 windows (62,285 markers of rules that stock blocks
break too are not judged), LVS, routing, gate-level simulation (24 of
24) and equivalence pass. The record check failed since
``runs/signoff.csv`` still held signoff_1's figures.

With the open list renewed (the rows of IR drop, clocks, skew, hold
buffers and the four-state run removed, the rows of slack, electrical and
insertion delay rewritten), the same database was judged again by
``signoff run signoff/rxb.toml -j 12 --record``, which renewed
``runs/signoff.csv`` from its figures. Its outcome is given below.

::

    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN rxb (not signed off): 27 passed; open: slack, electrical;
      not applicable: frozen, antenna, rebuilt, levels, record

Every check that fails stands on the open list, with the same misses as
above. This second sign-off took 24 minutes.

9 What was not run, and what follows
====================================

- ``make correlation`` (global-route against extracted delay by net
  class) was not run on this database.
- The ECO schedule of one incremental pass followed by the stock DRC
  passes was written but not run, and is not in the flow.
- No stock detailed route ran on this machine, so the saving of the
  flow's pass schedule is an estimate (section 5).
- The release run (``signoff run --release``) was not made: the block is
  not signed off.

Causes read from this run, for the next:

- Slew: ``rxb_buffer_scan_mode`` (``flow/cts_repair.tcl``) inserts the
  root buffer without a place, by the port, and the root net spans the
  die to the five leaf buffers. A root at the leaves' centroid, or one
  repeater for each leaf, is the fix; the clock stage and all after it
  run again.
- Shift hold: the worst endpoints are register-interface copies
  (``count_held`` to ``count_copy``) and scan inputs, 61 to 78 ps short;
  the shift balance ahead of the ``clk_apb`` mux (nine delay buffers) is
  to be set from this extraction.
- Setup: -0.4 ps at two endpoints after the ECO had repaired to +0.02 ps
  on its own extraction; a setup margin in the ECO's repair covers that
  gap.
- Insertion: one ``clk_s`` register at 363.3 ps against a median of
  320.0 ps at SS.
