Rebuild from an empty build folder
==================================

This record holds the runs of ``make signoff`` from a clean clone with ``build/`` linked
to an empty folder, the trial for release 1.0.

Rebuild at commit 1f41740
-------------------------

A clean clone of commit 1f41740 (the committed flow of cluster run 6 and of the tile's
run F), ``build/`` linked to an empty folder, and::

    make signoff

at the pinned thread counts (tile 14, cluster 8, the tile's checks beside the cluster's
layout at 6, the cluster's sign-off at 8). Started 23:50:57 UTC, ended 03:43:38 UTC
the next day (13,961 s, about 3 hours 53 minutes). The steps, as the script printed them:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
     - time
   * - tile to GDS (``make finish LEVEL=tre_tile THREADS=14``)
     - pass
     - 2,776 s
   * - tile sign-off (``signoff run signoff/tre_tile.toml -j 6``)
     - pass: SIGNOFF PASS, 28 checks, record compared (24 of 24 items)
     - 640 s
   * - scan shift, tile
     - pass: 2 chains, 3,856 flops
     - 45 s
   * - four-state reset check
     - pass
     - 5 s
   * - tile under the sustained workload
     - pass
     - 326 s
   * - bench runs for the workload comparison
     - pass
     - 71 s
   * - cluster to GDS (``make finish LEVEL=tre_cluster THREADS=8``), beside the five
       steps above
     - pass
     - 6,811 s
   * - cluster sign-off (``signoff run signoff/tre_cluster.toml -j 8``)
     - **FAIL**: electrical (113 slew pins) and record (run 5's record)
     - 1,658 s
   * - flat timing and skew
     - pass
     - 767 s
   * - scan shift, cluster, beside the cluster's sign-off
     - pass: 9 chains, 33,475 flops
     - 1,202 s
   * - layout targets
     - pass
     - 38 s
   * - cluster under the sustained workload
     - pass
     - 363 s
   * - per-instance IR
     - pass
     - 6 s
   * - hand-off views
     - pass
     - 172 s
   * - every long bench run against the power virus
     - pass: the virus draws the most at both levels
     - 1,943 s

The verdict lines::

    SIGNOFF PASS tre_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL tre_cluster (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults
    signoff: 14 passed, 1 failed (13961 s)

The tile is run F again: every recorded figure within 2%, setup +11.2 ps at SS, hold
+6.5 ps at FF, 15.88 mW and 0.29% IR under the power virus. The cluster is run 6
(run record ``cluster_route``, "Run 6: the revised grid, pins and scan-enable tree"):
its layout misses the slew limit at 113 pins, and its figures moved from run 5's record
(setup +23.8 ps against +50.4 ps, wire length 364,080 um against 309,079 um). The
rebuild is therefore not release 1.0: the cluster is not signed off.

After the rebuild, ``signoff run signoff/tre_cluster.toml --record -j 6`` on the same
layout wrote run 6's figures into the record (SIGNOFF FAIL on electrical alone), and
the slew miss went into the pending list; ``signoff run --only electrical`` then read
it as OPEN.

Figures of the rebuild
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - tile (run F)
     - cluster (run 6)
   * - setup at SS, func / shift
     - +11.2 / +5,662.0 ps
     - +23.8 / +94.8 ps
   * - hold at FF, func / shift
     - +6.5 / +6.5 ps
     - +2.7 / +2.7 ps
   * - flat timing (``make flat-timing``)
     - (in the cluster's)
     - setup +4.0 ps at SS in func; hold +6.9 ps at FF; skew 69.0 ps at SS and
       56.0 ps at FF over 33,374 ``clk`` registers, 29.1 and 23.2 ps in each tile,
       4.4 ps on ``hclk``
   * - power, power virus (steady state)
     - 15.88 mW
     - 143.18 mW, 127.07 mW of it in the tiles
   * - power, sustained workload (steady state)
     - 13.96 mW
     - 126.65 mW
   * - IR drop at the level's sign-off, power virus
     - 0.29% (2.01 mV) against 0.6%
     - 0.92% (6.43 mV) against 1.0%
   * - per-instance IR, every cell, power virus (1.25 times)
     - (in the cluster's)
     - worst 8.44 mV, 1.21% (1.51%), ``g_tile[5].u_tile`` on VDD, against 3%; top
       cells 4.50 mV, 0.64% (0.80%)
   * - per-instance IR, clock-tree cells, power virus (1.25 times)
     - (in the cluster's)
     - worst 8.29 mV, 1.18% (1.48%), ``g_tile[5].u_tile`` on VDD, against 2%
   * - worst slew
     - within 320 ps
     - 520.5 ps at ``res_data[213]``, 113 pins over 320 ps at SS
   * - placed standard cells
     - 29,119, 51.69% of the core, no SLVT
     - 16,329 in the top, 191 SLVT (1.17%), 80.38% of the core with the tiles
   * - scan shift
     - 2 chains of 1,928
     - chains 0 to 7 of 4,170 to 4,172, chain 8 of 101; 33,475 flops
   * - DRC and LVS
     - clean
     - clean

Every long bench run against the power virus (``make workload-power``), sign-off power
at TT over each run, the cluster with each tile at its own power:

.. list-table::
   :header-rows: 1

   * - workload
     - window
     - tile
     - cluster
   * - ``test=virus``
     - steady state (sign-off)
     - 15.88 mW
     - 143.18 mW
   * - ``test=virus``
     - whole run
     - 14.38 mW
     - 129.66 mW
   * - ``test=sustained``
     - whole run
     - 12.54 mW
     - 113.85 mW
   * - ``test=random,seed=1``
     - whole run
     - 8.40 mW
     - 75.59 mW
   * - ``test=random,seed=2``
     - whole run
     - 8.02 mW
     - 72.54 mW
   * - ``test=backpressure``
     - whole run
     - 7.08 mW
     - 63.87 mW
   * - ``test=reset_core``
     - whole run
     - 6.92 mW
     - 63.26 mW
   * - ``test=reset_fabric``
     - whole run
     - 5.96 mW
     - 54.14 mW
   * - ``test=basic``
     - whole run
     - 5.93 mW
     - 53.76 mW
   * - ``test=reset_sweep``
     - whole run
     - 5.82 mW
     - 52.85 mW
   * - ``test=ahb``
     - whole run
     - 5.75 mW
     - 52.16 mW

Hand-off list
~~~~~~~~~~~~~

``make handoff`` (172 s) wrote ``build/handoff/tre_tile/`` and
``build/handoff/tre_cluster/``; the cluster's package holds a copy of the tile's. Sizes
in bytes and the first 16 digits of each SHA-256, from the MANIFEST files:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``tre_cluster.gds``
     - 92,225,322
     - 0062460517013656...
   * - ``tre_cluster.lef``
     - 134,269
     - 8ab08cf7206e1934...
   * - ``tre_cluster_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 627,722, 626,865, 625,725
     - 263a696a7428722d..., 960c4334a5daf147..., 497c8dc059e5a409...
   * - ``tre_cluster.v``, ``tre_cluster.pg.v``
     - 2,551,652, 5,875,657
     - 46b6ebfb618e5a35..., ba6a3809c38298c4...
   * - ``tre_cluster.spef``
     - 32,323,146
     - f6f3b1ec70d4b73c...
   * - ``tre_cluster.func.sdc``, ``tre_cluster.shift.sdc``
     - 6,034, 4,363
     - 9a001f4708f2e59d..., 90e38c5996cef9d9...
   * - ``README`` (cluster)
     - 2,391
     - 53524e61178fe4f3...
   * - ``tre_tile.gds``
     - 56,976,418
     - 875fe2629be9828a...
   * - ``tre_tile.lef``
     - 38,659
     - 175a57965186da66...
   * - ``tre_tile_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - 164,373, 163,999, 163,771
     - d71ecfa6b372ed63..., 0ecda8b554081924..., 14faafa9de7940f1...
   * - ``tre_tile.v``, ``tre_tile.pg.v``
     - 4,770,744, 8,145,370
     - 66d2b5543f992bf1..., 6fb7ca45391a3bf9...
   * - ``tre_tile.spef``
     - 74,821,385
     - 5b237b54a820170e...
   * - ``tre_tile.func.sdc``, ``tre_tile.shift.sdc``
     - 2,231, 1,309
     - f0123d78942004c9..., 9d91acf4a6c73f3a...
   * - ``README`` (tile)
     - 1,826
     - 63c12e574e59e32f...

The cluster's views hold run 6's layout, which is not signed off; they serve to try the
chip flow's reading of them, not for tape-out.
