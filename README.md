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
which run signoff_1 judged as it stands:
the eight 256x128 banks stand upright in four pairs, each pair around the
channel that holds its pipe's buffer logic, pipes 0 and 2 in the west half
and 3 and 1 in the east half, with the descriptor memories at the ends of
the outer pairs. The placed picture of run backend_3, on the present RTL
and grid, is `runs/backend_3_placed.png`.

## Status

The design is **not signed off**. Two bodies of figures stand below.

- Run signoff_1: one `make signoff` at commit 00e7134, on the RTL frozen
  at 9da6bed and the database of backend_2 (placement_4, backend_1's
  tree, backend_2's routes), with every project check and `signoff run`
  on every check in both modes at every corner. Its verdict was `SIGNOFF
  FAIL`: 25 checks pass, slack, clocks and electrical stand open, and IR
  drop failed before it was listed. The sign-off rows of the table below
  come from it.
- Run backend_3: the present RTL (two changes to the descriptor queue
  since the freeze, commits 84225e2 and e30aaf5, section 11 of the
  specification) and flow (commits d914360 to 14508c3: a stronger grid
  at the descriptor memories, the clock tree of trial t10, `scan_mode`
  buffering and the shift-mode balance before routing, a setup repair of
  the placed design), built in `build/` at commit 14508c3 through global
  route. It has not been routed in detail or signed off; its figures use
  the flow's estimated and global-route parasitics.

The two differ, so a figure names its run. `rxb` is one flat level with
no hardened partition, so flat timing across a hierarchy does not apply.
The run records are in `runs/`.

Closed at this commit:

- Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table with 17 cases (`doc/design_review.rst`), integration notes,
  scan and protocol-model documents.
- Protocol models in Murphi: `make model` passes four runs and
  `make model-selftest` shows each model failing on a broken rule.
- The whole RTL at full size, with `PREFETCH_DEPTH` 3, frozen at 9da6bed
  and changed since only in the descriptor queue, for placed timing.
- The top-level bench: all twelve runs pass under `signoff` on the present
  RTL; the workload measures 544.00 Gb/s, also at prefetch depths 2 and 4
  (`make bench-depths`), and three deliberate faults in `tests/faults` are
  caught. The gate-level bench passed on the synthesised and the final
  netlist of signoff_1, from three random starts and from all ones.
- Coverage: 100% of lines and of branches, in CI.
- Mutants: 30 of 30 caught over all modules and 18 of 20 in control logic,
  in CI.
- The flow through global placement, with scan (16 chains) and the
  floorplan check, run by CI with `signoff run --early`.
- Placed timing at SS: -25.7 and -18.4 ps before any setup repair on two
  placements of the present netlist, within the aim of about -47 ps, and
  -1.3 and -3.0 ps after the placed setup repair (run backend_3).
- Every stage to GDS on the frozen RTL (backend_2): global route without
  overflow, detailed route with no violation and an access point for
  every pin (review finding 9), no antenna violation, final database, GDS
  and hand-off views (`make views`: LEF, Liberty for each corner from a
  session of its own, SPEF, netlist, SDC).
- Sign-off on signoff_1: lock, design, bench, coverage, mutants, gatesim,
  size, equivalence, RTL match, structure, crossings, placement, macros,
  grid, routing, power (111.0 mW on the workload), DRC, LVS, corners,
  parasitics, SDC, constrained, exceptions, goals and faults pass;
  antenna is not applicable in this kit. DRC ran on 93 of the die's 462
  windows, and its 55,233 markers lie in 17 rules that stock blocks break
  too, which it does not judge.
- Crossings: every crossing has a listed scheme in `signoff/rxb.toml`
  (three reset synchronisers, the configuration flag and the occupancy
  handshake through two-stage synchronisers, and the words they qualify).
- Scan shift through all 16 chains of signoff_1's final netlist (`make
  scan-sim`).

Open at this commit (the project's own items stand in `signoff/pending`
under keys without a colon, the sign-off misses under their check names):

- The present RTL and flow have no routed database and no sign-off run.
  The next steps are the detailed route of backend_3 (`make route`, about
  3 h on 12 threads), the final stage and `make signoff`.
- Setup in the functional mode at SS on signoff_1: -132.8 ps, 208
  endpoints, TNS -4.91 ns; the worst paths are bank write data through
  long routed nets. Output setup is 11.8 ps short at one crossbar output.
  On backend_3 at global route, setup is -4.9 ps (TNS -0.008 ns) at SS
  and hold is met at SS, TT and FF (+5.7, +9.7, +0.7 ps), in the flow's
  own timing on global-route parasitics.
- Hold in the functional mode on signoff_1: -8.2, -22.4 and -38.8 ps at
  SS, TT and FF. Hold in the shift mode: -240.2, -210.5 and -200.3 ps
  (569 to 782 endpoints), because the `clk_apb` tree reached its sinks 161
  to 231 ps before the core trees in shift mode, and -64.5 to -68.5 ps at
  the APB read-data outputs. Backend_3 balances the `clk_apb` tree in
  shift mode with nine delay buffers, chosen from estimates; its effect
  on extracted parasitics is not yet measured.
- Slew on signoff_1: 358 pins over 320 ps at SS, 32 of them above 1 ns on
  the unbuffered `scan_mode` net. Backend_3 buffers that net in the
  clock-tree stage and repairs with 10% margins at global route.
- Clock slew on signoff_1: 576 register clock pins above 60 ps at TT
  (worst 244.7 ps, leaf nets of the gated prefetch trees up to 87 um
  across); port skew on `clk_n` 49.7 to 58.3 ps against 47.05 ps.
  Backend_3's tree clusters sinks within 20 um.
- Static IR drop on signoff_1: 3.55% on VDD and 3.31% on VSS against 3%,
  worst at the descriptor memory of pipe 0, whose 4 mW enters the grid
  over a few vias. Backend_3's grid adds straps there; an own estimate
  with cells fell from 32.9 to 15.7 mV (run grid_trials_1), not yet
  judged by sign-off.
- Clock trees on extracted parasitics (signoff_1): insertion 492.6 ps
  (`clk_n`) and 474.4 ps (`clk_s`) at SS against 350 ps, skew 138 to
  170 ps against 80 ps. On backend_3's global route, with its
  parasitics: `clk_n` 393.7 ps and skew 121.5 ps, `clk_s` 352.1 and
  93.0 ps, and the two core medians 28.7 ps apart against 25.
- Hold-repair buffers: 9.46% of the cell area against 9% on signoff_1;
  8.27% on backend_3 after the global-route repair.
- The four-state run of signoff_1's final netlist (107 s in Icarus) finds
  `in2_credit` unknown in 611 of 4,091 samples, from a register of
  `u_buffer2` whose next value is a signal ANDed with its own inverse
  (unknown in a four-state simulation, 0 in hardware), and `scan_out`
  unknown from power-up, since the chains end on data registers without a
  reset. On the RTL it passes.
- Size: 72,467 placed cells (backend_3) against the plan's 48,000. The
  base logic (14,061 flip-flops) is about twice the plan's estimate;
  depth 2 would save about 7,000 cells but misses timing on the refill
  path, so depth 3 stays.
- The timing ECO round (`RXB_ECO=1`, off by default) on a routed database
  routes the whole block again and has not yet run through
  (`runs/eco_1.rst`); its `scan_mode` and shift-balance edits now sit in
  the flow ahead of routing.

## Targets and results

The targets of the requirements are listed below with the measured figure
and the run that gave it. A dash means that no run has measured it yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, packets of 4 cells or more | 544 Gb/s | 544.00 Gb/s | bench `test=workload` (signoff_1) |
| Throughput at `PREFETCH_DEPTH` 2 and 4 | 544 Gb/s | 544.00 and 544.00 Gb/s | `make bench-depths` (RTL e30aaf5) |
| Cell latency, pin to pin, uncontended | 8 cycles | 7 cycles | bench `test=latency` (signoff_1) |
| Credit to cell latency | 5 cycles | 3 cycles | bench `test=latency` (signoff_1) |
| Line and branch coverage | 90% | 100% and 100% | signoff_1 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | signoff_1 |
| Gate-level bench, both netlists | every run | 24 of 24 | signoff_1 |
| Setup at SS, functional mode | 0 ps | -132.8 ps, TNS -4.91 ns (miss) | signoff_1 |
| Placed setup at SS, before repair | about -47 ps | -25.7 and -18.4 ps (two placements); -1.3 and -3.0 ps after the placed repair | backend_3 |
| Setup at SS, shift mode | 0 ps | +1,823.5 ps | signoff_1 |
| Hold at SS, TT, FF, functional mode | 0 ps | -8.2, -22.4, -38.8 ps (miss) | signoff_1 |
| Hold at SS, TT, FF, shift mode | 0 ps | -240.2, -210.5, -200.3 ps (miss) | signoff_1 |
| Insertion delay, clk_n and clk_s | 350 ps | 492.6 and 474.4 ps at SS, 394.4 and 378.5 at TT (miss); 343.8 and 329.8 at FF; 393.7 and 352.1 ps at SS on backend_3's global route (miss) | `make checks` in signoff_1; backend_3 global-route report |
| Skew, clk_n and clk_s | 80 ps | 170.4 and 144.1 ps at SS, 146.0 and 137.7 at FF (miss); 121.5 and 93.0 ps at SS on backend_3's global route (miss) | `make checks` in signoff_1; backend_3 global-route report |
| Median sink latencies matched | 25 ps | 12.3, 16.9, 18.0 ps at SS, TT, FF; 28.7 ps at SS on backend_3's global route (miss) | `make checks` in signoff_1; backend_3 global-route report |
| Hold-repair buffers | 9% of cell area | 9.46% (miss); 8.27% after backend_3's global-route repair | `make checks` in signoff_1; backend_3 global-route report |
| SLVT share | 32% of cells | 8.52% | `make checks` in signoff_1 |
| Slew | 320 ps | 358 pins over at SS (miss) | signoff_1 |
| Clock slew at register pins | 60 ps | 244.7 ps at TT, 576 pins (miss) | signoff_1 |
| Detailed route | no violation | 0 after 8 iterations, no pin without access | backend_2 |
| LVS | clean | pass | signoff_1 |
| DRC | clean | pass, 93 of 462 windows, stock-block rules not judged | signoff_1 |
| Static IR drop per rail | 3% | 3.55% VDD, 3.31% VSS (miss); own estimate on the new grid 2.2% VDD | signoff_1; grid_trials_1 |
| Power on the workload | - | 111.0 mW (80.1 mW in the SRAMs) | signoff_1 |
| Scan chains | 16 within 10% | 16 chains of 847 to 917 flops (8.3%), 1 lockup latch | placement_4 |
| Scan shift through every chain | 16 chains | 16 of 16 pass, 128 bits each | `make scan-sim` in signoff_1 |
| Control outputs known after reset | none unknown | none unknown on the RTL; `in2_credit` and `scan_out` unknown on the final netlist (miss) | `make check-xprop` in signoff_1 |
| Utilization at floorplan | 53% | 53.5% | placement_4 |
| Placed instances | about 48,000 | 72,467 (open) | backend_3 |
| Outline | about 4:1 | core 409.1 x 103.7 um (3.95) | placement_4 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rxb.sv` is the top |
| `model/` | Reference model of the bench, SRAM models, Murphi protocol models |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Unit bench, scan bench, test cases and bad inputs of the project's own checks |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Flow settings and Tcl by stage (floorplan, pins, power grid, scan, placement, clock, route, ECO) |
| `scripts/` | CI steps, floorplan and scan checks, scan shift simulation, own sign-off scripts |
| `signoff/` | Sign-off configuration, locked limits and open items |
| `doc/` | Specification, interface datasheet, review table, integration notes, scan, protocol models |
| `runs/` | Run table, run records, layout picture and report excerpts |

## Building and testing

The tools needed are the installed OpenROAD flow scripts (`$FLOW_HOME`),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout,
rumur and the `signoff` command, which is the project's sign-off. Only a
`SIGNOFF PASS` from it counts as signed off.

The test command, which CI runs, is:

    make ci

It runs `signoff run signoff/rxb.toml --only
lock,design,bench,coverage,mutants`,
the flow through global placement (`make place`), the floorplan and scan
check with its self-test, and `signoff run --early` on the placed database,
and ends with a line `N passed, N failed`.

`make signoff` builds every stage from the committed files, runs the
project's own checks on the final database (scan shift simulation, hold
buffers by class, clock figures, SLVT share, four-state run, floorplan and
scan targets, with their self-tests) and then `signoff run
signoff/rxb.toml` in both modes at every corner. It took 1 h 57 min with
the routed stages reused (run signoff_1); from an empty `build/` the
stages before it add several hours, among them 59 minutes of global route
and 2 h 49 min of detailed route on 12 threads.
`SIGNOFF_RECORD=1 make signoff` also writes the run's main figures to
`runs/signoff.csv` (through `signoff run --record`), which sign-off's
record check then holds later runs to.

Other targets: `make synth`, `make floorplan`, `make place`, `make model`
and `make model-selftest` (protocol models, outside CI), `make scan-sim` and
`make scan-sim-cut`, `make bench-depths` (throughput at prefetch depths 2
and 4), `make checks` and `make checks-selftest` (hold buffers by class,
clock figures, SLVT share, four-state run), `make grt`, `make route`,
`make final` (with `RXB_ECO=1`, the timing ECO round), `make views` and
`make picture`. `build/` holds every result; each stage redoes when the
content of its inputs changes.
