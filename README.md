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

![Routed layout of rxb](runs/backend_9.png)

The picture is the final database of run backend_9 (413.4 x 108.0 um
die), the present RTL and flow, which `signoff run` passed: the
eight 256x128 banks stand upright in four pairs, each pair around the
channel that holds its pipe's buffer logic, pipes 0 and 2 in the west
half and 3 and 1 in the east half, with the descriptor memories at the
ends of the outer pairs and the delivery pins beside the crossbar.

## Status

The block is **not signed off at this commit**, and the RTL of this
commit has not been through a detailed route. Run backend_12 built the
RTL of commit 1610a7a (the refill look-ahead and the reset mends, not
the arrival order) from an empty `build/` in a fresh clone through the
detailed route, and ran `SIGNOFF_RECORD=1 make signoff` in that clone at
commit ec1814d, whose ECO sizes the shift session's hold delay against
functional slack. The final database has no routing violation, and its
sign-off did not pass: functional setup -1.5 ps at SS on five endpoints
(-41.7 ps on backend_11), slew over 320 ps on 12 pins at SS, and the
`mixed_latency` runs of that older RTL. Shift-mode hold passes in every
corner, `apb_prdata[17]` included. The RTL of this commit adds the
arrival order and reached a global route at +0.1 ps at SS in a trial
(backend_12, section 5). The earlier `SIGNOFF PASS` (29 checks passed)
on run backend_9's final database, built at commit 49c2c1f, still stands
for that database and RTL, and `runs/signoff.csv` holds its figures; the
picture above is that database. Release 1.0 has not been made. The runs
below give the figures, and each figure names its run.

- Run backend_12 (commits 1610a7a to ec1814d): the functional session
  lists every net below 500 ps of functional setup slack, the shift
  session's hold repair leaves nets below 260 ps alone, and the
  endpoints left get delay cells one at a time to 5 ps of hold, within
  the functional slack of the pin's net less the measured cost of each
  cell; output ports are mended ahead of their buffer. The shift session
  mended 24 endpoints with 27 cells and read shift hold +8.3, +9.1 and
  +0.6 ps at SS, TT and FF after its route. The final report reads setup
  -1.5 ps and hold +27.3, +15.9 and +8.8 ps, `clk_n` and `clk_s`
  insertion 327.6 and 337.1 ps at SS, hold buffers 3.92%. Its record,
  with the sign-off lines and the picture, is `runs/backend_12.rst`.
- Run backend_11 (commits 93432f0 to 65ccb1b): the ECO's functional
  session lists every net below 150 ps of functional setup slack (19,227
  nets) and the shift session keeps its hold repair off them, then mends
  the endpoints left with one delay cell each where the smaller of the
  shift and functional slack allows. The route and both ECO sessions
  left no marker; the functional session read -41.5 ps on extraction and
  +5.2 ps after its repair. The final report reads setup -53.6 ps at SS
  on five paths from `in3_cell_pass[1:0]`, behind two delay cells
  (HB4xp67, 172 and 190 ps with their wires) that the shift session put
  on nets whose functional slack was above the 150 ps guard; hold +26.8,
  +16.5 and +5.7 ps at SS, TT and FF. Every project check of
  `scripts/signoff.sh` passed (`clk_n` and `clk_s` insertion 334.2 and
  337.2 ps at SS, hold buffers 4.06%); its own sign-off step stopped at
  once on a folder left by an earlier, stopped run in the same clone, and
  sign-off was run by hand on the final database. Its record is
  `runs/backend_11.rst`.
- Run backend_10 (commits 5d61347 to 29fcf49): the project's checks on
  backend_9's final database passed but for `clk_s` insertion (350.1 ps
  at SS) and the views check, whose single shift model stood at SS where
  that database's shift hold binds at FF; the views now hold the shift
  model at SS, TT and FF. The ECO's functional session takes out, on
  its extraction, the balance's delay buffers above any register later
  than 345 ps, and both sessions' edits now share one detailed route
  (ECO 78 minutes against 176); sign-off runs beside the project
  checks. Then the `make signoff` above, whose stages up to the detailed
  route equal backend_8's. Its record is `runs/backend_10.rst`.
