Interface of lbs_slice
======================

The slice joins four ingress ports on the west edge to four egress ports on the east edge. Cells of 512 data bits and a 32-bit
sideband cross it as two beats of 256 bits each. All ports are synchronous to ``clk``. A cycle is the period before a rising edge
of ``clk``, and a signal in cycle c has the value sampled at the edge that ends c. This page gives everything that is seen at the
ports and in the configuration registers, and the contract between the top and its partitions.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock, 1.06 GHz (943 ps) in functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - reset, active low, synchronous to ``clk``
   * - ``ig<p>_valid``
     - in
     - 1
     - ingress port p (0 to 3) offers a beat
   * - ``ig<p>_ready``
     - out
     - 1
     - ingress port p takes the beat in this cycle
   * - ``ig<p>_last``
     - in
     - 1
     - the beat is the second of its cell
   * - ``ig<p>_data``
     - in
     - 256
     - beat data, bits 255 to 0 of the cell in the first beat, 511 to 256 in the second
   * - ``ig<p>_side``
     - in
     - 32
     - cell sideband, read with the first beat and ignored with the second
   * - ``eg<p>_valid``
     - out
     - 1
     - egress port p offers a beat
   * - ``eg<p>_ready``
     - in
     - 1
     - the traffic manager takes the beat in this cycle
   * - ``eg<p>_last``
     - out
     - 1
     - the beat is the second of its cell
   * - ``eg<p>_err``
     - out
     - 1
     - the cell carries an uncorrectable or detected error (both beats)
   * - ``eg<p>_data``
     - out
     - 256
     - beat data, as at ingress
   * - ``eg<p>_side``
     - out
     - 32
     - the cell's sideband, on both beats
   * - ``eg0_config``
     - out
     - 1
     - the cell on egress port 0 is a configuration response (both beats); low for every data cell
   * - ``desc_in``
     - in
     - 512
     - descriptor bus of the packet processor, north edge
   * - ``desc_out``
     - out
     - 512
     - ``desc_in`` delayed by exactly two cycles, south edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``
     - in
     - 16
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - scan chain outputs

Link protocol
-------------

Ingress and egress ports are valid/ready links. A beat is transferred in a cycle in which both ``valid`` and ``ready`` are high.
Once ``valid`` is high it stays high, with data, sideband and ``last`` unchanged, until the beat is transferred. ``ready`` may
change in any cycle and does not wait for ``valid``. The sender may leave any number of idle cycles between the two beats of a cell.

A cell is a beat with ``last`` low followed by a beat with ``last`` high. Framing is recovered as follows, at ingress and at egress
alike:

- A beat with ``last`` low always starts a new cell. At ingress, an unfinished cell is then discarded and counted as a framing error.
  A receiver of egress cells must discard an unfinished cell in the same way.
- At ingress, a beat with ``last`` high that arrives while no cell is open is discarded and counted as a framing error.

The slice never sends a beat with ``last`` high without the first beat of the same cell ahead of it, except across a reset (see
below).

Sideband
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - meaning
   * - 1 to 0
     - destination egress port
   * - 2
     - on ingress port 0, marks a configuration cell. On ports 1 to 3 it is an ordinary bit and is delivered unchanged.
   * - 31 to 3
     - delivered unchanged

Every data cell that is accepted leaves on the egress port named by its sideband bits 1 to 0, with its data and sideband
unchanged and ``eg<p>_config`` low. Cells of one flow (one ingress port to one egress port) leave in the order in which they
entered. Cells of different flows may leave in any order. Each egress port serves the ingress ports round-robin among those whose
next cell is ready to leave, starting from ingress port 0 after reset. Nothing is dropped inside the slice. A cell is held at ingress instead,
so a port may deassert ``ready`` for as long as its held cells wait.

Throughput
~~~~~~~~~~

Each port moves one cell per slot of two cycles. Under uniform traffic, in which every input sends one cell to each output in each
frame of four cells, the slice delivers four cells every two cycles once its queues have settled, within 2,000 slots of full load
from an empty slice. A single flow reaches min(1, 2W/RTT) of the port rate, where W is the reorder window (16) and RTT the credit
round trip in cycles (at most 30 with every latency bound at its limit).

Holds
~~~~~

A cell in the ingress pool is held when its flow has W cells stamped and not yet credited (the window), or when the last reported
occupancy of its target queue in the tile of the coming slot has reached ``QUEUE_LIMIT``. The limit is a policy and can be exceeded
by the cells in flight, at most five. Under the queue limit, the shares of the ingress ports in one output are free.

