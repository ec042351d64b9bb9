Verification
============

The slice is verified at its ports by one self-checking testbench, written from :doc:`interface` by someone other than the RTL's
author. It instantiates ``lbs_slice`` once, drives the four ingress links, the egress ``ready`` lines and the descriptor bus, and
judges only what the ports show. Every run ends with ``BENCH PASS`` or with ``BENCH FAIL`` and the first failure.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``tb/lbs_slice_tb.sv``
     - the testbench: drivers, monitors, scoreboard, register model and the twelve runs
   * - ``tb/lbs_tb_pkg.sv``
     - register map, response codes, cell tags and helper functions
   * - ``tests/cases/lbs_slice_cases.sv``
     - case tables: error injections, the injection sweeps, refused ``INJECT`` values and the register cases

How the testbench checks the slice
----------------------------------

Each data cell carries a tag in bits 31 to 0 of both beats with its source, destination, serial number and the number of resets
seen so far. The scoreboard keeps one queue per flow. A cell that leaves must be the head of its flow's queue with data and sideband
unchanged and ``err`` low, unless an armed injection predicts its damage, in which case ``err`` must be high and the damaged bits
must be exactly those that the injection names. A cell on the wrong port, out of order, altered or unknown fails the run with a
diagnosis.

The register model predicts every configuration response from the register map: opcode, tag, address, value, status, a zero
second beat, sideband 0x0000_0004 and ``eg0_config`` high on both beats. Counters that move with traffic (``CELLS_IN``,
``CELLS_OUT``, ``FRAMING``) can't be predicted to the cycle, so a read must lie between the count seen at the pins eight cycles
before the request was taken and the count seen when the response leaves. ``WINDOW`` must read 12 to 16, and the runs then use
the value read.

Monitors run in every cycle of every run:

- With ``rst_n`` sampled low in cycles a to b, every ``ig<p>_ready`` is low in cycles a + 1 to b + 4 and high in b + 5, and
  never unknown after the first reset. Cells that have not left by cycle a + 3 are dropped from the scoreboard in a + 4,
  together with the counts seen at the pins, so counters read after the reset are compared with what was transferred
  from then on.
- ``eg<p>_valid`` is low in cycles a + 4 to b + 4 and never unknown. A beat offered before a + 4 can still be taken. A beat
  once offered stays, unchanged, until it is taken.
- Egress framing: ``err``, sideband and ``eg0_config`` equal on both beats, and no last beat without a first. A cell whose
  first beat left before a reset must not be completed after it.
- ``desc_out`` equals ``desc_in`` of exactly two cycles earlier.

In the uniform runs and after every reset of ``reset``, a transfer offered in the first cycle of ``ig<p>_ready`` must be
taken. ``drain`` ends each phase of a run. It stops the traffic, waits until every accepted cell and response has left, and fails if
any is missing or if the slice took longer than 28 cycles plus 4 per cell still inside it once the senders were idle.

Running it
----------

You run the testbench through the sign-off command, which builds it with Verilator and runs the twelve runs of
``design.json``::

    make bench

which is ``signoff run signoff/lbs_slice.toml --only lock,design,bench``. You choose a run with ``+test=NAME``. ``+seed=N``
changes the random traffic (default 1), and ``+keep_going`` reports every failure instead of stopping 30 cycles after the first.
The uniform runs take ``+warmup=CYCLES`` and ``+window=CYCLES`` (both 2,000 by default). Every run has its own watchdog, and the
twelve runs take about 10 s of simulation together, 3 to 5 s each in ``errors`` and ``framing`` and under 1 s in ``reset``.

Runs
----

