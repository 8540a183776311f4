# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block, `romansh_pdp`, of about 50,000 standard cells and nine 512x32 SRAM
macros. The requirements ask for two revisions, `base` and `north`, of which
`base` is built here.

![layout](doc/layout.png)

The `base` revision passes the sign-off command (SIGNOFF PASS, run S3 at
commit edfa234). The `north` revision is not built, so the design as the
requirements define it, both revisions and a clean pin comparison, is not
signed off. The picture shows the routed `base` layout of S3, made by
`make picture`.

## Targets and results

Each target of the requirements is listed below with its measured result, the
run that gave it (`runs/runs.rst`) and that run's commit. SRAM timing rests on
a typical-only view with a 10% derate, so every timing figure through a macro
is an estimate.

| Target | Required | base | Run | Commit |
|---|---|---|---|---|
| Print clock, setup | 12.0 ns, uncertainty 0.36 ns, ss_100C_1v60 | +0.948 ns | S3 | edfa234 |
| Hold, all modes | uncertainty 0.05 ns, slow and fast corners | +0.361 ns slow, +0.081 ns fast | S3 | edfa234 |
| Fabric clock | 20.0 ns, uncertainty 0.60 ns | met, within the setup figure above | S3 | edfa234 |
| Scan shift and capture | 40.0 ns (25 MHz) | setup +17.34 ns, hold as func | S3 | edfa234 |
| Full scan | 8 chains, a clock gate per lane | 7 x 1,864 + 453 flip-flops, shift check passes | S3 | edfa234 |
| Port budgets | contone 4.8, line start 6.0, AHB 9.0 in; fire 5.4, AHB 10.0 out | sdc and constrained checks pass, port skew 0.213 ns | S3 | edfa234 |
| Outline | about 1.6:1, long side south | core 2,616.94 x 1,637.44 um (1.598) | S3 | edfa234 |
| Utilization | 42% (plan's definition) | 42.67% routed | S3 | edfa234 |
| Pin sides and south order | as specified | floorplan check passes | S3 | edfa234 |
| Layers | signals met1 to met4, met5 grid only | routing check passes | S3 | edfa234 |
| Static IR drop | 3% per rail, each SRAM 6 mW | 0.45% (8.1 mV) | S3 | edfa234 |
| DRC and LVS | kit's deck, no violation | 0 violations, LVS clean | S3 | edfa234 |
| Throughput | at most 640 cycles a line | 629 (`workload` run) | S3 | edfa234 |
| Size | at most 74,000 cells | 50,612 cells, 13,501 registers | S3 | edfa234 |
| North revision, pin comparison | frozen netlist, pins unchanged | not built | | |

## Closed and open

Closed for `base`: the whole sign-off command in the modes `func`, `shift`
and `capture` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (run S3); the
project's own checks on the finished layout (scan shift through all eight
chains, four-state reset, macro input ties, floorplan and utilization); the
RTL, frozen at commit b602cdc, with twelve testbench runs, 99.6% of lines and
98.3% of branches covered and 28 of 30 and 18 of 20 mutants caught.

Open: the `north` revision and its pin comparison; the frozen outline, which
the plan computes from the routed cell area (core 2,626 x 1,641 um) but which
is not yet built; a global-route overflow of 223 tracks over the capacity that
the router holds back (no edge over its raw capacity, and detailed routing is
clean); the share of the drop limit between block and chip, for which the
integration notes give the block's 0.45%. No item is pending: `tb/pending`, the list of open items, is empty.

The block is one flat level with no hardened partition, so the sign-off
command's timing is the flat timing itself, and no separate flat-timing script
is needed.

## Running

The test command is `.ci/run`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, the flow through legal placement with the floorplan
and scan check, the equivalence check of the placed netlist against the RTL,
and the sign-off command's early check on the placed design, in about seven
minutes.

`make signoff` rebuilds the `base` revision from a clean checkout to GDS, the
ECO stage included, and runs the project's own checks (scan shift, four-state
reset, macro ties) and the whole sign-off command, which takes about an hour. `make handoff` builds the hand-off views. Results
go under `build/`, which is not committed.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the sky130A PDK in `$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros
- OpenROAD, KLayout, Verilator, Magic, Netgen and ImageMagick
- GNU make, Python 3 and Tcl

Synthesis, the router, the simulator and the equivalence checker, with their
versions and the step each one runs, are described in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `romansh_pdp`, one module a file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench and its list of open items |
| `tests/unit/` | unit tests of the lane and the unit groups |
| `tests/cases/`, `tests/fourstate/` | harnesses and inputs written by the project |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and check scripts |
| `signoff/` | sign-off configuration, limits, feed points and report excerpts |
| `runs/` | run table and run records |
| `doc/` | plan, interface description, design review, integration notes |
| `tools/` | tool-specific make includes, synthesis script and notes |
