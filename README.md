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
descriptor memories at the ends of the outer pairs. The outline, banks and
pins are the same today; the placed picture of the present RTL is
`runs/backend_3_placed.png`.

## Status

The design is **not signed off**. The runs below give its figures, and
each figure names its run.

- Run signoff_1: one `make signoff` at commit 00e7134, on the RTL frozen
  at 9da6bed and the database of backend_2. Its verdict was `SIGNOFF
  FAIL`: 25 checks pass, and slack, clocks, electrical and IR drop stand
  open. It is the last full sign-off run.
- Run backend_4: the present RTL but one change (commit e30aaf5) and the
  flow of commit 3fbad80, from an empty `build/` through global route
  and two passes of the detailed route, which was then stopped, with the
  stock clock tree. Its placement read -5.3 ps at SS before repair; its
  global route ended without overflow at -66.5 ps of setup on two crossbar
  endpoints behind one hold buffer, with hold at FF -3.2 ps, and the
  detailed route had 6,491 violations after its second pass. It has no
  final database or sign-off run.
- Run clock_trials_2: the designed core trunks, their delay balance and
  the scan reorder (the flow of commit f34b274), built on backend_4's
  placement through global route (trial t6): setup +0.2 ps and hold met at SS,
  TT and FF on global-route parasitics, hold buffers at 3.33% of the
  standard-cell area, medians 9.9 ps apart, but clk_n insertion 398.2 ps
  and skew 96.2 ps. No trunk has been routed in detail.
- Run backend_5: the present RTL and flow from an empty `build/` (commit
  d43c40b, resumed at f39806e), through the clock tree: 62 minutes from
  synthesis to the end of the clock stage; clk_n 351.0 and clk_s 359.9 ps
  of insertion, skew 48.1 and 50.9 ps, medians 1.5 ps apart, setup +0.1
  ps, hold met, hold buffers 2.89%, on placement parasitics. Its global
  route did not converge: after three rounds of 30 extra iterations it
  stopped with an overflow of 66 tracks, 61 of them on M6 over a bank of
  pipe 2.
- Runs route_trials_1 and clock_trials_3: larger M2 and M3 reserves do
  not shorten the detailed route (first pass 10.6 CPU hours and 35,913
  markers against 10.1 and 36,765); the trunk's global-route insertion
  miss on clk_n comes from a detour of its west spine in the global
  route (+47.8 ps at the west cell buffers, -9.0 ps at the others), and
  taking out the tree builder's root buffer below each tap and gate
  lowers the insertion by 4 to 9 ps but raises the skew by 9 to 15 ps
  (an option of the flow, off by default).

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
  electrical and IR drop open. The `make signoff` of backend_5 from an
  empty `build/` reached the global route (section on run time below).
- Setup in the functional mode at SS on signoff_1: -132.8 ps, 208
  endpoints, TNS -4.91 ns, on bank write data through long routed nets;
  output setup 11.8 ps short at one crossbar output. The trunk flow meets
  setup at global route (+0.2 ps, t6); the correlation between
  global-route and extracted delay is not yet measured; `make
  correlation` now tabulates it by net class once a final database
  exists.
- Hold on signoff_1: -8.2, -22.4 and -38.8 ps at SS, TT and FF in the
  functional mode, -240.2, -210.5 and -200.3 ps in the shift mode and to
  -68.5 ps at the APB read-data outputs in shift. The trunk flow meets
  functional hold at global route (+10.2, +9.3, +4.5 ps, t6); the shift
  balance of nine delay buffers was set for the stock tree and is not
  yet measured on the trunk.
- Clock trees: insertion over 350 ps and skew over 80 ps on extracted
  parasitics (signoff_1: clk_n 492.6 and 170.4 ps); on global-route
  parasitics the trunk reads clk_n 398.2 and 96.2 ps, clk_s 363.0 and
  61.9 ps, medians 9.9 ps apart (t6). Its balance is struck on placement
  parasitics; the global route sent clk_n's west spine on a detour that
  made the west cells 47.8 ps later than estimated (clock_trials_3).
  On placement parasitics backend_5's tree reads 351.0 and 359.9 ps, at
  the limit before any wire detour; the balance pads every branch to the
  latest, which are gated branches at the far west end.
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
  3.33% at global route on the trunk with the scan reorder (t6).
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
- Run time: from an empty `build/` the stages took 5, 3, 22, 18 and 57
  minutes to global route in backend_4, and 5, 3, 29 and 24 minutes to
  the end of the clock stage in backend_5; the detailed route's first
  two passes took 63 and 72 minutes beside other runs (backend_4), most
  markers on M2 from its end-of-line keep-out rule, which larger M2 and
  M3 reserves did not remove (route_trials_1). `make signoff` does not
  yet fit five hours.
- Placed timing at SS before any setup repair: -77.6 ps in backend_5,
  whose pins are in index order, against the aim of about -47 ps (-5.3
  ps in backend_4, -25.7 and -18.4 ps in backend_3); placement repair
  left -3.3 ps.
- Global route of backend_5: it stopped after 2 hours with 66 tracks
  of overflow, 61 on M6 over pipe 2's second bank and its descriptor
  memory, where M6 is the only horizontal layer above the macros and the
  clock nets (held to M5 to M7) share it. Its placement has 12.6% more
  global-route wire than backend_4's; the pins in index order (commit
  b10e286), which moved the delivery ports' data pins by 32 to 39 um on
  average, are the likely cause, not yet separated by a run. This blocks
  every later stage of the present flow.
