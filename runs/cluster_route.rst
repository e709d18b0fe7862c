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

Not done
--------

The cluster was not rebuilt on run E's tile, whose size differs.
The per-instance IR table was not run.
The slew misses on the copied clock gates' test enables were not repaired.
