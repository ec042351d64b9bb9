Floorplan of the partitions
===========================

The slice is built in three levels. Four copies of the tile partition (``lbs_tile``) stand in a row across the die, the
reorder partition (``lbs_reorder``) stands east of them, and the top (``lbs_slice``) holds the ingress, the crossbars, the
configuration unit and the bus stations in the strips and channels between them. Each partition is synthesised, placed and
routed alone, with its own ORFS design under ``flow/<level>/`` and its build under ``build/<level>/``, and the top reads it
as a block. You build a level with ``make synth-<level>``, ``make floorplan-<level>`` or ``make place-<level>``, and every
level with ``make place``.

Every floorplan step is a script that finds its objects by query: ``flow/<level>/pins.tcl`` places the pins,
``flow/<level>/macros.tcl`` places the SRAMs by master and hierarchy, ``flow/scripts/tapcell.tcl`` cuts the rows and
inserts the taps, and ``flow/scripts/pdn_partition.tcl`` builds the power grid. The numbers they read are set in
``flow/common.mk`` and ``flow/<level>/config.mk``.

Outlines
--------

A partition is 244 um tall, the die height of 264 um less the 10 um strips north and south. Its width follows from the
synthesis of the RTL freeze: the SRAM area and the standard-cell area, divided by the starting utilisation of the
specification and by the height, rounded up to whole sites of 0.054 um. The SRAM area is that of the macros' LEF outlines,
and the cell area that of the partition's synthesised netlist (``synth_stat.txt``), before the scan flops and the placement
buffers are added.

.. list-table::
   :header-rows: 1

   * - partition
     - SRAMs
     - SRAM area (um2)
     - cells at the freeze's synthesis
     - cell area (um2)
     - utilisation
     - outline (um)
   * - ``lbs_tile``
     - 5 x ``fakeram_256x128``
     - 7,022.4
     - 9,344 (and the 5 SRAMs)
     - 1,342.5
     - 47%
     - 72.954 x 244
   * - ``lbs_reorder``
     - 8 x ``fakeram7_64x256``, 4 x ``fakeram7_64x28``
     - 12,799.9
     - 37,690 (and the 12 SRAMs)
     - 5,722.1
     - 52%
     - 146.016 x 244

For the tile, (7,022.4 + 1,342.5) / 0.47 / 244 gives 72.94 um. For the reorder unit, (12,799.9 + 5,722.1) / 0.52 / 244 gives
145.98 um. The first synthesis gave 74.52 and 143.856 um the same way; the tile's logic has shrunk and the reorder unit's
grown since, and these outlines are those of the RTL freeze (see the README). The core, where the rows stand, is inset by
0.54 um at the north and south edges and by 0.108 um (two sites) at the west and east edges, so no supply rail touches the
outline, and the only supply pins are the M6 straps. The rows run from y = 0.54 to 243.54 um (900 rows of 0.27 um).

