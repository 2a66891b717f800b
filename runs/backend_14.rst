.. ----------------------------------------------------------------------
.. backend_14.rst
.. Clock tree columns by channel through layout and sign-off
.. ----------------------------------------------------------------------

===================================================================
Backend 14: clock tree columns by channel between the banks
===================================================================

1 Runs
======

Three trials began from backend_13's placed database, whose inputs are
those of commit cd52291 up to the placement (``make adopt-place``), and
ran the clock tree and the global route with ``NUM_CORES=4`` (``8`` for
the second). The first, whose flow files are those of cd52291, was then
taken through the detailed route, the ECO and sign-off in the same
clone (``/var/cache/rxb-t17a``): ``make route`` at cd52291, then
``SIGNOFF_RECORD=1 make signoff`` at cd52291 (no flow input changed between the two), both with
``NUM_CORES=4``. The detailed route and the ECO's routes ran on 14
threads, as always.

2 Cause in the clock tree
=========================

On backend_13, ``clk_n`` insertion rose from 355.1 ps after the tree to
417.9 ps after the global route, and skew from 52.4 to 111.3 ps. A timing
session on the tree's and on the global route's databases (placement
estimates on M5 against global-route estimates) compared the wire delay
of every clock net. Five nets that cross a bank grew by 23 to 34 ps, each
routed round the end of the bank with 93 to 154 um of M5 for 23 to 76 um
of reach:

