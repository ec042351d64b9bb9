Runs
====

The tables list the flow runs of each level, and a record of each run that decided something is in this folder.

Placement runs
--------------

Each row of this table is one flow run of a level through placement at 943 ps, judged at the SS corner with 5% derates and
ideal clocks. Hold is the flow's own figure before the tree (SS for the partitions, FF for the top). Overflow is that of a
global-route trial on the placed database. Area is the standard-cell area without the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 9 11 9 9 9 17

   * - level
     - commit
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``lbs_tile``
     - 8c8ae39
     - placement
     - -45
     - below 0
     - not read
     - about 190
     - not run
     - not read
   * - ``lbs_tile``
     - 3dd36c8
     - placement
     - +3.9
     - 0
     - not read
     - 0
     - not run
     - 1,525 (synthesis)
   * - ``lbs_reorder``
     - 4636363
     - placement
     - -0.1
     - below 0
     - not read
     - 0
     - not run
     - 5,453 (synthesis)
   * - ``lbs_reorder``
     - c7d228e
     - placement
     - +33.9
     - 0
     - not read
     - 0
     - not run
     - 5,453 (synthesis)
   * - ``lbs_slice``
     - c7d228e
     - placement, stopped
     - -1,690
     - -3,249,565
     - not read
     - not run
     - not run
     - not read
   * - ``lbs_tile``
     - 9e27c1f
     - placement
     - +2.5
     - 0
     - -7.4
     - 0
     - not run
     - 1,747
   * - ``lbs_reorder``
     - 9e27c1f
     - placement
     - +4.1
     - 0
     - -6.8
     - 0
     - not run
     - 6,929
   * - ``lbs_slice``
     - 51296f1
     - placement
     - -155.8
     - -111,995
     - +3.5
     - not run
     - not run
     - 9,581
   * - ``lbs_tile``
     - 58c6bb2
     - placement, functional mode
     - +3.5
     - 0
     - -6.9
     - not run
     - not run
     - not read
   * - ``lbs_reorder``
     - 620dfe9
     - placement, functional mode
     - +0.7
     - 0
     - -7.0
     - not run
     - not run
     - not read
   * - ``lbs_slice``
     - d764d21
     - placement, functional mode
     - -148.2
     - -214.0
     - not judged
     - not run
     - not run
     - not read
   * - ``lbs_slice``
     - 82a6b2f (and 01cb4a3)
     - placement, functional mode
     - -18.1
     - -38.2
     - not judged (-125.3 with ideal clocks)
     - not run
     - not run
     - not read

The first rows are on RTL f7b6c09 (the top from 0866710 on is in ``top_rtl_timing.rst``). Their reports are
``build/<level>/reports/3_place_summary.txt`` (``make report-<level>``). The rows marked "functional mode" are on the
freeze's RTL (3dc9085), from ``make report-func-<level>`` (sign-off's functional mode, ``scan_en`` held low, hold at FF);
the top's are in ``top_place_scan_select.rst``.

Layout runs
-----------