Each port has a pool of four cell entries, so that three complete cells can be chosen from while the fourth takes the arriving
beats. While the pool has room, a held flow does not block the others, and the order of cells of different flows is free. Each
egress port buffers up to two released cells, and a cell is credited when it is released, so a flow behind a stalled egress port
takes W + 6 cells before its pool is full. Once the pool is full of held cells, ``ig<p>_ready`` stays low until one of them can
leave.

Among the cells of its pool that are the oldest of their flow and not held, a port sends in each slot the one whose queue in that
slot's tile reports the lowest occupancy, the oldest on a tie. A cell that is not held and has been passed over in 16 slots goes
first whenever it is not held, the oldest such cell first, so no cell waits without limit while it is eligible.

Configuration
-------------

Configuration requests are cells on ingress port 0 with sideband bit 2 set. Their responses leave on egress port 0 with
``eg0_config`` high, ``eg0_err`` low and sideband 0x0000_0004. The slice handles one request at a time, in the order in which the
requests arrive. While a response waits for egress port 0, further configuration cells are held at ingress port 0, and data cells
behind them in the pool can still leave. A waiting response is sent at the next slot boundary ahead of the next cell of reorder
output 0. A data cell whose first beat has been sent on egress port 0 is completed first. Without other traffic on egress port 0,
the first beat of a response is offered 7 or 8 cycles after the last beat of its request is taken on ingress port 0, depending on
the slot phase.

Request and response cells use the first beat only. The second beat of a request is ignored, and that of a response carries zeros.

.. list-table:: Request, first beat
   :header-rows: 1
   :widths: 20 80

   * - data bits
     - field
   * - 7 to 0
     - opcode: 0x01 read, 0x02 write
   * - 15 to 8
     - tag, returned in the response
   * - 31 to 16
     - register address
   * - 63 to 32
     - write value
   * - 255 to 64
     - ignored

.. list-table:: Response, first beat
   :header-rows: 1
   :widths: 20 80

   * - data bits
     - field
   * - 7 to 0
     - opcode of the request
   * - 15 to 8
     - tag of the request
   * - 31 to 16
     - register address of the request
   * - 63 to 32
     - value of the register after the request (0 where status is not 0)
   * - 71 to 64
     - status: 0 done, 1 unknown address, 2 value out of range, 3 register is read-only, 4 unknown opcode. An unknown opcode
       gives 4 at any address.
   * - 255 to 72
     - zero

A refused write (status other than 0) leaves the register unchanged.

Registers
~~~~~~~~~

All registers are 32 bits wide. Counters count up from zero after reset and stop at 0xFFFF_FFFF.

.. list-table::
   :header-rows: 1
   :widths: 12 20 8 12 48

   * - address
     - name
     - access
     - reset
     - function
   * - 0x0000
     - ``ID``
     - RO
     - 0x4C42_5331
     - identifies the slice
   * - 0x0001
     - ``WINDOW``
     - RO
     - W
     - reorder window per flow
   * - 0x0002
     - ``QUEUE_LIMIT``
     - RW
     - 64
     - queue occupancy at which a cell is held; values 1 to 64, others refused with status 2
   * - 0x0003
     - ``STATUS``
     - RO
     - 0
     - bit k (k = 0 to 3): tile k met a double error in both metadata copies (sticky until reset)
   * - 0x0004
     - ``INJECT``
     - RW
     - 0
     - error injection, see below
   * - 0x0010 + k
     - ``CORRECTED<k>``
     - RO
     - 0
     - cells of tile k in which a single error was corrected, in any word
   * - 0x0014 + k
     - ``UNCORRECTED<k>``
     - RO
     - 0
     - cells of tile k delivered with ``err`` because of a double error in data, sideband or one metadata copy
   * - 0x0018 + k
     - ``FATAL<k>``
     - RO
     - 0
     - cells of tile k discarded because both metadata copies held a double error
   * - 0x001C + o
     - ``PARITY<o>``
     - RO
     - 0
     - parity errors found at release on reorder output o
   * - 0x0020 + p
     - ``FRAMING<p>``
     - RO
     - 0
     - framing errors on ingress port p
   * - 0x0024 + p
     - ``CELLS_IN<p>``
     - RO
     - 0
     - data cells accepted on ingress port p
   * - 0x0028 + p
     - ``CELLS_OUT<p>``
     - RO
     - 0
     - data cells sent on egress port p

