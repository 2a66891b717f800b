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

LAYOUT_PICTURE

## Status

STATUS_TEXT

## Targets and results

TARGET_TABLE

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

It runs `signoff run signoff/rxb.toml --only lock,design,bench`,
the flow through global placement (`make place`), the floorplan and scan
check with its self-test, and `signoff run --early` on the placed database,
and ends with a line `N passed, N failed`.

Other targets: `make synth`, `make floorplan`, `make place`, `make model`
(protocol models, outside CI), `make scan-sim`, `make bench-depths`
(throughput at prefetch depths 2 and 4), and the later stages named in the
status above. `build/` holds every result; each stage redoes when the
content of its inputs changes.
