Integration notes
=================

The cluster is delivered as one hard block, ``tre_cluster``, that contains eight
copies of the hardened tile ``tre_tile``.
The chip places four clusters beside its trace memory.
This page lists what the chip must provide and what it can rely on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - requirement
   * - ``clk``
     - 1.0 GHz core clock, entering at the south edge centre
   * - ``hclk``
     - AHB-Lite fabric clock, 500 MHz or slower, asynchronous to ``clk``, on the
       west edge
   * - ``rst_n``
     - active low, may be asynchronous, at least 4 ``clk`` cycles long
   * - ``hresetn``
     - active low, synchronous to ``hclk``, at least 2 ``hclk`` cycles long

Either reset may be applied alone.
After ``rst_n`` the cluster fetches its configuration from its own AHB-Lite
registers, and no software action is needed.

Port timing
-----------

The budgets outside the cluster are the specification's: instruction stream
350 ps, capture rows 400 ps, result words 450 ps, AHB-Lite 0.9 ns and scan ports
4 ns, counted from the mean clock arrival at the cluster's port registers.
Every output comes from a register, and every input reaches a register through at
most the control logic of its protocol.
Inputs are characterized with a ``BUFx4_ASAP7_75t_L`` driver and outputs with a
5 fF load.

South edge
----------

The instruction, capture and result pins are on M7 along the south edge, in the
trace-store partition's bank order given in the interface specification, so that
each bank's SRAM read ports face their own segment.

Power
-----

The block's supply is taken from the bump array over it, on M8 and M9 straps.
The chip's bump map must keep the 50 um pitch and the VDD and VSS alternation
that the plan's power section gives, because the block's IR figures assume it.

Scan
----

Nine chains: chain *k* (0 to 7) through tile *k* and part of the top's ``clk``
flops, chain 8 through every ``hclk`` flop.
``scan_en`` also enables every clock gate.
Each scan flop's only output is inverting, so every stage of a chain inverts.

Views
-----

The hand-off views (GDS, LEF, Liberty per corner, netlist, SPEF and SDC by mode)
are built by ``make`` and are not yet produced, because the flow stops after
placement at this stage.
