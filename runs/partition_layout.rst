Partition layout: routing grid, SRAM clocks and the first tile sign-off
=====================================================================

Level ``lbs_tile``, clock tree, routing and GDS at 943 ps, flow 7a94e4c to f43dc82 on RTL 0866710 (the tile's RTL has not
changed since f7b6c09). The reorder unit followed the same steps with the same scripts.

Routing
-------

The first detailed route of the tile stopped with DRT-0255 (no path to a pin) on 12 pins of ``g_sram[0]``. The SRAMs stood at
y = 25.38 and 134.73 um, multiples of the row height but not of the M4 pitch (48 nm), and a ``fakeram_256x128`` has its pins on
M4 at the macro's own track offsets, so every pin was 12 nm off the block's tracks. The reorder unit's ``fakeram7`` SRAMs have a
pin on every M4 track, where no off-track access exists. SRAMs now stand on a multiple of 2.16 um in y (the least common
multiple of the row height and the M4 pitch), and the partitions on a grid of 0.432 x 8.64 um at the top, which holds every
track pitch on which they have pins.

The second route stopped with DRT-0255 on ``wr_in[0]``, whose lane slot had taken the die's lowest M4 track, 0.012 um above the
die edge and below the first row. Lane slots now spread over the core's height. The third route stalled at 55 M6 spacing
markers beside the supply straps: the lane pins on M6 kept the straps' base spacing of 32 nm, while a 288 nm strap needs
72 nm. The slot table now keeps the wide-metal spacing, and the fourth route finished with no marker.

SRAM clocks
-----------

The SRAMs are taken off the clock net before the tree and joined to it after. Hung on the nearest register leaf, the reorder
unit's RAM A was clocked at 666 ps at SS while the input registers that write it were clocked at 416 ps, and its inputs
missed hold by 203 ps at FF (7,494 endpoints). The post-tree script now tries the five tree nets near each SRAM's clock pin
whose arrival comes nearest to 40 ps before the earliest register that launches into the SRAM, and keeps the best. On the same
tree the worst SRAM input hold went from -165.7 to -4.1 ps at FF.

.. list-table::
   :header-rows: 1

   * - tile run
     - SRAM clock
     - hold margin (ps)
     - hold buffers after the tree
     - setup WNS after the tree (ps)
   * - f00b06e
     - nearest register leaf
     - 15
     - 3,685
     - -24.3
   * - 500f4de
     - 60 ps before the earliest leaf nearby
     - 8
     - 1,205
     - -14.1
   * - 7a94e4c
     - 40 ps before the earliest launching register
     - 8
     - 2,567
     - -45.9

The last row is the committed flow. In the tile, the north SRAMs found no tree net near them earlier than 389 ps against
launching registers at 317 ps, so their inputs still take hold buffers. Hanging an SRAM on an upper tree net also loads that
net with the wire to the SRAM, which slows its other sinks: the tile's clock slew reaches 214 ps at TT on the 120 pins below
one such net. A buffer of its own beside each SRAM would keep both apart; that is not yet done.

Tile sign-off
-------------

``signoff run signoff/lbs_tile.toml`` on flow 1c01341 (with the bench running every run of the slice testbench): 23 checks
pass, among them DRC (no marker beyond the stock ones), LVS, routing (no router violation), gate simulation (24 runs) and
mutants (93.3% of 30, 70% of 20 in control). Four fail:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``slack``
     - setup -103.2 ps at SS (94 endpoints), output setup -20.6 ps, hold -6.2 ps at FF (5 endpoints)
     - hold buffers on the configuration inputs (``inject_word`` to ``u_inject``), whose budget starts at the mean clock
       arrival; feedthrough lanes; the write lane's first-beat registers clocked late
   * - ``clocks``
     - port registers up to 127 ps from the mean arrival (limit 47 ps); clock slew 214 ps at TT (limit 60 ps)
     - the gated branches are balanced coarsely, and the SRAM wires on upper tree nets
   * - ``electrical``
     - 10 pins over the 320 ps slew limit at SS
     - not yet read
   * - ``ir``
     - 15.6% on VDD, 11.9% on VSS (limit 0.5%)
     - the rows beside the SRAM rows (y 20 to 30 um and 110 to 120 um) reach the M6 straps only along their M1 and M2
       rails, since the core's M5 straps stop at y = 112.03 um, above the first three rails over the SRAM halo (read in the
       routed database)

