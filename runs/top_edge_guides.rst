Top: tie nets beside the partition edges, and a route repair before the filler cells
=====================================================================================

Level ``lbs_slice`` on the RTL of 3dc9085, on the tile of flow 192c755 and the reorder unit of flow 620dfe9 (the views
rebuilt in ``top_ties_m9.rst``), with the floorplan, placement, tree and global route of flow e78820d (shared tie cells,
8 um M9 straps; ``top_ties_m9.rst``). Each detailed route below ran alone on 14 threads.

First detailed route (flow 301b380)
-----------------------------------

Detailed routing started from the global route of e78820d, which had no overflow. Its markers after each pass were
27,108, 3,769, 2,618, 246, 139, 124, 123, 121, 108 and 93 after the tenth, 86 after the 20th and 69 from the 31st to the
36th. From about the 32nd pass each pass swept the whole die for 15 to 20 minutes, so the 28 passes left would have taken
seven hours or more; the run was stopped in its 37th pass, after 2 h 13 min, with no database written. The router writes
its markers every fifth pass (``5_route_drc.rpt-N.rpt``), and those reports were read:

- after the 20th pass, 79 of the 86 markers were shorts with a tile (and one spacing marker) on six nets, each the tie
  net that holds one half of a tile edge's unused lane inputs low (``tie_lanes.tcl``): ``net884`` and ``net874`` on
  tile 1's west edge (146 and 145 pins), ``net1164`` and ``net1174`` on tile 2's, and ``net4`` and ``net373`` on tile 0's
  west edge (433 and 436 of its ``rd_in`` pins). The other 7 lay on two nets beside the reorder unit (``net10177`` into
  ``u_config.respond`` and ``net10391`` into the egress merge's reset register), shorts with the reorder unit and with
  the supply on M6;
- after the 35th pass the same eight nets held all 69.

Cause
-----

The guides of ``net884`` on the global-route database (380 of them) put its trunk on M7 in the cell column
x 151.62 to 152.19 um, with guides on M4, M5 and M6 at each pin's row in the same column: a stack of vias from M7 down
to each M4 pin. That column is the tile's first 0.57 um, which the top's M6 blockage leaves free in global routing
(``route_views.tcl``) so that pins stay reachable there. The tiles' own views, which detailed routing reads, obstruct M1 to
M6 over the whole outline, the pin column too, so the only way into such a pin is along its own M4 track from outside
the edge. A net with one or two pins on an edge reaches them that way; a tie net with 145 pins along the edge took the
free column as its trunk, and the router could not clear the stacks.

Changes
-------

- ``flow/lbs_slice/edge_guides.tcl`` and ``detail_route_setup.tcl`` (``PRE_DETAIL_ROUTE_TCL``): each signal net driven
  by a tie cell with pins on a partition's west or east edge loses its guides above M4 over the partition, and those
  on M4 and below that cross the edge are cut back to the cell column just outside it. Its trunk runs on M3 and M5 in
  that column, from the net's first row there to its last, with an M4 guide along each pin's row from the trunk into the
  pin and a via guide from M3 to M5 at the trunk. The first version also took VDD and VSS, whose tie cells' supply pins
  matched, and the global router's reading of the guides stopped with signal 11 in ``mergeSegments``; via guides where a
  kept guide met the trunk did the same. Both were found on the global-route database before the run. The run's log
  reads ``Edge guides: 14 tie nets into partitions, 8 of them on a west or east edge, 1734 pins``.
- ``flow/lbs_slice/route_repair.tcl`` (``PRE_FILLCELL_TCL``, ahead of the timing ECO, which stays off at the top): the
  signal nets named in the last markers of detailed routing lose their wires and are routed again, globally on their
  own on the partitions' real views (an incremental route in that session routes nothing, since the session holds no
  global routes of its own), with the edge guides where they have pins along an edge, and then in detail, with the
  retry on a pin without access point that the timing ECO uses (``flow/scripts/eco_route.tcl``). The stage fails if a
  net is left unrouted, and otherwise goes on to the GDS with the markers that are left, for sign-off's routing check.

Second detailed route (flow 524c06d)
------------------------------------

The same global-route database, with the edge guides. Markers after each pass: 28,796, 3,734, 2,522, 66, 20, 20, 16
to the tenth, 6 from the 17th, and 3 from the 58th to the end of the router's schedule (passes 63 and 64 skipped by the
router): 1 h 10 min, peak 28.8 GB, 716,515 um of wire and 676,859 vias. No marker lies on a tie net. The three left
are shorts on M6 with the reorder unit, at x 540.3 to 540.9 um, on ``net10177`` (two) and ``net10391`` (one), the same two
nets as in the first run.

The route repair was then run on this database (``ROUTE_REPAIR`` = 1). Global routing of the two nets alone kept them off
the partitions (31 guides, none above M4 over a partition), but the detailed router's first pass over the routed die
counted 187 markers by 30% of it, and it was stopped after 6 minutes, since the rest of its schedule would have ended too
late for sign-off in the session. The repair is off in the flow (``ROUTE_REPAIR`` = 0), and the top went on to the GDS
with the three markers.

Sign-off of the top of 524c06d
------------------------------

