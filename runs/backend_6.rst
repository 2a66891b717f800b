.. ----------------------------------------------------------------------
.. backend_6.rst
.. Delivery pins beside the crossbar, placed through detailed route
.. ----------------------------------------------------------------------

=============================================================
Backend 6: delivery pins beside the crossbar, through routing
=============================================================

1 Run
=====

``make signoff`` on a clean clone of commit 8257516 (8 threads, 12 for
the detailed route). The build folder was a copy of backend_5's, so
synthesis, whose inputs hash the same, was kept and every later stage
ran again. Two changes separate the flow from backend_5's:

- ``flow/pins.tcl`` puts each pipe's delivery pins between its bank pair
  and the middle of its edge. Before, they took the longer stretch beside
  the pair, which for pipes 2 and 3, the inner pairs, lay on the far side
  of the pair (x 4.4 to 119.3 um for pipe 2). Pipe 2's delivery pins now
  run from x 179.2 to 200.7 um and pipe 3's from 212.8 to 234.2 um;
  pipes 0 and 1 are unchanged.
- The trunk's rule keeps double spacing on M5 to M7 at the minimum
  width. Twice the minimum width is not among the widths that the
  kit's width tables allow on these layers (0.024 then 0.120 um on M5,
  0.032 then 0.160 um on M6 and M7), and route trial l1 left 349 "rect
  only" markers on M5 along such wires.

2 Stage times
=============

========================== ============ =========================================
Stage                      Elapsed      Notes
========================== ============ =========================================
Synthesis                  0            kept from backend_5 by its input hash
Floorplan                  3 min
Placement                  31 min       global placement 16 min 30 s
Clock tree                 18 min       trunk, tree, balance, reorder, repair
Clock report               1 min
Global route               28 min       route 4 min 42 s, then repair
Global route report        1 min
Detailed route             see 7
========================== ============ =========================================

3 Placement
===========

Excerpt of ``build/flow/base/place/placement.rpt`` and the setup
summaries before and after placement repair (SS, ideal clocks):

::

    placed cells                  72925
    cell area                   10945.1 um2
    utilisation                    53.6 %
    before repair:  wns max -10.9   tns max -89.9
    after repair:   wns max -2.8    tns max -2.8

The table below compares the placement with backend_5's. Wire is the sum
of the nets' half perimeters on the placed database, read by a probe
kept outside the repository.

============================== ============ ============
Figure                         backend_5    backend_6
============================== ============ ============
Setup before repair (ps)       -77.6        -10.9
Setup after repair (ps)        -3.3         -2.8
Half-perimeter wire (um)       664,369      607,031
Wire of delivery data pins     24,256       6,061
============================== ============ ============

The worst paths before repair now run from the north reset synchroniser
and the allocator's pop flags to the allocator's engaged registers, as
in backend_4.

4 Cell padding trial
====================

Beside this run, the same commit with one site of padding on either side
of every cell in global and detailed placement (to ease M2 pin access in
the detailed route) was placed from the same floorplan. Its global
placement without the pins diverged: the half-perimeter wire went from
5.9e5 at iteration 390 to 1.6e7 at iteration 790, and the overflow stayed
between 0.49 and 0.51 up to iteration 4,900, 30 minutes in. The trial
was stopped, and the flow keeps no padding. A padded placement would
need its own target density and has not been tried again.

5 Clock tree
============

