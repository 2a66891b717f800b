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

![Placed layout of rxb](runs/rxb_layout.png)

The picture is the placed design of run placement_3 (412.6 x 108.0 um die):
the eight 256x128 banks stand upright in four pairs, each pair around the
channel that holds its pipe's buffer logic, pipes 0 and 2 in the west half
and 3 and 1 in the east half, with the descriptor memories at the ends of
the outer pairs. It is not yet routed.

## Status

The design is **not signed off**. The RTL has not changed since commit
56566be, and every figure below comes from that RTL: the placement figures
from run placement_3 at that commit, and the bench figures from the bench of
this commit (runs `runs/runs.rst`, `runs/bench_1.rst`). The clock-tree
figures come from a trial on a copy of the first placement and say so.

Closed at this commit:

- Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table with 17 cases (`doc/design_review.rst`), integration notes,
  scan and protocol-model documents.
- Protocol models in Murphi: `make model` passes four runs and
  `make model-selftest` shows each model failing on a broken rule.
- The whole RTL at full size, with `PREFETCH_DEPTH` 3.
- The top-level bench: all twelve runs pass under `signoff`; the workload
  measures 544.00 Gb/s, also at prefetch depths 2 and 4 (`make
  bench-depths`), and three deliberate faults in `tests/faults` are caught.
- The flow through global placement, with scan (16 chains) and the
  floorplan check, run by CI with `signoff run --early`.

Open at this commit (each stands in `signoff/pending` where `signoff`
judges it):

- Size: 72,150 placed cells against the plan's 48,000. The base logic (14,057
  flip-flops) is about twice the plan's estimate; depth 2 would save about
  7,000 cells but misses timing on the refill path, so depth 3 stays.
- Placed setup at SS is -68.0 ps before repair (aim about -47 ps). The
  remaining paths are the north reset's fan-out into the south outputs'
  allocator state and one counter path in each cell buffer.
- Clock tree, routing, GDS, hand-off views and the full sign-off run have
  not run on this RTL. Their scripts exist (`make cts grt route final views
  picture eco`). A trial on a copy of the first placement built the trees
  (insertion 474 and 526 ps, skew 106 and 159 ps at SS: both over their
  limits), repaired setup to -36.4 ps and hold with 6.8% of the cell area in
  HB cells, and routed globally without overflow, with an access point for
  every bank pin (`runs/trial_cts_grt.rst`).
- Mutants: 25 of 30 caught over all modules (bar 85%, open) and 14 of 20
  in control logic (bar 70%, met); five survivors need directed tests.
  Coverage has not been measured yet.
- RTL freeze has not been declared.

## Targets and results

The targets of the requirements are listed below with the measured figure
and the run that gave it. A dash means that no run has measured it yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, packets of 4 cells or more | 544 Gb/s | 544.00 Gb/s | bench `test=workload` |
| Throughput at `PREFETCH_DEPTH` 2 and 4 | 544 Gb/s | 544.00 and 544.00 Gb/s | `make bench-depths` |
| Cell latency, pin to pin, uncontended | 8 cycles | 7 cycles | bench `test=latency` |
| Credit to cell latency | 5 cycles | 3 cycles | bench `test=latency` |
| Setup at SS, functional mode | 0 ps | -68.0 ps, placed, ideal clocks, before repair | placement_3 |
| Setup at SS, shift mode | 0 ps | - | - |
| Hold at SS, TT, FF, both modes | 0 ps | - | - |
| Insertion delay, clk_n and clk_s | 350 ps | 474.4 and 525.5 ps at SS (miss), first RTL, estimated parasitics | trial c6 |
| Skew, clk_n and clk_s | 80 ps | 105.5 and 158.6 ps at SS (miss), same trial | trial c6 |
| Median sink latencies matched | 25 ps | 3.0 ps, same trial | trial c6 |
| Hold-repair buffers | 9% of cell area | 6.80% after the tree, same trial, not yet routed | trial c6 |
| SLVT share | 32% of cells | 6.1% | placement_3 |
| Static IR drop per rail | 3% | - (grid estimate 1.6%) | - |
| Scan chains | 16 within 10% | 16 chains of 847 to 917 flops (8.3%), 1 lockup latch | placement_3 |
| Scan shift through every chain | 16 chains | 16 of 16 pass, 128 bits each | `make scan-sim` on the placement_3 netlist |
| Control outputs known after reset | none unknown | none unknown | `make check-xprop` (Icarus, four-state) on the RTL |
| Utilization at floorplan | 53% | 53.5% | placement_3 |
| Placed instances | about 48,000 | 72,150 (open) | placement_3 |
| Outline | about 4:1 | core 408.2 x 103.7 um (3.94) | placement_3 |

Flat timing across a hierarchy does not apply: `rxb` is one flat level with
no hardened partition.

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

It runs `signoff run signoff/rxb.toml --only lock,design,bench,mutants`,
the flow through global placement (`make place`), the floorplan and scan
check with its self-test, and `signoff run --early` on the placed database,
and ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make model`
and `make model-selftest` (protocol models, outside CI), `make scan-sim` and
`make scan-sim-cut`, `make bench-depths` (throughput at prefetch depths 2
and 4), `make checks` and `make checks-selftest` (hold buffers by class,
clock figures, SLVT share, four-state run), and the later stages named in
the status above. `build/` holds every result; each stage redoes when the
content of its inputs changes.
