ECO stage on the routed database
================================

The timing ECO resizes cells and inserts hold buffers on a level's routed database, timed on extracted wires at SS and
FF with ``scan_en`` held low, as sign-off's functional mode times it. It then routes the changed nets again: an
incremental global route of those nets and a detailed route of the block. ``flow/scripts/eco.tcl`` runs in the filler
step (``PRE_FILLCELL_TCL``) when ``ECO_ROUNDS`` is above 0, so a level that sets it in its ``config.mk`` takes the ECO
in its own flow and in ``make signoff``. ``make eco-LEVEL`` runs it on a level that is already routed. It reads
``5_2_route.odb``, which it leaves as it is, and runs the steps after it again to the GDS, so its results stand at the
standard paths.

Each round logs these lines (tile, commit d1723c5):

::

   ECO markers before: 0 (5_route_drc.rpt)
   ECO before: SS setup -55.6 ps, hold 15.3 ps; FF setup 4.0 ps, hold -47.8 ps
   ECO round 1: 192 cells new, resized or moved, 375 nets to route again
   ECO round 1: markers after: 0 (5_route_eco_drc.rpt), 0 changed nets unrouted, 15043 other nets rewired by the router
   ECO after round 1: SS setup -32.9 ps, hold 18.2 ps; FF setup 4.0 ps, hold -47.9 ps

The stage fails when the router leaves a marker or an unrouted changed net, or when the route step's report is missing.
It was seen to fail on a routed tile whose route report had been left out:

::

   Error: fillcell.tcl, 16 ECO: the router's report .../5_route_drc.rpt is missing

Cause of the 798,747 markers
----------------------------

The previous script was run again on a copy of the tile's routed database (flow 58c6bb2). Its detailed route reached
743,156 violations in the first pass, then stopped on ``checkConnectivity break`` for 260 nets and a segmentation fault.
The same detailed route on the unchanged database, with no ECO step before it, ended its first pass with 62 violations,
and a check of the guides showed that the incremental global route changes none of the untouched nets' guides.

The cause lies in the extraction in the same session. After ``extract_parasitics`` the detailed router read the nets'
wires wrongly (``Error2: bp.y() >= ep.y()``, segments of zero length). With the extraction in a session of its own, on a
copy of the database, the same edits gave 231 violations at 30% of the first pass where the extraction in the session
gave 318,688, and the route ended with none.

The previous script also timed without reading a SPEF of the extraction and over the flow's own SDC (it read -79.5 ps of
setup where the new script reads -55.6 ps), and left every cell free in detailed placement (20.8 um of displacement at
most, 1,215 nets to route again). The new script extracts in a separate session and reads the SPEF for each corner,
locks every unchanged cell around detailed placement, and reads the SDC with ``scan_en`` held low.

