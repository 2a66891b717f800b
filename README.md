# Euphrates-RXB

`rxb` is the recirculation crossbar of a four-pipeline switch ASIC. A cell
that needs another pass leaves the egress of one pipeline, enters this block
and is returned to the ingress of the pipeline that its packet names. Each
pipe owns an intake port, a cell buffer of 512 slots in two single-port
256x128 SRAM banks with a 64x28 descriptor memory, and a delivery port. A
packet-granular round-robin allocator and a registered 4x4 crossbar join the
pipes, and three virtual channels (first pass, second pass, final-pass
escape) keep the recirculation free of deadlock. An APB4 register file holds
region sizes, credit limits and twelve queue-occupancy probes. The block is
one flat hardened level in ASAP7 at 1.0625 GHz (941 ps), with 12 SRAM macros.

![Routed layout of rxb](runs/backend_2.png)

The picture is the routed design of run backend_2 (413.4 x 108.0 um die),
which run signoff_1 judged: the eight 256x128 banks stand upright in four
pairs, each pair around the channel that holds its pipe's buffer logic,
pipes 0 and 2 in the west half and 3 and 1 in the east half, with the
descriptor memories at the ends of the outer pairs. The outline and banks
are the same today, and the delivery pins of pipes 2 and 3 now lie beside
the crossbar; the placed picture of the present RTL and flow is
`runs/backend_6_placed.png`.

## Status

The design is **not signed off**. The runs below give its figures, and
each figure names its run.

- Run signoff_1: one `make signoff` at commit 00e7134, on the RTL frozen
  at 9da6bed and the database of backend_2. Its verdict was `SIGNOFF
  FAIL`: 25 checks pass, and slack, clocks, electrical and IR drop stand
  open. It is the last full sign-off run.
- Run backend_4: the present RTL but one change (commit e30aaf5) and the
  flow of commit 3fbad80 with the stock clock tree, through global route
  (no overflow, -66.5 ps of setup) and two passes of the detailed route
  (6,491 violations), then stopped.
- Run backend_5: the present RTL and flow from an empty `build/` (commit
  d43c40b, resumed at f39806e): 62 minutes to the end of the clock stage;
  its global route stopped after 2 hours with 66 tracks of overflow on M6
  over a bank of pipe 2, whose delivery pins lay beyond its bank pair.
- Run backend_6: the flow of commit 8257516, with every pipe's delivery
  pins between its bank pair and the middle of its edge. Placement read
  -10.9 ps at SS before repair (backend_5: -77.6 ps) with 8.6% less wire;
  the global route ended without overflow after 10 extra iterations in
  4 minutes 42 seconds (918,027 um of wire), at -2.4 ps of setup, hold
  met at SS, TT and FF, hold buffers 3.33%, and clk_n 356.6 and clk_s
  378.0 ps of insertion on global-route parasitics. Its detailed route is
  described under Open below.
- Clock trials of backend_6 (c8a to c8h): a trunk repeater every 45 um,
  balance counts rounded down and the default routing rule on the trunk
  nets (the double-spacing rule sent clk_s's east spine on a 78 um detour
  in the global route) gave clk_n 334.7 and clk_s 359.0 ps of insertion at
  global route, setup -1.4 ps, hold met, on backend_6's placement. These
  three changes are in the flow since commit 652c398; no run of them has
  been routed in detail.

No run of the present RTL and flow has been routed in detail, extracted
or signed off. `rxb` is one flat level with no hardened partition, so
flat timing across a hierarchy does not apply.

Closed at this commit:

- Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table with 17 cases (`doc/design_review.rst`), integration notes,
  scan and protocol-model documents.
- Protocol models in Murphi: `make model` passes four runs and
  `make model-selftest` shows each model failing on a broken rule.
- The whole RTL at full size, with `PREFETCH_DEPTH` 3, frozen at 9da6bed
  and changed since in the descriptor queue (placed timing) and in the
  cell buffer's load of its open-packet count (four-state run),
  specification section 11.
