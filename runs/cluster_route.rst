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

Run 3: the cluster on the run F tile
====================================

The build folder was lost with its machine, and both levels were built again from the
committed files. The cluster was built on the run F tile's views with ``make finish
LEVEL=tre_cluster THREADS=8``, with the global-route repair margins that run F
introduced (25% slew and capacitance, 40 ps setup). The tile's outline grew to
132.84 x 66.42 um, so the die became 583.254 x 156.6 um with 8.42 um channels. The
bump sources that ``flow/tre_cluster/ir_early.tcl`` generated for it equal the
committed ones, since no bump moved.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures (the flow's own timing, estimated wires)
   * - clock tree
     - 1,169 hold buffers; setup +20.2 ps at SS, hold +10.0 ps at FF
   * - global route
     - no overflow (M4 26.6%, M2 22.4%); the repair mended 90 slew misses against the
       tightened limit (95 buffers), worked 300 setup endpoints and put in 118 hold
       buffers; setup +29.6 ps (a tile's status output to a status counter, where the
       repair has no move left), hold +9.2 ps; 80.17% of the core
   * - detailed route
     - 6,236, 882, 515, 29, 18, 18, 12, 12, 12, 12, 0 markers after passes 0 to 10, in
       37 minutes at eight threads

The four M4.S.2 markers at the west edge
----------------------------------------

A sign-off ``--only drc`` run on this layout found eight edges of M4.S.2 in four
places::

    fail rule/M4.S.2: 8 of 'Min. horizontal spacing between M4 : 40nm' at (0.50, 70.47)
    in tre_cluster, (0.52, 70.47) in tre_cluster, (0.50, 79.11) in tre_cluster and 5 more

Each lies between the tip of a west pin (``hresp``, ``hwdata[12]``, ``hwdata[13]``,
``hwdata[28]``, 0.5 um long on M4) and an M4 pad of the via stack that joins the west
block's first VSS strap on M5 (x 0.51 to 0.63 um) to a VSS rail, 18 nm further on the
same track. The pin placement keeps clear of the straps but not of their via pads, and
the router's rules do not hold the 40 nm tip spacing. The finish stage now ends such a
pin 40 nm before the pad (``flow/tre_cluster/finish_post.tcl``, four pins at 0.478 um).
Each of the four nets leaves its pin at x 0.045 um, so its wires are unchanged.

Recorded sign-off run
---------------------

``signoff run signoff/tre_cluster.toml --record -j 6`` on run 3 as routed, with the
shortened pins: SIGNOFF OPEN, 27 checks pass; open are slack and electrical. drc,
lvs and levels pass, so the tile's GDS in the cluster is the one that its own PASS run
judged.

.. list-table::
   :header-rows: 1

   * - figure
     - run 2
     - run 3
   * - setup, func, SS / TT / FF
     - -29.4 / +131.5 / +218.5 ps
     - +1.8 / +163.5 / +248.2 ps
   * - setup, shift, SS
     - -22.1 ps
     - +154.3 ps
   * - hold, SS / TT / FF
     - +18.6 / +8.8 / +0.3 ps
     - +14.8 / +3.0 / -5.5 ps
   * - pins over the 320 ps slew limit at SS
     - 24 (worst 470 ps)
     - 4 (worst 333.8 ps)
   * - GDS rule markers judged
     - 6
     - 0
   * - power, power-virus workload
     - 11.0 mW (tiles at 0 mW)
     - 104.1 mW, 93.1 mW of it in the tiles
   * - static IR drop at the bumps
     - 0.37% (tiles at 0 mW)
     - 0.77% (5.42 mV)
   * - register skew of the top
     - 56.6 ps
     - 62.1 ps
   * - cells of the top
     - 14,553
     - 14,434

The setup margin at global route took the reset fan-out and the AHB request-data
crossing from -29.4 and -22.1 ps to +1.8 ps (the reset synchronizer to status
counter 1022) and +154.3 ps.
The hold miss is at FF on 14 capture-data inputs to port 2's capture-slice registers::

    fail hold/func/FF: -0.005476 ns (at least 0), cap_data[68] to
    g_port[2].u_capture_slice.spare_data[4]_reg/D; 14 of 6901 endpoints miss

The input delay counts from the mean arrival of the port registers, and these
registers are clocked 44 ps after the reference register at FF, so the path needs
more delay than the flow's hold margin gave it on estimated wires (+9.2 ps at global
route). The four slew misses are a status-block input (333.8 ps) and the result port
``res_data[114]`` (321.9 ps).

The project's own checks on run 3:

- ``scripts/scan_shift.sh --level tre_cluster`` on both final netlists: nine chains
  pass (4,172 flops in chains 0 and 2 to 7, 4,170 in chain 1, 101 in chain 8; 33,475
  in all; 21 minutes).
- ``make layout-targets``: passes (no SLVT cell, channels 8.42 um).
- ``make ir-sustained`` then ``make ir-table``: the tile's sustained run gives 12.5 mW
  and 0.27%, the cluster's 112.4 mW and 0.83%. The table passes, at most 1.04% (VSS,
  g_tile[3]) under the power-virus workload and 1.10% under the sustained one, against
  2.4%, with the tiles' power now counted.

Route ECO on run 3
------------------

