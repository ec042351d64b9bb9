Top: short resets and the INJECT write response
================================================

Level ``lbs_slice`` on the RTL of af70e7f and the flow of 1070df3 (no flow file changed between them), on the tile of
flow 192c755 and the reorder unit of flow 620dfe9, 25 December. Both partitions were rebuilt from the committed files on
a new machine this day, and their LEF and Liberty views and clock files are byte for byte the committed ones
(``handoff/views``), so the top was started from copies of those views while the reorder unit was still routing.

The RTL change
--------------

Three faults of the top's RTL showed at the slice's ports in simulation. With ``rst_n`` low in cycles a to b:

- ``ig<p>_ready`` was high in a+2 and a+3 of a one-cycle reset, and in a+3 of a two-cycle reset. It was gated by the
  west reset stage and by the pool's ready register, which only the unit's own reset stage cleared. The ready register
  is now cleared by every stage of the reset pipeline (``rtl/top/lbs_ingress.sv``).
- The credit station and the egress cell-event station had no reset. After a one-cycle reset, a credit released in a+2
  reached the ingress after its reset had ended, the flow's outstanding count wrapped from 0 to 63, and the flow and
  then its port stopped. A cell taken on egress 1 to 3 in a+3 was counted in ``CELLS_OUT<p>`` after the reset. Both
  stations are now ``lbs_event_station`` (``rtl/top/lbs_event_station.sv``), which takes its own copy of the last reset
  stage and clears with the units.
- The response to an ``INJECT`` write gave bit 0 from the written value. It now gives the written arm bit or any
  injection waiting at another place (``rtl/top/lbs_config.sv``), so the configuration unit keeps the tiles' and the
  reorder outputs' pending flags apart.

The partitions' RTL is unchanged. The top gains 7 flops (30,491 scan flops from 30,484): 4 pending flags, the write's
bit 0 and the two stations' reset copies.

The tests (034cd53) fail on the RTL of 583b055, one fault at a time, and pass on af70e7f:

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - fault put back
     - run
     - first failure
   * - ready (``lbs_ingress.sv`` of 583b055)
     - ``reset``
     - ``cycle 2399: ingress 0: ready is 1 in cycle a + 2, rst_n low from cycle a = 2397 for 1 cycles (ready from a: 101)``
   * - credit station without reset
     - ``reset``
     - ``reset 7 of 1 cycles at offset 1: flow 0->1 delivered no cell in 150 cycles, ingress 0 ready low for 143 cycles``,
       at every odd offset
   * - egress station without reset
     - ``reset``
     - ``reset 6 of 1 cycles at offset 0: CELLS_OUT1 reads 62, the bench saw 61 cells leave since the reset``, at every
       even offset
   * - write response (``lbs_config.sv`` of 583b055)
     - ``config``
     - ``disarm of tile 2 while tile 3 waits: INJECT answered 0x00000010 with status 0, expected 0x00000011``, and
       0x00000014 for 0x00000015 on reorder output 2

On af70e7f all twelve bench runs pass, coverage is 783 of 783 lines and 299 of 299 branches, and the mutant check
catches 28 of 30 and 14 of 20 in control logic, with the survivors of the earlier draw (``doc/verification.rst``).

Layout
------

Global routing (10 threads, 8.5 minutes) ended with no overflow (8,406,318 resources, 1,238,960 demand). Functional-mode
timing there (``make report-func-lbs_slice REPORT_STAGE=5_1_grt``): setup -115.3 ps (TNS -12,105.3 ps, ``eg0_ready``
into ``u_reorder/eg_ready[0]``) and hold -43.8 ps (``desc_in`` into descriptor stage 1), against -132.1 ps and -46.5 ps
on 1070df3.

Detailed routing ran on 10 threads beside the reorder unit's own detailed route (1 h 06 min, 27.1 GB at its peak, about
1 GB of swap used). It went from 19,851 violations after the first pass through 2,949, 2,004, 95 and 6 to **0
violations**. The filler, final report and GDS steps followed; the GDS merge waited for the reorder unit's GDS.

Sign-off of the top
-------------------

In pieces on the top's build, with the partitions' runs of this day in ``build/signoff/lbs_tile`` (SIGNOFF OPEN, 28
checks pass, ``slack`` open at its recorded figures) and ``build/signoff/lbs_reorder`` (SIGNOFF OPEN, 25 pass, ``ir``,
``slack``, ``clocks`` and ``electrical`` open at their recorded figures). Both partitions' runs include the slice's
bench, coverage, gate-level simulation and mutants on the new testbench, all of which pass.