- The top-level bench: all runs pass under `signoff` on the present RTL;
  the workload measures 544.00 Gb/s, also at prefetch depths 2 and 4
  (`make bench-depths`), and three deliberate faults in `tests/faults`
  are caught. Coverage is 100% of lines and branches, and 29 of 30
  mutants over all modules and 18 of 20 in control logic are caught
  (CI run on e226635). The one survivor over all modules (top prefetch
  entry, `load && valid_reg[k]` held at 0) was traced by simulation
  counters and a k-induction proof in a scratch copy, outside the
  project's checks: a full prefetch queue is never loaded at depths 2 to
  4, so that term is dead and the mutant equivalent; it stays a survivor
  of the draw.
- The fixed outline: die 413.424 x 108.000 um and core 409.104 x
  103.680 um are constants of the flow, and the floorplan check fails on
  any other outline.
- The flow through global placement, with scan (16 chains, each ending on
  a register that reset sets) and the floorplan check, run by CI with
  `signoff run --early`.
- Sign-off on signoff_1: lock, design, bench, coverage, mutants, gatesim,
  size, equivalence, RTL match, structure, crossings, placement, macros,
  grid, routing, power (111.0 mW on the workload), DRC, LVS, corners,
  parasitics, SDC, constrained, exceptions, goals and faults pass;
  antenna is not applicable in this kit.

Open at this commit (the project's own items stand in `signoff/pending`
under keys without a colon, the sign-off misses under their check names):

- Sign-off: no run of the present RTL and flow has been signed off. The
  last verdict (signoff_1) is `SIGNOFF FAIL` with slack, clocks,
  electrical and IR drop open. The `make signoff` of backend_6 reached
  the detailed route, which was stopped after its third pass with 5,739
  markers.
- Setup in the functional mode at SS on signoff_1: -132.8 ps, 208
  endpoints, TNS -4.91 ns, on bank write data through long routed nets;
  output setup 11.8 ps short at one crossbar output. The present flow
  reads -2.4 ps at global route (backend_6); the correlation between
  global-route and extracted delay is not yet measured; `make
  correlation` now tabulates it by net class once a final database
  exists.
- Hold on signoff_1: -8.2, -22.4 and -38.8 ps at SS, TT and FF in the
  functional mode, -240.2, -210.5 and -200.3 ps in the shift mode and to
  -68.5 ps at the APB read-data outputs in shift. The present flow meets
  functional hold at global route (+10.0, +10.5, +10.0 ps, backend_6);
  the shift balance of nine delay buffers was set for the stock tree and
  is not yet measured on the trunk.
- Clock trees: insertion over 350 ps and skew over 80 ps on extracted
  parasitics (signoff_1: clk_n 492.6 and 170.4 ps). On global-route
  parasitics backend_6's trunk reads clk_n 356.6 and 55.1 ps, clk_s
  378.0 and 61.9 ps, medians 14.0 ps apart; its clk_s east spine took a
  78 um detour under the double-spacing rule. With the flow's present
  settings (trial c8h) the global route reads clk_n 334.7 and 33.0 ps,
  clk_s 359.0 and 60.3 ps (one register; the median is 319.8 ps),
  medians 0.7 ps apart. No tree has been extracted yet.
- Clock slew at register pins (signoff_1: 244.7 ps at TT against 60 ps)
  and port skew on clk_n (49.7 to 58.3 ps against 47.05 ps) are not yet
  measured on the trunk.
- Slew: 358 pins over 320 ps at SS on signoff_1; the flow now buffers
  `scan_mode` in the tree stage and repairs with 10% margins at global
  route, not yet judged after routing.
- Static IR drop: 3.55% on VDD and 3.31% on VSS on signoff_1 against
  3%; the grid now has more straps at the descriptor memories (own
  estimate 15.7 mV, run grid_trials_1), not yet judged by sign-off.
- Hold-repair buffers: 9.46% of the cell area on signoff_1 against 9%;
  3.33% at global route on the trunk with the scan reorder (backend_6).
- Four-state run of the final netlist: both causes found on signoff_1 are
  fixed (commit 205663b) and a synthesised netlist passes, but no final
  netlist with the fix exists yet.
- The post-route ECO stage (`make eco`) has run only on the flow's stock
  gcd example (runs/eco_2.rst), where the wires of untouched nets
  survived; it has not run on rxb.
- The hand-off views and their checks (`make views`, `make check-views`,
  `make holdbuf-report`) ran on copies of backend_4's tree and
  global-route databases only, not on a final database. Release 1.0 has
  not been made.
