# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block, `romansh_pdp`, of about 44,000 standard cells and nine 512x32 SRAM
macros, built in two revisions: `base`, and `north`, which cedes a full-width
strip along the north edge to the printhead drive block.

![layout](doc/layout.png)

Release 1.3 is commit b8c9734. It adds BLANK, which keeps a failed
printhead die from firing, and METAL_REV in the ID register (interface
description, sections 4.1 and 7.6), and repairs five faults of release 1.2:
ring places are freed as soon as every die has sent or skipped a line, an
IDLE right after a fabric reset gets no wait state, no multicycle path from
`hresetn` to `hreadyout` is left, a reset of one domain alone is never taken
as a request, an acknowledge or an event on the crossing, and BUSY falls on
the edge that sets DONE (release notes, section 4). Both revisions are laid
out anew from the repaired RTL on release 1.2's outline. A clean clone of
the release commit rebuilt both with `make signoff SIGNOFF_FLAGS=--release`
in 50 min 52 s (release runs S39 and S40, SIGNOFF PASS). Later commits hold
the report excerpts, the documents and the run records. The picture shows
the routed `base` layout of release 1.3, made by `make picture`, which also
draws `doc/layout_north.png`.

Release 1.3 was first made as a change in the metal masks alone on release
1.2's layouts (runs M1 to M7, S29 and S30), which did not sign off. Its
patches, scripts and sign-off configurations stay in `eco/`, `flow/eco_*`,
`tools/eco.mk` and `runs/probes/`, outside the build and continuous
integration, and run at commit 1b0db69 (run record "Release 1.3: BLANK and
METAL_REV in the metal masks"). Release 1.2 is commit 3c29eca, release 1.1
commit 46c548b and release 1.0 commit e19fcd2 (release notes, section 8).

## Targets and results

Each target of the requirements is listed below with its measured result for
both revisions, release 1.3 against release 1.2. Sign-off figures come from
the release runs S39 (`base`) and S40 (`north`) of release 1.3 (commit
b8c9734), and those of release 1.2 from runs S27 and S28. SRAM timing
rests on a typical-only view with a 10% derate, so every timing figure
through a macro is an estimate.

| Target | Required | base 1.2 | base 1.3 | north 1.2 | north 1.3 |
|---|---|---|---|---|---|
| Die area | at most 4,470,000 um2, about 1.6:1, long side south | 2,644.54 x 1,664.64 um, 4,402,207 um2 | the same outline | 2,644.54 x 1,580.32 um | the same outline |
| Utilization | 42% base, about 48% north (plan's definition), within one point | 42.31% | 42.72% | 47.25% | 47.54%; west column 67.68%, channel 0 13.76% under the floorplan check's 68% and 15% |
| Global-route overflow | none at the flow's adjustments; at most 1.0's 291 and 3,180 | 4,301 tracks, open | 4,962 tracks, open | 9,694 tracks, open | 7,425 tracks, open |
| Worst slew | 0.75 ns; at most 0.675 ns (10% margin) | 0.663 ns | 0.665 ns | 0.658 ns | 0.650 ns |
| Print clock, setup | 12.0 ns, uncertainty 0.36 ns, ss_100C_1v60; at least 1.1's +0.264 ns | +0.400 ns | +0.357 ns | +0.389 ns | +0.374 ns |
| Workload power | at most 130.6 mW base, 129.5 mW north | 118.9 mW | 118.7 mW | 119.6 mW | 119.5 mW |
| Hold, all modes | uncertainty 0.05 ns, slow and fast corners | +0.369 ns slow, +0.087 ns fast | +0.347 ns slow, +0.095 ns fast | +0.268 ns slow, +0.025 ns fast | +0.276 ns slow, +0.053 ns fast |
| Recovery and removal | every asynchronous reset pin, both resets | +4.343 ns, +0.200 ns | +3.971 ns, +0.213 ns | +3.009 ns, +0.182 ns | +3.842 ns, +0.190 ns |
| Fabric clock | 20.0 ns, uncertainty 0.60 ns | met | met | met | met |
| Scan shift and capture | 40.0 ns (25 MHz), 8 chains | shift check passes, 160 spare flip-flops off the chains | shift check passes | shift check passes | shift check passes |
| Port budgets | contone 4.8, line start 6.0, AHB and `hresetn` 9.0 in; fire 5.4, AHB 10.0 out | pass, port skew 0.240 ns | pass, port skew 0.282 ns | pass, port skew 0.213 ns | pass, port skew 0.369 ns |
| Pins | sides and south order as specified; north keeps every pin | pass | pass | pass (221 pins) | pass (221 pins) |
| Layers | signals met1 to met4, met5 grid only | pass | pass | pass | pass |
| Static IR drop | 3% per rail, each SRAM 6 mW | 0.42% (7.6 mV) | 0.43% (7.8 mV) | 0.44% (8.0 mV) | 0.44% (7.9 mV) |
| DRC and LVS | kit's deck, no violation | 0, clean | 0, clean | 0, clean | 0, clean |
| Throughput | at most 640 cycles a line | 629 | 629 | 629 | 629 |
| Size | at most 74,000 cells | 42,647 synthesized, 600 spare and 160 tie cells added | 43,774 synthesized, the same spares | same netlist as base | same netlist as base |
| Verification | coverage and mutants no lower than 1.1 (99.46% lines, 97.92% branches, 26 of 30 and 18 of 20) | 99.46%, 97.92%, 26 of 30, 18 of 20 | 99.63%, 98.16%, 27 of 30, 17 of 20 in control logic, open | same | same RTL and testbench |

## Closed and open

Closed for both revisions: the whole sign-off command in the modes `func`,
`shift` and `capture` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, as
release runs S39 (`base`) and S40 (`north`) with the faults of the project's
own checks, and the project's own checks on the finished layouts (scan shift
through all eight chains, four-state reset, macro input ties, floorplan with
utilization within one point of 42% and 48% and the region densities). Also
closed: the power targets, the north revision's frozen netlist and pins, the
five repairs with a test each that fails on release 1.2's RTL (run record
"Release 1.3: repairs and a new layout of both revisions", section 1), and the
testbench and unit tests in Verilator and the simulator. `make handoff` on the
release layouts wrote the hand-off views of both revisions and passed its
checks (run H8), with every pin where release 1.2 put it.

