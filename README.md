# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block, `romansh_pdp`, of about 43,000 standard cells and nine 512x32 SRAM
macros, built in two revisions: `base`, and `north`, which cedes a full-width
strip along the north edge to the printhead drive block.

![layout](doc/layout.png)

Release 1.2 is commit d9befb5. It re-fits the outline to 42% utilization of
release 1.1's netlist, adds 40 groups of spare cells for metal-only changes,
calibrates the flow's extraction to sign-off's, and moves the fire sequencer's
output registers next to the fire pins (release notes, section 4). A clean
clone of the release commit rebuilt both revisions with `make signoff
SIGNOFF_FLAGS=--release` in 85 min 0 s and then ran `make handoff` (run H6,
passed). The base is signed off (release run S21, SIGNOFF PASS). The north
revision is not (S22, SIGNOFF FAIL), because its floorplan check fails on the
density of its west column and channel 1, and with it the planted fault of that
check. Later commits hold the north revision's recorded figures of record run
S23R, the report excerpts, the documents and the run records, and placement
and stitch settings tried after the release (runs N23 to N28, R18 and R19), which
are off unless set, so that both revisions build as released. Releases are
named by commit in the release notes, section 7; release 1.1 is commit 46c548b
and release 1.0 commit e19fcd2. The picture shows the routed `base` layout of
run S21, made by `make picture`, which also draws `doc/layout_north.png` (S22).

## Targets and results

Each target of the requirements is listed below with its measured result for
both revisions, release 1.2 against release 1.1. Sign-off figures come from
the release runs S21 (`base`) and S22 (`north`) of release 1.2 (commit
d9befb5), and those of release 1.1 from runs S19 and S20. SRAM timing rests on a
typical-only view with a 10% derate, so every timing figure through a macro is
an estimate.

| Target | Required | base 1.1 | base 1.2 | north 1.1 | north 1.2 |
|---|---|---|---|---|---|
| Die area | at most 4,470,000 um2, about 1.6:1, long side south | 2,664.32 x 1,675.52 um, 4,464,121 um2 | 2,644.54 x 1,664.64 um, 4,402,207 um2 | 2,664.32 x 1,588.48 um | 2,644.54 x 1,580.32 um |
| Utilization | 42% base, about 48% north (plan's definition), within one point | 39.93%, open | 42.31% | 45.33%, open | 48.38%, but west column 69.85% and channel 1 16.08% over the floorplan check's 68% and 15%, open |
| Global-route overflow | none at the flow's adjustments; at most 1.0's 291 and 3,180 | 3,333 tracks | 4,301 tracks, open | 6,935 tracks | 9,075 tracks, open |
| Worst slew | 0.75 ns; at most 0.675 ns (10% margin) | 0.665 ns | 0.663 ns | 0.722 ns | 0.671 ns |
| Print clock, setup | 12.0 ns, uncertainty 0.36 ns, ss_100C_1v60; at least 1.1's +0.264 ns | +0.264 ns (1.0: +0.727 ns) | +0.400 ns | +0.607 ns (1.0: +0.346 ns) | +0.142 ns, under 1.1's, open |
| Workload power | at most 130.6 mW base, 129.5 mW north | 120.3 mW | 118.9 mW | 120.2 mW | 120.2 mW |
| Hold, all modes | uncertainty 0.05 ns, slow and fast corners | +0.380 ns slow, +0.091 ns fast | +0.369 ns slow, +0.087 ns fast | +0.350 ns slow, +0.093 ns fast | +0.329 ns slow, +0.095 ns fast |
| Recovery and removal | every asynchronous reset pin, both resets | +3.436 ns, +0.182 ns | +4.343 ns, +0.200 ns | +2.943 ns, +0.118 ns | +2.526 ns, +0.171 ns |
| Fabric clock | 20.0 ns, uncertainty 0.60 ns | met | met | met | met |
| Scan shift and capture | 40.0 ns (25 MHz), 8 chains | shift check passes | shift check passes, 160 spare flip-flops off the chains | shift check passes | shift check passes |
| Port budgets | contone 4.8, line start 6.0, AHB and `hresetn` 9.0 in; fire 5.4, AHB 10.0 out | pass, port skew 0.249 ns | pass, port skew 0.240 ns | pass, port skew 0.370 ns | pass, port skew 0.168 ns |
| Pins | sides and south order as specified; north keeps every pin | pass | pass; every pin moved with the outline, table against 1.1 | pass (221 pins) | pass (221 pins) |
| Layers | signals met1 to met4, met5 grid only | pass | pass | pass | pass |
| Static IR drop | 3% per rail, each SRAM 6 mW | 0.41% (7.3 mV) | 0.42% (7.6 mV) | 0.41% (7.4 mV) | 0.44% (8.0 mV) |
| DRC and LVS | kit's deck, no violation | 0, clean | 0, clean | 0, clean | 0, clean |
| Throughput | at most 640 cycles a line | 629 | 629 | 629 | 629 |
| Size | at most 74,000 cells | 42,647 cells | 42,647 synthesized, 600 spare and 160 tie cells added | same netlist | same netlist as base |
| Verification | coverage and mutants no lower than 1.1 (99.46% lines, 97.92% branches, 26 of 30 and 18 of 20) | as required | 99.46%, 97.92%, 26 of 30, 18 of 20 | same | same RTL and testbench |

## Closed and open

Closed for `base`: the whole sign-off command in the modes `func`, `shift`
and `capture` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, as release run
S21 with the faults of the project's own checks, and the project's own checks
on the finished layout (scan shift through all eight chains, four-state
reset, macro input ties, floorplan with utilization within one point of 42%).
Closed for both revisions: the power targets, the north revision's frozen
netlist and pins, every check of the sign-off command but the north
revision's planted faults (S22: 32 passed), and the hand-off views with
their checks (`make handoff`, run H6), which give each pin's move against
release 1.1. The spare cells are listed with a map by `make spares`, and the
integration notes say how a metal-only change is made. The flow's extraction
now reads the clock nets over 0.1 pF at a median of 1.000 (base) and 0.990
(north) of sign-off's (run record "Spare cells, re-fitted outline and margins", section 3).

Open, and left as they are:

- Global-route overflow: 4,301 tracks in `base` and 9,075 in `north`
  against release 1.0's 291 and 3,180, with clean detailed routing. Five
  floorplans of the re-fitted outline were judged at the global route; the
  south band's horizontal tracks, the north band over the west columns in the
  base, and in the north revision the ring street, channel 1 and the SRAM pin
  faces carry it (run record "Spare cells, re-fitted outline and margins",
  section 2).
- North revision's sign-off: release run S22 fails on one check, the planted
  fault of the floorplan check, because the clean north layout already fails
  that check: after the ECO its west column holds 69.85% and channel 1
  16.08% of their rows, over the check's 68% and 15%. The re-fitted outline
  left the column 35 um narrower; two north placements that started the
  shadow configuration in the band (N21, N22) made routing or the ECO worse.
  Three later ones with a ceiling on the column during global placement
  (N23 to N25) moved the repair cells rather than making room (N25 finished
  with the column at 71.02%), while a ceiling of 12% on the channels
  brought channel 1 to 14.09%. Most of the column's hold buffers (15,160
  um2) sit on scan paths that step between different clock gates' registers;
  a scan order that keeps each gate's registers together cut the base's
  hold buffers at the routing stage from 3,719 to 580 (R18), but stitched
  after global placement it doubled the base's overflow. With it the north
  revision's ECO failed once (N26) and once ended clean with the region
  densities met (N27), but then at 46.70% utilization, under 47%, since the
  outline holds room for the hold buffers; with the chains placed in the
  base's netlist (R19, N28) the base's setup and ECO failed. It changes the
  base's netlist and
  the outline's fit, and waits for the next release (run record "Spare cells, re-fitted outline and
  margins", section 2.5; design review, findings 47 and 48).
  S22's record check passed only because record run S23R, run in the same
  clone while S22 ran, had renewed the north rows; against the release
  commit's rows its setup slack and wire length differ by more than 2%.