The fill, final report and GDS steps ran on the flow of acf176e (route repair off, so the same layout as 524c06d's flow
would give). Sign-off ran in four pieces side by side on four cores each, each with ``--record``, as before (layout and
timing checks, function checks, ``lvs`` alone, ``drc`` alone). The partitions' own sign-off runs (tile 192c755, reorder
unit 620dfe9, in ``top_ties_m9.rst``) were not at first in the top's build folder, so ``levels`` failed for want of them
and the function piece counted no partition power (41.7 mW, the top's own cells: its note said so). With the runs linked
in, ``levels`` was run again alone (open, since both partitions' runs say OPEN), and ``power`` and ``ir`` again
together; the figures below are those of the second runs. ``size``, ``slack``, ``routing``, ``exceptions`` and
``parasitics`` were run again with ``--record`` too, so that ``runs/signoff.csv`` holds this top's figures.

- ``routing``: 3 markers, the three shorts above (2e29e92: 17). The tie nets are clean;
- ``lvs`` alone: passes, opens and ports too (2e29e92: one short, on a tie cell's wire). Its pending row is removed;
- ``ir``: 3.83% on VDD and 2.67% on VSS, against the limit of 2.5% (2e29e92: 4.73% and 3.75%), worst at the reorder
  unit's supply pins (467.9, 128.9 um), with each partition counted at its own run's power (321.99 mW for the slice). The
  8 um M9 straps took 0.9 and 1.1 points off; the rest lies below M9, over the reorder unit (93.7 mW), whose M7 straps at
  10.8 um are the next to widen. The first function piece, without the partitions' power, had read 2.04% and 2.03% and
  asked for the pending row to go; that figure counted the top's cells only and is not used. The map is
  ``doc/images/lbs_slice_ir.png``;
- ``structure`` failed on one lockup latch (``scan_lockup_1``), which the scan stitching put on a hop between clock
  regions within 50 um on this placement (2e29e92 had none). The chain plan allows lockup latches; they are now listed
  under ``[[allow]]`` in ``signoff/lbs_slice.toml``, and ``structure`` run again alone passes (7 of 7). That run's
  ``record`` item errs, since ``structure`` gives no figure to record;
- ``drc`` alone (88 minutes): fails on 19 markers of M9.W.5, 'Max. width of M9 : 2000nm', at (224.20, 135.14),
  (49.20, 138.34), (249.20, 138.34) um and 16 more, on the 308 of 1,540 windows that the deck ran; 179,128 markers in 17
  rules that stock blocks break too are not judged. The markers are the 8 um M9 straps of cd30231, which the deck allows
  at most 2.0 um wide; the straps are to be split into several of at most 2 um over the same width. The run's ``record``
  item errs, since ``drc`` gives no figure;
- ``electrical``: 428 pins over the slew limit at SS (2e29e92: 610), worst 1.17 ns at descriptor stage 2's data inputs,
  as before;
- ``slack``: setup -149.8 ps at SS (2e29e92: -80.1 ps), on ``u_config.pending[3]`` into ``u_config.result_value_q[0]``:
  the path runs from a register in the south clock region to one in the north, and 365 ps of it lie on one buffered
  wire (``wire12189`` to ``wire12188``, BUFx16f into 42.6 fF). The next paths are the configuration unit's disarm
  registers (-121.6 ps) and ``eg0_ready`` into ``u_reorder/eg_ready[0]`` (-83.2 ps); 341 endpoints, 6.85 ns in all.
  Hold is -56.0 ps at SS (descriptor stage 1 into stage 2), -59.5 ps at TT and -62.6 ps at FF (a scan hop between the
  first crossbar's stations), 1,654 endpoints at FF. No repair runs after global routing in this flow;
- ``bench``, ``coverage``, ``power``, ``rtl`` and ``gatesim`` pass; ``size``, ``placement``, ``design``, ``grid``,
  ``crossings``, ``equiv``, ``parasitics``, ``corners``, ``macros`` and ``rebuilt`` pass.

Checks of the project on the same databases, with the partitions of 192c755 and 620dfe9:

- ``flow/checks/flat_timing.sh`` (each level's final netlist and SPEF from its sign-off run): at SS setup -149.8 ps
  (TNS -43,857 ps) and hold -136.0 ps (TNS -10,283 ps); at FF setup +108.2 ps and hold -122.0 ps (2e29e92: -149.4,
  -135.8, +107.4 and -121.9 ps). The worst setup path into the reorder unit is ``eg0_ready`` into its egress data
  registers (-147.3 ps); inside tile 3, -45.9 ps from its occupancy outputs into the ingress pools;
- ``flow/checks/scan_shift.py``: the 16 chains (30,484 flops, 835 to 3,291 long) shift 3,491 cycles and pass;
- ``flow/checks/targets.py``: SLVT 6.8% of the top's cells (4,377 of 64,488) and 5.4% of their area (525 of 9,707 um2);
  16 of its 43 items miss: the setup and hold skew of every level (report_clock_skew, 646.2 ps at the top at SS) and
  each tile's mean register arrival against the top's registers, 48.7 to 50.4 ps late against 47 ps.

The layout picture (``doc/images/lbs_slice_route.png``) is the wiring view of ``make images-lbs_slice
REPORT_STAGE=6_final`` on this database.