``make finish LEVEL=tre_cluster ECO_REPAIR=1`` on run 3 (in a folder of its own)
repaired on the extracted layout: 42 slew misses against the 25% margin (7 buffers, 2
cells resized) and 82 hold endpoints (76 buffers), 85 cells changed. Its detailed
route, with the nets of cells within 0.5 um routed again, reached 3,407 and 514
markers after passes 0 and 1 and stopped in pass 2::

    [ERROR DRT-1231] Pin g_port\[1\].u_capture_slice.out_data\[24\]_reg/SE does not have access point

The retry that should route that pin's net again did not find the pin name in the
stage's log, which the router had not yet written out; the ECO now reads it from the
router's messages. A second run stopped at the same pin. The ECO now routes every
signal net again from its guide.

The third run, with every signal net routed again (15,010 nets beside the 169 of the
changed cells), reached no markers after eleven passes (6,191, 945, 505, 27, 21, 21,
12, 12, 12, 12, 0) in 39 minutes at eight threads. ``signoff run
signoff/tre_cluster.toml --only slack,electrical`` on its finished layout::

    OPEN  slack
      fail setup/func/SS: -0.017598 ns (at least 0), u_reset_sync.reset_n_reg/QN to
      u_status.counter[1022]_reg/D; 14 of 6888 endpoints miss
      fail hold/func/FF: -0.003319 ns (at least 0), cap_data[67] to
      g_port[2].u_capture_slice.spare_data[3]_reg/D; 7 of 6901 endpoints miss

The slew misses were gone, but the new route took 19 ps from the reset fan-out's setup,
and hold at the capture-data inputs stayed short although the ECO had repaired it with
a 10 ps margin in its own timing. So the ECO's layout was not taken, and run 3 stands
as routed.

The flow's timing of the routed run 3 (``read_spef`` of the finish stage's parasitics,
all corners in one session) reads that hold path at -1.0 ps at FF, where sign-off reads
-5.5 ps. With sign-off's own FF parasitics read instead, the flow's session still reads
-1.0 ps, so the gap is not in the extraction. The capture register's clock arrives
4.7 ps later at sign-off (315.8 against 311.1 ps), the difference growing a picosecond
or two at each stage of the tree, and the input delay's reference register differs
(``u_status.counter[259]_reg`` in the flow, ``g_port[5].u_result_slice.spare_data[4]_reg``
at sign-off) at nearly the same arrival. Sign-off times one corner a session, the flow
all three in one. The cause was not traced further. Hold at FF in the flow is thus a
few picoseconds optimistic at these registers, and a hold margin that covers the gap,
or the flow's hold timed with the FF corner alone, is the next change; neither was run.

Trial: a 20 ps hold margin at global route
------------------------------------------

A trial build of the cluster with one change to the committed flow, a hold margin of
20 ps instead of 10 ps in the global-route repair (``repair_timing -hold`` in
``flow/grt.tcl``, the cluster only), ran to GDS in a folder of its own at eight
threads. The change is not committed, because run 3 is the layout of record.
Global route inserted 546 hold buffers on 1,908 endpoints and ended at setup
+37.3 ps and hold +8.7 ps in the flow's timing (the capture-data inputs of port 0
short of the margin), 80.30% of the core. Detailed route reached no markers after
twelve passes. ``signoff run --only slack,electrical`` on its finished layout::

    fail slew/func/SS: 2 pins over; worst u_status._07752_/B1 0.3348 ns (at most 0.32),
    res_data[114] 0.3234 ns (at most 0.32)
    fail setup/func/SS: -0.007169 ns (at least 0), u_reset_sync.reset_n_reg/QN to
    u_status.counter[1022]_reg/D; 1 of 6888 endpoints miss
    figures: period_ns=1 setup_slack_ns=-0.007169 hold_slack_ns=0.000394

