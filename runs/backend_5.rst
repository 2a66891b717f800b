.. ----------------------------------------------------------------------
.. backend_5.rst
.. The present RTL and flow from an empty build, through global route
.. ----------------------------------------------------------------------

==========================================================
Backend 5: the present RTL and flow from an empty build
==========================================================

1 Run
=====

``make signoff`` on a clean clone of commit d43c40b with an empty
``build/`` (8 threads, 12 for the detailed route), started beside the
detailed route of route trials 1 (8 threads). It is the first run of the
present RTL (four-state fix), pin order, trunk, balance, scan reorder and
ECO stage together. At global route, with the reserves of 0.60 and 0.45
that commit d43c40b had set, the first global route needed more than 20
extra overflow iterations; once route trials 1 had shown that those
reserves do not shorten the detailed route, the run was stopped, the
reserves were set back to 0.40 and 0.25 (commit f39806e) and ``make grt``
resumed from the saved tree, every earlier stage being up to date by its
input hash.

2 Stage times
=============

========================== ============ =========================================
Stage                      Elapsed      Notes
========================== ============ =========================================
Synthesis                  5 min        1_2_yosys 4 min 40 s
Floorplan                  3 min 20 s   size, floorplan, macros, taps, grid
Placement                  24 min 25 s  global placement 14 min 32 s
Placement reports, repair  5 min
Clock tree                 22 min       trunk, tree, balance, reorder, repair
Clock report               1 min 40 s
Global route, 0.60 / 0.45  45 min       stopped after 22 extra iterations
Global route, 0.40 / 0.25  2 h 0 min    failed with overflow (section 5)
========================== ============ =========================================

Synthesis to the end of the clock stage took 62 minutes, against 48 for
backend_4 (stock tree).

3 Placement
===========

73,015 placed cells, 14,061 flip-flops, cell area 10,991.9 um2,
utilisation 53.7% of the fixed core. Setup at SS before repair -77.6 ps
(TNS -0.113 ns), against -5.3 ps for backend_4: the pins in index order
(commit b10e286) changed the placement. Placement repair left -3.3 ps
(TNS -8.2 ps), hold met.

4 Clock tree
============

Excerpt of ``build/backend/base/cts/summary.rpt`` (placement parasitics,
clock wires at M5's resistance, SS):

::

    clk_n_insertion_ps                 351.0
    clk_n_skew_ps                      48.1
    clk_s_insertion_ps                 359.9
    clk_s_skew_ps                      50.9
    median_difference_ps               1.5
    setup_WC_worst_ps                  0.1
    hold_WC_worst_ps                   17.9
    hold_TC_worst_ps                   15.1
    hold_BC_worst_ps                   10.0
    cells                              80718
    cell_area_um2                      12309.5
    slvt_share_pct                     10.8
    hold_buffer_share_pct              2.89

The trunk made 486 clock-gate copies; the balance inserted 142 and 136
delay buffers and left branch medians between 324.0 and 350.7 ps. Before
repair: setup -119.8 ps, hold -18.3/-19.1/-33.6 ps at SS/TT/FF; after
repair setup +0.1 ps and hold met. The scan reorder cut the links across
clock leaves from 10,504 to 2,091 and the chain wire from 64,000 to
51,662 um. The latest SRAM clock pin, ``u_buffer1.u_descriptor_memory``,
reads 398.3 ps. Clock trials 3 takes this tree apart.

5 Global route
==============

Neither global route converged. At 0.60 and 0.45 the router was still
in its extra overflow iterations after 22 of 30 when it was stopped. At
0.40 and 0.25 it ran three rounds of 30 extra iterations, taking the
double spacing off two clock nets between rounds (``GRT-0273``), and
stopped with ``GRT-0116`` after 2 hours; the stage saved
``5_1_grt-failed.odb``. Excerpt of the last usage table, with backend_4's
global route (same RTL but the four-state fix, old pin order, stock
tree) beside it:

========= ============== ========= ========== ==============
Layer     backend_5 use  Overflow  backend_4  Overflow
========= ============== ========= ========== ==============
M2        38.96%         2         39.44%     0
M3        36.87%         0         31.73%     0
M4        31.91%         3         28.96%     0
M5        17.64%         0         12.69%     0
M6        30.35%         61        27.61%     0
M7        2.41%          0         0.80%      0
Total     25.33%         66        22.20%     0
Wire      1,077,148 um             956,343 um
========= ============== ========= ========== ==============

Every cell of the final congestion report (28 cells, 86 signal nets and
5 clock nets) lies between x = 160 and 179 um, over
``u_buffer2.g_bank[1]`` (x 161.5 to 178.2 um, y 2.2 to 86.2 um) and the
descriptor memory above it: the column that separates pipe 2's channel
from the crossbar in the middle of the core. The banks block M1 to M4,
so over them M6 is the only horizontal layer, and it carries the clock
nets as well (clock nets are held to M5 to M7). The placement has 12.6%
more global-route wire than backend_4's and read -77.6 ps before repair
against -5.3 ps. Between the two placements the inputs changed in three
ways: the cell buffer's load of its open count (four-state fix) and the
chain ends of the scan stitch (both commit 205663b), and the pins in
index order (commit b10e286). The pin order moves every port along the
edges and is the likely cause, but no run has yet separated it: against
backend_4's floorplan the delivery ports' cell-data pins moved by 32 to
39 um on average and up to 104 um. Of the 91 nets in the congested cells,
most join pipe 2's channel (x 137 to 161 um) to the logic in the middle
of the core (x 180 to 230 um), among them bank read data of
``u_buffer2.g_bank[0]`` buffered at x 182 to 188 um, and a cluster of
pipe 2's intake and buffer logic fills the 13.6 um gap between the bank
and its descriptor memory (x 174 to 177 um, y 89 to 95 um).

``flow/pins.tcl`` puts a pipe's delivery pins on the longer stretch of
its half beside its bank pair. For pipes 0 and 1 (north edge) that
stretch lies toward the crossbar; for pipes 2 and 3 (south edge), whose
pairs stand nearer the middle, it lies on the far side of the pair (x 4
to 120 um for pipe 2), so their 136 delivery signals and the crossbar
logic that drives them cross the pair's columns, where M6 alone runs
horizontally. That arrangement was the same in backend_4, whose pins were
in handle order and whose global route converged after 11 extra
iterations; which bit order and which side suit the crossbar is the
next trial. The
trunk alone adds about 3.6% of wire (trial l1 on backend_4's placement:
991,039 um).

6 What was not run
==================

No detailed route, ECO, final database, views or sign-off: the run ended
at the global route. The pin order's effect on congestion has not been
separated from the other changes by a run with the old order.