Two earlier runs failed gate simulation and parasitics: the testbench judged the design's own assertions from random
register values at time 0 (now held off until the first reset has acted), and the scan stitching named its port buffers
with bare brackets, which no timer matched to the extracted parasitics (now plain names).

After this run the SRAM grid's halo, where the core straps stop, was cut to the rows' own keep-out (1.08 um above and below
each SRAM instead of 2 um). On the tile's floorplan the M5 straps then reach down to y = 111.22 um, the first rail above the
south SRAM row; placement, routing and sign-off have not been run on it yet.

Second and third tile runs
--------------------------

Three more tile runs, each from the floorplan to a full ``signoff run signoff/lbs_tile.toml``, in both modes:

.. list-table::
   :header-rows: 1

   * - figure
     - flow 1c01341
     - flow 3b2fecd
     - flow 9c35b8f
     - flow 29880d4
   * - change
     - (first sign-off)
     - SRAM clock buffers, straps to the keep-out
     - branch balance, straps one row into the keep-out, 20% slew margin
     - clock leaves cut at 30 um, M5 straps at 4.32 um, ``BUFx12f`` feedthroughs
   * - setup at SS (ps)
     - -103.2
     - -32.2
     - -25.3
     - -27.5
   * - output setup at SS (ps)
     - -20.6
     - -16.0
     - -13.4
     - -16.7
   * - hold at FF (ps)
     - -6.2
     - -12.5
     - +0.8
     - -19.8
   * - port registers from the mean arrival (ps, limit 47)
     - 127
     - 83
     - 133
     - 80.7
   * - clock slew at TT (ps, limit 60)
     - 214
     - 128
     - 254
     - 51.1
   * - pins over the 320 ps slew limit
     - 10
     - 17
     - 0
     - 3
   * - IR drop, VDD / VSS (limit 0.5%)
     - 15.6% / 11.9%
     - 0.41% / 3.82%
     - under 0.5% / 0.503%
     - under 0.5% on both
   * - checks that fail
     - slack, clocks, electrical, ir
     - slack, clocks, electrical, ir
     - slack, clocks, ir
     - slack, clocks, electrical

The SRAM clock buffer took the SRAM wires off the tree nets. The VSS rail on the edge of the keep-out had no via to the M5
straps while they ended exactly on it (3.82%); one row into the keep-out, and then at a 4.32 um pitch, the drop fell under
the limit. The 254 ps of clock slew in the third run came from leaf nets whose 20 registers ran along a channel beside the
SRAMs over up to 100 um, and from leaf buffers that the tree builder had left up to 50 um from their registers; cutting the
leaves at 30 um and moving those buffers (``flow/scripts/clock_leaves.tcl``) brought it to 51.1 ps. The port registers of
the write lane (``u_input.first_data``) still sit up to 81 ps after the mean arrival, inside their own gated branch, and
their input paths carry hold buffers that cost the setup slack above. The feedthrough lanes miss their output budget by
up to 17 ps with ``BUFx12f`` as with ``BUFx6f``, so the drive is not the cause; the budget left for the wire across the
tile is.

In the last run, the scan shift simulation passes on the final netlist (2 chains, 1,671 flops). The four-state run fails on
``scan_out[1]``, ``[3]``, ``[5]`` and ``[7]``: the tile's second chain ends on ``u_read.event_corrected``, which reset clears
but which then takes the ECC result of unwritten SRAM words. The flow since holds each ``scan_out`` low while ``scan_en`` is
low (commit after 29880d4); the tile has not been run again with it.

