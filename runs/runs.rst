.. ----------------------------------------------------------------------
.. runs.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------

===================
Euphrates-RXB runs
===================

1 Run table
===========

Each run of the flow that decided something is listed below with the stage
it reached. Setup figures are at SS with the SDC of the functional mode.
Until a clock tree exists they use ideal clocks and placement parasitics,
before any setup repair. Hold is not judged before the tree. Overflow is the
placer's routability estimate until a global route has run. Time is
the stage's elapsed time where it was recorded; runs beside each other on
the machine's 15 cores took longer than alone.

=========== ============ ========= ========= ========== ========= ===== ============== ================================ ============
Run         Stage        WNS (ps)  TNS (ns)  Hold (ps)  Overflow  DRC   Cell area um2  RTL                              Time
=========== ============ ========= ========= ========== ========= ===== ============== ================================ ============
placement_1 place        -152.8    -115.2    not run    1.78%     --    11,350.5       as first written                 --
placement_2 place        -128.7    -65.0     not run    see rec.  --    10,917.3       pipe and allocator paths         --
placement_3 place        -68.0     -4.7      not run    0.177     --    10,925.0       one-hot hand-over, 56566be       --
trial c5    cts repair   -36.4     -29.4     -103.0     --        --    --             as placement_1                   --
trial c6    cts, hold    see rec.  see rec.  repaired   --        --    12,777.5       as placement_1                   --
trial g1    global route -333.1    -331.9    -55.9      0         --    12,777.5       as placement_1                   --
trial r1    route pass 0 not run   not run   not run    0         35654 12,777.5       as placement_1, stopped          --
placement_4 place        -50.2     -4.2      not run    0.181     --    10,964.5       reset copies, 9da6bed            --
backend_1   cts, repair  -20.2     -0.07     +3.3       --        --    12,543.6       9da6bed                          --
backend_1   global g2    not run   not run   not run    17 cells  --    12,543.6       9da6bed, failed                  --
backend_1   global g4    not run   not run   not run    12 cells  --    12,543.6       9da6bed, stopped                 --
backend_1   global g5    -200.2    -28.5     -100.1     0         --    12,543.6       9da6bed, no repair               --
clock t10   cts, trial   -119.2    -24.4     -77.8      --        --    --             9da6bed, before repair           --
backend_2   global route -68.9     -1.09     -46.6      0         --    12,744.4       9da6bed, repaired                59 min
backend_2   route        --        --        --         --        0     12,744.4       9da6bed, 8 iterations            2 h 49 min
backend_2   final        -132.8    -4.91     -38.8      --        0     12,744.4       9da6bed, shift hold -240.2       --
eco_1       eco2 edits   +0.3      0         +0.5       --        --    --             9da6bed, flow estimate           --
eco_1       eco route    --        --        --         --        2.08M 12,744.4       9da6bed, stopped at 60%          --
signoff_1   signoff      -132.8    -4.91     -240.2     --        0     12,744.4       9da6bed, make signoff            1 h 57 min
placement_5 place        -31.1     -0.21     not run    0.172     --    --             9da6bed, second run              --
placement_5 place        -37.2     -1.78     not run    0.167     --    --             queue candidate                  --
placement_5 place        -19.5     -0.14     not run    see rec.  --    --             queue candidate, again           --
backend_3   place        -83.8     -3.69     not run    see rec.  --    --             84225e2                          --
backend_3   place a      -25.7     -0.74     not run    see rec.  --    10,971.0       e30aaf5, 8 threads               --
backend_3   place b      -18.4     -0.37     not run    0.157     --    11,007.2       e30aaf5, 4 threads               --
backend_3   place repair -1.3      -0.005    not run    --        --    10,971.0       e30aaf5, run a                   --
backend_3   cts, repair  -3.3      -0.02     +7.2       --        --    12,393.6       e30aaf5, estimated               --
backend_3   global route -4.9      -0.008    +0.7       0         --    12,579.6       e30aaf5, repaired                55 min
backend_4   place        -5.3      -0.014    not run    see rec.  --    10,963.9       e30aaf5, flow 3fbad80            22 min
backend_4   place repair -2.6      -0.007    not run    --        --    10,963.9       e30aaf5                          in place
backend_4   cts, repair  -0.9      -0.001    +9.3       --        --    12,362.3       e30aaf5, stock tree              18 min
backend_4   global route -66.5     -0.135    -3.2       0         --    12,561.1       e30aaf5, repaired                57 min
backend_4   route        --        --        --         --        6491  12,561.1       e30aaf5, stopped, pass 2         2 h 24 min
trunk t4    cts, trial   -96.4     -8.82     -35.3      --        --    --             e30aaf5, before repair           --
trunk t6    cts, repair  +0.2      0         +7.8       --        --    12,125.2       e30aaf5, trunk and reorder       about 40 min
trunk t6    global route +0.2      0         +4.5       0         --    12,253.4       e30aaf5, trunk and reorder       90 min
layer l1    global route not run   not run   not run    0         --    --             e30aaf5, t6 tree, M2/M3 reserves 7 min
backend_5   place        -77.6     -0.113    not run    see rec.  --    10,991.9       205663b, flow d43c40b            24 min
backend_5   place repair -3.3      -0.008    not run    --        --    10,991.9       205663b                          5 min
backend_5   cts, repair  +0.1      0         +10.0      --        --    12,309.5       205663b, trunk and reorder       22 min
backend_5   global l1    not run   not run   not run    stopped   --    12,309.5       205663b, 0.60/0.45, 22 extra it. 45 min
backend_5   global route not run   not run   not run    66        --    12,309.5       205663b, 0.40/0.25, failed       2 h 0 min
route l1    route pass 0 --        --        --         --        35913 --             e30aaf5, t6 tree, 8 threads      84 min
clock c3    cts, trial   -104.6    -13.5     -44.1      --        --    --             205663b, root buffers removed    about 12 min
clock c3    cts, repair  +2.2      0         +9.4       --        --    12,181.2       205663b, root buffers removed    about 25 min
backend_6   place        -10.9     -0.090    not run    see rec.  --    10,945.1       205663b, flow 8257516            31 min
backend_6   place repair -2.8      -0.003    not run    --        --    10,945.1       205663b                          in place
pad p8      place        not run   not run   not run    0.49      --    --             205663b, one site padding        stopped
backend_6   cts, repair  -4.3      -0.009    +9.7       --        --    12,115.6       205663b, trunk and reorder       18 min
clock c8a   cts, trial   --        --        --         --        --    --             205663b, no cell buffers         about 12 min
backend_6   global route -2.4      -0.005    +10.0      0         --    12,198.6       205663b, repaired                28 min
clock c8h   cts, repair  -6.5      -0.013    -1.0       --        --    12,106.9       205663b, step 45, no rule        about 26 min
clock c8h   global route -1.4      -0.004    +10.0      0         --    12,177.1       205663b, step 45, no rule        about 50 min
backend_6   route pass 2 --        --        --         --        5739  12,198.6       205663b, stopped in pass 3       3 h 20 min
backend_7   place        -10.9     -0.090    not run    see rec.  --    10,945.1       205663b, flow fda9f19            13 min
backend_7   place repair -2.8      -0.003    not run    --        --    10,945.1       205663b                          in place
backend_7   cts, repair  -6.5      -0.013    -1.0       --        --    12,106.9       205663b, as trial c8h            8 min
backend_7   global route -1.4      -0.004    +10.0      0         --    12,177.1       205663b, repaired                14 min
backend_7   route        --        --        --         --        0     12,177.1       205663b, 7 passes, own schedule  77 min
backend_7   eco          -0.4      -0.0006   +8.7       --        0     12,194.5       205663b, 450 nets rerouted       66 min
backend_8   global route -7.1      -0.008    +9.6       0         --    12,179.9       205663b, e057f33                 15 min
backend_8   route        --        --        --         --        0     12,179.9       205663b, 7 passes                84 min
backend_8   eco, own     +5.3      --        +10.0      --        855   --             205663b, route failed            104 min
backend_8   eco, stock   +5.3      --        +10.0      --        --    --             205663b, stopped, DRT-1231       47 min
backend_9   eco func     +5.3      --        --         --        5747  --             205663b, 7b91f1f, failed         125 min
backend_9   eco func     +1.4      0         +5.8       --        0     --             205663b, 49c2c1f, 2,397 nets     94 min
backend_9   eco shift    --        --        -1.7       --        0     --             205663b, 49c2c1f, shift hold     82 min
backend_9   final        +1.4      0         +0.07      --        0     12,284.9       205663b, sign-off --only slack   13 min
backend_10  route        --        --        --         --        0     12,179.9       205663b, 29fcf49, empty build    75 min
backend_10  eco          +5.4      --        -0.5       --        0     --             205663b, one route, 6,060 nets   78 min
backend_10  final        -113.3    -0.54     +7.7       --        0     12,285.6       205663b, SIGNOFF FAIL, slack     4 h 9 min
backend_11  global route +0.3      0         +6.3       0         --    --             65ccb1b, reset mends, empty      15 min
backend_11  route        --        --        --         --        0     --             65ccb1b                          90 min
backend_11  eco          +5.2      --        -4.5       --        0     --             65ccb1b, guard 150 ps            107 min
backend_11  final        -53.6     -0.17     +5.7       --        0     --             65ccb1b, shift cells on in3      --
trial 5da46 global route -1.5      -0.002    +7.7       --        --    --             5da46a0, 4 threads, stopped      --
backend_12  place repair -5.6      -0.01     not run    --        --    --             1610a7a, look-ahead, empty       15 min
backend_12  global route -0.0      0         +10.0      0         --    --             1610a7a                          19 min
backend_12  route        --        --        --         --        0     --             1610a7a                          100 min
backend_12  eco          --        --        +0.6       --        0     --             ec1814d, budget mend, shift      119 min
backend_12  final        -1.5      -0.005    +8.8       --        0     12,345.6       ec1814d, slew over on 12 pins    --
backend_13  place repair -3.5      -0.03     not run    --        --    --             506bf26, newest-cell order       15 min
backend_13  cts, repair  -1.8      -0.003    -0.1       --        --    --             506bf26, clk_n 355.1 ps          14 min
backend_13  global route -9.8      -0.01     -4.0       0         --    --             506bf26, clk_n 417.9 ps          27 min
backend_13  route        --        --        --         --        0     --             506bf26, 8 passes                103 min
backend_13  eco          --        --        -36.5      --        0     --             9172058, slew repair, shift      123 min
backend_13  final        -12.7     -0.049    -12.3      --        0     12,943.1       9172058, clk_n 395.3 ps          --
trial 1d20a global route +0.1      0         +7.2       0         --    --             1d20ab4, arrival order, 4 cores  --
trial 17b   global route -0.2      -0.000    +7.9       0         --    --             tree by channel, spines 92 um    --
trial 17c   global route -0.7      -0.002    +10.0      0         --    --             as 17b, clock on M4 to M7        --
backend_14  cts, repair  -15.1     -0.018    +10.0      --        --    --             cd52291, clk_n 333.6 ps          16 min
backend_14  global route -0.2      -0.000    +10.0      0         --    --             cd52291, clk_n 347.7 ps          22 min
backend_14  route        --        --        --         --        0     --             cd52291, 8 passes                90 min
backend_14  eco          --        --        -19.4      --        0     --             cd52291, shift route 84 min      90 min
backend_14  final        +0.5      0         +9.7       --        0     12,736.9       cd52291, clk_n 345.1 ps          --
backend_15  eco          --        --        +6.0       --        0     --             b632715, mend session            158 min
backend_15  final        +0.6      0         +9.2       --        0     12,739.8       b632715, sign-off PASS           --
=========== ============ ========= ========= ========== ========= ===== ============== ================================ ============

