.. ----------------------------------------------------------------------
.. route_trials_1.rst
.. Detailed route with larger M2 and M3 reserves
.. ----------------------------------------------------------------------

=========================================================
Route trials 1: do M2 and M3 reserves shorten the router?
=========================================================

1 Question
==========

The detailed route of backend_4 spent 63 and 72 minutes on its first two
passes (12 threads), with most markers on M2 while M5 and M7 carried
12.7% and 0.8% of their capacity. Trial l1 of clock trials 2 showed that
global-route reserves of 0.60 on M2 and 0.45 on M3 (against 0.40 and
0.25) move a third of M2's demand and a fifth of M3's to M4 and M5 with
no overflow. This trial routes l1's global route in detail to see whether
the router's work falls with it.

2 Method
========

The global route of l1 (trunk t6 on backend_4's placement, commit
f34b274's flow with the reserves above, without the global-route repair)
was routed in detail by the stock step at 8 threads (``do-5_2_route``),
beside other runs on the machine's 15 cores. Backend_4 (stock clock tree,
reserves 0.40 and 0.25, 12 threads) is the reference; both have about
80,000 cells.

3 Results
=========

=========================== ======================== ========================
Figure                      backend_4 (0.40 / 0.25)  l1 (0.60 / 0.45)
=========================== ======================== ========================
Threads                     12                       8
Pin access                  8 min 56 s               9 min 17 s
Pass 0 elapsed              62 min 35 s              83 min 33 s
Pass 0 CPU time             10 h 05 min              10 h 38 min
Pass 0 markers              36,765                   35,913
Pass 0 peak memory          30.7 GB                  29.7 GB
Wire after pass 0           806,194 um               824,819 um
M2 / M3 / M4 wire           132,553 / 217,099 /      102,720 / 191,933 /
                            184,839 um               204,030 um
M5 / M6 / M7 wire           90,107 / 176,586 /       136,991 / 180,968 /
                            5,008 um                 8,174 um
Vias                        998,437                  981,535
=========================== ======================== ========================

Markers after pass 0 by layer and kind (selected rows):

=================== =============== ===============
Kind, layer         backend_4       l1
=================== =============== ===============
eolKeepOut M2       11,538          9,906
Short M2            2,422           1,349
Recheck M2          4,951           4,999
Metal spacing M3    1,900           1,644
Metal spacing M5    331             965
Short M5            371             762
Rect only M5        0               408
Short M6            287             503
=================== =============== ===============

4 Findings
==========

The reserves took a fifth of the wire off M2 and an eighth off M3, and
the M2 markers fell by 14% (end-of-line keep-out) to 44% (shorts); but
M5 and M6 gained as many, and the first pass cost the same CPU time
(10.6 against 10.1 hours) and left as many markers (35,913 against
36,765). M2's end-of-line keep-out rule, which dominates the first pass
at either setting, comes from pin access inside the cell rows rather
than from the global route's demand. The flow keeps 0.40 and 0.25
(commit f39806e).

Pass 1 left 6,324 markers against backend_4's 6,491, after 143.7
minutes and 18.3 CPU hours at 8 threads (backend_4: 72.2 minutes and 13.3
CPU hours at 12), with two global routes and clock trials beside it on
the machine, so its CPU time is not comparable; peak memory 32.7 GB.
The route was then stopped to free the machine. Its markers after pass 1:

=================== =============== ===============
Kind, layer         backend_4       l1
=================== =============== ===============
eolKeepOut M2       2,598           2,139
Short M2            264             185
Metal spacing M3    830             752
Rect only M5        0               349
Short M5            2               19
=================== =============== ===============

The M5 "rect only" markers (408 after pass 0, 349 after pass 1) appear
only with the trunk, whose spines and root nets are routed at double
width on M5 to M7; the router repairs few of them between passes. The
first detailed route of the trunk is therefore likely to end on them
unless the wide wires keep to rectangles, and this is to be checked
before the next full route.

5 What was not run
==================

No later passes, extraction, timing or sign-off of this route: it was a
run-time trial.
Cell padding in the rows and a lower placement density, the other means
of easing M2 pin access, have not been tried.
