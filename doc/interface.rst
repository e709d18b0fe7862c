Interface specification
=======================

The cluster ``tre_cluster`` rebuilds combinational nets of an emulated design.
It contains eight copies of the gate-evaluation tile ``tre_tile`` under one top.
Each tile turns 32-bit capture rows into 32-bit net words and evaluates four
LUT4 gates per ``clk`` cycle, bitwise over a net word that holds one net's values
over 32 captured cycles.
All tiles run one broadcast gate program, each on its own capture window.
This document specifies what is seen at the ports and registers of both levels,
fully enough to verify the design from it.

Conventions
-----------

Every valid/ready port transfers one item in each ``clk`` cycle in which valid
and ready are both high at the rising edge.
A sender holds valid and data stable until the transfer, and never lowers valid
before it.
A receiver may raise or lower ready in any cycle.
Resets are synchronous and active low.
All figures in cycles are ``clk`` cycles unless stated.
``WINDOW_DEPTH`` is the result-ring depth, a parameter of the tile package
(``tre_pkg``) that is never overridden at instantiation.
Its value is 15 and can be read in the ``ID`` register.
The RTL that this document describes is frozen at commit ``f6d33c9``; a later change
needs a reason from a report, a review or a failing test.

Instruction format
------------------

A bundle is 160 bits and holds four 40-bit gate slots.
Slot *s* (0 to 3) occupies ``instr_data[40*s+39:40*s]``.

.. list-table::
   :header-rows: 1

   * - bits of the slot
     - field
     - meaning
   * - 15:0
     - ``tt``
     - truth table; result bit *i* is ``tt[{op3[i], op2[i], op1[i], op0[i]}]``
   * - 20:16, 25:21, 30:26, 35:31
     - ``src0`` to ``src3``
     - operand codes of ``op0`` to ``op3``
   * - 36
     - ``valid``
     - the slot evaluates a gate and takes the next result-ring entry
   * - 37
     - ``emit``
     - the slot's result word is also sent to the result port
   * - 38
     - ``load``
     - slot 0 only: the bundle takes the next capture-ring entry and writes the
       next transposed capture word into it
   * - 39
     - ``last``
     - slot 0 only: last bundle of a program run

Bits 38 and 39 of slots 1 to 3 are reserved and must be zero.
The fields ``tt``, ``src0`` to ``src3`` and ``emit`` of a slot whose ``valid`` is
zero are ignored, and such a slot is never a program error.

Operand codes
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - code
     - operand
   * - 0 to ``WINDOW_DEPTH``-1
     - result-ring entry of that number
   * - ``WINDOW_DEPTH`` to 23
     - program error 0; the operand reads as all zeros
   * - 24 to 31
     - capture-ring entry (code minus 24)

Net window
~~~~~~~~~~

The net window is a result ring of ``WINDOW_DEPTH`` entries and a capture ring of
eight entries, each 32 bits.
Each tile holds a result-ring pointer and a capture-ring pointer, both zero after
reset.
The valid slots of a bundle take the result-ring entries at the pointer and after
it, in slot order, modulo ``WINDOW_DEPTH``, and the pointer moves past them.
A bundle with ``load`` takes the capture-ring entry at the capture pointer and
moves that pointer on, modulo 8.
After a bundle with ``last``, both pointers return to entry 0, once the bundle's
own entries are taken.

A bundle reads all its operands, then writes its results and its capture word,
so the next bundle reads the new values.
An operand that names an entry taken by its own bundle reads that entry's
previous contents.
An entry keeps its value until a later bundle takes it, which within a run is
``WINDOW_DEPTH`` valid slots, or eight loads, later.
An entry that has not been written since reset reads an undefined value, and a
program must not read it.

Capture words
~~~~~~~~~~~~~

Capture rows form blocks of 32 consecutive rows.
Row *r* of a block (0 first) holds the 32 signals of one captured cycle.
Net word *j* of the block (0 to 31) has bit *r* equal to bit *j* of row *r*.
Loads take the words of a block in the order 0 to 31, then the words of the next
block.
The read index is the number of the next word to be loaded.
A word can be loaded only once all 32 rows of its block have been received, so a
load waits in the decode stage while its word is not ready (see the issue rules).

