Model checking
==============

The window, credit and resequencing protocol is checked with two Murphi models in ``model/murphi``. The first one follows the
messages of a flow from the ingress window through the tiles to the reorder slots and back as credits. The second one follows
one reorder output cycle by cycle, with its RAMs, valid bits and release pipeline. Both are run at the smallest size at which
requests collide: two inputs, one output and a window of W = 2, so sequence numbers count modulo 4.

Run them with ``make -C model model``. The Makefile installs the Debian package ``rumur`` if the machine lacks it, generates each
verifier, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with four threads and a limit of 300 s. It fails when a check
fails, when a verifier runs past the limit, or when the tool is missing. Generated C, binaries and logs go to ``build/model``,
where each log keeps the full counterexample trace.

.. list-table:: Make targets in ``model``
   :header-rows: 1
   :widths: 25 75

   * - target
     - what it runs
   * - ``model``
     - ``lbs_protocol``, ``lbs_reorder_pipe`` with the split write schedule, and the same model with the joint schedule
   * - ``model-broken``
     - three deliberately broken variants, derived by ``sed``; passes only if the checker reports the expected error for each
   * - ``model-wide``
     - the models at three inputs and at W = 3 (protocol) or W = 4 (pipeline); not part of ``model``

Protocol model
--------------

``lbs_protocol.m`` holds, for each input, the ingress state of its flow (next sequence number, cells stamped and not credited), the
output's VOQ in each of the four tiles, the reorder slots of the flow and its expected sequence number, and the credits on their
way back. An idle field, such as a VOQ entry past the count or the cell of an empty reorder slot, is undefined.

The rules are the messages of the protocol:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - rule
     - effect
   * - ``stamp``
     - While the flow has fewer than W uncredited cells, ingress stamps the next sequence number and appends the cell to the VOQ
       of any tile.
   * - ``deliver``
     - A tile sends the head of its VOQ to the reorder slot (sequence number modulo W) of the cell's input.
   * - ``release``
     - The reorder unit releases the cell in the expected slot of a flow, advances the expected sequence number and sends a
       credit.
   * - ``credit``
     - A credit reaches ingress and the flow's uncredited count drops by one.

Every rule may fire at any time. The tiles are a Murphi scalarset, so the checker also uses their symmetry, and a cell can
overtake a cell of its own flow that waits in another tile. Because the model does not follow the two rotations, it covers every
order that they can produce and more. Credits may take any time to return.

