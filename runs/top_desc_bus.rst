Top: the descriptor bus and M7 over the partitions
==================================================

Level ``lbs_slice`` on the RTL of the freeze (3dc9085), with the partitions' views of this session's runs (tile flow
58c6bb2, reorder unit flow 620dfe9). The global-route trials below ran on copies of the placed top in a
folder outside the repository, with the top's own layer settings (``flow/scripts/fastroute.tcl``,
``flow/lbs_slice/global_route_setup.tcl``) and 20 passes, without the clock tree. Their figures are the global router's own.

Where each bus net runs
-----------------------

The descriptor bus is 512 nets, each from an inverter beside a stage 1 flop in the north strip to a stage 2 flop in the
south strip, across tile 2 (x 232.8 to 305.8 um). Each net's guides were summed by layer, inside and outside tile 2's
outline, by a short script over the guides that the router wrote (kept outside the repository):

.. list-table::
   :header-rows: 1

   * - placement
     - over tile 2
     - elsewhere (um, by layer)
     - overflow (M6 / all)
   * - stages in 37 columns, 14 bits a column one above the other (the previous layout)
     - none
     - M2 41,046, M3 87,691, M4 37,287, M5 53,255, M6 15,409, M7 16,050
     - 1,677 / 1,712
   * - each row stepped east by 1/14 of the column pitch, stage 2 moved under its drivers
     - none
     - M2 33,212, M3 79,537, M4 35,864, M5 54,110, M6 18,035, M7 20,122
     - 1,719 / 1,747

One net's guides (``desc_middle[27]``) run from x = 234 um in the north strip west to the channel between tiles 0 and 1
(x = 144 um), down that channel on M3 and back east along the south strip on M4: the router used no M7 over any partition.

Why M7 over the partitions is closed
------------------------------------

The global router's resource table gives each layer's tracks summed over its cells. With the partitions as BLOCK masters
(as their LEFs declare them), M7 had 1,051,947 resources, about a quarter of the die's, the same share as M2 to M6, which
the partitions' LEFs obstruct: the router kept M7 closed over the partitions too, although no obstruction, pin or supply
shape of theirs is on M7 (the top's M7 straps take about a tenth of the layer). A trial in which only one net was routed
gave the same table with each of these changes to the loaded database:

.. list-table::
   :header-rows: 1

   * - change for the trial
     - M7 resources
   * - none (BLOCK masters)
     - 1,051,947
   * - partitions typed CORE
     - 3,663,603
   * - top layer M8 instead of M7
     - M7 2,148,055, M8 2,792,076

With the partitions typed CORE for a whole global route, the bus ran over tile 2 on M7 (90,476 um of its guides there),
but the router then took the lane pins on the partitions' edges as cell pins inside the outline and overflowed there
(13,703 in all, 8,854 on M6, at x = 221 to 224 um and 314 to 320 um beside tile 2's neighbours, on ``rd_in`` and
``wr_in``). The flow therefore keeps the BLOCK masters, and the bus keeps the channels. The cause in the router was not
found; it is listed under "What is open" in the README.

What the layout keeps
---------------------

- Stage 1's and stage 2's rows step east by a fourteenth of the column pitch each, so that each bit has its own x, and each
  stage 2 flop stands under its driver's output pin: 10 of 512 bus nets are more than a site off it, the largest by 0.70 um
  (``flow/lbs_slice/desc_stages.tcl``). Over the partition this leaves each net one straight M7 track, once the router
  opens M7 there.

The flow run
------------

The top's flow (d764d21, with the tile of 58c6bb2 and the reorder unit of 620dfe9) ended global routing with 1,887
overflowing cells (M6 1,856), against 5,183 in the previous layout (69a417b), whose last report had put 1,464 of its
1,597 overflowing cells on the bus jogs just above the south strip. The cells left are at the south strip beside tile 2
(x = 225 to 325 um), where the detoured bus nets meet. Detailed routing left 33,777, 4,428, 3,415 and 426 markers after
its four passes, against 5,524 after the fourth before. Sign-off on this layout is in ``runs/README.rst`` and
``signoff/pending``.
