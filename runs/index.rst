Runs
====

Each row is one run of the flow on a committed state of the design.
Slacks are at SS for setup and at FF for hold, with 5% OCV and the
specification's uncertainty, and ideal clocks before the clock tree.
Overflow is global-route overflow, and DRC counts the router's markers.
Rows that reached sign-off give the figures of its recorded run.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - area
     - record
   * - depth 16
     - tile
     - placement
     - +20 ps
     - 0
     - +1.7 ps
     - not run
     - not run
     - 4,002 um2 of cells, 26,677 instances
     - ``tile_first_placement``
   * - depth 15
     - tile
     - placement
     - +69 ps
     - 0
     - +1.8 ps
     - not run
     - not run
     - 3,899 um2 of cells, 25,698 instances
     - ``tile_first_placement``
   * - floorplan study
     - cluster
     - global route of the top with tile abstracts
     - not timed
     - not timed
     - not timed
     - 0
     - not run
     - 533.36 x 146.88 um, 10,601 cells of the top synthesized
     - ``cluster_floorplan``
   * - A, first placement
     - tile
     - detailed route, stopped after its first pass
     - +21 ps at global route
     - 0
     - +10.0 ps
     - 0
     - 23,189 after the first pass
     - 29,299 instances after global route
     - ``tile_route``
   * - B, more M2 kept back
     - tile
     - detailed route, stopped after its first pass
     - -101 ps at global route
     - not kept
     - +10.0 ps
     - 0
     - 16,639 after the first pass
     - not kept
     - ``tile_route``
   * - C, spread placement
     - tile
     - global route
     - -242 ps
     - -25.3 ns
     - +10.0 ps
     - 0
     - not run
     - not kept
     - ``tile_route``
   * - D, lower margins
     - tile
     - detailed route
     - +25.9 ps at global route
     - 0
     - +10.0 ps
     - 0
     - 10,071 after two passes, capped
     - 29,3xx instances after global route
     - ``tile_route``
   * - cluster on provisional tile views
     - cluster
     - detailed route, first pass
     - +6.5 ps at global route
     - 0
     - -1.1 ps
     - 0
     - 5,951 after the first pass
     - 15,222 instances of the top after the tree
     - not written
   * - D, finished as routed
     - tile
     - GDS and sign-off, OPEN
     - -60.3 ps
     - -471.1 ps
     - +5.6 ps
     - 0
     - 10,071
     - 4,283 um2 of cells, 58.9% of the core
     - ``tile_route``
   * - E, core for 52%, routability-driven placement
     - tile
     - GDS and sign-off, OPEN
     - -26.8 ps
     - -153.6 ps
     - +5.1 ps
     - 0
     - 0
     - 4,339 um2 of cells, 52.48% of the core
     - ``tile_route``
   * - cluster on the run D tile
     - cluster
     - GDS and sign-off
     - -1.5 ps
     - -1.5 ps
     - +0.2 ps
     - 0
     - 0
     - 14,324 cells of the top, 80.7% of the core with the tiles
     - ``cluster_route``
   * - cluster run 2, on the run E tile
     - cluster
     - GDS and sign-off, OPEN
     - -29.4 ps
     - -1.56 ns
     - +0.3 ps
     - 0
     - 0
     - 14,553 cells of the top, 79.1% of the core with the tiles
     - ``cluster_route``
   * - F, repair margins at global route
     - tile
     - GDS and sign-off, PASS
     - +11.2 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 4,381.9 um2 of cells at sign-off, 51.69% of the core
     - ``tile_route``
   * - cluster run 3, on the run F tile
     - cluster
     - GDS and sign-off, OPEN
     - +1.8 ps
     - 0
     - -5.5 ps
     - 0
     - 0
     - 14,434 cells of the top, 80.17% of the core with the tiles
     - ``cluster_route``
   * - cluster run 4, trunks, SLVT and margins at global route
     - cluster
     - GDS, sign-off slack and electrical only, OPEN
     - +52.0 ps
     - 0
     - -8.5 ps
     - 0
     - 0
     - 166 SLVT cells (1.03% of the top), 80.34% of the core at global route
     - ``cluster_route``
   * - cluster run 4 with the route ECO
     - cluster
     - GDS, sign-off slack and electrical only, OPEN
     - +53.5 ps
     - 0
     - +1.6 ps
     - 0
     - 0
     - 6 cells resized, 8 buffers and 6 hold buffers added
     - ``cluster_route``
   * - cluster run 5, no global-route capacity kept back on M7
     - cluster
     - GDS, whole sign-off without ``--record``: 27 checks pass (drc, lvs, IR among them), slack FAIL on run 3's pending row, electrical OPEN (1 slew pin, 329.1 ps)
     - +48.5 ps
     - 0
     - +4.8 ps
     - 0
     - 0 (router), drc 3 of 3
     - 141 SLVT cells (0.87% of the top), 80.35% of the core at global route
     - ``cluster_route``
   * - cluster run 5 with the route ECO
     - cluster
     - GDS, recorded sign-off: SIGNOFF PASS, 29 checks; flat timing passes in both modes
     - +50.4 ps
     - 0
     - +11.3 ps
     - 0
     - 0
     - 4 buffers and 22 hold buffers added; 16,270 standard cells in the top, 141 SLVT (0.87%)
     - ``cluster_route``, the cluster's recorded run
   * - tile run F, rebuilt from an empty build folder
     - tile
     - GDS and sign-off in ``make signoff``, PASS, record compared
     - +11.2 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 29,119 cells, 51.69% of the core
     - ``release``
   * - cluster run 6: M7 at 28 pairs, spine M5 at 2.7 um, planned scan enable
     - cluster
     - GDS and sign-off in ``make signoff``, FAIL: electrical (113 slew pins, worst 520.5 ps) and record; 28 checks pass, IR 0.92%
     - +23.8 ps
     - 0
     - +2.7 ps
     - 0
     - 0
     - 16,329 cells in the top, 191 SLVT (1.17%), 80.38% of the core with the tiles
     - ``cluster_route``, ``release``
   * - trial: run 6 with M7 at 24 pairs
     - cluster
     - global route
     - +2.1 ps
     - 0
     - +1.1 ps
     - 0
     - not run
     - 341 of 707 south nets through the channels (run 6: 569)
     - ``cluster_route``
   * - trial: run 6 with the spine's M5 at 5.4 um
     - cluster
     - global route
     - -11.8 ps
     - -11.8 ps
     - +12.5 ps
     - 0
     - not run
     - 572 of 707 south nets through the channels
     - ``cluster_route``
   * - trial: run 6 with M7 at 20 pairs
     - cluster
     - global route
     - +48.0 ps
     - 0
     - +0.5 ps
     - 0
     - not run
     - 118 of 707 south nets through the channels
     - ``cluster_route``
   * - trial: run 6 with M7 at 16 pairs (run 5's pitch)
     - cluster
     - global route
     - +25.8 ps
     - 0
     - -6.0 ps
     - 0
     - not run
     - 119 of 707 south nets through the channels
     - ``cluster_route``
   * - trial: run 6 with the bottom channels' M2 to M6 held back
     - cluster
     - global route, GRT-0116
     - not timed
     - not timed
     - not timed
     - 5,959 (546 on M7)
     - not run
     - run 6's clock-tree database
     - ``cluster_route``
   * - tile run G
     - tile
     - sign-off (electrical: ``scan_en`` port without a buffer)
     - +11.2 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 4,381.9 um2 of cells
     - ``tile_route``
   * - trial: run 7's flow to global route, on a tile of run F's flow (M7 at 24 pairs, no M2 or M3 for the detours)
     - cluster
     - global route
     - +9.1 ps
     - 0
     - -15.2 ps
     - 0
     - not run
     - 307 of 708 south nets round the tiles; 14 south outputs over 320 ps at SS on
       global-route wires, none with ``BUFx16f`` drivers
     - ``cluster_route``
   * - tile run H
     - tile
     - sign-off (SIGNOFF PASS)
     - +12.0 ps
     - 0
     - +6.5 ps
     - 0
     - 0
     - 4,376.8 um2 of cells, 29,090 placed cells
     - ``tile_route``
   * - cluster run 8
     - cluster
     - sign-off (electrical: ``res_data[97]`` slew 323.7 ps)
     - +0.05 ps
     - 0
     - +13.3 ps
     - 0
     - 0
     - 17,236 cells in the top
     - ``cluster_route``
   * - cluster run 9
     - cluster
     - sign-off (slack: setup -0.1 ps at SS on ``instr_valid``; exceptions: the false
       path to ``scan_out`` matches no path)
     - -0.1 ps
     - -0.1 ps
     - +13.2 ps
     - 0
     - 0
     - 17,245 cells in the top
     - ``cluster_route``
   * - cluster run 10
     - cluster
     - sign-off (SIGNOFF PASS)
     - +29.6 ps
     - 0
     - +13.2 ps
     - 0
     - 0
     - 17,244 cells in the top
     - ``cluster_route``
