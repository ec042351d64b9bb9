Top RTL: registered lane selects and a bank swap in the ingress pools
=====================================================================

Level ``lbs_slice``, placement at 943 ps, SS corner, ideal clocks, flow settings of 51296f1 in the flow variant
``rtl``. The placed RTL is 0866710. The figures before it come from the top's placed database of 51296f1 on RTL f7b6c09.

Cause
-----

On the placed database of 51296f1, 1,455 endpoints failed setup. Grouped by start and end point, they fall into these
causes:

.. list-table::
   :header-rows: 1

   * - cause
     - endpoints
     - worst (ps)
     - TNS (ns)
   * - ingress phase register through the pool-entry select and the first crossbar to the west station
     - 1,145
     - -155.8
     - -103.4
   * - configuration decode in the execute cycle, into ``response_data``
     - 34
     - -136.6
     - -3.4
   * - configuration decode into the injection pulses, the queue limit and the injection fields
     - 35
     - -117.4
     - -1.9
   * - queue limit through the limit compare and the choice to the stamp and flow state
     - 124
     - -41.0
     - -2.1
   * - event counters: 32-bit all-ones check into the counter's clock gate, and the 32-bit increment
     - 11
     - -40.5
     - -0.2
   * - ``ig<p>_valid`` and ``ig<p>_last`` to the event and passed-over count registers
     - 14
     - -30.6
     - -0.2
   * - ``scan_en`` to the scan enables of the pool flops
     - 88
     - -14.2
     - -0.8
   * - partition pins (``u_reorder/scan_out`` to ``scan_out``, ``eg0_ready`` to ``u_reorder/eg_ready``)
     - 4
     - -30.4
     - -0.1

The worst path left ``u_ingress3.u_slot.phase`` through 500 ps of buffered wire, fanned out to 35 loads of the
send-first and send-second select, and then went through seven gates of the entry select and the rotation. The
rotation's own select (``slot + phase`` in ``u_xbar_in``) was decoded in the same cycle. The configuration registers
were pulled apart by their loads in the west region, the east strip and the partitions, so each decode in the execute
cycle sat between about 450 ps of wire and a far register.

Fix
---

Every select of the lane is now a register loaded a cycle ahead. Each pool entry has one select register per data
bank and one for its sideband, and the stamp field of the second beat is a register too. The first crossbar's
rotation is a one-hot register per station and per quarter of the lane bits (64 registers, each driving about 73
select inputs). These copies are equal, so they are kept apart by a ``(* keep *)`` attribute on their process. The
array is packed, since synthesis turns an unpacked one into a memory and drops the attribute. The synthesized
netlist holds all 64.

The ingress compares the target tile's occupancies (pairwise) and the queue limit in the cycle before the choice,
against the limit that the register will hold in the choice cycle (``queue_limit_next`` from the configuration
unit), so a write still acts from the cycle after it. The passed-over count is cleared while its entry is empty
instead of when the cell completes, which takes the link pins out of it. The configuration unit decodes a request
in the cycle in which it takes it (result, one-hot read source, counter select, injection pulses), so the execute
cycle only selects. Each counter is two halves of 16 bits with a registered all-ones flag per half. No cycle behaviour
at the ports changes: the unit benches, the latency testbench (6 to 7, 5, 4 and 2 cycles) and the slice bench (1000,
1000, 966, 1000, desc 2) give the figures of f7b6c09.

Size
----

The clock gate of an entry's first-beat bank opens on the write entry alone, so that bank needed a load enable to
hold its beat through idle cycles. Now the two data banks of an entry take turns. The bank named by ``first_bank``
takes every beat while no cell is open, and the other bank takes every beat while the cell is open, so the last beat
that it takes is the second beat. A new first beat in an open cell (a framing error) lands in the other bank, and the
banks swap. Both clock gates open on registered state, and neither bank has a hold path. Only the 32 sideband bits
keep their load enable. This meets the specification: idle cycles between the beats, a cut cell, a lone last beat,
reset in mid-cell and a configuration request read from a waiting entry all behave as before, and the benches above
pass.

.. list-table::
   :header-rows: 1

   * - RTL
     - standard cells at synthesis
     - without buffers
     - run
   * - f7b6c09
     - 55,622
     - 51,905
     - flow synthesis, base and early variants
   * - 11a2901 with the old first-beat bank (hold path, no swap)
     - 52,023
     - 48,564
     - flow synthesis with partition stubs, ``build/rtl_top/flow_hold``
   * - 11a2901
     - 42,854
     - 39,933
     - flow synthesis with partition stubs, ``build/rtl_top/flow_new``
   * - 0866710
     - 42,921
     - 40,001
     - flow synthesis with partition views, variant ``rtl``

