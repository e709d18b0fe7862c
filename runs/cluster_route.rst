Cluster, clock tree to sign-off
===============================

The cluster was built on the views of the run D tile of ``tile_route`` (capped
route, finished as routed), with ``make finish LEVEL=tre_cluster THREADS=8`` at
commits 33514bd to 6212107.
The tile's abstract from its final layout equals the one from its routed database,
so the cluster's floorplan, grid and pins are those of the earlier trial.

Clock tree
----------

With a hold margin of 30 ps the tree stage stopped in its hold repair::

    [INFO RSZ-0046] Found 3537 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2750 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Most endpoints were scan inputs of the top's own flops.
With the margin back at 10 ps the stage inserted 1,171 hold buffers and ended at
setup +20.2 ps at SS and hold +8.8 ps at FF, with the registers of the top and of
the tiles (from the tile view's tree arcs) within 43.0 ps at SS and 38.6 ps at FF.
Global route had no overflow (M4 27%, M2 26%), setup +13.4 ps and hold +5.2 ps.

Detailed route
--------------

The router reached no markers after eleven passes in 103 minutes at eight threads:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4 to 9
     - 10
   * - markers
     - 6,116
     - 884
     - 422
     - 14
     - 13 to 5
     - 0
   * - minutes
     - 43
     - 39
     - 11
     - 5
     - 3
     - 1

Finish
------

The GDS merge first stopped at a duplicate ``MACRO tre_tile``: KLayout reads every
LEF in the DEF's folder, which held a stale tile abstract of the floorplan study.
The DEF is now streamed from a folder of its own.
The first sign-off run could not read the netlist: 35 clock buffers of the trunk and
gate trees carried the names of the nets they drive, which Verilog forbids, and the
same 35 nets had no parasitics.
Finish now renames such instances (``FLW-0080``, 35 renamed).

Sign-off
--------

``signoff run signoff/tre_cluster.toml --record`` on this layout ended with the
figures below; structure and crossings then passed in ``--only structure,crossings``
once the unread AHB inputs and the configuration handshake's crossings were
listed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -1.5 ps / +189.0 ps / +266.2 ps
   * - setup slack, shift, SS
     - +166.1 ps
   * - hold slack, both modes, SS / TT / FF
     - +21.2 ps / +9.5 ps / +0.2 ps
   * - register skew of the top, latency
     - 40.2 ps, 436 ps
   * - static IR drop, fed at the bumps
     - 0.80% (5.59 mV)
   * - power, power-virus workload
     - 102.7 mW, 91.8 mW of it in the tiles
   * - router markers
     - 0
   * - GDS rule markers judged
     - 629 in nine rules on M4 to V5
   * - shorts traced in the GDS
     - one, VDD to VSS, inside the run D tile
   * - pins over the 320 ps slew limit at SS
     - 32, test enables of the copied ingress clock gates

The scan shift simulation of the final netlists (``scripts/scan_shift.sh --level
tre_cluster``, 25 minutes) passes all nine chains: 4,172 flops in chains 0 and 2
to 7, 4,170 in chain 1, and 101 in chain 8.
The layout targets check passes (no SLVT cell, channels 8.21 um).

``scripts/flat_timing.tcl`` on the sign-off runs' netlists and SPEF of the cluster
and the run D tile (``FLAT_NETLISTS`` and ``FLAT_BLOCK_SPEF`` naming the run D
folder) gave setup -60.3 ps at SS in func, the run D tile's own miss inside
g_tile[3], hold +2.8 ps at FF in both modes, setup +166.1 ps at SS in shift, and
clock skew of 62.3 ps at SS and 52.9 ps at FF over 33,374 registers (30.9 ps in
each tile).

Not done in that run
--------------------

The cluster was not rebuilt on run E's tile, whose size differs.
The per-instance IR table was not run.
The slew misses on the copied clock gates' test enables were not repaired.

Run 2: the cluster on the run E tile
====================================

``make finish LEVEL=tre_cluster THREADS=8`` with the run E tile's views (commits
ddea9da to the commit that records this run). The bump sources in
``signoff/tre_cluster.toml`` were generated again by ``flow/tre_cluster/ir_early.tcl``
for the new die, 583.36 x 154.98 um; its early estimate put the worst tile pin at
0.71% (VDD, tile 7) on a uniform 28 mW a tile.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (the flow's own timing, estimated wires)
   * - clock tree
     - 1,118 hold buffers; setup +11.0 ps at SS, hold +9.8 ps at FF; registers of
       the top and the tiles within 50.6 ps at SS and 38.6 ps at FF. The new repair
       of the scan enable with its case analysis lifted found 5 slew misses and put
       14 buffers on 5 nets.
   * - global route
     - no overflow; setup +18.6 ps, hold +1.2 ps
   * - detailed route
     - 5,489, 843, 507, 10, 5, 5, 3, 3, 3, 3, 0 markers after passes 0 to 10, in
       90 minutes at eight threads

First sign-off run, not recorded
--------------------------------

A plain ``signoff run signoff/tre_cluster.toml -j 8`` on this layout found:

- lvs ``gds/cells``: the four mirrored tiles (g_tile[0], [2], [4], [6]) lay one
  tile height low in the GDS. The stream log said ``Macro not found in LEF file:
  tre_tile - creating dummy macro``: ``flow/gds.sh`` linked the DEF into its stream
  folder, and KLayout counted the tile LEF's relative path from the link's target.
  The DEF is now copied, and the stream fails on a dummy macro. Streamed again, the
  tiles stand at their places.
- slack: setup -29.4 ps at SS in func (94 of 6,891 endpoints, the core reset
  synchronizer's fan-out to status counters) and -22.1 ps at SS in shift (AHB request
  index to core-port answer data, under its 2 ns max delay).
- electrical: 24 pins over the 320 ps slew limit at SS in the status block (worst
  470 ps at ``u_status._06903_/B``); the copied gates' test enables are no longer
  among them.
- macros now passes; drc was stopped unfinished, since its GDS was wrong.

The flow's finish report read setup +125.9 ps and hold -26.1 ps; the flow's STA on
the same database with the finish stage's SPEF read back gives -29.4 ps, as
sign-off does, so the finish report's figures are not used.

Route ECO on the cluster (stopped)
----------------------------------

``make eco LEVEL=tre_cluster ECO_REPAIR=1`` on the extracted routed database
repaired 65 slew and 1 capacitance misses (24 cells resized, 41 buffers), took
setup from -29.4 ps to +7.8 ps against its 5 ps margin on 72 endpoints, and put in
77 hold buffers: 144 cells changed, 299 nets and 1,966 nets of neighbouring cells to
route again. Its detailed route's first pass took 47 minutes and left 5,197 markers,
near the route stage's own 5,489, so it was stopped for time, and the layout of
record is the routed one without the ECO.


Recorded sign-off run
---------------------

``signoff run signoff/tre_cluster.toml --record -j 8`` on the routed layout without
the ECO, streamed again with the copied DEF: SIGNOFF OPEN, 25 checks pass; open are
drc, slack, electrical and levels.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -29.4 ps (94 endpoints) / +131.5 ps / +218.5 ps
   * - setup slack, shift, SS
     - -22.1 ps (1 endpoint)
   * - hold slack, SS / TT / FF
     - +18.6 ps / +8.8 ps / +0.3 ps
   * - register skew of the top
     - 56.6 ps
   * - GDS rule markers judged
     - 6, M4.S.2 at the west edge (x 0.50 um, y 73.70 to 74.26 um)
   * - lvs
     - passes; the tiles stand at their places
   * - pins over the 320 ps slew limit at SS
     - 24, in the status block (worst 470 ps)
   * - power and IR drop, power-virus workload
     - 11.0 mW and 0.37%, of the top's cells alone: the tiles were given 0 mW,
       and ``levels`` says that no run of the tile's own has judged its GDS, which
       this session's finish rerun of the tile had streamed again

The project's own checks on this run:

- ``make flat-timing``: func setup -29.4 ps at SS (the top's reset fan-out), hold
  +5.2 ps at FF; shift setup -22.1 ps at SS; clock skew 72.1 ps at SS and 57.8 ps
  at FF over 33,374 registers, 31.6 ps in each tile, 3.8 ps for hclk.
- ``scripts/scan_shift.sh --level tre_cluster`` on both final netlists: nine chains
  pass (4,172 flops in chains 0 and 2 to 7, 4,170 in chain 1, 101 in chain 8;
  33,475 in all; 27 minutes).
- ``make ir-sustained`` then ``make ir-table``: the tile's sustained run gives
  12.4 mW and 0.24%, the cluster's 111.4 mW with each tile at 12.4 mW; the table
  passes, with at most 1.08% (VSS, g_tile[7]) under the sustained workload. Its
  power-virus rows (at most 0.25%) lack the tiles' power, as above.

Not done
--------

The route ECO did not reach its end. The tile's sign-off run was not repeated on
its current GDS, so the cluster's power-virus power and IR and its levels check
wait on it.
