Integration notes
=================

``tre_cluster`` is delivered to the chip as one hard block in ASAP7.
It contains eight instances of the hardened gate-evaluation tile ``tre_tile`` in two rows
of four around a spine that runs west to east, the spine's own logic, and a west block
that holds the AHB-Lite slave and the scan ports.
The block routes its signals on M1 to M7, and M8 and M9 carry power only.
The chip places four such blocks beside its trace memory.
Function, ports and registers are specified in the interface specification, and the
floorplan and clocking are derived in the cluster plan.

Figures on this page come from the two layouts of record, the tile's ``tile_route`` run H
and the cluster's ``cluster_route`` run 10, which is built on run H's views.
Run H was made by ``make finish`` at commit 89842ba.
Its route ECO, final ECO and finish stages ran again at commit 0ff5e81 and wrote the same
abstract, timing views and netlist, and its GDS was written again and signed off again.
Run 10 takes run 8's databases up to and including the route ECO (``make finish`` at
commit 89842ba on run H's views, and the route ECO at commit 806384e, which keeps the
buffers of the routed database in its setup repair).
Its final ECO stage (``make fix``, which runs ``flow/final_eco.tcl`` with the cluster's own
edits in ``flow/tre_cluster/final_eco.tcl``) and its finish stage ran at commit 40b0119.
Run 10 therefore has run 8's floorplan, pins, power grid and clock tree.
Neither layout comes from a ``make signoff`` rebuild from an empty build folder.
The figures of the project's own checks (flat timing, scan shift, the four-state reset
check and the layout targets) come from the same two layouts.
Figures from any other run name that run.

Both levels are signed off.
Run H's sign-off gives SIGNOFF PASS with 27 checks passing, and run 10's gives SIGNOFF
PASS with every check passing.
Flat timing across the hierarchy is closed in both modes (see Skew), and scan shift and the
four-state reset check pass on both final netlists (see Scan).

.. list-table:: Sign-off timing of ``cluster_route`` run 10
   :header-rows: 1

   * - check
     - SS
     - TT
     - FF
     - worst path at SS
   * - setup, functional mode
     - +29.6 ps
     - +187.0 ps
     - +267.0 ps
     - the reset fan-out, ``u_reset_sync.reset_n_reg`` to ``u_status.counter[532]_reg``
   * - setup, shift mode
     - +87.1 ps
     - +424.8 ps
     - +606.5 ps
     - the bound of the request data of the clock crossing (see Scan)
   * - hold, both modes
     - +38.2 ps
     - +24.8 ps
     - +13.2 ps
     -

The worst slew in run 10 is 301.6 ps at SS (``res_data[33]``), against the specification's
limit of 320 ps.

Run 10 differs from ``cluster_route`` run 6, the cluster of the previous rebuild, in these
points:

* M7 straps at 24 pairs per bump pitch (28 in run 6)
* M2 and M3 kept out of the strip below the bottom tiles, the three channels between
  them and the column west of them in global routing, so that a south net that goes
  round a tile runs on M4 to M6
* every buffer that drives a south output made a ``BUFx16f`` in the clock-tree stage
  (273 of them)
* the core port's hold on ``TILE_ENABLE`` changes (interface specification, section
  Configuration transfer)
* shift constraints that hold ``scan_en`` at the registers' ``SE`` pins, so that every
  register is timed in shift mode
* a bound of 1,880 ps on the request data of the clock crossing in both modes
* the final ECO stage after the route ECO

The final ECO stage reads the route ECO's database with its own extracted wires.
It reads the wires before the constraints, as sign-off does, so that the port budgets
count from the same mean clock arrival as in sign-off.
In run 10 it makes the changes below, and only the 24 nets that they touch are routed
again.

* The ``BUFx16f`` driver of ``res_data[97]`` moves from (263.5, 69.9) um to
  (301.3, 72.6) um, the point where that port's routed wire leaves the spine for the
  channel east of tile 2.
* The port buffers of ``scan_out[7:0]``, the ends of the eight ``clk`` chains, are driven
  through an AND2 (``AND2x2``) of the chain's last flop and ``scan_en`` (see Scan).
* Six RVT cells on the ``instr_valid`` paths into the ingress clock-gate enables are
  replaced by their LVT twins (the ``BUFx12f`` cells ``wire6820``, ``wire6821`` and
  ``wire6823``, the ``BUFx2`` cells ``hold8698`` and ``hold8699``, and the ``BUFx10`` cell
  ``load_slew6824``).

The tile's run H differs from run F, the tile of the previous rebuild, in its shift
constraints and in a buffer at its ``scan_en`` port, which the placement stage now places
(``input5115``, a ``BUFx8``).

Views
-----

