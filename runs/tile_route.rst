Tile, clock tree and routing
============================

The tile was taken from placement through the clock tree, global route and
detailed route with eight threads (``make route LEVEL=tre_tile THREADS=8``).
Three attempts were stopped before the end of detailed routing, each for a cause
that the reports showed, and the fix went into the next attempt.

Run A: first placement, even routing margins
---------------------------------------------

The placement of the first record (target density 0.65, guides at 0.6) took a
clock tree with 2,487 hold buffers.
The register clock arrivals spread over 49 ps at SS and 38 ps at FF (the mean of
early and late arrival at each of the 3,856 flops), within the tile's 60 ps share.
Global route with 25% of every layer kept back had no overflow, and after repair
setup was +21 ps at SS and hold +10 ps at FF.
Detailed routing then stood at 23,189 markers after its first pass, which took 23
minutes::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   2357     90    664     15    345      5     18      0     10
    eolKeepOut           0   8508      0   1373      0   1393      0     75      0     12

Most markers were M2 end-of-line keep-outs.
The placement picture showed the cause: the guides packed each unit at about 65%
and left empty strips between the transpose array and the centre and along the
north edge.

Run B: more M2 kept back
------------------------

With 55% of M2 and 40% of M3 kept back, M2 demand fell from 111,855 to 67,820
tracks and the first pass of detailed routing from 23,189 to 16,639 markers, but
it still took 26 minutes.
Setup after repair at global route fell to -101 ps: a window entry inverter drove
16 crossbar inputs over 50 fF of wire with a slew of 655 ps.

Run C: spread placement
-----------------------

The tile was placed again with a target density of 0.56 and the guides sized at
0.5, so that the units fill the core.
Placed setup rose from +69 to +100 ps and setup after the tree was +67 ps.
The scan enable, which both modes hold by case analysis and which repair therefore
skipped, got its buffer tree at placement (149 buffers for 3,892 pins).
With the margins of run B, global route gave -242 ps and -25.3 ns after repair.
The same window entry net (``entry[162]``) spanned 61 um but carried 53.8 fF of
global-route wire against 16.7 fF estimated from placement.
Global route alone on this placement, before any repair, gave -298 ps with those
margins and -7.6 ps with 30% of M2, 25% of M3, 20% of M4 and 10% of M5 and M6
kept back, so these were taken.

.. list-table::
   :header-rows: 1

   * - run
     - placement density
     - global-route margins M2, M3, M4, M5/M6
     - setup at global route
     - first detailed-route pass
   * - A
     - 0.65
     - 25%, 25%, 25%, 25%
     - +21 ps
     - 23,189 markers, 23 min
   * - B
     - 0.65
     - 55%, 40%, 25%, 15%
     - -101 ps
     - 16,639 markers, 26 min
   * - C
     - 0.56
     - 55%, 40%, 25%, 15%
     - -242 ps
     - not run
   * - D
     - 0.56
     - 30%, 25%, 20%, 10%
     - +25.9 ps, hold +10.0 ps
     - see below

Run D: spread placement, lower margins
--------------------------------------

Global route had no overflow, with 61% of the M2 tracks, 53% of M3 and 47% of M4
in use, and after repair setup was +25.9 ps at SS and hold +10.0 ps at FF.
The first detailed-route pass ended at 25,335 markers after 27 minutes, about as
many as in run A, so neither the spread placement nor the margins changed the
router's first pass much::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    Short                0   2491    102    769     26    519     18     85      0     18
    eolKeepOut           0   8952      0   1618      0   1700      0    174      0      6

A full run of the router, at about 25 minutes a pass, did not fit this session.
The run was therefore taken with the passes capped
(``make finish LEVEL=tre_tile THREADS=8 DETAILED_ROUTE_ITERATIONS=1``, which the
router runs as two passes), to reach a first layout with its markers for a whole
sign-off run.