Figures are from seed 1 (``make bench``, report ``build/signoff/bench/report.json``).

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - run
     - what it covers
     - figure
   * - ``workload``
     - Uniform traffic at full load: each input sends one cell to every output in each frame of four, in a random order per
       frame. 2,000 cycles of warm-up, then a measured window of 2,000 cycles that also gives the activity for power.
     - ``throughput_permille`` 1000
   * - ``random``
     - Full load with independent random destinations. The figure is reported and not bound.
     - ``random_throughput_permille`` 966
   * - ``periodic``
     - The periodic pattern of review case R1: input i sends its n-th cell to output (i + n) mod 4. Bound at 990.
     - ``periodic_throughput_permille`` 1000
   * - ``single``
     - Flow 2 to 1 alone at full rate for 500 slots, bound at min(1, 2W/28) of the port rate.
     - ``single_flow_permille`` 1000
   * - ``holds``
     - Window hold with egress 0 stalled (flow 1 to 0 takes at least W cells, then ingress 1 blocks, flow 1 to 1 is not held up);
       ``QUEUE_LIMIT`` 2 under frame traffic; each egress stalled in turn while the other three keep moving; a lone cell among
       full-rate traffic to other outputs. Then, on every ingress port after a reset, a cell that only the passed-over rule
       lets leave (``QUEUE_LIMIT`` 8), first alone and then beside a second such cell.
     -
   * - ``errors``
     - Eighteen listed injections, then a sweep of every tile and every reorder output. A tile takes 684 injections: data
       doubles over every bit pair, singles at every bit of every data word, every sideband bit and every metadata bit of both
       copies, and doubles across each word's wrap. A reorder output takes every parity word, single and double, armed in
       both slot phases, fifteen times over, so that its 540 parity errors carry ``PARITY<o>`` past 512. Counters and
       ``STATUS`` are read after each case. Then a disarmed injection in a tile and in the
       reorder unit, nine refused ``INJECT`` values, a double error in both metadata copies (the flow stalls, the others go
       on, ``FATAL`` and ``STATUS`` are set) and a reset that clears it.
     -
   * - ``config``
     - Before any traffic, a disarm of tile 2 while tile 3 waits and of reorder output 2 while output 0 waits. The write's
       response and a read after it must show bit 0 set, and the place still armed must then damage its next cell
       (``CORRECTED3`` and ``PARITY0`` read 1). A disarm of the only waiting place must answer with bit 0 clear. Then forty
       register cases during random traffic: every register, every status code, ``QUEUE_LIMIT`` written with 0, 1, 64 and
       65, writes to every read-only class. Responses with egress 0 saturated by data (at most 40 cycles each). Egress 0 stalled
       across five requests: data cells pass the held configuration cells, and the fifth request waits with the pool full.
     -
   * - ``reset``
     - Reset between the two beats of a cell at ingress 1, between the two beats of a cell at egress 2, and while idle after a
       ``QUEUE_LIMIT`` write. After each, a transfer is offered in the first cycle of ``ready``, the cut cells are discarded as
       the interface states. After the idle reset ``QUEUE_LIMIT`` must read 64 again. Then a reset with every egress stalled, after which each
       egress port must release round-robin among its inputs. Last, 32 resets of one and of two cycles in traffic, each
       starting at one of eight successive cycles of the four-slot frame, first with flow 0 to 1 alone at full rate, then
       with every input sending its n-th cell to output n mod 4. After each, every flow in use must deliver a cell within
       150 cycles of the first cycle of ``ready``, and ``CELLS_IN<p>`` and ``CELLS_OUT<p>``, read at rest, must equal the
       cells transferred since the reset.
     -
   * - ``framing``
     - Lone first beats, lone last beats, a first beat cut by another after a pause, a configuration cell cut short and a lone
       last beat with sideband 0x4, on every port. ``FRAMING<p>`` must match the errors driven. Then the same among random traffic
       with gaps. Last, lone last beats on every port, one per cycle, until each ``FRAMING<p>`` has been read at 0xFFFF,
       0x1_0000, 0x1_0005, 0x1_FFFF and 0x2_0000, which carries the counters into their upper half and then carries the
       upper half for the first time.
     -
   * - ``gaps``
     - Random traffic with random idle cycles before and between beats, egress ``ready`` high 60% of cycles, a fifth of port 0's
       cells configuration reads with random sideband bits, and sideband bit 2 set at random on ports 1 to 3.
     -
   * - ``protocol``
     - The cases of the protocol models: W + 1 cells of a stalled flow all taken, credit only at release, overtaking at the window
       edge, one cell per slot to output 3 with ``ready`` high and toggling, 4W cells of one flow through every reorder slot, and a
       lone cell of every flow into an empty slice in both slot phases (bound 29 cycles).
     - ``lone_cell_latency_cycles`` 23
   * - ``desc``
     - The descriptor bus before, across and after a reset.
     - ``desc_latency_cycles`` 2

Latency testbench
-----------------

The latency bounds are measured inside the design by ``tests/latency/lbs_latency_tb.sv``, which sends every flow alone at
each cycle of a frame and counts the cycles between SRAM, release and credit events. ``desc_in`` is driven with random words
in every cycle, and ``desc_out`` must equal them exactly two cycles later. You run it on the RTL with ``make latency``, as CI
does, and on the RTL and the final netlists together with ``make latency-gates``.

