# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block, `romansh_pdp`, of about 43,000 standard cells and nine 512x32 SRAM
macros, built in two revisions: `base`, and `north`, which cedes a full-width
strip along the north edge to the printhead drive block.

![layout](doc/layout.png)

Release 1.2 is commit 3c29eca. It re-fits the outline to 42% utilization of
release 1.1's netlist, adds 40 groups of spare cells for metal-only changes,
calibrates the flow's extraction to sign-off's, moves the fire sequencer's
output registers next to the fire pins, repairs the north revision's hold
without padding ends that meet the margin, and keeps tied SRAM pins on their
tie cells in the ECO (release notes, section 5). A clean clone of the release
commit rebuilt both revisions with `make signoff SIGNOFF_FLAGS=--release` in
85 min 46 s and then ran `make handoff` (run H7, passed). Both revisions are signed
off (release runs S27 and S28, SIGNOFF PASS). Commits d9befb5 and 1605535
were earlier release commits of release 1.2 whose north revisions failed, on
the floorplan check (S22) and on the macro tie check (S25); their base
layouts equal the release's byte for byte. Later commits hold the report
excerpts, the documents, the run records and two probe scripts. Releases are
named by commit in the release notes, section 8; release 1.1 is commit
46c548b and release 1.0 commit e19fcd2. The picture shows the routed `base`
layout of release 1.2, made by `make picture`, which also draws
`doc/layout_north.png` (S28).

Release 1.3, a functional change in the metal masks alone on release 1.2's
base layers (BLANK for a failed printhead die, METAL_REV in the ID
register), is built and checked but not signed off, so release 1.2 stays the
release of both revisions. Its state is given below.

## Targets and results

Each target of the requirements is listed below with its measured result for
both revisions, release 1.2 against release 1.1. Sign-off figures come from
the release runs S27 (`base`) and S28 (`north`) of release 1.2 (commit
3c29eca), and those of release 1.1 from runs S19 and S20. SRAM timing rests on a
typical-only view with a 10% derate, so every timing figure through a macro is
an estimate.

