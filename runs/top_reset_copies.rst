Top: reset copies, injection stage and a dropped clock pin
==========================================================

Level ``lbs_slice`` on the partitions' views of tile flow 58c6bb2 and reorder unit flow 620dfe9. The sign-off of flow
e7ecca2 read its worst setup path from the configuration unit's reset copy, and this record follows that report through
an RTL change and two flow changes.

Cause
-----

Every unit of the top registers the second reset stage once more (``lbs_slot_counter`` in the ingress ports, both
crossbars and the egress merge, and ``reset_n`` in the configuration unit), as the specification's reset scheme has it.
The copies are equal, and synthesis merged all of them into the one that had ``keep``, the configuration unit's
``pulse_reset_n``. That single register then cleared the ingress ports' pools, the crossbars' rotation, the egress merge
and the configuration unit across the whole die. Sign-off of e7ecca2 at SS (functional mode)::

    Startpoint: u_config.pulse_reset_n$_DFF_P_
    Endpoint: u_config.tile_inject_arm[0]$_SDFF_PN0_
       1    0.7256    0.0649    0.4292    1.8122 v wire12735/Y (BUFx16f_ASAP7_75t_SL)
                                          -0.2212   slack (VIOLATED)

Of the 1,176 endpoints that missed, 369 were the configuration unit's counters, 60 the first crossbar's ``route``
and about 250 the ingress ports' registers, all behind that register. The next 288 were ``eg0_ready`` into the egress
merge's output registers.

Changes
-------

- RTL (``rtl/top/lbs_slot_counter.sv``, ``rtl/top/lbs_config.sv``): each unit's reset stage has ``keep``, so
  synthesis keeps nine registers, one in each unit. The specification's reset latency is unchanged, and so is the
  function, since every copy samples the same stage on the same edge.
- The second crossbar's slot counter now has four flops (its reset stage joins phase and slot), which
  ``crossbar_slot.tcl`` fixes in the middle of the channel.
- The configuration unit's injection stage (69 flops) stands fixed beside the partition pins that it drives
  (``inject_stage.tcl``). With the separate copies, the placer had put tile 1's arm and disarm flops in the north strip,
  265 um from their pins on tile 1's south edge (-147.4 ps at the tree).
- The tree builder left one clock gate's clock pin (``u_ingress2.g_entry[1].u_gate_bank0``) on no net, and the balance
  stopped on the infinite arrival of its 256 registers. Region sinks that the tree builder drops are now reconnected to
  the nearest leaf of their region's tree (``clock_balance.tcl``), and the count is logged.

Results
-------

Setup at SS in sign-off's functional mode from ``make report-func-lbs_slice`` (ideal clocks at placement, the built
tree after it, placement parasitics).

.. list-table::
   :header-rows: 1

   * - stage
     - e7ecca2 (WNS / TNS, ps)
     - this change (WNS / TNS, ps)
   * - placement
     - -18.1 / -38.2 (82a6b2f)
     - -1.2 / -1.2 (2176afe)
   * - global routing
     - -207.1 / -35,552
     - -147.4 / -738.3 (346e0e6, before the injection stage)
   * - global routing, the whole rebuild
     -
     - -126.7 / -11,118 (1fba73e with the tile of 192c755; report-func now estimates the tree's wires on M5)

The last row is the rebuild from synthesis on flow 1fba73e, which adds the injection stage, select trees that reach past
the slot register's inverters (placement +0.8 ps on a trial of the same flow) and the tile views of 192c755. Its global
routing has no overflow. Its worst paths are ``eg0_ready`` into the reorder unit's ``eg_ready[0]`` (-126.7 ps) and into
the egress merge's data registers (about -52 ps), which the partition budgets show as the reorder unit's ``eg_ready``
budget being too small. The earlier rows of report-func used the platform's clock wire resistance, under which the
region arrivals spread by 200 ps, against 40 ps with the flow's own estimate on M5, so only the last row is comparable
with the flow.

Detailed routing of that rebuild ran on 12 threads and left 26,869, 3,955 and 163 markers after its first three passes
when the session ended. It has no GDS and no sign-off, so none of these figures is signed off. A first trial of the same
changes on the tile views of 58c6bb2 was stopped in its fourth detailed-routing pass (196 markers) to free memory for it.