After the second pass the router stood at 10,071 markers (4,766 s for the stage),
still mostly M2 end-of-line keep-outs (3,015) and shorts (749 on M2, 382 on M3).
A picture of this routed database, streamed to GDS, was committed with this record;
it was a uniform hatching in which no unit could be told apart, and the pictures drawn
by ``make pictures`` from the final layouts replaced it.

Run D: finish and first whole sign-off run
------------------------------------------

The route ECO (``flow/route_eco.tcl``) first stopped at GRT-0116 in its incremental
global route.
Its ``repair_timing -hold`` on the extracted wires had inserted no buffer for 241
endpoints (RSZ-0064), the worst a scan input at -4.8 ps at FF::

    4     1.89   17.23   30.32  129.18 v transpose.array[82]_reg/QN (SDFHx1_ASAP7_75t_L)
                 17.23    0.00  129.18 v window.entry[559]_reg/SI (SDFHx1_ASAP7_75t_L)
                                 -4.78   slack (VIOLATED)

The stage now buffers each pin that the repair leaves (177 buffers in one round,
worst hold +10.0 ps afterwards on the same database), reroutes the nets of moved
cells as well as new ones, and lets the incremental global route end with
congestion.
Its detailed route, however, took every net of the capped route again and stood at
1,083,915 markers at 60% of its first pass, so it was stopped.
The layout was finished as routed (``make finish LEVEL=tre_tile THREADS=8
DETAILED_ROUTE_ITERATIONS=1 ECO_ROUTE_ITERATIONS=0 ECO_REPAIR=0``, commit 33514bd).
Fill then stopped at DPL-0050 (no filler for the RVT implant), and takes the
fillers of every flavour since.

``signoff run signoff/tre_tile.toml --record`` on this layout (commit 90b1e18) is
OPEN with 21 checks passed:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / TT / FF
     - -60.3 ps / +247.2 ps / +303.5 ps
   * - hold slack, func and shift, SS / TT / FF
     - +21.3 ps / +10.2 ps / +5.6 ps
   * - setup slack, shift, SS
     - +5,651 ps
   * - register skew, latency
     - 30.9 ps, 236 ps
   * - static IR drop
     - 0.36% (2.49 mV)
   * - power, power-virus workload
     - 11.5 mW
   * - router markers
     - 10,071
   * - GDS rule markers judged
     - 741 in ten rules on M4 to V5
   * - shorts traced in the GDS
     - 301, VDD to VSS among them
   * - pins over the 320 ps slew limit at SS
     - 5,156

The hold that the flow's extraction read as -4.8 ps is +5.6 ps at sign-off.
The setup misses (26 endpoints) and the slew misses lie on crossbar nets in the
block where the router left its shorts.
The flow's own report after extraction in the finish stage read setup +198.4 ps at
SS, far from sign-off's, and is not used for any figure.
The scan shift simulation of the final netlist passes both chains (1,928 and 1,928
flops, 78 s), and the layout targets check fails the tile at 58.9% utilization.

Run E: core sized for the routed layout, routability-driven placement
---------------------------------------------------------------------

Nine in ten of run D's markers lay in the crossbar, window and LUT block in the
centre (x 40 to 120 um, y 30 to 60 um), which the timing-driven placer had packed
to its density target, and the layout ended at 58.9% utilization against 52%,
since the tree's hold buffers and repair grew the cells by 13.5% after synthesis.
The core is now sized for that growth (``floorplan_growth`` 1.135) and the placer
inflates cells where the router's estimate, with the route stage's layer
adjustments, congests (``place_routability_driven``).
The outline became 131.22 x 65.61 um.

