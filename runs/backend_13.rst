.. ----------------------------------------------------------------------
.. backend_13.rst
.. Arrival order of the newest cells through layout and sign-off
.. ----------------------------------------------------------------------

=====================================================================
Backend 13: arrival order of the newest cells, slew repair in the ECO
=====================================================================

1 Runs
======

``make route`` ran at commit 506bf26 in a fresh clone with an empty
``build/`` (synthesis at 15:31, detailed route done at 18:16), then
``SIGNOFF_RECORD=1 make signoff`` in the same clone at commit 9172058,
whose flow inputs up to the detailed route are those of 506bf26. The
only flow change between the two is the ECO's slew repair (section 3).

2 Cause and fix in the RTL
==========================

The cell buffer's window listed the pipe's oldest cells. With 24
channel-0 cells held for a port whose ingress pipe kept its credits, the
window filled with their entries, the cells of channels 1 and 2 that
followed stayed outside it, and two channels without entries were
ordered by channel. On a stream of channels 1 and 2 to another port the
bench's ``held_port`` test read, on the RTL of e3d11d6:

::

    ERROR cycle 375: out3 sent cell 0 of packet 7 (channel 2) from in1 ahead of 1 older cells, the oldest cell 3 of packet 6 (channel 1)
    ERROR cycle 23298: 2 of 8 streams beside held cells had cells above 8 cycles, worst 9 cycles, 378 cells over
    BENCH FAIL held_port: 10 errors

(depth 2; depths 3 and 4 read 1,135 cells over 8, worst 9 cycles). The
window now lists the pipe's newest cells. An arrival at a full window
pushes the first entry out, and that cell counts as old for its channel
(a count per channel). Old cells rank before listed ones, so cells held
for another port or on a stalled channel leave the window to the cells
that move. The window, the counts and the order bits are 55 flip-flops
per pipe (28 before).

``make bench-depths`` at d81d3e7 passed 41 of 41 runs:

::

    depth 2  held_port                  PASS    6 s  exit 0  held_port_cycles 5, held_port_over 0, held_port_order_faults 0
    depth 3  held_port                  PASS    5 s  exit 0  held_port_cycles 6, held_port_over 0, held_port_order_faults 0
    depth 4  held_port                  PASS    7 s  exit 0  held_port_cycles 6, held_port_over 0, held_port_order_faults 0
    depth 3  mixed_latency              PASS    2 s  exit 0  mixed_latency_cycles 4, mixed_latency_over 0
    depth 3  latency                    PASS    1 s  exit 0  latency_cycles 6, credit_latency_cycles 3
    bench-depths: 41 runs passed, workload at depths 2 4 at 544 Gb/s or more

The floorplan check in CI read 54.6% utilisation (54.3% before).

3 Cause and fix in the ECO
==========================

On backend_12 every slew miss of sign-off (12 pins at SS, 18 at FF) was a
load of ``net22445``, which the functional session's ``repair_design``
made by putting a BUFx16f ahead of 60 of the 61 loads of a net at
294 ps. Neither session timed the new net with a wire: the functional
repair ran with no estimate (EST-0027), and the shift session's SPEF read
took the global-route estimate off every net left without wires. After
the route the 165 um net read 332.6 ps at SS. The shift session now
estimates from its global routes after the mends and runs
``repair_design`` with a 30% slew margin (224 ps), the delay cells and
their nets held. On backend_12's final database, 99% of the nets with an
extracted load slew over 200 ps read at most 1.43 times their estimate.
A replay of backend_12's shift session up to its route split
``net22445`` (estimated worst load 248.6 ps before, 153.6 ps after) and
55 other nets with 93 buffers.

4 Stages
========

The stage figures, at SS unless named, from the flow's own reports:

=========================== ============== ============== ==============
Stage                       backend_12     backend_13     Note
=========================== ============== ============== ==============
Placement, before repair    -87.4 ps       -91.9 ps
Placement, after repair     -5.6 ps        -3.5 ps
Clock tree, after repair    -11.7 ps       -1.8 ps        hold FF -0.1 ps
Global route, setup         -0.0 ps        -9.8 ps        no overflow
Global route, hold SS/TT/FF +20.3/+17.0/   +14.2/+14.8/
                            +10.0 ps       -4.0 ps
Detailed route              100 min, 0     99 min, 0      8 passes
=========================== ============== ============== ==============

The ECO's functional session read setup -31.6 ps at SS on its extraction
and +5.1 ps after its repair, took out the balance's delay buffers above
any register later than 345 ps (the latest ``clk_n`` register stood at
419.0 ps), and left 780 changed nets to route. The shift session guarded
38,128 nets for functional setup, mended 26 hold endpoints with 31
delay cells, and its new slew repair found 75 violations and put 110
buffers in 69 nets. It routed 6,850 nets to no marker in 87 minutes:

::

    [INFO RSZ-0034] Found 75 slew violations.
    [INFO RSZ-0038] Inserted 110 buffers in 69 nets.
    eco shift: 6850 nets to reroute
    eco: 6850 nets rerouted without violation
    eco shift: after: WC hold  worst      9.8 ps, total        0.0 ps
    eco shift: after: TC hold  worst    -15.7 ps, total     -138.6 ps
    eco shift: after: BC hold  worst    -36.5 ps, total    -2086.9 ps

The final report (``backend/base/final/summary.rpt``):

::

    clk_n_insertion_ps                 395.3
    clk_n_skew_ps                      108.9
    clk_s_insertion_ps                 356.6
    clk_s_skew_ps                      67.8
    setup_WC_worst_ps                  -12.7
    hold_WC_worst_ps                   18.7
    hold_TC_worst_ps                   5.5
    hold_BC_worst_ps                   -12.3
    cells                              86943
    hold_buffer_share_pct              3.84

