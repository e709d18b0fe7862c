Tile, first placement
=====================

The tile was taken through synthesis, floorplan and placement at the full size,
first with ``WINDOW_DEPTH`` 16 and then with 15, each time from a clean build
folder with eight threads (``make check LEVEL=tre_tile THREADS=8``).
Placement here includes timing-driven global placement, scan stitching of two
chains, ``repair_design``, a ``repair_timing`` with the SS and FF corners loaded,
and detailed placement.
Timing uses ideal clocks, because the tree is not built yet.

Cell count and depth
--------------------

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - synthesized cells
     - placed instances
     - outline
     - placed utilization
   * - 16
     - not kept
     - 26,677
     - 124.74 x 62.37 um
     - 53.3%
   * - 15
     - 26,668, of which 3,761 buffers
     - 25,698
     - 123.12 x 61.56 um
     - 53.3%

The synthesized count holds ABC's buffers, which placement removes first
(``RSZ-0026 Removed 3764 buffers``) and repair partly adds back.
Depth 15 lies 302 instances below 26,000 and depth 16 677 above it, so depth 15
was chosen.
The floorplan is sized from the synthesized area including those buffers, which
stand in for the repair buffers, and comes out at 51.9% before placement.
SLVT is not used at all (22,562 LVT and 2,244 RVT instances).

Timing at depth 15
------------------

The five worst path groups at SS, from ``3_place.setup_ss.rpt``::

    Startpoint: queue.count[0]_reg
    Endpoint: decode.decode_error[0]_reg
                                     69.36   slack (MET)
    Startpoint: window.entry[28]_reg
    Endpoint: egress.res_data[28]_reg
                                     79.30   slack (MET)

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - what dominates
   * - queue bypass into decode
     - +69 ps
     - a chain of 12 repair buffers on the queue-empty select, which drives 160
       bypass multiplexers
   * - LUT result into egress
     - +79 ps
     - window read, crossbar and LUT into the output register
   * - transpose read index
     - +117 ps
     - fanout of the read index to the array, 7 repeaters
   * - execute loop into a ring entry
     - +118 ps
     - 14 levels: crossbar 3, LUT 5, repeaters 2, write-back 2
   * - issue decision
     - +188 ps
     - 17 levels through the egress-full compare into the queue count

The decode-stage issue decision, the review's tightest estimate, has 188 ps of
margin, because everything it needs is decoded before D.
The worst path is now the queue bypass select, whose fanout the repair buffers
drive as a chain.
A register copy of that select, or a buffer tree, is the fix if the clock tree or
routing eat the 69 ps.
Hold at FF is +1.8 ps with ideal clocks, at the instruction port registers; every
port register is expected to need hold buffers once the tree is built.

Not run
-------

The clock tree, routing, extraction and sign-off timing are not run yet, so these
figures are placement estimates.
The tile's power grid uses stock strap widths at a 5.4 um pitch and has not been
sized by an IR run.
