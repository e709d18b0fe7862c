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

Both levels are signed off: **SIGNOFF PASS** for the tile (`tile_route` run F) and for
the cluster (`cluster_route` run 5 with its route ECO, on the run F tile's views).
The RTL is frozen at commit 8f6dc7a. `signoff/pending` is empty.

| level | layout | verdict | open checks | run |
|---|---|---|---|---|
| tile | run F: no router markers, 51.69% utilization | **PASS**, 26 checks pass | none | `tile_route` run F |
| cluster | run 5 with its route ECO: no router markers, drc and lvs clean | **PASS**, 29 checks pass | none | `cluster_route` run 5, recorded |

The tile was built with the flow at commit 7f28465 (`THREADS=14`), the cluster with the
flow at commit 0f6748a (`make finish LEVEL=tre_cluster THREADS=8`, route ECO on).
Both were built again with the committed flow (the tile from global route at
`THREADS=14`, the cluster from its route ECO at `THREADS=8`, after the report fixes of
commit 2fc8f58 and of the route ECO's summary): the databases, DEF, netlists, abstracts
and timing views are byte-identical to the recorded ones, and the GDS files differ only in
their date records, so the signed-off layouts are those of the committed flow.

## Targets and results

Figures come from the recorded sign-off runs (tile run F, cluster run 5 with its route
ECO) and from the project's own checks run on them.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | tile setup +11.2 ps at SS; cluster +50.4 ps in func and +91.8 ps in shift at SS; flat +11.2 ps in func, +91.8 ps in shift | sign-off, `tile_route` run F, `cluster_route` run 5; `make flat-timing` |
| hold | 8 ps uncertainty | tile +6.5 ps at FF; cluster +11.3 ps at FF in both modes; flat +6.9 ps at FF in both modes | sign-off, run F and run 5; `make flat-timing` |
| tile size | about 26,000 instances | 29,119 placed cells in the final tile | sign-off, `tile_route` run F |
| tile outline | 2:1 at 52% | 132.84 x 66.42 um, 51.69% in the final tile | `make layout-targets`, run F |
| SLVT share | at most 25% per level | 0 of 29,119 in the tile; 141 of 16,270 standard cells (0.87%) in the top | `make layout-targets`, run F and run 5 |
| skew in a tile | 80 ps | 29.1 ps at SS and 23.2 ps at FF in each tile instance, flat | `make flat-timing`, run 5 |
| skew across the cluster | 100 ps | 56.6 ps at SS and 50.2 ps at FF, flat over 33,374 `clk` registers; 3.2 ps on `hclk` | `make flat-timing`, run 5 |
| top's own size | about 14,000 instances | 16,270 standard cells in the top | `make layout-targets`, run 5 |
| throughput per tile | 4 gates, 1 row, 1 word per cycle | 4, 1, 1 | bench `test=sustained` in sign-off |
| latency, tile port to tile port | at most 5 cycles | 4 | bench `test=sustained` in sign-off |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; cluster 30 of 30 and 20 of 20 | sign-off mutants, run F and run 5 |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| static IR drop | 3% at 1.25 times power-virus power (2.4% per cell at the power) | tile 0.27% over its pins (run F); cluster 0.77% at the bumps (run 5); per tile instance at most 1.04% under the power-virus workload and 1.10% under the sustained one (run 5) | sign-off, `make ir-sustained`, `make ir-table` |
| power | power-virus workload | tile 11.6 mW (run F); cluster 104.5 mW, 93.1 mW of it in the tiles (run 5); sustained: tile 12.5 mW, cluster 112.8 mW | sign-off, `make ir-sustained` |
| spine routing | no overflow | global route overflow 0, no router markers | `cluster_route` run 5 |
| flat timing, both modes | closed | PASS at SS and FF in func and shift (figures above) | `make flat-timing`, run 5 |
| scan shift through every chain | passes on the final netlist | tile 1,928 and 1,928; cluster chains 0 to 7 of 4,170 to 4,172 and chain 8 of 101, 33,475 flops, pass | `scripts/scan_shift.sh`, run F and run 5 |
| DRC and LVS | clean | the deck's 258 rules with no judged marker on the windows that sign-off draws (tile 36 of 98, cluster 189 of 944; 451,754 cluster markers in 15 rules that stock blocks break too are not judged by the tool); 0 shorts, 0 opens (29,003 and 16,967 nets) | sign-off drc and lvs, run F and run 5 |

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
Its first run on the built layouts (commit 19c41b3) found two faults, both fixed:
its verdict test compared the tool's last line with `SIGNOFF PASS` exactly, where the
tool writes `SIGNOFF PASS LEVEL: ...`, so it would have refused every pass; and the
exported `ECO_REPAIR` default of the outer make (0, for the tile) reached the cluster's
make and rebuilt the cluster's route ECO without its repair. That run was stopped in the
cluster's sign-off; the cluster's ECO was built again with the repair (byte-identical to
the recorded layout). Run again at commit 2852553 (`make signoff THREADS=12`, on the
built layouts with every stage up to date), it ended `signoff: 11 passed, 0 failed`: SIGNOFF
PASS for both levels with their records compared, and every project check passing
(`cluster_route`, "make signoff"). A run from an empty `build/` was not made.

## Open items and known weaknesses

`signoff/pending` is empty: no sign-off item of either level is unmet. These remain:

- **Flow timing against sign-off.** The route ECO's view of run 5 (its routed database,
  the flow's extraction read back) gives setup +48.5 ps at SS, as sign-off did on run 5,
  and hold +1.4 ps at FF against sign-off's +4.8 ps: the flow's extraction leaves a few
  picoseconds of hold pessimism at the port inputs, which the ECO's 10 ps hold margin
  covers. Before commit 2fc8f58 the finish stage timed on the parasitics that extraction left
  in its session, which read run 5's final layout 118 ps too good in setup and 23 ps too
  bad in hold (`cluster_route`, "Run 5 with its route ECO, recorded").
- **West pins.** The west pins of the cluster are placed clear of the supply straps but
  not of their via pads; the finish stage shortens the four pins that end too near a pad,
  where the pin placement itself should avoid those tracks.
- **Instance count.** The final tile has 29,119 placed cells against an estimate of
  about 26,000, and the top 16,270 standard cells against about 14,000; the whole
  cluster thus holds about 249,000 cells against about 222,000. `WINDOW_DEPTH` = 15 was
  chosen as the depth whose placed tile came nearest the estimate (25,698 instances at
  placement, `tile_first_placement`); the clock tree and hold repair added the rest.
- **Slew headroom.** The cluster's worst slew pin is 315.4 ps at SS against the 320 ps
  limit (`u_ingress.u_skid_gate.icg_sector0/SE`), 4.6 ps of margin.

History that explains the bench: the fill step of `test=reset_both` failed with the
simulator seeds 4 and 7 because bundles issue to all tiles together, and a tile with more
result words waiting than the others stopped them short of full. The step now drains
every result port with the instruction stream paused before it holds `res_ready` low, and
checks the count again after its wait. The last surviving mutant was a lost reset of a
tile's egress FIFO count (`fifo_count` in `tre_egress`), which a reset in traffic cannot
expose; the minimum power-up reset (`test=reset_both`) therefore starts with every result
port ready, so that a count that the reset leaves sends words that no bundle emitted.

The cluster's run history (runs 3 to 5, the slew misses of run 4 from the router's
detours around the bottom tiles, and the route ECO) is in `runs/cluster_route.rst`.