Excerpt of ``build/backend/base/cts/summary.rpt`` (placement parasitics,
clock wires at M5's resistance, SS):

::

    clk_n_insertion_ps                 349.1
    clk_n_skew_ps                      46.2
    clk_s_insertion_ps                 348.3
    clk_s_skew_ps                      36.2
    median_difference_ps               2.8
    setup_WC_worst_ps                  -4.3
    hold_WC_worst_ps                   16.8
    hold_TC_worst_ps                   11.2
    hold_BC_worst_ps                   9.7
    cells                              80209
    cell_area_um2                      12115.6
    slvt_share_pct                     10.1
    hold_buffer_share_pct              3.06

The trunk made 305 clock-gate copies (486 in backend_5). The balance put
in 129 delay buffers in its branch pass and 137 in its cell pass, and
left branch medians between 331.6 and 354.9 ps. Its branch pass aims at
348.9 ps, but the 15 ps step of its delay buffer rounds some branches up
to 352.8 ps, which the cell pass then takes as its target. Before repair
the tree read setup -90.9 ps and hold -14.6, -26.5 and -39.4 ps at SS,
TT and FF. The latest SRAM clock pin is ``u_buffer0.g_bank[0]`` at
369.9 ps, 20.8 ps after the latest register.

6 Clock trials on this placement
================================

Four trials of the tree stage ran on this placement (3 or 4 threads,
stopped before repair). Trial c8c, the flow as committed, gave the same
balance as the run itself at 8 threads. Trials c8a and c8b hung every tap
and gate buffer on the spine segments directly, without the cell buffer
between; c8b also took out the tree builder's root buffers. Trial c8d
rounded the balance's delay-buffer counts down instead of to the nearest
step. The options and edits of these trials were made in trial clones
and are not in the flow. Latest is the cell pass's target; the maximum
and skew are the probe's, over register and SRAM clock pins.

===== ======================================= ============ =============== ============= ============= =============
Trial Change                                  Latest (ps)  Branch medians  Delay buffers clk_n max,    clk_s max,
                                                                                         skew (ps)     skew (ps)
===== ======================================= ============ =============== ============= ============= =============
c8c   none                                    352.8        331.6 to 354.9  129 + 137     369.9, 67.0   349.1, 37.0
c8a   no cell buffers                         385.8        331.3 to 384.6  0 + 813       not probed    not probed
c8b   no cell buffers, root buffers removed   383.8        329.6 to 384.9  0 + 874       not probed    not probed
c8d   delay-buffer counts rounded down        347.7        313.7 to 343.4  70 + 122      355.0, 52.6   349.1, 48.7
c8e   c8d, trunk step 100 um                  356.6        324.1 to 349.2  70 + 129      362.5, 51.4   358.0, 52.5
c8f   c8d, trunk step 45 um                   340.2        308.8 to 336.1  70 + 107      342.9, 43.2   340.1, 46.3
c8g   c8d, trunk step 30 um                   369.6        335.1 to 364.6  70 + 140      not probed    not probed
===== ======================================= ============ =============== ============= ============= =============

Without the cell buffers each spine segment carries every tap and gate
buffer of its columns, and the far cells came 33 ps later. The cell
buffer stays. Rounded to the nearest step, the branch pass raises some
branches above the latest by up to half a step, and the cell pass then
pads every cell to that; rounded down, no branch passes the latest, and
the highest branch median fell by 11.5 ps, clk_n's latest pin (an SRAM
clock pin) by 14.9 ps, while clk_s's skew rose by 11.7 ps.

The trunk step sets both the number of spine drivers on the way to the
far columns and the load on each: at 60 um clk_n's spines have 3 drivers
a side, at 45 um 4, at 30 um 6 and at 100 um 2. A tap hangs on the
segment that starts before it, so a shorter step adds stages to the far
taps and a longer one loads each stage with more cell buffers and wire.
Of the four steps tried, 45 um gave the earliest target, 7.5 ps before
trial c8d's at 60 um, and maxima 12.1 ps (clk_n) and 9.0 ps (clk_s)
lower. A probe of c8c's stages (SS, placement parasitics) reads
23 to 25 ps for the root buffer and each spine driver, 11 to 15 ps of
wire between them, and the cell buffers' inputs at 176 to 218 ps; the
registers' medians lie 110 to 135 ps below the cell buffers, through a
tap or a gate buffer and its clock gate, the tree builder's root buffer
and one or two levels of tree.

7 Global route
==============

The global route ended without overflow after 10 extra iterations, in 4
minutes 42 seconds (backend_5: 66 tracks of overflow after 2 hours).
Excerpt of the final congestion report:

========= ============== ============ ============
Layer     backend_6 use  backend_5    backend_4
========= ============== ============ ============
M2        38.51%         38.96%       39.44%
M3        32.59%         36.87%       31.73%
M4        25.14%         31.91%       28.96%
M5        11.34%         17.64%       12.69%
M6        27.48%         30.35%       27.61%
M7        0.26%          2.41%        0.80%
Overflow  0              66           0
Wire      918,027 um     1,077,148 um 956,343 um
========= ============== ============ ============

In the congestion report of the fifth extra iteration, 169 of the 178
cells name clock nets alone, each with a usage of about 200 tracks
against a capacity of 14 to 27: the trunk's spines and the tree
builder's root nets, all with double spacing. Such a figure is more
likely a cost that the router puts on an edge where no single layer has
room for the wider rule than real demand. No cell was left at the end.

Excerpt of ``build/backend/base/grt/summary.rpt`` after repair
(global-route parasitics, SS):

::

    clk_n_insertion_ps                 356.6
    clk_n_skew_ps                      55.1
    clk_s_insertion_ps                 378.0
    clk_s_skew_ps                      61.9
    median_difference_ps               14.0
    setup_WC_worst_ps                  -2.4
    hold_WC_worst_ps                   10.0
    hold_TC_worst_ps                   10.5
    hold_BC_worst_ps                   10.0
    cells                              80811
    cell_area_um2                      12198.6
    slvt_share_pct                     10.4
    hold_buffer_share_pct              3.33

