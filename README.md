# Antiparos-TRE trace reconstruction cluster

`tre_cluster` rebuilds every combinational net of an emulated design from its
captured flop and input states, so that users get full waveform visibility.
It holds eight copies of the gate-evaluation tile `tre_tile` under a top.
Each tile corner-turns 32-bit capture rows into net words and evaluates four
LUT4 gates per cycle, each bitwise over 32 captured cycles; all tiles run one
broadcast gate program, each on its own capture window.
The process is ASAP7, the core clock 1.0 GHz at SS (0.63 V, 100 C), and the block
has no macros. The RTL is frozen at commit f6d33c9.

![The cluster by unit: eight tiles in two rows around the spine, the M7 to M9 grid, the bumps by net and the pin segments](runs/tre_cluster_units.png)

**Status.** Both levels are signed off; no release has been made.

* The tile's layout of record is `tile_route` run H (`make finish LEVEL=tre_tile
  THREADS=8` at commit 89842ba). Its sign-off gives SIGNOFF PASS in both modes, with
  every register timed in shift mode and a buffer at the `scan_en` port. At commit
  0ff5e81 its route ECO, final ECO and finish stages ran again and wrote the same
  abstract, timing views and netlist; the GDS was written again and signed off again.
* The cluster's layout of record is `cluster_route` run 10: run 8's databases up to its
  route ECO (`make finish LEVEL=tre_cluster THREADS=12` at commit 89842ba on run H's
  views, route ECO at commit 806384e), then the final ECO stage and finish at commit
  40b0119. Its sign-off gives SIGNOFF PASS in both modes.
* The final ECO moved the driver of `res_data[97]`, whose slew had been 323.7 ps in run 8,
  drove the eight `clk` chains' `scan_out` pins through an AND2 with `scan_en`, and made
  six cells on the `instr_valid` input paths LVT. The four-state reset check and
  `make flat-timing` pass on the final layouts.

## Targets and results

Sign-off figures are those of tile run H and cluster run 10. A check of the project's own
that has not been run on them names the run whose figure is given.

| target | specification | measured | source |
|---|---|---|---|
| core clock | 1.0 GHz at SS | tile setup +12.0 ps in func, +4,269.7 ps in shift; cluster +29.6 ps in func (the reset fan-out into the status counters), +87.1 ps in shift; every register timed in both modes; flat +12.0 ps in func (inside a tile) | sign-off; `make flat-timing` |
| hold | 8 ps uncertainty | tile +6.5 ps at FF in both modes; cluster +13.2 ps at FF in both modes; flat +6.5 ps at FF in func | sign-off; `make flat-timing` |
| request-data bound of the clock crossing | 1,880 ps | cluster +87.1 ps at SS in both modes | sign-off |
| slew | 320 ps | tile worst 277.8 ps; cluster worst 301.6 ps (`res_data[33]`) | sign-off electrical |
| tile size | about 26,000 instances | 29,090 placed cells (run H) | sign-off |
| top's own size | about 14,000 instances | 17,244 standard cells | `make layout-targets` |
| tile outline | 2:1 at 52%, at most 8,900 um2 | 132.84 x 66.42 um (8,823 um2), 51.63% | `make layout-targets`; sign-off goals |
| cluster outline | at most 92,000 um2 | 583.254 x 156.6 um (91,338 um2) | sign-off goals |
| SLVT share | at most 25% per level | tile 0%; top 177 of 17,244 (1.03%) | `make layout-targets` |
| skew in a tile | 80 ps (64 ps with 16 ps held back for IR) | 31.1 ps at SS, 24.2 ps at FF in every tile instance, flat | `make flat-timing` |
| skew across the cluster | 100 ps (84 ps with 16 ps held back for IR) | 78.0 ps at SS, 64.2 ps at FF over 33,406 `clk` registers; 3.6 ps on `hclk` | `make flat-timing` |
| power | power-virus workload draws the most | virus: tile 15.88 mW, cluster 143.21 mW; every other long bench run less | sign-off; `make workload-power` |
| IR share, cluster grid | 1.0% at power-virus power | 0.97% (6.77 mV, VSS) | sign-off ir |
| IR share, tile | 0.6% at power-virus power | 0.28% (1.93 mV) | sign-off ir |
| IR at every cell, at clock-tree cells | 3% and 2% at 1.25 times virus power | worst 1.55% at every cell (`g_tile[3].u_tile`, VSS) and 1.54% at clock-tree cells (`g_tile[1].u_tile`, VDD) | `make ir-table` |
| throughput per tile | 4 gates, 1 row, 1 word per cycle | 4, 1, 1 | bench `test=sustained` in sign-off |
| latency, tile port to tile port | at most 5 cycles | 4 | bench `test=sustained` in sign-off |
| mutants, coverage | as the limits | 100% of mutants, 100% of lines and branches | sign-off |
| scan shift through every chain | passes on the final netlists | tile 2 chains, 3,856 flops; cluster 9 chains, 33,507 flops | `scripts/scan_shift.sh` |
| four-state reset | no control output unknown | passes on the final netlists of run H and run 10 and on the RTL: `instr_ready`, `cap_ready`, `res_valid`, `hreadyout` and `hresp` known in every sample; `scan_out`, a test output undefined outside scan shift, counts with the data outputs (known in 94 of 94 samples on the RTL and on the final netlists) | `make reset-xcheck` |
| DRC and LVS | clean | clean at both levels | sign-off drc, lvs |

The per-instance IR table of both levels and both workloads is the document
"Per-instance static IR drop" in `doc/`.

## Closed and open

Closed: the hang after `hresetn` in mid-traffic with a tile disabled (a configuration
that changes `TILE_ENABLE` now waits, with the issue register held, until no bundle is in
flight, and the testbench's `reset_fabric` run checks it); shift-mode constraints that
time every register, which sign-off reads and the hand-off SDC copies, with the
unconstrained-endpoint check in both modes and shift-mode hold repair in the flow; the
request-data bound of the clock crossing (1.88 ns, two core periods less 120 ps of
skew); the four-state reset check on both final netlists in `make signoff`, which now
passes; the skew method (the plan's "Skew shares", and 16 ps held back for IR in
`make flat-timing`); the tile's `scan_en` port buffer; the cluster's output slew
(`res_data[97]`) and its setup at the `instr_valid` input, by the final ECO stage; flat
timing, which now reads the constraints that sign-off timed and keeps the cluster's
constant on each tile's `scan_en` pin out of the tiles, so that every register is
clocked in shift mode. Both levels sign off, and scan shift passes through every chain of
both levels.

Open:

- **Port budgets in the flow's stages.** Every stage before the final ECO reads the SDC
  before any wires (`read_stage` in `flow/lib/openroad.tcl`), so the port budgets count
  from a mean clock arrival measured without them. In cluster run 9 that reference was
  20.5 ps earlier than sign-off's, and the flow read the `instr_valid` input path 20.7 ps
  better than sign-off did. The final ECO reads the wires first; changing `read_stage`
  would rebuild both levels, and was not done.
- **No release.** `make signoff` from an empty build folder ran once (run record
  `release`) and ended with the cluster not signed off; release 1.0 waits for a rebuild
  in which both levels pass.
- **Instance count.** 29,090 cells per tile and 17,236 in the top against estimates of
  26,000 and 14,000; the hold buffers make most of the difference (the plan's size by
  origin). `WINDOW_DEPTH` = 15 came nearest the estimate at placement.
- **Virus power window.** The power virus is judged over its steady state (181.5 to
  3,687.5 ns); over its whole run it still draws more than any other bench run
  (`make workload-power` on run H and run 10: 14.37 mW at the tile and 129.66 mW at the
  cluster, the sustained workload 12.54 and 113.74 mW).
- **IR table model.** The per-instance IR table adds each tile instance's worst pin drop
  to the tile's own drop at one node per tile; clock-tree cells are traced through
  buffers, inverters, delay cells and clock gates only.
- **Timing views.** The cluster's Liberty views are written in functional mode only; the
  hand-off picks each view's reference pins across corners. In run 6's cluster views
  the `clk` maximum clock-tree path is shorter than the minimum (306.9 against 467.8 ps
  rising at SS); the cause was not examined, and the integration notes tell the chip
  flow to use the mean arrivals.

## Tools

The installed `signoff` command is the project's sign-off and is required; only its
`SIGNOFF PASS` signs a level off.
The flow also needs Yosys (with `read_slang`), OpenROAD and OpenSTA (`sta`),
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`), the ASAP7
platform under `$FLOW_HOME/platforms/asap7`, `make`, `python3` and `jq`.

