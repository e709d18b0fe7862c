Cluster plan
============

The Antiparos-TRE trace reconstruction cluster rebuilds every combinational net
of an emulated design from its captured flop and input states, so that users see
full waveforms.
One cluster contains eight identical gate-evaluation tiles (``tre_tile``) under a
top (``tre_cluster``).
Each tile corner-turns 32-bit capture rows into net words and evaluates four LUT4
gates per cycle, each bitwise over a 32-bit word that holds one net's values over
32 captured cycles.
All tiles run one broadcast gate program, each on its own capture window.
The process is ASAP7, the core clock runs at 1.0 GHz at the SS corner (0.63 V,
100 C), and the design contains no macros.
The ports, registers and behaviour are specified in the interface specification.

Levels and sizes
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed
     - planned size
   * - tile
     - ``tre_tile``
     - eight copies of one hardened partition
     - about 26,000 placed instances
   * - cluster
     - ``tre_cluster``
     - top
     - about 14,000 placed instances of its own

The whole cluster is about 222,000 placed instances.
``WINDOW_DEPTH`` is the sizing parameter of the tile (12 to 24, planned 16).
It sets the result-ring depth and the width of the operand crossbar, which are
most of the tile's logic.
It is chosen after the first synthesis and placement to bring the tile nearest
26,000 placed instances, and neither logic padding nor a cut in function is used
to move a count.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - placed instances
     - cell area
     - outline at 52%
     - setup WNS at SS, placed
   * - 16
     - 26,677
     - 4,002 um2
     - 124.74 x 62.37 um
     - +20 ps
   * - 15
     - 25,698
     - 3,899 um2
     - 123.12 x 61.56 um
     - +66 ps

Both rows come from the tile flow through placement (run record
``tile_first_placement``).
Depth 15 comes nearest 26,000 and is the chosen depth.

The routed layouts hold more cells than the estimates.
``scripts/cell_origins.py`` sorts each final layout's cells (tile ``tile_route`` run F,
top ``cluster_route`` run 6, as rebuilt from an empty build folder in run record
``release``) by the step that made them
(taps, end caps, fill and decap are left out, as in the placed count).

.. list-table::
   :header-rows: 1

   * - origin
     - tile, ``tile_route`` run F
     - top, ``cluster_route`` run 6
   * - synthesized logic
     - 19,011
     - 7,383
   * - scan flops
     - 3,856
     - 2,627
   * - clock gates
     - 36
     - 60
   * - clock-tree buffers
     - 885
     - 729
   * - port buffers
     - 244
     - 805
   * - setup and slew repair
     - 2,481
     - 1,481
   * - planned signal trunks and scan-enable tree
     - 0
     - 428
   * - hold buffers
     - 2,606
     - 2,816
   * - placed cells
     - 29,119
     - 16,329

The estimates counted the synthesized logic, the flops and a share for the clock tree.
The hold buffers were not in them.
In the tile, 1,781 of the 2,200 hold-buffer chains end on a scan input, where one flop
follows the next with no logic between and the clock tree's skew at FF with 8 ps of
uncertainty leaves a hold miss, and 197 start at an input port.
In the top, 1,568 of the 2,302 chains end on a scan input, and 272 start at a port of
the cluster or at an output pin of a tile.
The corrected sizes are therefore about 29,000 cells for a tile, about 16,300 for the
top and about 249,000 for the cluster, with neither logic padded nor function cut.

Tile
----

Pipeline
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - port register
     - registers ``instr_data`` and ``instr_valid``
   * - queue
     - six bundles, bypassed when empty; slot fields, ring offsets, the lowest
       emitting slot and program errors 0 to 2 are worked out on the way into D
   * - decode (D)
     - ring allocation, issue decision from registered state, program errors,
       ``instr_credit``
   * - execute (X)
     - window read, operand crossbar, LUT units and write-back in one cycle
   * - egress
     - output register and a three-entry FIFO on ``res_*``

Every tile port is registered inside the tile, so no timing path crosses a tile
boundary without a flop at each end.

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - cells, estimate at depth 16
   * - transpose array, 32 x 32
     - 1,024
     - 4,500
   * - result ring
     - 512
     - 2,300
   * - capture ring
     - 256
     - 1,100
   * - operand crossbar, 16 reads of 24 entries
     -
     - 9,000
   * - four LUT units
     -
     - 1,600
   * - instruction queue and decode
     - 1,520
     - 3,600
   * - sequencer, capture port, egress
     - 400
     - 1,500

The estimate totals 23,600 cells, about 27,000 once placed with taps, buffers and
the clock tree.

Cycle budget
~~~~~~~~~~~~

