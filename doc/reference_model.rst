Reference model
===============

The reference model is a cycle-level Python model of the slice, written from :doc:`interface` and the flow control and latency
budget of :doc:`specification`. For a stimulus of beats on the four ingress ports, ``eg<p>_ready`` patterns and configuration
requests, it gives every egress cell in order on each port, with its data, sideband, ``err`` and ``eg0_config``, and every
configuration response. It also measures the throughput of the traffic patterns of the verification plan. It needs only the
Python standard library, and pytest for its tests. It lives in ``model/lbs_model`` and its tests in ``model/tests``.

What it models
--------------

Each ingress port has a pool of four entries, one of which takes the beats of the arriving cell. ``ig<p>_ready`` is high while a
cell is open or an entry is free. In the second cycle of every slot each port chooses among the cells whose second beat is
captured, which are the oldest of their flow in the pool and are not held, by the rule of the specification: a cell passed over in
16 slots first (the oldest such), else the lowest reported occupancy of its queue in the tile of that slot, the oldest on a tie.
The chosen cell is stamped with the next sequence number of its flow modulo 2W and leaves its entry, which takes a new first beat
from the next cycle on. A cell is held when its flow has W cells stamped and not credited, or when the reported occupancy of its
queue has reached ``QUEUE_LIMIT``.

The tiles write in the first cycle of a slot and read in the second. Tile k writes the cell of input (k - t) mod 4 in slot t and
reads the head of the queue whose output its read lane serves. Each reorder output keeps a buffer indexed by input and sequence
number modulo W, releases one cell per slot round-robin among the inputs whose next cell is present, and returns a credit for it.
A release needs room in a two-cell egress buffer of that output. Egress 0 merges configuration responses at slot boundaries.

The model uses these delays, taken from the latency budget. The first beat of a cell taken in cycle a reaches the tile SRAM in cycle
a + 7 or a + 8.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - path
     - cycles
     - parameter
   * - choice to tile SRAM write
     - 5
     - ``write_delay``
   * - tile occupancy register to the choice that uses it
     - 3
     - ``occupancy_age``
   * - tile SRAM read to reorder RAM B write (release from the next cycle)
     - 5
     - ``read_delay``
   * - release to ingress credit count updated
     - 4
     - ``credit_delay``
   * - release to first beat offered on egress
     - 2
     - ``egress_delay``
   * - request taken from the pool to register access, then to response offered
     - 2, 1
     -

With these delays a port's choice sees a tile's occupancy without the cells chosen for that tile in the last four slots, so a
queue can pass the limit by five cells at most, as the specification allows. The single-flow round trip, from a cell's choice to
the first choice that can use its credit, is 24 cycles.

Running it
----------

Run the 76 tests from ``model/``. They take about 10 seconds on one core::

    cd model
    python3 -B -m pytest -p no:cacheprovider tests

The figures below come from::

    python3 -B -m lbs_model figures --out ../build/model/figures.tsv

To get the expected output of a stimulus, write it as JSON and run ``python3 -B -m lbs_model run STIMULUS.json --out
EXPECTED.json``. The result lists the egress cells per port (data, sideband, ``err``, ``config``, cycles of the first and second
beat), the decoded responses and the final register values.

.. list-table:: Stimulus file
   :header-rows: 1
   :widths: 25 75

   * - key
     - content
   * - ``cycles``
     - cycles to run
   * - ``parameters``
     - optional overrides of ``Parameters``, for example ``{"window": 12}``
   * - ``ingress``
     - four lists, one per port, of cells ``{"time", "data", "side", "gap"}``, single beats ``{"time", "last", "data", "side"}``
       or requests ``{"time", "config": {"opcode", "tag", "address", "value"}}``. A ``time`` is the first cycle in which the item
       may be offered, and ``gap`` the idle cycles before the second beat.
   * - ``egress_ready``
     - optional, four strings of ``0`` and ``1`` repeated over the cycles, for example ``"110"``

Numbers may be given as integers or as strings such as ``"0x1F"``. Cycle 0 is the first cycle out of reset and the first cycle of
slot 0.

Throughput
----------

Every port offers cells back to back from cycle 0 and every ``eg<p>_ready`` is high. A figure is the count of cells whose second
beat leaves in 10,000 slots after 1,000 slots of warm-up, per four cells per slot (seed 1). Each pattern then drains, and the run
checks order per flow and that no cell is lost.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - pattern
     - model
     - plan
   * - frame-uniform
     - 100.00%
     - 99.98%, at least 99.0% required
   * - independent random destinations
     - 96.50%
     - about 97%, not bound
   * - periodic, cell n of input i to output (i + n) mod 4
     - 100.00%
     - 99.8%
   * - single flow, W = 16
     - 100.00%
     - min(1, 2W/RTT) = 100%
   * - single flow, W = 12
     - 100.00%
     - 100%
   * - single flow, W = 8 (outside the accepted range)
     - 66.60%
     - 2W/RTT = 66.67%

