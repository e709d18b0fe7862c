# Antiparos-TRE trace reconstruction cluster

`tre_cluster` rebuilds every combinational net of an emulated design from its
captured flop and input states, so that users get full waveform visibility.
It holds eight copies of the gate-evaluation tile `tre_tile` under a top.
Each tile corner-turns 32-bit capture rows into net words and evaluates four
LUT4 gates per cycle, each bitwise over 32 captured cycles; all tiles run one
broadcast gate program, each on its own capture window.
The process is ASAP7, the core clock 1.0 GHz at SS (0.63 V, 100 C), and the block
has no macros.

![Routed cluster: eight tiles in two rows around the spine](runs/tre_cluster_route.png)

The tile is signed off (SIGNOFF PASS, run F). The cluster is **not signed off**.
The RTL is frozen at commit 8f6dc7a.
Both levels have been taken to GDS and through a whole `signoff run`, with the
verdicts below; every miss is listed in `signoff/pending`.

| level | layout | verdict | open checks | run |
|---|---|---|---|---|
| tile | run F: no router markers, 51.69% utilization | **PASS**, 26 checks pass | none | `tile_route` run F |
| cluster | run 3, on the run F tile's views: no router markers, drc and lvs clean | OPEN, 27 checks pass | slack (hold -5.5 ps at FF on 14 capture-data inputs), electrical (4 slew misses at SS, worst 333.8 ps) | `cluster_route` run 3 |