- Run backend_9 (commits 7b91f1f and 49c2c1f, on backend_8's routed
  database): the ECO in both sessions. The ECO now routes every
  scan-enable net again, since a kept wire at the far end of a
  scan flop's 1 um `SE` bar had stopped it twice on the same pin
  (DRT-1231), and a session that loses a pin fails and is run again from
  its input, since routing again in the same session had left markers
  that no pass took up (5,747 on 7b91f1f). On 49c2c1f the functional
  session routed its 2,397 nets to no marker in 85 minutes, and its own
  extraction read setup +1.4 ps at SS and hold met at every corner.
  The shift session then put in 819 delay cells for 654 hold endpoints
  and routed its 3,531 nets to no marker in 74 minutes; its own
  extraction read shift hold -1.7 ps at SS and -1.0 ps at FF (one
  endpoint each) and +1.9 ps at TT. The final stage and the views
  followed, and `signoff run --only slack,electrical` on that final
  database passed every item of both groups in both modes at SS, TT and
  FF: functional setup +1.4 ps at SS, functional hold +26.8, +16.8 and
  +8.9 ps, shift hold +0.07, +3.4 and +0.2 ps at SS, TT and FF, and no
  slew, capacitance or fanout miss (worst slew 288 ps at SS). The two
  groups' pending rows are removed.
  The full sign-off of that database then gave SIGNOFF PASS, and its
  figures are in `runs/signoff.csv` (written by `signoff run --record`).
