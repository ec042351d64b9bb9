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
