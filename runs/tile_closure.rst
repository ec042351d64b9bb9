Tile closure: write lane registers, port clocks and feedthrough input buffers
============================================================================

Level ``lbs_tile`` at the freeze's outline (72.954 x 244 um) on RTL 3dc9085, from the sign-off of flow 58c6bb2 (the same
figures as 31b88cb) to flow 36e05aa. Synthesis and the floorplan were taken from the 58c6bb2 build, since none of their
inputs has changed since, and the flow was run again from global placement with ``NUM_CORES=3``. Its sign-off is
``signoff run signoff/lbs_tile.toml -j 3`` on a build of its own. The outline and all 4,103 pins of the LEF are
unchanged.

Cause
-----

The last sign-off put the port registers up to 125.0 ps from their mean clock arrival at SS
(``u_input.first_data[25]`` at 0.519 ns, mean 0.394 ns, 103 of 962 over). A fifth of the write lane's beat registers
(53 of ``first_data`` and 52 of ``second_data``) had been placed in the south band below the south SRAM row, while their
clock gates and the top of their trees stood in the middle band. The tree builder reached them over 100 um through one
repeater (``wire1794``, 59 fF), and they were clocked 110 to 170 ps after the rest of their branch. The hold repair then put
eight or nine ``BUFx2`` on each such lane's wire, ahead of the fork to both beats' registers (1,448 buffers on the 289
lane inputs, their port buffers included), and the other beat's register paid for them in setup. In the worst path,
``wr_in[120]`` passed four hold buffers before its port buffer (``BUFx2``), which drove 35.7 fF up to
``u_input.second_data[30]`` in the middle band, with 348.8 ps of slew at D:

::

    1.2894   data arrival time      (wr_in[120] to u_input.second_data[30]$_DFF_P_/D)
    1.2434   data required time
   -0.0460   slack (VIOLATED)

Every feedthrough was one ``BUFx12f`` fixed at the east edge, so the port's driver alone drove the lane's wire across the
partition. The worst, ``rd_in[198]``, ran 16 um on M6 into the south channel, down to the south band and back up on M2 and
M3, and read 99 ps at its pin.

Fix
---

The write lane's beat registers now belong to a region that holds the west column of the north row and the middle band
beside it (``flow/lbs_tile/global_place.tcl``). The global placer does not read regions, so after it the 128 registers
that it left outside are moved to the region's edge and held while a second global placement, from the first one's places,
moves the logic that they drive (``global_place_done.tcl``); the detailed placer keeps them inside. A trial that moved
the registers without the second placement overflowed global routing at the top of the south channel (87, 75 of them on
M5, GRT-0116), since the encoder stayed in the south band and the lane nets crossed the SRAM row twice.

Each feedthrough whose west pin has a row at the west edge gets a ``BUFx6f`` input buffer there, fixed in the pin's row
(``FEEDTHROUGH_INPUT_BUFFER``, 1,117 of the 1,734 lanes). The other 617 lanes, at the height of the south SRAM row,
face ``g_sram[0]``, which stands against the west edge, and keep their one buffer. The first sign-off of this build failed
``grid`` on the new buffers (2,234 supply pins on no net), because the flow's ``global_connect`` skips ``dont_touch``
cells (ODB-0383). The buffers now get their supply pins when they are made (36e05aa). This build's final database had the
same connection made by a one-off script in place of a rebuild from placement, which was not run for lack of time.

A branch of the free registers' tree that lies near the clock pin and far from its driver is now fed from the clock port
as a tap of its own (``CLOCK_ROOT_BRANCH_UM = 80``). In a trial, the reset register and ``u_read.event_corrected`` stood
by their pins in the south band and arrived 74 ps after the mean (at the tree, with placement parasitics) through a
branch from the middle band. In the final build
the second placement put them in the middle band, and no branch qualified.

Results
-------