2 Records
=========

* placement_1.rst: first synthesis and placement, size and depth.
* placement_2.rst: after the first round of RTL timing work.
* placement_3.rst: after the second round, with the placed picture.
* trial_cts_grt.rst: clock tree and global route on a copy of placement_1.
* bench_1.rst: the top-level bench against the RTL, the rules it settled,
  the mutant scores and coverage.
* placement_4.rst: the frozen RTL placed, with its picture.
* backend_1.rst: clock tree, repair and routing of placement_4.
* clock_trials_1.rst: twelve clock-tree trials on placement_4, before
  repair.
* backend_2.rst: global route with repair and the detailed route of
  backend_1's tree.
* eco_1.rst: the timing ECO round on backend_2, its edits and why its
  detailed route was stopped.
* placement_5.rst: the frozen RTL placed again and a candidate change of
  the descriptor queue (placement_5_queue.diff), with the spread between
  runs of one netlist.
* signoff_1.rst: the first end-to-end ``make signoff``, its verdict and
  misses (excerpts in signoff_1_excerpts.txt, figures in signoff.csv).
* grid_trials_1.rst: power-grid variants against the drop at the
  descriptor memories, and the chosen straps.
* backend_3.rst: the placements of the changed RTL, its placed setup
  repair, the tree of trial t10 and the global route (excerpts in
  backend_3_excerpts.txt, placed picture backend_3_placed.png).