============================================================== ======== ======== ==============
Net (driver's output)                                          Tree     Global   Route
============================================================== ======== ======== ==============
``clk_n_spine_west_net``                                       9.7 ps   43.5 ps  M5 154, M6 65
``clknet_0_...g_prefetch[0]...g_entry[0].gated_clk_copy6``     2.7 ps   36.3 ps  M5 133, M6 27
``clk_s_spine_west_net``                                       16.0 ps  48.8 ps  M5 106, M4 79
``clk_s_cell_3_0_net``                                         18.7 ps  42.9 ps  M5 93, M6 75
``clknet_0_...buffer1...g_prefetch[2]...gated_clk_copy2``      2.9 ps   25.8 ps  M5 112, M6 30
============================================================== ======== ======== ==============

The clock may use M5 to M7, and over a bank M2 and M4 are blocked by the
bank's obstructions, so M6 is the only east-west layer there. The
guides of backend_13's global route hold 5 to 7 M6 wires in most routing
cells (0.57 um, about 8 tracks) over the four central banks at mid-height,
against 1 to 3 over the outer banks: every signal between the west and
east halves crosses the central banks there. A clock net that crosses a
central bank competes for those tracks and is sent round.

The tree's columns were 50 um wide from the core's west edge, so a
column's cell buffer, taps and gate groups stood among registers on
both sides of a bank, and a clock gate's copies were split by span
alone.

3 Change and trials
===================

With ``RXB_TAP_COLUMNS = channels`` the columns end at the middles of the
eight full-height banks, so that each column holds the registers of one
channel between banks (and of the strips above or below the banks beside
it), and a gate's copies are split by column before they are split by
span: 270 copies where there were 396. Only the spine segments still
cross banks. ``RXB_SPINE_Y`` can put the spines at a row of their own.

Figures from the tree report and the global-route report, clk_n / clk_s,
at SS:

=============================== ================= ================= ================= =================
Trial                           Tree insertion    Tree skew         Route insertion   Route skew
=============================== ================= ================= ================= =================
backend_13 (50 um columns)      355.1 / 355.6 ps  52.4 / 40.3 ps    417.9 / 408.9 ps  111.3 / 91.3 ps
columns by channel              333.6 / 329.0 ps  33.2 / 37.1 ps    347.7 / 347.1 ps  45.7 / 50.3 ps
same, spines at 92 um           344.5 / 348.6 ps  34.3 / 46.1 ps    350.9 / 356.5 ps  41.9 / 49.3 ps
same, spines at 92 um, M4-M7    344.5 / 348.6 ps  34.3 / 46.1 ps    355.9 / 358.2 ps  46.1 / 49.1 ps
=============================== ================= ================= ================= =================

The spines at 92 um cross the central banks in the strip north of them,
where M6 holds 0 to 3 wires a cell over three of the four, but the cell
buffers of the south-west columns then hang 113 um of wire below the
spine, and the tree is later for it. Clock nets on M4 as well gave
nothing. The first trial went on. On its global route the largest clock
wire growth is 11.6 ps (a ``clk_register`` leaf), and two spine segments
still take a detour (``clk_s_spine_east_1_net`` 99 um of M5 for 47 um,
+10.2 ps; ``clk_n_spine_west_net`` +7.6 ps).

The global route of that trial read setup -0.2 ps at SS, hold +23.1,
+17.5 and +10.0 ps at SS, TT and FF, no overflow, 84,866 cells, 3,425
hold buffers (2.77% of the cell area; 3,933 on backend_13) and no hold
chain on a port (114 on backend_13).

4 Stages
========

The stage figures, at SS unless named, from the flow's own reports (the
placement is backend_13's):

=========================== ============== ============== ==============
Stage                       backend_13     backend_14     Note
=========================== ============== ============== ==============
Clock tree, after repair    -1.8 ps        -15.1 ps       hold FF +10.0 ps
Global route, setup         -9.8 ps        -0.2 ps        no overflow
Global route, hold SS/TT/FF +14.2/+14.8/   +23.1/+17.5/
                            -4.0 ps        +10.0 ps
Detailed route              99 min, 0      90 min, 0      8 passes
ECO                         123 min        90 min         shift route 84 min
Final, setup                -12.7 ps       +0.5 ps
Final, hold SS/TT/FF        +18.7/+5.5/    +29.8/+16.5/
                            -12.3 ps       +9.7 ps
Final, clk_n / clk_s        395.3 / 356.6  345.1 / 338.1  insertion
                            108.9 / 67.8   48.1 / 47.1    skew
=========================== ============== ============== ==============

The ECO's functional session read setup -26.2 ps at SS on its extraction
(total -357.0 ps), hold +19.8, +11.6 and +2.9 ps at SS, TT and FF, and the
latest registers at 344.9 ps (``clk_n``) and 338.2 ps (``clk_s``), so it
took out no balance buffer. Its repair ended at +5.2 ps (31 cells
resized) and put 119 hold buffers in, and it left 338 changed nets to
route. The shift session guarded 37,224 nets for functional setup and
mended 23 hold endpoints with 28 delay cells; two intake inputs kept
their misses, since their functional budget allowed one cell only:

::

    eco: hold -8.1 ps at u_intake0.pin_pass[1]$_DFF_P_/D left after 1 cells, budget 44.3 ps
    eco: hold -2.7 ps at u_intake0.pin_pass[0]$_DFF_P_/D left after 1 cells, budget 34.2 ps
    [INFO RSZ-0034] Found 55 slew violations.
    [INFO RSZ-0038] Inserted 90 buffers in 50 nets.
    eco shift: 5246 nets to reroute
    eco: 5246 nets rerouted without violation
    eco shift: after: WC hold  worst     -1.2 ps, total       -1.2 ps
    eco shift: after: TC hold  worst     -8.9 ps, total       -8.9 ps
    eco shift: after: BC hold  worst    -19.4 ps, total      -35.8 ps

The final report (``backend/base/final/summary.rpt``):

::

    clk_n_insertion_ps                 345.1
    clk_n_skew_ps                      48.1
    clk_s_insertion_ps                 338.1
    clk_s_skew_ps                      47.1
    median_difference_ps               1.7
    setup_WC_worst_ps                  0.5
    hold_WC_worst_ps                   29.8
    hold_TC_worst_ps                   16.5
    hold_BC_worst_ps                   9.7
    cells                              85808
    hold_buffer_share_pct              3.41
    slvt_share_pct                     10.2

5 Sign-off
==========

``scripts/signoff.sh`` on the final database (build done at 02:31,
sign-off's verdict at 03:31): the build, the picture, the scan shift
through all 16 chains, ``make checks`` (clock figures, hold buffers, SLVT
share and the four-state run) and the other project checks passed:

::

    clk_n  SS  insertion_ps               345.1   350.0  PASS
    clk_n  SS  skew_ps                     48.1    80.0  PASS
    clk_s  SS  insertion_ps               338.1   350.0  PASS
    clk_s  SS  skew_ps                     47.1    80.0  PASS
    both   SS  median_difference_ps         1.7    25.0  PASS
    clk_n  FF  skew_ps                     46.9    80.0  PASS
    slvt_pct    10.18     32.0  PASS
    FF     total        4261  434.0    3.41  8.0       -19.7

``signoff run`` gave 27 groups passed and one failed:

::

    FAIL  slack        36 of 42 items passed, 340 s
            fail hold/shift/SS: -0.000763 ns (at least 0), in3_cell_data[90] to u_intake3.pin_data[90]$_DFF_P_/D; 1 of 44777 endpoints miss, by 0.000763 ns in all
            fail pending/setup/func/SS: nothing fails under the pending row rxb:slack:setup/func/SS: remove the row
            fail pending/hold/func/FF: nothing fails under the pending row rxb:slack:hold/func/FF: remove the row
            fail pending/output_hold/shift/FF: nothing fails under the pending row rxb:slack:output_hold/shift/FF: remove the row
            fail hold/shift/TT: -0.008221 ns (at least 0), in3_cell_data[90] to u_intake3.pin_data[90]$_DFF_P_/D; 1 of 44777 endpoints miss, by 0.008221 ns in all
            fail hold/shift/FF: -0.019742 ns (at least 0), in3_cell_data[90] to u_intake3.pin_data[90]$_DFF_P_/D; 4 of 44777 endpoints miss, by 0.03725 ns in all
    SIGNOFF FAIL rxb (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

Functional setup (+0.5 ps at SS) and hold pass at every corner, and so
do shift setup and the output holds; the three pending rows of those are
removed. Electrical (slew, capacitance, fanout), clocks, bench (18 of
18 items), gate-level bench (24 of 24), coverage, mutants, equivalence,
RTL match, crossings, DRC, LVS, routing, power (113.3 mW, 80.0 mW in the
SRAMs) and IR drop (1.71%, 12.0 mV) pass.

The four shift-mode misses are functional inputs into intake pin
registers: ``in3_cell_data[90]``, ``in0_cell_pass[1]`` and ``[0]`` and
``in0_cell_valid``. In shift mode their input delay is 0 against the
clock of the register at the tree's mean arrival
(``u_buffer1...data_reg[55]``, 278.3 ps at FF), and the capture register
of ``in3_cell_data[90]`` is clocked at 330.9 ps, 52.6 ps later, behind
a data path of 46 ps with no delay cell. The shift session's own
extraction after its route read the same misses (-19.4 ps at FF, -8.9 ps
at TT); before its route, on whose estimates it mends, it had read
``in3_cell_data[90]`` at 0 ps or more and added nothing there, and it could give
``in0_cell_pass[1]`` and ``[0]`` one cell only within their functional
budget. Not mended in this run.

``runs/signoff.csv`` is left as it was (backend_9's figures), since this
run did not sign off.

6 Before and after
==================

=============================== ================= =================
Figure (sign-off unless named)  backend_13        backend_14
=============================== ================= =================
Setup, functional, SS           -12.7 ps          +0.5 ps
Hold, functional, FF            -12.3 ps          pass
Hold, shift, SS / TT / FF       pass / -9.9 /     -0.8 / -8.2 /
                                -30.7 ps          -19.7 ps
Shift hold endpoints missed, FF 122               4
Output hold, shift, FF          -2.1 ps           pass
clk_n insertion / skew, SS      395.3 / 108.9 ps  345.1 / 48.1 ps
clk_s insertion / skew, SS      356.6 / 67.8 ps   338.1 / 47.1 ps
Cells (final report)            86,943            85,808
Hold buffers                    3.84%             3.41%
Power                           115.8 mW          113.3 mW
=============================== ================= =================
