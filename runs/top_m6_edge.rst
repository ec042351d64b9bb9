Top: M6 and M7 closed to global routing at the reorder unit's east edge
=======================================================================

Level ``lbs_slice`` on flow 1070df3, on the tile of flow 192c755 and the reorder unit of flow 620dfe9 (both rebuilt from
the committed files on 23 and 24 December, their views byte for byte the committed ones), 24 December. The top of
524c06d ended detailed routing with 3 markers, M6 shorts with the reorder unit's outline at its east edge on two nets of
the top. ``runs/top_m9_split.rst`` traced them in the guides: both nets come down M7 in the gcell column at x 540.36 to
540.93 um, which lies over the unit for all but 0.066 um, and jog east on M6 there, because the top's M6 blockage over
each partition in global routing stopped 0.57 um short of the west and east edges.

The change
----------

``flow/lbs_slice/route_views.tcl`` now also blocks M6 in each partition's west and east edge strips (0.57 um deep),
everywhere but the y-span of each M6 signal pin and one M6 pitch (0.064 um) either side. The reorder unit has its 910 M6
pin shapes on the west edge and none on the east, where its egress pins are on M4.

Three global routes from the same ``4_cts.odb`` (10 threads, 11 to 12 minutes each) led to that form:

.. list-table::
   :header-rows: 1

   * - trial
     - what the top blocks in global routing
     - result
   * - 1
     - M6 in the edge strips between M6 pins, supply pins counted as pins
     - stopped at once: ``[ERROR FLW-0794] M6 pin u_reorder/VSS of u_reorder lies in neither edge strip.`` (the check is
       the script's own; supply pins are straps and are now skipped)
   * - 2
     - M6 in the edge strips between M6 signal pins (1,445 blockages); on a side without M6 pins, M6 also a strip's
       width beyond the edge
     - no overflow; but ``net10177`` and ``_11688_`` still came down M7 in the column at x 540.36 and through a via
       stack to M4 there (the router reads a partly blocked gcell as open, and a via stack uses no edge of it)
   * - 3
     - as 2, and M7 over the same strip (x 540.294 to 541.434 um) on a side without M6 pins (1,446 blockages)
     - no overflow (8,406,492 resources, 1,246,602 demand); no M5, M6 or M7 guide left in that column below the unit's
       north edge; M2 to M4 guides there only into the unit's M4 egress pins

Functional-mode timing at global routing (``make report-func-lbs_slice REPORT_STAGE=5_1_grt`` on trial 3): setup -132.1
ps (TNS -4,908.5 ps, ``eg0_ready`` into ``u_reorder/eg_ready[0]``) and hold -46.5 ps, as on c29289a. The blockages
change only the guides near that edge.

Detailed routing
----------------

Detailed routing of trial 3 ran on 11 threads (16:15 to 17:44 UTC, 1 h 28 min, 27.7 GB at its peak) beside a CI dry run
and the reorder unit's sign-off. Its first pass left 28,265 violations, as on 524c06d, and it ended with **0
violations** (``5_route_drc.rpt`` empty). The filler, final report and GDS steps then ran on 8 threads.

Sign-off of the top
-------------------

In pieces on the top's build, with the partitions' own runs in ``build/signoff/lbs_tile`` (the tile's run on its rebuild)
and ``build/signoff/lbs_reorder`` (the reorder unit's run on its rebuild, made this session: SIGNOFF OPEN, 25 checks
pass, ``ir``, ``slack``, ``clocks`` and ``electrical`` open, at the figures that ``runs/signoff.csv`` holds).

``signoff run signoff/lbs_slice.toml --only layout,timing,logic,lvs,project --record -j 4`` (40 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - 524c06d
     - 1070df3
   * - routing
     - 3 markers (M6 shorts at the reorder unit's east edge)
     - all 7 items pass; the check failed only on the pending row, which is now removed
   * - lvs
     - passes
     - passes (7 of 7 items)
   * - setup at SS
     - -149.8 ps (341 endpoints)
     - -146.1 ps (316 endpoints, 7.16 ns in all): ``u_config.pending[3]`` into ``u_config.result_value_q[0]``, then the
       disarm registers (-132.9 ps) and ``eg0_ready`` into ``u_reorder/eg_ready[0]`` (-82.5 ps)
   * - hold at SS / TT / FF
     - -56.0 / -59.5 / -62.6 ps
     - -60.5 / -60.9 / -63.7 ps (1,600 endpoints at FF)
   * - slew (electrical)
     - 428 pins at SS, worst 1.17 ns
     - 471 pins at SS, worst 1.166 ns (descriptor stage 2's inputs)
   * - port skew at SS
     - 72.4 ps (513 of 10,120 over)
     - 73.8 ps (513 over); 47.3 ps at TT (4 over, limit 47.15 ps)
   * - clock slew at TT
     - passes
     - 60.6 ps on 3 pins of the first crossbar's station 3 (limit 60 ps)
   * - ir
     - 3.83% VDD, 2.67% VSS (8 um M9 straps)
     - 3.63% VDD, 2.70% VSS (four 1.8 um M9 straps a column), at the reorder unit's supply pins
   * - power
     - 321.99 mW
     - 321.98 mW (each partition at its own run's figure; estimate)
   * - wire length
     - 716,516 um
     - 716,534 um

``size``, ``placement``, ``structure``, ``grid``, ``crossings``, ``equiv``, ``macros``, ``parasitics``, ``power``,
``corners``, ``rtl``, ``sdc``, ``constrained``, ``exceptions`` and ``rebuilt`` pass. ``levels`` is open, since the
partitions' runs say OPEN. ``goals`` errs only on the bench figures, which the function piece measures. ``lock`` is not
applicable in a worktree outside the project's folder; it passes in the project's own folder.

The function piece (``--only design,bench,coverage,gatesim --record -j 3``) passes all four checks, with the bench
figures unchanged. The slice's mutants were run in the CI dry run, not here.

Flat timing (``flow/checks/flat_timing.sh --build`` on the layout piece's final netlists and SPEF of all three levels):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS / TNS (ps)
     - hold WNS / TNS (ps)
   * - SS
     - -146.1 / -43,179.3
     - -136.0 / -10,639.1
   * - FF
     - +97.9 / 0
     - -122.0 / -30,817.1

Across the partition pins at SS, ``eg0_ready`` into the reorder unit's egress data registers reads -146.0 ps and tile 3's
occupancy into ingress 3 -77.7 ps; the tiles' scan inputs miss hold by 24.5 to 36.1 ps. 751 drivers have no parasitics
or only some, so the check fails on that as well (742 on an earlier top; the cause is not traced).

``signoff run signoff/lbs_slice.toml --only drc -j 4``, alone (1 h 42 min beside the ECO trial below): the deck ran on
308 of the die's 1,540 windows, as sign-off draws them, and found nothing judged. The check failed only on the pending
``drc`` row (19 markers of M9.W.5 on the 8 um straps of 524c06d), which is now removed. 179,653 markers lie in 18 rules
that stock blocks break too, which sign-off does not judge.

Own checks on the same top: scan shift passes (16 chains, 30,484 flops, 3,491 cycles), and the SLVT share is 6.8% of
cells and 5.4% of area.

Trial: the timing ECO on the routed top
---------------------------------------

The ECO stage (``flow/scripts/eco.tcl``, ``ECO_ROUNDS=1``; ``runs/eco_stage.rst``) ran on a copy of this top's
``5_2_route.odb`` on 7 threads (the top's flow on main keeps ``ECO_ROUNDS = 0``). Its own figures, on wires extracted in
a session of their own, in functional mode:

.. code-block:: text

   ECO before: SS setup -146.1 ps, hold -60.5 ps; FF setup 97.9 ps, hold -63.7 ps
   ECO round 1: 4837 cells new, resized or moved, 9707 nets to route again

These equal sign-off's worst setup at SS and hold at SS and FF. The setup repair (sizing only) resized 384 cells (116 up,
268 to a faster threshold voltage) and ended at -98.6 ps on its own estimate (``u_config.tile_disarm_q[3]``, 8
endpoints left). The hold repair took the worst hold from -63.7 ps (``u_xbar_in.g_station[3].payload_q[5]``'s SI) to
-1.1 ps, and the total from -15,079 ps to -1.1 ps, for +0.4% of area. Detailed placement moved the 4,837 cells by at
most 9.0 um (0.1 um on average) and raised the wire length estimate by 1%.

The first run of it was stopped at 30% of the router's first pass: beside the layout piece of the sign-off (14.6 GB) and
the drc piece, the machine had 2 GB of memory and 4 GB of swap left. The second run, alone with the drc piece and a CI
dry run, stopped its first route on ``[ERROR DRT-1231] Pin u_desc_stage2.q\[453\]$_DFF_P_/SE does not have access
point`` at 70% of the first pass; the stage destroyed the wires of that pin's net (``net12010``) and routed again, as
it is written to. That route's first pass ended with 8,364 violations.
The first optimisation pass left 4,478. At the start of the second, the router stopped again on a pin without an access
point, ``u_ingress2.g_entry\[0\].bank1_q\[155\]$_DFF_P_/SE`` (``net11903``, another scan-enable branch), and the stage
began its route once more. Each such restart reruns the router's first passes over the whole die (about 30 minutes on
7 threads here), so the run was stopped at 20:29 UTC to land the session: the ECO's figures after routing, its GDS and
its sign-off were not reached.

Both stops were on the ``SE`` pins of scan flops that the hold repair crowded. A next attempt should either destroy the
wires of every changed cell's neighbours' ``SE`` nets before the route, or keep the hold buffers off the scan-enable
tree's pins, and it needs the machine to itself (the route held 25 to 27 GB).