Open, and left as they are:

- Global-route overflow: 4,962 tracks in `base` and 7,425 in `north`
  against release 1.0's 291 and 3,180, with clean detailed routing, on
  release 1.2's floorplan (run record "Spare cells, re-fitted outline and
  margins", section 2).
- Control mutants: 17 of 20 caught, one under release 1.1's 18 of 20, on a
  draw that follows the changed RTL (27 of 30 over all modules, one over
  1.1). The survivors are 10 (a map access cut by `prst_n` takes one more
  wait state, within the stated bound of four `hclk` edges), 16 and 20 (a
  line counts as complete one or two cycles early, before any read), and
  90, 102 and 103, which change nothing at the ports. Survivor 103 leaves
  the crossing's `map_loaded` without reset; a bench test that stops `pclk`
  through a reset in mid hand-over still sees no difference, because
  `prst_n` also clears the access's write flag and a fabric reset's late
  write is one that the interface description allows (run record, section
  4).
- Thin margins of the north revision's floorplan check: its west column is
  at 67.68% against 68%. Its channel 0 stays under 15% only with that
  channel's spare groups moved into the ring street (plan, section 10.5).
- Hold margins at the fast corner: +0.095 ns in `base` and +0.053 ns in
  `north`, where the flow's fast-corner extraction reads the gated
  corner-turn leaves up to 0.066 ns early, so the north revision's ECO
  repairs hold to 0.10 ns.
- Hold buffers on scan paths that step between different clock gates'
  registers, and a scan order that keeps each gate's registers together,
  which waits for a release that may change the netlist's outline fit
  (design review, finding 48).
- Worst slew is 0.665 ns in `base` and 0.650 ns in `north`, under the
  0.675 ns margin by 0.010 ns and 0.025 ns.
- The `hresetn` and `prst_n` crossings, which the command lists with their
  reasons but does not verify. The bound that the repaired crossing needs,
  the link reset's tree and the fabric-reset synchronizer within two
  `pclk` edges (about 23 ns against 24 ns), rests on the constraints' bounds
  and the recovery checks, not on a check of its own (plan, section 7.5).
- The share of the drop limit between block and chip, for which the
  integration notes propose 1% for the block.

The block is one flat level with no hardened partition, so the sign-off
command's timing is the flat timing itself, and no separate flat-timing script
is needed.

## Running

The test command is `.ci/run`. It runs the sign-off command's lock, design,
bench, mutants and coverage checks, the unit tests in Verilator and the
simulator, the flow through legal placement with the floorplan and scan check,
the equivalence check of the placed netlist against the RTL and the sign-off
command's early check on the placed design, in about 5 minutes (4 min 26 s on
e011104).

`make signoff` rebuilds both revisions from a clean checkout to GDS, the ECO
stage included, side by side, and runs the pin comparison, the project's own
checks (scan shift, four-state reset, macro ties, floorplan) and the whole
sign-off command for each (50 min 52 s for release runs S39 and S40).
`SIGNOFF_FLAGS=--release` makes both sign-off runs release runs, which also
plant the faults of the project's own checks, and `--record` writes their
figures to `runs/signoff.csv`. `make handoff` builds the hand-off views of
both revisions and checks them, `make spares` lists the spare cells, `make
pin-moves` tabulates the pins against release 1.1, `make power-split`
divides the sign-off power of both revisions by cell kind and by unit, `make
congestion` splits the global-route overflow by region, and `make pins`
compares the revisions' pins. `make bench` and `make units` run the
testbench and the unit tests alone. Results go under `build/`, which is not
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
| `eco/` | release 1.3's metal-only attempt, which runs at commit 1b0db69: its patches of the RTL, model and testbench, its logical edit list with its generator, its sign-off configurations and release 1.2's layout digests |
| `doc/` | plan, interface description, design review, integration notes, pin and spare tables, release notes |
| `tools/` | tool-specific make includes, synthesis script, the router's own settings and notes |