``make handoff`` writes one package for each level into ``build/handoff/LEVEL/``, the tile
first, from the final stage of that level's build.
The packages hold the tile of run H and the cluster of run 10, both signed off.
The views are named after the level's top cell (``tre_tile`` or ``tre_cluster``).

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - Layout with top cell ``LEVEL``. The cluster's file holds the tile's layout merged
       into its eight instances.
   * - ``LEVEL.lef``
     - Abstract with the signal pins, the supply pins and obstructions on every layer
       that the level uses.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - Timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C), in
       functional mode.
   * - ``LEVEL.v``
     - Final netlist without supply connections and without fill, tap and decap cells.
   * - ``LEVEL.pg.v``
     - Final netlist with supply connections and every cell, for LVS.
   * - ``LEVEL.spef``
     - Parasitics of the level's own routed nets, one file for every corner.
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints of each mode.
   * - ``README``
     - What each file holds and which build it was written from.
   * - ``MANIFEST``
     - Size in bytes and SHA-256 of every other file.
   * - ``tre_tile/`` (cluster only)
     - A copy of the tile's package with its own ``README`` and ``MANIFEST``.

Both cluster netlists instantiate ``tre_tile`` as a cell, eight times
(``g_tile[0].u_tile`` to ``g_tile[7].u_tile``), and read its views from ``tre_tile/``.
For flat timing, ``tre_tile/tre_tile.spef`` is read once for each instance with
``read_spef -path``.
The kit has one set of extraction rules, so one SPEF serves SS, TT and FF, as it does in
sign-off.
Each timing view is written by a timer run that loads only its own corner, from the final
SPEF and without the ports' driving cell, which the model would otherwise count into
every arc.
No timing view is written for shift mode.
The timing views declare ``VDD`` and ``VSS`` as plain input pins without arcs.
Their cell area is the area of the cells inside the level, not its outline.
The tile's views give 4,376.4 um2 (run H).
The cluster's views of run 8 give 37,613.1 um2.
That figure counts each tile instance at the tile view's 4,376.4 um2 and leaves
2,602.1 um2 for the top's own cells.
Sign-off measures 2,605.1 um2 of standard cells in the top in run 8.

Each constraints file is the project's ``sdc/LEVEL.MODE.sdc`` with the sign-off script
that it sources replaced by what that script set up: propagated clocks, and a fixed
reference pin for the port budgets, which is the register nearest the tree's mean arrival
at SS, TT and FF.
Every constraints file is read back on ``LEVEL.v`` before the package is written.
A package is checked with ``awk '{print $3 "  " $1}' MANIFEST | sha256sum -c``, and the
cluster's package is written only over a tile package that matches its own MANIFEST.

Outline and placement
---------------------

Both outlines are frozen, and the specification's area goals bound them (tile at most
8,900 um2, cluster at most 92,000 um2).
In run 10, 177 of the top's standard cells are SLVT (1.03%), against the specification's
limit of 25% at each level.
Coordinates are in um from the block's lower-left corner.

.. list-table::
   :header-rows: 1

   * - object
     - size or place
   * - cluster
     - 583.254 x 156.6 um (91,337.6 um2), core inset 0.27 um on every side
   * - tile
     - 132.84 x 66.42 um (8,823.2 um2)
   * - tiles 0, 2, 4 and 6
     - bottom row, orientation MX with the pins facing north, lower edge at y 2.43
   * - tiles 1, 3, 5 and 7
     - top row, orientation R0 with the pins facing south, lower edge at y 89.91
   * - columns
     - tile *k* in column *k*/2, west edges at x 26.352, 167.616, 308.88 and 450.144,
       channels 8.424 um wide
   * - spine
     - y 69.12 to 89.91 (20.79 um)
   * - west block
     - x 0.27 to 26.352
   * - south routing strip
     - y 0.27 to 2.43, under the bottom row

Pins
----

Every signal pin lies on the south or the west edge, and none on the north or east edge.
In run 10 ``make layout-targets`` finds all 842 signal pin shapes clear of the supply
shapes on their layers.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer
     - width
     - depth from the edge
     - placement
   * - south
     - 708
     - M7
     - 0.032 um
     - 0.5 um
     - free M7 tracks at least 0.1 um from any M7 strap
   * - west
     - 134
     - M4
     - 0.024 um
     - 0.5 um
     - spread over the free M4 tracks of a 76.6 um span centred on the spine, clear of
       the supply via pads

South edge
~~~~~~~~~~

