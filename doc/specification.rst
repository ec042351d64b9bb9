Tonbridge-LBS specification
===========================

Tonbridge-LBS is a four-port load-balanced cell switch slice in ASAP7, clocked at 1.06 GHz (943 ps). It is one of 32 slices of a
25.6 Tb/s switch and joins four 200G port groups to the fabric. Cells enter on four ingress ports on the west edge, are spread over
four intermediate tiles by a fixed rotation, wait in the tiles' virtual output queues (VOQs), are collected by a second rotation,
and are put back in order per flow by the reorder unit before they leave on four egress ports on the east edge. Nothing is dropped
inside the slice. A cell that can't go on is held at ingress, so every cell that enters also leaves.

The ports, the link protocol, the configuration cells and the registers are given in :doc:`interface`. This page gives the
structure, the sizes and the budgets behind them.

Cells and flows
---------------

A cell is 512 data bits and a 32-bit sideband. A port moves one cell per slot of two cycles as two beats of 256 data bits, so each
internal path carries a lane word of 288 bits and a valid bit per beat. A flow is the traffic from one ingress port to one egress
port, so the slice has sixteen flows. Sideband bits 1 to 0 name the egress port.

Under uniform traffic the slice sustains four cells every two cycles. The reference documents explain why a loss in the middle
stage of a load-balanced switch costs whole packets (Turner and Yamanaka, "Architectural Choices in Large Scale ATM Switches",
section on cell resequencing; Audzevich et al., "Load-Balancing Switch with Finite Buffers", section on buffer overflow), which
is why the design holds cells at ingress instead.

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - level
     - module
     - instances
     - memories
   * - top
     - ``lbs_slice``
     - 1
     - none
   * - tile partition
     - ``lbs_tile``
     - ``u_tile0`` to ``u_tile3``
     - 5 x ``fakeram_256x128``
   * - reorder partition
     - ``lbs_reorder``
     - ``u_reorder``
     - 8 x ``fakeram7_64x256``, 4 x ``fakeram7_64x28``

The partitions are hardened once and instantiated with no parameter override. A tile learns its position from the tied pins
``tile_id``. Every SRAM sits behind a wrapper (``lbs_sram_256x128``, ``lbs_sram_64x256``, ``lbs_sram_64x28``) and every clock gate
behind ``lbs_clock_gate`` (ASAP7 ``ICGx1``, test enable on ``scan_en``).

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - level
     - function
   * - ``lbs_ingress`` (x4)
     - top
     - Pool of four cell entries, one of which is the port register that takes the arriving beats. Window check, queue-limit check, choice and sequence stamp in one
       cycle. Outstanding-cell count per flow.
   * - ``lbs_xbar_in``
     - top
     - First crossbar: in slot t, input i writes tile (i + t) mod 4. Its output register is the west station.
   * - ``lbs_tile``
     - partition
     - Four VOQs of 64 cells, one write and one read per slot, SEC-DED per 64 bits. Reports the occupancy of each VOQ. Carries
       the other tiles' lanes as feedthroughs.
   * - ``lbs_xbar_out``
     - top
     - Second crossbar: tile k serves output (k + t) mod 4.
   * - ``lbs_reorder``
     - partition
     - Per output, a 64-cell resequencing buffer indexed by input and sequence number. In-order release and credit return.
   * - ``lbs_config``
     - top
     - Takes configuration cells from ingress port 0 and answers on egress port 0. Registers, counters and error injection.
   * - ``lbs_egress_merge``
     - top
     - Merges configuration responses into egress port 0.
   * - ``lbs_station``
     - top
     - Pipeline register of a long bus, placed by the floorplan.
   * - ``lbs_event_station``
     - top
     - Pipeline register of the credits and of the egress cell events, cleared with the units' reset.
   * - ``pp_desc_stage`` (x2)
     - top
     - The packet processor's flop stage of the 512-bit descriptor bus.

Reorder window
--------------

``WINDOW`` (W) in ``lbs_pkg`` is the number of cells that a flow may have stamped and not yet credited. Sequence numbers count
modulo 2W. The reorder slot of a cell is its sequence number modulo W, and its reorder SRAM address is input x 16 + slot. The
architects accept W from 12 to 16. W sizes the reorder unit's flop store, and was set after the first synthesis (see the README
for the cell counts that chose it).