The detailed router still rewrites the wires of the other nets: on the tile, 15,043 of them changed their wire's length
or its number of entries. Holding those nets as special nets, with their shapes copied into special wires and their
guides set aside, let the router route only the changed nets, but it then crashed while writing the access points back
(signal 11 in ``updateDbAccessPoints``), so the flow does not hold them.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure (stage's own, extracted wires)
     - tile before
     - tile after
     - reorder unit before
     - reorder unit after
   * - router markers
     - 0
     - 0
     - 0
     - not reached
   * - setup at SS (ps)
     - -55.6
     - -32.9
     - -50.9
     - not reached
   * - hold at SS (ps)
     - +15.3
     - +18.2
     - -144.8
     - not reached
   * - setup at FF (ps)
     - +4.0
     - +4.0
     - +25.1
     - not reached
   * - hold at FF (ps)
     - -47.8
     - -47.9
     - -122.8
     - not reached

Sign-off read -46.0 ps of setup and -43.6 ps of hold at FF on the tile, and -56.6 ps of setup, -144.8 ps of hold at SS
and -122.8 ps at FF on the reorder unit. On the tile, the setup repair resized 125 cells (84 up, 41 to a faster
threshold voltage). The worst path went from -55.6 ps (``wr_in`` into ``u_input.second_data``) to -32.9 ps, now a
feedthrough into ``rd_out[264]``. The hold repair inserted 108 buffers, but its worst endpoints (``wr_in`` into
``u_input.first_data``) kept their slack: their registers are clocked late in their gated branch, and the same paths
leave too little setup at SS for a delay that mends hold at FF. They need the clock tree moved, not an ECO.

On the reorder unit, the setup repair resized 350 cells (272 up, 78 to a faster threshold voltage), and its own estimate
went from -50.9 to -45.1 ps with 182 endpoints failing instead of 589. The hold repair inserted 10 buffers, and its own
estimate went from -144.8 to -81.4 ps (``write_valid`` of output 2's input stage), with the total from -56,358 to
-37,689 ps. The detailed route of the whole block took 55 minutes on more cores in the route step, and at the three
cores of this run it would not end in this session, so it was stopped and the reorder unit's figures after the ECO were
not read.

Sign-off of the tile after the ECO
----------------------------------

``signoff run signoff/lbs_tile.toml --only routing,slack,drc -j 3`` on the ECO's GDS and database (commit d1723c5) gave:

.. list-table::
   :header-rows: 1

   * - check
     - before (flow 58c6bb2)
     - after the ECO
   * - routing
     - pass
     - pass (6 of 6 items)
   * - setup at SS, registers
     - -46.0 ps (``wr_in`` to ``u_input.second_data``, 43 endpoints)
     - pass
   * - output setup at SS
     - -32.9 ps (``rd_in[198]`` to ``rd_out[264]``, 13)
     - -32.9 ps (the same path, 13)
   * - hold at FF
     - -43.6 ps (``wr_in`` to ``u_input.first_data``, 61)
     - -43.3 ps (the same path, 52)
   * - hold at TT
     - -9.5 ps
     - -9.6 ps (5)
   * - drc
     - pass
     - pass (3 of 3 items; the deck ran on 40 of the 200 windows, as sign-off chooses)

A second run of ``placement``, ``grid`` and ``antenna`` gave placement and grid passing (cell area 2,119.6 um2, from
2,106.3) and antenna not applicable, since the kit has no antenna rules. A third, of ``lvs`` and ``electrical``, gave
LVS passing and one pin over the 320 ps slew limit at SS (``_08075_/B``, 369.5 ps), against three pins and 367.3 ps
before. Register setup at SS now passes on the tile. Its output setup is a feedthrough whose nets the flow keeps
``dont_touch``, and its hold at FF and TT is on the late-clocked input registers above, so the ECO can't mend either.

Settings
--------

.. list-table::
   :header-rows: 1

   * - level
     - ECO_ROUNDS
     - reason
   * - ``lbs_tile``
     - 1
     - register setup at SS closes and the route is clean; the stage adds a detailed route of the block (28 minutes on
       three cores)
   * - ``lbs_reorder``
     - 1
     - the repair's own estimates gain 6 ps of setup and 63 ps of hold; to be set once a whole run confirms them after
       routing
   * - ``lbs_slice``
     - 0
     - not run

Not run
-------

The top was not run, since its build was in progress elsewhere. The reorder unit's route was stopped in its first pass,
which showed no runaway (1,870 violations at 30% of it), so its figures after the ECO and its sign-off were not read. The
tile's whole sign-off after the ECO (clocks, power, IR, equivalence and the function checks among them) was not run.

A pin without access point
--------------------------

``make eco-lbs_tile`` was run on a copy of the tile rebuilt from flow 192c755 (sign-off OPEN, output setup -10.9 ps at
SS on 10 feedthrough endpoints and hold -0.8 ps at FF on one scan path). The round changed 119 cells and 238 nets,
and the detailed route then stopped in its first pass on a net that the round had not touched::

   [ERROR DRT-1231] Pin u_read.upper\[367\]$_DFF_P_/SE does not have access point

``flow/scripts/eco.tcl`` now reads the router's output as it is printed, and on that message destroys the wires of the
pin's net too and runs the route again, at most ``ECO_ACCESS_RETRIES`` (5) times; any other stop of the router still
fails the stage. On the same copy it logged::

   ECO round 1: u_read.upper\[367\]$_DFF_P_/SE has no access point; the wires of net1757 are destroyed, route again (1)
   ECO round 1: markers after: 109 (5_route_eco_drc.rpt), 0 changed nets unrouted, 15816 other nets rewired by the router
   ECO after round 1: SS setup -10.9 ps, hold 14.0 ps; FF setup 25.4 ps, hold 5.9 ps
   Error: fillcell.tcl, 16 ECO round 1 left 109 router markers and 0 unrouted nets

The 109 markers are 42 against cell obstructions, 37 metal spacing and 30 shorts. The stage failed on them, as it
should, so the round gave no GDS and no sign-off. Its own figures show the hold miss mended and the feedthroughs'
setup unchanged: the ECO sizes up cells only, and those nets are ``dont_touch``. The tile on main stays the one
without the ECO.
