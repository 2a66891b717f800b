.. ----------------------------------------------------------------------
.. backend_12.rst
.. Refill look-ahead through layout, ECO sized by functional slack
.. ----------------------------------------------------------------------

=========================================================================
Backend 12: refill look-ahead through layout, hold delay by setup budget
=========================================================================

1 Runs
======

Three things ran:

- ``make route`` at commit 1610a7a in a fresh clone with an empty
  ``build/``, then ``SIGNOFF_RECORD=1 make signoff`` in the same clone at
  commit 0e7a306, whose flow inputs up to the detailed route are those of
  1610a7a (sections 3 and 4). The RTL holds the refill look-ahead and
  the reset mends, and not the arrival order.
- Four sessions of the new shift-session ECO on backend_11's routed
  database, stopped before their detailed route (section 2).
- The arrival order (commit 1d20ab4) to a global route, in the local CI
  clone after its run (section 5).

2 Cause and fix
===============

On backend_11 the shift session's hold repair put HB4xp67 cells on
``in3_cell_pass[1:0]``, nets above the 150 ps guard of functional setup
slack. With their wires and load the cells took 172 and 190 ps, and
their slew slowed the input buffer behind them by about 50 ps, so
functional setup ended at -41.7 ps in sign-off. The mend that followed
stopped at 0 ps and left output ports alone, and ``apb_prdata[17]`` lost
5 ps of shift hold between the session and sign-off.

The functional session now lists every net below 500 ps of functional
setup slack. The shift session keeps its hold repair off the nets below
260 ps (240 ps for the worst cell seen, and a margin), and mends each
endpoint left with delay cells one at a time, to 5 ps of hold. Each cell
must leave 20 ps of a budget, the smaller of the pin's shift setup slack
and the listed functional slack of its net, less the setup slack that
the cells before it took, measured at the pin. An output port is mended
ahead of the buffer that drives it alone.

On backend_11's routed database, stopped before the ECO's detailed
route:

================================ ================= ======================
Shift session                    backend_11, after New, before its
                                 its route         route
================================ ================= ======================
Nets guarded                     19,227            30,991
Endpoints mended, cells          2, 2              29, 37
Least budget left at a mend      --                72.1 ps
Shift hold in the session, SS    +14.3 ps          +18.2 ps
Shift hold in the session, FF    -4.5 ps           +5.3 ps
Functional setup, SS             -53.6 ps (final)  +9.4 ps
================================ ================= ======================

The functional figure of the new session comes from a session of its own
on the database before the route, with extracted parasitics and global
route estimates for the 5,223 nets left to route; the same session read
functional hold -15.9 ps at FF and shift hold -80.8 ps on
``u_intake2.pin_data[115]``, where the shift session itself read +10.4 ps.
That path has no cell of the ECO on it, and its capture clock arrived
89 ps after the clocks' mean there, so these two figures come from the
estimates in place of routed wires and were not taken as results. The
detailed route of the run below decides them.

3 The run
=========

The floorplan's utilisation was 53.6%. Placement repair read -87.4 ps
before and -5.6 ps after, the clock tree's repair -109.8 ps before and
-11.7 ps after, and the global route gate setup -0.0 ps with hold
+20.3, +17.0 and +10.0 ps. The detailed route left no marker after ten
passes. In the ECO:

::

    eco func: before: WC setup worst    -22.6 ps, total     -230.0 ps
    eco func: 59320 nets below 500.0 ps of setup slack listed, 300363 pins read
    eco func: 364 changed nets left to route, 1319 nets listed for the shift session's route

The first shift session left ``u_intake0.pin_pass[0]`` at -20.9 ps of
hold with 69.6 ps of functional budget: the first guess for HB1xp67
(50 ps) left 19.6 ps, below the 20 ps that a cell had to keep. The ECO
was stopped before its detailed route, the mend now keeps 10 ps and takes
the largest cost measured in the session once a cell has been measured
(ec1814d), and the ECO ran again from its functional session:

::

    eco shift: 30978 nets guarded for functional setup
    [INFO RSZ-0046] Found 638 endpoints with hold violations.
    eco: 24 hold endpoints mended with 27 delay cells
    eco: 4745 nets rerouted without violation
    eco shift: after: WC hold  worst      8.3 ps, total        0.0 ps
    eco shift: after: TC hold  worst      9.1 ps, total        0.0 ps
    eco shift: after: BC hold  worst      0.6 ps, total        0.0 ps

