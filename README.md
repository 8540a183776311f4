# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block, `romansh_pdp`, of about 43,000 standard cells and nine 512x32 SRAM
macros, built in two revisions: `base`, and `north`, which cedes a full-width
strip along the north edge to the printhead drive block.

![layout](doc/layout.png)

Release 1.1 is commit 46c548b. It recovers workload power with clock gates on
the registers that hold in most cycles and on every SRAM clock, and answers
the findings on release 1.0's hand-off (`doc/release_notes.rst`, section 4).
Both revisions meet the power target and are signed off: a clean clone of the
release commit rebuilt both with `make signoff SIGNOFF_FLAGS=--release` in
75 min 20 s, and release runs S19 (`base`) and S20 (`north`) gave SIGNOFF PASS.
Release 1.1's first release commit, 631bc39, failed the north revision on
the slew of one clock net (S18); the ECO stage now splits such nets. Later
commits hold documents, pictures, the report excerpts with their generator,
a kind for the ECO's clock buffers in the power split script, and a tidier
ECO script whose databases are byte-identical to S19's and S20's. Releases
are named by commit in the release notes, section 6; release 1.0 is commit
e19fcd2. The picture shows the routed `base` layout of run S19, made by
`make picture`, which also draws `doc/layout_north.png` (S20).

## Targets and results

Each target of the requirements is listed below with its measured result for
both revisions. Sign-off figures come from the release runs S19 (`base`) and
S20 (`north`) of release 1.1, and those of release 1.0 from runs S13 and S14.
SRAM timing rests on a typical-only view with a 10% derate, so every timing
figure through a macro is an estimate.