The window alone bounds a VOQ: all cells in VOQ q of any tile are outstanding cells of the four flows to output q, at most 4W = 64,
which is the VOQ depth. The reorder unit can always accept a cell, because a flow owns W slots and has at most W cells
outstanding. The long buses therefore carry no back-pressure.

A flow at full rate needs 2 x RTT / 2 = RTT cycles' worth of cells outstanding, one cell per two cycles, so it needs W >= RTT / 2.
The round trip is the sum of the latency bounds plus the queue and reorder waits:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - part of the round trip
     - planned
     - bound
   * - ingress port to SRAM write
     - 7
     - 8
   * - VOQ and reorder waits, three slots
     - 6
     - 6
   * - SRAM read to reorder write
     - 5
     - 10
   * - release
     - 1
     - 1
   * - release to credit counted
     - 4
     - 5
   * - total
     - 23
     - 30

A window of 16 covers 32 cycles, so one flow reaches min(1, 2W/RTT) of the port rate, at least W/16.

Flow control
------------

The ingress keeps, per flow, the next sequence number and the count of stamped cells not yet credited. A cell is held when its
flow's count has reached W, or when the occupancy of its target VOQ, as last reported by the tile of the coming slot, has reached
``QUEUE_LIMIT``. A cell is eligible once its second beat is captured, it is the oldest cell of its flow in the pool, and it is not
held. Order within a flow is kept because only the oldest cell of a flow is eligible.

In each slot a port sends at most one cell, to the tile that the rotation gives. Among the eligible cells it takes the one whose
VOQ in that tile reports the lowest occupancy, the oldest on a tie. This keeps periodic traffic from lining up with the rotation.
A cell passed over in 16 slots while eligible goes first whenever it is not held, so lowest-occupancy choice can't starve it. A
held flow does not block the others while the pool has room.

The pool has four entries. A cell can be chosen only once its second beat is captured, because the sender may pause between beats.
At full load one entry is then always taking the beats of the next cell, so three entries would leave a choice between two cells,
and the periodic pattern of the review would reach only 86% (reference model, ``python3 -m lbs_model figures``). With four entries
the choice is among three complete cells, as the plan intended. An entry takes a new first beat from the cycle after its cell is
chosen.

The queue limit takes values from 1 to 64 (reset value 64). Occupancy reaches the ingress a few cycles late, and a cell chosen in
one slot is counted by its tile only when it is written, so a VOQ can exceed the limit by the cells in flight: at most one per
ingress port towards that tile and one being written, five in all.

Configuration cells bypass the choice into ``lbs_config``, which handles one request at a time. It holds further configuration
cells at port 0 until the egress 0 merge returns its response credit, and the merge sends a waiting response at the next slot
boundary ahead of reorder output 0. A held flow can still block its port once the pool is full of its cells, for example while its
egress is stalled, and configuration cells behind it then wait too.

The configuration unit is placed between ingress port 0, the egress 0 merge and the injection pins on the south edges of the
partitions, so it is a pipeline of four register stages and no decode sits on those long wires. The edges are counted from the one
that takes a request.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - edge
     - step
   * - 0
     - The request register takes the request from ingress port 0. ``request_ready`` is its empty flag, so it stays low until the
       response credit returns.
   * - 1
     - The decode registers take the status, the read source, the counter select and the injection pulses of the request.
   * - 2
     - The request executes. The queue limit or ``INJECT`` is written, and the selected register or counter value is registered.
   * - 3
     - ``response_data`` is formed and offered to the egress 0 merge. The injection pulses and their word and bit leave an
       output stage of their own, so an arm reaches its tile or reorder output with its own word and bit.

The ingress ports read a new queue limit a cycle ahead (``queue_limit_next``), so it acts from the cycle after edge 2, before the
response is offered.

Memories and code words
-----------------------

A tile stores a whole cell in one 640-bit word across its five 128-bit SRAMs. The four VOQs partition the 256 addresses
statically (address = queue x 64 + pointer), so each VOQ is a circular buffer with its own head, tail and count. The tile writes in
the first cycle of a slot and reads in the second.

