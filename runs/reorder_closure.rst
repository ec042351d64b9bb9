Reorder unit: short-SRAM grid, free clock leaves and scan chains by band
=========================================================================

Level ``lbs_reorder``, RTL 3dc9085, flow caca821 (from the scripts of cc1e6b2, c70a376 and 09d51e4), started from
synthesis. The run reached global routing. Its detailed routing was stopped twice, so there is no GDS and no sign-off
run of this flow yet. The figures after the change below are the flow's own at the clock tree, and an estimate of the
IR drop made with sign-off's solver on the layout of 620dfe9.

IR drop at the 64x28 SRAMs
--------------------------

Sign-off of 620dfe9 read its worst drop at the single node that the solver gives each RAM C::

    fail drop/VDD: 1.0794 % (at most 0.5), 7.56 mV at g_output[2].u_output.u_ram_c.u_macro (107.971, 111.12)
    fail drop/VSS: 1.06 % (at most 0.5), 7.42 mV at g_output[2].u_output.u_ram_c.u_macro (107.971, 110.736)

RAM C is 14.63 x 6 um with its supplies on eight M4 bars a net. The SRAM grid crossed it with five M5 straps a net
(2.7 um pitch), trimmed to the bars, and only one M6 strap of each net lies over a macro this short. Each bar thus
took its current through five vias of two cuts (``VIA45_1_2``), and the central via of the M5 strap nearest the
solver's node carried 0.57 mA of the SRAM's 5.2 mA. The core straps' pitch does not reach these vias, which is why
4.32 um changed nothing. RAM A and RAM B, 46.8 um tall, have about 60 bars a net under twelve straps and read 0.17%.

The 64x28 now has a grid of its own (``PDN_NARROW_SRAM``): M5 straps 0.216 um wide at a 1.08 um pitch, 14 a net, with
two-cut vias on every bar. The grid was rebuilt on the database of 620dfe9 and sign-off's own solver script and power
were run on it. Narrow straps at 1.08 um read 0.61%, and an extra M6 strap pair over the SRAM (2.7 um pitch) gained
only 0.03 points, so the width was the step that counted.

.. list-table::
   :header-rows: 1

   * - grid over the 64x28
     - VDD
     - VSS
   * - 5 straps a net, 0.12 um (620dfe9, sign-off)
     - 1.08%
     - 1.06%
   * - 14 straps a net, 0.12 um (estimate)
     - 0.61%
     - 0.62%
   * - 14 straps a net, 0.216 um (estimate, committed)
     - 0.37% (at RAM C)
     - 0.42% (standard cells by RAM A, x 25.6 um)

The map in ``doc/images/lbs_reorder_ir.png`` (``make ir-map-lbs_reorder``) is that of the sign-off run of 620dfe9, with
VDD on the left and VSS on the right. Its four white squares are the RAM Cs above the 0.5% limit.

Clock tree of the free registers
--------------------------------

The registers outside the clock gates (injection, event, credit, release entries, phase) are few and spread over the
whole unit, and the tree builder joined them through a detour. The west-edge leaves hung behind
``clkbuf_0_clk_regs`` (x 74 um), ``clkbuf_1_0_0_clk_regs`` (109 um), ``wire9528`` (116 um) and ``max_length9527``
(63 um), about 240 um of wire for a straight distance of 65 um, and the credit register ``credit_port[1]`` of output 0
sat directly on the 85 um branch net of ``wire9528``. Sign-off of 620dfe9 read::

    fail port_skew/func/SS/core_clk: 0.10718 ns (at most 0.04715), g_output[2].u_output.event_parity$_SDFF_PN0_/CLK at 0.7217, mean 0.6146
    fail slew/func/TT: 114.22 ps (at most 60), g_output[0].u_output.credit_port[1]$_SDFF_PN0_/CLK

The same late leaves set the worst hold paths, from the egress and input registers into ``release_entry`` and
``armed_word`` (-144.8 ps at SS), and the flow's hold repair stopped on ``armed_word[2]/SI`` at -162.9 ps.

After the balance, ``flow/scripts/clock_free_leaves.tcl`` gives the registers on each branch net a leaf buffer among
them, and moves each free leaf whose registers' mean arrival lies more than 25 ps from the mean of all registers onto
the ungated tree net that brings it nearest to that mean (the balance chains give nets every 28 ps). In this run it gave
30 registers on 5 branch nets a leaf buffer and moved 9 leaves (the latest from 715.3 to 625.2 ps).