Program runs and the block boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A program run is the sequence of bundles up to and including one with ``last``.
A run loads whole 32-word blocks.
The boundary is checked on the read index after the ``last`` bundle's own load.
If that index is 0 the run ended on a block boundary.
Otherwise the run is off its block: program error 3 is flagged, and the words of
the current block from that index to 31 are dropped, so that the next run starts
with word 0 of the next block.
A run of 32 loads whose 32nd load is in the ``last`` bundle is therefore correct,
and a run of 33 loads is flagged and drops the 31 words after its last load.

Program errors
~~~~~~~~~~~~~~

Errors are detected when a bundle issues from the decode stage.
A bundle can raise several errors at once.

.. list-table::
   :header-rows: 1

   * - error
     - condition
     - outcome
   * - 0
     - an operand of a valid slot has a code from ``WINDOW_DEPTH`` to 23
     - the operand reads as all zeros; the gate is evaluated and written
   * - 1
     - more than one valid slot has ``emit``
     - only the lowest-numbered emitting slot is sent to the result port
   * - 2
     - a reserved bit (38 or 39) of a valid slot 1 to 3 is set
     - the bit is ignored
   * - 3
     - the read index is not 0 after a ``last`` bundle's own load
     - the rest of the block is dropped, as above

Each error pulses the tile's ``stat_error`` bit of its number for one cycle and
sets the cluster's sticky ``ERROR`` bit of that tile and number.
Execution goes on in every case.

Tile ``tre_tile``
-----------------

Ports
~~~~~

All ports sit on the tile's south edge and belong to ``clk``.
Every input is registered in the tile before it is used, except ``clk`` and the
handshake control of the capture and result ports (``cap_valid`` steers the skid
buffer and ``res_ready`` pops egress), and every output comes from a register, so
no path crosses a tile combinationally.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the cluster's reset register
   * - ``instr_data``
     - in
     - 160
     - bundle
   * - ``instr_valid``
     - in
     - 1
     - a bundle is offered; there is no ready, the sender holds credits
   * - ``instr_credit``
     - out
     - 1
     - one pulse for every bundle that enters the decode stage
   * - ``cap_data``
     - in
     - 32
     - capture row
   * - ``cap_valid``, ``cap_ready``
     - in, out
     - 1, 1
     - capture-row handshake
   * - ``res_data``
     - out
     - 32
     - result word
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1, 1
     - result-word handshake
   * - ``cfg_enable``
     - in
     - 1
     - the tile's capture window is in use (see below)
   * - ``stat_bundle``
     - out
     - 1
     - pulse: a bundle issued from the decode stage to execute
   * - ``stat_stall``
     - out
     - 1
     - pulse: a cycle in which the decode stage holds a bundle that cannot issue
   * - ``stat_cap_row``
     - out
     - 1
     - pulse: a capture row was accepted
   * - ``stat_res_word``
     - out
     - 1
     - pulse: a result word was transferred on ``res_*``
   * - ``stat_error``
     - out
     - 4
     - pulse of each program error
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 2
     - scan chain inputs
   * - ``scan_out``
     - out
     - 2
     - scan chain outputs; tied low in the RTL, driven once scan is inserted.
       Outside scan shift each ``scan_out`` shows the last register of its chain and is
       undefined after reset.

The ``stat_*`` pulses are registered, so each follows its event by one cycle.

Instruction flow and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The instruction port register takes ``instr_data`` in every cycle in which
``instr_valid`` is high.
The instruction queue holds six bundles and is bypassed when it is empty.
The sender starts with six credits, spends one for each bundle it sends and gets
one back for each ``instr_credit`` pulse, so the queue never overflows.
A bundle offered without a credit is a protocol error of the sender, and its
outcome is undefined.

Pipeline and issue rules
~~~~~~~~~~~~~~~~~~~~~~~~

The pipeline is the port register, the queue, the decode stage (D), execute (X)
and egress.
D holds one bundle and decides from registered state whether it issues to X in
the next cycle.
X reads the window, passes the operand crossbar and the four LUT units, and writes
the window, all in one cycle, so a gate can use a result of the bundle just
before it.

A bundle in D issues unless one of these holds:

* it loads, and its capture word will not be ready in the cycle it would execute;
  the capture row that is being written into the transpose array in the current
  cycle counts as present;
* it emits, and egress holds four words less the emit that is in X.

While D holds a bundle, ``stat_stall`` pulses each cycle.

With no stall, a tile evaluates four gates, accepts one capture row and sends one
result word in every cycle.
A bundle at the tile port in cycle *t* enters D at the end of *t* + 1, is decided
in D in *t* + 2, executes in *t* + 3 and, with egress empty, its emitted word is on
``res_data`` with ``res_valid`` in cycle *t* + 4.
The latency from tile port to tile port is therefore 4 cycles.

