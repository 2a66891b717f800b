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

![Routed layout of rxb](runs/backend_15.png)

The picture is the final database of run backend_15 (413.4 x 108.0 um
die), built from this commit's RTL: the eight 256x128 banks stand
upright in four pairs, each pair around the channel that holds its
pipe's buffer logic, pipes 0 and 2 in the west half and 3 and 1 in the
east half, with the descriptor memories at the ends of the outer pairs
and the delivery pins beside the crossbar.

## Status

The block is **not signed off at this commit** in the requirements'
sense, which asks for one `make signoff` from a clean checkout with
`SIGNOFF PASS`; that run has not been made with this tree and ECO.
Run backend_15's final database gives **`SIGNOFF PASS`**: backend_14's
routed database (this commit's RTL and clock tree, from backend_13's
placement, `NUM_CORES=4`) taken again through the ECO, the final
database, the views and `SIGNOFF_RECORD=1 make signoff` with this
commit's flow, whose inputs up to the detailed route are those of
cd52291. That run's sign-off failed only on the three pending rows of
shift-mode hold, under which nothing failed any more; with those rows
removed (commit dbb5e98), `signoff run signoff/rxb.toml --record` on
the same database passed all 28 groups, and `runs/signoff.csv` holds its
figures. `signoff/pending` holds one row of the project's own, the
clean-checkout run. Release 1.0 has not been made. Each figure below
names its run; `runs/runs.rst` lists the runs and their records, and
the history of each fault is kept there. `rxb` is one flat level with no
hardened partition, so flat timing across a hierarchy does not apply.

Closed at this commit:

- Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table with 17 cases (`doc/design_review.rst`), integration notes,
  scan and protocol-model documents.
- Protocol models in Murphi: `make model` passes four runs and
  `make model-selftest` shows each model failing on a broken rule.
- The whole RTL at full size, with `PREFETCH_DEPTH` 3, frozen at 9da6bed
  and changed since as the specification, section 11, lists. Without
  contention, cells from one intake port to one delivery port move in
  arrival order (interface datasheet, section 6), kept by a window of the
  pipe's eight newest cells and a count of older cells per channel (55
  flip-flops per pipe), so that cells held for another port or on a
  stalled channel leave the order of the others exact.
- The top-level bench: `make bench-depths` runs 41 runs at prefetch
  depths 2, 3 and 4, and all pass (commit d81d3e7): the workload at
  544.00 Gb/s, one channel of one intake at 1,000 cells in 1,000 cycles,
  a lone 1,024-cell packet within 6 cycles, back-to-back packets of 1 to
  13 cells on mixed channels within 6 cycles, 4-cell packets on channels
  0, 1 and 2 in turn from one intake to one port within 4 cycles, a
  stream of channels 1 and 2 to one port within 6 cycles and in arrival
  order while the same pipe holds 24 cells for a port whose ingress pipe
  keeps its credits (`held_port`; on the RTL before the window change it
  fails at every depth, worst 9 cycles and up to 1,135 cells over 8),
  cells of two channels in arrival order while a channel's next packet
  opens at the refill of its end cell (`interleave`), and the tests of a
  grant or an end cell at a delivery port's reset, of a closing cell
  dropped by a reset, of the configuration copy at power-up (12 power-up
  states each) and of the occupancy probes after cuts and bypasses.
  Three deliberate faults in `tests/faults` are caught.
- Coverage and mutants in the local CI run at 9172058: sign-off's
  coverage (3 of 3 items) and mutant (2 of 2 items) checks passed.
- Sign-off of backend_15's final database: `SIGNOFF PASS`, 28 groups
  (design, bench 18 of 18 items, gate-level bench 24 of 24, coverage,
  mutants, equivalence, RTL match, structure, size, crossings,
  placement, macros, grid, routing, DRC, LVS, corners, parasitics,
  electrical, slack 39 of 39, SDC, constrained, exceptions, clocks,
  goals, faults, power, IR drop). The project's checks there pass: scan
  shift through all 16 chains, the clock figures (`clk_n` 344.7 ps
  insertion and 47.7 ps skew at SS, `clk_s` 339.2 and 48.1 ps),
  hold-repair buffers (3.43% of the cell area), SLVT share and the
  four-state run.
- Shift-mode hold: +20.4, +16.4 and +4.7 ps at SS, TT and FF in
  backend_15's sign-off (-0.8, -8.2 and -19.7 ps on backend_14). The
  ECO's mends are budgeted by each pin's functional setup slack, run
  again after the shift session's slew repair, and a mend session mends
  what the route left on the routed database's extraction
  (`runs/backend_15.rst`).