* eco_2.rst: the cause of eco_1's markers and the recipe of the ECO
  stage, tried on the flow's stock gcd example.
* backend_4.rst: the present RTL from an empty build folder, with the
  stock tree, to the second pass of the detailed route (stopped), and
  the layer trial l1 on the trunk's global route.
* clock_trials_2.rst: the designed core trunks, their balance and the
  scan reorder, on backend_4's placement.
* backend_5.rst: the present RTL and flow from an empty build folder,
  through the clock tree to a global route that ended with overflow over
  a bank of pipe 2.
* route_trials_1.rst: the detailed route of trial l1's global route,
  whose larger M2 and M3 reserves left the router's work unchanged.
* clock_trials_3.rst: where the trunk's insertion delay goes (the west
  spine's detour at global route, the tree builder's root buffers), and
  trials c1 to c3 on backend_5's placement.
* backend_6.rst: delivery pins beside the crossbar, which took the global
  route from 66 tracks of overflow to none, the trunk at minimum width,
  the cell padding trial p8 and the clock trials c8a to c8d, through the
  detailed route.
* backend_7.rst: the present flow from an empty build folder through
  the detailed route by the flow's own pass schedule (no marker left
  after seven passes), the first ECO on rxb's routed database, the final
  database and sign-off.
* backend_8.rst: the causes of backend_7's shift-mode hold and
  ``scan_mode`` slew, the shift balance set from extraction, repeaters
  on ``scan_mode`` and the ECO in a functional and a shift session.