Capture port and transpose array
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture port is a two-entry skid buffer, and ``cap_ready`` is registered.
The transpose array holds 32 x 32 bits.
Consecutive blocks are written in alternate orientations, so a block's words are
read while the next block's rows are written into the same array.
Row *r* of a block is written only where it overwrites no unread word, that is
once word *r* of the block before it has been loaded, or in the cycle in which
word *r* is being loaded.
A row offered while the word it would overwrite is unread waits in the skid
buffer, and ``cap_ready`` falls once the buffer is full.

Egress
~~~~~~

Egress is an output register and a three-entry FIFO, four words in all.
Words leave in the order of their bundles.
``res_data`` keeps the last word sent while ``res_valid`` is low, and is undefined
from a reset until the first word sent after it.

Disabled tile
~~~~~~~~~~~~~

While ``cfg_enable`` is low, the tile accepts every capture row and discards it,
holds its transpose state at reset with the read index at 0, so program error 3
is never flagged, gives every load an all-zero word without waiting,
and drops every emit.
Words already in egress are still sent.
Bundles still issue, execute and return credits, so the other tiles keep running.
``cfg_enable`` must change only while no bundle is in flight.
A bundle is in flight from the tile's port register until it leaves X.
The cluster changes ``cfg_enable`` only while no bundle is in flight to any tile
(see Configuration transfer).

Reset
~~~~~

``rst_n`` clears the queue, D, X, egress, the capture port, the transpose state,
both ring pointers and every ``stat_*`` output.
The ring entries and the array bits keep undefined contents.
``cap_ready`` is low from the first cycle in which the tile is in reset, and
``res_valid`` and ``instr_credit`` are low from the cycle after.

Cluster ``tre_cluster``
-----------------------

Ports
~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low, asynchronous at the pin
   * - ``instr_data``
     - in
     - 160
     - clk
     - bundle, broadcast to all tiles
   * - ``instr_valid``, ``instr_ready``
     - in, out
     - 1, 1
     - clk
     - bundle handshake
   * - ``cap_data``
     - in
     - 256
     - clk
     - capture row of tile *k* on bits ``32*k+31:32*k``
   * - ``cap_valid``, ``cap_ready``
     - in, out
     - 8, 8
     - clk
     - capture handshake of tile *k* on bit *k*
   * - ``res_data``
     - out
     - 256
     - clk
     - result word of tile *k* on bits ``32*k+31:32*k``
   * - ``res_valid``, ``res_ready``
     - out, in
     - 8, 8
     - clk
     - result handshake of tile *k* on bit *k*
   * - ``hclk``
     - in
     - 1
     -
     - fabric clock, 500 MHz or slower, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - hclk
     - fabric reset, active low, synchronous to ``hclk``
   * - ``hsel``, ``haddr``, ``htrans``, ``hwrite``, ``hsize``, ``hburst``, ``hprot``, ``hwdata``, ``hready``
     - in
     - 1, 32, 2, 1, 3, 3, 4, 32, 1
     - hclk
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata``
     - out
     - 1, 1, 32
     - hclk
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     -
     - scan chains; chain 8 holds the ``hclk`` flops; outputs tied low in the RTL.
       Outside scan shift each ``scan_out`` is undefined.

Every functional output comes from a register.

Instruction path
~~~~~~~~~~~~~~~~

The instruction ingress is a two-entry skid buffer with a registered
``instr_ready``, and its head is the issue register.
The issue register keeps one credit counter per tile, reset to 6.
It sends its bundle to all tiles together in a cycle in which every counter is
nonzero, ``CTRL.RUN`` is set in the core and the core is configured (see
configuration transfer).
A bundle accepted at the pins in cycle *t* reaches the tile ports in cycle *t* + 1
when the ingress is empty and the bundle can be sent.
A result word leaves a tile port in cycle *u* and is on the cluster's ``res_*``
pins in cycle *u* + 1 when the result slice is empty.
The latency from the cluster's instruction pins to its result pins is therefore
6 cycles with no stall.

Capture and result slices
~~~~~~~~~~~~~~~~~~~~~~~~~

Each capture port and each result port has a two-entry register slice between the
pins and the tile, with a registered ready.
The cluster's ``res_data`` is undefined while ``res_valid`` is low.

