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

The block is **not signed off**.
The RTL is frozen at commit 8f6dc7a.
Both levels have been taken to GDS and through a whole `signoff run`, with the
verdicts below; every miss is listed in `signoff/pending`.

| level | layout | verdict | open checks | run |
|---|---|---|---|---|
| tile | run E: no router markers, 52.48% utilization | OPEN, 21 checks pass | slack (setup -26.8 ps at SS), electrical (4,656 slew misses at SS) | `tile_route` run E, commit 75ac54a |
| cluster | built on the earlier run D tile (capped route, 10,071 markers) | recorded run: 10 pass, 13 failed only on pending rows that were then out of date and are removed; structure and crossings pass in a rerun once listed | drc, lvs (one short inside the run D tile), slack (-1.5 ps), electrical (32 slew misses), levels, macros | `cluster_route`, commits 33514bd to 6212107 |

The committed flow builds the run E tile, whose outline (131.22 x 65.61 um) differs
from the run D tile's, so the cluster has yet to be rebuilt on it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 1.0 GHz at SS | tile: setup -26.8 ps at SS (12 endpoints); cluster: -1.5 ps (1 endpoint) | sign-off, `tile_route` run E, `cluster_route` |
| hold | 8 ps uncertainty | tile +5.1 ps, cluster +0.2 ps at FF | sign-off, same runs |
| tile size | about 26,000 instances | 28,952 placed cells in the final tile | sign-off, `tile_route` run E |
| tile outline | 2:1 at 52% | 131.22 x 65.61 um, 52.48% in the final tile | `make layout-targets`, run E |
| SLVT share | at most 25% per level | 0% in the tile and in the top | `make layout-targets` |
| skew in a tile | 80 ps | 31.6 ps at the tile's registers (sign-off, not flat) | `tile_route` run E |
| skew across the cluster | 100 ps | 62.3 ps at SS and 52.9 ps at FF, flat over 33,374 registers, on the run D tile | `scripts/flat_timing.tcl`, `cluster_route` |
| top's own size | about 14,000 instances | 14,324 placed cells | `cluster_route` |
| throughput per tile | 4 gates, 1 row, 1 word per cycle | 4, 1, 1 | bench `test=sustained` in sign-off |
| latency, tile port to tile port | at most 5 cycles | 4 | bench `test=sustained` in sign-off |
| mutants | 26 of 30, 14 of 20 in control | tile 30 of 30 and 20 of 20; cluster with one survivor (below) | sign-off mutants, commit 017566f |
| coverage | 90% of lines and branches | 100% and 100% | sign-off coverage |
| static IR drop | 3% at 1.25 times power-virus power (2.4% per cell at the power) | tile 0.22% over its pins, cluster grid 0.80% fed at the bumps; per-instance table not run | sign-off, run E and `cluster_route` |
| power | power-virus workload | tile 11.5 mW, cluster 102.7 mW | sign-off |
| spine routing | no overflow | global route overflow 0, no router markers | `cluster_route` |
| flat timing, both modes | closed | cluster on the run D tile: func setup -60.3 ps at SS (inside a tile), hold +2.8 ps at FF; shift +166.1 ps and +2.8 ps | `make flat-timing` equivalent on the sign-off runs' netlists and SPEF, `cluster_route` |
| scan shift through every chain | passes on the final netlist | tile 1,928 and 1,928; cluster chains 0 to 7 of 4,170 to 4,172 and chain 8 of 101, pass | `tile_route`, `cluster_route` |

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

`make signoff` builds both levels to GDS, runs `signoff run` on each, and then the
project's own checks: the four-state reset simulation, scan shift through every
chain of both final netlists (`scripts/scan_shift.sh`), flat timing and skew in
both modes at SS and FF (`make flat-timing`), the layout targets (`make
layout-targets`) and the per-instance IR table (`make ir-table`).
It takes hours and is not part of CI.

## Open items

Every check that is not met yet is listed in `signoff/pending` with its reason.
The tile's slew misses lie on crossbar inputs, where repair at global route saw far
fewer on estimated wires; repair with a slew margin is the next change.
The route ECO's repair (`ECO_REPAIR=1`) rerouted every net of the capped tile route
and was stopped, so it is off by default and both layouts stand as routed.
The per-instance IR table was not run, and its sustained-workload column has no
power source yet.
One mutant of the cluster's bench survives: the reset of a tile's egress FIFO count,
which a reset of the specified 4-cycle minimum cannot expose because four reset
edges drain the three-entry FIFO.
