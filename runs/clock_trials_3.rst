.. ----------------------------------------------------------------------
.. clock_trials_3.rst
.. Where the trunk's insertion delay goes, and two trials against it
.. ----------------------------------------------------------------------

===================================================
Clock trials 3: stage delays of the trunk, root cut
===================================================

1 Method
========

A probe (kept outside the repository) read, at SS, the arrival at the
input and output of every root, spine, cell, tap and gate buffer, and the
median and highest register latency below each cell buffer. It ran on
three databases:

- trial t6 of clock trials 2 (the trunk of commit f34b274 on backend_4's
  placement), at global route, once on placement parasitics with clock
  wires at M5's resistance and once on global-route parasitics;
- backend_5's clock tree (commit d43c40b, the flow of the present commit
  but for the trials below), on placement parasitics;
- three clock-tree trials on backend_5's placement (4 threads, stopped
  before repair with ``RXB_CTS_SNAPSHOT=stop``): c1 the flow as it
  stands, c2 with ``RXB_TRUNK_BUF=BUFx24_ASAP7_75t_SL`` for the spines and
  cell buffers, c3 with ``RXB_REMOVE_ROOT_BUFFERS=1``.

The balance now names its latest branches in the log
(``clock_balance: ... late branch``).

2 Global route against placement (t6)
=====================================

On global-route parasitics the cell buffers of clk_n's west end (columns
0 to 2) receive the clock 47.8 ps later on average than on placement
parasitics, while the other 22 cell buffers of both clocks receive it 9.0
ps earlier. The delay grows along the west spine: +15.2 ps at the input of
``clk_n_spine_west_1`` and +45.6 ps at ``clk_n_spine_west_2``, against
-8.3 ps at both east repeaters. The global route gave the net of
``clk_n_spine_west_1`` 125 um of M5 guides (M5 runs vertically) for a
70 um bounding box, against 94 um for the east net's 102 um box. The
balance, struck on placement parasitics, cannot see this detour; it is
the cause of clk_n's 398.2 ps and 96.2 ps of skew at global route. No
detailed route of the trunk has yet shown whether the detour survives.

3 Where the delay goes (backend_5, placement parasitics)
========================================================

Along clk_n's west spine to the latest branches (ps, arrival at SS):

======================================== ===========
Point                                    Arrival
======================================== ===========
root buffer output (north edge)          50.0
west spine driver input (core middle)    59.0
second repeater output (94 um from edge) 158.3
cell buffer 1_0 output (fanout 14)       210.8
tap 1_0 output                           248.9
register median below cell 1_0           325.6
======================================== ===========

Below each tap and each clock gate the tree builder first puts a root
buffer beside the driver: ``clk_n_tap_1_0`` drives one BUFx12f, which
drives two branch buffers of 10 and 12 loads, which drive leaf buffers of
16 registers; a clock-gate copy (ICGx4) drives one BUFx12f, which drives
four leaf buffers of 7 registers. Every branch thus carries one stage
that does no fan-out.

4 Trials on backend_5's placement
=================================

Latest branch median is the balance's target, in its own session; the
other figures are the probe's on the saved database, registers and SRAM
clock pins together.

===== ==================================== ============== ================ ================ =============
Trial Change                               Latest branch  clk_n max/median clk_s max/median Delay buffers
                                           median (ps)    (ps)             (ps)
===== ==================================== ============== ================ ================ =============
c1    none                                 347.8          398.3 / 329.9    359.9 / 330.6    142 + 136
c2    BUFx24 spines and cell buffers       363.9          416.2 / 350.0    370.0 / 345.2    142 + 145
c3    root buffers removed (600)           341.6          378.9 / 324.2    355.7 / 324.0    198 + 138
===== ==================================== ============== ================ ================ =============

Before repair, c3 read setup -104.6 ps and hold -44.1 ps at FF; backend_5's
tree (as c1, at 8 threads) read -119.8 ps and -33.6 ps.

The larger buffer of c2 loads each spine stage with more input
capacitance and is slower in itself; it was dropped. Removing the 600
root buffers (c3) takes 5 to 6 ps off the branch medians and 4 to 19 ps
off the latest sinks, and with them 600 clock nets that the tree builder
gives a non-default rule. The latest branches are now gated ones
(``clk_n_gate_1_0_3``), whose ICGx4 drives the leaf buffers itself. Trial
c3 was taken through repair (``make grt`` with ``RXB_REMOVE_ROOT_BUFFERS=1``,
4 threads): after repair it reads clk_n 342.3 ps and clk_s 355.7 ps of
insertion against 351.0 and 359.9 ps for backend_5's tree, but skew of
57.5 and 65.6 ps against 48.1 and 50.9 ps, setup +2.2 ps, hold met,
hold buffers 3.12% against 2.89%.

5 What was not run
==================

None of these trees has been routed in detail or extracted. Trial c3's
global route met the same congestion as backend_5's (section 5 of
runs/backend_5.rst): 32 congested cells after 25 extra iterations of its
first round, almost all over pipe 2's second bank, against 31 for
backend_5; it had not ended when this record was written. Removing the
root buffers takes about 600 clock nets off the upper layers but does not
touch the signal nets that overflow there. ``RXB_REMOVE_ROOT_BUFFERS``
stays off in the flow: its insertion gain comes with more skew, and no
global route has confirmed it.
