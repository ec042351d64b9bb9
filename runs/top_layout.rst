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

Runs at the RTL freeze
----------------------

RTL 3dc9085 (the freeze: a copy of the injection word, bit and double for each partition), the partitions' outlines of the
freeze, the west region at 70.5 um so that the die stays 550 x 275 um, and the partitions' views from their routed
databases (tile flow 31b88cb, reorder unit flow f924ff6; mean clock arrival behind the pin 376.4 and 544.9 ps at SS).

Descriptor stages
~~~~~~~~~~~~~~~~~

The placement of the previous session had put 90% of descriptor stage 1 in the south strip beside stage 2 (median
y = 4.9 um), which explains the one-pass layout's -629 ps on ``desc_in``: each input crossed the die before its first
register, and the 1,024 flops crowded the south strip, whose horizontal tracks overflowed. ``flow/lbs_slice/desc_stages.tcl``
now fixes both stages beside their pins before global placement (``doc/floorplan.rst``). Three trials (variant ``trial4``,
not the committed flow) led there:

- Stage 1 under ``desc_in`` and stage 2 under ``desc_out``, each in 12 rows: the resizer took about a second for each net
  from stage 1 to stage 2 in every repair (``repair_design`` stalled at 53,000 of 56,377 nets, found with its debug output),
  buffering 250 um wires that it could only buffer in the strips. The inverter that synthesis puts between the stages now
  stands beside stage 1 as an INVx8 and drives the bus, whose nets are ``dont_touch``; the timing-driven global placement
  then took 9.5 minutes.
- With each stage under its own pins, every bus net needed a jog of 5 to 7 um. Global routing found no horizontal layer
  for it over tile 2 and overflowed on 10,572 cells there. Stage 2 now takes stage 1's columns.
- With both stages in the same 37 columns, each bus net still jogs by up to about 1 um between the inverter's output pin
  and stage 2's input pin, and 14 nets share each 2 um column. Global routing of the committed flow ended with 5,183
  overflowing cells (M6 2,120, M2 1,487, M3 721, M4 658, M7 13); in its last 2D report 1,464 of the 1,597 overflowing cells
  have no capacity, bus jogs over tile 2 at y = 10 to 20 um, just above the south strip, where stage 2, ``desc_out`` and the
  trunk leave no horizontal track. M7 carried 3.4% of its capacity, and the routed layout shows the bus in the 8 um channels on
  each side of tile 2, not over it, in this run as in the one-pass layout of the previous session, although the partitions' LEFs block M1 to
  M6 only and the top's M7 straps take about a tenth of the layer. Why the router keeps M7 off the partitions was not found in this session. Until it is, the bus has the
  channels' M7 only (about 250 tracks for 512 bits and the lanes' own vertical wires), which is where its overflow
  comes from; the next step is to find that cause, then to give each bus net its own M7 track from pin to pin.

Placement, functional mode
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make report-func-lbs_slice`` times the placed top as sign-off's functional mode does (``scan_en`` held low, ideal clocks,
estimated wires, SS). The flow's own figure (-504 ps on ``scan_out[8]``) times scan enable and ``scan_out`` at the
functional clock (``FLOW_SCAN_FREE``) and is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - path
     - slack at SS (ps)
   * - ``u_reorder`` clock to ``scan_out[8]`` (the partition's chain end through its model, with ideal clocks at the top)
     - -177.4
   * - ``scan_lockup_7`` to ``u_desc_stage2.q[0]/SI`` (a scan hop between regions, launched on the falling edge)
     - -146.4
   * - ``u_config.pulse_reset_n`` to ``u_config.pending[2]`` (the configuration unit's reset copy, three long wires)
     - -66.0
   * - ``eg0_ready`` to ``u_reorder``
     - -45.1
   * - TNS
     - -583.0
   * - hold at FF (``u_reorder`` to ``u_egress_station``, ideal clocks: the partition's arc is relative to its own tree)
     - -90.0

Sign-off's functional mode times the paths into SI with ``scan_en`` held low, since the SDFH's setup arcs on SI carry no
condition: the top's chains cross regions through lockup latches that launch half a cycle early and drive long wires.

Clock tree and global routing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The trunk's taps came within 700.9 to 726.4 ps at SS after balancing the top's own branches, and within 753.6 to 777.3 ps
after balancing the regions and the partitions' taps (each partition counted with its mean arrival behind its pin); the
repair inserted 14,604 hold buffers and left hold at -47.2 ps in the flow's figures. Global routing took 16 minutes (10 for the route) and ended
with the 5,183 overflowing cells above, so detailed routing stops after its fourth pass (``DETAILED_ROUTE_END_ITERATION = 3``
in ``flow/lbs_slice/config.mk``).

The reorder unit's abstract in the top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ``macros`` check found 1,211 differences between the reorder unit's LEF and the one the top's layout was made
with, its size among them: the top's database holds ``lbs_reorder`` at 143.856 um, the outline of the previous session.
ORFS reads the LEFs into ``1_synth.odb`` at the end of synthesis, and the floorplan takes the masters from that database;
the top was synthesised in this session (for the freeze's RTL) before the reorder unit's new views existed, so every later
stage kept the old abstract, although the floorplan ran after the new LEF was written. The tile's abstract was already at
its new width then. The top's GDS therefore places its wires to the reorder unit's east-edge pins and its east-strip
cells for a partition 2.16 um narrower than the one merged into the GDS. A build from a clean checkout runs the partitions'
views before the top's synthesis (the Makefile's order), so it would not repeat this. The Makefile now also keeps a
checksum of the partitions' views (``partition-views``) and removes the top's ``1_synth.odb`` when it changes, so that an
incremental build reads the new abstracts too; that rule has not yet run in a build of the top.