.. list-table::
   :header-rows: 1

   * - stage
     - run D
     - run E
   * - utilization, placed / after global route
     - 53.8% / 58.9%
     - 47.9% / 52.5%
   * - setup at SS, placed / after the tree / global route
     - +99.8 / +66.9 / +25.9 ps
     - +32.9 / +27.3 / +21.3 ps
   * - hold buffers of the tree
     - 2,487
     - 2,678
   * - M2 use at global route
     - 60.6%
     - 60.3%
   * - detailed-route markers after passes 0 to 5
     - 25,335, 10,071 (capped)
     - 18,675, 5,292, 4,739, 163, 13, 0
   * - detailed-route time
     - 79 min for two passes
     - 134 min to no markers

``make finish LEVEL=tre_tile THREADS=7`` (route ECO without repair) and ``signoff
run signoff/tre_tile.toml --record`` on this layout pass routing, drc and lvs.
Two checks stay open:

- setup -26.8 ps at SS in func (12 of 7,746 endpoints, window entry to egress
  result registers), against +21.3 ps at global route
- 4,656 pins over the 320 ps slew limit at SS (worst 388 ps at crossbar mux
  inputs), where the repair at global route had found 103 over it on the
  estimated wires

Hold is +5.1 ps at FF, register skew 31.6 ps, IR drop 0.22% and power 11.5 mW.
The layout targets check passes at 52.48%.
The slew gap was not diagnosed further. The worst pins are crossbar mux inputs, as
in run B, where one window entry net fanned out across the crossbar. Repair with a
slew margin at placement and global route is the next change, and was not run here.

Route ECO on run E (not finished)
---------------------------------

The slew gap is one of estimated against extracted wires. Run E's routed database
under the placement estimate gives the worst crossbar input 300 ps at SS; with the
sign-off parasitics it gives 388 ps. The driver is an INVx1 that carries a window
entry to 16 crossbar inputs over 80 um (``window._2264_``, 29 fF). Setup on the sign-off
parasitics, timed by the flow's own sessions, is -26.8 ps, as at sign-off, and the
flow's own extraction gives the same figure.

The route ECO (``make eco LEVEL=tre_tile THREADS=7 ECO_REPAIR=1``, commit ddea9da)
now extracts in a session of its own, repairs on those parasitics with a 25% slew
margin, and routes again what changed. On run E it repaired 606 slew misses (551
cells resized, 423 buffers), lifted setup from +4.5 to +17.3 ps against its 5 ps
margin, and put in 93 hold buffers: 1,068 cells new, resized or moved, 1,914 nets to
route again.

.. list-table::
   :header-rows: 1

   * - attempt
     - detailed route
     - end
   * - 1
     - 17,510 markers after pass 0, 2,647 after pass 1
     - stopped in pass 2, 50 minutes in, by ``[ERROR DRT-1231] Pin
       window.entry\[56\]_reg/SI does not have access point``, on a flop that the
       repair had not touched
   * - 2, with the nets of every cell within 0.5 um of a changed one routed again
       (9,737 more nets)
     - 15,952 markers at 80% of pass 0
     - stopped by hand 55 minutes in, to give its cores to the cluster's route ECO