| Target | Required | base | north |
|---|---|---|---|
| Workload power, 1.0 | reported | 163.3 mW (S13) | 161.9 mW (S14) |
| Workload power, 1.1 | at least 20% below 1.0: base 130.6 mW, north 129.5 mW | 120.3 mW, 26.3% below 1.0 | 120.2 mW, 25.7% below 1.0 |
| Print clock, setup | 12.0 ns, uncertainty 0.36 ns, ss_100C_1v60 | +0.264 ns (1.0: +0.727 ns) | +0.607 ns (1.0: +0.346 ns) |
| Hold, all modes | uncertainty 0.05 ns, slow and fast corners | +0.380 ns slow, +0.091 ns fast | +0.350 ns slow, +0.093 ns fast |
| Recovery and removal | every asynchronous reset pin, both resets | +3.436 ns recovery, +0.182 ns removal (fast) | +2.943 ns recovery, +0.118 ns removal (fast) |
| Fabric clock | 20.0 ns, uncertainty 0.60 ns | met, within the setup figure above | met |
| Scan shift and capture | 40.0 ns (25 MHz) | setup +15.05 ns, hold as func | setup +13.83 ns, hold as func |
| Full scan | 8 chains, a clock gate per lane | 7 chains of 1,874 or 1,875 + 453 flip-flops, shift check passes; 186 clock gates, all open in shift | same chains, shift check passes |
| Port budgets | contone 4.8, line start 6.0, AHB and `hresetn` 9.0 in; fire 5.4, AHB 10.0 out | sdc and constrained checks pass, port skew 0.249 ns | pass, port skew 0.370 ns |
| Outline | die area at most 4,470,000 um2, about 1.6:1, long side south | die 2,664.32 x 1,675.52 um (4,464,121 um2), core 1.599:1, as 1.0 | die 2,664.32 x 1,588.48 um, strip of 87.04 um, as 1.0 |
| Utilization | 42% base, about 48% north (plan's definition) | 39.93% (R14) (1.0: 41.98%), below the target, open | 45.33% (N16) (1.0: 47.80%), below the target, open |
| Routing margin | no global-route overflow at the flow's adjustments | 3,333 tracks (1.0: 291), open | 6,935 tracks (1.0: 3,180), open |
| Pins | sides and south order as specified; north keeps every pin; every pin as in 1.0's LEF | floorplan check and 1.0 pin comparison pass | floorplan check, pin comparison and 1.0 pin comparison pass (221 pins) |
| Slew, capacitance, fanout | Liberty's and the constraints' limits | electrical check passes, worst slew 0.665 ns | electrical check passes, worst slew 0.722 ns (S18: 0.846 ns) |
| Layers | signals met1 to met4, met5 grid only | routing check passes | routing check passes |
| Static IR drop | 3% per rail, each SRAM 6 mW | 0.41% (7.3 mV) | 0.41% (7.4 mV) |
| DRC and LVS | kit's deck, no violation | 0 violations, LVS clean | 0 violations, LVS clean |
| Throughput | at most 640 cycles a line | 629 (`workload` run) | 629 |
| Size | at most 74,000 cells | 42,647 cells, 13,575 registers | same netlist |
| Verification | coverage and mutants no lower than 1.0 (99.47% lines, 97.97% branches, 28 of 30 and 18 of 20) | 99.46% lines, 97.92% branches, 26 of 30 and 18 of 20, open | same RTL and testbench |

## Closed and open

Closed for both revisions: the whole sign-off command in the modes `func`,
`shift` and `capture` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, as
release runs with the faults of the project's own checks (S19 and S20), the
power targets, the north revision's frozen netlist and pins, every pin equal
to release 1.0's LEF, the project's own checks on the finished layouts (scan
shift through all eight chains, four-state reset, macro input ties,
floorplan, pin comparison), and the hand-off views with their checks (`make
handoff`, run H5). The views carry every `hresetn` exception, because the
constraints name only ports and clocks (plan, section 7.6), and the print
reset is distributed by a tree built in the flow (`flow/reset_tree.tcl`).
The ECO splits a clock net whose loads exceed its slew limit
(`flow/eco.tcl`), which mended the north revision's miss of S18
(`runs/release_1_1.rst`, section 5.3). The testbench is that of release 1.0,
with twelve runs, and runs in Verilator and in the team's simulator.

Open, and left as they are:

- Clock slew margin: the worst slew of the north revision is 0.722 ns
  against 0.75 ns, on the root net of the `pclk` tree, which the flow's own
  extraction reads at 0.583 ns. Sign-off's extraction gives the clock nets of
  over 0.1 pF a median of 8% and up to 24% more capacitance than the flow's,
  more than the ECO's 10% margin on slew; why was not found.
- Global-route overflow over the capacity that the router holds back:
  3,333 tracks in `base` (1.0: 291) and 6,935 in `north` (1.0: 3,180), with
  clean detailed routing. The band under the lower macro row carries more
  nets across its edge than the router counts tracks for, and the channel
  between the two error store macros carries the rest
  (`runs/release_1_1.rst`, section 2).
- Utilization below the 42% and 48% that sized the outline, because the gated
  registers lost their hold multiplexers while the outline and pins stay
  those of release 1.0.
- Mutants: 26 of 30 over all modules (1.0: 28) and 18 of 20 in control logic.
  The RTL changes moved the command's draw onto two survivors that the locked
  testbench does not catch, a line-complete flag of the corner turn's queues
  and a held-strobe term of the fire sequencer. Line and branch coverage fell
  by under 0.05 points, with the same eleven points uncovered out of fewer
  branches (`runs/release_1_1.rst`, section 5.4). By reading, the fire
  sequencer's survivor drops the held strobe instead of the new one on an
  overrun, which the overrun run's scoreboard accepts.
- Setup margin: +0.264 ns in `base` against +0.727 ns in 1.0, and +0.607 ns
  in `north` against +0.346 ns, in the halftone loop. Hold is unchanged at
  the fast corner.
- The `hresetn` and `prst_n` crossings, which the command lists with their
  reasons but does not verify.
- The share of the drop limit between block and chip, for which the
  integration notes propose 1% for the block.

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
stage included, side by side, and runs the pin comparison, the project's own
checks (scan shift, four-state reset, macro ties, floorplan) and the whole
sign-off command for each (75 min 20 s for release runs S19 and S20).
`SIGNOFF_FLAGS=--release` makes both sign-off runs release runs, which also
plant the faults of the project's own checks. `make handoff` builds the
hand-off views of both revisions and checks them, `make power-split` divides
the sign-off power of both revisions by cell kind and by unit, `make
congestion` splits the global-route overflow by region, and `make pins`
compares the revisions' pins. Results go under `build/`, which is not
committed.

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
| `tests/cases/`, `tests/fourstate/` | harnesses and inputs written by the project, and release 1.0's pin references |
| `tests/faults/` | faults planted in copies to show the project's own checks failing |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, power grid, scan, placement, reset tree, clock tree, routing, ECO, hand-off, check and power split scripts, and the north revision's outline cut |
| `signoff/` | sign-off configurations of both revisions, limits, feed points and report excerpts |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | plan, interface description, design review, integration notes, pin tables, release notes |
| `tools/` | tool-specific make includes, synthesis script, the router's own settings and notes |
