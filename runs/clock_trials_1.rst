.. ----------------------------------------------------------------------
.. clock_trials_1.rst
.. Clock-tree trials on the placement_4 database
.. ----------------------------------------------------------------------

=============================================
Clock trials 1: tree settings on placement_4
=============================================

1 Method
========

Twelve trees were built in a flow variant of their own on a copy of the
placement_4 database (4 threads each), stopped before repair with
``RXB_CTS_SNAPSHOT=stop`` and measured with ``make report STAGE=cts``.
Every figure below is therefore from the tree alone, at SS, on estimated
parasitics, before setup and hold repair. Trial t0 repeats the settings of
backend_1 and gives its figures again. None of these settings is in the
flow yet, and none has been through repair or routing.

2 Results
=========

Latencies are insertion, median and skew in ps; setup and hold are worst
and total slack in ps. The hook of t3 and later makes each clock mux SLVT,
moves it to its pin with a ``BUFx16f`` beside it, and makes every clock
gate an SLVT ``ICGx4``.

===== ========================================= ================= ================= ======= ================= =================
Trial Settings                                  clk_n             clk_s             Medians Setup WC          Hold FF
===== ========================================= ================= ================= ======= ================= =================
t0    as backend_1                              443.5/372.0/103.5 391.5/360.0/59.6  12.0    -181.8/-37,951    -133.2/-102,777
t1    SLVT mux with a BUFx16f after it          483.1/411.3/106.5 415.5/377.7/67.4  33.6    -189.4/-41,486    -146.6/-134,176
t2    t1, gates ICGx4 in SLVT                   397.5/334.3/97.7  328.9/296.8/53.8  37.5    -117.3/-24,860    -123.7/-78,823
t3    t2, mux and buffer at the clock pin       380.2/318.7/97.6  328.1/296.1/53.8  22.6    -117.4/-22,742    -119.1/-74,853
t4    t3, cluster diameter 20 um                372.3/322.1/84.5  328.0/298.8/53.8  23.3    -139.7/-27,993    -93.5/-60,166
t5    t3, clusters of 8 within 20 um            385.2/324.5/97.3  328.0/297.7/53.6  26.7    -114.5/-20,817    -97.2/-62,132
t7    t3, buffers every 40 um                   493.1/418.5/99.7  405.3/378.4/47.3  40.1    -169.0/-32,726    -108.6/-90,955
t8    t3, no obstruction-aware placement        375.6/319.2/86.0  313.3/295.5/40.4  23.7    -117.7/-23,617    -104.2/-70,182
t9    t8, clusters of 16                        394.8/322.0/105.2 315.6/295.0/42.7  26.9    -118.7/-26,743    -124.1/-61,393
t10   t9, cluster diameter 20 um                374.4/322.1/84.8  313.3/295.8/40.4  26.3    -119.2/-24,386    -77.8/-55,602
===== ========================================= ================= ================= ======= ================= =================

A maximum slew of 60 ps in the tree's characterisation (t6) and a delay
buffer derate of 0.7 (t11) gave the same trees as t3 and t10. Trial t12
built t10 again from the hook and settings written out in full, with the
same figures.

3 Findings
==========

The clock gates cause most of the balancing delay. The builder puts the
root of each gated tree at the centre of its registers, up to 50 um from
the gate, and an ``ICGx1`` took up to 110 ps on that wire
(``u_buffer3.g_prefetch[0]...u_icg 110.0 ... slew 219.7``). The builder then
delayed every other branch to match. As ``ICGx4`` the gates take 20 to
35 ps, and the clk_n insertion falls by 86 ps (t1 to t2).

The placer had left the clk_n mux 65 um from its pin. Moved to the pin, the
mux input arrives 28 ps earlier and the two medians come within 25 ps
(t3). Obstruction-aware buffering put branch buffers on the far side of the
banks, up to 85 um from their leaves; without it, clk_s skew falls to
40 ps (t8). A cluster diameter of 20 um keeps single leaves from spanning
the core height (t10).

In t10 clk_s meets every target, but clk_n still misses insertion
(374.4 ps against 350), skew (84.8 ps against 80) and the median match
(26.3 ps against 25). Five delay buffers still stand ahead of the ungated
north register tree and put those registers 23 ps after the gated ones. The
bank clock pins arrive 30 to 60 ps after the register median. The worst
setup before repair is now a descriptor-queue gate enable
(``u_buffer2.u_descriptor_queue.g_entry[6].u_clock_gate.u_icg/ENA``,
-119.2 ps), whose gate is clocked about 130 ps before the launching register.

4 Not tried
===========

Removing delay buffers ahead of the ungated register tree after the tree is
built, an earlier tap for the bank clock buffers, and any change to the
gate enable paths were not tried. No trial ran through repair, routing or
sign-off.