.. list-table:: Checks of the protocol model
   :header-rows: 1
   :widths: 40 15 45

   * - check
     - kind
     - what it catches
   * - cell arrived at an occupied reorder slot
     - error
     - a slot written twice before its release
   * - cell outside the window of its flow
     - error
     - a cell whose sequence number is not within W of the expected one
   * - credit for a flow with no outstanding cell
     - error
     - a credit that no stamped cell accounts for
   * - released cell belongs to another input, released cell out of order
     - error
     - data and order at the egress port, checked by a monitor with its own expected sequence number per flow
   * - one owner per reorder slot
     - invariant
     - two cells of a flow in flight that map to the same slot (ownership)
   * - reorder slot holds its own cell
     - invariant
     - a valid slot whose cell has another input or another slot number
   * - every uncredited cell is accounted for
     - invariant
     - a cell or credit lost or duplicated between ingress and the reorder unit
   * - deadlock
     - checker
     - a state with no transition out of it (Rumur's stuttering mode)
   * - every stamped cell can be released and credited
     - liveness
     - a state from which no path leads back to every flow fully credited

Reorder pipeline model
----------------------

``lbs_reorder_pipe.m`` advances one clock cycle per rule. A rule chooses whether the first beat of a cell arrives (only in
phase 0, at most one cell per slot, and only a cell in its flow's window that has not arrived yet) and whether the egress buffer
has room. The second beat follows in the next cycle, carrying the stamp as the lane format of :doc:`interface` gives it. The model
keeps every table of one output: RAM A, RAM B, RAM C, the flop store row, the valid bits, the registered presence bit of each
input's expected cell, the expected sequence number per input and the round-robin pointer.

Each RAM entry and store row holds the tag (input and sequence number) of the cell written into it and is undefined again from the
cycle in which the release reads it. A write to an entry that is still defined is an overwrite before release, and a read of an
undefined entry is a read before the write has completed. The number of accesses to each RAM is counted in every cycle.

Two write schedules are checked. The split schedule is the default, and ``JOINT_WRITE: true`` selects the joint one, which is the
one that ``lbs_reorder_output`` implements. For a cell whose first beat arrives in cycle n (phase 0):

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - cycle
     - split schedule
     - joint schedule
   * - n
     - first beat registered
     - first beat registered
   * - n + 1
     - RAM A and RAM C written at the address taken from the stamp on the lane
     - second beat and stamp registered
   * - n + 2
     - RAM B and store row written, valid bit set at the end of the cycle
     - RAM A, B, C and store row written, valid bit set at the end of the cycle
   * - n + 3
     - earliest release decision
     - earliest release decision, which reads RAM A, B and C
   * - n + 4
     - RAM A and RAM C read
     - valid bit cleared at the end of the cycle
   * - n + 5
     - RAM B read
     -

In both schedules the decision is taken in phase 1, only while the egress buffer has room, round-robin among the inputs whose
presence bit is set, starting after the input served last. It registers the store row, advances the expected sequence number
and the pointer, and returns the credit. The split schedule clears the valid bit at the decision. The presence register is loaded
in every cycle from the new valid bits at the expected slot before this cycle's advance, as in ``lbs_reorder_store``. There is no
bypass from an arriving cell to the decision, and none is needed: an output receives at most one cell per slot and releases at
most one, and the decision sees a cell in the cycle after its last RAM write.

The credit counts at ingress in the cycle it is sent. That is the hardest case for the reuse of a slot, because a longer credit
path only delays the next cell of the slot.

.. list-table:: Checks of the pipeline model
   :header-rows: 1
   :widths: 40 15 45

   * - check
     - kind
     - what it catches
   * - RAM A, RAM B or RAM C accessed twice in one cycle
     - error
     - a port conflict on a single-port RAM
   * - RAM word or store row overwritten before release
     - error
     - a slot written again before its cell has been read
   * - cell written to an occupied reorder slot
     - error
     - a write while the slot's valid bit is still set (the assertion in ``lbs_reorder_store``)
   * - release reads a word whose write has not completed, release reads another cell
     - error
     - data of the released cell
   * - cell leaves out of order
     - error
     - order per flow at the egress monitor
   * - credit for a flow with no outstanding cell
     - error
     - a credit that no cell in the window accounts for
   * - valid slot holds a whole cell
     - invariant
     - a valid bit set before all three RAMs and the store row hold the cell
   * - expected cell is outstanding
     - invariant
     - a valid expected slot that holds a cell from outside the window
   * - presence register is exact at the decision
     - invariant
     - a presence bit that lags the valid bits in phase 1
   * - every arriving cell can be released
     - liveness
     - a state from which no path drains the output

Results
-------

Run with ``make -C model model`` and ``make -C model model-wide`` at four threads. Times are the verifiers' wall times, without
generation and compilation. Every run reported no error.

.. list-table::
   :header-rows: 1
   :widths: 30 30 14 14 12

   * - model
     - size
     - states
     - rules fired
     - time
   * - ``lbs_protocol``
     - 2 inputs, 4 tiles, W = 2
     - 4,240
     - 17,792
     - 0.2 s
   * - ``lbs_reorder_pipe``, split
     - 2 inputs, W = 2
     - 4,608
     - 17,152
     - 0.1 s
   * - ``lbs_reorder_pipe``, joint
     - 2 inputs, W = 2
     - 3,712
     - 15,360
     - 0.1 s
   * - ``lbs_protocol``
     - 3 inputs, W = 2
     - 754,432
     - 3,792,000
     - 64 s
   * - ``lbs_protocol``
     - 2 inputs, W = 3
     - 203,976
     - 925,272
     - 15 s
   * - ``lbs_reorder_pipe``, split
     - 3 inputs, W = 2
     - 147,456
     - 688,128
     - 7 s
   * - ``lbs_reorder_pipe``, joint
     - 3 inputs, W = 2
     - 119,808
     - 632,832
     - 6 s
   * - ``lbs_reorder_pipe``, split
     - 2 inputs, W = 4
     - 491,520
     - 2,768,896
     - 29 s
   * - ``lbs_reorder_pipe``, joint
     - 2 inputs, W = 4
     - 401,408
     - 2,588,672
     - 23 s

At all four inputs and W = 2, run once by hand, the pipeline model passed with 3,932,160 states in 289 s (split) and 3,211,264
states in 232 s (joint). That is too close to the limit for a make target, so four inputs are left to the testbench. The
protocol model at three inputs and W = 3 did not finish within 300 s.

What the models leave out
-------------------------

- More than one output, so the second crossbar and the independence of the reorder outputs.
- The ingress pool, the choice by reported occupancy, the passed-over rule, ``QUEUE_LIMIT`` and the occupancy reports. Ingress
  may send to any tile at any time.
- Latencies. The protocol model lets tiles and credits take any time. The pipeline model returns credits at once and lets a cell
  arrive in any slot once its window allows.
- The VOQ depth of 64 cells. The window bounds the VOQs, and the protocol model asserts that its VOQs never overflow.
- SEC-DED and parity errors, the fatal double error that stalls a flow, configuration cells, reset and scan.
- The beat handshake of the egress link. The egress buffer's room is a free choice at each decision.
- Cell data. A cell is its tag (input and sequence number).
- Fairness. The liveness properties say that every state can drain, not that it will.
- Full size. W is 2 to 4 here, against 12 to 16 in the design.

Decisions
---------

The models fixed the following points. They belong in the specification.

1. A credit is sent when a cell is released, never when it is written into the reorder unit.
2. Sequence numbers count modulo 2W, and the reorder slot is the sequence number modulo W. A cell whose sequence number is not
   within W of its flow's expected one is a fault. The valid bit alone can't detect it when that cell overtakes the cell that
   owns the slot, so the check compares the sequence number with the expected one at the write (``lbs_reorder_output`` asserts
   this in simulation).
3. The release decision is taken in phase 1, the second cycle of a slot. In phase 0 it causes a RAM port conflict with either
   schedule.
4. The write schedule must be stated once. The latency budget of :doc:`specification` lists RAM A at edge 4 and RAM B at edge 5.
   Because the stamp arrives with the second beat, that split schedule addresses RAM A straight from the reorder unit's input
   lane. ``lbs_reorder_output`` registers both beats and writes RAM A, B and C together at edge 5 instead. Both schedules pass.
   The latency table should name the joint one, since it is what the RTL does.
5. The valid bit is set at the end of the cycle that completes the write and is seen by the decision from the next cycle. There
   is no bypass.
6. The joint schedule clears the valid bit one cycle after the decision. Even with a credit that returns at once, the clear may
   come up to two cycles after the decision. The design's credit round trip adds far more margin.
7. The presence register, loaded in every cycle from the next valid bits at the current expected slot, is exact in phase 1.
8. The decision advances the expected sequence number and the round-robin pointer and returns the credit. After reset the pointer
   names the last input, so input 0 is served first.
9. The egress buffer's room is sampled at the decision only. A release that has been decided is never stalled in the RAM
   pipeline.
10. In the split schedule RAM A is read one cycle after the decision, and the next cell of the same slot can write it one cycle
    later at the earliest. A release read one slot later would rely on the credit round trip.

Showing that the models can fail
--------------------------------

``make -C model model-broken`` derives three broken variants and passes only if the checker reports the expected error in each.
The other variants below were made by hand edits to a copy in ``build/model`` and run once. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 36 12 12

   * - case
     - broken rule
     - checker report
     - states
     - run
   * - C1
     - protocol: ingress holds at W + 1 (``HOLD_AT``)
     - invariant "one owner per reorder slot" failed
     - 12
     - make
   * - C2
     - protocol: as C1 without the ownership invariant
     - cell outside the window of its flow
     - 57
     - hand
   * - C3
     - protocol: credit sent at the reorder write instead of the release
     - cell arrived at an occupied reorder slot
     - 82
     - hand
   * - C4
     - protocol: input 1 is never released
     - liveness "every stamped cell can be released and credited" violated
     - 808
     - hand
   * - C5
     - pipeline, split: decision in phase 0
     - RAM A accessed twice in one cycle
     - 61
     - make
   * - C6
     - pipeline, joint: decision in phase 0
     - RAM A accessed twice in one cycle
     - 47
     - make
   * - C7
     - pipeline, both schedules: window of W + 1
     - invariant "expected cell is outstanding" failed
     - 26
     - hand
   * - C8
     - pipeline, split: release reads one slot later
     - RAM A or RAM C word overwritten before release
     - 94
     - hand
   * - C9
     - pipeline, joint: valid bit cleared three cycles after the decision
     - cell written to an occupied reorder slot
     - 114
     - hand

No check failed on the committed models.

Counterexamples
---------------

**C1.** Input 0 stamps sequence numbers 0, 1 and 2 into three tiles. Cells 0 and 2 then both own slot 0. The window must stop at
W uncredited cells, and the ownership invariant finds a wrong limit before any cell moves.

**C2.** With the ownership invariant removed, cell 2 of input 0 overtakes cell 0 through another tile and reaches the empty slot 0.
Only the window check catches it. Without that check the reorder unit would release cell 2 in place of cell 0. This gave
decision 2.

**C3.** Cell 0 is written and credited at once, so ingress stamps cells 1 and 2. Cell 2 reaches slot 0 while cell 0 still waits
there for its release. A credit returned before the release lets the window pass its W slots (decision 1).

**C4.** With input 1 never released, the liveness check reports a state from which input 1 can't drain, while the deadlock check
stays quiet because input 0 keeps moving. The liveness property is the check that sees a single stuck flow.

**C5.** In the split schedule with the decision in phase 0, input 0's cell 0 is chosen in cycle 4. The RAM A read in cycle 5 meets
the RAM A write of cell 1 of input 0, whose second beat arrives then (decision 3).

**C6.** In the joint schedule with the decision in phase 0, the release reads RAM A, B and C in cycle 4, the same cycle in which
the next cell is written (decision 3).

**C7.** With a window of W + 1, cell 2 of input 0 arrives first and is written into slot 0, the slot of the expected cell 0. The
reorder unit would release it as cell 0. This is C2 seen at the RAMs.

**C8.** In the split schedule, cell 0 of input 0 is chosen in cycle 5 and its credit counts at once. Cell 2 of input 0 arrives in
cycle 6 and writes RAM A in cycle 7, one cycle before the delayed read of cell 0. This gave decision 10.

**C9.** In the joint schedule, cell 0 of input 0 is released in cycle 3 and cell 2, which takes its slot, is written in cycle 6.
A valid bit cleared at the end of cycle 6 is still set at that write. This bounds the late clear of decision 6.

Cases for the testbench
-----------------------

Each case names the counterexamples it covers. Output o and input i are any pair, and W is the design's window.

**Window hold (C1, C7).** Hold ``eg<o>_ready`` low and send W + 1 cells from input i to output o, with no other traffic. Expect
exactly W of them to be stamped (visible at the tile SRAM writes) while the egress is stalled. Then raise ``eg<o>_ready``.
Expect all W + 1 cells to leave in order, with the last one stamped only after the ingress credit count of the first cell is
updated, and no reorder assertion to fire.

**Overtaking at the window edge (C2).** Load the VOQs for output o in the four tiles to different depths with cells from the three
other inputs, then send 2W cells from input i to output o, so that the flow's cells take different tiles and arrive out of order.
Expect the flow to leave in order, no cell of it to be written into the reorder unit more than W - 1 sequence numbers past the
expected one, and the window assertion in ``lbs_reorder_output`` never to fire.

**Credit only at release (C3).** Hold ``eg<o>_ready`` low, send W cells from input i to output o and wait until all are written
into the reorder unit. Expect no ``credit_valid`` pulse for output o and the next cell of the flow held at ingress for as long as
the egress stays stalled. Then raise ``eg<o>_ready`` and expect W credits, one per released cell.

**Drain (C4).** After any run, stop the traffic and raise every ``eg<p>_ready``. Within one credit round trip plus two slots per
queued cell, expect every flow's uncredited count to return to zero and the sum of ``CELLS_OUT<p>`` to equal the sum of
``CELLS_IN<p>``.

**Write and release in every slot (C5, C6).** Keep ``eg<o>_ready`` high and send one cell to output o in every slot, alternating
between two inputs, for at least 4W slots. Expect one release per slot, the cells intact and in order per flow, ``PARITY<o>``
at zero, and the assertion "write and read in one cycle" never to fire. Repeat with ``eg<o>_ready`` toggling every cycle.

**Fast slot reuse (C8, C9).** Send a single flow from input i to output o at full rate for 4W cells with ``eg<o>_ready`` high and no
other traffic, so that every slot is written again as soon as its credit allows. Expect every cell intact and in order, the store
assertion "cell written to occupied slot" never to fire, and, in every slot, the write of sequence number s + W to come at least
three cycles after the release of s.

**Release after write (decision 7).** Into an empty reorder unit with ``eg<o>_ready`` high, send one cell. Expect its release
decision in the phase 1 cycle right after its RAM write, and its first beat on ``eg<o>_data`` at the latency that the reference
model predicts.