With these outlines the top's plan keeps its shape: the west region (70.5 um), four tiles 8.2 um apart, the second
crossbar's channel (8 um), the reorder unit and the east strip (9 um) add up to 550 um, and the die is 550 x 275 um. At
530 x 265 um (a 12 um north strip), global routing of the top did not clear its overflow: over a partition the top has only
M7, which runs north-south, so every east-west net must keep to the strips, and the north strip could not carry them over
the tiles (about 500 nets crossing tile 3, 170 of them the configuration unit's). The north strip is now 22 um, and the
west region takes what the 2:1 shape leaves.

Tile
----

The tile holds one 640-bit word across five SRAMs, slice m of the word in ``u_memory.g_sram[m]``. The SRAMs stand in two
rows, three in the south row and two in the north row, and each row has a logic band below and above it. An SRAM has all
its pins on its left edge on M4, so the orientation decides which side they face.

.. list-table::
   :header-rows: 1

   * - SRAM
     - x (um)
     - y (um)
     - orientation
     - pins face
   * - ``g_sram[0]``
     - 0.108
     - 25.92
     - MY
     - the south channel, east
   * - ``g_sram[1]``
     - 22.896
     - 25.92
     - R0
     - the south channel, west
   * - ``g_sram[2]``
     - 39.636
     - 25.92
     - MY
     - the east logic column
   * - ``g_sram[3]``
     - 16.686
     - 133.92
     - MY
     - the north channel, east
   * - ``g_sram[4]``
     - 39.528
     - 133.92
     - R0
     - the north channel, west

The bands are 25.38 um (south), 24.0 um (middle) and 25.62 um (north) tall. Every SRAM stands on a multiple of 2.16 um in y, the least common multiple of the row height and the M4 pitch, because the SRAM pins stand on every M4 track of the macro and must meet the block's M4 tracks. In the south row, ``g_sram[0]`` stands against
the west edge of the core so that the east logic column is 16.47 um wide: the registered read lane (``rd_out`` lane 3) leaves on the
east edge with the tightest budget of the tile and needs its registers beside its pins, while the write lane that enters
on the west edge has 315 ps from its pin to its register and can cross the SRAM on M6. The north row is centred, with
columns of 16.58 um on both sides. Each channel is 6.048 um wide and holds no cells.

Reorder unit
------------

The reorder unit has one band of 61 um for each output, output 0 north. In each band, RAM A (beat 0) faces the west column
of 28.08 um, which holds the input registers beside the ``rx`` pins. RAM B (beat 1) stands back to back with RAM A and faces
east across a 6.048 um channel, and RAM C stands beyond that channel, level with the top of RAM B (within the 2.16 um grid), facing the egress logic
in the east column (28.46 um). The RAMs are centred in their band, which leaves 7 um of logic above and below each pair.

.. list-table::
   :header-rows: 1

   * - output o
     - band (y, um)
     - RAM A (x, y)
     - RAM B (x, y)
     - RAM C (x, y)
   * - 0
     - 183 to 244
     - 28.080, 190.08, R0
     - 61.344, 190.08, MY
     - 100.656, 231.12, MY
   * - 1
     - 122 to 183
     - 28.080, 129.60, R0
     - 61.344, 129.60, MY
     - 100.656, 170.64, MY
   * - 2
     - 61 to 122
     - 28.080, 69.12, R0
     - 61.344, 69.12, MY
     - 100.656, 108.00, MY
   * - 3
     - 0 to 61
     - 28.080, 6.48, R0
     - 61.344, 6.48, MY
     - 100.656, 47.52, MY

Pins
----

Lane buses cross the tiles from west to east, four lanes of 289 bits interleaved bit by bit. Each bit b owns eight slots on
the west and east edges, bottom to top: write lanes 0 to 3, then read lanes 0 to 3, and every lane pin takes the slot of its
lane. A tile's ``wr_in[4b+l]`` and ``wr_out[3b+l-1]`` therefore stand at the same height, as do ``rd_in[3b+m]`` and
``rd_out[4b+m]``, and the next tile takes each lane one slot lower, so a feedthrough jogs by one slot in the 8 um channel.
The reorder unit's ``rx[4b+o]`` takes read slot o of bit b, so the second crossbar only rotates the four read pins of each
bit. The 2,312 slots are spread evenly over the 243 um of the core (a pin on the die's bottom track could not be reached by the router), each on the nearest free track above its share. Slots at the
heights of the tile's SRAM rows (25.92 to 109.92 um and 133.92 to 217.92 um) use M6, the only east-west layer over an SRAM,
and the others use M4. Both partitions build the same table (``flow/scripts/lanes.tcl``).

.. list-table::
   :header-rows: 1

   * - edge
     - ``lbs_tile``
     - ``lbs_reorder``
   * - west
     - ``wr_in``, ``rd_in`` (M4 and M6)
     - ``rx`` (M4 and M6), and each output's ``inject_arm``, ``inject_disarm``, ``inject_pending`` and ``event_parity``
       in the middle of its band, in write slots that ``rx`` leaves free
   * - east
     - ``wr_out``, ``rd_out`` (M4 and M6)
     - egress link of output o in its band (M4)
   * - north
     - ``occupancy`` (M5)
     -
   * - south
     - ``clk``, ``rst_n``, ``tile_id``, injection, events, scan (M5)
     - ``clk``, ``rst_n``, credits, ``inject_word``, ``inject_double``, scan (M5)

Every pin is fixed after placement, so the flow's own pin placer leaves it. M6 pins keep clear of the M6 supply straps.

M6 tracks over the SRAM rows
----------------------------

Over an SRAM, M1 to M4 are blocked and M5 runs north to south, so a feedthrough crosses an SRAM row on M6 alone. M6 has a
pitch of 0.064 um, and each 5.4 um of height loses 12 of its 84 tracks to a pair of supply straps.

.. list-table::
   :header-rows: 1

   * - item
     - south row
     - north row
   * - M6 tracks in 84 um
     - 1,312
     - 1,312
   * - taken by the supply straps
     - 187
     - 187
   * - free
     - 1,125
     - 1,125
   * - feedthroughs at the row's heights
     - 595
     - 595
   * - own lanes at the row's heights (``wr_in`` lane 0, ``rd_out`` lane 3)
     - 198
     - 198
   * - left for the SRAM pins and local routing
     - 332
     - 332

Of the 1,734 feedthroughs (three write and three read lanes of 289 bits), 1,190 cross the rows. Each keeps the one buffer
that synthesis gave it (``BUFx6f``), which also serves as the buffer at both of its ports. The flow fixes it in the row of
its east pin, against the east edge (``flow/scripts/feedthroughs.tcl``), so the wire from the west pin runs straight
across the tile on M6. Left to the placer, the buffers of the lanes at the heights of ``g_sram[0]``, which stands against
the west edge, went to the nearest band, and their wires climbed over that SRAM on M5 and overflowed at its ends.

The global router keeps a quarter of every layer for vias and pin access, as the platform sets it, except on M6, which
carries the long lane wires and the supply straps with few vias and keeps a tenth (``flow/scripts/fastroute.tcl``). With a
quarter held back on M6 as well, the router pushed lanes at the row ends down onto M5 over ``g_sram[0]`` and overflowed
there.

Power grid
----------

The partition grid runs from M1 to M6, and its M6 straps are the supply pins (``flow/scripts/pdn_partition.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - rails along the rows
     - 0.018
     - 0.54
   * - M5
     - straps north to south, VDD and VSS 0.072 um apart
     - 0.12
     - 5.4
   * - M6
     - straps east to west from edge to edge, VDD and VSS 0.096 um apart, supply pins
     - 0.288
     - 5.4
   * - M5 over an SRAM
     - straps that join the SRAM's M4 supply bars to the M6 straps
     - 0.12
     - 2.7

The top reaches the partitions from above. Its M7 straps cross the partitions' M6 pins wherever it needs, with vias at a cut
pitch of 0.078 um to keep the V6 spacing rule, and its M8 and M9 mesh feeds M7 at the bump sites. Under each bump column
lie four M9 straps of the column's rail, 1.8 um wide and 14.7 um across in all, since the deck allows M9 no wider than
2.0 um (M9.W.5). The flow stops after the grid if any of sign-off's bump points lies on no M9 strap of its rail
(``flow/lbs_slice/pdn_done.tcl``).

Rows, taps and keep-outs
------------------------

Rows are cut 2 um beside and 1.08 um above and below each SRAM, and row pieces shorter than 14 um are removed, so no cell
can stand in a row without a tap. Taps (``TAPCELL_ASAP7_75t_L``) stand at both ends of every row and every 25 um along it.
Each channel between facing SRAMs has a hard placement blockage along its length, which keeps it for the SRAM pins, and a
partial blockage (40%) over 5 um at each mouth, which keeps the logic from crowding the pins' way out.

Top level
---------

The top's own cells stand in the west region, the second crossbar's channel, the east strip and the north and south
strips. Its rows keep 0.54 um (ten sites) clear of the partitions at the sides and 1.08 um above and below them, and row
pieces down to 5 um are kept, with a tap at each end. So the crossbar channel has rows 6.9 um wide and the east strip rows
8.4 um wide. The 8 um channels between the tiles carry only the lane jogs and have a hard blockage, so they have no rows.
With a 12 um crossbar channel the east strip was 5.1 um wide and kept no row, so the placer put the egress registers and
port buffers over the reorder unit and legalisation moved them up to 124 um; with 8 um the largest move was 4.7 um.

Every partition has pins on its own M4, M5 and M6 tracks, so each one stands on a grid that holds the site, the row and
every one of these track pitches: 0.432 um in x and 8.64 um in y. The partitions stand at y = 8.64 um, which leaves a south
strip of 8.64 um and a north strip of 21.95 um. With the outlines of the RTL freeze, the tiles stand at x = 70.416,
151.632, 232.848 and 314.064 um, 8.262 um apart, and the reorder unit at x = 394.848 um, rounded down to the grid from tile
3's east edge plus 8 um, so the crossbar channel is 7.83 um wide and the east strip 9.07 um. The core is 549.936 um wide, a
whole number of sites.

The descriptor stages are placed by ``flow/lbs_slice/desc_stages.tcl`` before global placement and stay fixed. Stage 1
fills the 14 rows of the north strip nearest the north edge under the ``desc_in`` pins (x = 232.0 to 305.6 um), in 37
columns 2.044 um apart, bit by bit in the pins' order, each flop with the INVx8 that drives its bit of the bus across tile 2.
Stage 2 fills the 14 rows of the south strip nearest the south edge in the same columns, so that every bus net runs
straight down over tile 2 on M7, the only layer that the top has there, and needs no jog over the partition. Left to the
global placer, 90% of stage 1 went to the south strip beside stage 2 (one net to its pin and one to stage 2 weigh the
same), ``desc_in`` then crossed the die unbuffered, and the one-pass routed top of the previous session missed setup by
629 ps there. With each stage under its own pins instead of stage 1's columns, each bus net needed a jog of 5 to 7 um,
and global routing overflowed on 10,572 cells over tile 2. The bus nets are ``dont_touch``: the resizer can buffer them
only in the strips, and spent about a second on each of the 512 nets in every repair. M7 over the partitions is open to global
routing only through the routing views of their LEFs (``flow/lbs_slice/route_views.tcl``), and in the layout of flow
e7ecca2 348 of the 512 bits run on it over tile 2, while the bits nearest tile 2's edges take the channels beside it.

The crossbar's inputs are tile 3's ``rd_out`` pins on the west side of its channel and its outputs the reorder unit's
``rx`` pins on the east side, so the placer pulls it into the channel's rows without a region. A region (``dbRegion``
with a group of the fan-in of the ``rx`` pins) stopped the global placer with GPL-0304 at its first iteration: it counted
5,852 um2 of fixed cells in the 2,925 um2 region and a negative utilisation. The flat netlist keeps names only for
registers, so such a group has to be found by its connections.

Two more groups of registers are fixed before global placement (``flow/lbs_slice/place_fixed.tcl``). The credit station's
12 flops stand at the west end of the south strip, in its four rows nearest the tiles, ending at the west region's edge
(``credit_station.tcl``): the credits come west along the strip from the reorder unit's pins in the middle of its south
edge, and go up the west region to the ingress ports, both in rows that can hold buffers. The plan's first cut puts the
station near the middle of the strip; from there the way to port 0, at the north end of the west region, would cross the
tiles, and the placer, left to itself, put the station by port 0, where its inputs came straight over the tiles (-29 ps
at placement). The second crossbar's three slot flops stand in the middle of its channel (``crossbar_slot.tcl``), and
after global placement the buffers behind their outputs, which select the rotation of every read-lane bit (about 1,160
and 2,030 loads), are replaced by trees of four-way nodes built from the placed loads, 32 loads a leaf
(``flow/scripts/select_tree.tcl``): synthesis's buffers, strung along the channel by the placer, made a chain of seven.
The figures are in ``runs/top_place_scan_select.rst``.

Placed results
--------------

At SS with ideal clocks on every level, from RTL f7b6c09 (the figures come from ``make report-<level>``):

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - cells
     - utilisation
   * - ``lbs_tile``
     - +2.5
     - 0
     - 12,924
     - 48.6%
   * - ``lbs_reorder``
     - +4.1
     - 0
     - 45,380
     - 56.5%
   * - ``lbs_slice``
     - -155.8
     - -112,000
     - 69,623
     - 83.9% (standard cells 6.8% of the core)

The top repairs setup before legalisation only (``POST_DETAIL_PLACE_TCL`` is empty in its settings), because the repair
after legalisation swung between -62 and -125 ps for 600 iterations without converging. Before legalisation the top stood
at -46 ps, and legalisation costs it 110 ps. Its worst paths run from each ingress port's slot phase register
(``u_ingress3.u_slot.phase``) through about 400 ps of buffered wire and seven gates of the pool entry select into the west
station (``u_xbar_in.g_station[*].payload_q``). The flops of both descriptor stages went to the south strip, the credit
station near the north end of the crossbar channel and the configuration unit's registers over the whole die, since no region
holds them.

Partition views for the top
---------------------------

The top reads each partition as a block with a Liberty view for each corner and an abstract LEF. Before the partitions
have a clock tree, ``make abstract-<partition>`` writes the views from the placed partition with
``flow/scripts/abstract_views.tcl``, one corner a session. It reads a copy of the placed SDC without ``set_driving_cell``,
keeps the clock ideal and sets the clock tree paths of the view to zero. The model writer would otherwise time the clock
through the clock gates into their unbuffered nets (1.0 ns in the tile and 1.6 ns in the reorder unit) while its arcs are
ideal, and the top would take that delay off every arc of the block. So at placement every clock is ideal on both levels,
and the top's registers are balanced to the partitions' insertion delay at the clock tree stage, from views written with
``ABSTRACT_SOURCE=4_cts`` or later by the flow's own script.

CI checks the top's constraints on an early synthesis (``FLOW_VARIANT=early``), in which the partitions are black boxes
known by the ports of their RTL, so it needs no placed partition.

Clock trees
-----------

Each partition's tree is built by the flow's tree builder from its clock pin, with leaf clusters of 20 sinks within 30 um.
The SRAM clock pins are taken off the clock net before the tree and hung on it afterwards (``flow/scripts/pre_cts.tcl``,
``flow/scripts/post_cts.tcl``). Each SRAM gets a ``BUFx12`` of its own beside the driver of the tree net whose arrival,
through that buffer, comes nearest to 40 ps before the earliest register that launches into the SRAM. The SRAM's inputs
then need few hold buffers, and the buffer keeps the SRAM's wire off the tree net: hung directly, that wire slowed the
clock slew at the net's registers to 214 ps at TT. The tree builder balances the clock gates' branches against the free
registers coarsely, so after the tree each branch is delayed with ``BUFx4`` cells to the latest one, by the mean arrival
at its registers (``flow/scripts/clock_balance.tcl``). The slow view's session writes the mean clock arrival at the
partition's registers to ``<partition>_clock.txt`` beside the views.

The top's trunk is built by hand before the tree (``flow/lbs_slice/clock_trunk.tcl``). The clock enters at the middle of
the south edge, and ``BUFx12`` trunk buffers stand every 85 um along the south strip, up a spine in the west region and a
spine in the second crossbar's channel, and along the north strip. Over a partition the top has no rows, so no clock buffer
may stand there. Each partition's clock pin has a tap buffer of its own on the south trunk. The top's registers are split
into regions: the west region, the crossbar channel and the east strip in a north and a south half, and the strips in
pieces of at most 110 um. Each region has a root buffer at the centre of its sinks, fed from the nearest trunk buffer, and
the tree builder builds trees below the region roots and below the clock gates only. After the tree, the clock gates'
branches and the regions' free registers are delayed to the latest of them, and then the region roots and the partition
taps, each partition counted with the mean arrival behind its pin from ``<partition>_clock.txt``
(``flow/lbs_slice/clock_balance.tcl``). On the trial placement the top's 13,051 registers then came within 748 to 819 ps
at SS, from estimated parasitics. A single root for the north strip, fed across a partition, had left them 650 to 995 ps
apart.

Scan chains
-----------

The flow swaps every ``DFFHQNx*`` for the ``SDFHx*`` of the same drive and Vt after the floorplan, and stitches the chains
by location after global placement (``flow/scripts/scan_swap.tcl``, ``flow/scripts/scan_stitch.tcl``). The scan flops are
split into columns of equal count, west to east, one column to a chain: two in a tile and four in the reorder unit. A chain
runs from its ``scan_in`` pin up the west half of its column and down the east half to its ``scan_out`` pin. ``SDFHx*`` has
only QN, so each flop inverts the chain; a chain of odd length ends in an inverter, so that ``scan_out`` repeats
``scan_in`` after as many cycles as the chain has flops. The first synthesis gave the tile 835 and 836 flops per chain and
the reorder unit 2,659 or 2,660. Each chain ends on a register that reset clears (one that synthesis names after a
synchronous-reset cell) and that is no synchroniser's first stage, so ``scan_out`` is known after reset. At the top, each
chain runs through one clock region after another. Where it passes from one region to the next within 50 um
(``SCAN_LOCKUP_MAX_UM``), a ``DLLx1`` lockup latch on the clock of the last flop before it holds the data for half a
cycle. A longer hop takes no latch: its wire's delay guards hold against the regions' clock skew, the hold repair after
the clock tree sees it as any other scan path, and it keeps the whole cycle. With a latch on every region change, hops of
150 um and more, partly over a partition's edge where no buffer stands, missed setup by 114 to 148 ps at placement. The
regions' order, and the direction in which each is run, is the one whose costliest hop is cheapest, counting the hops
from ``scan_in`` and to ``scan_out`` (each has about the same time in functional mode: 470 ps budgets at the ports); a
hop whose box overlaps a partition by more than 5 um costs four times its length.

The top's scan ports stand on the south edge. The ports of each partition's chains stand straight below the partition's
own scan pins, in the middle of its south edge (``flow/lbs_slice/scan_pins.tcl``); in one row below the west half, the
reorder unit's chain ends crossed three tiles to ``scan_out[8]``. ``scan_en`` and the ports of the three west columns'
chains stand below the west region, and those of the east column's chain below the second crossbar's channel.

Partition port budgets
----------------------

Each partition is timed alone against port budgets, which split the top's paths along the long buses. The shares behind
them, the budget of every port group and the slack that the routed slice leaves on each are in :doc:`partition_budgets`.
