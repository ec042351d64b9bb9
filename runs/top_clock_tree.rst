Top clock tree: 1.4 ns of insertion
===================================

Level ``lbs_slice``, clock tree at 943 ps, flow 72d189b on RTL 11a2901, with the tile's views from its routed database and
the reorder unit's from its tree (``ABSTRACT_SOURCE=4_cts``). The run was stopped in global routing.

Placement
---------

Repair moved 2,109 cells that it had put over the partitions and the tile channels into the strips, and the setup repair
before legalisation reached -312.5 ps with the worst 5% of the endpoints repaired. The worst paths run from the sideband
registers of ingress 0's pool to the configuration unit's injection registers (``u_config.reorder_disarm_q``), through about
460 ps of buffered wire: the configuration unit is placed far from ingress 0, where its requests arrive, because its
outputs run to every partition. The same unit's response data and counter clock gates follow.

Clock tree
----------

The tree builder put the five partitions' clock pins and the top's 86 clock gates on one macro tree, and 2,243 register
sinks (after clustering) on a register tree spread over the whole die, eight to nine buffers deep with an average sink wire
of 617 um. To balance the two it inserted 270 delay buffers. Read on the tree at SS, before repair:

.. list-table::
   :header-rows: 1

   * - sink
     - arrival at SS (ps)
   * - ``u_tile0`` to ``u_tile3`` clock pins
     - 921 to 950
   * - ``u_reorder`` clock pin
     - 714
   * - the tile's registers behind its pin (from its view)
     - 410 to 437 more
   * - the reorder unit's registers behind its pin (from its view)
     - 619 to 670 more
   * - the top's 13,051 registers
     - 1,190 to 1,568 (median 1,419)

So the tree is balanced to within about 200 ps, but at 1.4 ns of insertion, over a period. After the tree the flow's own
figures were setup WNS -846 ps (TNS -1,231 ns), and hold repair inserted 23,150 buffers and stopped at -247 ps, on scan
inputs whose chain neighbours sit on other branches of the tree.

Next
----

The top needs the trunk of the plan: a spine of large buffers from the clock pin along the south strip to each partition's
clock pin and to the west region, built by hand with the tree builder given only the leaf nets (``-clk_nets``), so that the
top's registers sit at the partitions' insertion (about 420 ps inside a tile, 650 ps inside the reorder unit) and not at a
whole-die H-tree's. The scan chains of the top should be stitched by clock branch as well as by location. The configuration
unit needs a register stage between its request and the decode, or a placement beside ingress 0, before the top can meet
the placement target.

A layout trial of the same placement without timing repair (``FLOW_VARIANT=trial``) did not clear its global-route overflow
in 30 passes. The overflow lies over the reorder unit and in the east strip, on east-west nets such as ``eg0_data``: over a
partition the top has only M7, which runs north-south, so an east-west top net must keep to the strips. The egress merge and
the configuration unit must stand where their nets need not cross a partition east to west.