The bank swap alone removes 9,169 cells. The top is now under the size bar of 1.5 x 34,000 (51,000 cells without
buffers).

Placement
---------

Global placement ran with the partition views of 13:05 (written from the placed partitions). The partitions' own
rebuild then removed those views, so resizing and legalisation ran with the partitions as black boxes, known only by
their placed outlines. The figures below are therefore read the same way on both databases: the partitions are
black boxes, and paths to and from their pins are not timed. With views, the database of 51296f1 had 18 further
failing endpoints: four at partition pins, and 14 more scan enables, since the partitions' pins add load to
``scan_en``.

The setup repair before legalisation reached zero:

::

    [INFO RSZ-0094] Found 515 endpoints with setup violations.
        0* | ... | -259.509 |    -3997.4 |   -17432.7 |    515 | u_config.response_data\[48\]$_DFFE_PP_/D
     final | ... |    0.311 |        0.0 |        0.0 |      0 | u_egress_merge.eg_data\[126\]$_SDFFCE_PP0P_/D

After legalisation five endpoints fail, all from the configuration unit's reset register to the injection pulses:

::

    worst slack max -48.5
    tns max -150.8
         2     -48.5        -77.9  u_config.reset_n$_DFF_P_/QN -> u_config.tile_inject_arm[*]$_SDFF_PN0_/D

.. list-table::
   :header-rows: 1

   * - figure
     - before (51296f1 on f7b6c09)
     - after (variant ``rtl`` on 0866710)
   * - WNS at SS (ps)
     - -155.8
     - -48.5
   * - TNS (ps)
     - -111,611
     - -151
   * - failing endpoints
     - 1,437
     - 5
   * - hold at FF (ps)
     - +3.5
     - -0.0 (``desc_in`` to descriptor stage 1)
   * - placed standard cells
     - 69,623
     - 57,533
   * - SLVT share of placed cells
     - 5.4%
     - 7.0%

Of the 1,824 endpoints within 100 ps of failing, no path has more than 13 logic levels (buffers and inverters not
counted), and only one has both more than 12 levels and a fan-out above 8 (``u_ingress1.limit_open`` to
``next_seq``, 13 levels, fan-out 13, slack +96 ps).

The reset register of the configuration unit drives the whole unit, and the pulse registers are placed beside the
partitions. In 11a2901 the pulse registers take their own kept copy of the reset stage.

A second run (variant ``rtl2``) placed 11a2901 with the floorplan of 500f4de, which had landed meanwhile, and the
partition views from the routed partitions at global placement. Those views were also removed before resizing, so
resizing and legalisation again ran with black boxes. Before legalisation one endpoint failed, at -16.2 ps
(``u_config.counter_q`` to ``response_data``). Legalisation, with a maximum displacement of 124 um as in every top run,
took it to -854.2 ps and 43 endpoints. The worst path is ``eg2_ready`` to ``u_egress_station``, whose AND gate now
drives 0.5 ns of wire with a 706 ps slew, and the capture of a configuration request from ``u_ingress0`` fails by
135 ps. These paths passed before legalisation, so that run says more about the legalisation than about the RTL, but
it shows that the configuration unit's placement between the west region and the east strip stays fragile.

Not checked
-----------

- The Makefile's ``make place-lbs_slice FLOW_VARIANT=rtl`` passes the variant on to the partitions' placement and
  would rebuild both partitions in that variant, so the run called the flow's make for the top directly.
- 11a2901 is placed only in the ``rtl2`` run above, on a different floorplan, and no run has timed the paths at the
  partition pins with views after global placement.
- The top was not taken past placement (no global-route trial, no clock tree), and the mutants were not run.

Configuration unit stages
-------------------------

Cause
~~~~~

The top placed with the east strip widened (flow variant ``trial2``, placement with ideal clocks at SS, 5% derate and 28 ps
uncertainty) failed only in the configuration unit. ``u_config`` sits between ingress port 0 in the north-west, the injection
pins on the south edges of the tiles and the reorder unit, and the egress 0 merge in the north-east, so each of its
single-cycle steps crossed one of those distances. From ``3_detailed_place.rpt`` of that run:

::

    tns max -6210.23
    wns max -158.84
    Startpoint: u_config.busy$_SDFFE_PN0P_
    Endpoint: u_config.value[3]$_DFFE_PP_
         3    3.83   22.61   42.78   42.78 v u_config.busy$_SDFFE_PN0P_/QN (SDFHx4_ASAP7_75t_SL)
                     407.09  134.83  731.86 ^ place13587/A (BUFx6f_ASAP7_75t_SL)
                     406.74  134.73  963.23 v place13403/A (BUFx6f_ASAP7_75t_SL)