Scan chains
-----------

The chains ran north to south through all four bands, as columns. With ``SCAN_CHAIN_SPLIT = rows`` each chain takes one
band, 2,659 or 2,660 flops, west half up and east half down (the floorplan check passes on the four chains). The input
registers of every output stand along the whole west edge, because the read lanes are interleaved there, so a band
still holds a few other outputs' input registers. At placement the flow read ``scan_out[0]`` at -58.4 ps with
``scan_en`` free, from the north band's last flop to the south edge. Sign-off's functional mode holds ``scan_en`` low,
which stops that path at the ``scan_out`` gate, and shift mode allows 4.5 ns.

Before and after
----------------

The flow's own figures come from the clock-tree database with placement parasitics at SS (late arrivals, so the slew
is that of SS, not TT).

.. list-table::
   :header-rows: 1

   * - figure
     - 620dfe9
     - caca821
   * - clock arrival at the registers (flow, SS)
     - 631.1 to 816.2 ps, mean 669.9
     - 556.7 to 687.3 ps, mean 628.1
   * - registers beyond 47 ps of the mean (flow)
     - 47 (injection, release entries, event, write_valid, all late)
     - 54 (24 ``second_data`` late, 15 ``first_side`` and ``stamp`` early, 15 injection and event late)
   * - worst clock slew (flow, SS)
     - 123.5 ps, ``credit_port[1]``
     - 102.0 ps, ``second_data[88]`` (gated input tree)
   * - setup after the tree's repair (flow)
     - -64.8 ps, TNS -13,349 ps
     - -107.0 ps, TNS -21,720 ps (``rx`` into ``first_side``)
   * - hold after the tree's repair (flow)
     - -163.4 ps, 11,242 hold buffers
     - -48.1 ps, 11,547 hold buffers
   * - placement, functional mode (``make report-func``)
     - +0.7 ps
     - -32.7 ps (TNS -63.1 ps, ``rx[389]`` into ``second_data[97]``)
   * - global routing overflow
     - 0
     - 0
   * - static IR drop
     - 1.08% / 1.06% (sign-off)
     - 0.37% / 0.42% (estimate on 620dfe9's layout)

The free tree no longer holds the latest registers or the worst slew, and the flow's hold repair now converges to
-48 ps. Setup got worse. Most of the 1,773 hold misses of 620dfe9's sign-off were not scan hops but ``rx`` inputs
(1,452 into ``first_data``, ``second_data``, ``first_side`` and ``stamp``, -20 to -78 ps), and 406 of its 738 setup
misses were ``rx`` too. The read lanes have a window of 700 ps between their input delays, of which the 5% derates take
about 65 ps (early against late at 650 ps of insertion), and the registers now spread by 130 ps with the input
registers at both ends. The
next step is the same leaf placement inside each gated tree (candidates from that gate's own nets), and less insertion
than the 1,183 balance buffers give.

``eg_ready[0]`` was not changed. Its worst path (-56.6 ps) has a short fan-out (NOR2 and a buffer of 28 loads, 54 ps),
but two hold buffers at the port (45 ps), a weak ``OR3x1`` into a long wire (154 ps) and a capture register 72 ps
before the mean. No RTL change was needed for the classes above.

What failed or was not run
--------------------------

- Detailed routing stopped twice: the first time on a terminate signal 17.5 minutes in (40%, 3,424 markers), the
  second by the machine's out-of-memory killer at 14 GB, while other jobs held most of its 47 GB. The database
  stands at ``5_1_grt.odb``. So the run reached no GDS, and ``make abstract-lbs_reorder``, the sign-off run
  (``--out build/signoff/lbs_reorder_s7``) and ``--record`` were not run. ``runs/signoff.csv`` is unchanged.
- The IR figures after the change are an estimate: the grid was rebuilt on 620dfe9's routed layout and solved with that
  run's power, not signed off on a layout of this flow.
- The floorplan check fails its keep-out item on this placement and on that of 620dfe9 alike (the channel between
  output 1's RAM B and RAM C has no hard blockage). It was left as found.
- Electrical (16 pins over 320 ps at SS in 620dfe9) was not read on this flow.
