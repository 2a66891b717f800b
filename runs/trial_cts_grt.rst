.. ----------------------------------------------------------------------
.. trial_cts_grt.rst
.. Clock tree and global route on the trial placement
.. ----------------------------------------------------------------------

================================================
Runs c1 to c6, g1 and r1: clock tree and routing
================================================

1 What ran
==========

The clock tree, repair and global-route stages were first run on a copy of
placement_1 (the RTL as first written, WNS -152.8 ps before repair), in the
flow variant ``trial``, to try the scripts before the RTL settled. The
figures judge the scripts, not the present RTL. Short excerpts are in
``trial_cts_excerpts.txt`` and ``trial_grt_excerpts.txt``.

2 Clock tree
============

With the bank clock pins hung directly on a register tree net (c1 to c3),
hold at every corner was about -220 ps before repair. The report showed the
bank-side clock arriving more than 300 ps apart from the registers that
launch into the banks::

    314.0         network latency u_buffer0.g_prefetch[0].u_prefetch.g_entry[1].data_reg[118]$_DFF_P_/CLK
            642.6 network latency u_intake0.pin_data[96]$_DFF_P_/CLK

A clock buffer of its own beside each macro, on the register tree (c4 and
c6), brought hold before repair to -73 to -101 ps. Setup repair after the
tree then stalled at -36.4 ps from iteration 710 on (c5), so c6 bounds it at
800 iterations and repairs hold with the HB delay cells freed.

The tree of c6 is listed below, at SS with estimated parasitics.

======= ======= ======== =========== ======== =========
Clock   Sinks   Min ps   Median ps   Max ps   Skew ps
======= ======= ======== =========== ======== =========
clk_n   6,507   368.9    408.6       474.4    105.5
clk_s   6,507   366.9    411.6       525.5    158.6
clk_apb 1,216   280.9    299.3       340.4    59.5
======= ======= ======== =========== ======== =========

Both core trees miss the insertion limit of 350 ps and the skew limit of
80 ps; their medians lie 3 ps apart. Hold repair inserted 8,516 HB4 cells,
869.1 um2 or 6.80% of the cell area (limit 9%), of which 4,923 on scan
links, 867 at the bank inputs and 198 at ports.

3 Global route
==============

Global route (g1) on the c6 database, with the layer adjustments of
``route_pre_grt.tcl``, ended with no overflow and usage of 41% on M2 and
33% on M3, M4 and M6. Pin access found an access point for every pin,
macros included (``#macroNoAp = 0``, ``#stdCellPinNoAp = 0``), so the
upright banks' M4 pins are reachable; no detailed route has run yet.
Setup with global-route parasitics read -333.1 ps at SS, since the repair
at global route was left out to save run time.

4 Detailed route attempt
========================

A detailed route (r1) was started on the g1 database with the setup gate
lowered to -400 ps, only to find pin-access and rule problems. Its own pin
access pass again found an access point for every pin (``#macroNoAp = 0``).
The first pass took 51 minutes and left 35,654 markers, most on M2 (10,056
end-of-line keep-out, 2,745 shorts). The run was stopped 6 minutes into the
second pass, which was heading for about an hour with 31 GB in use, so no
routed database exists. Excerpts are in ``trial_route_excerpts.txt``.

5 Next
=======

The tree must be rebuilt on the present placement, with the register tree's
insertion brought under 350 ps (a stronger trunk on M5 and fewer levels)
before the skew can be judged, and setup repair must reach about -50 ps
before a detailed route is worth its 60 to 90 minutes.

The later c6 report, with the tree's own latency script, gave insertion of
437 and 440 ps, skew of 106 and 78 ps, medians 18.8 ps apart, and the bank
clock pins of clk_n at 415 to 455 ps, later than the register median of
373.5 ps. Raising M2's routing adjustment, moving each clock mux beside its
pin and a stronger bank clock buffer are the next changes to try.