- Detailed route of the trunk: after two passes of trial l1's route,
  349 of 6,324 markers are 'rect only' on M5, seen only with the trunk's
  double-width wires (route_trials_1).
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
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 29 of 30 (the survivor is an unreachable term), 18 of 20 | present RTL, `signoff --only mutants` in CI on e226635 |
| Gate-level bench, both netlists | every run | 24 of 24 | signoff_1 |
| Setup at SS, functional mode | 0 ps | -132.8 ps, TNS -4.91 ns (miss); +0.2 ps at global route on the trunk flow | signoff_1; clock_trials_2 t6 |
| Placed setup at SS, before repair | about -47 ps | -77.6 ps after the pin-order change (miss; -3.3 ps after placement repair); -5.3 ps; -25.7 and -18.4 ps | backend_5; backend_4; backend_3 |
| Setup at SS, shift mode | 0 ps | +1,823.5 ps | signoff_1 |
| Hold at SS, TT, FF, functional mode | 0 ps | -8.2, -22.4, -38.8 ps (miss); +10.2, +9.3, +4.5 ps at global route on the trunk flow | signoff_1; clock_trials_2 t6 |
| Hold at SS, TT, FF, shift mode | 0 ps | -240.2, -210.5, -200.3 ps (miss) | signoff_1 |
| Insertion delay, clk_n and clk_s | 350 ps | 492.6 and 474.4 ps at SS (miss); 398.2 and 363.0 ps at SS on global-route parasitics (miss); 351.0 and 359.9 ps on placement parasitics | `make checks` in signoff_1; clock_trials_2 t6; backend_5 tree |
| Skew, clk_n and clk_s | 80 ps | 170.4 and 144.1 ps at SS (miss); 96.2 and 61.9 ps on global-route parasitics; 48.1 and 50.9 ps on placement parasitics | `make checks` in signoff_1; clock_trials_2 t6; backend_5 tree |
| Median sink latencies matched | 25 ps | 12.3, 16.9, 18.0 ps at SS, TT, FF; 9.9 ps at SS on global-route parasitics | `make checks` in signoff_1; clock_trials_2 t6 |
| Hold-repair buffers | 9% of cell area | 9.46% (miss); 3.33% at global route on the trunk flow | `make checks` in signoff_1; clock_trials_2 t6 |
| SLVT share | 32% of cells | 8.52%; 10.0% at global route on the trunk flow | `make checks` in signoff_1; clock_trials_2 t6 |
| Slew | 320 ps | 358 pins over at SS (miss) | signoff_1 |
| Clock slew at register pins | 60 ps | 244.7 ps at TT, 576 pins (miss) | signoff_1 |
| Detailed route | no violation | 0 after 8 passes (backend_2); 6,491 after 2 passes, stopped (backend_4); 6,324 after 2 passes of the trunk's route, stopped, 349 of them 'rect only' on M5 | backend_2; backend_4; route_trials_1 |
| LVS | clean | pass | signoff_1 |
| DRC | clean | pass, 93 of 462 windows, stock-block rules not judged | signoff_1 |
| Static IR drop per rail | 3% | 3.55% VDD, 3.31% VSS (miss); own estimate on the present grid 2.2% VDD | signoff_1; grid_trials_1 |
| Power on the workload | - | 111.0 mW (80.1 mW in the SRAMs) | signoff_1 |
| Scan chains | 16 within 10% | 16 chains of 847 to 917 flops (8.3%), 1 lockup latch, unchanged by the reorder | placement_4; clock_trials_2 t6 |
| Scan shift through every chain | 16 chains | 16 of 16 pass, 128 bits each | `make scan-sim` in signoff_1 |
| Control outputs known after reset | none unknown | none unknown on the RTL and on a synthesised netlist of the present RTL; `in2_credit` and `scan_out` unknown on signoff_1's final netlist (miss) | `make check-xprop` |
| Utilization at floorplan | 53% | 53.0% of the fixed core | backend_4 |
| Placed instances | about 48,000 | 72,485 (open) | backend_4 |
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
a line `N passed, N failed in S s`. A local run on a clean clone with an empty `HOME` (commit
e226635) took 2,540 s: the function checks 520 s beside the flow's 2,273 s
of synthesis and placement, with a global route on the same machine, and
`signoff run --early` 256 s. Placement is most of it, against the aim of
20 minutes.

`make signoff` builds every stage from the committed files (synthesis,
floorplan, placement, clock tree, global and detailed route, the
post-route ECO, final database and GDS, and the hand-off views), runs the
project's own checks on the final database (scan shift simulation, hold
buffers by class, corner and mode, clock figures, SLVT share, four-state
run, view checks, floorplan and scan targets, with their self-tests) and
then `signoff run signoff/rxb.toml` in both modes at every corner.
In run signoff_1 the sign-off part took 60 minutes at `-j 8`
(now 12 jobs); from an empty `build/` the stages add about five hours,
of which the detailed route is about three (runs backend_2 and
backend_4). `SIGNOFF_RECORD=1 make signoff` also writes the run's main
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