* backend_9.rst: the ECO on backend_8's routed database, the cause of
  its lost pin access (scan-enable bars) and of the markers left by a
  retry in the same session, and the restart from the session's input.
* backend_10.rst: the project checks on backend_9's final database, the
  latest-register trim and the one ECO route, and one ``make signoff``
  from an empty build folder (4 h 9 min), which failed sign-off on a
  functional setup path that the shift session's hold repair slowed.
* backend_11.rst: the reset mends of the RTL through one ``make
  signoff`` from an empty build folder, the shift session's guard on
  functional setup and its probes, and a trial of the allocator's rate
  and latency mends to a global route.
* backend_12.rst: the refill look-ahead through one ``make signoff``
  from an empty build folder, the shift session's hold delay sized
  against functional slack (setup -1.5 ps, shift hold met, slew over on
  12 pins), and a trial of the arrival order to a global route.
* backend_13.rst: the arrival order of the newest cells through one
  ``make signoff`` from an empty build folder, the ECO's slew repair
  ahead of its route, and the clock tree of ``clk_n`` that the new
  placement made late (insertion 395.3 ps, skew 108.9 ps).
* backend_14.rst: clock tree columns that end at the banks' middles,
  with trials of the spine row and of M4 for the clock, through the
  detailed route, the ECO and sign-off from backend_13's placement
  (functional timing and the clock figures met, shift hold missed on
  four intake inputs by up to 19.7 ps).
* backend_15.rst: the shift-mode hold mends budgeted by pin, mended
  again after the shift session's slew repair and by a mend session on
  the routed database, from backend_14's detailed route through the ECO
  and sign-off (``SIGNOFF PASS``, shift hold +4.7 ps at FF).