The period is 1,000 ps.
Setup uncertainty takes 30 ps and the 5% late derate about 45 ps of a full path,
and a scan flop's clock-to-output and setup take about 90 ps, which leaves about
835 ps of logic and wire between flops.
The execute loop (window read through a 24-entry one-hot AND-OR, a 16:1 LUT
multiplexer, the write-back multiplexer) was estimated at 650 to 700 ps.
The decode-stage issue decision with the queue bypass was estimated at about
830 ps, the tightest path, so everything that the decision needs is decoded
ahead of D and the decision uses only registered state.
The operand codes are decoded to one-hot between D and X, where they do not
depend on state.

Cluster top
-----------

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - instruction ingress
     - two-entry skid buffer at the ``instr_*`` pins whose head is the issue
       register at the spine centre
   * - issue control
     - eight credit counters, reset to the queue depth of 6; a bundle goes to all
       tiles together when every counter is nonzero
   * - capture and result slices
     - one two-entry slice for each tile and direction
   * - status
     - four 32-bit counters and four sticky error bits for each tile
   * - AHB-Lite slave
     - ``hclk`` registers and the ``hclk`` side of the clock-crossing handshake
   * - core port
     - the ``clk`` side of the handshake and the core's copy of the configuration
   * - synchronizers
     - two flops for ``rst_n``, the handshake's request and acknowledge, and the
       core-ready flag

Credit loop and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A credit spent when the issue register sends a bundle in cycle *t* comes back in
four cycles.
The tile's port register holds the bundle in *t* + 1, the bundle enters D at the
end of *t* + 1, ``instr_credit`` is high in *t* + 2, and the counter shows the
credit in *t* + 3.
Four credits therefore sustain one bundle per cycle.
The queue holds six bundles, so one more register stage can be added on the
spine in each direction without losing rate.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - uncertainty (setup, hold)
     - use
   * - ``clk``
     - ``func``
     - 1.0 ns
     - 30 ps, 8 ps
     - core, every tile and the top's data path
   * - ``hclk``
     - ``func``
     - 2.0 ns
     - 60 ps, 8 ps
     - AHB-Lite slave only, asynchronous to ``clk``
   * - ``clk``, ``hclk``
     - ``shift``
     - 10 ns
     - as in ``func``
     - scan shift

Both modes apply 5% on-chip variation, early and late, on cells and nets.
The core clock enters at the south edge centre.
The top tree runs along the spine to each tile's clock pin on the tile's spine edge
(105.6 um from the tile's west edge in the tile's own frame), and to the top's
registers in the spine.
Each tile's tree is built on the tree builder's default skew target.
The top tree delays its own leaves by the tile insertion delay that the tile's
timing view gives, so that paths between the spine and the tiles see little skew.
``hclk`` clocks only the west block.
Clock gates are ``ICGx1`` cells behind the ``tre_clock_gate`` wrapper, with the
test enable driven by ``scan_en``.

Skew shares
~~~~~~~~~~~

The skew limits are 80 ps inside a tile and 100 ps across the cluster.
``make flat-timing`` measures them on the final netlists of both levels, each tile
instance on the tile's SPEF, with the plain SS and FF libraries: the spread of the
registers' clock arrivals (the mean of early and late) within each tile instance and
over the whole cluster.
The libraries give one supply voltage for each corner, so this figure leaves out the
IR drop.
The IR drop's share is bounded instead.
``make ir-table`` holds every clock-tree cell to a drop of 2% of the supply at 1.25
times power-virus power.
At SS a clock buffer or gate of the kit (``BUFx4``, ``BUFx6f``, ``BUFx12`` and
``ICGx1``, LVT, simulated in ngspice with the kit's models and extracted netlists) is
at most 1.44% slower for each 1% of supply drop, its driving stage on the same rail.
A register's arrival therefore grows by at most 2.9% of its insertion delay, and the
spread by no more than that, since no arrival shrinks.
At the cluster's latest arrival of about 550 ps at SS this is 16 ps, so the measured
skews must stay below 64 ps inside a tile and 84 ps across the cluster.

Port budgets
------------

The cluster's port delays are the specification's, counted from the mean clock
arrival over the level's own registers of that clock (the tiles' excluded), and
the port registers must lie within 50 ps of that mean.

.. list-table::
   :header-rows: 1

   * - interface
     - clock
     - budget outside the cluster
   * - instruction stream
     - ``clk``
     - 350 ps in and out
   * - capture rows
     - ``clk``
     - 400 ps in and out
   * - result words
     - ``clk``
     - 450 ps in and out
   * - AHB-Lite
     - ``hclk``
     - 0.9 ns in and out
   * - scan
     - both
     - 4 ns in ``shift``, and in ``func`` for the scan ports

