# ROMANSH-PDP

ROMANSH-PDP is the print-data path of one ink plane of a narrow-web label-press
controller, built in sky130hd at an 83.3 MHz print clock. It halftones an
eight-row contone stream by error diffusion, stitches the printed columns over
four overlapping printhead dies and returns fire words in firing order. It is one
flat block of about 37,000 standard cells (estimate) and nine 512x32 SRAM
macros, delivered in two revisions, `base` and `north`.

![layout](doc/layout.png)

The design is not signed off yet.

## Targets and results

Each target of the requirements is listed with its measured result below. SRAM
timing rests on a typical-only model with a 10% derate, so every timing figure
that involves a macro is an estimate.

| Target | Required | base | north | Run | Commit |
|---|---|---|---|---|---|
| Print clock, setup at ss_100C_1v60 | 12.0 ns, uncertainty 0.36 ns | open | open | | |
| Print clock, hold at slow and fast corners | uncertainty 0.05 ns | open | open | | |
| Fabric clock, setup at ss_100C_1v60 | 20.0 ns, uncertainty 0.60 ns | open | open | | |
| Fabric clock, hold at slow and fast corners | uncertainty 0.05 ns | open | open | | |
| Scan shift and capture | 40.0 ns (25 MHz) | open | open | | |
| Full scan | 8 chains, a clock gate per lane | open | open | | |
| Input delays | contone 4.8 ns, line start 6.0 ns, AHB 9.0 ns | open | open | | |
| Output delays | fire 5.4 ns, AHB 10.0 ns | open | open | | |
| Outline | about 1.6:1, long side south | open | open | | |
| Utilization | 42% base, about 48% north | open | open | | |
| Pin sides | streams south, AHB west, clocks, resets, line start and scan east, none north | open | open | | |
| South pin order | hub order, within the western 60% | open | open | | |
| Layers | signals met1 to met4, met5 grid only | open | open | | |
| Static IR drop | 3% per rail, each SRAM 6 mW | open | open | | |
| Throughput | at most 640 cycles a line over a 64-line band | open | | | |
| Size | about 37,000 cells (estimate), at most 74,000, nine SRAMs | open | open | | |
| North revision | frozen netlist, repair cells only | | open | | |
| Pin comparison | north equal to base on south, west and east | | open | | |
| Sign-off | SIGNOFF PASS | open | open | | |

## Closed and open

Closed: the plan, its design review and the interface description (in `doc/`).
Open: every result in the table above. The outline is frozen once the first
routed cell area is known. The share of the IR-drop limit between the block and
the chip is open, and the ROMANSH-PDP integration notes list the other open
points.

## Running

CI runs `.ci/run`: the sign-off command's lock, design and bench checks, the
flow through global placement with the floorplan check, an equivalence check of
the placed netlist against the RTL, and the sign-off command's early check on
the placed design.

`make signoff` rebuilds both revisions from a clean checkout to GDS, with the
hand-off views, and runs the sign-off command and the project's own checks.
Its results go under `build/`, which is not committed.

## Tools

- `signoff`, the installed sign-off command, configured in `signoff/`
- the sky130A PDK in `$PDK_ROOT`, with sky130_fd_sc_hd and sky130_sram_macros
- OpenROAD, KLayout, Verilator, Magic and Netgen, which the sign-off command and
  the pictures use
- GNU make, Python 3 and Tcl

Synthesis, the router, the simulator and the equivalence checker, with their
versions and the step each one runs, are described in `tools/README.rst`.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of `romansh_pdp`, one module a file |
| `model/` | bit-exact reference model |
| `tb/` | self-checking top-level testbench |
| `tests/cases/` | test inputs written by the project |
| `tests/fixtures/` | test inputs taken from elsewhere |
| `constraints/` | SDC for the modes `func`, `shift` and `capture` |
| `flow/` | floorplan, power grid, scan, placement, clock tree and routing scripts |
| `eco/` | the north revision's script and patches |
| `signoff/` | sign-off configuration and limits, pending misses |
| `runs/` | run table and run records |
| `doc/` | plan, interface description, design review, integration notes |
| `tools/` | tool-specific make include, synthesis script and hooks |