Hold is met at every corner (+0.4 ps at FF), so the margin covers the gap. The reset
fan-out to status counter 1022 moves between +1.8 and -17.6 ps from one route to the
next, and the same two slew pins (a status-block input and the result port
``res_data[114]``) stay over the limit in every route. Both need a change of their own
(the reset fan-out's buffering and these two drivers) before the margin is committed.
The trial was not signed off as a whole.

Run 4: trunks for the spread nets, SLVT and margins at global route
===================================================================

Run 3 and its trial r4 left the reset fan-out to the status counters, whose setup slack
moved from route to route, and a few pins just over the slew limit.
The reset synchronizer's output (``u_reset_sync.reset_n_reg``) clears the 1,024
status-counter flops, which lie along the whole spine beside their tiles. The electrical
repair at placement had made that clear a chain of nine buffers with up to 65 loads on
each. Global-route parasitics of r4, timed against sign-off's SPEF of the same netlist,
put 24 ps of the loss on the data path and 10 ps on the clock, the rest on the route.
The two slew pins of r4 had 27% and 35% more wire capacitance at sign-off than in the
global-route estimate (``res_data[114]`` took 120 um for 72), while over all nets above
5 fF the estimate was 8% high at the median.

Trials
------

Each trial was built from the run 3 placement in a folder of its own, with the slew
margin at global route raised to 35%, and stopped or judged by ``signoff run --only
slack,electrical``.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - T1
     - the reset register clocked 57.6 ps early (six delay buffers on a tap of its own),
       setup margin 60 ps, hold margin 20 ps
     - global route put in 1,839 hold buffers (546 in r4), three of them (75 ps at SS)
       between the register and its whole fan-out, and read the reset path at +32.5 ps
       and hold at -2.4 ps. Stopped in detailed route, and the early clock dropped
   * - T2
     - as T1, setup margin 80 ps, hold margin 25 ps
     - the repair stopped at +47.4 ps on ``u_status.counter[799]_reg``, a tile event
       through the counter's carry chain of eight OR5 gates, as at 60 ps. Stopped
   * - T4
     - no early clock; SLVT allowed from global route on; setup margin 60 ps, hold
       margin 20 ps
     - global route +59.1 ps, hold +9.2 ps, 155 SLVT cells; no router markers.
       Sign-off: setup -33.0 ps (reset to ``u_status.counter[1022]_reg``, 92
       endpoints), hold +0.1 ps, 3 slew pins (worst ``cap_ready[2]`` 327.5 ps)
   * - T5
     - T4 with a 25 ps hold margin
     - global route +14.9 ps, since hold buffers on ``instr_valid`` slowed its path to
       the ingress clock gate. Stopped
   * - T3
     - T1 with SLVT and a 25 ps hold margin
     - stopped in global route once T1 showed the early clock's hold buffers
   * - V1
     - T4 with ``global_route -resistance_aware``
     - global route +49.9 ps, hold +5.1 ps (1,870 hold buffers); no router markers.
       Sign-off: setup -59.5 ps (reset to ``u_status.counter[927]_reg``, 127
       endpoints), hold +1.7 ps, 3 slew pins (worst ``res_data[114]`` 326.5 ps).
       Dropped
   * - V2
     - V1 with a 25 ps hold margin
     - global route +38.5 ps, hold +6.6 ps (2,927 hold buffers). Stopped in detailed
       route once V1 had failed
   * - V5
     - run 4 (below) with a 25 ps hold margin, at six threads
     - global route -15.8 ps, hold buffers again on ``instr_valid`` before the ingress
       clock gates. Stopped

SLVT took the tile-event paths from +10.1 ps (r4) to +45.8 ps at sign-off (T4), but
not the reset path, whose delay is in its wires. On T4 the chain's nets of 57 to 65
loads came out up to 48 ps slower per stage at sign-off than at global route
(``load_slew5722`` 94.8 against 142.6 ps), and the whole path 90 ps slower.

Trunks for the spread nets
--------------------------

The placement stage now gives every signal net of more than 32 loads spread over more
than half the die a binary trunk of ``BUFx24`` buffers along the spine, with a leaf for
each eighth of the die (``flow/tre_cluster/place_trunk.tcl``), before the electrical
repair buffers each leaf. A net that drives another such net through one gate keeps its
loads, because two trunks in series cost more than the chain they replace (the first
version put the reset itself and the counters' clear in series, 889.6 ps to a counter at
placement). Nine nets get a trunk: the counters' clear and its inverse
(``u_status._02125_``, 991 loads, and ``u_status._03825_``, 33), the status read
selects, ``req_index[4]`` and the ingress skid flag (``u_ingress._0164_``).
At placement the reset's worst path to a status counter fell from 857.3 ps (T4) to
725.7 ps, the AHB read-back paths gained 79 ps and the ingress paths 97 ps.

The trunks first stood on the spine's centre line, where the clock trunk and taps stand
at the same points. The legalizer pushed the clock buffers aside, and global route then
read port 6's capture-slice registers 104 ps after the port budget (hold -70.3 ps before
repair, -27.9 ps after it) and setup -24.9 ps; that run (V3) was stopped. Each trunk now
keeps to a line of its own, 1 um further from the centre per pair of trunks.

Run 4
-----