Inputs are driven by ``BUFx4_ASAP7_75t_L`` and outputs carry 5 fF.

The tile's budgets are the project's own.
Every path into a tile starts at a spine register (the issue register, a capture
slice, the core configuration) and every path out of it ends at one, across at
most about 250 um of spine and channel.
The spine's wire and buffers are given half the period on the way in, so a tile
input arrives 500 ps after the clock, and 400 ps on the way out, so a tile output
is needed 400 ps before the next edge.
The tile keeps 500 ps behind each input flop's setup and 600 ps after each output
flop's clock, which a registered port meets with margin.

Floorplan
---------

Tile
~~~~

The tile is a 2:1 rectangle with its long edge horizontal, at 52% utilization,
which is set low because the crossbar is bound by wiring.
Its outline follows from the synthesized cell area with scan flops and the growth
that the flow adds after synthesis (the clock tree, hold buffers and repair, 16%
with the repair margins at global route): the core area is that area divided by 0.52, its width is
the square root of twice that area and its height half the width.
At ``WINDOW_DEPTH`` 15 this gives 132.84 by 66.42 um, and the routed tile ends at
51.69% (run record ``tile_route``, run F).
All pins sit on the south edge, which faces the spine, on M5 and M3.
From west to east they run as capture, instruction, clock and reset, result, then
configuration, status and scan.
The transpose array is placed behind the capture pins, the window, crossbar and
LUT units in the centre above the queue and decode registers, and egress behind
the result pins.
Tiles route signals on M1 to M6.

Cluster
~~~~~~~

Two rows of four tiles sit around a spine that runs west to east.
Top-row tiles are placed R0 with their pins facing down, and bottom-row tiles MX
with their pins facing up, so that both rows show the spine the same pin order.
Tile *k* sits in column *k*/2 from the west, in the bottom row for even *k*.
The channels between tiles are 8.42 um wide, within the 12 um limit, enough for the
M7 power straps and the repeaters of the north-south nets that cross them.

Over the tiles M1 to M6 are blocked and M7 runs north to south, so every
west-to-east net of the top runs in the spine.
A cut through the spine carries about 250 nets: the 160 instruction bits, the jogs
between the south segments and the tile pins, and the scan, status and credit
wires.
The spine's horizontal tracks are on M4 (48 nm pitch) and M6 (64 nm pitch), about
36 tracks per um of height.
A 20 um spine gives about 730 tracks, so the 250 nets take about a third and leave
the rest for the top's local wiring.
The spine is 77 rows, 20.79 um, tall.
Standard-cell rows exist only in the spine and the west block, because a cell
placed in a channel or beside a tile pulls its nets west to east over the tiles,
where only M7 is free.
A 2.16 um routing strip runs along the south edge under the bottom-row tiles, so
that each south pin can step to a free M7 column.
The west block holds the AHB-Lite slave, the synchronizers and the scan ports at
the west end of the spine.

.. list-table::
   :header-rows: 1

   * - dimension
     - value
     - derived from
   * - tile
     - 132.84 x 66.42 um (123.12 x 61.56 um in the first cluster layout)
     - the routed tile at ``WINDOW_DEPTH`` 15
   * - spine
     - 20.79 um
     - 250 crossing nets on a third of the M4 and M6 tracks
   * - channels
     - 8.42 um
     - M7 straps and repeaters, within 12 um
   * - west block
     - 26.08 um wide (15.7 um in the first cluster layout)
     - at least 12 um, widened until the next bump column lands, so twelve land
       (see power)
   * - cluster
     - 583.254 x 156.6 um (533.36 x 146.88 um in the first cluster layout)
     - 2 x 66.42 + 20.79 + 2.16 + 0.81 of row margins; at least 135 um, so three
       bump rows land

The east edge must lie within 25 um of the last bump column that lands, as the
west edge does, so the west block absorbs the difference whenever the tile
outline moves.

The south edge holds the instruction, capture and result pins on M7 in the
trace-store partition's bank order (see the interface specification), and their
nets cross the bottom-row tiles on M7 to the spine.
Where the M7 gaps are too few, the global router takes a south net along the strip and
up a channel or the column west of the tiles instead.
Such a detour is kept off M2 and M3, whose resistance per micron is about twice that of
M4 and M5, and every south output is driven by a ``BUFx16f`` port buffer, so that a
detoured output still meets the 320 ps slew limit.
The top routes on M1 to M7, and M8 and M9 carry power only.

Power
-----

Supply enters at bumps on a 50 um array, alternating VDD and VSS.
Bump (*i*, *j*) sits at (25 + 50 *i*, 25 + 50 *j*) um from the die origin and is
VDD where *i* + *j* is even.
A VDD and a VSS strap run on M8 under every bump row and on M9 under every bump
column, with more straps between them.