South edge order
~~~~~~~~~~~~~~~~

The south edge is divided into eight equal segments, one for each bank of the
trace-store partition, bank 0 at the west.
Within segment *k* the pins run west to east in this order:

1. ``instr_data[20*k]`` to ``instr_data[20*k+19]``
2. ``cap_data[32*k]`` to ``cap_data[32*k+31]``, ``cap_valid[k]``, ``cap_ready[k]``
3. ``res_data[32*k]`` to ``res_data[32*k+31]``, ``res_valid[k]``, ``res_ready[k]``

``instr_valid``, ``instr_ready``, ``clk`` and ``rst_n`` sit between segments 3 and 4,
in that order.
The AHB-Lite, ``hclk``, ``hresetn`` and scan ports sit on the west edge.

AHB-Lite slave
~~~~~~~~~~~~~~

The slave decodes ``haddr[7:2]``, and the higher address bits are decoded outside
the cluster through ``hsel``.
A transfer is started by an address phase with ``hsel``, ``hready`` and
``htrans`` NONSEQ or SEQ.
IDLE and BUSY transfers get a zero-wait OKAY response.
Only word transfers (``hsize`` 2) are supported.
Any other size gets an ERROR response at any address and has no effect.
``hburst`` and ``hprot`` are ignored.
A register in the ``hclk`` domain answers with no wait state.
An access to a register in the core domain is passed to the core by the handshake,
behind any configuration that is due or in flight.
It has at most 5 wait states when the handshake is idle and no configuration is due,
and at most 20 in all while no configuration waits in the core for bundles in flight
(see Configuration transfer).
An ERROR response takes two cycles: ``hresp`` high with ``hreadyout`` low, then both
high.
``hrdata`` is zero except in the last cycle of a read's data phase.
A read in the cycle after a write to the same register returns the value written.
Unmapped addresses read as zero and ignore writes, with a zero-wait OKAY response.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - domain
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - hclk
     - 0x5452_01\ *dd*
     - bits 31:16 0x5452, bits 15:8 version 1, bits 7:0 ``WINDOW_DEPTH``
   * - 0x04
     - ``CTRL``
     - RW
     - hclk
     - 0
     - bit 0 ``RUN``: the issue register may send bundles
   * - 0x08
     - ``TILE_ENABLE``
     - RW
     - hclk
     - 0xFF
     - bit *k* is tile *k*'s ``cfg_enable``
   * - 0x0C
     - ``STATUS``
     - RO
     - hclk
     - bit 0 follows the core, bit 1 is 1 until the reset values are acknowledged
     - bit 0 ``CORE_READY``: the core is out of reset and configured.
       Bit 1 ``CFG_PENDING``: a configuration is due, or the last one sent has not
       yet been acknowledged by the core.
   * - 0x10
     - ``ERROR``
     - RW1C
     - core
     - 0
     - bit 4*k*+*e* is set by program error *e* of tile *k*; writing 1 clears it
   * - 0x14
     - ``COUNTER_CLEAR``
     - WO
     - core
     - 
     - writing 1 to bit 0 clears every counter; reads return 0 with no wait
   * - 0x40 + 0x10*k* + 4*c*
     - ``COUNT``\ *k*\ _\ *c*
     - RO
     - core
     - 0
     - 32-bit wrapping counter of tile *k*: *c* = 0 bundles issued, 1 stall
       cycles, 2 capture rows accepted, 3 result words sent, counted at the
       tile's own ports

Bits not named read as zero and ignore writes.
A write to a read-only register has no effect and is answered as a read of it
would be.
``CTRL`` and ``TILE_ENABLE`` live in the ``hclk`` domain and their values are copied
into the core by configuration transfers.
A write to either register completes with no wait state and marks the
configuration as due.
A new ``TILE_ENABLE`` value reaches the tiles only once no bundle is in flight (see
Configuration transfer).
Rows to a tile must stop before the ``TILE_ENABLE`` write that sets its bit, and may
start again once ``STATUS.CFG_PENDING`` reads 0.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

All traffic between the domains uses one request and acknowledge handshake with
four phases.
The request's data (an operation, a register index and 32 bits of write data) is
held in ``hclk`` registers that no reset changes, and the read data is held in
``clk`` registers that no reset changes.
The slave sends the current ``CTRL`` and ``TILE_ENABLE`` values to the core whenever a
configuration is due and the handshake is idle.
A configuration is due after ``hresetn``, after a write to either register, and
while ``STATUS.CORE_READY`` reads 0.
The core is configured from the first configuration that it receives after
``rst_n`` until its next reset.
Until then it holds ``instr_ready`` and every ``cap_ready`` low, sends no bundle and
answers every other operation without effect.