In the gate-level run, the testbench is built on the final netlist of the top, the partitions' final netlists for
``lbs_tile`` and ``lbs_reorder``, the kit's cell models read from its Liberty, the clock gate and SRAM models of
``rtl/macros``, and ``lbs_pkg``. It is a zero-delay simulation without SDF, with ``scan_en`` low and the RTL run's clock
and reset. ``tests/latency/gate_level.py`` maps each probe to what the netlists keep, as shown below, and fails when one is
not found.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL probe
     - netlist probe
   * - tile SRAM enables
     - ``ce_in`` and ``we_in`` of the macro ``u_memory.g_sram[0].u_sram.u_macro`` in each tile
   * - RAM B enables
     - ``ce_in`` and ``we_in`` of the macro ``g_output[o].u_output.u_ram_b.u_macro``
   * - registered release
     - the register ``g_output[o].u_output.u_arbiter.release_valid``, its QN inverted
   * - outstanding-cell counts
     - the six registers ``u_ingress<p>.outstanding[o][bit]`` of each flow, their QN inverted

Yosys appends the register's kind to its name (for example ``$_SDFF_PN0_``), and the kit's scan flops have only QN. Both
runs must give the same latency for each of the 385 measurements, and each run must fail once more with the ingress bound
lowered to 6 cycles. ``tests/latency/results.rst`` shows both sets of figures and names the netlists. The gate-level build
takes about three minutes and 2.4 GB in its largest process, and the run about a second.

Coverage
--------

Line and branch coverage is measured over all twelve runs together::

    make coverage

which is ``signoff run signoff/lbs_slice.toml --only coverage``. Each module counts once however many instances it has.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - measure
     - covered
     - of
     - figure
   * - lines
     - 783
     - 783
     - 100%
   * - branches
     - 299
     - 299
     - 100%

The figures come from the RTL of af70e7f and its testbench. No code is excluded, so ``signoff/lbs_slice.toml`` holds no coverage exclusion.
Note that the carry of the configuration counters into their upper 16 bits is reached only by the last phase of ``framing``,
because no other event comes close to 65,536 in a run of this length.

Mutants
-------

The mutant check draws 30 mutants over the whole RTL and 20 more in control logic, and each must make some run fail or hang::

    make mutants

which is ``signoff run signoff/lbs_slice.toml --only mutants`` and takes about 32 minutes on two cores. The figures below come
from the testbench of 034cd53 on the RTL of af70e7f. Proved equivalents are replaced and do not count.

.. list-table::
   :header-rows: 1
   :widths: 30 15 15 15 25

   * - draw
     - caught
     - survived
     - equivalent
     - figure (bar)
   * - all
     - 28
     - 2
     - 1
     - 93% (85%)
   * - control
     - 14
     - 6
     - 4
     - 70% (70%)

Every survivor is either unobservable at the ports or sits in a 32-bit counter beyond what a run can count to. Each
counter is two 16-bit halves with an all-ones flag per half, and the draw takes one instance out of 28.

.. list-table:: Survivors of the default draw
   :header-rows: 1
   :widths: 8 32 60

   * - number
     - mutant
     - cause
   * - 1
     - ``lbs_reorder_arbiter.sv:67``, reset value of the last input served is 2 instead of 3
     - Not observable. An output receives at most one cell per slot and releases it in the same slot while its egress buffer
       has room, and the buffer is empty after reset, so the first release after a reset has exactly one requester. The
       reset value never decides between inputs.
   * - 19
     - ``lbs_clock_gate.sv:9``, test enable inverted at the payload gate of west station 3
     - Not observable. The station payload then loads in every cycle instead of with a valid beat. The tile loads its beat
       banks in every slot and qualifies them with the registered valid bit, so the extra loads reach only the SRAM write data
       while no write takes place.
   * - 92
     - ``lbs_ingress.sv:365``, ingress 1, the passed-over count also advances in the cycle in which its cell is chosen
     - Not observable. The count moves only at the end of the first cycle of a slot, and a chosen cell leaves its entry at
       that same edge. The extra count lasts for the second cycle of the slot, in which no choice is made, and the next edge
       clears it because the entry is no longer full. The check's proof did not finish in its time, so it counts as a survivor.
   * - 93
     - ``lbs_config.sv:89``, ``UNCORRECTED0`` stops when its lower half is all ones
     - Needs 65,536 double errors in tile 0.
   * - 96
     - ``lbs_config.sv:104``, bit 5 of the upper half of ``CELLS_IN0`` lost in the increment
     - Needs 0x21_0000 (2,162,688) cells on ingress port 0.
   * - 103
     - ``lbs_config.sv:105``, the upper all-ones flag of ``PARITY1`` set at the first carry
     - The counter stops at 0x1_FFFF. Needs 131,072 parity errors on output 1.
   * - 107
     - ``lbs_config.sv:103``, the upper all-ones flag of ``UNCORRECTED3`` inverted
     - The counter stops at 0x1_FFFF. Needs 131,072 double errors in tile 3.
   * - 111
     - ``lbs_config.sv:95``, bit 5 of the upper half of ``FATAL0`` loaded as 0
     - Needs 2\ :sup:`21` fatal errors, each of which stalls a flow until reset.

