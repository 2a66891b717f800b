.. ----------------------------------------------------------------------
.. backend_3.rst
.. The changed RTL placed, its clock tree and global route
.. ----------------------------------------------------------------------

==============================================================
Run backend_3: the changed RTL through placement and the tree
==============================================================

1 Purpose
=========

Run signoff_1 (make signoff at 00e7134, database of backend_2) left
slack, clocks, electrical and IR drop open, and placement_4 read -50.2 ps
at SS before repair against the placed aim of about -47 ps. This run
implements again, in ``build/`` with the committed flow, the RTL of
commits 84225e2 and e30aaf5 (descriptor queue, specification section
11) with the flow of commit d914360:

* the grid of run grid_trials_1 (more M5, M6 and M7 straps at the
  descriptor memories);
* the clock-tree settings of trial t10 of run clock_trials_1;
* ``scan_mode`` buffered in the clock-tree stage, and the shift-mode
  balance of the ``clk_apb`` tree before global routing (both were edits
  of the ECO round, run eco_1);
* a setup repair of the placed design with ideal clocks
  (``flow/place_repair.tcl``), after the stock steps' placed report;
* slew and capacitance margins of 10% in the global-route repair.

Placement ran on 8 threads, the clock tree and global route on 8, as in
backend_1 and backend_2.

2 Synthesis and placement
=========================

Synthesis of e30aaf5 gave 73,272 cells (73,190 at the frozen RTL). The
netlist was placed twice: once in ``build/`` (run a, 8 threads) and once
in a second clone and build folder (run b, 4 threads); the two
netlists are the same but for Yosys's source attributes. Figures are at
SS with ideal clocks; "before" is the stock steps' placement (global
placement, slew and capacitance repair, legalisation), "after" adds the
setup repair of ``flow/place_repair.tcl``.

================================ ========== ============= ============= ===============
Run                              Placed     Before, WNS   After, WNS    Repair
                                 cells      ps / TNS ns   ps / TNS ns
================================ ========== ============= ============= ===============
a, 84225e2 (no kept nets)        72,479     -83.8 / -3.69 not run       --
a, e30aaf5                       72,467     -25.7 / -0.74 -1.3 / -0.005 18 Vt swaps
b, e30aaf5                       72,683     -18.4 / -0.37 -3.0 / -0.006 10 Vt swaps
================================ ========== ============= ============= ===============

The first placement of 84225e2 read -83.8 ps on the cone from the
prefetch valid flags through the refill choice into the descriptor
queue's count, with eight gates behind the choice and weak drivers on
long placed wires (an ``AO21x1`` at 134 ps of slew). That led to commit
e30aaf5. Its two placements read -25.7 and -18.4 ps before repair, both
within the aim; their worst endpoints are the pending vector and the
queue's word registers, off the choice. The placement repair took run a
to -1.3 ps by 18 threshold-voltage swaps.

Run b repeated itself exactly: the same netlist placed again on 4
threads in the same clone gave the same database at every placement step
(equal checksums). Runs a and b differ in thread count and clone, and
land 7.3 ps apart before repair.

3 Clock tree (run a)
====================

The tree was built on run a's placement with the settings of trial t10
(clock muxes SLVT at their pins, each with a ``BUFx16f`` root buffer;
88 clock gates made ``ICGx4`` in SLVT; no obstruction-aware buffering;
clusters of at most 16 registers within 20 um). ``scan_mode`` was
buffered in this stage (33 loads in five groups). Before repair, setup
read -117.5 ps at SS and hold -62.8, -75.5 and -86.0 ps at SS, TT and FF;
after repair, -3.3 ps of setup and +10.1, +14.5 and +7.2 ps of hold.

The stage's report (``make report STAGE=cts``, estimated parasitics at
SS) against backend_1's tree:

================================== =============== ===============
Figure                             backend_1       backend_3 a
================================== =============== ===============
clk_n insertion / skew, ps         443.6 / 103.5   363.3 / 87.4
clk_s insertion / skew, ps         391.6 / 59.7    298.1 / 44.8
clk_apb insertion / skew, ps       312.1 / 50.9    255.5 / 22.9
core medians apart, ps             11.9            29.3
hold buffers, share of cell area   8.21%           7.01%
cell area, um2                     12,543.6        12,393.6
SLVT share                         8.0%            8.0%
================================== =============== ===============

Insertion on ``clk_s`` now meets 350 ps in this estimate and ``clk_n``
misses by 13.3 ps; skew misses 80 ps on ``clk_n`` by 7.4 ps; the two
core medians are 29.3 ps apart against 25. The latest ``clk_n`` sinks
are bank clock pins (up to 373.8 ps). Hold buffers fell by 154 um2, with
5,225 of the 8,515 chains on scan links, 731 at macros and 64 at ports.