A configuration whose ``TILE_ENABLE`` value equals the one that the core holds is
taken at once.
One that changes it is taken only when no bundle is in flight to any tile.
While it waits, the issue register sends no bundle, and the bundles in flight finish
under the enables with which they were sent.
A bundle of an enabled tile can still wait in D for its capture word or for room in
egress, and the configuration waits with it.
The core acknowledges a configuration when it takes it.
The core's enables drive the tiles' ``cfg_enable`` inputs, and because each tile
registers its input, a tile acts on a new enable one cycle after the core takes it.

``hclk`` may stop at any time.
The core keeps its configuration, and after ``rst_n`` it is configured once ``hclk``
runs again.

Core-domain registers in reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access to ``ERROR`` or a ``COUNT`` register, or a write to ``COUNTER_CLEAR``,
gets an ERROR response with no effect while ``STATUS.CORE_READY`` reads 0.
If ``STATUS.CORE_READY`` falls while such an access waits, the access gets an
ERROR response at once, and a write may or may not have taken effect.
The core acknowledges every request, and one that it takes while in reset or
before it is configured has no effect.
A write to a core-domain register whose data phase meets ``hresetn`` may still
take effect.
``CTRL`` and ``TILE_ENABLE`` can be read and written at any time.
``hresetn`` alone leaves the core configured, so ``CORE_READY`` keeps reading 1.

Accesses that meet a core update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a ``COUNT`` read while the counter counts
     - the value at the core edge that takes the read; later counts are not included
   * - an ``ERROR`` write of 1 to a bit that a program error sets in the same core cycle
     - the bit stays set
   * - a ``COUNTER_CLEAR`` write in a core cycle in which a counter counts
     - the counter reads 0 afterwards; that count is lost
   * - a ``CTRL`` write while bundles are in flight
     - bundles already sent complete; the issue register stops or starts sending
       one core edge after the edge that takes the new value
   * - a read of ``CTRL`` or ``TILE_ENABLE`` just after a write
     - the written value, although the core may still hold the old one
       (``STATUS.CFG_PENDING`` is then set)

Requests that meet in a tile
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a window entry read and allocated by one bundle
     - the read returns the entry's previous contents
   * - a load while the transpose array is filling
     - the bundle waits in D until the block is complete; the row being written in
       the current cycle counts as present
   * - a capture row offered while the word it would overwrite is unread
     - the row waits in the capture port; it may overwrite the word in the cycle
       in which that word is loaded
   * - an emit with egress full
     - the bundle waits in D, counting the emit that is in X
   * - two emits in one bundle
     - program error 1; the lowest-numbered one is sent

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 4 ``clk`` cycles
     - Clears every tile, the instruction ingress and credits, the register slices,
       the counters, the ``ERROR`` bits and the core's copy of the configuration.
       Bundles, rows and words in flight are lost.
       The ``hclk`` registers keep their values, and the slave sends them again
       once ``STATUS.CORE_READY`` reads 0.
       ``instr_ready`` and ``cap_ready`` are low from the first cycle in which the
       top is in reset until the core is configured, and ``res_valid`` is low from
       the first cycle in which the tile behind it is in reset, one cycle later.
   * - ``hresetn``
     - 2 ``hclk`` cycles
     - Returns ``CTRL`` and ``TILE_ENABLE`` to their reset values, ends any transfer
       on the bus, and sends the reset values to the core.
       The core works under the configuration it holds until they reach it.
       It then stops issuing, and the reset enables reach the tiles once the bundles
       in flight have finished under the enables with which they were sent.
       Counters, ``ERROR`` bits and tile state keep their values.

``rst_n`` is synchronized by two ``clk`` flops and then one reset register for the
top and one in each tile.
``hresetn`` is used directly, because it is synchronous to ``hclk`` and the
master leaves reset on the same edge.
The synchronizer flops of the handshake have no reset, so they hold the true
level on the other side when a reset ends.
A request that is pending when ``hresetn`` is asserted can still return an
acknowledge up to about four ``hclk`` cycles later, so after ``hresetn`` the slave
waits two cycles and then for the acknowledge to read low before it starts a
request.
An access in the first ``hclk`` cycle after ``hresetn`` rises is answered normally.
