Top: M9 straps split to the deck's maximum width
=================================================

Level ``lbs_slice`` on flow c29289a, on the tile of flow 192c755 and the reorder unit of flow 620dfe9, on a new machine
(24 December). The top of 524c06d failed sign-off's ``drc`` on 19 markers of M9.W.5 (M9 at most 2.0 um wide), all on
the 8 um M9 straps that flow cd30231 laid under the bump columns for the static drop.

The partitions, rebuilt
-----------------------

``make abstract-lbs_tile NUM_CORES=4`` and ``make abstract-lbs_reorder NUM_CORES=4`` ran side by side from the
committed files (the tile from 09:40 to 10:28 UTC, the reorder unit from 09:40 to 13:25 beside the top's run). Each
one's LEF, its three Liberty views and its ``_clock.txt`` are byte for byte the committed views (``handoff/views``)
and the files whose SHA-256 the hand-off manifest gives.

The tile's whole sign-off on that rebuild (``signoff run signoff/lbs_tile.toml -j 4``, 23 minutes) says SIGNOFF OPEN
with 28 checks passed and ``slack`` open, at the figures that ``runs/signoff.csv`` holds (``record``: 23 of 23 items
pass): setup -10.94 ps, hold -0.835 ps, 46.644 mW. The reorder unit's sign-off was not run again in this session.

The change
----------

``flow/lbs_slice/pdn.tcl`` now lays four M9 straps of each rail under each bump column, 1.8 um wide and 14.7 um
across in all, centred on the column, so that all four lie under the 16 um pad. The metal under a column is 7.2 um
wide, against 8 um before. ``flow/lbs_slice/bumps.py`` puts sign-off's feed points on the centre of each of the four
straps (five points along each, 2,100 in all), and ``signoff/lbs_slice_bumps.toml`` was written again from it.

A new step after the grid, ``flow/lbs_slice/pdn_done.tcl``, runs the common supply check. It then stops the flow if
any bump point of ``signoff/lbs_slice_bumps.toml`` lies on no M9 strap of its own rail.

What the check found
--------------------

The first run, at 1.0 um between the straps (the deck's M9 spacing for edges over 1 um long), stopped there. Its log
reads:

.. code-block:: text

   [ERROR FLW-0815] 1050 of 2100 bump points lie on no M9 strap of their rail: {VDD (47.8, 17.0)} ...

The straps that pdngen laid were then listed on the tapcell database. pdngen had laid only the first and third strap of
each column, with no message. It did the same at 2.0 um spacing. At 2.5 um it laid all four. The M9 spacing rule of
the technology LEF (1.0 um for widths of 1 um and more) does not explain this, and the cause inside pdngen was not
found.

The flow now uses 2.5 um, and the check passes: ``[INFO FLW-0816] All 2100 bump points lie on M9 straps of their
rails.`` The same probe showed that an ``add_pdn_stripe`` offset places the strap's centre, not its west edge.

The top on c29289a
------------------

Synthesis to global routing ran on six threads, beside the partitions' builds.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - global routing
     - no overflow on any layer; 839,958 um of wire; 73,569 nets
   * - flow's own report at global routing
     - -276.9 ps worst slack. Its worst path runs from ``scan_en`` into the configuration unit's clock gate, which sign-off's
       functional mode holds by case analysis.
   * - functional mode at global routing (``make report-func-lbs_slice REPORT_STAGE=5_1_grt``)
     - setup -132.1 ps (TNS -4,908.5 ps), hold -46.5 ps. These equal the figures of e78820d's global route, which is
       the placement under 524c06d's routed top. The split straps lie above the top's routing layers (M1 to M7), and
       they left placement, the tree and the global route's timing as they were.
   * - detailed routing
     - started at 13:58 UTC on 12 threads, alone but for the CI dry run; see below

Not run in this session: the top's GDS, its sign-off, and so ``drc`` on the split straps and ``ir`` with them. The
README's figures for the top remain those of 524c06d, which has the 8 um straps.

The three router markers of 524c06d, read from the guides
---------------------------------------------------------

The global route of c29289a has the same timing as e78820d's, under 524c06d's routed top. Its guides
(``route.guide``) were read for the two nets that carry 524c06d's three markers, M6 shorts with the reorder
unit's outline at x 540.5 to 540.7 um; on this run the two nets have the same names. The reorder unit spans x 394.848 to
540.864 um.

- Both nets come down on M7 in the gcell column from x 540.36 to 540.93 um, which lies over the unit for all but its last
  0.066 um.
- From there each jogs east on M6 (net10177 at y 237.1 and 241.1 um, net10391 at y 250.8 and 252.5 um).
- An M6 wire that leaves an M7 via in that column stands over the unit's M6 obstruction. Detailed routing cannot
  place it anywhere else inside the guide.

The cause lies in the routing views (``flow/lbs_slice/route_views.tcl``). Global routing runs on copies of the
partitions' views without their M6 obstruction. The top's own M6 blockage over each partition stops 0.57 um short of
its west and east edges, to leave the pins free, so global routing sees M6 open in the edge column.

The next change, not made here, is to block M6 over that column too, wherever the partition has no M6 pin there. The
tie nets' edge guides (``runs/top_edge_guides.rst``) already keep those nets out of the column.