- Run time: synthesis 5 minutes (backend_5), then floorplan 3,
  placement 31, clock tree 19 and global route 29 minutes (backend_6);
  the detailed route's first three passes took 47, 81 and 62 minutes on
  12 threads (backend_6), 36 CPU hours together. Most markers of the first passes lie on M2, from its
  end-of-line keep-out rule, which larger M2 and M3 reserves did not
  remove (route_trials_1) and cell padding could not be tried with (its
  global placement diverged, backend_6). `make signoff` does not yet fit
  five hours.
- Placed timing at SS before any setup repair: -10.9 ps in backend_6
  against the aim of about -47 ps (-77.6 ps in backend_5, whose delivery
  pins lay beyond the inner bank pairs); placement repair left -2.8 ps.
- Detailed route: backend_6's route left 37,810, 7,096 and 5,739
  markers after its first three passes, most of them M2's end-of-line
  keep-out and M3's spacing; it was stopped there, hours from ending, so
  the present flow has no routed database. The 'rect only' markers of
  the trunk's double-width wires (route_trials_1) are gone at the minimum
  width.
- Size: 72,485 placed cells (backend_4) against the plan's 48,000. The
  base logic (14,061 flip-flops) is about twice the plan's estimate.

## Targets and results

The targets of the requirements are listed below with the measured figure
and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, packets of 4 cells or more | 544 Gb/s | 544.00 Gb/s | bench `test=workload` (signoff_1, and the present RTL under `signoff --only bench`) |
| Throughput at `PREFETCH_DEPTH` 2 and 4 | 544 Gb/s | 544.00 and 544.00 Gb/s | `make bench-depths` on the present RTL |
| Cell latency, pin to pin, uncontended | 8 cycles | 7 cycles | bench `test=latency` (signoff_1) |
| Credit to cell latency | 5 cycles | 3 cycles | bench `test=latency` (signoff_1) |
| Line and branch coverage | 90% | 100% and 100% | present RTL, `signoff --only coverage` |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30 and 18 of 20; 29 of 30 (the survivor is an unreachable term) and 18 of 20 | present RTL, `signoff --only mutants` on backend_6's build at 8257516; in CI on e226635 |
| Gate-level bench, both netlists | every run | 24 of 24 | signoff_1 |
| Setup at SS, functional mode | 0 ps | -132.8 ps, TNS -4.91 ns (miss); -2.4 ps at global route; -1.4 ps at global route with the present clock settings | signoff_1; backend_6; trial c8h |
| Placed setup at SS, before repair | about -47 ps | -10.9 ps (-2.8 ps after placement repair); -77.6 ps with the delivery pins beyond the inner pairs | backend_6; backend_5 |
| Setup at SS, shift mode | 0 ps | +1,823.5 ps | signoff_1 |
| Hold at SS, TT, FF, functional mode | 0 ps | -8.2, -22.4, -38.8 ps (miss); +10.0, +10.5, +10.0 ps at global route | signoff_1; backend_6 |
| Hold at SS, TT, FF, shift mode | 0 ps | -240.2, -210.5, -200.3 ps (miss) | signoff_1 |
| Insertion delay, clk_n and clk_s | 350 ps | 492.6 and 474.4 ps at SS (miss); 356.6 and 378.0 ps at SS on global-route parasitics (miss); 334.7 and 359.0 ps there with the present clock settings (miss on clk_s) | `make checks` in signoff_1; backend_6; trial c8h |
| Skew, clk_n and clk_s | 80 ps | 170.4 and 144.1 ps at SS (miss); 55.1 and 61.9 ps on global-route parasitics; 33.0 and 60.3 ps there with the present clock settings | `make checks` in signoff_1; backend_6; trial c8h |
| Median sink latencies matched | 25 ps | 12.3, 16.9, 18.0 ps at SS, TT, FF; 14.0 ps at SS on global-route parasitics; 0.7 ps with the present clock settings | `make checks` in signoff_1; backend_6; trial c8h |
| Hold-repair buffers | 9% of cell area | 9.46% (miss); 3.33% at global route | `make checks` in signoff_1; backend_6 |
| SLVT share | 32% of cells | 8.52%; 10.4% at global route | `make checks` in signoff_1; backend_6 |
| Slew | 320 ps | 358 pins over at SS (miss) | signoff_1 |
| Clock slew at register pins | 60 ps | 244.7 ps at TT, 576 pins (miss) | signoff_1 |
| Detailed route | no violation | 0 after 8 passes (backend_2); 6,491 after 2 passes, stopped (backend_4); 5,739 after 3 passes, not finished (backend_6) | backend_2; backend_4; backend_6 |
| LVS | clean | pass | signoff_1 |
| DRC | clean | pass, 93 of 462 windows, stock-block rules not judged | signoff_1 |
| Static IR drop per rail | 3% | 3.55% VDD, 3.31% VSS (miss); own estimate on the present grid 2.2% VDD | signoff_1; grid_trials_1 |
| Power on the workload | - | 111.0 mW (80.1 mW in the SRAMs) | signoff_1 |
| Scan chains | 16 within 10% | 16 chains of 847 to 917 flops (8.3%), 1 lockup latch, unchanged by the reorder | placement_4; clock_trials_2 t6 |
| Scan shift through every chain | 16 chains | 16 of 16 pass, 128 bits each | `make scan-sim` in signoff_1 |
| Control outputs known after reset | none unknown | none unknown on the RTL and on a synthesised netlist of the present RTL; `in2_credit` and `scan_out` unknown on signoff_1's final netlist (miss) | `make check-xprop` |
| Utilization at floorplan | 53% | 53.0% of the fixed core | backend_4 |
| Placed instances | about 48,000 | 72,925 (open) | backend_6 |
| Outline | fixed at RTL freeze, die at most 44,650 um2 | die 413.424 x 108.000 um (44,649.8 um2), core 409.104 x 103.680 um | backend_4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rxb.sv` is the top |
| `model/` | Reference model of the bench, SRAM models, Murphi protocol models |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Unit bench, scan bench, test cases and bad inputs of the project's own checks |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Flow settings and Tcl by stage (floorplan, pins, power grid, scan, placement, clock trunk and balance, scan reorder, route, ECO, views) |
| `scripts/` | CI steps, floorplan, scan and view checks, scan shift simulation, own sign-off scripts, probes of the run records |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface datasheet, review table, integration notes, scan, protocol models |
| `runs/` | Run table, run records, layout pictures and report excerpts |

## Building and testing

The tools needed are the installed OpenROAD flow scripts (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
rumur and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/rxb.toml --only
lock,design,bench,coverage,mutants` beside the flow through global
placement (`make place`), then the floorplan and scan check with its
self-test and `signoff run --early` on the placed database, and ends with
a line `N passed, N failed in S s`. A local run on a clean clone with
an empty `HOME` (commit 9e6e6fb) passed 5 of 5 in 2,695 s: the function
checks 487 s beside the flow's 2,490 s of synthesis and placement, and
`signoff run --early` 198 s. Placement is most of it, against the aim of
20 minutes.

