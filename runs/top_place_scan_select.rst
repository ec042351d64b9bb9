Top placement: scan hops, stations and the second crossbar's select tree
=======================================================================

Level ``lbs_slice`` placed at 943 ps on the RTL of the freeze (3dc9085), with the partitions' views of tile flow 58c6bb2 and
reorder unit flow 620dfe9. Each figure is from ``make report-func-lbs_slice`` on the top's ``3_place.odb``: setup at SS
in sign-off's functional mode (``scan_en`` held low), ideal clocks, placement parasitics, 5% derates and 28 ps of
uncertainty. The runs were made one after another in the build folder; only the last one's flow is committed as it ran
(82a6b2f). In 4bcd052, tile 2's scan ports stood on the descriptor outputs' tracks below that tile, and global routing
stopped on them (GRT-0080); from 01cb4a3 each scan port keeps two M5 tracks from every other pin on the south edge, and
the pin script fails at the floorplan on two pins sharing a track (seen to fail on a copy with ``scan_en`` moved onto
``desc_out[0]``'s track: FLW-0783).

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - run
     - WNS (ps)
     - TNS (ps)
     - worst paths
   * - flow d764d21 (the previous layout's placement, repeated)
     - -148.2
     - -214.0
     - a lockup latch in the east strip (egress 0 merge) to ``u_desc_stage2.q[0]``/SI at the west end of the south strip,
       half a cycle, with 300.7 ps on one wire over the partitions; the reorder unit's ``credit_valid[2]`` to the credit
       station in the west region by port 0, -29.0 (313.5 ps on one wire over the tiles)
   * - trial: scan ports below the partitions, chain regions ordered by their longest hop, credit station fixed, and an
       RTL trial that kept the configuration unit's two reset stages apart (not committed)
     - -114.0
     - -779.7
     - a lockup latch at the bottom of the second crossbar's channel to the egress 0 merge's registers in the east strip
       (319.7 ps over the reorder unit); the configuration unit's own reset stage, now in the north strip, to its event
       registers in the south strip over the tiles (-97.4); the second crossbar's slot register into the reorder unit's
       ``rx`` pins (-60.7)
   * - lockup latches only on hops within 50 um, hops over a partition costed four times, slot counter in the middle of
       its channel; RTL trial reverted
     - -42.8
     - -545.8
     - all five worst endpoints from the slot register's select tree: seven buffers in series, 26 to 83 loads each
   * - the same with chains of equal length (e498311)
     - -49.3
     - -548.2
     - the same select tree
   * - select trees rebuilt from the placed loads (4bcd052)
     - -19.7
     - -20.1
     - the slot register through three tree levels, the rotation and a long wire into ``rx[638]``; then ``eg0_ready`` into
       the egress 0 merge (-0.4)
   * - scan ports kept two tracks from every other south-edge pin (01cb4a3; repeated on 82a6b2f, whose select-tree
       nets have names of their own, with the same figures)
     - **-18.1**
     - **-38.2**
     - the configuration unit's merged reset stage to its output stage for the reorder unit (``reorder_inject_disarm[3]``)
       and to the ingress ports' ``limit_open`` (-10.6)

What each change does
---------------------

- Scan ports. Each partition's ``scan_in`` and ``scan_out`` ports stand on the south edge straight below its own scan
  pins (``flow/lbs_slice/scan_pins.tcl``). In one row below the west half, the reorder unit's chain ends crossed three
  tiles to ``scan_out[8]``: -120.8 ps in an earlier placement of d764d21.
- Chain regions. The top's chains pass through the west region, the strips and the channels. Their order, and the
  direction in which each region is run, is the one whose costliest hop is cheapest (``flow/scripts/scan_stitch.tcl``).
  A hop whose box overlaps a partition by more than 5 um costs four times its length, since no buffer stands there.
- Lockup latches. A latch opens on the falling edge and leaves its hop half a cycle. The hops between regions are 150 um
  and more here, so a latch now stands only on a hop within 50 um (``SCAN_LOCKUP_MAX_UM``); on the placement of 01cb4a3
  none did, and six region changes run without one. A longer hop's wire delay guards its hold, and the hold repair after the
  clock tree sees it as any other scan path. Hold on these hops is not read at placement (ideal clocks).
- Chain lengths. A column without a register that reset clears takes one from another column and now gives back its flop
  nearest that column, so the top's chains are 3,288 and 3,289 flops long (they were 3,286 to 3,290, and the floorplan
  check failed on it).
- Credit station. Fixed at the west end of the south strip, in its rows nearest the tiles
  (``flow/lbs_slice/credit_station.tcl``). The plan's first cut puts it near the middle of the strip. From there the way
  out to port 0, at the north end of the west region, would cross the tiles. At the west end, both ways run in rows that
  can hold buffers.
- Slot counter. The second crossbar's three slot flops are fixed in the middle of its channel
  (``flow/lbs_slice/crossbar_slot.tcl``).
- Select trees. After global placement, the buffers that synthesis put behind the slot register's outputs (21 and 30)
  are replaced by trees built from the placed loads, 84 buffers each in three levels of four
  (``flow/scripts/select_tree.tcl``). The resizer then sizes them.
- The RTL trial gave the configuration unit's reset stage a ``keep`` of its own. Synthesis had merged it into the output
  stage's copy. The separate stage moved to the north strip and missed by 97.4 ps, against -9.7 ps with the merged one, so
  the RTL stays at the freeze.

Partitions at placement
-----------------------

Read again on their placed databases with the same report: tile (flow 58c6bb2) +3.5 ps, TNS 0; reorder unit (flow
620dfe9) +0.7 ps, TNS 0. Hold at FF, ideal clocks: -6.9 ps and -7.0 ps.

Hold at the top at placement reads -125.3 ps at FF, from the reorder unit's ``eg_side`` outputs into the egress 0 merge. The
top's clock is ideal there, while the reorder unit's view carries its built tree. That figure is not judged before the top's
tree.

The routed top of 01cb4a3
-------------------------

The top of 01cb4a3 was taken on through the clock tree, global routing and four detailed-routing passes (80 minutes at
12 threads): global routing let 1,820 overflowing cells through (1,887 on d764d21), and the detailed router left 503
markers (426 on d764d21). Its sign-off was stopped after the first checks: in its netlist each select-tree buffer and its
output net had one name, so Yosys could not read the netlist (``equiv``, ``structure``, ``crossings``, ``gatesim``,
``rtl`` and ``power`` ended in errors), and the 168 renamed nets had no parasitics. From 82a6b2f the nets are named
``<buffer>_out``. No sign-off figure of that layout is used anywhere; the top's sign-off figures stay those of d764d21
until the top is rebuilt.
