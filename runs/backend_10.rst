.. ----------------------------------------------------------------------
.. backend_10.rst
.. One make signoff from an empty build folder, with one ECO route
.. ----------------------------------------------------------------------

=====================================================================
Backend 10: the project checks on backend_9, the ECO in one route, and
one ``make signoff`` from an empty build folder
=====================================================================

1 Runs
======

Three things ran:

- The project's checks of ``scripts/signoff.sh`` (the steps after the
  build) on backend_9's final database, in the build folder that
  backend_9 left (section 2).
- A trial of the changed ECO on backend_8's routed database, in a clone
  of that build folder (section 4), stopped in the router's second pass
  so that the run below had the machine's memory for its own route.
- ``SIGNOFF_RECORD=1 make signoff`` at commit 29fcf49 in a fresh clone
  with an empty ``build/``, from 09:37 (sections 5 to 7).

2 Project checks on backend_9's final database
==============================================

The steps after the build in ``scripts/signoff.sh`` ran one after the
other on backend_9's final database (4 threads each):

=========================== ======= ========= ===========================
Step                        Result  Time      Note
=========================== ======= ========= ===========================
scan_sim                    pass    105 s     16 chains shifted
checks                      fail    661 s     ``clk_s`` 350.1 ps at SS
holdbuf_report              pass    483 s     4.07% at SS, TT and FF
checks_selftest             pass    352 s
check_views                 fail    246 s     shift model at SS, binding
                                              at FF
check_views_selftest        fail    9 s       the same item in a case
check_floorplan             pass    4 s
check_floorplan_selftest    pass    1 s
=========================== ======= ========= ===========================

The clock figures of ``make checks`` (extracted, registers only):

::

    clk_n  SS  insertion_ps               328.5   350.0  PASS
    clk_s  SS  insertion_ps               350.1   350.0  FAIL
    clk_s  SS  skew_ps                     56.3    80.0  PASS
    clk_s  TT  insertion_ps               280.1   350.0  PASS
    clk_s  FF  insertion_ps               245.7   350.0  PASS
    both   SS  median_difference_ps         2.6    25.0  PASS

The four-state run, the SLVT share (10.26%) and the hold buffers (4.07%
of the cell area; 2,672 cells on macro inputs, 903 on I/O, 788 on scan
links, 429 within one clock, 88 across ``clk_n`` and ``clk_s``) passed.
``make check-views`` failed one item:

::

    FAIL  liberty shift corner   view at SS; shift hold 25.1 at SS, 16.8 at TT, 8.9 at FF ps, binding at FF

The views of that database held one shift model, at SS, where run
signoff_1 had its worst shift hold; on backend_9's database the shift
hold that the check measures is worst at FF.

3 Changes
=========

Latest registers (commits 78ac72c, e0bebe0, ee17457). A probe of
backend_9's final database (SS, its SPEF) put the latest ``clk_s``
registers at 347 to 350.1 ps in the gated prefetch leaves of cell 4_0
and the write-stage leaf of cell 2_0, each behind a clock-gate copy
placed about 22 um from its gate buffer and a leaf buffer 23 um further
on, 30 ps after the clock's median of 319.4 ps. On the tree stage's
database the same branches read 325.9 and 340.1 ps at most, against a
median of 314.5 ps: the placement estimate did not see the routed leaf
wires. Cells 4_0 and 2_0 are near the root, and the balance had put six
and three delay buffers (about 16 ps each) ahead of their cell buffers.
The ECO's functional session now reads, on its extraction, the registers
of each core clock later than 345 ps (the limit less 5 ps), and takes
out the delay buffer of the balance nearest to each on its clock path
until the register's latency, less the delays taken out above it, is
within 345 ps. The buffers are chosen on the routed timing and taken out
together by moving each one's loads onto its input net; the merged nets
are then routed again globally before the repair. Taking them out one
at a time with ``remove_buffers`` stopped the session (GRT-0703 on a
merged net), and ``est::estimate_parasitic_net`` on a merged net crashed
it (commits 78ac72c and e0bebe0).