5 The clock tree of clk_n
=========================

The tree reports read ``clk_n`` insertion 355.1 ps after the tree
(326.6 ps on backend_12) and 417.9 ps after the global route (328.6
ps), skew 111.3 ps. A timing session on the global-routed database at
SS gives the latest register, ``last_reg`` of pipe 0's first prefetch
entry, its clock through the west spine and three balance buffers:

::

     2   13.3   23.0   76.4  160.9 ^ clk_n_spine_west_1/Y (BUFx16f_ASAP7_75t_SL)
     1    1.2   10.1   31.9  224.9 ^ rxb_clock_pad_11919533/Y (BUFx4f_ASAP7_75t_SL)
     1    1.5    8.7   15.7  240.6 ^ rxb_clock_pad_12019534/Y (BUFx4f_ASAP7_75t_SL)
     1    2.6   11.4   16.8  257.4 ^ rxb_clock_pad_12119535/Y (BUFx4f_ASAP7_75t_SL)
     9   14.2   23.2   65.5  415.3 ^ clkbuf_1_0__f_u_buffer0.g_prefetch[0].u_prefetch.g_entry[0].gated_clk_copy6/Y (BUFx12f_ASAP7_75t_SL)
                24.2    2.6  417.9 ^ u_buffer0.g_prefetch[0].u_prefetch.g_entry[0].last_reg$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The last stage of that gated subtree takes 65.5 ps for 14.2 fF, so its
wire runs far, and the balance put 48 ps of delay buffers ahead of a
branch that is already late. The ECO took those three buffers out, and
the latest register after it is pipe 0's write stage at 395.3 ps. The
cause in the tree builder's placement of pipe 0's gated subtrees under
the new placement is not traced further in this run.

6 Sign-off
==========

``scripts/signoff.sh`` on the final database: the build, the picture
and the scan shift through all 16 chains passed; ``make checks`` failed
on the clock figures (hold buffers, SLVT share and the four-state run
passed):

::

    clk_n  SS  insertion_ps               395.3   350.0  FAIL
    clk_n  SS  skew_ps                    108.9    80.0  FAIL
    clk_s  SS  insertion_ps               356.6   350.0  FAIL
    clk_n  TT  skew_ps                    102.7    80.0  FAIL
    clk_n  FF  skew_ps                    100.8    80.0  FAIL

``signoff run`` gave:

::

    FAIL  electrical   13 of 19 items passed, 326 s
            fail pending/slew/func/SS: nothing fails under the pending row rxb:electrical:slew/func/SS: remove the row
    FAIL  slack        34 of 39 items passed, 333 s
            fail hold/func/FF: -0.012325 ns (at least 0), u_buffer0.g_prefetch[0].u_prefetch.g_entry[1].slot_reg$_DFF_P_/QN to u_buffer0.g_prefetch[0].u_prefetch.head_slot$_DFF_P_/D; 20 of 30247 endpoints miss, by 0.1158 ns in all
            fail hold/shift/TT: -0.009891 ns (at least 0), in0_cell_data[34] to u_intake0.pin_data[34]$_DFF_P_/D; 10 of 45029 endpoints miss, by 0.03956 ns in all
            fail hold/shift/FF: -0.030729 ns (at least 0), in0_cell_data[34] to u_intake0.pin_data[34]$_DFF_P_/D; 122 of 45029 endpoints miss, by 1.413 ns in all
            fail output_hold/shift/FF: -0.002119 ns (at least 0), u_regfile.prdata[14]$_SDFFE_PP0P_/QN to apb_prdata[14]; 2 of 615 endpoints miss, by 0.003183 ns in all
            fail setup/func/SS: -0.01266 ns (at least 0), u_buffer0.window[2]$_SDFF_PP1_/QN to u_buffer0.arrival_order[0]$_DFF_P_/D; 12 of 30276 endpoints miss, by 0.04888 ns in all
    PASS  gatesim      24 of 24 items passed, 972 s
    SIGNOFF FAIL rxb (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

Every slew, capacitance and fanout item passed in both modes at every
corner; the electrical group failed only on the six pending rows of
backend_12's slew misses, which are removed. Bench, gate-level bench
(24 of 24, ``held_port`` included), coverage, mutants, equivalence,
crossings, DRC, LVS, routing, IR drop and power passed.

The worst setup path is the new order path of pipe 0: 846 ps of logic
from the window to the order bits, launched at 367.5 ps and captured at
289.0 ps, so the 78 ps of skew between two registers of one pipe costs
more than the path misses by. The functional hold misses sit in pipe 0's
prefetch under the same late branches. The shift-mode misses are
functional inputs into ``u_intake0``'s pin registers, each behind one
HB4 cell, whose capture clock reads 385.8 ps at FF.

Before and after:

=============================== ================= =================
Figure (sign-off unless named)  backend_12        backend_13
=============================== ================= =================
Setup, functional, SS           -1.5 ps           -12.7 ps
Hold, functional, FF            +8.8 ps (final)   -12.3 ps
Hold, shift, TT / FF            pass / pass       -9.9 / -30.7 ps
Slew over 320 ps                12 pins (SS)      none
``clk_n`` insertion, SS         327.6 ps          395.3 ps
``clk_n`` skew, SS              39.3 ps           108.9 ps
Cells (final report)            81,986            86,943
=============================== ================= =================

7 Not done
==========

The ``clk_n`` tree was not rebuilt: the cause of the late gated
subtrees in pipe 0 needs the tree and its global route read stage by
stage, and a run from the tree on takes about four hours. The ECO did
not mend the shift-mode input paths, and no scripted ECO on this
database was run. ``runs/signoff.csv`` keeps backend_9's figures, since
this run did not pass. The slew repair's margin was set from backend_12's
final database only.