A write to the queue limit during traffic takes effect for the choices made from the cycle after the write, before its response
is sent. Cells already sent are not affected, so a queue can stay above a lowered limit until it drains.

Error injection
~~~~~~~~~~~~~~~

A write to ``INJECT`` with bit 0 set arms one injection, which damages the next cell stored at the chosen place. Each place
(each tile and each reorder output) holds at most one armed injection, and a new one replaces the one waiting there. A write
with bit 0 clear disarms the injection waiting at the place that it names, and injections waiting elsewhere stay armed. Bit 0
reads 1 while any armed injection waits. The arm or disarm reaches its place before the first beat of the write's response is
offered on egress port 0.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 0
     - arm
   * - 1
     - double: damage bits ``BIT`` and ``BIT + 1`` (modulo the word width), else bit ``BIT`` alone
   * - 2
     - place: 0 a tile, 1 the reorder unit
   * - 4 to 3
     - tile number, or reorder output
   * - 11 to 8
     - word: in a tile 0 to 7 the data words, 8 the sideband word, 9 and 10 the two metadata copies, 11 both metadata copies at
       once; in the reorder unit 0 to 7 the parity bits of the data words, 8 that of the sideband. Other values are refused with
       status 2.
   * - 22 to 16
     - ``BIT``: bit of the code word (0 to 71 for data, 0 to 38 for the sideband, 0 to 11 for metadata, the same bit in both
       copies for word 11); ignored in the reorder unit. Values past the word are refused with status 2.

Bits 7 to 5, 15 to 12 and 31 to 23 are ignored. A read returns the fields of the last accepted write, those bits as zero, and bit
0 as above.

In a tile the damage is applied to the code word as it is written to the SRAM. Each code word is systematic, with the data bits
first: bits 63 to 0 of a data word hold data bits 64w+63 to 64w of the cell and bits 71 to 64 the check bits; bits 31 to 0 of the
sideband word hold the sideband; bits 6 to 0 of a metadata copy hold the source port (bits 6 to 5) and the sequence number. On
read, a single error is corrected and its cell counted in ``CORRECTED<k>``. A double error in a data or sideband word is delivered
with ``eg<p>_err`` set and the word's bits as stored, that is, with both damaged bits inverted where they are data bits. A double
error in one metadata copy is corrected from the other copy, and the cell leaves intact with ``eg<p>_err`` set. A double error in
both copies is fatal: the cell is discarded, ``FATAL<k>`` and ``STATUS`` bit k are set, and its flow stalls until reset.

In the reorder unit the damage inverts the stored parity bit of the chosen word (and of the next word when double), so the cell
leaves intact with ``eg<p>_err`` set and ``PARITY<o>`` counts it once.

Reset
-----

``rst_n`` may be low for any number of cycles, one or more. With ``rst_n`` low in cycles a to b, every ``ig<p>_ready`` is low in
cycles a+1 to b+4 and high from b+5, and a transfer offered in cycle b+5 is taken. The logic behind the ports, in the top and in
every partition, is in reset in cycles a+3 to b+3, and every ``eg<p>_valid`` is low in cycles a+4 to b+4. A beat offered on an
egress port before a+4 can still be transferred.

A cell that is not complete at ingress when reset is asserted is discarded whole. A cell that is stored in the slice is lost. At
egress, a cell whose first beat was sent before reset may never get its second beat, and the traffic manager discards it when the
next beat with ``last`` low arrives.

Descriptor bus
--------------

``desc_out`` equals ``desc_in`` two cycles earlier. The bus has no reset and no valid bit.

Latency
-------

Without contention, the first beat of a cell is offered on its egress port at most 25 cycles after its first beat is taken. The
internal bounds below also hold without contention and are measured in cycles by the latency testbench.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - bound
     - design
   * - ingress port (first beat taken) to tile SRAM write
     - 8
     - 8 at most
   * - tile SRAM read to reorder RAM B write
     - 10
     - 5
   * - reorder release to ingress credit count updated
     - 5
     - 4
   * - ``desc_in`` to ``desc_out``
     - exactly 2
     - 2

Contract between the top and its partitions
-------------------------------------------

This part is for the designers of the top and the partitions, and for integration.

Slot phase
~~~~~~~~~~

