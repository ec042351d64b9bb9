Top: shared tie cells, M9 straps under the bumps, ready pins in the middle of their port
=========================================================================================

Level ``lbs_slice`` on the RTL of 3dc9085 with its reset copies, on the tile of flow 192c755 and the reorder unit of
flow 620dfe9, both rebuilt from their committed files on a new machine (``make abstract-lbs_tile`` and
``make abstract-lbs_reorder``, four threads each). The rebuilt tile's LEF and its three Liberty views are byte for byte
the committed ones (``handoff/views``), and so is its ``lbs_tile_clock.txt`` (mean clock arrival 353.1 ps at SS over
1,671 registers); the rebuilt reorder unit's views and ``lbs_reorder_clock.txt`` (609.9 ps over 10,638 registers) are
too. The top was started from the committed views while the partitions were built, and its detailed routing ran on
ten threads beside the reorder unit's (the machine took a 16 GB swap file for the overlap).

Causes
------

Three open items of the top of flow 2e29e92 (``runs/top_strap_edge.rst``) were read back to their causes:

- **Routing and LVS.** Tiles 1 to 3 take every fourth bit of their 1,152-bit write lane low, 288 pins on each tile's
  west edge. The floorplan's tie repair gives every such pin a tie cell of its own (1,746 tie cells in all). The tile
  channels have no rows, so those cells stood in the north and south strips, and each one ran its own wire down the
  8 um channel to its pin. All 17 router markers and the one LVS short of 2e29e92 lay on those wires at the tiles' west
  edges.
- **IR drop.** Sign-off reads M9 at 0.4 ohm a square. The M9 straps under the bump columns were 1.6 um wide, so a run of
  50 um between bumps was 31 squares. Sign-off read 4.73% on VDD and 3.75% on VSS, worst at the reorder unit, which
  draws 93.7 mW.
- **Setup on eg0_ready.** The ready input of each egress port enables all of the port's output registers. It stood at
  the south end of its port's span of pins, below the 256 data pins, and the registers that it enables stand beside
  those pins. It took 274 of the 299 setup endpoints that missed on 2e29e92 (-80.1 ps at SS).

Changes
-------

- ``flow/lbs_slice/tie_lanes.tcl`` (sourced in ``place_fixed.tcl``, before global placement) joins the tied pins of
  each half of a partition edge on one tie cell. A west or east edge's cell is fixed in the strip row nearest the tile,
  at the middle of the channel, so that one wire runs down each half channel, with a stub into each pin. Tie cells have
  no timing arcs, and neither the kit's Liberty nor the constraints give them a capacitance or fanout limit. The script
  stops the flow if a tie cell had more than one load before it ran.
- ``flow/lbs_slice/pdn.tcl``: the M9 straps are 8 um wide, centred on the bump columns as before, 17 um apart at the
  same 50 um pitch. No signal routes above M7. The feed points (``signoff/lbs_slice_bumps.toml``) are unchanged.
- ``flow/lbs_slice/pins.tcl``, first run only: each ``egN_ready`` pin stood between data bits 127 and 128 of its port.
  It was taken back for the second run (below).

Results
-------

The floorplan log reads::

   Tie cells: 1746 before, 14 groups of partition pins, 1728 pins moved to their group's cell, 1728 cells removed,
   8 fixed beside the tile channels

Global routing ended with no overflow on any layer (840,271 um of wire, 73,377 nets). Timing at global routing in
sign-off's functional mode (``report_func.tcl`` on ``5_1_grt``, estimated parasitics):

- setup at SS: -217.5 ps, ``eg0_ready`` into ``u_reorder/eg_ready[0]``; TNS -33,138.8 ps. The path passes four hold
  buffers ahead of the fork to the reorder unit and the egress merge (about 140 ps), which the hold repair put there
  for the reorder unit's ``eg_ready[0]`` hold requirement. The next paths are ``eg3_ready`` into
  ``u_egress_station`` (-139.4 ps, 284 ps on one long wire) and ``eg0_ready`` into the egress merge's state registers
  (-125.3 ps), through the same hold buffers;
- hold at FF: -55.4 ps, ``desc_in`` into descriptor stage 1.

These are estimates at global routing, not sign-off figures. The same report on 2e29e92 had read setup -118.0 ps
(TNS -9,969 ps) and hold -41.7 ps (``runs/top_strap_edge.rst``). The shared tie cells and the M9 straps change no signal
path, so the loss comes from the moved ready pins: with ``eg0_ready`` nearer the reorder unit's ``eg_ready[0]``, the hold
repair put its buffers on the shared stretch ahead of the fork, and the egress merge's registers pay for them in setup.
The pin move is taken back (e78820d).

Detailed routing of the first run
---------------------------------

Detailed routing ran on ten threads, the first hour beside the reorder unit's (peak 25.1 GB). Its markers after each
pass were 26,654, 3,753, 2,767, 245, 153, 138, 134, 128, 114, 100, 98, 98, 90, 90, 89 and 89 (2e29e92: 183 after the
fourth pass and 45 after the 25th). Every second pass from the twelfth on swept the whole die for about ten minutes, so
the 64 passes would have taken about four hours more. The run was stopped after 1 h 43 min in its 16th pass, with no
database written, so where its 89 markers lay was not read, and the run has no GDS and no sign-off.

Second run: the ready pins back
-------------------------------

The top was built again from the floorplan on e78820d (the shared tie cells and the 8 um M9 straps, with the ready pins
back at the end of their port's span), on 14 threads, with the partitions' views unchanged. The floorplan log read the
same tie cells as the first run's. Global routing ended with no overflow (839,958 um of wire). ``report_func.tcl`` on
``5_1_grt``:

- setup at SS: -132.1 ps, ``eg0_ready`` into ``u_reorder/eg_ready[0]``; TNS -4,908.5 ps. The next paths are
  ``eg0_ready`` into the egress merge's ``eg_config``, ``eg_err`` and data registers, -35.1 to -24.2 ps;
- hold at FF: -46.5 ps, a hop between two of the first crossbar's stations, then ``desc_in`` into descriptor stage 1
  (-38.6 ps).

On 2e29e92 the same report had read -118.0 ps, TNS -9,969 ps and hold -41.7 ps. The second run was not routed in detail,
since its 64 passes would have ended after the session; its database at global routing is the start for the next
detailed route. Whether the shared tie cells clear the 17 markers and the LVS short, and what the M9 straps do to the
drop, is therefore not yet known; the pending rows of the top stay those of 2e29e92.
