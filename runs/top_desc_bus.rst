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

Why M7 over the partitions was closed
------------------------------------

The global router's resource table gives each layer's tracks summed over its cells. The trials below loaded the top with
its tree (flow 01cb4a3, whose placement and tree equal those of 82a6b2f) and ran one global route with every layer
adjustment at zero, so that the table shows the tracks that the router takes as free.

.. list-table::
   :header-rows: 1

   * - change for the trial
     - M7 resources
   * - none (partitions as BLOCK masters, M2 to M7)
     - 1,051,947
   * - partitions typed CORE
     - 3,663,603
   * - routing range up to M8
     - 2,148,055
   * - routing range up to M9
     - 2,148,055
   * - routing range up to M8, the top's M7 straps removed
     - 2,452,416
   * - partitions' LEFs without their M6 obstruction, range up to M8
     - 3,663,603
   * - partitions' LEFs without their M6 obstruction, the top's own M6 blockage over each partition, M2 to M7
     - 3,663,603

The M6 obstruction of a BLOCK master closes the layer above it in the global router: all of M7 over the partitions when M7
is the last layer of the range, and 58% of it when the range goes on to M8. A blockage of the top's own on M6 over the
same area closes M6 only. Neither the partitions' supply pins on M6 nor the top's M7 straps account for it.

The fix
-------

Global routing now runs on copies of the partitions' views without their M6 obstruction, and the top places an M6
blockage over each partition in their place (``flow/lbs_slice/route_views.tcl``). The blockage leaves 0.57 um free at each
edge, one global-routing cell, so that the lane pins there (0.07 um deep on M6) keep their access. After global routing the
partitions get their own views back and the blockages are removed (``flow/lbs_slice/global_route_done.tcl``), so that
detailed routing, the GDS and sign-off see the real LEFs. The routing range stays M2 to M7.

Each row below is the flow's own global-routing stage (pin access, clock nets first, 20 congestion passes) on the same
placed top with its tree.

.. list-table::
   :header-rows: 1

   * - global routing
     - overflow (all layers)
     - bus bits in one M7 run over tile 2
   * - real views, M2 to M7 (01cb4a3's flow run)
     - 1,820
     - 0
   * - real views, M2 to M8 with M8's capacity at zero
     - 2,682 (2,548 on M6)
     - 29 with over 200 um of M7 over tile 2
   * - routing views and the top's M6 blockage, M2 to M7 (9777c37)
     - 0
     - 348 of 512
   * - the same, with M3, M5 and M7 in the channels beside tile 2 derated by 0.8
     - 4,039
     - not read

With the range up to M8 the bus ran partly over tile 1 and went down to M6 over the partitions, where it has no tracks.
With the routing views, 348 bits run straight over tile 2 on M7. The other 164, the bits nearest tile 2's west and east
edges, run down the 8 um channels beside it (85 on M3, 59 on M5, 20 on M7 over the channel), a few um from their
straight line. Derating the channels to push them over the tile made the channels' own nets overflow, so the flow keeps
the channels as they are.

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

The flow run on the routing views
---------------------------------

The top of flow e7ecca2 (placement and tree as in 82a6b2f, with the tile of 58c6bb2 and the reorder unit of 620dfe9) was
routed from its tree on 10 threads. Global routing ended with no overflow. Detailed routing ran to convergence without
an end pass: 25,704 markers after its first pass, 4,001 after the second and none after the third, in 65 minutes at a
peak of 26.9 GB. An earlier start of the same stage was stopped by the machine's memory during its first pass, while two
other detailed routes ran beside it.

The routed bus, read from the final DEF (``desc_middle`` nets, a run on M7 counted when it is over 100 um long):

.. list-table::
   :header-rows: 1

   * - where the bit runs
     - bits
   * - on M7 over tile 2
     - 348
   * - on M7 over the channels beside tile 2
     - 20
   * - on M3 and M5 down the channels beside tile 2
     - 144

Of the 368 bits on M7, about 115 run within a site of their pin's x, 202 within 1 um and 246 within 5 um; the farthest
runs 33 um from it. The M7 straps of the top (0.544 um pairs every 10.8 um) stand across the bus's span, so a bit whose
x falls under a strap pair takes the nearest free track, and the bits beside tile 2's edges take the channels. The
specification's aim, every bit on M7 within a site of its straight line, is therefore not met.

Sign-off of this layout (``runs/README.rst``, ``signoff/pending``) passes the routing check (no marker). LVS reads 8
shorts, all between neighbouring lane pins on partition edges (``rx[729]`` to ``rx[730]``, ``rd_in[1050]`` to
``rd_in[1051]``, ``rd_in[1938]`` to ``wr_in[2586]`` and five more), against 14 on d764d21; their cause was not traced.
The slew misses fell from 1,138 pins (worst 2.30 ns) to 943 (worst 1.25 ns), still at descriptor stage 2's inputs, where
the bus nets carry no buffer.

Not done in this run: the bus is not pre-routed, the M7 straps were not moved off the bus's tracks, and the M7 tracks were
not assigned one to a bit.