So the tile stands as run E, with its slew and setup misses, and the cluster is
built on run E's views. ``ECO_REPAIR`` stays 0 for the tile. The ECO's detailed
route works the whole crossbar block again (17,510 markers after its first pass,
near the full route's 18,675), so it needs about as long as the route stage.

Run F: repair with a margin for the routed wires
------------------------------------------------

Run E's slew and setup misses came from the gap between global-route estimates and
extracted wires, and the route ECO that repaired them on the extracted layout needed
as long as the route stage. The repair at global route now keeps that gap as a
margin: ``repair_design -slew_margin 25 -cap_margin 25`` and ``repair_timing`` with a
40 ps setup margin (``flow/tre_tile/eco.tcl``). The margin adds cells, so the core
is sized for 16% growth after synthesis (``floorplan_growth`` 1.16) and the outline
became 132.84 x 66.42 um. The build ran at 14 threads (``make finish LEVEL=tre_tile
THREADS=14``), after the build folder had been lost, and was rebuilt from the
committed files.

At global route the repair found 665 slew misses against the tightened limit::

    [INFO RSZ-0034] Found 665 slew violations.
    [INFO RSZ-0039] Resized 489 instances.
    [INFO RSZ-0038] Inserted 495 buffers in 269 nets.
    [INFO RSZ-0094] Found 27 endpoints with setup violations.

.. list-table::
   :header-rows: 1

   * - figure
     - run E
     - run F
   * - utilization, placed / after the tree / after global route
     - 47.9% / not noted / 52.5%
     - 46.67% / 50.76% / 51.69%
   * - setup at SS, placed / after the tree / global route
     - +32.9 / +27.3 / +21.3 ps
     - +51.3 / +38.4 / +47.7 ps
   * - hold buffers of the tree
     - 2,678
     - 2,549
   * - global-route overflow
     - 0
     - 0 (M2 57.7%, M3 48.9%)
   * - detailed-route markers after each pass
     - 18,675, 5,292, 4,739, 163, 13, 0
     - 18,952, 5,289, 4,721, 243, 4, 4, 0
   * - detailed-route time
     - 134 min at 7 threads
     - 35 min at 14 threads
   * - sign-off setup at SS / TT / FF, func
     - -26.8 / +258.2 / +306.8 ps
     - +11.2 / +261.5 / +309.3 ps
   * - sign-off hold at SS / TT / FF
     - not noted / not noted / +5.1 ps
     - +23.2 / +12.2 / +6.5 ps
   * - pins over the 320 ps slew limit at SS
     - 4,656
     - 0
   * - power and IR drop, power-virus workload
     - 11.5 mW, 0.22%
     - 11.6 mW, 0.27%

``signoff run signoff/tre_tile.toml --record -j 6`` on run F gave **SIGNOFF PASS**
(26 checks pass; frozen, macros, antenna, rebuilt, levels, goals, faults and record
not applicable). Shift setup is +5,662 ps at SS, register skew 29.1 ps, DRC 0 and
LVS clean. ``make layout-targets`` on the final database passes at 51.69%
(4,413.5 um2 of cells in 8,538.0 um2 of core, no SLVT cell). The route ECO was not
needed and stays off.

What was not done
-----------------

The tile's route ECO on run E did not reach its end. Run F made it unnecessary, and
it was not run on run F.

Run F built again
-----------------

The flow changes after run F (a level's own hold margin at global route, the renaming
of instances apart from their nets in the route ECO and finish stages, and the finish
stage's report on its SPEF read back) left the tile's stage hashes from global route on
out of date. ``make finish LEVEL=tre_tile THREADS=14`` at commit 2fc8f58, from run F's
clock-tree database in a separate build folder, ran global route (113 s), detailed route
(2,138 s, 0 markers), the route ECO with its repair off and finish. The global-route,
routed, ECO and final databases, the DEF, the netlist, the abstract and the three timing
views are byte-identical to run F's; the SPEF differs only in its date line and the GDS
only in its date records. The finish stage's summary now reads setup +11.2 ps at SS and
hold +5.7 ps at FF (sign-off: +11.2 and +6.5 ps). Run F's sign-off record stands for the
committed flow.

Run G: shift mode with every register timed
-------------------------------------------

The shift constraints now hold ``scan_en`` at 1 on the scan flops' ``SE`` pins instead of
on the port, so that OpenSTA clocks the registers behind the ``ICGx1`` gates, and the flow
repairs shift-mode hold after each functional hold repair (``repair_shift_hold``). The
unused ``clock_target_skew`` went from ``flow/tre_tile/clock.tcl``. ``make finish
LEVEL=tre_tile THREADS=8`` at commit d97dd67 built the tile from RTL in an empty build
folder, beside other runs (route 6,342 s).

The shift-mode hold repair found nothing to do at the tree or at global route::

    [INFO FLW-0120] shift-mode hold before repair: 10.0 ps
    [INFO FLW-0121] shift-mode hold after repair: 10.0 ps

``signoff run signoff/tre_tile.toml --record -j 3`` gave **SIGNOFF FAIL** on one item of
the electrical check; the other 26 checks pass::

    FAIL  electrical   12 of 13 items passed, 849 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

With the constant off the port, ``scan_en`` switches in shift mode, and the check finds
that its port meets three scan flops' ``SE`` pins beside the ``BUFx16f`` of its tree. The
placement stage's ``buffer_ports`` leaves out inputs held by case analysis, which the
functional constraints do to ``scan_en``. The item stands in ``signoff/pending`` until the
port buffer is placed with the case analysis lifted, which moves the placement of both
levels.

.. list-table::
   :header-rows: 1

   * - figure
     - run F
     - run G
   * - setup at SS / TT / FF, func
     - +11.2 / +261.5 / +309.3 ps
     - +11.2 / +261.5 / +309.3 ps
   * - setup at SS / TT / FF, shift
     - +5,662 ps at SS
     - +4,590.8 / +4,916.0 / +5,099.5 ps
   * - hold at SS / TT / FF, both modes
     - +23.2 / +12.2 / +6.5 ps
     - +23.2 / +12.2 / +6.5 ps
   * - timed endpoints
     - 15,582
     - 15,618
   * - power, power-virus workload
     - 15.88 mW
     - 15.88 mW

The 36 more endpoints are the clock gates' ``SE`` pins, now timed from the port in shift
mode, and the worst shift setup path ends at one of them (4 ns of input delay). Every
other figure equals run F's. ``scripts/scan_shift.sh`` through the tile's two chains and
``make reset-xcheck`` pass.

Run H: the ``scan_en`` port buffer
----------------------------------

Run H is ``make finish LEVEL=tre_tile THREADS=8`` at commit 89842ba, whose placement
stage lifts the functional case analysis on ``scan_en`` around ``buffer_ports`` (commit
535708f). Synthesis and floorplan were reused from run G (same hashes); placement and
every later stage ran again, beside other runs (place 457 s, tree 238 s, global route
176 s, route 5,490 s with 0 markers, finish 217 s). Global route gave +48.8 ps of setup
at SS and +8.8 ps of hold at FF; the shift-mode hold repair again found nothing to do
(10.0 ps before and after).

The final netlist has the port feed one cell only::

    BUFx8_ASAP7_75t_R input5115 (.A(scan_en),

``signoff run signoff/tre_tile.toml --record -j 3`` first failed only because the pending
row of the item no longer applied ("nothing fails under the pending row
tre_tile:electrical: remove the row"). With the row removed, the same command gave::

    PASS  electrical   13 of 13 items passed, 540 s
    SIGNOFF PASS tre_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - run G
     - run H
   * - setup at SS / TT / FF, func
     - +11.2 / +261.5 / +309.3 ps
     - +12.0 / +262.4 / +308.7 ps
   * - setup at SS / TT / FF, shift
     - +4,590.8 / +4,916.0 / +5,099.5 ps
     - +4,269.7 / +4,638.6 / +4,844.7 ps
   * - hold at SS / TT / FF, both modes
     - +23.2 / +12.2 / +6.5 ps
     - +22.8 / +11.5 / +6.5 ps
   * - slew at SS, worst pin
     - within 320 ps
     - 277.8 ps (``crossbar._08728_/A1``)
   * - placed cells, cell area
     - 4,381.9 um2
     - 29,090, 4,376.8 um2
   * - power, power-virus workload; IR
     - 15.88 mW
     - 15.88 mW; 0.28% (1.93 mV, limit 0.6%)
   * - timed endpoints
     - 15,618
     - 15,618

The worst shift setup path still ends at a clock gate's ``SE`` pin, now through the port
buffer. ``scripts/scan_shift.sh`` through both chains (65 s) and ``make ir-sustained
IR_LEVELS=tre_tile`` (708 s) pass on run H.