No mended endpoint was left below 0 ps. The final report reads
functional setup -1.5 ps at SS (total -5.4 ps, from
``u_intake1.buffer_start[1]`` to a descriptor queue count and from the
write stage into bank 0 of pipe 0), hold +27.3, +15.9 and +8.8 ps
at SS, TT and FF, ``clk_n`` and ``clk_s`` insertion 327.6 and 337.1 ps,
skew 39.3 and 50.7 ps, hold buffers 3.92% of the cell area, 81,986 cells.

4 Sign-off
==========

``signoff run`` of ``scripts/signoff.sh`` (``-j 11``) on the final
database, lines from its summary as the groups ended:

::

    FAIL  slack        38 of 40 items passed, 352 s
      fail pending/output_hold/shift/FF: nothing fails under the pending row rxb:slack:output_hold/shift/FF: remove the row
      fail setup/func/SS: -0.001535 ns (at least 0), u_intake1.buffer_start[1]$_SDFF_PP0_/QN to u_buffer1.u_descriptor_queue.count[0]$_SDFF_PP0_/D; 5 of 29789 endpoints miss
    FAIL  electrical   7 of 13 items passed, 348 s
      fail slew/func/SS: 12 pins over; worst _084710_/A2 0.3326 ns (at most 0.32)
      fail slew/func/FF: 18 pins over; worst _084710_/A2 0.3445 ns (at most 0.32)
    FAIL  gatesim      22 of 24 items passed, 821 s
      fail synth/test=stream_rate,mixed_latency: ... BENCH FAIL mixed_latency: 1 errors
    OPEN  bench        17 of 18 items passed, 269 s

Functional setup went from -41.7 ps (backend_11) to -1.5 ps at SS, on
five endpoints of core paths and no longer on the ECO's cells, and
shift-mode output hold on ``apb_prdata[17]`` now passes, so its pending
row was stale. Every other slack item passed in both modes at every
corner. Slew is newly over the 320 ps limit on 12 pins at SS (18 at FF,
the same in both modes), worst 332.6 ps at SS on the ``A2`` input of
``_084710_``, an AO221 that drives ``u_buffer1.g_bank[0].u_bank.write_data[97]``;
backend_11's final database had no slew miss. The bench and gate-level
runs of ``mixed_latency`` fail as expected on this RTL, which predates the
arrival order. Placement, size, structure, grid, design, crossings
(10 of 10), equivalence, macros, parasitics, corners, LVS, power, IR
drop, routing, DRC and the RTL match passed. The verdict is not
SIGNOFF PASS; ``runs/signoff.csv`` stays backend_9's.

5 Trial of the arrival order
============================

Commit 1d20ab4 adds the arrival order between one intake and one
delivery port (112 flip-flops). In the local CI clone, after CI's own
placement, the clock tree and the global route ran on 4 cores beside
this run:

=============================== ====================== ======================
Stage                           backend_12             1d20ab4
=============================== ====================== ======================
Utilisation at the floorplan    53.6%                  54.3%
Placement, before repair        -87.4 ps               -100.0 ps
Placement, after repair         -5.6 ps                -4.5 ps
Clock tree, before repair       -109.8 ps              -122.9 ps
Clock tree, after repair        -11.7 ps               -5.0 ps
Global route, setup             -0.0 ps                +0.1 ps
Global route, hold SS, TT, FF   +20.3, +17.0, +10.0 ps  +11.2, +10.5, +7.2 ps
=============================== ====================== ======================

6 Stage times
=============

=========================== ============ ====================================
Stage                       Elapsed      Notes
=========================== ============ ====================================
Synthesis and floorplan     4 min        from 05:56
Placement                   15 min
Clock tree                  12 min
Global route                19 min       beside the ECO probes
Detailed route              100 min      beside CI and the trial
ECO, first try              9 min        stopped before its route
ECO, functional session     7 min        from 08:45
ECO, shift session          103 min      4,745 nets, beside CI
Final database              about 7 min
=========================== ============ ====================================

7 Not run or not met
====================

- Sign-off failed: functional setup -1.5 ps at SS on five endpoints,
  slew over 320 ps on 12 pins at SS (18 at FF), and the
  ``mixed_latency`` runs of bench and gate-level bench on this RTL. The
  cause of the slew misses was not traced in this run.
- ``scripts/signoff.sh`` tallied 10 project steps passed and sign-off
  failed (``SIGNOFF FAIL``: 22 passed, gatesim, slack and electrical
  failed, bench, coverage and mutants open).
- The RTL of the arrival order has reached only a global route (section
  5); it has not been through a detailed route or sign-off.
- The pre-route timing sessions of section 2 use estimates for the nets
  left to route; their functional hold and one shift hold figure
  disagree with the in-session figures and were not taken as results.