The top registers ``rst_n`` twice (the west stage and one more stage) and drives the result to the ``rst_n`` pin of every partition.
Each partition, and the top's own logic, registers it once more, so every level leaves reset on the same clock edge. In the cycle
n after that edge (n = 0 for the first cycle out of reset), the phase is n mod 2 and the slot counter is (n div 2) mod 4 at every
level. Phase 0 is the first cycle of a slot.

Lanes
~~~~~

Every internal path carries 289 bits per beat, a lane word:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - bits
     - first beat (phase 0)
     - second beat (phase 1)
   * - 255 to 0
     - cell data 255 to 0
     - cell data 511 to 256
   * - 287 to 256
     - sideband
     - stamp: bits 4 to 0 sequence number, 6 to 5 source port, 7 error flag (read lanes only), others zero
   * - 288
     - valid
     - valid

A lane carries a cell as its first beat in a phase 0 cycle and its second beat in the next cycle, with valid high in both.

Lane buses are interleaved bit by bit at the partition edges: bit b of lane l is bit 4b + l of a four-lane bus and bit 3b + l of a
three-lane bus.

.. list-table:: ``lbs_tile`` ports
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the top's second reset stage
   * - ``tile_id``
     - in
     - 2
     - position k of the tile, tied at the top
   * - ``wr_in``
     - in
     - 4 x 289
     - write lanes from the west; lane 0 is this tile's
   * - ``wr_out``
     - out
     - 3 x 289
     - ``wr_in`` lanes 1 to 3 passed on as lanes 0 to 2, without a register
   * - ``rd_in``
     - in
     - 3 x 289
     - read lanes from the west neighbour (its lanes 1 to 3)
   * - ``rd_out``
     - out
     - 4 x 289
     - lanes 0 to 2 are ``rd_in`` lanes 0 to 2, without a register; lane 3 is this tile's read data, registered
   * - ``occupancy``
     - out
     - 4 x 7
     - cells in queue q at bits 7q+6 to 7q, registered
   * - ``inject_arm``, ``inject_double``
     - in
     - 1
     - arm an injection at this tile (one-cycle pulse; a pulse with ``inject_arm`` low and ``inject_disarm`` high disarms)
   * - ``inject_disarm``
     - in
     - 1
     - disarm a waiting injection
   * - ``inject_word``, ``inject_bit``
     - in
     - 4, 7
     - the word and bit to damage, held with the pulse
   * - ``inject_pending``
     - out
     - 1
     - an armed injection waits for its cell
   * - ``event_corrected``, ``event_uncorrected``, ``event_fatal``
     - out
     - 1
     - one-cycle pulses, one per counted event
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     - two scan chains; ``scan_out`` is tied low in the RTL and stitched by the flow

In slot t, the cell on write lane 0 of tile k came from ingress port (k - t) mod 4, and tile k drives on its own read lane a cell
of queue (k + t) mod 4, which the second crossbar takes to reorder output (k + t) mod 4 in the same cycle. A tile takes a cell
for queue q when the cell's sideband bits 1 to 0 equal q.

.. list-table:: ``lbs_reorder`` ports
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and the top's second reset stage
   * - ``rx``
     - in
     - 4 x 289
     - one lane per output, interleaved; a cell for output o arrives on lane o
   * - ``eg_valid``, ``eg_ready``, ``eg_last``, ``eg_err``
     - out, in, out, out
     - 4 each
     - egress link of output o at bit o
   * - ``eg_data``
     - out
     - 4 x 256
     - output o at bits 256o+255 to 256o
   * - ``eg_side``
     - out
     - 4 x 32
     - output o at bits 32o+31 to 32o
   * - ``credit_valid``
     - out
     - 4
     - one-cycle pulse: output o released a cell, registered
   * - ``credit_port``
     - out
     - 4 x 2
     - source port of that cell at bits 2o+1 to 2o
   * - ``inject_arm``
     - in
     - 4
     - arm an injection at output o (one-cycle pulse)
   * - ``inject_disarm``
     - in
     - 4
     - disarm a waiting injection at output o
   * - ``inject_word``, ``inject_double``
     - in
     - 4, 1
     - the parity bit to invert, held with the pulse
   * - ``inject_pending``
     - out
     - 4
     - an armed injection waits at output o
   * - ``event_parity``
     - out
     - 4
     - one-cycle pulse per parity error found at release on output o
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains; ``scan_out`` is tied low in the RTL and stitched by the flow
