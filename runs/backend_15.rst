.. ----------------------------------------------------------------------
.. backend_15.rst
.. Shift-mode hold mends by pin and after the route, through sign-off
.. ----------------------------------------------------------------------

=====================================================================
Backend 15: shift-mode hold mends by pin, again after the route
=====================================================================

1 Runs
======

Backend_15 is backend_14's routed database (commit cd52291, clone
``/var/cache/rxb-t17a``, ``NUM_CORES=4``, placement from backend_13)
taken again through the ECO, the final database, the views and
``SIGNOFF_RECORD=1 make signoff`` at commit b632715, whose inputs up to
the detailed route are those of cd52291. Only the ECO changed
(section 3).

Backend_14's sign-off run had run the floorplan check, whose target
then built the placement, and with the thread count of that run (4)
against the adopted placement's stamp it rebuilt synthesis, the
floorplan and the placement. The placement came out the same file byte
for byte (sha256 ``fe5f5bc0...``), but its stamp was now the hash of its
inputs, and a first start of this run began the clock tree again and
was stopped. The placement was adopted again (``make adopt-place``,
which gives the stamp it had), ``make cts`` rebuilt the tree (report
equal to backend_14's: setup -15.1 ps, hold +10.0 ps at FF, ``clk_n``
333.6 ps), the global route's stamp matched its inputs, and the
detailed route's stamp, which the tree's target removes, was written
again with the hash that ``make`` computes for its unchanged inputs.
The floorplan check and ``make early`` now take an adopted placement
as it stands (commit b632715).

2 Cause of backend_14's shift-mode hold misses
==============================================

A timing session in shift mode on backend_14's databases before and
after its shift session (``5_eco_func.odb`` and ``5_eco.odb`` with their
extractions) showed two causes.

``in3_cell_data[90]`` into ``u_intake3.pin_data[90]``: before the shift
session, ``input621`` (BUFx2) drove the 26.5 fF net to the register
with a slew of 189 ps at its D pin and 56.6 ps of wire, and the path
read +11.4 ps at FF. The shift session's slew repair, which runs after
its mends, put ``wire24239`` (BUFx4f) on that net; the path then read
-18.5 ps at FF (-19.7 ps in sign-off). The mends had seen +11.4 ps and
added nothing.

``in0_cell_pass[1]`` and ``[0]`` and ``in0_cell_valid`` into
``u_intake0``: the capture registers hang on
``clkbuf_leaf_0_clk_n_tap_2_0_net`` at 347.3 ps at FF, 67.7 ps after the
register at the tree's mean arrival, so the paths missed by 46.0 to
51.4 ps before the session. The mends budget each delay cell by the
functional setup slack of the pin's net, the worst over all the net's
pins, and ``input223``'s net reads about 125 ps from another load, while
``u_intake0.pin_pass[1]/D`` itself had 404.6 ps. After one HB4xp67
(42 ps at FF) the budget left (44.3 ps) was below the next cell's cost,
and -8.1 ps stayed.

3 Change
========

The ECO (``flow/eco.tcl``, ``flow/eco_slack.tcl``):

* The functional session lists the functional setup slack of each pin as
  well as of each net. The mends, which put a delay cell ahead of one pin
  alone, are budgeted by the pin's slack less what the session's cells
  already took at that pin; the hold repair's guard stays by net.
* The shift session mends again after its slew repair, on new
  global-route estimates, and mends to 10 ps where it mended to 5.
* A third session, ``mend``, reads the shift session's routed database
  and its extraction, and with any shift-mode hold below 2 ps times the
  database in functional mode in a session of its own for the budgets,
  mends to 5 ps and routes its edits. With nothing missed, or no cell
  within the budgets, it passes the database on unchanged.

A trial of the mend session on backend_14's final ECO database (its
functional session run again for the lists, which came out as before:
338 changed nets, 1,344 listed) read -18.5 ps at FF before, found
197,285 pins below 500 ps of functional slack, and mended 13 endpoints
with 16 delay cells; it was stopped in its detailed route to leave the
memory to this run.

4 Stages
========

The ECO's sessions, from their logs (SS is WC, FF is BC):

=========================== ============== ============== ==============
Figure                      backend_14     backend_15     Note
=========================== ============== ============== ==============
Functional session          -26.2 to       -26.2 to       the same
                            +5.2 ps        +5.2 ps        session
Shift mends before slew     23 endpoints,  30 endpoints,  by pin
repair                      28 cells       37 cells
Shift mends after slew      --             29 endpoints,
repair                                     31 cells
Shift route                 5,246 nets, 0  5,414 nets, 0  91 min session
Shift, after route,         -1.2/-8.9/     +18.9/+16.1/
hold SS/TT/FF               -19.4 ps       -1.7 ps
Mend session                --             6 endpoints,   446 nets routed
                                           7 cells        to 0, 51 min
Mend, after route,          --             +21.6/+16.4/
hold SS/TT/FF                              +6.0 ps
=========================== ============== ============== ==============

The mend session read -0.2 ps at FF on its own extraction of the shift
session's database (the shift session had read -1.7 ps on its own), and
its functional timing listed 197,362 pins below 500 ps:

::

    eco mend: before: BC hold  worst     -0.2 ps, total       -0.2 ps
    eco mend: 197362 pins below 500.0 ps of functional setup slack
    eco: 6 hold endpoints mended with 7 delay cells
    eco mend: 446 nets to reroute
    eco: 446 nets rerouted without violation
    eco mend: after: WC setup worst    688.3 ps, total        0.0 ps
    eco mend: after: WC hold  worst     21.6 ps, total        0.0 ps
    eco mend: after: TC hold  worst     16.4 ps, total        0.0 ps
    eco mend: after: BC hold  worst      6.0 ps, total        0.0 ps

The detailed route of 446 nets took 51 minutes against 84 for 5,414:
the router's passes cover the whole block whatever the number of nets.
The ECO took 158 minutes in all (05:08 to 07:46).

The final report (``backend/base/final/summary.rpt``):

::

    clk_n_insertion_ps                 344.7
    clk_n_skew_ps                      47.7
    clk_s_insertion_ps                 339.2
    clk_s_skew_ps                      48.1
    median_difference_ps               1.5
    setup_WC_worst_ps                  0.6
    hold_WC_worst_ps                   30.1
    hold_TC_worst_ps                   16.4
    hold_BC_worst_ps                   9.2
    cells                              85855
    hold_buffer_share_pct              3.43
    slvt_share_pct                     10.2

5 Sign-off
==========

``scripts/signoff.sh`` on the final database (build done at 07:59):
the picture, the scan shift through all 16 chains, ``make checks``
(clock figures, hold buffers, SLVT share, four-state run), the view
checks and the floorplan check with their self-tests passed (10 of 10
steps):

::

    clk_n  SS  insertion_ps               344.7   350.0  PASS
    clk_n  SS  skew_ps                     47.7    80.0  PASS
    clk_s  SS  insertion_ps               339.2   350.0  PASS
    clk_s  SS  skew_ps                     48.1    80.0  PASS
    both   SS  median_difference_ps         1.5    25.0  PASS
    clk_n  FF  insertion_ps               243.4   350.0  PASS
    clk_s  FF  insertion_ps               236.7   350.0  PASS
    slvt_pct    10.18     32.0  PASS
    SS  total_pct                            3.43      9.0  PASS

Its ``signoff run`` (verdict at 08:19) failed only on the three pending
rows of shift-mode hold, under which nothing failed any more. With those
rows removed (commit dbb5e98), ``signoff run signoff/rxb.toml -j 14
--record`` on the same database (08:25 to 08:47):

::

    PASS  slack        39 of 39 items passed, 288 s
    PASS  clocks       16 of 16 items passed, 1093 s
    N/A   record       30 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record

Slack from sign-off's figures (ps):

=============== ========== ========== ==========
Check           SS         TT         FF
=============== ========== ========== ==========
Setup, func     +0.6       +200.0     +271.0
Hold, func      +30.1      +16.4      +8.1
Setup, shift    +687.1     +2,180.4   +2,881.7
Hold, shift     +20.4      +16.4      +4.7
=============== ========== ========== ==========

``signoff run signoff/rxb.toml --release`` on the same database, with
its own output folder (08:47 to 09:16):

::

    PASS  record       32 of 32 items passed, 0 s
    SIGNOFF PASS rxb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Power 113.3 mW (80.0 mW in the SRAMs), static IR drop 1.71% (12.0 mV),
clock slew at the register pins 48.6 ps at most. ``runs/signoff.csv``
holds this run's 30 figures.

6 Before and after
==================

=============================== ================= =================
Figure (sign-off unless named)  backend_14        backend_15
=============================== ================= =================
Verdict                         FAIL (slack)      PASS
Setup, functional, SS           +0.5 ps           +0.6 ps
Hold, functional, FF            +9.7 ps           +8.1 ps
Hold, shift, SS / TT / FF       -0.8 / -8.2 /     +20.4 / +16.4 /
                                -19.7 ps          +4.7 ps
clk_n insertion / skew, SS      345.1 / 48.1 ps   344.7 / 47.7 ps
clk_s insertion / skew, SS      338.1 / 47.1 ps   339.2 / 48.1 ps
Cells (final report)            85,808            85,855
Hold buffers                    3.41%             3.43%
ECO time                        90 min            158 min
=============================== ================= =================

7 Left open
===========

* The requirements sign a design off on one ``make signoff`` from a clean
  checkout. Backend_15 began from backend_13's placement, ran with
  ``NUM_CORES=4`` (the stage hashes carry it, so a clean ``make`` at the
  default 8 redoes every stage), had its detailed route's stamp written
  again by hand (section 1), and its ``SIGNOFF PASS`` came from a second
  ``signoff run`` on the same database after the pending rows were
  removed. The clean-checkout run stands in ``signoff/pending`` under a
  key of the project's own.
* The trial of the mend session on backend_14's database was stopped in
  its detailed route, so its result after the route was not read.
* The shift session's own extraction after its route read -1.7 ps at
  FF; the mend session's extraction of the same database read -0.2 ps.
  The difference was not traced.
* The hold-buffer report counts 30 repair cells with no timed functional
  path (class ``untimed``); they were not traced.
* The mend session's detailed route took 51 minutes for 446 nets, since
  the router's passes cover the whole block.