A trial of a narrower gate span (20 um for 40 um) was stopped after the
balance: it made 1,224 clock-gate copies against 305, the far
``clk_n`` gate buffers drove more of them, and the balance's latest
median rose from 340.2 to 349.8 ps, which would have set every branch
later.

One route for both ECO sessions (commit 5d61347). In backend_9 the
router's first passes took about 20 minutes each whatever the number of
nets, so the two sessions cost 85 and 73 minutes of routing. The
functional session now ends after its edits and the global route of the
changed nets: it takes the wires off the nets that its edits changed,
lists them with the nets beside its edits, and writes
``5_eco_func.odb``. The shift session reads that database with the
changed nets estimated from their global-route guides and every other
net from the SPEF of its extraction, makes its edits, and routes both
sessions' nets in one detailed route. The mix of parasitics was tried
first: on 48 nets whose wires were taken off backend_9's routed
database, the global-route estimate stood after the SPEF was read, and
the other nets took the SPEF's figures.

Sign-off beside the checks (commit d1f2267). ``scripts/signoff.sh`` runs
``signoff run`` with 11 jobs in the background while the project checks
run one after the other on the other cores.

Shift models at every corner (commit 29fcf49). The views stage writes
the shift-mode Liberty model at SS, TT and FF, and ``make check-views``
fails when the model of the corner where the database's shift hold
binds is missing. With the two models added to backend_9's views, the
check passed every item (``views at SS TT FF; shift hold 25.1 at SS,
16.8 at TT, 8.9 at FF ps, binding at FF``), and its self-test, which now
has a case with no shift model and one with the models filed under the
wrong corners, failed each of its nine cases as expected.

4 ECO trial on backend_8's routed database
==========================================

The trial ran ``make eco`` at commit ee17457 in a clone of backend_9's
build folder, whose routed database is backend_8's. The functional
session (09:14 to 09:26, 14 threads):

::

    eco func: before: WC setup worst    -29.3 ps, total     -430.4 ps
    eco func: before: clk_s latest register 350.3 ps
    eco: clk_s: 64 registers later than 345.0 ps, 0 of them with no delay buffer left to take
    eco: clk_n latest register at 328.5 ps after 3 delay buffers taken out
    eco: clk_s latest register at 338.1 ps after 3 delay buffers taken out
    [INFO RSZ-0032] Inserted 203 hold buffers.
    eco func: 828 changed nets left to route, 2817 nets listed for the shift session's route

The three buffers (16.2 to 16.6 ps each) stood ahead of cells 2_0 and
4_0 and on the path of ``u_buffer3.g_prefetch[0].u_prefetch.g_entry[1]``. Setup repair reached +5.4 ps in the session,
and hold repair put in 203 delay cells (169 on backend_9, which took no
buffer out). The shift session found 678 hold endpoints (-64.0 ps at
SS), edited 796 cells and routed 6,060 nets: 1,592 of its own edits,
2,817 of the functional session's, the nets beside its edits and 202
scan-enable nets. Its router's first pass took 22 min 36 s and left
16,737 markers (11,264 after the first pass of backend_9's functional
session, which routed 2,397 nets) at a peak of 37.3 GB; the second pass
had come down to 2,760 at 70% when the trial was stopped at 10:42.

5 make signoff from an empty build folder
=========================================

``SIGNOFF_RECORD=1 make signoff`` ran at commit 29fcf49 in a fresh clone
with an empty ``build/`` from 09:37:14 to 13:46:45, 4 hours 9 minutes
in all. The placement, tree, global route and detailed route equal
backend_7's and backend_8's (placed setup -10.9 ps, -2.8 ps after
placement repair; -6.5 ps after the tree; -7.1 ps at global route; the
same markers after each detailed-route pass: 36,796, 10,950, 454, 8,
5, 5, 0). The ECO's functional session made the trial's edits (three
delay buffers taken out, ``clk_s`` latest register 350.3 to 338.1 ps),
and the shift session routed the same 6,060 nets to no marker in
66 min 39 s (peak 39.4 GB). Its own extraction afterwards:

::

    eco shift: after: WC setup worst   1276.7 ps, total        0.0 ps
    eco shift: after: WC hold  worst     15.7 ps, total        0.0 ps
    eco shift: after: TC hold  worst     16.0 ps, total        0.0 ps
    eco shift: after: BC hold  worst     -0.5 ps, total       -0.5 ps

