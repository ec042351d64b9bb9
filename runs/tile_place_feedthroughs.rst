Tile placement: feedthrough detours and the registered read lane
================================================================

Level ``lbs_tile``, flow through global placement at 943 ps, SS corner, from the first flow (8c8ae39) to commits e922c27 and
3dd36c8.

The first placement of the tile missed timing on the registered read lane and overflowed in the global-route trial. The
report (``make report-lbs_tile``) gave -45 ps on the paths from the lane 3 read registers to ``rd_out``, and the layout
picture showed those registers beside the SRAM that then stood against the east edge, far from their pins. The congestion
map (``make congestion-lbs_tile``) showed about 190 overflows at the ends of the west SRAM, where feedthrough wires climbed
over the macro on M5 instead of crossing on M6.

The fixes followed the causes. The south row's west SRAM was moved against the west edge, so the east logic column holds
the read-lane registers beside their pins. Each feedthrough keeps its buffer from synthesis, sized up and fixed at the east
edge in its pin's row, so the wire runs straight across on M6. The global router kept a quarter of M6 in reserve, which
left too few tracks over the SRAM rows, and now keeps a tenth.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - WNS at SS (ps)
     - -45
     - +3.9
   * - TNS (ps)
     - below zero
     - 0
   * - global-route overflow
     - about 190
     - 0

Not checked at this stage: clock tree, hold, routing and sign-off.