.. list-table:: Tile SRAM word
   :header-rows: 1
   :widths: 40 20 40

   * - content
     - code
     - bits
   * - cell data, eight words of 64 bits
     - (72,64) SEC-DED
     - 576
   * - sideband
     - (39,32) SEC-DED
     - 39
   * - source port and sequence number, copy A
     - (12,7) SEC-DED
     - 12
   * - the same, copy B
     - (12,7) SEC-DED
     - 12
   * - total used of 640
     -
     - 639

In the reorder unit each output has RAM A (``fakeram7_64x256``, first beat), RAM B (``fakeram7_64x256``, second beat) and RAM C
(``fakeram7_64x28``, sideband bits 27 to 0). Sideband bits 31 to 28, the nine parity bits (one per 64 data bits, one for the
sideband), the tile's error flag and a valid bit are held in a flop store of 4 x W entries per output, since no SRAM column is left
for them.

Latency budget
--------------

Counted in clock edges, without contention.

.. list-table::
   :header-rows: 1
   :widths: 25 55 10 10

   * - path
     - stages
     - design
     - bound
   * - ingress port to tile SRAM write
     - first beat taken 0, second beat taken 1, stamped 2, west station 3, tile input register 4, second beat at tile input 5,
       encoded and written 6, plus up to one cycle of slot alignment
     - 7
     - 8
   * - tile SRAM read to reorder write
     - read 0, read register 1, corrected first beat out 2, reorder input 3, second beat at reorder input 4, RAMs A, B and C 5
     - 5
     - 10
   * - release to ingress credit
     - release 0, reorder credit register 1, south-strip station 2, ingress credit register 3, count updated 4
     - 4
     - 5
   * - descriptor bus
     - stage 1, stage 2
     - 2
     - exactly 2

The latency testbench measures each path on every tile and output, on the RTL and on the final netlists
(``tests/latency/results.rst``).

Clocks, modes and reset
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - clock port
     - ``clk``, SDC clock ``core_clk``
   * - modes
     - ``func`` at 943 ps, ``shift`` at 10.0 ns
   * - uncertainty
     - 28 ps setup, 8 ps hold, in both modes
   * - corners
     - SS (0.63 V, 100 C) for setup and hold, FF for hold, TT for power, 5% on-chip variation
   * - reset
     - ``rst_n``, active low, synchronous to ``clk``, pipelined to each partition

There is one clock and no asynchronous domain. ``rst_n`` is registered at the west edge, and that first stage clears every
``ig<p>_ready``. A second stage drives the partitions, and every level registers it once more, so all levels leave reset on the
same edge and their slot counters agree. The reset window seen at the ports is given in :doc:`interface`.

Full scan uses ASAP7 ``SDFH`` flops, swapped in by the flow. The top has 16 chains: two in each tile, four in the reorder unit and
four in the top's own logic. Clock gates take ``scan_en`` as their test enable.

Port budgets count from the mean clock arrival at the registers, so the top's flops are balanced to the partitions' insertion
delay. The partition budgets are derived in :doc:`partition_budgets`.

Floorplan
---------

The top outline is a 2:1 rectangle with its long side east-west. Data flows from west to east: ingress and the first crossbar in
the west region, the four tiles side by side, the second crossbar in the channel east of tile 3, the reorder unit, and the egress
buffers in the east strip. The descriptor bus crosses the middle third from north to south over tile 2 on M7. Occupancy runs west
in the north strip and credits run west in the south strip. Partitions route on M1 to M6 and the top on M1 to M7. M8 and M9 carry
power only. Channels between partitions are at most 12 um wide. The outlines, macro places, pin sides and track budgets are in
:doc:`floorplan`, and the long buses in :doc:`bus_plan`.

Power
-----

The top grid is an M8 and M9 mesh fed at the bump sites, no denser than one feed per rail every 50 um, and joined to the
partitions' M6 supply pins. Static drop is held to 2.5% at the top and 0.5% in each partition, so that the sum stays within the 3%
per rail. For drop analysis an SRAM draws 4.0 mW (256x128), 2.5 mW (64x256) or 0.6 mW (64x28). Figures that rest on these and on
the SRAMs' typical-only timing views are estimates.