.. list-table::
   :header-rows: 1

   * - layer
     - strap width
     - gap in a VDD and VSS pair
     - pair pitch
   * - M5 in the spine
     - 0.12 um
     - 0.072 um
     - 2.7 um
   * - M6 in the spine
     - 0.288 um
     - 0.096 um
     - 5.4 um
   * - M7
     - 0.544 um, the layer's widest
     - 0.192 um
     - 2.083 um (24 pairs between bump columns), so each tile M6 strap meets its
       net every 2.083 um
   * - M8, M9
     - 2.0 um, the layers' widest
     - 1.0 um
     - 6.25 um, a pair centred on each bump row and column, three pairs under
       every 16 um pad (two under the VSS pads of the east column)

M8 and M9 carry most of the cluster's drop, so their pitch was set first: at 12.5 um
the worst tile pin of the early IR run dropped 25.6 mV, at 6.25 um 9.9 mV (run record
``cluster_floorplan``).
At 2.0 um and 1.0 um apart they cover 64% of their layers, close to the most that
the wide-metal spacing allows.
M7 straps reach down to the tile supply pins, which are the tile's M6 straps, and
to the spine's own grid; each crossing with a tile pin is a via array, and the
number of crossings sets the drop between the tile pins and M8.
The gaps between the M7 pairs carry the south nets over the bottom tiles, so the pair
count is the fewest that keeps the tile pins within the grid's share: 24 pairs, at
6.69 mV on VDD and 6.76 mV on VSS against 7.0 mV in the grid study of run record
``cluster_route``, where 20 pairs dropped 7.47 mV.
The spine's M5 pairs stand at half the tile's pitch, because the spine's large
repeaters stand in runs along a row and draw their current along the 18 nm rails.
Each tile has M1 and M2 rails and M5 and M6 straps.

The static IR limit is 3% of 0.70 V at 1.25 times power-virus power, and 2% at
clock-tree cells.
Static drop scales with current, so at the power-virus power itself the limits are
2.4% and 1.6%.
A tile's clock buffers and gates stand in the same rows as its densest logic and
share its rails, so they see nearly the same drop inside the tile.
Every cell is therefore held to the clock-tree limit, and the 1.6% is shared out
between the two levels.

.. list-table::
   :header-rows: 1

   * - level
     - every cell, clock-tree cells included, at power-virus power
   * - cluster grid, bumps to tile pins and top cells
     - 1.0%
   * - tile, fed at its pins
     - 0.6%
   * - sum in each tile instance
     - 1.6%

Each level's share is its sign-off bar in the specification's limits, so sign-off
holds both bars, and the sum also meets the 3% bar of every other cell at 1.25
times the power.
The per-instance IR table (document "Per-instance static IR drop", made by ``make ir-table``) adds
each tile instance's pin drop to the tile's own drop, for the power-virus and the
sustained workloads, lists the top's own cells and clock-tree cells, and gives
every sum at the power-virus power and at 1.25 times it.
The early IR run of the cluster grid sized the straps.
At an estimated 28 mW for each tile and 14 mW for the top, spread evenly, the worst
tile pin dropped 5.32 mV (0.76%) and the worst spine cell 3.40 mV (0.49%) (run record
``cluster_floorplan``).
The grid needs every bump column that the outline allows to land (twelve on the final
outline); with one column fewer, the east tiles reached 1.55% in that run.
The estimate was low where the load is uneven, and the final netlist's power virus
sets the M7 pitch and the spine's M5 pitch (run record ``cluster_route``, grid study).

Scan
----

Every flop is scanned, and every clock gate's test enable is ``scan_en``.
A tile has two chains.
Cluster chain *k* (0 to 7) runs from ``scan_in[k]`` through tile *k*'s chain 0,
its chain 1 and a share of the top's ``clk`` flops to ``scan_out[k]``.
Chain 8 holds every ``hclk`` flop.
No chain mixes clocks, and no chain ends on the first stage of a synchronizer.
The pins ``scan_out[7:0]`` are driven through an AND2 with ``scan_en``, added by the
flow's final ECO stage, so that they are low in functional mode, as the RTL ties them.
Chain 8 ends on ``TILE_ENABLE`` bit 0, which ``hresetn`` sets, and its pin is not gated.
The interface promises neither value: outside scan shift each ``scan_out`` is undefined
(interface specification, port table), so no chain needs to end on a register with a
reset.

RTL freeze
----------

The RTL is frozen at commit ``f6d33c9`` (``WINDOW_DEPTH`` 15).
A later RTL change needs a reason from a report, a review or a failing test, and
CI holds the testbench to 90% of lines and branches from here on.