| Target | Required | base 1.1 | base 1.2 | north 1.1 | north 1.2 |
|---|---|---|---|---|---|
| Die area | at most 4,470,000 um2, about 1.6:1, long side south | 2,664.32 x 1,675.52 um, 4,464,121 um2 | 2,644.54 x 1,664.64 um, 4,402,207 um2 | 2,664.32 x 1,588.48 um | 2,644.54 x 1,580.32 um |
| Utilization | 42% base, about 48% north (plan's definition), within one point | 39.93%, open | 42.31% | 45.33%, open | 47.25%; west column 67.94% and channel 1 14.09% under the floorplan check's 68% and 15% |
| Global-route overflow | none at the flow's adjustments; at most 1.0's 291 and 3,180 | 3,333 tracks | 4,301 tracks, open | 6,935 tracks | 9,694 tracks, open |
| Worst slew | 0.75 ns; at most 0.675 ns (10% margin) | 0.665 ns | 0.663 ns | 0.722 ns | 0.658 ns |
| Print clock, setup | 12.0 ns, uncertainty 0.36 ns, ss_100C_1v60; at least 1.1's +0.264 ns | +0.264 ns (1.0: +0.727 ns) | +0.400 ns | +0.607 ns (1.0: +0.346 ns) | +0.389 ns |
| Workload power | at most 130.6 mW base, 129.5 mW north | 120.3 mW | 118.9 mW | 120.2 mW | 119.6 mW |
| Hold, all modes | uncertainty 0.05 ns, slow and fast corners | +0.380 ns slow, +0.091 ns fast | +0.369 ns slow, +0.087 ns fast | +0.350 ns slow, +0.093 ns fast | +0.268 ns slow, +0.025 ns fast |
| Recovery and removal | every asynchronous reset pin, both resets | +3.436 ns, +0.182 ns | +4.343 ns, +0.200 ns | +2.943 ns, +0.118 ns | +3.009 ns, +0.182 ns |
| Fabric clock | 20.0 ns, uncertainty 0.60 ns | met | met | met | met |
| Scan shift and capture | 40.0 ns (25 MHz), 8 chains | shift check passes | shift check passes, 160 spare flip-flops off the chains | shift check passes | shift check passes |
| Port budgets | contone 4.8, line start 6.0, AHB and `hresetn` 9.0 in; fire 5.4, AHB 10.0 out | pass, port skew 0.249 ns | pass, port skew 0.240 ns | pass, port skew 0.370 ns | pass, port skew 0.213 ns |
| Pins | sides and south order as specified; north keeps every pin | pass | pass; every pin moved with the outline, table against 1.1 | pass (221 pins) | pass (221 pins) |
| Layers | signals met1 to met4, met5 grid only | pass | pass | pass | pass |
| Static IR drop | 3% per rail, each SRAM 6 mW | 0.41% (7.3 mV) | 0.42% (7.6 mV) | 0.41% (7.4 mV) | 0.44% (8.0 mV) |
| DRC and LVS | kit's deck, no violation | 0, clean | 0, clean | 0, clean | 0, clean |
| Throughput | at most 640 cycles a line | 629 | 629 | 629 | 629 |
| Size | at most 74,000 cells | 42,647 cells | 42,647 synthesized, 600 spare and 160 tie cells added | same netlist | same netlist as base |
| Verification | coverage and mutants no lower than 1.1 (99.46% lines, 97.92% branches, 26 of 30 and 18 of 20) | as required | 99.46%, 97.92%, 26 of 30, 18 of 20 | same | same RTL and testbench |

## Release 1.3

Release 1.3 adds BLANK in bit 24 of DIE0 to DIE3 and METAL_REV in bits 1:0 of
ID (interface description, sections 4.1 and 7.6). The frozen RTL, model,
testbench and scripts stay as they are: the change is the patches in `eco/`,
which `make eco-src` applies to copies in `build/eco/src`, and a scripted
stage on each revision's release 1.2 layout, which `make eco` runs after
checking the rebuilt layouts against their recorded digests. The logical
edit list, `eco/edits.txt`, is written from the base layout by
`eco/make_edits.py` and applied to both revisions. The following table gives
release 1.2 and the patched layouts of run M7 side by side (the paths
through each changed net stand in `runs/release_1_3_paths_base.txt` and
`runs/release_1_3_paths_north.txt`), with sign-off
figures from S27 and S28 (release 1.2) and S29 and S30 (release 1.3, commit
a9cf92f, whose layouts `make eco` on the later commits leaves byte for byte
as they are).

| Figure | Target | base 1.2 | base 1.3 | north 1.2 | north 1.3 |
|---|---|---|---|---|---|
| Verdict | SIGNOFF PASS | PASS (S27) | FAIL: clocks, electrical (S29) | PASS (S28) | FAIL: slack, clocks, electrical, goals (S30) |
| Print clock, setup | at least +0.264 ns | +0.400 ns | +0.394 ns | +0.389 ns | -0.002 ns at `hrdata[1]`, open; registers +0.389 ns |
| Paths through the changed nets | as setup and hold | n/a | setup +0.998 ns, hold +0.190 ns | n/a | setup -0.103 ns in the change's timing stage (sign-off -0.002 ns), hold +0.255 ns |
| Hold, all modes | at least 0 at slow and fast corners | +0.369 ns slow, +0.087 ns fast | +0.369 ns slow, +0.067 ns fast | +0.268 ns slow, +0.025 ns fast | +0.109 ns slow, -0.001 ns fast and -0.002 ns typical, open |
| Worst slew | at most 0.675 ns | 0.663 ns | 2.716 ns, 159 pins over 0.75 ns, open | 0.658 ns | 3.05 ns, 151 pins over 0.75 ns, open |
| Capacitance | Liberty's limits | met | 8 nets over, open | met | 13 nets over, open |
| Clock pin slew | at most 150 ps at the typical corner | met | 181.7 ps, 25 pins over, open | met | 281.9 ps, 31 pins over, open |
| Workload power | at most 130.6 mW base, 129.5 mW north | 118.9 mW | 119.0 mW | 119.6 mW | 119.7 mW |
| Static IR drop | 3% per rail | 0.42% | 0.42% | 0.44% | 0.44% |
| DRC and LVS | kit's deck, no violation | 0, clean | 0, clean | 0, clean | 0, clean |
| Cells added, removed, resized, moved | none | n/a | 0, 0, 0, 0 | n/a | 0, 0, 0, 0 |
| Base layers, pins, pin order, outline, met5 | unchanged from 1.2 | n/a | unchanged (frozen check) | n/a | unchanged (frozen check) |
| Spares used | spares only | 0 of 600 | 47 in 7 groups, 553 left | 0 of 600 | the same 47 cells |
| Nets rerouted | the change's nets and their ties | n/a | 116 | n/a | 113 |
| Masks changed | metal and via masks, met5 unchanged | n/a | 9: li1, mcon, met1, via, met2, via2, met3, via3, met4 | n/a | the same 9 |
| Verification | no lower than 1.2 | 99.46%, 97.92%, 26 of 30, 18 of 20 | 99.47%, 97.92%, 27 of 30, 18 of 20 | same | same |
| Throughput | at most 640 cycles a line | 629 | 629 | 629 | 629 |

![release 1.3 on the base layout](doc/eco_base.png)

The picture shows release 1.3's change on the patched base layout of M7,
made by `make eco-picture`, which also draws `doc/eco_north.png`: SRAMs in
blue, free spares in grey, the 47 spares used in red, the wiring of the new
nets in orange and that of the standing nets rerouted or branched in green.
It lies in the west column, where the register file and the fire
sequencer's control logic sit between the groups west_0 to west_5, and
reaches group south_0 below them.

Closed for release 1.3: the patched copies' bench, mutants (27 of 30 and 18
of 20, mutant 30 caught by the skip-order check) and coverage; no cell
added, removed, resized or moved in either revision (frozen check: base
layers, pins, pin order, outline and met5); equivalence of both patched
layouts with the synthesis of the patched RTL and their RTL check; the
crossing of BLANK into the print domain; both revisions' logical edits
compared equal; the edit list on the placed netlist proved equal in
continuous integration by the sign-off command's equiv check.