Run 4 is ``make finish LEVEL=tre_cluster THREADS=8`` with the trunks, SLVT from global
route on, and margins of 60 ps setup, 20 ps hold and 35% slew and capacitance at global
route.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (the flow's own timing, estimated wires)
   * - placement
     - nine trunks (``FLW-0094``); setup +3.0 ps on a tile event to
       ``u_status.counter[799]_reg`` with ideal clocks
   * - clock tree
     - 1,168 hold buffers; setup +19.7 ps at SS, hold +9.9 ps at FF
   * - global route
     - no overflow (M4 27.6%, M2 23.5%); the setup repair worked 152 endpoints and
       ended at +61.1 ps, then 1,850 hold buffers; after the incremental
       route setup +56.6 ps (``instr_valid`` to the ingress clock gates) and hold
       -0.2 ps (``cap_data[95]``); 166 SLVT cells (1.03%), 80.34% of the core
   * - detailed route
     - 6,149, 847, 557, 29, 18, 18, 1, 1, 1, 1, 0 markers after passes 0 to 10, in
       42 minutes at eight threads

``signoff run signoff/tre_cluster.toml --only slack,electrical -j 8`` on the finished
layout::

    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 18 pins over; worst res_data[73] 0.3851 ns (at most 0.32),
      res_data[14] 0.3764 ns (at most 0.32)
    OPEN  slack        28 of 30 items passed
      fail hold/func/FF: -0.00852 ns (at least 0), cap_data[95] to
      g_port[2].u_capture_slice.spare_data[31]_reg/D; 3 of 6901 endpoints miss
    figures: period_ns=1 setup_slack_ns=0.052014 hold_slack_ns=-0.00852

.. list-table::
   :header-rows: 1

   * - figure
     - run 3
     - T4
     - run 4
   * - setup, func, SS / TT / FF
     - +1.8 / +163.5 / +248.2 ps
     - -33.0 ps at SS
     - +52.0 / +208.2 / +276.3 ps
   * - setup, shift, SS
     - +154.3 ps
     - not read
     - +74.8 ps
   * - hold, SS / TT / FF
     - +14.8 / +3.0 / -5.5 ps
     - +0.1 ps at FF
     - +11.7 / +0.9 / -8.5 ps
   * - pins over the 320 ps slew limit at SS
     - 4 (worst 333.8 ps)
     - 3 (worst 327.5 ps)
     - 18 (worst 385.1 ps)

The trunks closed setup: the worst path is now a tile event into a status counter, and
the reset fan-out is off the list. Two misses remain.

The slew misses are all result-data outputs. Each port's output buffer (``BUFx2``) is
placed beside its result-slice register in the spine, and drives the port on the die's
edge 70 um away (``res_data[73]``: 266 ps at the buffer, 385.1 ps at the port, 31.7 fF).
Global route read these below its 208 ps repair threshold.

The hold misses are the capture-data inputs of port 2 again, 8.5 ps short at FF in
sign-off against -0.2 ps in the flow's own timing after global route.

The layout targets pass on run 4 (``scripts/layout_targets.tcl`` on its final database):
166 of 16,129 standard cells of the top are SLVT (1.03%), and the channels are 8.42 um.
Route ECO on run 4
------------------

``make finish LEVEL=tre_cluster THREADS=8 ECO_REPAIR=1`` on run 4 read its own
extraction, found 98 slew misses and 7 hold endpoints, and mended them with 6 resized
cells, 8 buffers and 6 hold buffers. It then routed every signal net again: no markers
after eleven passes, 41 minutes at eight threads. ``signoff run --only
slack,electrical`` on the finished layout::

    OPEN  electrical   11 of 13 items passed
      fail slew/func/SS: 12 pins over; worst res_data[14] 0.3816 ns (at most 0.32),
      res_data[72] 0.3696 ns (at most 0.32)
    FAIL  slack        30 of 31 items passed
      fail pending/*: nothing fails under the pending row tre_cluster:slack: remove the row
    figures: period_ns=1 setup_slack_ns=0.053499 hold_slack_ns=0.001602

Setup and hold are met in every mode and corner (+53.5 ps at SS, +1.6 ps at FF); the
slack check fails only because the pending row of run 3 still stands. Twelve of the
result-data outputs stay over the slew limit, although the ECO's own timing had mended
every slew miss that it saw.
The trunk buffers share their names with their output nets, which the finish stage
renames (``FLW-0080``) as it does the clock's; the ECO's extraction ahead of finish
could not map their pins (``STA-1652``), so it timed those nets without parasitics.

Neither run 4 nor its ECO was recorded. Run 3 stays the cluster's recorded run, and the
pending rows still describe it. Flat timing, scan shift, IR, drc and lvs were not run
on run 4 or on its ECO.

Run 5: M7 free for the south nets, and the ECO's names
======================================================

Diagnosis
---------

Run 4's slew misses came from the route, not the drivers. ``res_data[14]`` (381.6 ps
after the ECO) runs from its buffer at (57.3, 69.4) um in the spine to its port at
x = 57.3 um on the south edge, yet its routed wire went 15.6 um west on M6, 15.5 um on
M4 along the south channel to x = 26.1 um, up the west side of tile 0 on M3 for 68 um,
and back east on M2 in the spine: 136.5 um, 72.4 um of it on M3, 27.2 fF of wire, and
100.7 ps from the buffer's output (270.6 ps) to the port (381.6 ps). ``res_data[100]``,
70 um long on M7, had 8.2 fF and 109.8 ps at its port. The global route's guides
already held these detours; they were not the detailed router's.

Over the bottom tiles M7 is the only layer that a south port's net can take north, and
the global router kept 25% of it back, on top of the 29% that the supply straps take.
A script (global route again on run 4's database, counting the south nets over the
tiles that have more than 10 um of M3 or M5 guides below the spine) gave:

.. list-table::
   :header-rows: 1

   * - global route on run 4's database
     - south nets over the tiles that detour (of 635)
     - their M3 and M5 below the spine
   * - as run 4 (0.25 on M2 to M7)
     - 225
     - 16,385 um
   * - M7 at 0
     - 93
     - 6,749 um

Placing the south pins 0.6 um from the straps in place of 0.3 um gained nothing. A
first count over all 706 south nets, the ones beside the tiles included, gave 271 as
run 4, 258 with the pins at 0.6 um, 139 with M7 at 0 and 153 with both. Most of
the nets that still detour with M7 at 0 are capture-data and instruction inputs whose
buffers stand a few micrometres along the spine, where the channel route is no longer
than the straight one.

Changes
-------

- ``flow/tre_cluster/route.tcl``: the global router keeps no M7 capacity back (0.25 on
  M2 to M6 as before). The placement reads the same adjustments, so the cluster ran again
  from placement.
- ``flow/tre_cluster/place_trunk.tcl``: each trunk buffer takes the name of its net with
  ``_cell``.
- ``flow/lib/names.tcl``: the route ECO's extraction and the ECO itself rename every
  instance that shares a net's name, as finish does. On run 4's ECO and on the first try
  of the ECO on run 5 the extracted parasitics of the 35 clock trunk, tile, sector,
  gate and register buffers' nets could not be mapped (``STA-1652``, over 1,000
  warnings), so the ECO timed the clock without its wires and found 2 hold endpoints;
  with the names apart it reads every net and found 33.

Run 5
-----

``make finish LEVEL=tre_cluster THREADS=8`` at commit 0f6748a, from placement.

.. list-table::
   :header-rows: 1

   * - stage
     - figures (the flow's own timing, estimated wires)
   * - placement
     - nine trunks (``FLW-0094``); setup +3.0 ps at SS with ideal clocks
   * - clock tree
     - 1,170 hold buffers; setup +19.8 ps at SS, hold +10.0 ps at FF
   * - global route
     - no overflow (M4 26.3%, M2 23.3%, M7 9.2%); 162 buffers for slew, 1,550 hold
       buffers; setup +60.1 ps (``u_ahb_slave.req_index[2]_reg`` to
       ``u_core_port.ack_rdata[7]_reg``), hold +3.1 ps (``cap_data[195]``); 141 SLVT
       cells (0.87%), 80.35% of the core; 65 of the 635 south nets over the tiles
       detour (the guides of the stage's own database)
   * - detailed route
     - 6,214, 917, 473, 33, 14, 14, 1, 1, 1, 1, 0 markers after passes 0 to 10, in
       38.5 minutes at eight threads

``signoff run signoff/tre_cluster.toml --only slack,electrical -j 6`` on the finished
layout::

    FAIL  slack        30 of 31 items passed, 39 s
          fail pending/*: nothing fails under the pending row tre_cluster:slack: remove the row
    OPEN  electrical   11 of 13 items passed, 39 s
          fail slew/func/SS: 1 pins over; worst u_status._06927_/C 0.3291 ns (at most 0.32)
          fail slew/shift/SS: 1 pins over; worst u_status._06927_/C 0.3291 ns (at most 0.32)
    figures: period_ns=1 setup_slack_ns=0.048508 hold_slack_ns=0.004753

Every setup and hold item passes: setup +48.5 ps at SS (the reset to
``u_status.error[25]_reg``), hold +4.8 ps at FF (``cap_data[139]``). No result output
is over the slew limit. The one slew pin is a status read-back net
(``u_status._03006_``) that an ``OA21x2`` drives 141 um along the spine, 40.3 fF of wire.
A whole ``signoff run`` on run 5 without ``--record`` passed 27 checks, drc (3 of 3)
and lvs (7 of 7) among them; it failed slack on the pending row, left electrical open
on that pin, and failed record because the figures differ from run 3's.

Route ECO on run 5
------------------

``make finish LEVEL=tre_cluster THREADS=8 ECO_REPAIR=1`` on run 5's routed database
(``ECO_REPAIR`` is now 1 by default for the cluster). The ECO's extraction mapped every
net (no ``STA-1652``; 35 instances renamed, ``FLW-0080``). On those parasitics it found
9 slew misses and mended them with 4 buffers, no setup miss, and 33 hold endpoints under
its 10 ps margin (worst +1.4 ps at ``g_port[4].u_capture_slice.spare_data[11]_reg``),
mended with 22 hold buffers. It then routed every signal net again: 6,104, 888, 486, 27,
13, 13, 1, 1, 1, 1, 0 markers after passes 0 to 10, 40 minutes at eight threads, 42
minutes for the stage. ``signoff run signoff/tre_cluster.toml --only slack,electrical
-j 8`` on the finished layout, with the pending rows of run 3 still standing::

    FAIL  electrical   13 of 14 items passed, 34 s
          fail pending/*: nothing fails under the pending row tre_cluster:electrical: remove the row
    FAIL  slack        30 of 31 items passed, 34 s
          fail pending/*: nothing fails under the pending row tre_cluster:slack: remove the row
    figures: period_ns=1 setup_slack_ns=0.050397 hold_slack_ns=0.011262

Every slack and electrical item passes in both modes at all three corners: setup
+50.4 ps at SS, hold +11.3 ps, and no pin over the slew or capacitance limits. Both
checks fail only on the pending rows, which describe run 3.

Run 5 with its route ECO, recorded
----------------------------------

``signoff run signoff/tre_cluster.toml --record -j 6`` on the layout above (the tile of
``tile_route`` run F), with the pending rows ``tre_cluster:slack`` and
``tre_cluster:electrical`` of run 3 removed. The tool's lines, notes left out::

    PASS  electrical   13 of 13 items passed, 85 s
    PASS  slack        30 of 30 items passed, 86 s
    PASS  clocks       16 of 16 items passed, 458 s
    PASS  lvs          7 of 7 items passed, 488 s
    PASS  ir           2 of 2 items passed, 521 s
    PASS  mutants      2 of 2 items passed, 1251 s
    PASS  drc          3 of 3 items passed, 2067 s
    N/A   record       21 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=104.45 period_ns=1 setup_slack_ns=0.050397 hold_slack_ns=0.011262 ...
    SIGNOFF PASS tre_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Worst slack of each mode and corner in that run (the ``slack`` items):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - SS
     - +50.4 ps (``u_reset_sync.reset_n_reg`` to ``u_status.error[25]_reg``)
     - +27.9 ps (``cap_data[182]``)
   * - func
     - TT
     - +193.4 ps
     - +19.2 ps
   * - func
     - FF
     - +264.8 ps
     - +11.3 ps (``cap_data[182]`` to ``g_port[5].u_capture_slice.spare_data[22]_reg``)
   * - shift
     - SS
     - +91.8 ps (``u_ahb_slave.req_index[2]_reg`` to ``u_core_port.ack_rdata[5]_reg``)
     - +27.9 ps
   * - shift
     - TT
     - +473.8 ps
     - +19.2 ps
   * - shift
     - FF
     - +622.0 ps
     - +11.3 ps

Other items of the run: drc ran 258 rules with no judged marker on 189 of the die's 944
windows, which the tool draws (``--seed`` draws others; 451,754 markers in 15 rules that
stock blocks break too are not judged); lvs found 0 shorts and 0 of
16,967 nets open, 0 of 844 ports without a label; IR drop 0.77% on VDD and VSS (5.42 mV
at ``g_tile[3].u_tile``, limit 1.4%); power 104.5 mW under the power-virus workload at
TT; worst slew 315.4 ps at SS (``u_ingress.u_skid_gate.icg_sector0/SE``, limit 320 ps);
port skew at most 21.4 ps on ``clk`` and 1.7 ps on ``hclk``; clock slew at most 45.5 ps.

The project's own checks on the recorded run:

- ``make flat-timing`` (both final netlists, each tile instance on the tile's SPEF):
  func at SS setup +11.2 ps (inside tile 0, the tile's own worst path), shift at SS
  +91.8 ps, hold +6.9 ps at FF in both modes (inside tile 0, ``decode.decode_tt[35]_reg`` to the scan
  input of ``queue.entry[407]_reg``); skew 56.6 ps
  at SS and 50.2 ps at FF over 33,374 ``clk`` registers (limit 100 ps), 29.1 ps at SS
  and 23.2 ps at FF in each tile (limit 80 ps), 3.2 ps on ``hclk``. PASS in all four runs.
- ``scripts/scan_shift.sh --level tre_cluster`` on both final netlists: chains 0 to 7 of
  4,172 flops (chain 1 of 4,170), chain 8 of 101 (``hclk``), 33,475 flops on the chains
  of 33,475 in the netlist, 4,427 cycles, PASS (1,269 s of simulation).
- ``make layout-targets``: 141 SLVT of 16,270 standard cells in the top (0.87%), PASS;
  the tile 0 of 29,119, 51.69% utilization, PASS.
- ``make ir-sustained`` and ``make ir-table``: per tile instance, at most 1.04%
  (``g_tile[3].u_tile``, VSS) under the power-virus workload and 1.10% under the sustained
  one, PASS; the sustained workload draws 112.8 mW in the cluster and 12.5 mW in a tile.

The finish stage's own timing summary of this layout read setup +168.0 ps and hold
-15.0 ps (``reports/6_final.summary``), against sign-off's +50.4 and +11.3 ps. A session
that reads the final database and extracts in memory reproduces those figures; the same
session reading the written ``6_final.spef`` reads +50.4 ps and +7.7 ps. The finish stage
now reads its SPEF back before it reports (``flow/finish.tcl``). The database, netlist,
SPEF and GDS are written before the report, and the timing views in sessions of their own
from the SPEF, so the change touches the report alone.

With the tile built again (``tile_route``, "Run F built again"), ``make finish
LEVEL=tre_cluster THREADS=8`` at commit 2fc8f58 ran the finish stage alone on the
recorded run's ECO database. Its database, DEF, netlist, abstract and timing views are
byte-identical to the recorded ones, and its GDS differs only in the date records; its
summary reads setup +50.4 ps at SS and hold +7.7 ps at FF.

The route ECO stage kept only the area lines in ``reports/5_route.summary``, since
``report_area`` starts the file afresh and ran after ``report_timing_summary``; it now runs
first (``flow/route_eco.tcl``). ``make finish LEVEL=tre_cluster THREADS=8`` with that
change ran the route ECO again (0 markers after its passes) and the finish stage in a
separate build folder: the ECO and final databases, DEF, netlist, abstract and timing
views are byte-identical to the recorded ones, and the GDS differs only in its date
records. The ECO's summary of the routed layout reads setup +48.5 ps at SS (sign-off on
run 5 as routed: +48.5 ps) and hold +1.4 ps at FF (sign-off: +4.8 ps). The tile's route
ECO (repair off) and finish, run again with it, gave byte-identical results too.

``make signoff``
----------------

``make signoff THREADS=12`` at commit 2852553 on the built layouts (every stage of both
levels up to date): the tool's verdicts, with the record compared this time::

    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS tre_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's steps after them: four-state reset check, scan shift of the tile (55 s)
and of the cluster (1,195 s), flat timing and skew (623 s, the figures above), layout
targets, power and IR under the sustained workload, and the per-instance IR table.

The script ended ``signoff: 11 passed, 0 failed`` (about 72 minutes).

Revised limits and the new power virus
--------------------------------------

The specification's limits changed: the cluster grid takes 1.0% and the tile 0.6% of
the supply at power-virus power, for every cell, and both outlines became area goals
(tile at most 8,900 um2, cluster at most 92,000 um2). The power virus was reworked
(design review R14): each slot alternates between the parity table and its inverse at
every bundle and reads two of the newest loads twice, so every LUT output bit toggles at
every bundle. Its activity is now counted over its steady state, from
``virus_from_ns`` to ``virus_to_ns``.

Four forms of the virus ran on run F's tile netlist (``signoff run --only power``, tile
alone, each tile at the TT corner):

.. list-table::
   :header-rows: 1

   * - virus
     - window
     - tile power
   * - one parity table per slot (the old virus)
     - whole run
     - 11.64 mW
   * - tables alternating at every bundle, slot 0 on the four newest loads, other
       slots on random window entries
     - whole run
     - 13.80 mW
   * - tables alternating, each slot on four of the newest loads
     - whole run
     - 13.53 mW
   * - tables alternating, slots 1 to 3 on pairs of loads
     - whole run, steady state
     - 14.23 mW, 15.72 mW
   * - tables alternating, every slot on pairs of loads (kept)
     - steady state
     - 15.88 mW
   * - sustained workload
     - whole run, steady state
     - 12.54 mW, 13.96 mW

Grid study
~~~~~~~~~~

Run 5's routed cluster under the new virus (tiles at 15.88 mW each, ``signoff run
--only power,ir`` on a configuration with that tile power) drew 142.0 mW and dropped
7.60 mV on VDD (1.09%) and 7.39 mV on VSS (1.06%), over the new 1.0% share. The worst
VDD cells were a run of ``BUFx24`` repeaters in the spine's bottom row at x = 220 um,
2.5 mV worse than the row above them: their current crossed up to 2.7 um of 18 nm rail
to the spine's M5 straps, 5.4 um apart. The worst VSS drop was at the tile pins
(``g_tile[3].u_tile``, 7.39 mV).

The grid of run 5's database was then rebuilt with each variant of
``flow/tre_cluster/pdn.tcl`` and the sign-off's IR script run on it with the same
instance powers (one run each, about a minute):

.. list-table::
   :header-rows: 1

   * - grid
     - worst tile pin, VDD / VSS
     - worst top cell, VDD / VSS
   * - run 5: M7 16 pairs per bump pitch, spine M5 at 5.4 um
     - 7.37 / 7.39 mV
     - 7.60 / 6.30 mV
   * - spine M5 and M6 at 2.7 um
     - 7.33 / 7.35 mV
     - 5.05 / 4.39 mV
   * - spine M5 at 2.7 um, M7 20 pairs
     - 7.03 / 7.47 mV
     - 5.06 / 4.51 mV
   * - spine M5 at 2.7 um, M7 24 pairs
     - 6.69 / 6.76 mV
     - 4.94 / 4.61 mV
   * - spine M5 at 2.7 um, M7 28 pairs (kept)
     - 6.42 / 6.16 mV
     - 4.77 / 4.49 mV
   * - spine M5 at 2.7 um, M7 32 pairs
     - 6.67 / 6.44 mV
     - 4.72 / 4.15 mV

M7 straps at 0.416 um instead of the layer's widest, 0.544 um, were worse at 24, 28 and
32 pairs (up to 7.29 mV), and M8 and M9 are already at their widest and densest. The
drop does not fall steadily with the M7 pitch, because the pairs' positions against the
tile's M6 pins and the M8 pairs change with it; only the pitches tried are known. With
28 pairs the straps block 72% of M7, and the south pins keep 0.1 um from them instead of
0.3 um; the global route of the new floorplan had no overflow and used 5.3% of M7.

Run 6: the revised grid, pins and scan-enable tree
==================================================

Run 6 is the committed flow at commit 1f41740, built from an empty build folder by
``make signoff`` on a clean clone (run record ``release``): the tile again at
``THREADS=14``, then the cluster at ``THREADS=8``. Its changes against run 5 are the grid
of the study above (M7 at 28 pairs per bump pitch, the spine's M5 at 2.7 um), the west
pins placed clear of the supply via pads, the south pins 0.1 um clear of the M7 straps,
and the planned scan-enable tree.

The tile came out as run F: its sign-off compared its record (24 of 24 items within
2%), with setup +11.2 ps at SS, hold +6.5 ps at FF and 15.88 mW.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - figures (the flow's own timing)
   * - floorplan
     - 25 s
     - 11,650 instances, 79.46% of the core with the tiles
   * - placement
     - 83 s
     - scan-enable tree for 2,670 loads: 266 ``BUFx4f``, 32 ``BUFx8``, 4 ``BUFx12f`` and
       one ``BUFx16f`` (``FLW-0103``, ``FLW-0104``); setup +22.7 ps at SS with ideal clocks
   * - clock tree
     - 86 s
     - 15,413 instances; setup +3.5 ps at SS, hold +9.7 ps at FF
   * - global route
     - 756 s
     - no overflow (M4 30.4%, M2 26.5%, M6 27.8%, M7 5.3%); setup +43.2 ps, hold
       +7.3 ps; 191 SLVT cells (1.17% of the top), 80.38% of the core
   * - detailed route
     - 2,720 s
     - 0 markers; setup +17.2 ps, hold +2.4 ps
   * - route ECO
     - 3,025 s
     - on the extracted layout: 277 slew violations, 11 cells resized and 11 buffers
       added (``RSZ-0034``, ``RSZ-0039``, ``RSZ-0038``), 12 hold endpoints and 9 hold
       buffers (hold +2.4 to +10.3 ps); 16,939 nets routed again from their guides,
       0 markers
   * - finish
     - 91 s
     - setup +21.0 ps at SS, hold +10.6 ps at FF (the flow's extraction)

Sign-off
--------

``signoff run signoff/tre_cluster.toml -j 8``, the cluster step of ``make signoff``::

    FAIL  electrical   7 of 13 items passed, 236 s
          fail slew/func/SS: 113 pins over; worst res_data[213] 0.5205 ns (at most 0.32), res_data[219] 0.5197 ns (at most 0.32)
          fail slew/func/TT: 61 pins over; worst res_data[213] 0.471 ns (at most 0.32), res_data[219] 0.4691 ns (at most 0.32)
          fail slew/func/FF: 45 pins over; worst res_data[213] 0.445 ns (at most 0.32), res_data[219] 0.4426 ns (at most 0.32)
          (the same three lines for shift)
    FAIL  record       19 of 23 items passed, 0 s
          fail listed: 2 figures are not in runs/signoff.csv (--record writes them): bench_sustained_from_ns, bench_sustained_to_ns
          fail power_mw: 143.18, recorded as 104.45 (within 2.09)
          fail setup_slack_ns: 0.023826, recorded as 0.050397 (within 0.02)
          fail wire_length_um: 3.6408e+05, recorded as 3.0908e+05 (within 6.18e+03)
    SIGNOFF FAIL tre_cluster (not signed off): 28 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, faults

Every other check passes: setup +23.8 ps at SS, hold +2.7 ps at FF (both modes),
power 143.18 mW under the power virus, 127.07 mW of it in the tiles, IR 0.918%
(6.43 mV) against the 1.0% share, drc and lvs clean, skew 52.2 ps. The record check
compares with run 5's recorded figures, which the new virus and the new layout move.

Diagnosis
~~~~~~~~~

The slew misses are south ports' nets that the router did not take over the bottom
tiles on M7. ``res_data[213]`` runs from its buffer ``output5457`` (``BUFx3``) at
(498.6, 69.4) um in the spine to its port at x = 499.1 um on the south edge, 70 um
south. Its global-route guides and its wire go 50 um west on M2 in the spine, down the
channel at x = 448 um on M3 for 68 um, and east along the south edge on M4 and M6:
5.75 kOhm and 39.1 fF of wire in the extracted SPEF, so the slew rises from 243 ps at
the buffer to 521 ps at the port. Replacing the 95 drivers of the 113 pins by
``BUFx12f`` or ``BUFx16f`` in a trial session left 43 and 40 pins over (``res_data[213]``
at 427 and 420 ps): the wire, not the driver, sets the slew, and the route ECO's
repair cannot place a buffer over a tile. Of the 113 pins, 95 are output ports (92 ``res_data``,
two ``res_valid``, one ``cap_ready``) and 18 are the first buffers or hold buffers
behind capture-data and instruction input ports (``wire8252/A`` on ``instr_data[153]``),
whose driver is the chip's.

Counting the south nets whose guides hold an M2 to M6 segment over 20 um long between
3 and 60 um from the south edge (a detour through a channel) in run 6's global-route
database gave 569 of the 707 south nets; run 5's count by a similar script was 65 of
635 over the tiles. The 28 M7 pairs per bump pitch leave 0.51 um between pairs against
1.85 um at run 5's 16, and the global router takes the channels instead. The floorplan's
global route was judged by its overflow (none) and M7 usage (5.3%) alone; the detour
count, which run 5 had shown to matter, was not made on it.

Trials at global route
~~~~~~~~~~~~~~~~~~~~~~

Two variants of run 6's grid ran from synthesis to global route (``make grt
LEVEL=tre_cluster THREADS=4`` in build folders of their own, the committed flow with one
line of ``flow/tre_cluster/pdn.tcl`` changed), and the same count was made on their
global-route databases:

.. list-table::
   :header-rows: 1

   * - grid
     - M7 capacity of the global router
     - south nets through the channels (of 707)
     - setup / hold at global route
   * - run 6: M7 28 pairs, spine M5 2.7 um
     - 266,297 (5.3% used)
     - 569
     - +43.2 / +7.3 ps
   * - M7 24 pairs, spine M5 2.7 um
     - 434,997 (10.1% used)
     - 341
     - +2.1 / +1.1 ps
   * - M7 28 pairs, spine M5 5.4 um
     - 266,297 (5.2% used)
     - 572
     - -11.8 / +12.5 ps

The spine's M5 pitch has no part in the detours. Going from 28 to 24 pairs raises the
global router's M7 capacity by 63% and still leaves 341 nets in the channels, and the
grid study gave 24 pairs 6.69 mV against the 7.0 mV share. The grid's M7 pitch and the
south nets' routing must therefore be settled together: the next step is a global route
that keeps the south nets out of the channels below the spine and is judged by the
detour count, the M7 overflow and the slew of the south ports on global-route wires,
with the IR of the same grid, before a detailed route is started.