The worst endpoints by group, from ``find_timing_paths`` on the same database:

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - slack (ps)
     - path
     - cause
   * - -158.8
     - ``busy`` to ``value[3]``
     - capture enable from ``busy`` and ``request_valid`` across the long request wires
   * - -133.7
     - ``busy`` to ``opcode``, ``address``, and the decode registers (``tile_arm_q`` and the others)
     - the same enable
   * - -152.8
     - ``inject_bit[5]`` to ``u_tile3/inject_bit[5]``
     - one register drives the pins of all four tiles and the reorder unit
   * - -107.3
     - ``inject_word[1]`` to ``u_reorder/inject_word[1]``
     - the same
   * - -57.1
     - ``g_counter[0].high_q[6]`` to ``response_data[54]``
     - 28 counters of 32 bits selected in the cycle that loads ``response_data``
   * - -53.9
     - ``u_ingress0.g_entry[1].side_q[2]`` to ``reorder_disarm_q[2]``
     - request decoded from ``request_data`` after the long wire from ingress port 0

Fix
~~~

The unit now works in four register stages, counted from the edge that takes a request. A request register takes the request
from ingress port 0, and ``request_ready`` is its empty flag, so ``request_valid`` reaches a single flop and the load enable of
the register comes from that flop alone. The decode registers load from the request register in the next cycle. The request
executes one cycle later, which writes the queue limit or ``INJECT`` and registers the selected register or counter value
(``result_value_q``). ``response_data`` is formed from that register in the following cycle. The arm and disarm pulses and
the injection word, bit and double flag pass through one more register stage on their way to the partitions, all with the same
delay, so an arm still comes with its own word and bit. The output stage of the pulses keeps its own reset copy, and the word and
bit registers have no reset. The ports of the unit and the register map are unchanged.

A response is therefore offered two cycles later than before, and the injection pulses reach the partitions in the same cycle
as the response, as before. A queue-limit write acts on the ingress ports from the cycle after it executes, still before its
response.

Results
~~~~~~~

The RTL before the change is that of 930f53b. Cell counts come from the flow's synthesis of the top with partition stubs
(variant ``early``, ``build/rtl_config/flow`` and ``build/rtl_config/flow_base``).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - before
     - after
     - run
   * - unit benches of the top
     - pass
     - pass
     - ``make unit-top``
   * - latency (ingress, read, credit, descriptor)
     - 6 to 7, 5, 4, 2
     - 6 to 7, 5, 4, 2
     - ``make latency``
   * - slice bench (workload, periodic, random, single, desc)
     - 1000, 1000, 966, 1000, 2
     - 1000, 1000, 966, 1000, 2
     - ``signoff run ... --only lock,design,bench``
   * - longest response wait with egress 0 saturated (cycles)
     - 7
     - 9
     - slice bench, run ``config``
   * - response of an idle slice after the request's last beat (cycles)
     - 5 or 6
     - 7 or 8
     - ``tb_lbs_slice_smoke``
   * - standard cells at synthesis
     - 42,854
     - 43,022
     - flow synthesis, variant ``early``
   * - flops at synthesis
     - 13,051
     - 13,113
     - the same
   * - mutants caught (30 over all modules, 20 in control logic)
     - 90%, 75%
     - 90%, 70%
     - ``signoff run ... --only mutants``

``tb_lbs_config`` now checks the edges from a take to the response (3) and to the queue-limit write (2), that every accepted
``INJECT`` write gives exactly one pulse in the response's cycle with the written word, bit and double flag, and that a second
request offered with new data behind the first waits for the credit while the first is answered from the request register.

The mutant figures before are those of the last run on the earlier RTL, which was not repeated. The check passes (bars 85% and
70%). Five of the six control survivors are in the event counters of ``lbs_config`` (lines 85 to 101, unchanged here), whose
upper halves and all-ones flags the slice bench never reaches, and one is in the passed-over count of ``lbs_ingress``. No survivor
is in the new stages.

Not checked
~~~~~~~~~~~

- The top was not placed again with this RTL, so the figures of the cause above are not yet followed by placed ones.
- The injection word and bit still go out as one register per bit to all five partitions. If their pins still fail after
  placement, a copy per partition is the next step.
- The bus plan still lists the configuration and injection bus with one cycle, and the reference model still executes a request
  one cycle after it is taken. Neither is checked against the RTL's cycle timing by any bench.
