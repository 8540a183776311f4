# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block, `romansh_pdp`, of about 52,000 standard cells and nine 512x32 SRAM
macros, built in two revisions: `base`, and `north`, which cedes a full-width
strip along the north edge to the printhead drive block.

![layout](doc/layout.png)

Release 1.0 is commit e19fcd2, tagged `v1.0`. A clean clone of it rebuilt
both revisions with `make signoff SIGNOFF_FLAGS=--release` in 68 min 54 s,
and both release runs of the sign-off command gave SIGNOFF PASS: S13 for
`base` and S14 for `north`. Their layouts are byte-identical to those of runs
R8 and N9, and their figures equal those of runs S11 and S12
(`runs/closure.rst`, section 6). Later commits change documents and the
naming of one tool include only. The `north` revision keeps the base's netlist
with repair cells only (the command's frozen-logic check passes) and every
south, west and east pin (`make pins` passes). The picture shows the routed
`base` layout of run R8, made by `make picture`, which also draws
`doc/layout_north.png`.

## Targets and results

Each target of the requirements is listed below with its measured result for
both revisions. Sign-off figures come from the release runs S13 (`base`) and
S14 (`north`), and flow figures from runs R8 and N9 (`runs/runs.rst`). SRAM
timing rests on a typical-only view with a 10% derate, so every timing figure
through a macro is an estimate.

| Target | Required | base | north |
|---|---|---|---|
| Print clock, setup | 12.0 ns, uncertainty 0.36 ns, ss_100C_1v60 | +0.727 ns | +0.346 ns |
| Hold, all modes | uncertainty 0.05 ns, slow and fast corners | +0.426 ns slow, +0.090 ns fast | +0.424 ns slow, +0.090 ns fast |
| Recovery and removal | every asynchronous reset pin, both resets | +1.719 ns recovery, +0.118 ns removal (fast) | +1.515 ns recovery, +0.202 ns removal (fast) |
| Fabric clock | 20.0 ns, uncertainty 0.60 ns | met, within the setup figure above | met |
| Scan shift and capture | 40.0 ns (25 MHz) | setup +14.44 ns, hold as func | setup +15.35 ns, hold as func |
| Full scan | 8 chains, a clock gate per lane | 7 chains of 1,874 or 1,875 + 453 flip-flops, shift check passes | same chains, shift check passes |
| Port budgets | contone 4.8, line start 6.0, AHB and `hresetn` 9.0 in; fire 5.4, AHB 10.0 out | sdc and constrained checks pass, port skew 0.297 ns | pass, port skew 0.101 ns |
| Outline | die area at most 4,470,000 um2, about 1.6:1, long side south | die 2,664.32 x 1,675.52 um (4,464,121 um2), core 1.599:1 | die 2,664.32 x 1,588.48 um, strip of 87.04 um |
| Utilization | 42% base, about 48% north (plan's definition) | 41.98% (R8) | 47.80% (N9) |
| Routing margin | no global-route overflow at the flow's adjustments | 291 tracks (R8), open | 3,180 tracks (N9), open |
| Pins | sides and south order as specified; north keeps every pin | floorplan check passes | floorplan check and pin comparison pass (221 pins) |
| Layers | signals met1 to met4, met5 grid only | routing check passes | routing check passes |
| Static IR drop | 3% per rail, each SRAM 6 mW | 0.45% (8.0 mV) | 0.49% (8.9 mV) |
| DRC and LVS | kit's deck, no violation | 0 violations, LVS clean | 0 violations, LVS clean |
| Throughput | at most 640 cycles a line | 629 (`workload` run) | 629 |
| Size | at most 74,000 cells | 51,657 cells, 13,575 registers | same netlist |
| Power | reported | 163.3 mW at tt_025C_1v80, workload run | 161.9 mW |

## Closed and open

Closed for both revisions: the whole sign-off command in the modes `func`,
`shift` and `capture` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, as a
release run with the faults of the project's own checks (runs S13 and S14),
the north revision's frozen netlist and pins, the project's own
checks on the finished layouts (scan shift through all eight chains,
four-state reset, macro input ties, floorplan and utilization, pin
comparison), and the hand-off views with their checks (`make handoff`, run
H2). `hresetn` is timed as an `hclk` input, so the recovery and removal of the
AHB slave's bus interface flip-flops are checked at every corner, and every
timing exception is listed with its endpoints and reasons in the plan,
section 7.6. The RTL is frozen at commit 3f89800. The testbench has twelve
runs, with 99.5% of lines and 98.0% of branches covered and 28 of 30 and 18 of
20 mutants caught, and it runs in Verilator and in the team's simulator.

Open, and left as they are:

- Global-route overflow over the capacity that the router holds back: 291
  tracks in `base` (2,176 before) and 3,180 in `north` (2,437 before), with no
  edge over its raw capacity and clean detailed routing. Three attempts on
  each revision did not reach zero, and the outline limits both
  (`runs/closure.rst`, section 1).
- Four surviving mutants: two change latencies that the interface description
  does not bound (an AHB ERROR state, a corner-turn group compare), and two are
  equivalent at the ports by reasoning, not by a tool proof
  (`runs/verification.rst`).
- The `hresetn` and `prst_n` crossings, which the command lists with their
  reasons but does not verify.
- The Liberty views time `hresetn` into the block's `pclk` synchronizer under
  the crossing bound, because the constraints name internal pins; a chip that
  times through the views must bound that path itself (integration notes,
  section 4).
- The buffers at SRAM pins rest on a test that only approximates the
  command's antenna rule from above (`runs/third_review.rst`).
- The share of the drop limit between block and chip, for which the
  integration notes propose 1% for the block.

No item is pending: `tb/pending`, the list of open items, is empty. The block
is one flat level with no hardened partition, so the sign-off command's timing
is the flat timing itself, and no separate flat-timing script is needed.

## Running

The test command is `.ci/run`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, the flow through legal placement with the
floorplan and scan check, the equivalence check of the placed netlist against
the RTL, and the sign-off command's early check on the placed design, in about
eight minutes.

`make signoff` rebuilds both revisions from a clean checkout to GDS, the ECO
stage included, side by side, and runs the pin comparison, the project's own
checks (scan shift, four-state reset, macro ties, floorplan) and the whole
sign-off command for each, in 69 minutes (runs S13 and S14).
`SIGNOFF_FLAGS=--release` makes both sign-off runs release runs, which also
plant the faults of the project's own checks. `make handoff` builds the
hand-off views of both revisions and checks them, `make congestion` splits the
global-route overflow by region, and `make pins` compares the revisions' pins.
Results go under `build/`, which is not committed. The release notes are in
`doc/release_notes.rst`.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the sky130A PDK in `$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros
- OpenROAD and OpenSTA, KLayout, Verilator, Magic, Netgen and ImageMagick
- GNU make, Python 3 with NumPy, and Tcl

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
| `tests/faults/` | faults planted in copies to show the project's own checks failing |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, hand-off and check scripts, and the north revision's outline cut |
| `signoff/` | sign-off configurations of both revisions, limits, feed points and report excerpts |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | plan, interface description, design review, integration notes, pin tables, release notes |
| `tools/` | tool-specific make includes, synthesis script, the router's own settings and notes |