``signoff run signoff/lbs_slice.toml --only layout,timing,logic,lvs --record -j 4`` (30 minutes):

.. list-table::
   :header-rows: 1

   * - check
     - 1070df3 (RTL of 2176afe)
     - af70e7f
   * - routing, lvs
     - pass
     - pass
   * - setup at SS
     - -146.1 ps (316 endpoints, 7.16 ns in all)
     - -80.5 ps (313 endpoints, 18.04 ns in all): ``eg0_ready`` into the egress merge's data registers; TT +62.6 ps, FF
       +139.4 ps
   * - hold at SS / TT / FF
     - -60.5 / -60.9 / -63.7 ps
     - -61.6 / -46.3 / -43.1 ps: descriptor stage 1 into stage 2 at SS (209 endpoints), ``scan_in[14]`` into an entry
       of ingress 3 at TT and FF (1,401 endpoints at FF, 10.54 ns in all), the same in both modes
   * - slew (electrical)
     - 471 pins at SS, worst 1.166 ns
     - 563 pins at SS (457 at TT, 455 at FF), worst 1.331 ns at descriptor stage 2's data inputs
   * - port skew at SS
     - 73.8 ps (513 of 10,120 over); 47.3 ps at TT
     - 71.3 ps (513 of 10,119 over, descriptor stage 2's registers latest); passes at TT
   * - clock slew at TT
     - 60.6 ps on 3 pins
     - 41.5 ps, passes
   * - wire length
     - 716,534 um
     - 712,233 um

``size``, ``placement``, ``structure``, ``grid``, ``equiv``, ``crossings``, ``parasitics``, ``corners``, ``macros``,
``rtl``, ``lvs``, ``exceptions``, ``constrained`` and ``sdc`` pass. This piece's ``power`` and ``ir`` ran while the
reorder unit's own run was being written, so they counted only the tile's power (227.9 mW in all) and are not taken:
both were run again below.

``signoff run signoff/lbs_slice.toml --only power,ir,project --record -j 4``, after the reorder unit's run had ended:
``power`` passes at 321.58 mW with each partition counted at its own run's figure (the tile 46.64 mW, the reorder unit
93.71 mW; 321.98 mW on 1070df3; an estimate, on the typical-only SRAM views), and ``ir`` stays open at 3.63% on VDD and
2.70% on VSS at the reorder unit's supply pins, as on 1070df3, since the grid is unchanged. ``rebuilt`` passes (the
committed views equal the ones just built), ``levels`` is open because both partitions' runs say OPEN, and ``goals``
errs only on the bench and die-area figures, which the other pieces measure.

The function piece (``--only design,bench,coverage,gatesim --record -j 3``, 10 minutes) passes all four checks. The
slice's mutants ran with ``make mutants`` (23 minutes beside the reorder unit's sign-off) and pass.

``signoff run signoff/lbs_slice.toml --only drc -j 4`` (1 h 20 min, beside the other pieces) passes: the deck ran on 308
of the die's 1,540 windows, as sign-off draws them, and found nothing judged. 178,483 markers lie in 17 rules that stock
blocks break too, which sign-off does not judge.

Own checks on the same top: scan shift passes (16 chains, 30,491 flops, 3,493 cycles). Flat timing (``make check-flat-timing`` on the sign-off runs'
final netlists and parasitics of all three levels) fails: at SS, setup -139.5 ps (TNS -51,877.6 ps, ``eg0_ready`` into
the reorder unit's egress data registers) and hold -135.8 ps; at FF, setup +108.7 ps and hold -121.9 ps. 775 drivers
have no parasitics or only some (751 on 1070df3), so the check fails on that too; the cause is not traced.

Latency
-------

``make latency-gates LATENCY_NETLISTS=`` the top's build (the final netlists of this top, tile 192c755 and reorder unit
620dfe9) gives the figures of ``tests/latency/results.rst`` unchanged on the RTL and on the netlists, with no difference
between the two: 6 to 7 cycles from ingress to the SRAM write, 5 from SRAM read to the resequencing write and 4 from
release to ingress credit. The partitions' netlists are byte for byte those of the previous table.

Not done
--------

No timing repair was tried on this top: the flow keeps ``ECO_ROUNDS = 0`` at the top, as on 1070df3. The timing ECO
stage (``flow/scripts/eco.tcl``, ``make eco-lbs_slice``) stays in the tree outside CI; its only trial ran on the routed
top of 1070df3 (``runs/top_m6_edge.rst``).
