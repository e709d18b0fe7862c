Cluster floorplan, global route and early IR
============================================

The cluster floorplan (``flow/tre_cluster/floorplan.tcl`` with ``pdn.tcl`` and
``pins.tcl``) was built around tile abstracts, the top's own cells were placed
and globally routed (``route_early.tcl``), and the power grid was solved under a
uniform power-virus load (``ir_early.tcl``).
The top was synthesized by the flow (``flow/synth.tcl``, ``tre_tile`` as a black
box, four threads) into 10,601 cells, 2,627 of them flops.
Two tile abstracts were used: the planned outline of 117 x 58.5 um with the
RTL's ports (``tile_stub.py``), and ``write_abstract_lef -bloat_occupied_layers``
of the tile's first placement at ``WINDOW_DEPTH`` 15, 123.12 x 61.56 um.
The figures below are estimates on those abstracts, with no clock tree, no
repair buffers and an estimated load.
Runs used three threads for routing and one for IR.

Power-virus load
----------------

A trial synthesis of the tile (27,759 cells, 3,909 flops, LVT) was timed by
OpenSTA at TT, 0.7 V and 1 GHz with every net toggling at 0.5 a cycle and 1 fF of
wire on every net::

    Total                  1.43e-02   1.09e-02   2.56e-05   2.52e-02 100.0%

With the activity propagated from inputs toggling at 0.5 it gave 16.3 mW.
The load takes the higher figure and adds about 3 mW for the clock tree, which the
netlist lacks: 28 mW per tile, 3.7e-3 mW/um2 over the placed outline.
The top's own 14,000 cells are taken at the tile's power per cell, 14 mW, spread
evenly over the spine rows (1.3e-3 mW/um2).
The total is 238 mW, about 340 mA per rail.

Each tile draws its current through equal sinks placed every 1 um along each of
its M6 supply straps, so the drop along the tile pins between M7 straps is
counted in the cluster grid.
The spine rows are filled with decap and filler cells that carry the top's
density.
Each bump is an ideal source at every M9 grid node of its net under a 16 um pad.
M8 and M9 take 0.01 kohm/um, the value that the sign-off IR check takes; the
other layers and vias take the kit's ``setRC.tcl``.
Not modelled: the tile's own grid, hot spots inside the tile (the crossbar), the
clock tree's current, decap, pad and package resistance, and current density.
The drop scales with the load, so the figures hold for another tile power in
proportion.

Grid sizing
-----------

The grid variants ran on the planned outline with the first floorplan (die
505.7 x 138.5 um, tiles 8.28 um apart).
The figure is the worst drop at any tile pin, VDD, with the east tiles worst in
every variant.

.. list-table::
   :header-rows: 1

   * - M7 straps, width at pair pitch
     - M8 and M9 straps, width at pair pitch
     - worst tile pin drop
     - mean tile pin drop
   * - 0.544 um at 6.25 um
     - 2.0 um at 12.5 um
     - 25.6 mV (3.66%)
     - 11.7 mV
   * - 0.544 um at 6.25 um
     - 2.0 um at 6.25 um
     - 9.9 mV (1.41%)
     - 3.5 mV
   * - 0.544 um at 4.17 um
     - 2.0 um at 6.25 um
     - 9.0 mV (1.29%)
     - 3.2 mV
   * - 0.288 um at 3.125 um
     - 2.0 um at 6.25 um
     - 10.1 mV (1.45%)
     - 3.4 mV
   * - 0.544 um at 3.125 um
     - 2.0 um at 6.25 um
     - 8.4 mV (1.20%)
     - 2.9 mV

At a 12.5 um pitch only one strap pair of each layer lies under a pad, and the
spreading next to each bump takes most of the budget.
At 6.25 um three pairs lie under every pad and M8 and M9 are 64% covered, close to
the most that the 1 um spacing of wide straps allows.
With the M8 and M9 resistance cut a hundredfold the worst drop was 1.1 mV (1.4 mV
on VSS), so M8 and M9 carry nearly all of the drop.
Running the straps to the die edge changed nothing (8.37 mV).
The chosen grid is M7 at 0.544 um in pairs 3.125 um apart (every tile M6 strap is
crossed by a strap of its net every 3.125 um), M8 and M9 at 2.0 um with 1.0 um
between the straps of a pair and pairs 6.25 um apart, each pair centred on a bump
row or column, and the tile's stock M5 and M6 straps outside the tiles.

