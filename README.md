# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block, `romansh_pdp`, of about 52,000 standard cells and nine 512x32 SRAM
macros, built in two revisions: `base`, and `north`, which cedes a full-width
strip along the north edge to the printhead drive block.

![layout](doc/layout.png)

Both revisions pass the sign-off command: `base` in run S9 and `north` in
run S10, each SIGNOFF PASS at commit a312686. The stage scripts were
restructured afterwards without a change of result: at the current commit the
flow rebuilds byte-identical final DEF, GDS and netlist files for both
revisions. The `north` revision keeps the base's
netlist with repair cells only (the command's frozen-logic check passes) and
every south, west and east pin (`make pins` passes on both layouts). The
picture shows the routed `base` layout of S9, made by `make picture`, which
also draws `doc/layout_north.png`.

## Targets and results

Each target of the requirements is listed below with its measured result for
both revisions. Sign-off figures come from runs S9 (`base`) and S10 (`north`)
at commit a312686, flow figures from runs R6 and N6 at the same commit
(`runs/runs.rst`). SRAM timing rests on a typical-only view with a 10% derate,
so every timing figure through a macro is an estimate.

| Target | Required | base | north |
|---|---|---|---|
| Print clock, setup | 12.0 ns, uncertainty 0.36 ns, ss_100C_1v60 | +0.679 ns | +0.499 ns |
| Hold, all modes | uncertainty 0.05 ns, slow and fast corners | +0.375 ns slow, +0.100 ns fast | +0.378 ns slow, +0.082 ns fast |
| Fabric clock | 20.0 ns, uncertainty 0.60 ns | met, within the setup figure above | met |
| Scan shift and capture | 40.0 ns (25 MHz) | setup +15.83 ns, hold as func | setup +15.58 ns, hold as func |
| Full scan | 8 chains, a clock gate per lane | 7 chains of 1,874 or 1,875 + 453 flip-flops, shift check passes | same chains, shift check passes |
| Port budgets | contone 4.8, line start 6.0, AHB 9.0 in; fire 5.4, AHB 10.0 out | sdc and constrained checks pass, port skew 0.271 ns | pass, port skew 0.229 ns |
| Outline | about 1.6:1, long side south | core 2,644.08 x 1,653.76 um (1.599), frozen | core 2,644.08 x 1,566.72 um, strip of 87.04 um |
| Utilization | 42% base, about 48% north (plan's definition) | 42.40% routed (R6) | 48.01% routed (N6) |
| Pins | sides and south order as specified; north keeps every pin | floorplan check passes | floorplan check and pin comparison pass (221 pins) |
| Layers | signals met1 to met4, met5 grid only | routing check passes | routing check passes |
| Static IR drop | 3% per rail, each SRAM 6 mW | 0.47% (8.5 mV) | 0.48% (8.6 mV) |
| DRC and LVS | kit's deck, no violation | 0 violations, LVS clean | 0 violations, LVS clean |
| Throughput | at most 640 cycles a line | 629 (`workload` run) | 629 |
| Size | at most 74,000 cells | 51,657 cells, 13,575 registers | same netlist |

## Closed and open

Closed for both revisions: the whole sign-off command in the modes `func`,
`shift` and `capture` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 (runs S9
and S10), the north revision's frozen netlist and pins, and the project's own
checks on the finished layouts (scan shift through all eight chains,
four-state reset, macro input ties, floorplan and utilization, pin
comparison). The RTL is frozen at commit 3f89800, after the third review's
three fixes. The testbench has twelve runs, with 99.5% of lines and 98.0% of
branches covered and 28 of 30 and 18 of 20 mutants caught. `make units` runs
the unit tests of the lane and of the front, control and back groups.

Open, and left as they are: a global-route overflow of 2,176 (`base`) and
2,437 (`north`) tracks over the capacity that the router holds back, with no
edge over its raw capacity and clean detailed routing; four surviving mutants
(an AHB response-state constant, a corner-turn group compare, an error-store
write end and an ingress step), within the bars and listed by the command; the
`hresetn` and `prst_n` crossings, which the command lists with their reasons
but does not verify; the buffers at SRAM pins, which rest on a test that only
approximates the command's antenna rule from above (runs/third_review.rst); and
the share of the drop limit between block and chip, for which the integration
notes give the block's 0.48%. No item is pending: `tb/pending`, the list of
open items, is empty.

The block is one flat level with no hardened partition, so the sign-off
command's timing is the flat timing itself, and no separate flat-timing script
is needed.

## Running

The test command is `.ci/run`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, the flow through legal placement with the
floorplan and scan check, the equivalence check of the placed netlist against
the RTL, and the sign-off command's early check on the placed design, in about
eight minutes.

`make signoff` rebuilds both revisions from a clean checkout to GDS, the ECO
stage included, and runs the pin comparison, the project's own checks (scan
shift, four-state reset, macro ties, floorplan) and the whole sign-off command
for each, which takes about two and a half hours. `make north` builds the
`north` revision from the base's stitched placement, `make pins` compares its
pins with the base's, and `make handoff` builds the hand-off views. Results go
under `build/`, which is not committed.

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
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and check scripts, and the north revision's outline cut |
| `signoff/` | sign-off configurations of both revisions, limits, feed points and report excerpts |
| `runs/` | run table and run records |
| `doc/` | plan, interface description, design review, integration notes |
| `tools/` | tool-specific make includes, synthesis script, the router's own settings and notes |