Runs at the RTL freeze
----------------------

Each partition was run again from its floorplan at the outlines of the RTL freeze (tile 72.954 x 244 um, reorder unit
146.016 x 244 um), with the ``scan_out`` gate, and went through a full ``signoff run`` in both modes (``--record``, so
``runs/signoff.csv`` holds their figures). The tile ran twice: first on flow f924ff6, then on flow 31b88cb, which cuts clock
tree nets that drive buffers over more than 60 um and keeps the feedthrough buffers' input nets ``dont_touch``. The reorder
unit ran on flow f924ff6, with the leaf cut of the previous session; its M5 straps stayed at the common 5.4 um pitch.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - tile, flow f924ff6
     - tile, flow 31b88cb
     - reorder unit, flow f924ff6
   * - setup at SS (ps)
     - -32.2 (``inject_bit[0]`` to ``u_inject.bit_mask``, 81 endpoints)
     - -46.0 (``wr_in`` to ``u_input.second_data``, 43)
     - -101.8 (``eg_ready[0]`` to the egress data registers, 786)
   * - output setup at SS (ps)
     - -23.5 (``wr_in`` to ``wr_out`` feedthrough)
     - -32.9 (``rd_in[198]`` to ``rd_out[264]``, 13)
     - passes
   * - hold (ps)
     - -21.1 at FF (``wr_in`` to ``u_input.first_data``)
     - -43.6 at FF (``wr_in`` to ``u_input.first_data``, 61), -9.5 at TT
     - -84.8 at SS, -64.0 at FF (a scan hop from output 0's store to output 2's input register, 1,043 at SS)
   * - port registers from the mean arrival at SS (ps, limit 47)
     - 113.7
     - 125.0 (``u_input.first_data``, 519 ps against 394)
     - 64.7 (``event_parity``, 35 of 3,424 over)
   * - clock slew at TT (ps, limit 60)
     - passes
     - 33.3
     - 113.7 on 2 pins (``rst_n_q``)
   * - pins over the 320 ps slew limit at SS
     - 4 (clock leaf buffers of the write lanes' gated branch, 331.6 ps)
     - 3 (367.3 ps)
     - 35 (``scan_out_0_buffer``, 497.5 ps)
   * - IR drop (limit 0.5%)
     - passes
     - 0.39%
     - 1.08% (VDD), 1.06% (VSS), at output 2's RAM C
   * - power at TT (estimate)
     - 46.0 mW
     - 46.0 mW
     - 92.1 mW
   * - checks that pass
     - 24
     - 24
     - 23 (DRC and LVS among them)
   * - checks open
     - slack, clocks, electrical
     - slack, clocks, electrical
     - slack, clocks, electrical, ir

The branch cut took the write lanes' gated branch (a BUFx12 driving eight leaf buffers from y = 14 to 159 um) to two
drivers, and the four clock pins over the slew limit went with it, but the write-lane registers arrived later still after
the mean (125 ps), and their input paths lost setup. Keeping the feedthrough input nets ``dont_touch`` (the global-route
repair had stopped on ``rd_in[198]`` with RSZ-3006) left that lane without an input buffer, and its output budget missed by
33 ps. The top was built on the second tile run's views. The scan shift simulation passes on both final netlists (tile: 2
chains, 1,671 flops; reorder unit: 4 chains, 10,638 flops), after ``flow/checks/scan_shift.py`` learnt to pass through the
``scan_out`` gate and the lockup latches. The reorder unit's mean clock arrival at its registers is 544.9 ps at SS on the
routed database, against 619.1 ps on its tree stage; the top's tree was balanced to the routed figure.

A timing ECO on the routed database (``flow/scripts/eco.tcl``, hold repair on extracted wires) was tried on a copy of the
tile's routed database: the hold repair ran, but detailed routing after the incremental global route ended with 798,747
markers and broken nets, so it is off (``ECO_ROUNDS = 0``) and no level has had it.
