Top layout: east strip, die and clock trunk
===========================================

Level ``lbs_slice``, three layout trials on the RTL of 11a2901 with the tile's routed views and the reorder unit's views
from its tree, before the run that went to GDS (its figures are in ``runs/README.rst``). Every figure is the flow's own, at
SS with estimated parasitics unless a row says otherwise.

East strip
----------

The first trial (variant ``trial``, floorplan of 72d189b) did not clear its global-route overflow. Its congestion report put
the overflow over the reorder unit and the east strip, on east-west nets such as ``eg0_data`` and ``eg1_data``. The east
strip was 5.1 um wide, and its row pieces (4.5 um once the 0.54 um keep-out was taken) were shorter than the 5 um the top's
rows keep, so it had no row. The egress registers, the egress 0 merge and the port buffers were placed in the north strip
and the second crossbar's channel instead, and legalisation moved cells up to 124 um. With the crossbar channel at 8 um
instead of 12, the east strip is 9 um wide and has rows (variant ``trial2``): legalisation moved no cell more than 4.7 um,
and setup after the placement repair stood at -164.9 ps, every failing path in the configuration unit.

North strip
-----------

``trial2`` did not clear its overflow either. After ten passes 18,267 global-route cells overflowed: 21,581 units over the
partitions, where the top has no east-west layer, 5,949 in the north strip, 123 in the south strip. Counting the nets whose
pins lie on both sides of a vertical cut, in the north half of the die:

.. list-table::
   :header-rows: 1

   * - cut at x (um)
     - nets in the north half
     - of them from the configuration unit
   * - 90
     - 228
     - 11
   * - 170
     - 220
     - 36
   * - 250
     - 445
     - 26
   * - 330
     - 497
     - 170

The north strip was 12 um high, and about 450 tracks of M2, M4 and M6 remain there after the global router's reserve. The
placer strings the configuration unit out along the north strip, between ingress 0 and the egress 0 merge. A fence for the
unit's registers in the south of the west region stopped the global placer (GPL-0305, divergence): it counts every fixed
cell of the die (6,168 um2) against the fence's 1,222 um2, as it did with the crossbar channel's region before. So the die
grew to 550 x 275 um, which keeps the 2:1 shape: the north strip is 22 um and the west region 66 um.

Clock trunk
-----------

``trial2`` also tried the hand-built trunk: a south trunk with a tap per partition and one root per region. The north strip
had one root, fed from the south trunk across a partition, where no buffer can stand: that wire alone took 270 ps, and the
north strip's registers lay between 650 and 995 ps. After the tree the flow's figures were setup -425 ps and hold
-197 ps with 15,251 hold buffers, much of it from that spread and from scan chains that crossed regions without a lockup.
The trunk now climbs two spines, in the west region and in the crossbar channel, to a north trunk, and the strips are cut
into regions of at most 110 um. On the ``trial2`` placement the top's 13,051 registers then came within 748 to 819 ps
(5th to 95th percentile 779 to 804 ps), from estimated parasitics.

Run to detailed routing
-----------------------

The run of the flow at c6ed54e through the clock tree and e68ab9c from global routing on (RTL 9cc3512, tile views from the routed tile, reorder unit views from its tree,
``ABSTRACT_SOURCE=4_cts``, mean clock arrival behind its pin 625.8 ps) went on the 550 x 275 um die:

.. list-table::
   :header-rows: 1

   * - stage
     - figures (flow's own, SS)
   * - placement
     - setup -228.4 ps, TNS -7.3 ns after repair; largest legalisation move 4.1 um; worst path ``u_egress_merge.eg_data[244]``
       to ``scan_out[15]`` (-218 ps), a chain that ended in the north strip, then the configuration unit's reset copy into
       its counters (-48 ps)
   * - clock tree
     - trunk taps within 833 to 857 ps after balancing; registers 769 to 930 ps (mean 798 ps); 13,974 hold buffers, hold
       -40.9 ps and setup -216.7 ps after repair, TNS -109 ns, most of it scan enable timed at speed in the flow
   * - global routing
     - 10,402 overflowing cells after 5 passes, 75 in the 2D route after 20 (around the descriptor pins on the south edge),
       2,320 after layer assignment (2,174 on M6); let through with ``-allow_congestion``
   * - detailed routing
     - 29,096 markers after the first pass (25 minutes on 6 threads); the second pass reached 30% in 12 minutes at 21,195

The second pass would not have ended before the session had to land, so that run was stopped, and a copy of its global
route (variant ``dirty``) was routed with one pass only (``DETAILED_ROUTE_END_ITERATION=0``), to get a GDS to run the
sign-off's layout and timing checks on. That variant is not the committed flow, and its layout has the markers of one pass.

The one-pass variant's layout and timing checks (``signoff run signoff/lbs_slice.toml -D variant=dirty --only ...``, with
the function checks, DRC and LVS left out) passed size, placement, structure (the seven lockup latches listed), grid,
parasitics, power (324 mW at TT with the partitions' own figures, an estimate), corners, sdc, constrained and exceptions.
They failed slack (setup -629.4 ps at SS, from ``desc_in`` to the first descriptor stage through long wires with up to
2 ns of slew; ``scan_out[15]`` -185.5 ps; hold -73.3 ps), routing, electrical (762 pins over the slew limit), clocks (port
registers up to 62 ps from the mean; clock slew 41.9 ps passes) and macros (the reorder unit's LEF was written again from its
routed database after the top was built on the one from its tree). Its first IR run stopped because the bump points stood
off the M9 straps (the generator took the rails in the wrong order); with the points on the straps' centres the drop was
4.34% on VDD and 3.72% on VSS, limit 2.5%.

Not checked
-----------

- The larger die was not tried on its own before the run that went to GDS, which also took the configuration unit's new
  stages (9cc3512).
- The trials' partition views were not those of the partitions' final runs.
