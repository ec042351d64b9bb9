Top LVS shorts at the partition edges
=====================================

Level ``lbs_slice``, the routed top of flow e7ecca2 (tile of 58c6bb2, reorder unit of 620dfe9). Sign-off's lvs check,
run alone with ``--only lvs``, traced 8 shorts in the top's GDS while opens and ports passed and the detailed router had
left no marker::

    8 shorts: rx[729] to rx[730], rd_in[1050] to rd_in[1051], rd_in[1938] to wr_in[2586], net1564 to rd_in[258],
    rd_in[1149] to wr_in[1534] and 3 more

Where the shapes touch
----------------------

Each short is a top M6 wire, ending in a VIA67, that the top's router drew up to 0.41 um inside a partition's outline.
There it lies on the partition's own M6 wire that runs from a neighbouring lane pin to that pin's first via. No pin shape
and no M7 strap is involved. The shapes below were read from the top's merged GDS with the klayout module, and the nets
from the top's DEF. All coordinates are in um, and every wire is horizontal on M6.

.. list-table::
   :header-rows: 1

   * - top net of the wire
     - partition edge
     - top wire (y, x range)
     - partition wire (its pin, x range)
     - overlap
   * - ``rx[729]``
     - ``u_reorder`` west
     - 162.576, 394.117 to 395.051
     - ``rx[730]``, 394.885 to 395.075
     - 0.166
   * - ``rd_in[1051]``
     - ``u_tile1`` east
     - 61.008, 224.245 to 224.427
     - ``rd_out[245]`` (``rd_in[1050]``), 224.389 to 224.586
     - 0.038
   * - ``wr_in[2586]``
     - ``u_tile0`` east
     - 66.896, 142.965 to 143.147
     - ``rd_out[273]`` (``rd_in[1938]``), 141.835 to 143.370
     - 0.182
   * - ``net1564`` (tie of ``wr_in[363]``)
     - ``u_tile3`` west
     - 82.832, 314.133 to 314.347
     - ``rd_in[258]``, 314.197 to 315.599
     - 0.150
   * - ``rd_in[1149]``
     - ``u_tile1`` east
     - 88.592, 224.245 to 224.427
     - ``wr_out[284]`` (``wr_in[1534]``), 223.381 to 224.586
     - 0.182
   * - ``wr_in[2028]``
     - ``u_tile1`` east
     - 192.400, 224.245 to 224.427
     - ``rd_out[871]`` (``rd_in[1520]``), to 224.586
     - 0.182
   * - ``rd_in[1462]``
     - ``u_tile1`` east
     - 176.208, 224.245 to 224.427
     - ``rd_out[793]`` (``rd_in[1461]``), 224.293 to 224.586
     - 0.134
   * - ``rd_in[1228]``
     - ``u_tile1`` east
     - 110.608, 224.245 to 224.427
     - ``rd_out[481]`` (``rd_in[1227]``), 223.909 to 224.586
     - 0.182

The last three rows are the "3 more" of the report. They were found by tracing metal and vias in 4 um bands along every
partition edge of the GDS, which gave exactly these 8 shorts. Read from the top's database, 312 signal wire segments and
332 via enclosures on M6 lie deeper than a lane pin (0.07 um) inside a partition, on 164 nets, the deepest 1.43 um.
Only these 8 touch partition metal of another net.

Cause
-----

Global routing runs on copies of the partitions' LEFs without their M6 obstruction (``flow/lbs_slice/route_views.tcl``).
The copies are read into libraries of their own, ``lbs_tile_route`` and ``lbs_reorder_route``, and their masters keep
the names ``lbs_tile`` and ``lbs_reorder``. After global routing the instances got their real masters back, but both
libraries stayed in the database that detailed routing reads. The detailed router read all of them (``Number of macros:
640`` in its log, where the platform and the real views make 638) and took the copies for the partitions. It therefore
saw no M6 obstruction over them. The top's own M6 blockage had already been removed, so M6 inside each partition was open
to the router. Global routing had M6 free in the outer 0.57 um of each east and west edge, and the jogs between
neighbouring lane pins were routed there.

The router's checker, run on the routed database of e7ecca2 over a 1 um box at ``u_tile1``'s east edge, shows this. It
reports no marker as the database stands. With the two copy libraries destroyed first, it reports::

    violation type: Short
        srcs: inst:u_tile1 net:rd_in\[1051\]
        bbox = (224.2450, 60.9920) - (224.4270, 61.0240) on Layer M6

Over ten bands 3 um wide along the partitions' east and west edges it gives these figures:

.. list-table::
   :header-rows: 1

   * - router's checker, database of e7ecca2
     - copy libraries kept
     - copy libraries destroyed
   * - libraries (masters) read
     - 7 (640)
     - 5 (638)
   * - markers in the ten bands
     - 6, none with a partition
     - 1,077 (634 M6 spacing, 412 shorts)
   * - shorts with a partition's obstruction
     - 0
     - 412, on 250 nets
   * - of them at the 8 LVS shorts
     - 0
     - 8

That the router keys masters by their name was inferred from this experiment. Its source was not read.

Fix
---

``flow/lbs_slice/global_route_done.tcl`` now destroys the copy libraries once the instances have their own views back.
It then stops the stage (FLW-0793) if any master name is still held by two libraries. Global routing is unchanged, since
the copies are dropped only after it. Detailed routing and every later step read the real LEFs, whose M6 obstruction
covers each partition's outline.

The two hooks were run on a copy of the top's ``4_cts.odb`` without the global route between them::

    Routing views: 5 partitions, M6 blocked by the top
    Routing views: 5 partitions back on their own views, 2 view libraries dropped

The database written by that session, read back, holds the platform's three libraries and ``lbs_tile`` and
``lbs_reorder``, and each partition instance has its master with obstructions on M1 to M6.

The flow's own global-routing stage was then run with the fix (``make do-5_1_grt`` on the top's ``4_cts.odb`` of
e7ecca2, 2 threads, 15.5 minutes, 3.0 GB). Its log ends with the same figures as e7ecca2's and the new line::

    [INFO GRT-0111] Final number of vias: 580578
    [INFO GRT-0018] Total wirelength: 906485 um
    [INFO FLW-0009] Clock core_clk slack -295.734
    Routing views: 5 partitions back on their own views, 2 view libraries dropped

Its ``5_1_grt.odb`` holds no copy library, and the detailed router reads 638 masters from it (``Number of macros: 638``).
Each partition instance has a master with its M6 obstruction. Run on the routed database of
e7ecca2, which still holds the copies, the name check fails as it must::

    [ERROR FLW-0793] Master lbs_tile is in lbs_tile and lbs_tile_route.

What is not verified
--------------------

The top was not routed again, so the LVS shorts are not shown gone, and the lvs check was not run on a fixed layout. A
detailed route of the routed database with the 619 nets of the table's markers and deep wires unrouted (real views, 2
threads) ended pin access on every pin without a warning. It was stopped in its first pass after 14 minutes at 7.8 GB,
to leave the machine's memory to other routing runs.

Global routing is unchanged, so its guides will again lead M6 wires into the partitions near their edges. In e7ecca2
about 640 wire and via shapes on 164 nets lay there deeper than a pin, and the ten edge bands held about 630 M6 spacing
markers once the real views were read. The next detailed route must clear them. How many passes that takes, and its effect on timing, is not known until
the top is rebuilt. The routed database of e7ecca2 still holds the copies, so its own figures were all read with them in
place.