- Run backend_8 (commits e057f33 to fe31b86, on backend_7's clock tree):
  global and detailed route with the shift-mode delay row ahead of the
  `clk_apb` mux cut from nine cells to five and repeaters every 60 um on
  the `scan_mode` root net, both set from backend_7's extraction; no
  overflow, and no marker after seven detailed-route passes. On the
  routed database's extraction the project's own timing session read
  the `scan_mode` leaf-buffer inputs at 47 to 106 ps at SS (834 ps on
  backend_7), and no hold miss at SS from the core trees to the
  `clk_apb` tree in shift mode (-77.7 ps on 285 endpoints on
  backend_7). The ECO now runs a
  functional and a shift-mode session. A pass schedule of the flow's own
  for its route left 855 markers and failed, and the stock schedule is
  back. With it the router lost a pin's access point in its second
  pass (DRT-1231) and began again, as it had in the failed schedule, and
  the run was stopped there for the session. No final database or
  sign-off came from this run.
- Run backend_7: `make grt` and then `make signoff` at commit fda9f19 in
  one checkout with an empty `build/`: every stage ran, and sign-off of
  its final database gave `SIGNOFF OPEN`, 27 checks passed, slack and
  electrical open (setup -0.4 ps at SS on two endpoints, shift hold
  -77.7 ps, five `scan_mode` buffer inputs over the slew limit). IR
  drop (1.81%), clock slew (45.2 ps), DRC, LVS, routing and power pass.
  `runs/signoff.csv` holds its figures (written by `signoff run
  --record`).
- Run signoff_1: one `make signoff` at commit 00e7134, on the RTL frozen
  at 9da6bed and the database of backend_2: `SIGNOFF FAIL` with slack,
  clocks, electrical and IR drop open.
- Runs backend_4 to backend_6 and the clock trials of backend_6 led to
  the present floorplan, pins and trunk; their records are in `runs/`.

`rxb` is one flat level with no hardened partition, so flat timing
across a hierarchy does not apply.

Closed at this commit:

- Specification (`doc/spec.rst`), interface datasheet (`doc/interface.rst`),
  review table with 17 cases (`doc/design_review.rst`), integration notes,
  scan and protocol-model documents.
- Protocol models in Murphi: `make model` passes four runs and
  `make model-selftest` shows each model failing on a broken rule.
- The whole RTL at full size, with `PREFETCH_DEPTH` 3, frozen at 9da6bed
  and changed since as the specification, section 11, lists: no move or
  grant in the cycle before an output's reset, a closing owner never
  makes its source discard and a discard never drops a start cell, the
  register file's busy raised from its reset synchroniser and each core
  domain held in reset until it has copied the registers with busy low,
  the refill landing counted in the allocator's look-ahead, and the
  cells from one intake port to one delivery port moved in arrival
  order (an eight-entry window of channels per cell buffer, 112
  flip-flops).
- The top-level bench on the present RTL: `make bench-depths` runs 38
  runs at prefetch depths 2, 3 and 4, and all pass (commit 9e1152f): the
  workload at 544.00 Gb/s, one channel of one intake at 1,000 cells in
  1,000 cycles, a lone 1,024-cell packet within 6 cycles, back-to-back
  packets of 1 to 13 cells on mixed channels within 6 cycles, 4-cell
  packets on channels 0, 1 and 2 in turn from one intake to one port
  within 4 cycles, cells of two channels from one intake to one port in
  arrival order while a channel's next packet opens at the refill of its
  end cell (`interleave`), and the tests of a grant or an end cell at a delivery
  port's reset, of a closing cell dropped by a reset, of the
  configuration copy at power-up (12 power-up states each) and of the
  occupancy probes after cuts and bypasses. Three deliberate faults in
  `tests/faults` are caught. In the local CI run at 1d20ab4, coverage read
  100% of lines and branches. `signoff run --only mutants` at 9e1152f
  caught 30 of 30 mutants over all modules (two more proved equivalent,
  one set aside) and 19 of 20 in control logic; `interleave` catches the
  mutant that holds `opens_new && !close_cut` at 0 in the cell buffer's
  outcome, which only delays a packet's refill by a cycle. The control
  survivor, `open_dest` inverted in the cell buffer's outcome without a
  refill, reads a state that no run reaches (a packet closing while the
  channel has no current packet and nothing waiting ahead of it): a
  tagged simulation copy of all twelve runs at depths 2, 3 and 4 never
  met it, and a proof attempt on the cell buffer alone ended without a
  result, so its unreachability is argued and not proved.
- The fixed outline: die 413.424 x 108.000 um and core 409.104 x
  103.680 um are constants of the flow, and the floorplan check fails on
  any other outline.
- The flow through global placement, with scan (16 chains, each ending on
  a register that reset sets) and the floorplan check, run by CI with
  `signoff run --early`.
- The flow of commit fda9f19 from an empty `build/` to a final database
  with no routing violation (backend_7): the detailed route by the
  flow's own pass schedule and the ECO on extracted parasitics, which
  rerouted only its 450 changed nets. The ECO has changed since (a
  functional and a shift-mode session, with every scan-enable net routed
  again and a restart from the session's input after a lost pin), and on
  backend_9 it reached a routed database with no marker, whose final
  database passed sign-off's slack and electrical groups (below).
- On backend_7's final database, sign-off's lock, design, bench,
  coverage, mutants, gatesim, size, equivalence, RTL match, structure,
  crossings, placement, macros, grid, routing, power (112.1 mW on the
  workload), DRC, LVS, corners, parasitics, SDC, constrained, exceptions,
  goals and faults pass, and its IR drop (1.81%, 12.6 mV) and clock
  figures (clock slew 45.2 ps) meet their limits; antenna is not
  applicable in this kit.
- The project's checks on that database: hold-repair buffers 3.40% of the
  cell area at SS, TT and FF, clock skew and median difference, SLVT
  share, the four-state run of the final netlist, the scan shift through
  all 16 chains, the views and floorplan checks with their self-tests
  (backend_7).
- Run time: one `make signoff` from an empty `build/` took 4 hours
  9 minutes (backend_10), within the five-hour aim: 3 minutes to the
  floorplan, 18 for placement, 11 for the tree, 17 for the global route,
  75 for the detailed route, 78 for the ECO (one route for both
  sessions), 6 for the final database, 8 for the views and picture, and
  34 for the project checks with sign-off beside them.
- Insertion delay: `clk_n` 328.3 and `clk_s` 339.5 ps at SS, 263.0 and
  269.3 at TT, 230.8 and 236.2 at FF, by `make checks` on backend_10.
- CI: 5 of 5 in 1,728 s (local run on a clean clone with an empty
  `HOME`, commit a3bb85f, beside the 14-thread detailed route of run
  backend_12's ECO), which misses the aim of 20 minutes. It took 1,666 s
  at 1d20ab4, 1,329 s at f33ca72 and 1,069 s at 29fcf49.
- On backend_9's final database (commit 49c2c1f), sign-off's slack and
  electrical groups: setup, hold, recovery, pulse width and output
  timing in the functional and shift modes at SS, TT and FF, and slew,
  capacitance and port buffers, with the shift-mode hold (-77.7 ps on
  backend_7), the functional setup (-0.4 ps) and the `scan_mode` slew
  (834 ps) met.

Open at this commit (the project's own items stand in `signoff/pending`
under keys without a colon, the sign-off misses under their check names):

- Functional setup after the ECO: -1.5 ps at SS in sign-off of
  backend_12 (five endpoints, -5.4 ps in all, from
  `u_intake1.buffer_start[1]` and pipe 0's write stage), against
  -41.7 ps on backend_11.
- Slew: 12 pins over 320 ps at SS and 18 at FF in sign-off of backend_12,
  worst 332.6 ps at SS on the `A2` input of the AO221 that drives
  `u_buffer1.g_bank[0].u_bank.write_data[97]`; not yet traced.
- Layout of this commit's RTL (the arrival order between one intake and
  one delivery port) and sign-off in both modes at every corner on it.
  Its placement in the local CI run at 1d20ab4 read -100.0 ps at SS
  before placement repair and -4.5 ps after, at 54.3% utilisation at the
  floorplan.
- Control mutant 95 (`open_dest` inverted in the cell buffer's outcome
  without a refill) survives the bench; its state is argued unreachable,
  not proved.
- Release: needs one `make signoff` from an empty `build/` with
  `SIGNOFF PASS` and an empty `signoff/pending`, then `signoff run
  --release`. Not made.
- Size: 80,800 placed cells (backend_7) against the plan's 48,000. The
  base logic (14,061 flip-flops) is about twice the plan's estimate.

## Targets and results

The targets of the requirements are listed below with the measured figure
and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, packets of 4 cells or more | 544 Gb/s | 544.00 Gb/s | bench `test=workload` (signoff_1, and the present RTL under `signoff --only bench`) |
| Throughput at `PREFETCH_DEPTH` 2 and 4 | 544 Gb/s | 544.00 and 544.00 Gb/s; one channel of one intake 1,000 cells in 1,000 cycles at depths 2, 3 and 4 | `make bench-depths` at 1238e94 |
| Cell latency, pin to pin, uncontended | 8 cycles | 6 cycles with back-to-back packets of 1 to 13 cells on mixed channels; 4 cycles with 4-cell packets on channels 0, 1 and 2 in turn from one intake to one port, at depths 2, 3 and 4 | `make bench-depths` at 1238e94, `test=latency` and `test=mixed_latency` |
| Credit to cell latency | 5 cycles | 3 cycles | bench `test=latency` (signoff_1) |
| Line and branch coverage | 90% | 100% and 100% | `signoff --only coverage` in the local CI run at 1d20ab4 |
| Mutants caught, all modules and control | 26 of 30, 14 of 20 | 30 of 30 and 19 of 20 | `signoff --only mutants` at 9e1152f |
| Gate-level bench, both netlists | every run | 24 of 24 | sign-off of backend_7 |
| Setup at SS, functional mode | 0 ps | -1.5 ps (miss) on backend_12; -41.7 ps on backend_11; +1.4 ps on backend_9 | sign-off of backend_12 and backend_11; `signoff run --only slack` on backend_9 |
| Placed setup at SS, before repair | about -47 ps | -10.9 ps (-2.8 ps after placement repair); -77.6 ps with the delivery pins beyond the inner pairs | backend_6; backend_5 |
| Setup at SS, shift mode | 0 ps | +1,281.5 ps | `signoff run --only slack` on backend_9 |
| Hold at SS, TT, FF, functional mode | 0 ps | +26.8, +16.8, +8.9 ps | `signoff run --only slack` on backend_9 |
| Hold at SS, TT, FF, shift mode | 0 ps | +0.07, +3.4, +0.2 ps; -77.7, -63.0, -61.4 ps on backend_7, -240.2, -210.5, -200.3 ps on signoff_1 | `signoff run --only slack` on backend_9; sign-off of backend_7; signoff_1 |
| Insertion delay, clk_n and clk_s | 350 ps | 328.3 and 339.5 ps at SS, 263.0 and 269.3 ps at TT, 230.8 and 236.2 ps at FF; 363.3 ps (clk_s, SS) on backend_7 | `make checks` on backend_10; backend_7 |
| Skew, clk_n and clk_s | 80 ps | 43.7 and 62.9 ps at SS, 34.5 and 56.3 at TT, 35.8 and 54.3 at FF | `make checks` on backend_7 |
| Median sink latencies matched | 25 ps | 8.5, 5.1, 3.6 ps at SS, TT, FF | `make checks` on backend_7 |
| Hold-repair buffers | 9% of cell area | 3.40% at SS, TT and FF | `make checks` on backend_7 |
| SLVT share | 32% of cells | 10.33% | `make checks` on backend_7 |
| Slew | 320 ps | 12 pins over at SS, worst 332.6 ps (miss) on backend_12; 0 pins over, worst 288 ps at SS on backend_9 | sign-off of backend_12; `signoff run --only electrical` on backend_9 |
| Clock slew at register pins | 60 ps | 45.2 ps | sign-off of backend_7 |
| Detailed route | no violation | 0 after 7 passes in 77 min; ECO reroute 0 | backend_7 |
| LVS | clean | pass | sign-off of backend_7 |
| DRC | clean | pass, 93 of 462 windows, stock-block rules not judged | sign-off of backend_7 |
| Static IR drop per rail | 3% | 1.81% (12.6 mV) | sign-off of backend_7 |
| Power on the workload | - | 112.1 mW (80.0 mW in the SRAMs) | sign-off of backend_7 |
| Scan chains | 16 within 10% | 16 chains of 847 to 917 flops (8.3%), 1 lockup latch, unchanged by the reorder | placement_4; clock_trials_2 t6 |
| Scan shift through every chain | 16 chains | 16 of 16 pass, 128 bits each | `make scan-sim` on backend_7 |
| Control outputs known after reset | none unknown | none unknown on the RTL and on the final netlist | `make check-xprop` on backend_7 |
| Utilization at floorplan | 53% | 54.3% of the fixed core (53.5% before the arrival order) | floorplan check in the local CI run at 1d20ab4; backend_11 |
| Placed instances | about 48,000 | 80,800 (open) | backend_7 |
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
an empty `HOME` (commit a3bb85f) passed 5 of 5 in 1,728 s, the function
checks 412 s of it beside placement, with a 14-thread detailed route
running on the same cores. Placement is most of it; the aim is 20
minutes.

`make signoff` builds every stage from the committed files (synthesis,
floorplan, placement, clock tree, global and detailed route, the
post-route ECO, final database and GDS, and the hand-off views), runs the
project's own checks on the final database (scan shift simulation, hold
buffers by class, corner and mode, clock figures, SLVT share, four-state
run, view checks, floorplan and scan targets, with their self-tests) and
then `signoff run signoff/rxb.toml` in both modes at every corner.
In run backend_10, from an empty `build/`, the whole target took 4 hours
9 minutes, sign-off at `-j 11` running beside the project's checks.
`SIGNOFF_RECORD=1 make signoff` also writes the run's main
figures to `runs/signoff.csv` (through `signoff run --record`), which
sign-off's record check then holds later runs to.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make grt`, `make route`, `make eco` (a functional session that repairs on extracted
parasitics, taking out balance delay buffers above any register later
than 345 ps, and leaves its changed nets to route; then a shift-mode
session that repairs shift hold and routes both sessions' nets in one
detailed route, run again from its input, at most three times, when its
router loses a pin's access point), `make final`, `make views`, `make check-views` and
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