The south edge is divided into eight equal segments of 72.907 um, one for each bank of
the trace-store partition, with bank 0 at the west.
Within segment *k* the pins run west to east in the order that the interface
specification gives (section South edge order): ``instr_data[20k]`` to
``instr_data[20k+19]``, ``cap_data[32k]`` to ``cap_data[32k+31]``, ``cap_valid[k]``,
``cap_ready[k]``, ``res_data[32k]`` to ``res_data[32k+31]``, ``res_valid[k]`` and
``res_ready[k]``.
The 88 pins of a segment are spread evenly over its free M7 tracks from 2 um inside its
west end to 2 um inside its east end.
``instr_valid``, ``instr_ready``, ``clk`` and ``rst_n``, in that order from the west, lie
within 1.5 um of the die's centre line at x 291.627, between segments 3 and 4.
The segment bounds and the order are fixed by the die.
The positions inside a segment follow the free M7 tracks, so they move with the M7 pitch.
Every south pin of run 10 is at least 0.1 um from the nearest M7 strap.

.. list-table:: South pins in run 10 (x of the pin's centre line in um)
   :header-rows: 1

   * - bank
     - segment
     - ``instr_data``
     - ``cap_*``
     - ``res_*``
   * - 0
     - 0 to 72.907
     - 2.896 to 17.488
     - 17.680 to 42.960
     - 44.752 to 70.032
   * - 1
     - 72.907 to 145.814
     - 75.792 to 90.448
     - 90.704 to 117.456
     - 117.648 to 142.928
   * - 2
     - 145.814 to 218.720
     - 148.688 to 163.408
     - 163.600 to 190.352
     - 190.608 to 215.824
   * - 3
     - 218.720 to 291.627
     - 221.584 to 236.240
     - 236.496 to 261.648
     - 263.376 to 288.720
   * - 4
     - 291.627 to 364.534
     - 294.480 to 309.136
     - 309.392 to 336.208
     - 336.400 to 361.680
   * - 5
     - 364.534 to 437.440
     - 367.376 to 382.032
     - 382.288 to 409.040
     - 409.232 to 434.576
   * - 6
     - 437.440 to 510.347
     - 440.272 to 454.992
     - 455.248 to 482.000
     - 482.192 to 507.472
   * - 7
     - 510.347 to 583.254
     - 513.232 to 527.824
     - 528.016 to 553.296
     - 555.088 to 580.368

In run 10 the centre pins stand at x 290.320 (``instr_valid``), 290.704 (``instr_ready``),
292.560 (``clk``) and 292.944 (``rst_n``).

West edge
~~~~~~~~~

The west pins run north to south in the order below, each bus from its highest bit.
The pin placement leaves out every M4 track whose pin would come within 40 nm of a
supply via pad, so the pins are not evenly spaced.
In run 10 neighbouring pins stand 0.528 to 0.864 um apart.

.. list-table:: West pins, north to south
   :header-rows: 1

   * - ports
     - y in run 10 (um)
   * - ``hclk``
     - 117.660
   * - ``hresetn``
     - 117.132
   * - ``hsel``
     - 116.556
   * - ``haddr[31:0]``
     - 116.028 to 99.276
   * - ``htrans[1:0]``
     - 98.748 to 98.220
   * - ``hwrite``
     - 97.644
   * - ``hsize[2:0]``
     - 97.116 to 96.012
   * - ``hburst[2:0]``
     - 95.484 to 94.428
   * - ``hprot[3:0]``
     - 93.852 to 92.268
   * - ``hwdata[31:0]``
     - 91.692 to 70.620
   * - ``hready``
     - 69.852
   * - ``hreadyout``
     - 69.228
   * - ``hresp``
     - 68.652
   * - ``hrdata[31:0]``
     - 68.124 to 51.372
   * - ``scan_en``
     - 50.844
   * - ``scan_in[8:0]``
     - 50.268 to 45.948
   * - ``scan_out[8:0]``
     - 45.420 to 41.100

Power
-----

Bumps
~~~~~

Supply enters at bumps on a 50 um array over the block.
The block's IR figures assume exactly this array, so the chip must place the block
unrotated with bump (*i*, *j*) at the position below in the block's own coordinates.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - bump (*i*, *j*)
     - centre at (25 + 50 *i*, 25 + 50 *j*) um
   * - net
     - VDD where *i* + *j* is even, VSS where it is odd
   * - pad
     - 16 um
   * - bumps that land (whole pad on the die)
     - 36, in columns *i* = 0 to 11 and rows *j* = 0 to 2, 18 VDD and 18 VSS

The tile pitch does not match the bump pitch, so each tile instance sees a different
bump pattern.
The document "Per-instance static IR drop" lists each instance's pattern with its drop on
each rail.

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

The block's supply pins are its M9 straps.
Each is 2.0 um wide and runs the full height of the block (y 0.261 to 156.339).
They stand in pairs, VDD on the west and VSS 1.0 um to its east, one pair centred on every
multiple of 6.25 um in x from 6.25 um on.
The abstract holds 93 VDD straps from x 3.75 and 92 VSS straps from x 6.75, because the
last VSS strap would leave the die.
Each 16 um pad covers three straps of its own net, except the two VSS pads of column 11,
which cover two.
The abstract of run 10 obstructs M1 to M9 from the origin to (583.144, 156.339).

.. list-table:: Grid of run 10
   :header-rows: 1

   * - layer
     - use
     - strap width
     - gap in a pair
     - pair pitch
   * - M9
     - north to south, pairs centred on the bump columns and between them, the block's
       supply pins
     - 2.0 um
     - 1.0 um
     - 6.25 um
   * - M8
     - west to east, pairs centred on the bump rows and between them
     - 2.0 um
     - 1.0 um
     - 6.25 um
   * - M7
     - north to south over the whole block, onto the tile supply pins and the spine's M6
     - 0.544 um
     - 0.192 um
     - 2.083 um, 24 pairs per bump pitch (28 in run 6)
   * - M6
     - west to east in the spine and the west block
     - 0.288 um
     - 0.096 um
     - 5.4 um
   * - M5
     - north to south in the spine and the west block
     - 0.12 um
     - 0.072 um
     - 2.7 um
   * - M1, M2
     - rails of the spine and west block rows
     - 0.018 um
     -
     - 0.54 um
   * - tile M6
     - the tile's supply pins, 12 pairs per tile, west to east
     - 0.288 um
     - 0.096 um
     - 5.4 um

IR budget
~~~~~~~~~

The specification holds the static drop on each rail within 3% of 0.70 V at every cell of
every tile instance, and within 2% at every clock-tree cell, at 1.25 times power-virus
power.
Static drop scales with current, so at the power-virus power itself the bars are 2.4%
and 1.6%.
A tile's clock buffers stand in the rows of its densest logic, so every cell is held to
the clock-tree bar, and the 1.6% is shared between the levels.
The cluster grid takes 1.0% (7.0 mV) from the bumps to the tile pins and the top's cells,
and the tile grid takes 0.6% (4.2 mV) from its pins.
Each share is its level's sign-off bar (``ir_drop_pct`` in ``signoff/*.limits.toml``).

.. list-table:: Share of the supply at power-virus power
   :header-rows: 1

   * - bar
     - at 1.25 times power-virus power
     - at power-virus power
     - taken by the block
     - left ahead of the bumps
   * - every cell
     - 3% (21.0 mV)
     - 2.4% (16.8 mV)
     - 1.6% (11.2 mV)
     - 0.8% (5.6 mV)
   * - clock-tree cells
     - 2% (14.0 mV)
     - 1.6% (11.2 mV)
     - 1.6% (11.2 mV)
     - none

The block's budget thus takes the whole clock-tree bar.
Drop in the package, the bumps and the chip's supply adds to the block's own and is not
in any figure of this page.

Sign-off models each landed bump as ideal voltage sources, one at the centre line of
every M9 strap of the bump's net under its 16 um pad, at the bump's height.
That gives 54 points for VDD and 52 for VSS (``[power]`` in ``signoff/tre_cluster.toml``,
generated by ``flow/tre_cluster/ir_early.tcl``).
The tile's sign-off feeds each rail ideally over its 12 M6 pin shapes.
Only static drop was analysed.

Power and drop
~~~~~~~~~~~~~~

All power figures are at TT with ``clk`` at 1.0 GHz and ``hclk`` at 500 MHz.
The bench's power virus (``test=virus``) alternates each slot between the parity table
and its inverse at every bundle, and its power is counted over its steady state (181.5 to
3,687.5 ns of the run).
The sustained workload is also counted over its steady state (327.2 to 1,350.5 ns).

.. list-table:: Power
   :header-rows: 1

   * - workload
     - tile
     - cluster
     - run
   * - power virus
     - 15.88 mW
     - 143.21 mW, 127.02 mW of it in the tiles
     - sign-off of ``tile_route`` run H and ``cluster_route`` run 10
   * - sustained workload
     - 13.95 mW
     - 126.55 mW, 111.64 mW of it in the tiles
     - ``make ir-sustained`` on run H and run 10

In run H and run 10 the power virus draws more than the sustained workload.
Over the whole of each long bench run (``make workload-power`` on run H and run 10) the
virus draws 14.37 mW at the tile and 129.66 mW at the cluster, the sustained workload
12.54 and 113.74 mW, the random runs at most 8.40 and 75.46 mW, and every other run less.

Under the power virus the sign-off of run 10 gives a worst drop in the cluster grid of
0.96% on VDD and 0.97% on VSS, inside the grid's share of 1.0%.

.. list-table:: Worst static drop
   :header-rows: 1

   * - where
     - power virus
     - sustained workload
     - run
   * - cluster grid, worst tile pin
     - 0.97% (6.77 mV, VSS, ``g_tile[3]``)
     - 0.85% (5.96 mV, VSS, ``g_tile[3]``)
     - ``cluster_route`` run 10
   * - cluster grid, worst top cell
     - 0.69% (4.80 mV, VDD)
     - 0.60% (4.21 mV, VSS)
     - ``cluster_route`` run 10
   * - tile grid, fed at its pins
     - 0.28% (1.93 mV, VDD)
     - 0.26% (1.83 mV, VDD)
     - ``tile_route`` run H
   * - sum in a tile instance, every cell
     - 1.24% (8.67 mV, VSS, ``g_tile[3]``)
     - 1.10% (7.73 mV, VDD, ``g_tile[1]``)
     - ``make ir-table`` on run H and run 10
   * - sum in a tile instance, clock-tree cells
     - 1.23% (8.62 mV, VDD, ``g_tile[1]``)
     - 1.10% (7.70 mV, VDD, ``g_tile[1]``)
     - ``make ir-table`` on run H and run 10

Every figure is inside its share and its bar.
At 1.25 times the power virus's power the worst sums are 1.55% at every cell and 1.54% at
clock-tree cells, against the specification's 3% and 2%.
Under the power virus the worst VDD drop at a tile pin is 0.96% (6.70 mV, ``g_tile[1]``).
The grid study for 24 pairs (run record ``cluster_route``, section Run 7) had given
6.69 mV on VDD and 6.76 mV on VSS at the worst tile pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - mode
     - period
     - setup uncertainty
     - hold uncertainty
   * - ``clk``
     - south edge centre, M7
     - ``func``
     - 1.0 ns
     - 30 ps
     - 8 ps
   * - ``hclk``
     - northmost west pin, M4
     - ``func``
     - 2.0 ns, asynchronous to ``clk``
     - 60 ps
     - 8 ps
   * - ``clk``
     - as above
     - ``shift``
     - 10 ns
     - 30 ps
     - 8 ps
   * - ``hclk``
     - as above
     - ``shift``
     - 10 ns
     - 60 ps
     - 8 ps

Both modes apply 5% on-chip variation, early and late, on cells and nets.
The clock pins load 23.3 fF (``clk``) and 5.2 fF (``hclk``) at SS in the run 8 timing
views.
``hclk`` clocks only the 101 flops of the west block.

Insertion delay
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival over the level's own registers of that
clock, the tiles' registers left out at the cluster.
Sign-off reports that mean at each corner and how far the registers on port paths stray
from it.
The timing views carry the clock's insertion delay as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, given below for the rising edge.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival
     - port registers off the mean, at most
     - timing view, min and max
     - run
   * - cluster ``clk``
     - SS
     - 502.1 ps
     - 25.8 ps (1,140 registers)
     - 470.2 and 316.6 ps
     - ``cluster_route`` run 8
   * - cluster ``clk``
     - TT
     - 379.8 ps
     - 21.5 ps
     - 354.0 and 247.2 ps
     - ``cluster_route`` run 8
   * - cluster ``clk``
     - FF
     - 309.7 ps
     - 19.1 ps
     - 287.4 and 207.2 ps
     - ``cluster_route`` run 8
   * - cluster ``hclk``
     - SS
     - 75.2 ps
     - 1.8 ps (89 registers)
     - 71.0 and 79.1 ps
     - ``cluster_route`` run 8
   * - cluster ``hclk``
     - TT
     - 56.1 ps
     - 1.9 ps
     - 52.7 and 59.3 ps
     - ``cluster_route`` run 8
   * - cluster ``hclk``
     - FF
     - 45.0 ps
     - 2.1 ps
     - 41.8 and 47.7 ps
     - ``cluster_route`` run 8
   * - tile ``clk``
     - SS
     - 234.5 ps
     - 14.7 ps (281 registers)
     - 195.8 and 237.4 ps
     - ``tile_route`` run H
   * - tile ``clk``
     - TT
     - 174.3 ps
     - 11.7 ps
     - 147.4 and 180.8 ps
     - ``tile_route`` run H
   * - tile ``clk``
     - FF
     - 140.1 ps
     - 10.2 ps
     - 119.5 and 149.0 ps
     - ``tile_route`` run H

In run 8's cluster views the ``max_clock_tree_path`` arc of ``clk`` is shorter than the
``min_clock_tree_path`` arc at every corner and on both edges (316.6 against 470.2 ps
rising and 330.0 against 498.3 ps falling at SS), as it was in run 6.
The ``hclk`` arcs do not show it.
The cause was not examined.
Until it is, the mean arrivals above are the figures to use for ``clk``.

Skew
~~~~

The specification allows 80 ps of skew within a tile and 100 ps across the cluster.
``make flat-timing`` measures both on the final netlists at SS and FF, with each tile
instance on the tile's SPEF, and holds 16 ps of each limit back for the IR drop at the
clock-tree cells, which its libraries leave out (cluster plan, section Skew shares).
Skew at TT was not measured.

.. list-table:: Flat clock arrival and skew in ``cluster_route`` run 10
   :header-rows: 1

   * - registers
     - arrival at SS
     - skew at SS
     - arrival at FF
     - skew at FF
   * - every ``clk`` register (33,406)
     - 476.3 to 554.4 ps
     - 78.0 ps
     - 290.7 to 354.9 ps
     - 64.2 ps
   * - the ``clk`` registers of one tile instance (3,856)
     - 491.3 to 554.4 ps over the eight
     - 31.1 ps
     - 303.6 to 354.9 ps over the eight
     - 24.2 ps
   * - every ``hclk`` register (101)
     - 73.9 to 77.3 ps
     - 3.4 ps
     - 43.2 to 46.8 ps
     - 3.6 ps

Every skew is inside its limit less the 16 ps held back (64 ps in a tile, 84 ps across
the cluster).
Shift mode, in which every register is clocked, gives the same arrivals and skews.
The clock slew at any register pin of the top is at most 44.1 ps at TT (run 8), and of
the tile 20.9 ps (run H).

The same runs of ``make flat-timing`` close timing across the hierarchy in both modes at
SS and FF.
They read the effective constraints that sign-off wrote for each mode and corner, so that
the port budgets count from the same register of the top as in sign-off.
Constants that the top's constraints put on a tile instance's own pins (``scan_en`` in
shift mode) are left out, because read flat they would reach the tile's clock gates, and
OpenSTA passes no clock through a gate whose ``SE`` pin is held at 1.
Instead the ``SE`` pin of every tile register is held at 1, as the tile's own shift
constraints do, so every register is clocked in shift mode.
Setup is checked at SS and hold at FF.

.. list-table:: Flat timing on ``tile_route`` run H and ``cluster_route`` run 10
   :header-rows: 1

   * - mode
     - check
     - slack
     - path
   * - functional
     - setup at SS
     - +12.0 ps
     - inside a tile, ``g_tile[7].u_tile/window.entry[377]_reg`` to
       ``g_tile[7].u_tile/egress.res_data[25]_reg``
   * - functional
     - hold at FF
     - +6.5 ps
     - inside a tile, ``g_tile[1].u_tile/decode.decode_tt[35]_reg`` to
       ``g_tile[1].u_tile/queue.entry[407]_reg/SI``
   * - shift
     - setup at SS
     - +87.1 ps
     - the bound of the request data of the clock crossing (see Scan)
   * - shift
     - hold at FF
     - +6.5 ps
     -

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - at the pin
     - minimum length
     - alone, it
   * - ``rst_n``
     - active low, asynchronous, synchronized by two ``clk`` flops
     - 4 ``clk`` cycles
     - clears every tile, the instruction ingress and its credits, the register slices,
       the counters, the ``ERROR`` bits and the core's copy of the configuration
   * - ``hresetn``
     - active low, synchronous to ``hclk``, used directly
     - 2 ``hclk`` cycles
     - returns ``CTRL`` and ``TILE_ENABLE`` to their reset values, ends any bus transfer
       and sends those values to the core, which then stops issuing; the tiles take the
       reset enables once no bundle is in flight to them

The interface specification defines each reset's full effect (section Resets), the
configuration transfer that follows it (section Configuration transfer) and the answers to
accesses that meet a reset (section Core-domain registers in reset).
Either reset may be applied alone, and the two may overlap.
At power-up ``hresetn`` must be low for its minimum length before ``rst_n`` is released.
After ``rst_n`` the core holds ``instr_ready`` and every ``cap_ready`` low until it has
received its configuration from the AHB-Lite slave, so ``hclk`` must run and ``hresetn``
must be high before the block accepts bundles or capture rows.
After ``rst_n`` alone the slave sends its kept values again and no software action is
needed.
``CTRL.RUN`` resets to 0 with ``hresetn``, so after ``hresetn`` the issue register sends no
bundle until software sets it.

``rst_n`` is bounded by a 1 ns maximum delay from the pin to the first stage of its
synchronizer in functional mode (5 ns in shift mode), with no hold check.
``hresetn`` is timed as an AHB-Lite input.

Port timing
-----------

The budgets outside the block are the specification's.
Every port has a ``BUFx4_ASAP7_75t_L`` driver and a 5 fF load, and every minimum delay is 0.
Every output comes from a register, except ``scan_out[7:0]``, each an AND2 of the last
flop of its chain and ``scan_en``.
Every input reaches a register through a buffer and at most the control logic of its
protocol, and the handshake inputs also reach the enables of their clock gates.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget outside
     - registers inside
   * - ``instr_data``, ``instr_valid`` in
     - ``clk``
     - 350 ps
     - ingress skid and issue registers (``u_ingress.skid_*``, ``u_ingress.issue_*``) and
       the ingress clock-gate enables
   * - ``instr_ready`` out
     - ``clk``
     - 350 ps
     - ``u_ingress.instr_ready_reg``
   * - ``cap_data``, ``cap_valid`` in
     - ``clk``
     - 400 ps
     - the capture slice of tile *k* (``g_port[k].u_capture_slice``) and its clock-gate
       enables
   * - ``cap_ready`` out
     - ``clk``
     - 400 ps
     - ``g_port[k].u_capture_slice.in_ready_reg``
   * - ``res_data``, ``res_valid`` out
     - ``clk``
     - 450 ps
     - ``g_port[k].u_result_slice.out_data`` and ``out_valid`` registers
   * - ``res_ready`` in
     - ``clk``
     - 450 ps
     - the result slice's valid registers and clock-gate enable
   * - AHB-Lite inputs and ``hresetn``
     - ``hclk``
     - 0.9 ns
     - ``u_ahb_slave`` registers
   * - ``hreadyout``, ``hresp``, ``hrdata`` out
     - ``hclk``
     - 0.9 ns
     - ``u_ahb_slave.hreadyout_reg``, ``hresp_reg`` and ``hrdata`` registers
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``clk``, and ``hclk`` for chain 8
     - 4 ns in both modes
     - the first and last flops of each chain, and the AND2 gates ``scan_out_gate_0`` to
       ``scan_out_gate_7`` at ``scan_out[7:0]`` (see Scan)

In shift mode every other port also has 4 ns in and out on its own clock.
``haddr[1:0]``, ``haddr[31:8]``, ``htrans[0]``, ``hburst`` and ``hprot`` are not decoded
and reach no register.
The port slacks at sign-off are listed below, the input hold figure from run 8.

.. list-table::
   :header-rows: 1

   * - check
     - slack
     - path
     - run
   * - input setup at SS
     - +52.3 ps
     - ``instr_valid`` into the ingress clock-gate enable
       ``u_ingress.u_head_gate.icg_sector1/ENA``
     - ``cluster_route`` run 10
   * - input hold at FF
     - +20.6 ps
     - ``cap_data[43]`` into ``g_port[1].u_capture_slice.spare_data[11]_reg``
     - ``cluster_route`` run 8
   * - output setup at SS
     - +250.0 ps
     - ``g_port[2].u_result_slice.out_data[14]_reg`` to ``res_data[78]``
     - ``cluster_route`` run 10
   * - output hold at FF
     - +36.0 ps
     - ``g_port[6].u_result_slice.out_data[10]_reg`` to ``res_data[202]``
     - ``cluster_route`` run 10

Scan
----

Every flop of both levels is a scan flop, and every clock gate's test enable is
``scan_en``.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - contents, scan-in first
     - flops
   * - *k* = 0 to 7
     - ``scan_in[k]``, ``scan_out[k]``
     - ``clk``
     - tile *k*'s chain 0 and chain 1 (1,928 flops each), then the share of the top's
       ``clk`` flops nearest tile *k*
     - 4,176 (4,174 in chain 1)
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - every ``hclk`` flop of the west block
     - 101

The chains hold 33,507 flops, every flop of the block.
``scripts/scan_shift.sh`` shifts through the tile's two chains on its final netlist
(``tile_route`` run H) and through all nine on the cluster's (``cluster_route`` run 10), and
every chain passes.
The scan flops have only an inverting output, so a chain with an odd number of flops
(chain 8) returns its input inverted.

``scan_out`` is a test output.
Outside scan shift each ``scan_out`` is undefined (interface specification, port table),
so a chain may end on a register without a reset.
In run 10 the final ECO's AND2 gates hold ``scan_out[7:0]`` low while ``scan_en`` is
low, and ``scan_out[8]``, not gated, shows ``TILE_ENABLE`` bit 0
(``u_ahb_slave.tile_enable[0]_reg``), which ``hresetn`` sets; the interface does not
promise either value.
In shift mode every ``scan_out[k]`` shifts its chain unchanged.

The four-state reset check (``make reset-xcheck``) counts ``scan_out`` with the data
outputs ``res_data`` and ``hrdata``.
On both final netlists (``tile_route`` run H and ``cluster_route`` run 10) it passes:
every control output (``instr_ready``, ``cap_ready``, ``res_valid``, ``hreadyout``,
``hresp``) is known in every sample after reset; of the data outputs, ``res_data`` is
unknown in 63 of 63 samples, ``hrdata`` is known in 31 of 31 and ``scan_out`` in 94 of
94.

Shift mode runs ``clk`` and ``hclk`` at 10 ns (100 MHz) with the functional
uncertainties.
``scan_en`` is held at 1 by case analysis on every scan flop's ``SE`` pin and on each
tile's ``scan_en`` pin, so every flop shifts and every clock gate is open.
The constant is not set on the port, because OpenSTA would then pass no clock through a
gate whose ``SE`` pin is held at 1 and leave the registers behind it untimed.
The gates' ``SE`` pins are timed from the port.
Every port is timed 4 ns in and out on its own clock, the AHB-Lite ports and chain 8 on
``hclk`` and all others on ``clk``.
The clock-crossing handshake keeps its functional bounds (1 ns on the request and
1.88 ns on its data, without clock latency, no hold).
The data are taken two core periods after the first edge that samples the request, and
their bound leaves 100 ps for ``clk`` skew between the synchronizer's first stage and the
registers that take them (the cluster's skew limit) and 20 ps for ``hclk`` skew between
the request and its data.
In run 10 the 1,880 ps bound of the request data (``u_ahb_slave.req_index[2]_reg`` to
``u_core_port.ack_rdata[4]_reg``) has +87.1 ps of setup slack at SS in both modes, with
every register timed.
Functional mode holds ``scan_en`` at 0 and cuts setup from ``scan_in`` and to
``scan_out``.
The changes of ``scan_en`` are therefore timed only in shift mode, at the clock gates'
``SE`` pins, and the functional timing views carry no arc on it.
Its net is also checked for slew (at most 320 ps) and capacitance.
The false path to ``scan_out`` is kept for ``scan_out[8]`` and for the stages of the flow
ahead of the final ECO, in which no ``scan_out`` pin is gated.

The scan enable reaches every scan flop and clock gate of the top, the ``scan_en`` pins of
the eight tiles and the final ECO's eight AND2 gates at ``scan_out[7:0]``, which take it
from the leaf net of their chain's last flop.
In run 10 these are 2,734 loads (2,659 scan flops, 59 clock gates, eight tile pins and
eight AND2 gates).
The flow builds its distribution as a planned buffer tree at placement, ahead of the
electrical repair (``flow/tre_cluster/place_scan_enable.tcl``).
The loads are split by bisection into leaf groups of at most 16 loads within 25 um of
half-perimeter, each driven by a ``BUFx4f`` at the group's centre, and the upper levels
group the buffers below them the same way (12 within 80 um, 8 within 200 um, then 4) up
to one root buffer on the port's net.
The clock tree's copies of a clock gate take their test enable from the nearest leaf.
In run 10 the tree has 268 ``BUFx4f`` leaves, 32 ``BUFx8``, 4 ``BUFx12f`` and one
``BUFx16f`` root.
The electrical repair added two ``BUFx16f`` in series between the port and the root, and
two more between the root and the ``BUFx12f`` level.

Known limitations and open items
--------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - run
     - status
   * - port budgets in the flow's stages
     - Every flow stage before the final ECO reads the constraints before any wires
       (``read_stage``), so its port budgets count from a mean clock arrival measured
       without wires. That reference was 20.5 ps earlier than sign-off's, and the flow
       read the ``instr_valid`` input path 20.7 ps better than sign-off. The final ECO
       reads the wires first.
     - ``cluster_route`` run 9
     - Open. The flow's own setup figures for the inputs before the final ECO are not to
       be relied on. Changing the earlier stages would rebuild both levels and was not
       done.
   * - ``clk`` insertion delay in the cluster's timing views
     - The ``max_clock_tree_path`` arcs are shorter than the ``min_clock_tree_path``
       arcs at every corner (see Insertion delay).
     - ``cluster_route`` runs 6 and 8
     - Open, cause not examined.
   * - instance count
     - The tile holds 29,090 placed cells against about 26,000, the top 17,244 standard
       cells against about 14,000, and the cluster 249,964 against about 222,000.
       ``WINDOW_DEPTH`` 15 gave 25,698 at placement, and the clock tree and hold repair
       added the rest.
     - ``tile_route`` run H, ``cluster_route`` run 10, ``tile_first_placement``
     - The specification gives these sizes as estimates.
   * - clean rebuild
     - No ``make signoff`` from an empty build folder has been run at the commits of the
       layouts of record. The last one, at commit 1f41740 (run record ``release``), built
       ``tile_route`` run F and ``cluster_route`` run 6.
     - none
     - Open. The exit criteria ask for one clean rebuild that passes, and no release
       has been made.
   * - DRC coverage
     - The deck's 258 rules ran on 189 of the cluster's 944 windows and 36 of the tile's
       98, which sign-off draws. 664,300 cluster markers in 15 rules and 18,661 tile
       markers in 12 rules, which stock blocks break too, are not judged.
     - ``tile_route`` run H, ``cluster_route`` run 10
     - A limit of the sign-off.
   * - LVS
     - The kit has no LVS deck. The GDS's metal and vias were traced to the cells' pins
       without device extraction (0 shorts, 0 opens), and the cluster run traces each
       tile only to its pins.
     - ``tile_route`` run H, ``cluster_route`` run 10
     - A limit of the sign-off.
   * - power
     - Power is given at TT only, from activity of a run without cell delays, so glitch
       power is left out.
     - ``tile_route`` run H, ``cluster_route`` run 10
     - A limit of the sign-off.