Each row is a level taken past placement, with the SRAMs on the routing grid and the clock trees of the committed flow. The
figures of a routed level are those of its ``signoff run`` (setup at SS, hold at FF, extracted parasitics, propagated clocks);
those of an unrouted level are the flow's own at its last stage. DRC counts the markers beyond the kit's stock ones.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 9 11 9 9 9 15

   * - level
     - flow
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - ``lbs_tile``
     - 1c01341
     - GDS, sign-off
     - -103.2
     - -4,218
     - -6.2
     - 0
     - 0
     - 1,978.5
   * - ``lbs_reorder``
     - 72d189b
     - detailed routing (stopped by the session's end in its second pass, 13,877 markers after the first)
     - -39.2 (tree)
     - -12,089 (tree)
     - -112.3 (tree, scan inputs)
     - 0
     - not read
     - 7,804 (tree)
   * - ``lbs_slice``
     - 72d189b
     - clock tree, stopped in global routing
     - -846.4 (tree)
     - -1,230,575 (tree)
     - -246.8 (tree, scan inputs; 23,150 hold buffers)
     - not read
     - not run
     - not read
   * - ``lbs_slice``
     - 72d189b, trial variant
     - global routing without timing repair
     - not read
     - not read
     - not repaired
     - not cleared in 30 passes
     - not run
     - not read

   * - ``lbs_tile``
     - 3b2fecd
     - GDS, sign-off
     - -32.2
     - not read
     - -12.5
     - 0
     - 0
     - 1,846.2
   * - ``lbs_tile``
     - 9c35b8f
     - GDS, sign-off
     - -25.3
     - not read
     - +0.8
     - 0
     - 0
     - 1,846.2
   * - ``lbs_tile``
     - 29880d4
     - GDS, sign-off
     - -27.5
     - -106
     - -19.8
     - 0
     - 0
     - 2,054.7
   * - ``lbs_reorder``
     - 9b89450
     - GDS, sign-off (no repair after global routing)
     - -114.6
     - -29,030
     - -101.7 (-118.6 at SS)
     - 0
     - 0
     - 8,089.8
   * - ``lbs_slice``
     - e68ab9c, one detailed-routing pass (variant ``dirty``)
     - GDS, sign-off's layout and timing checks only
     - -629.4
     - -142,600
     - -57.6 (-73.3 at SS)
     - 2,320 let through
     - not run (29,096 router markers)
     - 10,051.5
   * - ``lbs_tile``
     - f924ff6, freeze outline
     - GDS, sign-off
     - -32.2
     - -1,250
     - -21.1
     - 0
     - 0
     - not read
   * - ``lbs_tile``
     - 31b88cb, freeze outline
     - GDS, sign-off
     - -46.0
     - -355
     - -43.6
     - 0
     - 0
     - 2,106.3
   * - ``lbs_reorder``
     - f924ff6, freeze outline
     - GDS, sign-off
     - -101.8
     - -18,280
     - -64.0 (-84.8 at SS)
     - 0
     - 0
     - 8,024.3
   * - ``lbs_slice``
     - 69a417b, four detailed-routing passes
     - GDS after four detailed-routing passes, sign-off
     - -691.6
     - -191,800
     - -109.5 (-118.7 at SS)
     - 5,183 let through
     - 868 shorts, 5,916 routing-rule violations (sign-off's routing check)
     - 9,677 (``make check-targets``)
   * - ``lbs_tile``
     - 58c6bb2, rebuilt on a new machine
     - GDS, sign-off
     - -46.0
     - -355
     - -43.6
     - 0
     - 0
     - 2,106.3
   * - ``lbs_reorder``
     - 620dfe9, M5 straps at 4.32 um
     - GDS, sign-off
     - -56.6
     - -11,040
     - -122.8 (-144.8 at SS)
     - 0
     - 0
     - 8,197
   * - ``lbs_slice``
     - d764d21, four detailed-routing passes, on the partitions' current views
     - GDS, sign-off in four runs
     - -935.1
     - -292,300
     - -90.5 (-92.4 at SS)
     - 1,887 let through
     - 426 router markers (69 shorts); 25 deck markers in 5 rules on 308 of 1,540 windows; LVS 14 shorts
     - 9,749.2
   * - ``lbs_slice``
     - e7ecca2, routed to convergence on the partitions' views of 58c6bb2 and 620dfe9
     - GDS, sign-off in pieces
     - -221.2
     - -65,650
     - -58.6 (-82.7 at SS)
     - 0
     - no router marker; DRC none on 308 of 1,540 windows; LVS 8 shorts
     - 9,748.0
   * - ``lbs_slice``
     - 1fba73e, current RTL (reset copies), routed to convergence on the partitions' views of 192c755 and 620dfe9
     - GDS, sign-off of the layout checks only (``top_strap_edge.rst``)
     - -141.8
     - -15,110
     - -42.2 (-51.3 at SS)
     - 0
     - 163 router markers, 150 at tile 0's east edge under an M7 strap; lvs and drc not run
     - 9,776.5
   * - ``lbs_slice``
     - 2e29e92, M7 straps clear of the partitions' edges, routed to convergence on the same views
     - GDS, sign-off in five pieces
     - -80.1
     - -14,040
     - -45.4 (-62.9 at SS)
     - 0
     - 17 router markers on tie cells' wires at the tiles' west edges; LVS 1 short; DRC none beyond the stock rules on 308 of 1,540 windows
     - 9,760.4
   * - ``lbs_slice``
     - cd30231, shared tie cells, 8 um M9 straps, ready pins amid their data pins (``top_ties_m9.rst``)
     - global routing; detailed routing stopped in its 16th of 64 passes
     - -217.5 (global route)
     - -33,139 (global route)
     - -55.4 (global route)
     - 0
     - 89 router markers after the 15th pass, not read
     - not read
   * - ``lbs_slice``
     - e78820d, the same with the ready pins back at the end of their span (``top_ties_m9.rst``)
     - global routing
     - -132.1 (global route)
     - -4,909 (global route)
     - -46.5 (global route)
     - 0
     - not run
     - not read
   * - ``lbs_slice``
     - 301b380, detailed routing of the global route of e78820d (``top_edge_guides.rst``)
     - detailed routing stopped in its 37th pass
     - not read
     - not read
     - not read
     - 0
     - 69 router markers after the 35th pass, on six tie nets at the tiles' edges and two nets at the reorder unit
     - not read
   * - ``lbs_slice``
     - 524c06d, tie nets' trunks beside the partition edges, routed to the end of the router's schedule (``top_edge_guides.rst``)
     - GDS, sign-off in pieces
     - -149.8
     - -6,853
     - -62.6 (-56.0 at SS)
     - 0
     - 3 router markers at the reorder unit's east edge; LVS passes; DRC 19 markers of M9.W.5 (8 um M9 straps) on 308 of 1,540 windows
     - 9,707.4
   * - ``lbs_slice``
     - c29289a, four 1.8 um M9 straps a bump column in place of one 8 um strap (``top_m9_split.rst``)
     - global routing; detailed routing started
     - -132.1 (global route)
     - -4,909 (global route)
     - -46.5 (global route)
     - 0
     - not read at the stop
     - not read
   * - ``lbs_slice``
     - 1070df3, M6 and M7 closed to global routing at the reorder unit's east edge (``top_m6_edge.rst``)
     - GDS, sign-off in pieces
     - -146.1
     - -7,155
     - -63.7 (-60.5 at SS)
     - 0
     - 0 router markers; LVS passes; DRC passes on 308 of 1,540 windows
     - 9,707.4
   * - ``lbs_slice``
     - af70e7f, the RTL change for short resets and the ``INJECT`` write response on the flow of 1070df3 (``top_short_reset.rst``)
     - GDS, sign-off in pieces
     - -80.5
     - -18,040
     - -61.6 (at SS; -43.1 at FF)
     - 0
     - 0 router markers; LVS passes; DRC passes on 308 of 1,540 windows
     - 9,644.5
   * - ``lbs_tile``
     - 36e05aa (trial, in ``tile_closure.rst``; main keeps 58c6bb2's settings)
     - GDS, sign-off
     - -14.5 (-11.7 to registers)
     - -139
     - -2.8
     - 0
     - 0
     - 2,184.8
   * - ``lbs_tile``
     - 192c755 (second closure run, in ``tile_closure.rst``)
     - GDS, sign-off
     - -10.9 (output; registers +11.0)
     - -55.7 (output)
     - -0.8
     - 0
     - 0
     - 2,205.7
   * - ``lbs_tile``
     - d1723c5, the ECO stage on a copy of 58c6bb2's routed tile
     - GDS, sign-off of routing, slack, drc, placement, grid and lvs
     - -32.9 (output; registers pass)
     - not read
     - -43.3
     - 0
     - 0
     - not read
   * - ``lbs_reorder``
     - caca821 (trial, in ``reorder_closure.rst``; main keeps 620dfe9's settings)
     - global routing, detailed routing stopped by the machine's memory
     - -107.0 (tree)
     - -21,720 (tree)
     - -48.1 (tree)
     - 0
     - not run
     - not read

The reorder unit's and the top's figures marked "tree" are the flow's own after the clock tree and its repair, with
placement parasitics. The top's trial variant (``FLOW_VARIANT=trial``, ``flow/lbs_slice/resize_moves.tcl``, no setup or
hold repair) tests only whether the top routes. Its global route still overflowed after 30 passes (an overflow of 39,451 in
the 20,000 worst cells of the last report), most of it over the reorder unit and the east strip, where east-west nets such as
``eg0_data`` have no track: over a partition the top has only M7, which runs north-south, since M8 and M9 carry power.

Records
-------

- ``partition_layout.rst``: the routing grid of the SRAMs and lanes, the SRAM clocks and the tile's first sign-off.
- ``top_rtl_timing.rst``: the top's registered lane selects and the bank swap in the ingress pools.
- ``top_clock_tree.rst``: the top's cells moved off the partitions, its configuration paths and its 1.4 ns clock tree.

- ``tile_place_feedthroughs.rst``: the registered read lane and the feedthrough detours over the west SRAM.
- ``reorder_place_pins.rst``: injection and event pins moved into their output's band.
- ``top_place_views.rst``: partition views written before the clock tree, and the crossbar channel without rows.
- ``top_place_legalisation.rst``: the top's setup repair undone by legalisation.
- ``bench_throughput.rst``: the testbench figures that led to the four-entry pool and a longer warm-up.
- ``top_place_scan_select.rst``: the top's scan ports, chain hops and lockup latches, its credit station and the second
  crossbar's select trees, which took the top's placed setup from -148.2 to -18.1 ps.
- ``top_desc_bus.rst``: why the global router kept M7 closed over the partitions, the routing views that open it, and the
  top routed to convergence on them.
- ``tile_closure.rst``: the tile's write-lane registers beside their clock gates, its feedthrough input buffers, and its
  SRAM clock buffers by their pins.
- ``reorder_closure.rst``: the reorder unit's grid over its 64x28 SRAMs, its free clock leaves and its scan chains by band.
- ``eco_stage.rst``: the ECO stage on the routed database, and why the earlier one left 798,747 markers.
- ``top_lvs_shorts.rst``: the 8 LVS shorts at the partitions' edges, and the routing views' libraries that detailed
  routing read in place of the real LEFs.
- ``top_reset_copies.rst``: the top's reset copies that synthesis merged, the injection stage fixed by its pins, a clock
  pin that the tree builder dropped, and the top's rebuild to detailed routing.
- ``top_strap_edge.rst``: the markers at tile 0's east edge under an M7 strap, the straps set clear of the partitions'
  edges, and the top of 2e29e92 routed with 17 markers on tie cells' wires.
- ``top_ties_m9.rst``: the tiles' tied lane pins on one tie cell per edge half, the M9 straps under the bumps, and the
  ready pins moved and moved back, on partitions rebuilt with views equal to the committed ones.
- ``top_edge_guides.rst``: the tie nets' trunks over the tiles' pin columns, moved beside the edges before detailed
  routing; the top routed with 3 markers, LVS clean, and signed off in pieces; the route repair that was stopped.