The final stage's own report (``build/backend/base/final/summary.rpt``):

::

    clk_n_insertion_ps                 328.3
    clk_s_insertion_ps                 339.5
    clk_s_skew_ps                      52.6
    median_difference_ps               3.0
    setup_WC_worst_ps                  -113.3
    setup_WC_total_ps                  -538.5
    hold_WC_worst_ps                   25.9
    hold_TC_worst_ps                   16.0
    hold_BC_worst_ps                   7.7
    cells                              81664
    cell_area_um2                      12285.6
    hold_buffer_share_pct              4.08

6 Verdict
=========

``scripts/signoff.sh`` passed 10 of its 11 steps: the build, the
picture, the scan shift through the 16 chains, ``make checks`` (clock
figures, hold buffers, SLVT share, four-state run), the hold-buffer
report (4.08% at SS, TT and FF), the checks' self-test, the views check
and its self-test, and the floorplan check and its self-test. The clock
figures of ``make checks``:

::

    clk_n  SS  insertion_ps               328.3   350.0  PASS
    clk_s  SS  insertion_ps               339.5   350.0  PASS
    clk_s  SS  skew_ps                     52.6    80.0  PASS
    clk_s  TT  insertion_ps               269.3   350.0  PASS
    clk_s  FF  insertion_ps               236.2   350.0  PASS
    both   FF  median_difference_ps         6.2    25.0  PASS

The insertion-delay item is met at every corner (``clk_s`` 350.1 ps at
SS on backend_9). Sign-off failed on slack alone:

::

    FAIL  slack        37 of 39 items passed, 241 s
    SIGNOFF FAIL rxb (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, record

(``lock`` is not applicable in a clone outside the project's folder.)
The final report's worst setup paths, all from ``in1_cell_valid`` into
``u_intake1`` (``take_middle[1]`` at -113.3 ps, ``buffer_start[1]``
-108.1, ``buffer_start[0]`` -95.8, ``take_middle[0]`` -82.7,
``buffer_start[2]`` -52.7 ps), begin with a delay cell
``hold22191`` (HB4xp67, 133.3 ps at SS) between the port and its input
buffer. The shift session put it there: it repairs shift-mode hold with
shift mode alone loaded, where these paths have over a nanosecond of
setup, and the functional mode is not timed after it. backend_9's
shift session, on a functional edit set without the three buffers taken
out, had put no such cell on that port (``input364`` is driven from the
port directly in its netlist), and sign-off read +1.4 ps there. The
``--record`` of this run wrote ``runs/signoff.csv`` in the run's clone;
that file is not taken into the project, whose ``runs/signoff.csv``
stays backend_9's, from a run that passed.

7 Stage times
=============

=========================== ============ ====================================
Stage                       Elapsed      Notes
=========================== ============ ====================================
Synthesis and floorplan     3 min        09:37 to 09:40
Placement                   18 min       beside the ECO trial's route
Clock tree                  11 min
Global route                17 min
Detailed route              75 min       14 threads; the ECO trial's route
                                         ran beside it for 16 minutes
ECO, functional             5 min        edits, no route
ECO, shift and route        73 min       6,060 nets, route 66 min 39 s
Final database              6 min
Views and picture           8 min        nine view sessions
Checks beside sign-off      34 min       sign-off 20 min at ``-j 11``
Whole ``make signoff``      4 h 9 min    09:37:14 to 13:46:45
=========================== ============ ====================================

The two sessions' edits in one route took the ECO from 176 minutes
(backend_9) to 78, and sign-off beside the checks took that part from
60 to 34 minutes; the whole run fits the five-hour aim.

8 What was not run, and what follows
====================================

- The release bars (``signoff run --release``) did not run, since
  sign-off failed.
- The shift session's hold repair must keep functional setup: either
  it times the functional mode's setup on the paths it edits (one mode
  at a time, since two modes in one session crash the tool), or a third
  session repairs functional setup without undoing the shift hold. No
  such change has been made or tried.
- The functional session's in-session setup (+5.4 ps) was not read
  again on extraction after the route, since its route now runs in the
  shift session.