The counter survivors can't be reached at the ports within the bench time. An error is counted once per ``INJECT`` write,
and a write costs about 28 cycles in the tile sweeps, so 65,536 double errors would take some 1.8 million cycles, about 40 s of
simulation, and 131,072 twice that. Nor can the testbench start a counter close to a carry. The counters are read-only, and
a write to them is refused with status 3. The sign-off command's design check also fails a testbench that reaches inside the
design, and its mutant check simulates the slice as one flattened netlist, in which a hierarchical path such as
``dut.u_config.g_counter[4].high_q`` does not exist. The testbench therefore carries as far as it can the counters that
traffic can drive: every ``FRAMING<p>`` through 0x2_0000 (one framing error per cycle) and every ``PARITY<o>`` past 512.
Mutant 2 of this draw (bit 9 of the lower half of ``PARITY2`` lost in the increment), which the earlier testbench let
survive, now fails ``errors``. Both additions were checked on hand-made copies of the RTL: with mutant 2, ``errors`` fails when ``PARITY2`` reads 0x1D
instead of 0x21D, and with the upper all-ones flag of ``FRAMING0`` set at its first carry, ``framing`` fails when it reads
0x1_FFFF instead of 0x2_0000.

A second draw (``--seed 2``) on commit 69527f5, before the top's rework in 0866710 and before this testbench's last
changes, caught 26 of 30 and 17 of 20. Its survivors led to the data single errors at every bit of every word and to the starvation case on every ingress port.
The others are listed here because the same kinds can be drawn again.

.. list-table:: Survivors of the second draw
   :header-rows: 1
   :widths: 40 60

   * - mutant
     - outcome
   * - tile 3, data word 2 decoder: one bit of a column's syndrome constant inverted
     - Caught by construction, though not measured again: every bit of every data word in every tile now takes a single
       error, so each column meets its own syndrome in each decoder.
   * - ingress 1: passed-over count never advances
     - Caught now by the starvation case on ingress 1 (a hand-made copy of the mutant fails ``holds``).
   * - ingress 1: passed-over count does not stop at 16
     - Not caught. It shows only when two cells of one pool have both been passed over in 16 slots and both may go in the same
       slot, so that the younger is passed over once more. The two-cell starvation case does not bring that about, and a
       hand-made copy of the mutant passes ``holds``.
   * - ingress 1: the term that keeps a younger cell of a flow from being a head stuck at 0
     - Not observable. Cells of one flow share a queue, so they tie on occupancy and the older wins, and the older's
       passed-over count is never below the younger's.
   * - reorder output 2: the double flag of an armed parity injection inverted
     - Not observable. One or two inverted parity bits both give one parity error, ``err`` on the cell and one count.
   * - reorder output 2: RAM A address bit 5 inverted at every access
     - Not observable, because writes and reads use the same inverted address.
   * - reorder output 2: RAM enable held high
     - Not observable. The extra reads are never taken, because the egress buffer loads RAM data only on a release.

Known gaps
----------

- A counter stopping at 0xFFFF_FFFF needs 2\ :sup:`32` events and is not tested. The error counters (``CORRECTED``,
  ``UNCORRECTED``, ``FATAL``, ``PARITY``) reach at most about 640 counts in a run (``PARITY`` 541, ``FATAL`` one), because each
  event needs its own injection, and the cell counters about 2,000.
- The stop of the passed-over count at 16 is not checked, as described above.
- Injections waiting at two places at once are tested only in the disarm cases of ``config``, without traffic. The sweeps
  still wait for each injection to meet its cell before the next write.
- The short resets of ``reset`` run with every egress ``ready`` high, and resets of three to nine cycles are not applied in
  traffic.
- The register model lets a read of ``CELLS_IN<p>`` exceed the count seen at the pins by one, even at rest. Only the reads
  after the short resets compare it exactly.
- No test writes the ignored bits of ``INJECT``, so that they read as zero in a write's response and in a later read is
  not checked.