Both levels were rebuilt from the committed files for these runs (the tile's flow at commit 7f28465, the cluster's at 45d784d).
The cluster's newest layout, run 5 with its route ECO (`make finish LEVEL=tre_cluster
THREADS=8`, flow at commit 0f6748a, `ECO_REPAIR` now on for the cluster), passes every
slack and electrical item of `signoff run --only slack,electrical`: setup +50.4 ps at
SS, hold +11.3 ps at FF, no slew or capacitance pin over its limit. Run 5 before the
ECO passed 27 checks of a whole `signoff run`, drc and lvs among them. Run 5 is not
recorded yet, so the table below still gives run 3's verdict (`cluster_route` run 5).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | tile: setup +11.2 ps at SS; cluster: +1.8 ps in func, +154.3 ps in shift; flat +0.3 ps in func; cluster run 4 (not recorded): +52.0 ps in func | sign-off, `tile_route` run F, `cluster_route` runs 3 and 4; `make flat-timing` |
| hold | 8 ps uncertainty | tile +6.5 ps at FF; cluster -5.5 ps at FF (14 inputs); flat -0.8 ps at FF (one status counter bit); cluster run 4 (not recorded): -8.5 ps at FF (3 inputs) | sign-off, run F and runs 3 and 4; `make flat-timing` on run 3 |
| tile size | about 26,000 instances | 29,119 placed cells in the final tile | sign-off, `tile_route` run F |
| tile outline | 2:1 at 52% | 132.84 x 66.42 um, 51.69% in the final tile | `make layout-targets`, run F |
| SLVT share | at most 25% per level | 0% in the tile and in the top (run 3); 166 of 16,129 standard cells (1.03%) in the top of run 4 | `make layout-targets` |
| skew in a tile | 80 ps | 29.1 ps at the tile's registers (sign-off, not flat) | `tile_route` run F |
| skew across the cluster | 100 ps | 72.6 ps at SS and 56.7 ps at FF, flat over 33,374 registers; 29.1 ps in each tile | `make flat-timing`, `cluster_route` run 3 |
| top's own size | about 14,000 instances | 14,434 placed cells | `cluster_route` run 3 |
| throughput per tile | 4 gates, 1 row, 1 word per cycle | 4, 1, 1 | bench `test=sustained` in sign-off |
| latency, tile port to tile port | at most 5 cycles | 4 | bench `test=sustained` in sign-off |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; cluster 30 of 30 and 20 of 20 | tile: `signoff run signoff/tre_tile.toml --only mutants -j 3`; cluster: `signoff run signoff/tre_cluster.toml --only lock,design,bench,coverage,mutants -j 3` |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| static IR drop | 3% at 1.25 times power-virus power (2.4% per cell at the power) | tile 0.27% over its pins (run F); cluster 0.77% at the bumps (run 3); per-instance table at most 1.04% under the power-virus workload and 1.10% under the sustained one | sign-off, `make ir-sustained`, `make ir-table` |
| power | power-virus workload | tile 11.6 mW (run F); cluster 104.1 mW, 93.1 mW of it in the tiles (run 3); sustained: tile 12.5 mW, cluster 112.4 mW | sign-off, `make ir-sustained` |
| spine routing | no overflow | global route overflow 0, no router markers | `cluster_route` |
| flat timing, both modes | closed | cluster run 3: setup +0.3 ps in func and +154.3 ps in shift at SS; hold -0.8 ps at FF in both modes | `make flat-timing`, `cluster_route` run 3 |
| scan shift through every chain | passes on the final netlist | tile 1,928 and 1,928; cluster: chains 0 to 7 of 4,170 to 4,172 and chain 8 of 101, 33,475 flops, pass | `tile_route` run F, `cluster_route` run 3 |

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

It runs the bench, its mutants and coverage through `signoff`, the four-state
reset check and the failing cases of the project's own checks (reset, scan shift,
floorplan, flat timing, layout targets and IR table), the tile flow through
placement with its constraint and floorplan checks, `signoff run --early` on the
placed tile and on the synthesized cluster, and ends with a line of passes and
failures.

Flow stages, each saving its database in `build/LEVEL/` and rerunning only when
the hash of its inputs changes:

    make synth|floorplan|place|check|cts|grt|route|eco|finish LEVEL=tre_tile|tre_cluster THREADS=8

`finish` writes `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.spef`,
`6_final.gds`, the abstract `LEVEL.lef` and a timing view for each corner
(`LEVEL_ss.lib`, `LEVEL_ff.lib`, `LEVEL_tt.lib`, each written in a session of its
own and without the ports' driving cell).
The cluster reads the tile's views from `TILE_VIEWS` (default `build/tre_tile`).

The layouts of record were built with `THREADS=14` for the tile and `THREADS=8` for
the cluster; the router repeats its result exactly only at the same count, and
`make signoff` uses these counts (`TILE_THREADS`, `CLUSTER_THREADS`).

`make signoff` builds both levels to GDS, runs `signoff run` on each, and then the
project's own checks: the four-state reset simulation, scan shift through every
chain of both final netlists (`scripts/scan_shift.sh`), flat timing and skew in
both modes at SS and FF (`make flat-timing`), the layout targets (`make
layout-targets`) and the per-instance IR table (`make ir-table`).
It takes hours and is not part of CI.

## Open items

Every check that is not met yet is listed in `signoff/pending` with its reason.
Cluster run 5 with its route ECO meets every slack and electrical limit but was not
recorded: the whole `signoff run --record`, flat timing, the sustained-workload IR and the
per-instance IR table were not run on it, and scan shift was started on its netlist but
not finished. Its pending rows `tre_cluster:slack` and `tre_cluster:electrical` describe
run 3 and must go once run 5 is recorded. Run 5's diagnosis: the global router kept a
quarter of M7 back, the only layer that crosses the bottom tiles, and sent a third of the
south port nets around the tiles on M3, where 12 result outputs broke the slew limit on
run 4's ECO; with M7 free, no result output misses.
The recorded cluster run (run 3) misses hold at FF by 5.5 ps on 14 capture-data inputs
of port 2, whose registers are clocked 44 ps after the port registers' mean arrival that
the input delay counts from, and flat timing finds one status counter bit 0.8 ps short of
hold at FF. Four pins are over the 320 ps slew limit at SS by at most 14 ps.
Its setup (+1.8 ps) stood on the reset fan-out to the status counters, a chain of nine
buffers along the spine whose slack moved between +1.8 and -59.5 ps from route to route.
The flow now gives such spread nets a buffer trunk along the spine at placement, allows
SLVT from global route on, and repairs there with 60 ps of setup, 20 ps of hold and 35%
of slew margin (`cluster_route` run 4). Run 4, built with the committed flow, met setup
at every corner (+52.0 ps at SS) but missed hold at FF by 8.5 ps on three capture-data
inputs of port 2, and 18 result-data outputs broke the slew limit (worst 385.1 ps),
because each output buffer (`BUFx2`) stands beside its register in the spine, 70 um from
its port. The route ECO on run 4 (`ECO_REPAIR=1`) met setup and hold in every mode and
corner (+53.5 ps at SS, +1.6 ps at FF) and left 12 of those outputs over the limit
(worst 381.6 ps). Run 4 and its ECO were judged by `signoff run --only
slack,electrical` and not recorded.
The flow's timing reads hold at the port inputs about 5 ps better than sign-off's, on the
same parasitics; the cause was not traced. The route ECO routes every signal net again
(about 40 minutes); on run 3 it lost setup (-17.6 ps), on run 5 it gained 1.9 ps.
Before commit 0f6748a the ECO's extraction could not map the nets of the 35 clock trunk
and tap buffers, which share their nets' names until finish renames them (`STA-1652`),
so run 4's ECO timed the clock without its wires; the ECO and its extraction now rename
them first.
The changes to `flow/grt.tcl` (a level's own hold margin at global route) and to the
route ECO and finish stages (`flow/lib/names.tcl`, commit 0f6748a) leave the tile's stage
hashes from global route on out of date. The tile sets no such margin, keeps the ECO's
repair off, and its finish stage renamed no instance (`FLW-0080`) in run F, so its
commands should give the same layout, but it was not rebuilt to show that.
The west pins of the cluster are placed clear of the supply straps but not of their
via pads; the finish stage shortens the four pins that end too near a pad, where the
pin placement itself should avoid those tracks.
The fill step of `test=reset_both` failed with the simulator seeds 4 and 7 because bundles
issue to all tiles together, and a tile with more result words waiting than the others
stopped them short of full. The step now drains every result port with the instruction
stream paused before it holds `res_ready` low, and checks the count again after its wait.
The cluster's bench catches every drawn mutant, 30 of 30 and 20 of 20 in control logic
(`signoff run signoff/tre_cluster.toml --only lock,design,bench,coverage,mutants -j 3`).
The last survivor was a lost reset of a tile's egress FIFO count (`fifo_count` in
`tre_egress`). A reset in traffic cannot expose it, because the count never exceeds the
three FIFO entries and the four reset edges of the minimum `rst_n` drain them.
A count left by power-up can exceed them. The minimum power-up reset (`test=reset_both`)
therefore starts with every result port ready, so that the egress drains while `rst_n`
crosses into the tiles, and a count that the reset leaves sends words that no bundle
emitted.
