Top placement: setup repair undone by legalisation
==================================================

Level ``lbs_slice``, placement at 943 ps, SS corner, ideal clocks on every level, partition views from the placed
partitions written by ``flow/scripts/abstract_placed.tcl``, flow commit 51296f1 on RTL f7b6c09.

With the partition views carrying no clock latency and rows in the crossbar channel, the top's timing became readable. The
setup repair before legalisation reached -46 ps. Legalisation moved cells into the narrow channels and strips and took it to
-125 ps, and the repair after legalisation then swung between -62 and -125 ps for about 600 iterations without converging, so
it was stopped. The committed flow legalises without that second repair, which gives the figures below.

.. list-table::
   :header-rows: 1

   * - figure
     - before (c7d228e)
     - after (51296f1)
   * - WNS at SS (ps)
     - -1,690
     - -155.8
   * - TNS (ps)
     - -3,249,565
     - -111,995
   * - hold at FF (ps)
     - not read
     - +3.5
   * - placed cells
     - not read
     - 69,623

The worst path runs from ``u_ingress3.u_slot.phase`` to ``u_xbar_in.g_station[3].payload_q[262]`` and arrives at 1,041 ps.
About 400 ps of it is buffered wire out of the phase register, which fans out to 35 loads spread over the west region, and
the rest is seven gates of the pool-entry select. The paths into the other stations look the same. The phase and slot
registers are shared by every pool entry of a port, so the next step is a copy of them beside each entry's select, and the
ingress and station flops held in the west region by the floorplan. The top does not yet meet the trial target of -47 ps.

Not yet placed where the plan puts them: descriptor stage 1 (in the south strip, not the north), the credit station (at the
north end of the crossbar channel) and the configuration unit's registers (spread over the die). Placement regions for them
stopped global placement with GPL-0304 and were removed. The global-route trial was not run on the top.
