Design review
=============

The plan was reviewed against the requirements by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across boundaries
and corners, the clock and power plans, and the design's own hazards.
Each finding below gives the failing case, its severity, the fix, and the test or
run that covers it.
The second table holds the cases of a second review of the plan.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - With one shared ring a full-rate bundle takes five entries, so a loaded
       word is overwritten four bundles later, and a LUT4 over four consecutive
       loads can never issue at depths 12 to 20.
     - A separate eight-entry capture ring (operand codes 24 to 31), written in
       the load bundle's own execute cycle.
     - bench run ``test=basic`` (LUT4 over four consecutive loads at full rate);
       ``test=sustained``
   * - R2
     - medium
     - The credit loop was longer than a four-entry queue, and a bundle that
       bypassed the empty queue returned no credit, so issue stopped.
     - A four-cycle loop, a six-entry queue, and one credit for every bundle that
       enters D.
     - ``test=sustained`` figures; bench check that credits returned equal
       bundles issued
   * - R3
     - medium
     - A run that loads a word count that is not a multiple of 32 leaves the
       transpose array off its block, and later runs read shifted words.
     - Whole blocks per run; ``last`` off a boundary is program error 3 and drops
       the rest of the block.
     - ``test=errors`` (31- and 33-load runs, then a correct run)
   * - R4
     - medium
     - With egress one short of full and ``res_ready`` low, D issued an emit while
       the emit in X was unwritten, and a word was lost.
     - The egress stall counts the emit in X.
     - ``test=backpressure`` (``res_ready`` low at every fill level)
   * - R5
     - high
     - A synchronizer on ``hresetn`` released the slave two ``hclk`` edges after the
       master, so the first write after reset was lost.
     - ``hresetn`` is synchronous to ``hclk`` and used directly.
     - ``test=reset_fabric`` (access in the first cycle after reset, reset during
       a data phase)
   * - R6
     - high
     - With the AHB-Lite inputs registered before decode, ``hreadyout`` in a data
       phase could not tell an IDLE from a read that needs its data.
     - The address phase is decoded from the pins into the address-phase
       registers, and the outputs come from flops.
     - ``test=ahb``
   * - R7
     - medium
     - A registered ready stayed high in the first cycle of a synchronized reset,
       so a transfer was accepted into logic being cleared.
     - Every ready output is low from the first cycle in reset.
     - ``test=reset_sweep`` (reset in each cycle of a transfer, valid held high)
   * - R8
     - high
     - One bump per 5,000 um2 and rail with stock straps gave about 2.6% at the
       cluster, and every clock-tree cell over 1.6%.
     - Wide M8 and M9 straps under every bump row and column, sized by an early IR
       run; shares set per level.
     - early IR run (``cluster_floorplan``): worst tile pin 0.76%; per-instance
       IR table not written yet
   * - R9
     - high
     - Only M7 is free over the tiles, so every west-to-east net runs in the
       spine, and a 7 um spine overflows.
     - Spine sized from its cut count, about 20 um.
     - global route of the cluster floorplan (``cluster_floorplan``): no
       overflow, busiest spine cut at 64% of the M4 tracks
   * - R10
     - medium
     - A cluster about 117 um tall gets two bump rows, and the north edge of the
       top-row tiles lies 42 um from the nearest feed.
     - Cluster at least 135 um tall; M7 pitch set by the longest run; M7 crosses
       every tile M6 strap within 10 um.
     - early IR run (``cluster_floorplan``): three bump rows and eleven columns
       land; per-instance IR table not written yet
   * - R11
     - medium
     - A top tree that ends at the tile clock pins leaves tile flops 150 ps or
       more behind the spine registers.
     - Tile tree to 60 ps; the top tree delays its leaves by the tile insertion
       delay from the tile's timing view.
     - flat skew and flat timing, both modes and corners
   * - R12
     - medium
     - Raising the window depth on a floorplan sized for 23,000 instances puts the
       tile at 59% and moves the cluster outline after placement.
     - Floorplan sized for 26,000 instances, outline derived again once the depth
       is set.
     - floorplan target check at placement (``tile_first_placement``: 51.9% at
       floorplan, 2:1)

Watch items: the decode-stage issue decision with the queue bypass (about 830 ps
estimated, growing with the depth) and the execute loop (650 to 700 ps) are read
in the first placed timing report of the tile.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - high
     - A fabric reset that takes effect on the edge at which the core samples a
       configuration value could leave the core with a mixture of bits, and a core
       reset alone returned the core copy to its default while AHB-Lite still read
       the programmed value.
     - The handshake's data registers have no reset; the configuration is sent
       again after either reset; after a core reset ``instr_ready`` and
       ``cap_ready`` stay low until it arrives.
     - ``test=reset_sweep``, ``test=reset_core``, ``test=reset_fabric``
   * - S2
     - medium
     - The block-boundary rule for ``last`` was ambiguous when the ``last`` bundle
       also loads: a check on arrival flags a correct 32-load run and passes a
       33-load run.
     - The boundary is checked on the read index after the ``last`` bundle's own
       load, and any drop starts from that index.
     - ``test=errors`` (32-load run with load in ``last``, 33-load run)
   * - S3
     - medium
     - Tile clock-tree cells share rails with the densest logic, so a 0.2% share
       inside the tile cannot hold while the tile passes its 1.0% bar.
     - Every tile cell, clock-tree cells included, gets the tile share, and the
       split is rebalanced to 0.9% for the cluster grid and 0.7% for the tile.
     - early IR run (``cluster_floorplan``): cluster grid 0.76% against 0.9%;
       per-instance IR table not written yet
   * - S4
     - high
     - With one transpose array and an issue rule on registered state, the load of
       a block's first word waited a cycle for the last row, so each block took 33
       cycles.
     - A row may overwrite a word in the cycle in which it is loaded, and D counts
       the row being written in the current cycle as present.
     - ``test=sustained`` figures of exactly 4, 1 and 1

Revisions after the first signed-off layouts
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R13
     - high
     - The split of R8 left the tile's clock-tree cells a 0.2% share that no
       sign-off bar held, although they stand in the rows of the window and
       crossbar and see nearly the tile's whole drop. A tile at its 1.0% bar under a
       tile pin at 1.4% gives its clock cells 2.4%, against 1.6%.
     - The clock-tree bar applies to every cell. The cluster grid takes 1.0% and the
       tile 0.6% at power-virus power, and both are sign-off bars of the levels.
     - sign-off IR of both levels; the per-instance IR table, which adds the top's
       own cells and clock-tree cells (document "Per-instance static IR drop")
   * - R14
     - high
     - The power virus drew less than the sustained workload (tile 11.6 against
       12.5 mW, cluster 104.5 against 112.8 mW), because each slot kept one parity
       table, so the truth-table broadcast to every LUT bit of eight tiles never
       toggled. The block's IR was signed off under a lighter load than its own
       throughput test.
     - Each slot alternates between the parity table and its inverse at every
       bundle, and reads two of the newest loads twice each, so the parity of its
       operands is zero and every LUT output bit toggles at every bundle. Power is
       counted over the virus's steady state.
     - sign-off power of both levels; ``make ir-table`` fails when the virus draws
       less than the sustained workload; ``make workload-power`` compares every long
       bench run with the virus