In shift mode, with placement parasitics, the ``clk_apb`` tree's median
sink now arrives 63, 48 and 39 ps before the core trees' at SS, TT and FF
(110, 80 and 64 ps on backend_1's tree). ``RXB_SHIFT_BALANCE`` was set to
nine from these figures (``flow/config.mk`` gives the reasoning).

A later probe routed each tree database globally in a session of its own
and read the same medians on global-route parasitics, without the nine
buffers. Backend_1's tree read 284 and 185 ps at SS and FF there, where
sign-off's extraction of backend_2 read 231 and 161 ps; this tree reads
182 and 107 ps, which the same ratio puts at about 148 and 93 ps after
routing. With the nine buffers (181/99/55 ps for ten in run eco_1) the
tree should then arrive about 15 ps late at SS and 44 ps early at FF.
These are estimates; no extraction of this tree exists yet.

4 Restart from placement (run c)
================================

The first global route stopped at once (RSZ-0086): the row of shift
buffers ran off the die west of the mux. The fix in the shared hook
library (``flow/cts_repair.tcl``) also changed an input of the placement
and clock-tree stages, whose hashes include that file, so ``make grt``
placed, built the tree and repaired again from synthesis's netlist (run
c, 8 threads, as run a). Run c gave run a's database at every placement
step (equal checksums) and the same placed figures, so placement at 8
threads repeats here too.

5 Global route
==============

``make grt`` (8 threads, 55 minutes) put the nine shift-balance buffers
ahead of the ``clk_apb`` mux's scan input, routed globally, repaired slew
and capacitance with 10% margins (69 buffers on 44 nets), setup (670
endpoints at first) and hold (334 buffers), and routed the changes
again. The first route needed ten extra iterations to clear its overflow
(backend_2 needed none); it ended, like every later pass, with none::

    M2   663150  267275  40.30%  0 / 0 / 0
    M3  1128724  350566  31.06%  0 / 0 / 0
    M4   987864  274213  27.76%  0 / 0 / 0
    M5  1293517  170728  13.20%  0 / 0 / 0
    M6  1125347  346277  30.77%  0 / 0 / 0
    M7  1059878   11304   1.07%  0 / 0 / 0
    route_post_grt: WC setup worst     -4.9 ps, total       -8.4 ps
    route_post_grt: WC hold  worst      5.7 ps, total        0.0 ps
    route_post_grt: TC hold  worst      9.7 ps, total        0.0 ps
    route_post_grt: BC hold  worst      0.7 ps, total        0.0 ps

Wire length fell from 1,032,752 um to 969,439 um. The stage's report
(``make report STAGE=grt``, global-route parasitics at SS) against
backend_2's global route:

==================== ============= =============
Figure               backend_2     backend_3
                     global route  global route
==================== ============= =============
clk_n insertion ps   495.9         393.7
clk_n skew ps        153.0         121.5
clk_s insertion ps   471.9         352.1
clk_s skew ps        136.3         93.0
Median difference ps 30.8          28.7
Setup WC ps          -68.9         -4.9
Hold FF ps           -46.6         +0.7
Cells                87,150        85,328
Hold buffers %       9.46          8.27
SLVT %               8.5           8.6
==================== ============= =============

Setup and hold are met within 5 ps at every corner of the flow's timing,
the hold buffers are under 9%, and insertion comes down by about 100 ps
on both core clocks. On these parasitics insertion still misses 350 ps
(by 43.7 ps on ``clk_n`` and 2.1 ps on ``clk_s``), skew misses 80 ps on
both, and the core medians stand 28.7 ps apart against 25. In backend_2
the routed, extracted figures came out worse again than at global route
(``clk_n`` 492.6 ps and 170.4 ps of skew at SS), so the clock targets are
expected to stay open after routing.

6 Outcome
=========

The present RTL meets the placed aim before any repair on both of its
placements, and the flow reaches global route with setup and hold met
in its own timing. Not yet run: detailed route, final stage, extraction,
the project's checks and sign-off on this database, and so the drop,
slew and shift-mode figures that sign-off would give. The stages up to
global route stand in ``build/`` under their hashes, so ``make route``
starts from them.

Report excerpts of each stage are in ``backend_3_excerpts.txt``, and the
placed picture, with the M2-to-M5 via stacks of the denser straps at the
descriptor memories, in ``backend_3_placed.png``.