Repair took setup from -74.1 ps to -2.4 ps and hold from -21.3 ps to
met. clk_n's insertion at global route is 356.6 ps against 398.2 ps for
trial t6 on backend_4's placement. clk_s now ends later, at
``u_buffer3.g_prefetch[0]`` (378.0 ps), and its SRAM clock pins read up to
374.6 ps (``u_buffer3.u_descriptor_memory``).

8 Clock at global route
=======================

The same probe read the trunk's stages on the tree stage's database
(placement parasitics) and on the global-route database (global-route
parasitics). clk_s's maximum rose from 349.1 to 378.0 ps, and all of it
comes after one spine driver: the input of ``clk_s_spine_east_1`` moved
from 96.9 to 115.6 ps and its output by 23.9 ps, and every cell buffer
east of it arrives 25 to 28 ps later (cells 5 and 6), while the west
spine moved by at most 1.2 ps. The net of ``clk_s_spine_east`` got 123.1
um of M5 guides and 68.4 um of M6 for a box of 59.1 x 54.5 um, a detour
of about 78 um. It is the net that most cells of the fifth iteration's
congestion report named, at a usage of about 200 tracks: with double
spacing and only M6 running east-west over the banks, the router took
the spine round the cells that it could not give the rule. Trial t6's
west spine of clk_n (clock_trials_3) shows the same pattern.

Trial c8h took the rule off the trunk nets and combined it with the step
of 45 um and the counts rounded down (section 6), on this placement
through repair and global route (3 threads). Every spine net's guides
then stay within about its box (``clk_s_spine_east``: 69.5 um of M5 and
49.0 um of M6 for 46.1 x 54.5 um). The figures, from the stages' own
summaries:

============================ ============ ============ ============ ============
Figure                       backend_6    c8h          backend_6    c8h
                             tree         tree         global       global
============================ ============ ============ ============ ============
clk_n insertion (ps)         349.1        331.9        356.6        334.7
clk_n skew (ps)              46.2         32.2         55.1         33.0
clk_s insertion (ps)         348.3        340.1        378.0        359.0
clk_s skew (ps)              36.2         46.3         61.9         60.3
Median difference (ps)       2.8          0.8          14.0         0.7
Setup at SS (ps)             -4.3         -6.5         -2.4         -1.4
Hold at FF (ps)              +9.7         -1.0         +10.0        +10.0
Hold buffers (% of area)     3.06         3.07         3.33         3.28
============================ ============ ============ ============ ============

clk_s's 359.0 ps at global route is one register of cell 3_0, whose
median is 316.3 ps. The three changes went into the flow after this
trial; the detailed route of this run keeps the tree it was started with.

9 Detailed route
================

The detailed route started at 00:26 on 12 threads, alone on the machine
but for the clock trials above (3 or 4 threads each). Its pin access took
about 11 minutes. The passes, from the router's log:

====== ============ ========== ============ ============== ==============
Pass   Elapsed      CPU time   Markers      backend_4      Peak memory
====== ============ ========== ============ ============== ==============
0      47 min       8.9 h      37,810       36,765         30.4 GB
1      81 min       15.4 h     7,096        6,491          34.0 GB
2      62 min       11.6 h     5,739        not run        34.0 GB
====== ============ ========== ============ ============== ==============

After pass 2 the markers were, by kind and layer (the largest only):

::

    eolKeepOut      M2 2265   M3 211   M4 218
    EOL             M2 463
    Metal Spacing   M1 240    M2 122   M3 807   M4 81
    Short           M2 272    M3 162   M4 71
    Recheck         M2 255    M3 157
    CutSpcTbl       V3 103    V4 38    V5 54

No "rect only" marker appeared on M5: with the trunk at the minimum
width, the 349 of route trial l1 are gone. The rest is the pattern of
backend_4 and trial l1: M2's end-of-line keep-out between the pins of
neighbouring cells and M3's spacing above them, which each pass mends
slowly (7,096 to 5,739 in an hour of 12 threads). The route was
stopped at the start of its fourth pass, after 3 hours 20 minutes, to
free the machine for a run of the project's CI: at the rate of pass 2
it was hours from ending.

10 Placed picture
=================

``runs/backend_6_placed.png`` was drawn from the placed DEF by ``make
picture PICTURE_DEF=build/flow/base/place/rxb_placed.def`` (script
``scripts/layout_picture.py``): banks dark, cells grey, power straps green.

.. image:: backend_6_placed.png

11 What was not run
===================

The detailed route was stopped before it ended, so this run has no
routed database, ECO, extraction, final database, views or sign-off, and
the correlation of global-route and extracted delay is still unmeasured.
The clock settings of trial c8h went into the flow after its global
route and have not been routed in detail. The cell padding trial was
stopped in its global placement. Where the M2 markers cluster has not
been read, since the router writes its marker file only every fifth
pass.