- The clock tree: its columns end at the middles of the banks, so that
  no tree net below the spines crosses a bank (backend_13's global route
  had sent five that did round the banks' ends, and `clk_n` insertion
  rose to 417.9 ps; `runs/backend_14.rst`).
- The fixed outline: die 413.424 x 108.000 um and core 409.104 x
  103.680 um are constants of the flow, and the floorplan check fails on
  any other outline.
- The flow through global placement, with scan (16 chains, each ending on
  a register that reset sets) and the floorplan check, run by CI with
  `signoff run --early`; utilisation at the floorplan 54.6% of the core.
- The flow from the placement to a final database with no routing
  violation (backend_14 and backend_15): detailed route in 90 minutes to
  no marker, the ECO's functional session (setup -26.2 ps before and
  +5.2 ps after its repair on its extraction), its shift session (5,414
  nets routed to no marker) and its mend session (7 delay cells, 446
  nets routed to no marker). Backend_13 ran the whole flow from an empty
  `build/` with the earlier tree and ECO.
- CI: 5 of 5 in 1,081 s (local run on a clean clone with an empty
  `HOME`, commit b632715, beside backend_15's final stage and sign-off),
  within the aim of 20 minutes.

Open at this commit (the project's own items stand in `signoff/pending`
under keys without a colon, the sign-off misses under their check names):

- Sign-off in the requirements' sense (`clean-build` in
  `signoff/pending`): backend_15 (like backend_14) began from
  backend_13's placement and ran its stages with `NUM_CORES=4`; one
  `make signoff` from a clean checkout at the default count has not been
  run with this tree and ECO (about 5.5 hours for backend_13, plus the
  mend session's hour). In backend_15's clone the clock tree was built again and the
  detailed route's stamp written again by hand after a stamp mix-up
  (`runs/backend_15.rst`, section 1).
- Control mutant 95 (`open_dest` inverted in the cell buffer's outcome
  without a refill) survived the bench at 9e1152f; its state is argued
  unreachable (a tagged simulation copy of all twelve runs at depths 2,
  3 and 4 never met it, and a proof attempt on the cell buffer alone
  ended without a result), not proved.
- Release: `signoff run signoff/rxb.toml --release` on backend_15's
  final database at commit dbb5e98 (empty pending list) gave `SIGNOFF
  PASS`, 29 groups, the record check 32 of 32 against
  `runs/signoff.csv`. Release 1.0 still waits for the clean-checkout
  `make signoff` above, and is not made.
- Size: 85,855 cells in backend_15's final database (its final report)
  against the plan's 48,000. The base logic (14,061 flip-flops at RTL
  freeze) is about twice the plan's estimate.

## Targets and results