- North revision's setup margin: +0.142 ns against release 1.1's +0.264 ns
  (S20: +0.607 ns), on the path from the ingress to the error store through
  channel 1, whose congestion made the ECO split a detoured net.
- North revision's worst slew is 0.671 ns and the base's 0.663 ns, both under
  0.675 ns; the worst clock net of the base still reads 32% heavier in
  sign-off than in the flow.
- Mutants: 26 of 30 over all modules and 18 of 20 in control logic, as in
  release 1.1. The fire sequencer's survivor drops the held strobe instead of
  the new one on an overrun, which the overrun run's scoreboard accepts; its
  better test waits for the release that unlocks the testbench.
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
sign-off command for each (85 min 0 s for release runs S21 and S22).
`SIGNOFF_FLAGS=--release` makes both sign-off runs release runs, which also
plant the faults of the project's own checks. `make handoff` builds the
hand-off views of both revisions and checks them, `make spares` lists the
spare cells, `make pin-moves` tabulates the pins against release 1.1, `make
power-split` divides the sign-off power of both revisions by cell kind and by
unit, `make congestion` splits the global-route overflow by region, and `make
pins` compares the revisions' pins. Results go under `build/`, which is not
committed.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the sky130A PDK in `$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros
- OpenROAD and OpenSTA, KLayout, Verilator, Magic, Netgen and ImageMagick
- GNU make, Python 3 with NumPy, and Tcl

Synthesis, the router, the simulator and the equivalence checker, with their
versions and the step each one runs, are described in the tool notes ("ROMANSH-PDP tool set") in `tools/`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `romansh_pdp`, one module a file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench and its list of open items |
| `tests/unit/` | unit tests of the lane and the unit groups |
| `tests/cases/`, `tests/fourstate/` | harnesses and inputs written by the project, and the pin references of releases 1.0 and 1.1 |
| `tests/faults/` | faults planted in copies to show the project's own checks failing |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, power grid, scan, placement with the spare cells, reset tree, clock tree, routing, ECO, hand-off, check, spare, pin-move, parasitics and power split scripts, and the north revision's outline cut |
| `signoff/` | sign-off configurations of both revisions, limits, feed points and report excerpts |
| `runs/` | run table, run records and the recorded sign-off figures |
| `doc/` | plan, interface description, design review, integration notes, pin and spare tables, release notes |
| `tools/` | tool-specific make includes, synthesis script, the router's own settings and notes |