The pool has four entries because a cell is chosen only after its second beat. Under full load one entry is always still taking
the beats of the next cell when the port chooses, so with three entries the choice is between two cells and the periodic pattern
reaches only 86.21%. It reaches 100.00% if a cell can be chosen in the cycle in which its second beat is taken (``cut_through``),
or with the fourth entry. The pool must also take a new first beat in the cycle after the choice: if the chosen cell keeps its
entry for two more cycles (``pool_hold=2``), periodic falls to 85.98%. A FIFO ingress gives 91.67% and 43.17%. The same command
prints these variants.

The figures need a long warm-up. With 150 slots of warm-up and 1,000 measured, frame-uniform reads 97.75% and periodic 69.4%,
because the queues and windows are still filling, while after 1,000 slots both read 100.00%. The slice testbench therefore warms
its uniform runs up for 2,000 cycles.

In the starvation case, inputs 1 to 3 send to output 0 without a break and input 0 sends cell X to output 0 after 200 cells that
alternate between outputs 1 and 2. Egress ports 1 and 2 are held low for the first 400 cycles, so that the pool of input 0 is
full when X arrives. X waits 3 slots in its pool and leaves the slice 27 cycles after its first beat. Queue 0 reports zero in some
tile every few slots here, so X is not passed over for long. The test of the 16-slot rule therefore reports queue 0 of every tile
20 cells fuller than it is. X then goes after exactly 16 slots, and without the rule it is still waiting when the run ends, 1,375 slots later.

Tests
-----

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - what it checks
   * - ``test_traffic.py``
     - order and no loss on each pattern, with and without egress back-pressure; frame-uniform and periodic at least 99%, random
       at least 90%; single-flow rate within 1% of min(1, 2W/RTT) for W of 16, 12 and 8; the starvation bound; the 16-slot rule
       with and without it; a FIFO ingress below 95% and 60%
   * - ``test_holds.py``
     - window hold, a held flow passed by others while the pool has room, every port blocked once its pool holds cells for a
       stalled egress, queue-limit hold within the limit plus five
   * - ``test_config.py``
     - reset values, response cells, the cycles of a request's execution and response, every kind of refused write with the register unchanged, queue-limit writes, the injection
       register, a stalled egress 0, responses merged with data on egress 0, cell and framing counters, sideband bit 2 on ports 1
       to 3
   * - ``test_errors.py``
     - single and double errors in every tile word kind, a double error in both metadata copies, reorder parity errors, an
       injection that waits for its place, a disarmed injection
   * - ``test_command.py``
     - a stimulus file through ``run``

To check that the tests catch a broken model, the defaults were changed once by hand and the traffic tests run again:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - result
   * - FIFO ingress (``fifo=True``)
     - frame-uniform (91.08%), random (89.59%) and both 16-slot rule tests fail, and periodic falls to 43.01%
   * - no starvation counter (``starvation_slots=0``)
     - the 16-slot rule test fails, because cell X never leaves

Decisions
---------

Where the specification leaves a choice, the model takes the following one. A testbench that compares against the model must
allow for them.

- A request leaves the pool in a choice cycle when the configuration unit is free, is executed two cycles later and its response is
  offered in the next cycle, which begins a slot. A lone request is therefore answered 4 or 5 cycles after its last beat, where
  :doc:`interface` gives 7 or 8 for the slice. The unit is free again two cycles after the response's second beat is taken. While a
  response waits, no data cell starts on egress 0 in the second cycle of a slot.
- Status is checked in this order: opcode (4), address (1), read-only (3), value (2).
- ``INJECT`` reads back the defined fields of the last accepted write, with bit 0 showing whether the injection still waits. Word
  and bit are checked only when bit 0 is set. A write with bit 0 clear is always accepted and disarms.
- The "next cell stored" is the first cell written at that place in a cycle after the write is executed.
- A cell is passed over in a slot when it was eligible and another cell was sent. Slots in which it is held do not count.
- ``CELLS_IN`` counts when the second beat is taken, ``CELLS_OUT`` when it is sent. The model reads counters at its own timing, so
  compare counters only when the slice is idle.
- A release does not wait for ``eg<p>_ready`` itself but for room in the two-cell egress buffer. With an egress held low, W + 2
  cells of a flow leave the ingress before the window holds it.
- A tile may read a cell in the slot in which it was written.

What it leaves out
------------------

The model has no reset in mid-traffic, no scan and no descriptor bus. A double error in both metadata copies can't be made through
``INJECT``, which damages one word of one cell, so the model reaches that case only through ``Slice.damage_next_cell``.

The model follows the specification, not the RTL, so its cycle numbers are not the RTL's. The RTL, for example, writes a cell to
its tile 6 or 7 cycles after its first beat (``tests/latency/results.rst``) where the model takes 7 or 8. Order per flow, data,
sideband, ``err``, the responses and the counters at rest are what a testbench should compare.