The project's own checks cover what sign-off does not measure:

| command | what it checks |
|---|---|
| `make reset-xcheck [NETLIST="..."]` | four-state simulation of the cluster, on the RTL or on the final netlists of both levels: no control output unknown after reset |
| `scripts/scan_shift.sh --level LEVEL --netlist ...` | a pattern shifted through every scan chain of a final netlist |
| `make flat-timing` | flat timing across the hierarchy (the cluster's netlist with every tile's, under the effective constraints that sign-off wrote) and skew, in `func` and `shift` at SS and FF |
| `make layout-targets` | outline, utilization, SLVT share and pin clearance of each final layout |
| `make ir-sustained` | sign-off's power and IR under the sustained workload |
| `make ir-table` | the per-instance IR table of both levels and both workloads, against 3% and 2% at 1.25 times power-virus power; fails when the virus draws less than the sustained workload |
| `make workload-power` | sign-off power of every long bench run against the power virus |
| `make handoff` | the hand-off views of each level, with a manifest; fails on a missing or empty view |
| `make pictures` | the layout pictures and IR maps in `runs/` |

Each of them is shown failing on a bad input in `tests/cases/`, which `make ci` and
`make check-cases` run.

## Commands

The test command, which CI runs through `.ci/run`:

    make ci

It runs the bench, its mutants and coverage through `signoff`, the four-state
reset check and the failing cases of the project's own checks, the tile flow through
placement with its constraint and floorplan checks, `signoff run --early` on the
placed tile and on the synthesized cluster, and ends with a line of passes and
failures.