The targets of the requirements are listed below with the measured figure
and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, packets of 4 cells or more | 544 Gb/s | 544.00 Gb/s | bench `test=workload` (sign-off of backend_15, and `make bench-depths` at d81d3e7) |
| Throughput at `PREFETCH_DEPTH` 2 and 4 | 544 Gb/s | 544.00 and 544.00 Gb/s; one channel of one intake 1,000 cells in 1,000 cycles at depths 2, 3 and 4 | `make bench-depths` at d81d3e7 |
| Cell latency, pin to pin, uncontended | 8 cycles | 6 cycles with back-to-back packets of 1 to 13 cells on mixed channels; 4 cycles with 4-cell packets on channels 0, 1 and 2 in turn from one intake to one port; 5, 6 and 6 cycles at depths 2, 3 and 4 for a stream of channels 1 and 2 beside 24 cells held for another port | `make bench-depths` at d81d3e7, `test=latency`, `test=mixed_latency` and `test=held_port` |
| Credit to cell latency | 5 cycles | 3 cycles | `make bench-depths` at d81d3e7, `test=latency` |
| Line and branch coverage | 90% | pass (3 of 3 items) | sign-off of backend_15 and the local CI run at 9172058 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | pass (2 of 2 items); 30 of 30 and 19 of 20 at 9e1152f | sign-off of backend_15; `signoff --only mutants` at 9e1152f |
| Gate-level bench, both netlists | every run | 24 of 24 | sign-off of backend_15 |
| Setup at SS, functional mode | 0 ps | +0.6 ps | sign-off of backend_15 |
| Placed setup at SS, before repair | about -47 ps | -91.9 ps (-3.5 ps after placement repair) | backend_13 |
| Setup at SS, shift mode | 0 ps | +687.1 ps | sign-off of backend_15 |
| Hold at SS, TT, FF, functional mode | 0 ps | +30.1, +16.4, +8.1 ps | sign-off of backend_15 |
| Hold at SS, TT, FF, shift mode | 0 ps | +20.4, +16.4, +4.7 ps | sign-off of backend_15 |
| Insertion delay, clk_n and clk_s | 350 ps | 344.7 and 339.2 ps at SS, 277.4 and 270.9 ps at TT, 243.4 and 236.7 ps at FF | `make checks` on backend_15 |
| Skew, clk_n and clk_s | 80 ps | 47.7 and 48.1 ps at SS, 44.7 and 43.2 at TT, 46.6 and 42.9 at FF | `make checks` on backend_15 |
| Median sink latencies matched | 25 ps | 1.5, 3.1, 4.7 ps at SS, TT, FF | `make checks` on backend_15 |
| Hold-repair buffers | 9% of cell area | 3.43% at SS | final report of backend_15 |
| SLVT share | 32% of cells | 10.2% | final report of backend_15 |
| Slew | 320 ps | no pin over in either mode at SS, TT and FF | sign-off of backend_15 |
| Clock slew at register pins | 60 ps | pass, 48.6 ps at most | sign-off of backend_15 (clocks, 16 of 16 items) |
| Detailed route | no violation | 0 after 8 passes in 90 min (backend_14); ECO routes of 5,414 and 446 nets 0 | backend_15 |
| LVS | clean | pass | sign-off of backend_15 |
| DRC | clean | pass | sign-off of backend_15 |
| Static IR drop per rail | 3% | 1.71% (12.0 mV) | sign-off of backend_15 |
| Power on the workload | - | 113.3 mW (80.0 mW in the SRAMs) | sign-off of backend_15 |
| Scan chains | 16 within 10% | 16 chains of 847 to 917 flops (8.3%), 1 lockup latch, unchanged by the reorder | placement_4; clock_trials_2 t6 |
| Scan shift through every chain | 16 chains | 16 of 16 pass | `make scan-sim` on backend_15 |
| Control outputs known after reset | none unknown | none unknown on the RTL and on the final netlist | `make checks` (four-state run) on backend_15 |
| Utilization at floorplan | 53% | 54.6% of the fixed core | floorplan check in the local CI run at 9172058 |
| Placed instances | about 48,000 | 85,855 cells in the final database (open) | final report of backend_15 |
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
an empty `HOME` (commit b632715) passed 5 of 5 in 1,081 s, the function
checks 304 s of it beside placement (986 s), while backend_15's final
stage and sign-off ran on the machine. Placement is most of it; the aim
is 20 minutes.

`make signoff` builds every stage from the committed files (synthesis,
floorplan, placement, clock tree, global and detailed route, the
post-route ECO, final database and GDS, and the hand-off views), runs the
project's own checks on the final database (scan shift simulation, hold
buffers by class, corner and mode, clock figures, SLVT share, four-state
run, view checks, floorplan and scan targets, with their self-tests) and
then `signoff run signoff/rxb.toml` in both modes at every corner.
In run backend_13, from an empty `build/`, the whole target took about
5 hours 30 minutes (synthesis at 15:31, sign-off's verdict at 21:08),
sign-off running beside the project's checks.
`SIGNOFF_RECORD=1 make signoff` also writes the run's main
figures to `runs/signoff.csv` (through `signoff run --record`), which
sign-off's record check then holds later runs to.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco` (a functional session that repairs on extracted
parasitics, taking out balance delay buffers above any register later
than 345 ps, and leaves its changed nets to route; then a shift-mode
session that repairs shift hold, then slew on global-route estimates
with a 30% margin, mends the hold endpoints again after that slew repair,
and routes both sessions' nets in one detailed route; then a mend
session that mends the shift hold left on the routed database's
extraction, its delay cells held to each pin's functional setup slack
timed on that database, and routes its edits; a routing session is run
again from its input, at most three times, when its router loses a
pin's access point), `make final`, `make views`, `make check-views` and
`make check-views-selftest`, `make holdbuf-report`, `make picture`,
`make model` and `make model-selftest` (protocol models, outside CI),
`make scan-sim` and `make scan-sim-cut`, `make bench-depths` (the
depth-dependent tests at prefetch depths 2, 3 and 4, and the workload's
throughput at depths 2 and 4), `make checks` and `make checks-selftest`
(hold buffers, clock figures, SLVT share, four-state run), `make
correlation` (wire delay by net class on the global route against the
extracted final database; a measurement with no limit, which fails only
when a table cannot be built or read). `build/`
holds every result; each stage redoes when the content of its inputs
changes.