The remaining miss was geometric: the east tiles' far corners lay 30 um (planned
outline) or 55 um (placed outline) east of the last bump column that lands, where
the west tiles have 25 um.
With the placed outline the east column of tiles reached 10.9 mV (1.55%).
The floorplan now widens the west block until the next bump column's pad lands
whenever the east edge lies more than 25 um past the last one; with the placed
outline that is 15.7 um instead of 12 um, and eleven bump columns land.

IR result
---------

Placed outline, die 533.4 x 146.9 um, chosen grid::

    Net              : VSS
    Average IR drop  : 2.28e-03 V
    Worstcase IR drop: 5.32e-03 V
    Percentage drop  : 0.76 %

.. list-table::
   :header-rows: 1

   * - where
     - VDD
     - VSS
   * - worst tile pin (tile 6, south-east)
     - 3.37 mV
     - 5.32 mV (0.76%)
   * - worst tile pin of any tile
     - 4.13 mV (0.59%, tile 5)
     - 5.32 mV (0.76%, tile 6)
   * - worst spine cell
     - 3.38 mV (0.48%)
     - 3.40 mV (0.49%)
   * - worst west block cell
     - 2.68 mV (0.38%)
     - 1.75 mV (0.25%)

The cluster grid meets the 0.9% share at every tile pin and spine cell, with
margin up to about 33 mW per tile, so the split of 0.9% for the cluster grid and
0.7% for every tile cell stands.
It holds only while eleven bump columns land; without the eleventh the east tiles
reached 1.55% and even the locked 1.4% cluster limit was missed.
The sign-off configuration needs these feeds as its power sources, 98 points on the
M9 straps under the bumps (``build/tre_cluster_fp/placed_tile/ir/sources.toml``);
without them the check feeds the grid over all its M9 pins.

Global route
------------

The first global route, with cells allowed in the channels and beside the tiles,
ended with 47,564 overflow after 35 minutes, all of it over the bottom tiles: the
placer put capture and result slices beside the tiles, and their nets ran west to
east over tiles where only M7 is free.
The router also holds back M7 over a block that obstructs M6 when M7 is its top
layer::

    M7         Vertical       365676        246514          32.59%    M2 to M7
    M7         Vertical       655993        461482          29.65%    M2 to M8, M8 at no capacity

.. list-table::
   :header-rows: 1

   * - change
     - overflow
   * - first floorplan
     - 47,564 (full run)
   * - M8 in the router's range at no capacity
     - 7,239 (two iterations)
   * - rows in the spine only (channels and the west column left to routing)
     - 2,292 (two iterations)
   * - a 2.16 um routing channel under the bottom tiles
     - 102 (two iterations)
   * - the same, full run
     - 0

With the placed outline and the chosen grid::

    Total          2880114        424494           14.74%             0 /  0 /  0
    [INFO GRT-0303] Global routing runtime = 00:00:52

The spine, 20.79 um tall, was cut north to south every 10 um and the nets on its
west-to-east layers counted from the route guides.
Away from the top's cells 250 to 320 nets cross it, as planned.
Where the top's cells cluster (x = 150 to 200 um) up to 731 cross, with their
local wiring::

    M2: at most 292 nets cross the spine (at x = 186.0 um) on 577 tracks, 51%
    M4: at most 279 nets cross the spine (at x = 186.0 um) on 433 tracks, 64%
    M6: at most 160 nets cross the spine (at x = 186.0 um) on 324 tracks, 49%

The spine height is kept.
The clock and ``scan_en`` nets were routed unbuffered, and the tree, scan
stitching and repair buffers will add to the busiest cut.

Run times: stub 1 s, synthesis 18 s, placement and global route 110 s, IR 151 s.
The layout picture of the floorplan is ``tre_cluster_floorplan.png``.
The studies are rebuilt by ``make cluster-study``.

Not run
-------

Detailed routing, DRC of the 2 um M8 and M9 straps and their via arrays, and the
sign-off IR check were not run.
The figures rest on the tile's placement abstract and a load estimate; the
per-instance IR table needs the routed tile and the power-virus activity.