Flow stages, each saving its database in `build/LEVEL/` and rerunning only when
the hash of its inputs, the tools and the thread count changes:

    make synth|floorplan|place|check|cts|grt|route|eco|fix|finish LEVEL=tre_tile|tre_cluster THREADS=8

`eco` repairs on the extracted routed database and routes again; `fix`, the final ECO
(`flow/final_eco.tcl` and the level's `flow/LEVEL/final_eco.tcl`), moves the driver of
any output port within 5% of the slew limit to where its routed wire leaves the rows,
makes the cluster's edits (scan-output gates and LVT swaps on paths within 10 ps of
setup, read on the wires before the constraints, as sign-off reads them) and routes only
the nets that changed. `FINAL_ECO_DRY=1` with `PHASE=fix` reports what it would change.

`finish` writes `6_final.odb`, `6_final.def`, `6_final.v`, `6_final.spef`,
`6_final.gds`, the abstract `LEVEL.lef` and a timing view for each corner
(`LEVEL_ss.lib`, `LEVEL_ff.lib`, `LEVEL_tt.lib`, each written in a session of its
own and without the ports' driving cell).
The cluster reads the tile's views from `TILE_VIEWS` (default `build/tre_tile`).
The layouts of record are built with `THREADS=8` for the tile and `THREADS=12` for
the cluster; the router repeats its result exactly only at the same count.

    make signoff

builds both levels from RTL to GDS at those counts, runs `signoff run` on each, and
then every project check above and the hand-off; the tile's sign-off and checks run
beside the cluster's layout, and the cluster's checks beside its sign-off. It ends with
one line for each of its 16 steps and fails if any fails. It takes about
four hours (13,961 s for the rebuild at commit 1f41740, with the thread counts of that
time) and is not part of CI.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | reference model and the self-checking cluster testbench |
| `designs/` | design descriptions of both levels for sign-off |
| `sdc/` | constraints by level and mode (`func`, `shift`) |
| `flow/` | the Tcl flow library (`flow/lib`), stage scripts and per-level setup, floorplan, grid, pin, clock and ECO files, and the hand-off scripts |
| `scripts/` | the project's own checks, the make signoff and CI scripts, and the picture, table and hand-off generators |
| `signoff/` | sign-off configurations; the `*.limits.toml` files are the specification's locked limits, `pending` lists unmet sign-off items |
| `doc/` | the plan, the interface specification, the review table, the integration notes and the per-instance IR table |
| `runs/` | the run table, run records, sign-off records and layout pictures |
| `tests/` | inputs for the project's own checks (`tests/cases/`) |