Open for release 1.3, and why (run record "Release 1.3: BLANK and METAL_REV
in the metal masks", section 5.1), each a row of `tb/pending`: the slew and
capacitance limits on the changed nets (worst 2.716 ns in the base and
3.05 ns in the north revision at the slow corner, against 0.675 ns), the
clock slew limit at the new flip-flops' leaves (181.7 and 281.9 ps against
150 ps), and in the north revision setup on `hrdata[1]` and hold on one
scan input (-0.002 ns each in sign-off). Four of the change's taps are
single-strength drivers 137 to 175 um from the nearest spare, which no
spare of release 1.2's grid can join within the slew target (`make
eco-reach`). Closing the release needs another mapping of those taps, which
was not tried, or spares beside the fire sequencer's UNDERRUN logic, a
change of the base layers. The hand-off views of the patched layouts, the
release runs of the four configurations and the clean-clone rebuild of
release 1.3 are not made, and the equivalence checker gave no answer on the
patched placed netlist (tool notes, section 8).

## Closed and open

Closed for both revisions: the whole sign-off command in the modes `func`,
`shift` and `capture` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, as
release runs S27 (`base`) and S28 (`north`) with the faults of the project's
own checks, and the project's own checks on the finished layouts (scan shift
through all eight chains, four-state reset, macro input ties, floorplan with
utilization within one point of 42% and 48% and the region densities). Also
closed: the power targets, the north revision's frozen netlist and pins, and
the hand-off views with their checks (`make handoff`, run H7), which give
each pin's move against release 1.1. The spare cells are listed with a map
by `make spares`, and the integration notes say how a metal-only change is
made. The flow's extraction reads the clock nets over 0.1 pF at a median of
1.000 (base) and 0.990 (north, release 1.2's first release commit) of
sign-off's at the slow corner (run record "Spare cells, re-fitted outline and
margins", section 3).

Open, and left as they are:

- Global-route overflow: 4,301 tracks in `base` and 9,694 in `north`
  against release 1.0's 291 and 3,180, with clean detailed routing. Five
  floorplans of the re-fitted outline were judged at the global route; the
  south band's horizontal tracks, the north band over the west columns in the
  base, and in the north revision the ring street, channel 1 and the SRAM pin
  faces carry it (run record "Spare cells, re-fitted outline and margins",
  section 2; run record "Hold padding and the north floorplan check",
  section 6).
- Thin margins of the north revision's floorplan check: its west column is at
  67.94% against 68% and its utilization at 47.25% against the lower bound of
  47%. The router's hold repair had padded ends that met the margin and put
  the column at 69.85% in the first release commit; the north revision now
  repairs only the ends under the margin, and channel 1 is placed under 13%
  (design review, finding 49).
- North revision's hold margin: +0.025 ns at the fast corner in sign-off,
  where the flow read that end at +0.062 ns (T1). The flow's fast-corner
  extraction is not calibrated to sign-off's (sign-off reads the large
  clock nets up to 1.288 times the flow's capacitance there), so the margin
  rests on the sign-off run (design review, finding 50).
- Hold buffers: 25,443 um2 in `base` and 5,677 um2 in `north`, most on scan
  paths that step between different clock gates' registers. A scan order
  that keeps each gate's registers together changes the base's netlist and
  the outline's fit, and waits for the next release (design review, finding
  48).
- Worst slew is 0.658 ns in the north revision and 0.663 ns in the base,
  both under 0.675 ns; the worst clock net of the base still reads 32%
  heavier in sign-off than in the flow.
- Mutants of the frozen design: 26 of 30 over all modules and 18 of 20 in
  control logic, as in release 1.1. The fire sequencer's survivor (drops the
  held strobe instead of the new one on an overrun) is caught by release
  1.3's testbench patch, whose copies reach 27 of 30.
- The `hresetn` and `prst_n` crossings, which the command lists with their
  reasons but does not verify.
- The share of the drop limit between block and chip, for which the
  integration notes propose 1% for the block.

The block is one flat level with no hardened partition, so the sign-off
command's timing is the flat timing itself, and no separate flat-timing script
is needed.

## Running

The test command is `.ci/run`. It runs the sign-off command's lock, design
and bench checks on the frozen design and its lock, design, bench, mutants
and coverage checks on release 1.3's patched copies, the flow through legal
placement with the floorplan and scan check, the equivalence check of the
placed netlist against the RTL, the sign-off command's early check on the
placed design, and release 1.3's edit list applied to the placed netlist and
judged by the sign-off command's equiv check against the synthesis of the
patched RTL, in about 7 minutes (7 min 3 s on 233bc83).

`make signoff` rebuilds both revisions from a clean checkout to GDS, the ECO
stage included, side by side, and runs the pin comparison, the project's own
checks (scan shift, four-state reset, macro ties, floorplan) and the whole
sign-off command for each (85 min 46 s for release runs S27 and S28). It
then builds release 1.3's patched layouts of both revisions (`make eco`,
which first checks the rebuilt release 1.2 layouts against their digests),
runs the project's checks on them and the whole sign-off command with the
configurations `romansh_pdp_eco` and `romansh_pdp_north_eco`; that part was
run stage by stage (S29 and S30), not from a clean clone. After it, `make
eco-reach` gives the reach of the standing drivers that the change taps,
and `make eco-picture` draws the change on both patched layouts.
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
| `runs/` | run table, run records, the recorded sign-off figures and probe scripts |
| `eco/` | release 1.3's patches of the RTL, model and testbench, its logical edit list with its generator, and release 1.2's layout digests |
| `doc/` | plan, interface description, design review, integration notes, pin and spare tables, release notes |
| `tools/` | tool-specific make includes, synthesis script, the router's own settings and notes |
