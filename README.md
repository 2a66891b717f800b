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

![Placed layout of rxb](runs/placement_4.png)

The picture is the placed design of run placement_4 (413.4 x 108.0 um die):
the eight 256x128 banks stand upright in four pairs, each pair around the
channel that holds its pipe's buffer logic, pipes 0 and 2 in the west half
and 3 and 1 in the east half, with the descriptor memories at the ends of
the outer pairs. It is not yet routed.

## Status

The design is **not signed off**. The RTL is frozen at commit 9da6bed
(section 11 of the specification), with a die of 413.424 x 108.000 um and
a core of 409.104 x 103.680 um. Every figure below comes from that RTL: the
placement from run placement_4, the clock tree and repair from run
backend_1 (records in `runs/`), and the bench, coverage and mutant figures
from sign-off run func5 on the bench of this commit. `rxb` is one flat level
with no hardened partition, so flat timing across a hierarchy does not
apply.

Closed at this commit:

- Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table with 17 cases (`doc/design_review.rst`), integration notes,
  scan and protocol-model documents.
- Protocol models in Murphi: `make model` passes four runs and
  `make model-selftest` shows each model failing on a broken rule.
- The whole RTL at full size, with `PREFETCH_DEPTH` 3, frozen at 9da6bed.
- The top-level bench: all twelve runs pass under `signoff`; the workload
  measures 544.00 Gb/s, also at prefetch depths 2 and 4 (`make
  bench-depths`), and three deliberate faults in `tests/faults` are caught.
- Coverage: 100% of lines (900) and of branches (367), in CI.
- Mutants: 30 of 30 caught over all modules and 18 of 20 in control logic,
  in CI.
- The flow through global placement, with scan (16 chains) and the
  floorplan check, run by CI with `signoff run --early`.
- Clock trees with timing repair (estimated parasitics at SS): setup
  -20.2 ps, hold met at SS, TT and FF, hold buffers 8.21% of the cell area.

Open at this commit (the clock, placed-timing and route items stand in
`signoff/pending` under keys of the project's own):

- Size: 72,509 placed cells against the plan's 48,000. The base logic
  (14,061 flip-flops) is about twice the plan's estimate; depth 2 would save
  about 7,000 cells but misses timing on the refill path, so depth 3 stays.
- Placed setup at SS is -50.2 ps before repair, 3.2 ps short of the aim of
  -47 ps. The path left runs from a buffer's refill-in-flight flag into the
  shared descriptor queue's count.
- Clock trees: insertion 443.6 ps (`clk_n`) and 391.6 ps (`clk_s`) against
  350 ps, skew 103.5 ps on `clk_n` against 80 ps (run backend_1, which names
  the causes).
- Routing: four global routes stopped on 11 to 17 overflowing cells
  beside the east banks' pin edges and under the north pins. A fifth, with
  no reserve above M4, ended without overflow, but without its repair it
  reads -200.2 ps of setup and -100.1 ps of hold at FF on global-route
  parasitics (`runs/backend_1.rst`). No detailed route has run on this
  RTL, so there is no GDS, no hand-off view and no full sign-off run yet,
  and `make signoff` has not run to its end. The pin-access part of review
  finding 9 is met at global route (an access point for every pin, banks
  included), but no detailed route has yet shown zero pin-access errors.
- Shift-mode timing, hold at each corner on extracted parasitics, IR drop,
  DRC and LVS have not been measured.

## Targets and results

The targets of the requirements are listed below with the measured figure
and the run that gave it. A dash means that no run has measured it yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, packets of 4 cells or more | 544 Gb/s | 544.00 Gb/s | bench `test=workload` (func5) |
| Throughput at `PREFETCH_DEPTH` 2 and 4 | 544 Gb/s | 544.00 and 544.00 Gb/s | `make bench-depths` (RTL 56566be) |
| Cell latency, pin to pin, uncontended | 8 cycles | 7 cycles | bench `test=latency` (func5) |
| Credit to cell latency | 5 cycles | 3 cycles | bench `test=latency` (func5) |
| Line and branch coverage | 90% | 100% and 100% | func5 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | func5 |
| Setup at SS, functional mode | 0 ps | -50.2 ps placed before repair; -20.2 ps after the tree and repair, estimated parasitics | placement_4, backend_1 |
| Setup at SS, shift mode | 0 ps | - | - |
| Hold at SS, TT, FF, functional mode | 0 ps | +10.4, +12.7, +3.3 ps, estimated parasitics | backend_1 |
| Insertion delay, clk_n and clk_s | 350 ps | 443.6 and 391.6 ps at SS (miss) | backend_1 |
| Skew, clk_n and clk_s | 80 ps | 103.5 (miss) and 59.7 ps at SS | backend_1 |
| Median sink latencies matched | 25 ps | 11.9 ps | backend_1 |
| Hold-repair buffers | 9% of cell area | 8.21% after the tree, not yet routed | backend_1 |
| SLVT share | 32% of cells | 8.0% after the tree | backend_1 |
| Static IR drop per rail | 3% | - (grid estimate 1.6%) | - |
| Scan chains | 16 within 10% | 16 chains of 847 to 917 flops (8.3%), 1 lockup latch | placement_4 |
| Scan shift through every chain | 16 chains | 16 of 16 pass, 128 bits each | `make scan-sim` on the placement_4 netlist |
| Control outputs known after reset | none unknown | none unknown | `make check-xprop` (Icarus, four-state) on RTL 9da6bed |
| Utilization at floorplan | 53% | 53.5% | placement_4 |
| Placed instances | about 48,000 | 72,509 (open) | placement_4 |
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
signoff/rxb.toml` in both modes at every corner.

Other targets: `make synth`, `make floorplan`, `make place`, `make model`
and `make model-selftest` (protocol models, outside CI), `make scan-sim` and
`make scan-sim-cut`, `make bench-depths` (throughput at prefetch depths 2
and 4), `make checks` and `make checks-selftest` (hold buffers by class,
clock figures, SLVT share, four-state run), and the later stages named in
the status above. `build/` holds every result; each stage redoes when the
content of its inputs changes.
