Top markers at tile 0's east edge, and the M7 straps set clear of the partitions' edges
==========================================================================================

Level ``lbs_slice``, flow 1fba73e (RTL with the reset copies of 2176afe), on the tile of 192c755 and the reorder unit of
620dfe9. This top was routed to convergence with 12 threads: the detailed router stopped after its 64 passes with 163
markers (26,869 after the first pass, 205 at the 56th). Its GDS was written, and sign-off's layout checks were run on it
with ``--only`` (every check but the function, lvs and drc runs).

Where the markers lie
---------------------

The router's report (``5_route_drc.rpt``) was read marker by marker:

.. list-table::
   :header-rows: 1

   * - place
     - markers
     - kinds
     - nets
   * - ``u_tile0`` east edge, x 143.3 to 143.6 um, from y 39 to 223 um
     - 150
     - shorts, M6 spacing, end-of-line keep-out (M4 to M6, one V5 cut)
     - ``VDD`` or the tile's outline against the top's ``rd_in`` and ``wr_in`` wires to the tile's east pins
   * - ``u_tile1``, ``u_tile2`` and ``u_tile3`` west edges
     - 13
     - shorts on M6
     - top wires to the tiles' west pins against the tile's outline or a supply pin

The first group has one cause. The top's M7 straps stood at an offset of 2.0 um with a pitch of 10.8 um, and the strap
centred at x 143.488 um (143.216 to 143.760) crossed tile 0's east edge at 143.370 um. The partitions' grid
(``add_pdn_connect -grid partitions``) drops a via from every strap onto each M6 supply pin of the partition that it crosses,
and this strap's vias put ``VDD`` M6 out to x 143.474 to 143.507, outside the edge and among the tile's east pins, which
lie on M4 to M6 at the edge. With that metal in the way the router could not reach those pins cleanly in any pass. No other
strap crossed a partition edge at that offset.

Sign-off of that top
--------------------

Sign-off's layout checks on this build (``signoff run signoff/lbs_slice.toml --only`` with every layout check) gave:

- routing FAIL: 62 shorts, all but one at tile 0's east edge (``VDD`` to ``rd_in``/``wr_in`` on M6), the same markers as the
  router's;
- slack OPEN: setup -141.8 ps at SS (``u_config.injection_word[0]`` in the north strip to ``u_config.reorder_inject_word[0]``
  in the south strip, with a 0.47 ns wire between two wire buffers; 301 endpoints, 15.11 ns in all), against -221.2 ps for
  e7ecca2; hold -51.3 ps at SS and -42.2 ps at FF (1,463 endpoints at FF, 12.32 ns in all: 512 at the ``desc_in`` inputs
  of descriptor stage 1, the rest mostly scan hops between the ingress pools' banks and in the first crossbar's stations);
- electrical OPEN: 515 pins over the 320 ps slew limit at SS, 412 of them descriptor stage 2's data inputs (worst 1.17 ns),
  against 943 pins and 1.25 ns for e7ecca2;
- clocks PASS, for the first time at the top;
- size, design, equiv, structure, crossings, placement, grid, macros, parasitics, corners, sdc, constrained and
  exceptions PASS; levels FAIL, since the partitions are OPEN and the reorder unit's report predated the top's RTL change.

The fix
-------

``flow/lbs_slice/pdn.tcl`` now picks the M7 offset: of the M7 tracks within one pitch, the one that leaves the widest gap
between any strap and any east or west edge of a partition, and stops the flow if that gap is under 0.3 um. With the
partitions where the floorplan puts them, it is 6.784 um, 0.442 um clear of all ten edges (log line FLW-0802 of the
floorplan's power step). The partitions keep the same number of straps across them.

The top was built again on that flow (2e29e92) from the power grid on. Global routing ended with no overflow, and
``report-func`` on it read setup -118.0 ps (TNS -9,969 ps) and hold -41.7 ps in functional mode, against -126.7 ps,
-11,118 ps and -39.9 ps for 1fba73e in the same report.

Detailed routing then ran its 64 passes in 1 h 48 min on 12 threads (peak 27.6 GB), from 25,246 markers after the first
pass to 183 after the fourth, 45 after the 25th and 17 at the end. Tile 0's east edge is clean. The 17 markers left all
lie on the west edges of tiles 1 to 3 (14 on tile 3's), on M6, and all are on the nets of tie cells (``TIELOx1``) that hold
a tile's unused lane inputs low: 16 shorts between such a net's wire and the tile's outline, which the tile's LEF
obstructs on M1 to M6 over the whole outline, pins included, and one spacing marker to a ``VSS`` pin. Whether they are real
shorts in the merged GDS is sign-off's lvs and drc to say.