.. list-table:: ``lbs_tile``, sign-off at SS unless stated
   :header-rows: 1

   * - figure
     - 58c6bb2
     - 36e05aa
   * - setup WNS (ps)
     - -46.0 (43 endpoints, TNS -355)
     - -11.7 (26 endpoints, TNS -139)
   * - output setup WNS (ps)
     - -32.9 (13 endpoints)
     - -14.5 (25 endpoints)
   * - hold at FF (ps)
     - -43.6 (61 endpoints)
     - -2.8 (3 endpoints)
   * - hold at TT (ps)
     - -9.5 (6 endpoints)
     - met
   * - port registers from the mean arrival (ps, limit 47.15)
     - 125.0 (103 of 962 over)
     - 38.3 (none over; 31.9 at TT, 28.1 at FF)
   * - pins over the 320 ps slew limit
     - 3 (worst 367.3 ps)
     - 0
   * - static IR drop, VDD (limit 0.5%)
     - 0.39%
     - 0.58%
   * - cell area (um2)
     - 2,106.3
     - 2,184.8
   * - power at TT (mW, estimate)
     - 46.0
     - 46.8
   * - wire length (um)
     - 329,810
     - 318,450
   * - hold buffers after the tree (flow)
     - 1,531
     - 1,265
   * - global routing, flow's own slack (ps)
     - -67.3
     - -23.2
   * - placement, functional mode (``make report-func-lbs_tile``, ps)
     - +3.5
     - +0.1

The run ended in SIGNOFF FAIL: 23 checks passed, ``slack`` stayed open, ``ir`` failed, ``clocks`` and ``electrical``
failed only on their pending rows, and ``record`` on the figures that moved (cell area, wire length, setup and hold),
which a second run with ``--record`` then wrote to ``signoff.csv``. The port registers' clocks now lie within 38.3 ps
of their mean at SS, and the worst slew is 266.1 ps. The tile's mean register clock arrival in its slow view fell from
376.4 to 336.6 ps, which the top reads from ``lbs_tile_clock.txt`` when it balances its tree.

What is still open
------------------

- Setup at SS misses by 11.7 ps from ``inject_bit[1]`` to ``u_inject.bit_mask[22]`` (26 endpoints). The port buffer stands
  by the injection registers in the middle band, 115 um from its pin on the south edge, so the port's driver drives
  33.6 fF, and the registers' leaf is clocked 39 ps before the reference register.
- Output setup misses by 14.5 ps from ``wr_in[903]`` to ``wr_out[677]`` (25 lanes, 8 of them at the north row's height with
  an input buffer and 17 at the south row's without one). The router laid these lanes on M2 and M3 over the SRAM rows: the
  lane of ``wr_in[903]`` has 66.5 um of M2 and 64.5 um of M3 for 72 um from pin to pin. Resistance-aware layer assignment
  in global routing would be the next trial; it was not run.
- Hold at FF misses by 2.8 ps from ``u_schedule.sram_write`` to ``g_sram[4]``'s ``we_in`` (3 endpoints), on the
  typical-only SRAM model (an estimate).
- Static IR drop reads 0.58% on VDD and 0.52% on VSS (limit 0.5%) at ``sram_clock_buffer_3`` (58.8, 177.4 um). That buffer
  now hangs on a delay buffer's net of the free tree in the east column of the north row, more than 67 um north of
  ``g_sram[2]``, the SRAM that it clocks. The SRAM clock buffers' candidates were not limited to nets near their SRAM.
- The run in the worktree found no ``../shared/lock``, so ``lock`` was not applicable there. ``clocks`` and
  ``electrical`` pass on every item and fail only on their pending rows, which must be removed.

On main the tile's configuration keeps the settings of 58c6bb2, whose views the top of e7ecca2 was built on, so that the
tile's and the top's sign-off figures come from one build. The trial's switches (``FEEDTHROUGH_INPUT_BUFFER``,
``CLOCK_ROOT_BRANCH_UM`` and the write lane's region) are set again when the top is next rebuilt. The trial's routed
picture is ``doc/images/lbs_tile_trial_route.png``.