`make signoff` builds every stage from the committed files (synthesis,
floorplan, placement, clock tree, global and detailed route, the
post-route ECO, final database and GDS, and the hand-off views), runs the
project's own checks on the final database (scan shift simulation, hold
buffers by class, corner and mode, clock figures, SLVT share, four-state
run, view checks, floorplan and scan targets, with their self-tests) and
then `signoff run signoff/rxb.toml` in both modes at every corner.
In run signoff_1 the sign-off part took 60 minutes at `-j 8`
(now 12 jobs); from an empty `build/` the stages through global route
take about 90 minutes, and the detailed route of backend_6 was far from
ending after three passes and 3 hours 20 minutes. `SIGNOFF_RECORD=1 make signoff` also writes the run's main
figures to `runs/signoff.csv` (through `signoff run --record`), which
sign-off's record check then holds later runs to.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco` (repair on extracted parasitics,
rerouting only the changed nets; it passes the routed database on when
no slack is missed), `make final`, `make views`, `make check-views` and
`make check-views-selftest`, `make holdbuf-report`, `make picture`,
`make model` and `make model-selftest` (protocol models, outside CI),
`make scan-sim` and `make scan-sim-cut`, `make bench-depths` (throughput
at prefetch depths 2 and 4), `make checks` and `make checks-selftest`
(hold buffers, clock figures, SLVT share, four-state run), `make
correlation` (wire delay by net class on the global route against the
extracted final database; a measurement with no limit, which fails only
when a table cannot be built or read). `build/`
holds every result; each stage redoes when the content of its inputs
changes.
