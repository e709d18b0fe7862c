# Antiparos-TRE trace reconstruction cluster

`tre_cluster` rebuilds every combinational net of an emulated design from its
captured flop and input states, so that users get full waveform visibility.
It holds eight copies of the gate-evaluation tile `tre_tile` under a top.
Each tile corner-turns 32-bit capture rows into net words and evaluates four
LUT4 gates per cycle, each bitwise over 32 captured cycles; all tiles run one
broadcast gate program, each on its own capture window.
The process is ASAP7, the core clock 1.0 GHz at SS (0.63 V, 100 C), and the block
has no macros.

![Placed tile, WINDOW_DEPTH 15: transpose array west, window, crossbar and LUT units in the centre, queue and decode below, egress east](runs/tre_tile_place.png)

The block is **not signed off**.
The RTL, the testbench and the flow through placement of the tile are in place;
clock trees, routing, GDS, abstracts and the full sign-off run are still to come.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | tile placed, setup WNS +69 ps at SS, 5% OCV, ideal clocks | `tile_first_placement`, commit fd07e9a |
| hold | 8 ps uncertainty | tile placed, +1.8 ps at FF, ideal clocks | `tile_first_placement`, commit fd07e9a |
| tile size | about 26,000 instances | 25,698 placed at `WINDOW_DEPTH` 15 | `tile_first_placement`, commit fd07e9a |
| tile outline | 2:1 at 52% | 123.12 x 61.56 um, 51.9% at floorplan, 53.3% placed | `tile_first_placement`, commit fd07e9a |
| SLVT share | at most 25% per level | 0% in the tile | `tile_first_placement`, commit fd07e9a |
| top's own size | about 14,000 instances | 10,601 cells synthesized, not yet scanned or placed with repair | `cluster_floorplan` |
| throughput per tile | 4 gates, 1 row, 1 word per cycle | 4, 1, 1 | bench `test=sustained`, commit 4b57d42 |
| latency, tile port to tile port | at most 5 cycles | 4 | bench `test=sustained`, commit 4b57d42 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | `signoff --only mutants`, commit 4b57d42 |
| coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage`, commit 4b57d42 |
| static IR drop | 2.4% per cell, 1.6% at clock-tree cells, at power-virus power | cluster grid 0.76% at the worst tile pin, estimated uniform load | `cluster_floorplan` |
| spine routing | no overflow | global route overflow 0, busiest cut 64% of M4 | `cluster_floorplan` |
| skew | 80 ps in a tile, 100 ps across | not measured, no tree yet | |
| flat timing, both modes | closed | not run | |
| scan shift through every chain | passes on the final netlist | chains stitched in the placed tile; not simulated | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and the self-checking cluster testbench |
| `designs/` | design descriptions of both levels for sign-off |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib`), stage scripts and per-level setup, floorplan, clock and ECO files |
| `scripts/` | the project's own checks and the CI script |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits |
| `doc/` | the plan, the interface specification, the review table and integration notes |
| `runs/` | the run table, run records and layout pictures |
| `tests/` | inputs for the project's own checks (`tests/cases/`) |

## Tools

The installed `signoff` command is the project's sign-off and is required.
The flow also needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus
Verilog, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`, `make`, `python3` and `jq`.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench and its mutants through `signoff`, the four-state reset check and
its failing case, the tile flow through placement with its constraint and
floorplan checks, the floorplan check's own cases, `signoff run --early` on the
placed tile and on the synthesized cluster, and ends with a line of passes and
failures.

Other targets: `make synth|floorplan|place|check LEVEL=tre_tile|tre_cluster THREADS=8`
and `make reset-xcheck`.
Each stage keeps its database in `build/LEVEL/` and reruns only when the hash of
its inputs changes.

## Open items

Every check that is not met yet is listed in `signoff/pending` with its reason.
The clock trees, routing, GDS, the hand-off views, `make signoff`, and the
project's scripts for scan shift, flat timing, skew and the per-instance IR table
are not written yet.
One mutant survives: the reset of a tile's egress FIFO count, which a reset of the
specified 4-cycle minimum cannot expose because four reset edges drain the
three-entry FIFO.
