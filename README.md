# Tonbridge-LBS

Tonbridge-LBS is a four-port load-balanced cell switch slice in ASAP7 at 1.06 GHz (943 ps). It is one of 32 slices of a
25.6 Tb/s switch and joins four 200G port groups to the fabric. Cells of 64 bytes enter on the west edge, are spread over four
intermediate tiles by a fixed rotation, wait in virtual output queues with SEC-DED protection, are collected by a second rotation
and are put back in order per flow by a reorder unit before they leave on the east edge. Nothing is dropped inside the slice.
The top `lbs_slice` holds four tile partitions (`lbs_tile`, five 256x128 SRAMs each) and one reorder partition (`lbs_reorder`,
twelve SRAMs), 32 SRAMs in all, and is closed flat.

![Routed tile at the freeze's outline (flow 192c755): five SRAMs in two rows, lane feedthroughs on M6 over them](doc/images/lbs_tile_route.png)

The design is **not signed off**. The RTL was frozen at 3dc9085, and two changes on the top have been made since (see "RTL
freeze"), the last at af70e7f. The tile (flow 192c755) and the reorder unit (flow 620dfe9) have GDS and a whole sign-off in
both modes. The top was rebuilt on the current RTL (af70e7f), the flow of 1070df3 and those partitions' views, routed with
no router marker, and signed off in pieces that this machine's 47 GB allows (see "Layout status"): routing, DRC and LVS pass. Every miss is in
`signoff/pending` with its figure, and every open item is listed under "What is open".

## Targets and results

Figures that rest on the SRAMs' views are estimates, since those views are typical only.

| target | specification | result | from |
|---|---|---|---|
| clock | 943 ps (`func`), 10 ns (`shift`) | both modes timed at SS, TT and FF on every level | `signoff run`, tile flow 192c755, reorder flow 620dfe9, top af70e7f |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | tile +11.0 ps to registers and **-10.9 ps** at outputs (10 feedthrough lanes), reorder unit **-56.6 ps** (738), top **-80.5 ps** (313 endpoints; `eg0_ready` into the egress merge's data registers) on af70e7f | sign-off |
| setup at placement, functional mode | within about 5% of the period (-47 ps) | tile +3.5 ps, reorder unit +0.7 ps, top -18.1 ps | `make report-func-LEVEL` on tile 58c6bb2, reorder 620dfe9, top 82a6b2f |
| hold at SS and FF | slack >= 0 | tile **-0.8 ps** at FF (1 scan path); reorder unit **-144.8 ps** at SS (scan hops); top **-61.6 ps** at SS (descriptor stage 1 into stage 2), **-46.3 ps** at TT and **-43.1 ps** at FF (`scan_in[14]` into an ingress entry's scan input; 1,401 endpoints at FF) on af70e7f | sign-off |
| clock skew at the ports | within 47 ps of the mean arrival | tile 36.7 ps, reorder unit **107.2 ps**, top **71.3 ps** (descriptor stage 2, 513 of 10,119 port registers over; passes at TT; af70e7f) | sign-off, check `clocks` |
| clock slew | at most 60 ps at TT | tile 27.1 ps; reorder unit **114.2 ps** (1 pin); top 41.5 ps (af70e7f) | sign-off, check `clocks` |
| SLVT share | at most 25% per level | tile 12.5% of cells (10.5% of area), reorder unit 3.9% (3.7%), top 6.8% (5.3%), on the final databases (tile 192c755, reorder unit 620dfe9, top af70e7f) | `make check-targets` (`doc/own_checks.rst`) |
| starting utilization | tile 47%, reorder 52% | outlines sized for 47% and 52% from the freeze's synthesis (72.954 and 146.016 um wide); 48.0% and 54.5% at the floorplan, with the scan flops swapped in | `doc/floorplan.rst`, `make check-targets` |
| channels between partitions | at most 12 um | 8.262 um between tiles, 7.83 um for the second crossbar | `doc/floorplan.rst` |
| throughput, uniform traffic | four cells every two cycles (goal 990 permille) | 1000 permille; periodic 1000, random destinations 966 | bench `workload`, `periodic`, `random` |
| ingress port to SRAM write | at most 8 cycles | 6 to 7, equal on the RTL and the final netlists | `tests/latency/results.rst` (`make latency-gates` on eddf926, the final netlists of tile 192c755, reorder unit 620dfe9 and top af70e7f) |
| SRAM read to resequencing write | at most 10 cycles | 5, equal on the RTL and the final netlists | `tests/latency/results.rst` (`make latency-gates` on eddf926, the final netlists of tile 192c755, reorder unit 620dfe9 and top af70e7f) |
| release to ingress credit | at most 5 cycles | 4, equal on the RTL and the final netlists | `tests/latency/results.rst` (`make latency-gates` on eddf926, the final netlists of tile 192c755, reorder unit 620dfe9 and top af70e7f) |
| descriptor bus | exactly 2 cycles | 2, equal on the RTL and the final netlists | bench `desc`, `tests/latency/results.rst` |
| coverage | 90% of lines and branches | 100% of lines (783) and branches (299), no exclusion | `make coverage` on 034cd53 (in CI from the freeze on) |
| testbench mutants | 85% of 30, 70% of 20 in control | slice 93.3% and 70% (testbench of 034cd53, RTL of af70e7f); tile 93.3% and 70%; reorder unit 90% and 95% | `make mutants`; partition sign-off runs |
| static IR drop | 2.5% top, 0.5% per partition | tile 0.40% (flow 192c755); reorder unit **1.08%** (VDD); top **3.63%** (VDD, at the reorder unit's supply pins; VSS **2.70%**) with each partition's power counted at the top, on four 1.8 um M9 straps under each bump column (af70e7f, as on 1070df3; 3.83% and 2.67% on the 8 um straps of 524c06d, 4.73% and 3.75% on 2e29e92) | sign-off, check `ir` |
| flat timing across the hierarchy | slack >= 0 | SS: setup **-139.5 ps** (TNS -51,878 ps), hold **-135.8 ps**; FF: setup +108.7 ps, hold **-121.9 ps** (each level's final netlist and SPEF; the worst setup path is `eg0_ready` into the reorder unit's egress data registers; 775 drivers without full parasitics, so the check fails on that too) | `make check-flat-timing` on tile 192c755, reorder unit 620dfe9, top af70e7f (`runs/top_short_reset.rst`) |
| scan shift | every chain flushes | tile 2 chains, reorder unit 4, top 16 chains through 30,491 flops: all pass (top af70e7f) | `make check-scan` |
| DRC, LVS, routing | clean | tile and reorder unit clean; top (af70e7f): `routing` passes with no router marker, LVS passes, and DRC passes on the 308 of 1,540 windows that the deck ran (sign-off's draw), with four 1.8 um M9 straps a bump column, as on 1070df3; the top of 524c06d had 3 router markers and 19 markers of M9.W.5 on its 8 um straps (`runs/top_m6_edge.rst`) | sign-off |
| power | (figure only) | tile 46.6 mW (flow 192c755), reorder unit 93.7 mW, the slice 321.6 mW with each partition counted at its own run's figure (top af70e7f), at TT, estimates | sign-off, check `power` |

## Layout status

| level | reached | sign-off |
|---|---|---|
| `lbs_tile` | GDS at 72.954 x 244 um (flow 192c755), views written; rebuilt from the committed files on new machines on 23 and 25 December, with its LEF and Liberty views equal byte for byte to the committed ones | full run in both modes on the rebuild of 25 December, with the testbench of 034cd53: SIGNOFF OPEN, 28 checks pass (`record` and `mutants` among them) (DRC, LVS, IR 0.40%, `clocks`, `electrical` and the die-area goal among them); `slack` open (output setup -10.9 ps, hold -0.8 ps at FF) |
| `lbs_reorder` | GDS at 146.016 x 244 um (flow 620dfe9); rebuilt from the committed files on new machines on 23 and 25 December, with its views equal byte for byte to the committed ones | full run in both modes on the rebuild of 25 December, with the testbench of 034cd53: SIGNOFF OPEN, 25 checks pass (`record` and `mutants` among them), DRC, LVS and the die-area goal among them; `slack`, `clocks`, `electrical` (16 pins) and `ir` (1.08%) open |
| `lbs_slice` | GDS routed with no marker (RTL af70e7f, flow of 1070df3), on the partitions' views of tile 192c755 and reorder unit 620dfe9 | the whole sign-off in both modes, in pieces on the top's build (`runs/top_short_reset.rst`): the layout, timing, logic and LVS checks (`routing`, `lvs`, `size`, `placement`, `structure`, `grid`, `crossings`, `equiv`, `macros`, `parasitics`, `corners`, `rtl`, `sdc`, `constrained` and `exceptions` pass; `slack`, `clocks` and `electrical` open), `power`, `ir` and the project checks after the partitions' runs (`power` and `rebuilt` pass; `ir` open; `levels` open, since the partitions' runs say OPEN; `goals` errs only on the figures that the other pieces measure), the function checks (`design`, `bench`, `coverage` and `gatesim` pass), the slice's mutants (`make mutants`, pass) and `drc` (passes on the 308 of 1,540 windows that the deck ran, 1 h 20 min). Earlier tops (e7ecca2, 1fba73e, 2e29e92, 524c06d, 1070df3) are in `runs/README.rst` |

![Routed reorder unit at the freeze's outline (flow 620dfe9): three SRAMs in each of four output bands](doc/images/lbs_reorder_route.png)

![Top routed with no marker (RTL af70e7f, flow of 1070df3): west region, four tiles, the second crossbar's channel, the reorder unit and the strips; the descriptor bus runs on M7 over tile 2](doc/images/lbs_slice_route.png)

![Static IR drop of the top (flow 1070df3, four 1.8 um M9 straps a bump column; the top of af70e7f reads the same 3.63% and 2.70%), VDD left and VSS right, red at 2.5% and white above, drawn by `make ir-map-lbs_slice IR_LIMIT=2.5` from the sign-off run's voltages, with each partition's power counted: the reorder unit's supply pins read highest (3.63%); in the top's own cells the north strip by tile 2 reads highest (2.45% at 268.0, 273.5 um, read from the run's VDD voltages)](doc/images/lbs_slice_ir.png)

`runs/README.rst` has the table of runs and a record of each run that decided something; `runs/partition_layout.rst` covers
the partitions' routing grid, SRAM clocks and sign-off runs, and `runs/top_layout.rst` the top's floorplan, descriptor
stages and clock trunk.

## RTL freeze

The RTL was frozen at **3dc9085**. The freeze's last change gave each partition its own copy of the configuration unit's
injection word, bit and double, after flat timing of the previous layout missed setup by up to 300 ps from one shared
register. Later RTL changes need a reason from a report, a review or a failing test.

One change has been made since, on the top only, called for by the top's sign-off of flow e7ecca2 (setup -221.2 ps at
SS from `u_config.pulse_reset_n`, 1,176 endpoints). Each unit of the top registers the reset once more, as the
specification says, but those registers are equal, and synthesis had merged all of them into the configuration unit's
`pulse_reset_n`, which then cleared registers across the whole die. Each unit's reset stage now has `keep`
(`rtl/top/lbs_slot_counter.sv`, `rtl/top/lbs_config.sv`, commit 2176afe), so the top keeps nine reset registers. The
reset latency and the function are unchanged, and so are the latency figures (`runs/top_reset_copies.rst`).

A second change, again on the top only, was called for by failing tests: resets of one or two cycles and the response to an
`INJECT` write (commit af70e7f, tests in 034cd53). Each ingress port's ready register is now cleared by every stage of the
reset pipeline, so `ig<p>_ready` is low in cycles a+1 to b+4 for `rst_n` low in a to b, whatever its width. The credit station
and the egress cell-event station are `lbs_event_station`s, which clear with the units. A write to `INJECT` answers bit 0 as
its own arm or any injection waiting at another place. Resets of three cycles or more keep their timing, and the latency
figures are unchanged (`runs/top_short_reset.rst`).

The outlines that the starting utilizations give from the freeze's synthesis (`doc/floorplan.rst`):

| level | outline | from |
|---|---|---|
| `lbs_tile` | 72.954 x 244 um | (7,022.4 um2 of SRAM + 1,342.5 um2 of cells) / 0.47 / 244 um, rounded up to sites |
| `lbs_reorder` | 146.016 x 244 um | (12,799.9 + 5,722.1 um2) / 0.52 / 244 um, rounded up to sites |
| `lbs_slice` (die) | 550 x 275 um | the west region (70.5 um), the tiles 8.262 um apart, the crossbar channel (7.83 um), the reorder unit and the east strip (9.07 um); 22 um north and 8.64 um south strips; 2:1 |

The partitions' and the top's flows use these outlines, and coverage runs in CI (`make test`) from the freeze on.

## Sizes

The reorder window `WINDOW` is 16. Each level's cells at synthesis, from `make cells-LEVEL`:

| level | instances | cells at synthesis | of which flops | estimate | SRAMs | RTL |
|---|---|---|---|---|---|---|
| `lbs_tile` | 4 | 9,339 | 1,671 | 18,000 | 5 x `fakeram_256x128` each | 3dc9085 |
| `lbs_reorder` | 1 | 37,678 | 10,638 | 20,000 | 8 x `fakeram7_64x256`, 4 x `fakeram7_64x28` | 3dc9085 |
| `lbs_slice` (own logic) | 1 | 43,011 | 13,154 | 17,000 | none | 3dc9085 |
| slice | | 118,045 | | 109,000 | 32 | |

The estimates of the specification are corrected by these counts. The tile needs less logic than estimated. The reorder unit's
two-cell egress buffer per output and its flop store, and the top's pools of four cells per port with their registered lane
selects, need more. A window of 12, the smallest that the architects accept, would bring the slice nearer 109,000 (the reorder
unit's generic cells fall by 11%), but with it a two-input hot spot on one output reached only 54 cells in 64 slots in the
`protocol` run of the bench built with that window, so the window stays at 16.

## What is open

- **Top routing.** The global router kept M7 closed over the partitions because their LEFs obstruct M6: the layer above a
  BLOCK master's obstruction is closed to it, all of it when that layer ends the routing range. Global routing now runs on
  copies of the partitions' views without their M6 obstruction, with the top's M6 blockage over each partition, and
  detailed routing gets the real views back (`flow/lbs_slice/route_views.tcl`, `runs/top_desc_bus.rst`; the LVS shorts
  of e7ecca2 in `runs/top_lvs_shorts.rst`, the M7 straps set clear of the partition edges in `runs/top_strap_edge.rst`).
  The tiles' unused lane inputs are held low by one tie cell per edge half (`flow/lbs_slice/tie_lanes.tcl`, cd30231). The
  first detailed route on that flow (301b380) stopped at 69 markers, 79 of 86 of them earlier on those tie nets: the
  global route had put each tie net's trunk on M7 over the tile's pin column, with a via stack down to each M4 pin that
  the tile's own view obstructs. Before detailed routing, such a net's trunk now runs on M3 and M5 in the column beside the
  edge, with an M4 guide into each pin (`flow/lbs_slice/edge_guides.tcl`, 524c06d), and the top routed to the end of the
  router's schedule in 1 h 10 min with **3 markers**, none on a tie net: shorts on M6 with the reorder unit's outline at
  its east edge, on two nets of the top (`net10177`, `net10391`) (`runs/top_edge_guides.rst`). Global routing had taken
  them down M7 and across on M6 in the gcell column over the unit's east edge, which the top's M6 blockage left open.
  From 1070df3 the top also blocks M6 in each partition's edge strips between its M6 pins, and M6 and M7 a strip beyond
  an edge without M6 pins; the top of 1070df3 routed with **no marker**, and `routing` and LVS pass
  (`runs/top_m6_edge.rst`). A route repair
  before the filler cells (`flow/lbs_slice/route_repair.tcl`) routes the nets of the last markers again, but its first
  run found 187 markers in its first pass over the routed die and was stopped, so it is off (`ROUTE_REPAIR` = 0). The
  descriptor bus is not yet on one straight M7 track a bit, and its slew misses remain (563 pins over the limit at SS on
  af70e7f, worst 1.33 ns at descriptor stage 2).
- **Top setup and hold.** On 524c06d sign-off reads setup -149.8 ps at SS (341 endpoints): the configuration unit's
  `pending[3]` in the south clock region into `result_value_q[0]` in the north, 365 ps of it on one buffered wire across
  the die, then its disarm registers (-121.6 ps) and `eg0_ready` into the reorder unit's `eg_ready[0]` (-83.2 ps), whose
  budget is too small for the outside path (`doc/partition_budgets.rst`). On 2e29e92, with another placement, the worst
  was -80.1 ps on `eg0_ready`. Hold misses by 56.0 ps at SS (descriptor stage 1 into stage 2) and 62.6 ps at FF on scan
  hops between the first crossbar's stations, with 1,654 endpoints at FF, many of them scan hops between registers of one
  unit whose clock gates hang from different region roots. On 1070df3 the figures are -146.1 ps of setup (316
  endpoints), and hold -60.5 ps at SS and -63.7 ps at FF (1,600 endpoints). A trial of the ECO stage below on that routed
  top is in `runs/top_m6_edge.rst`; the top's flow on main does not take it. The top of af70e7f, with the same flow and
  another placement of the configuration unit, reads setup -80.5 ps at SS (313 endpoints, all on `eg0_ready` into the
  egress merge), and hold -61.6 ps at SS, -46.3 ps at TT and -43.1 ps at FF (1,401 endpoints at FF)
  (`runs/top_short_reset.rst`).
- **Top IR drop.** Sign-off 1.6d counts each partition's power from its own run at the top (321.99 mW for the slice on
  524c06d). Sign-off reads M9 at 0.4 ohm a square, and the M9 straps under the bump columns were 1.6 um wide (31 squares
  between two bumps); the flow makes them 8 um wide, centred on the same columns (`flow/lbs_slice/pdn.tcl`, cd30231), and
  the top of 524c06d drops 3.83% on VDD and 2.67% on VSS (4.73% and 3.75% on 2e29e92), worst at the reorder unit's
  supply pins. The 8 um straps break the deck's maximum M9 width of 2.0 um (M9.W.5, 19 markers in the sampled
  windows). From c29289a the flow lays four straps of 1.8 um under each column (14.7 um across, 7.2 um of metal), and
  a check after the grid stops the flow if a bump point lies on no M9 strap of its rail (`runs/top_m9_split.rst`).
  The top of 1070df3, on those straps, passes `drc` and drops 3.63% on VDD and 2.70% on VSS (`runs/top_m6_edge.rst`), and so does
  the top of af70e7f (`runs/top_short_reset.rst`). The M7 straps over the reorder unit
  (10.8 um pitch) are the next thing to widen. A sign-off run finds the
  partitions' power only with their own runs in `build/signoff/<partition>`; without them it counts the top's cells alone
  (41.7 mW) and says so in a note (`runs/top_edge_guides.rst`).
- **Scan paths in functional mode.** Sign-off's functional mode times the paths into the scan flops' SI pins with
  `scan_en` held low. In the layout of flow d764d21 the top's chains crossed clock regions through lockup latches that
  launch on the falling edge and drive long wires (-146 ps at placement). From e498311 a latch stands only on a hop within
  50 um: on the current placement none does, and six region changes run without one, with their hold left to the
  repair after the tree. The partitions' scan ports stand below their own scan pins (`runs/top_place_scan_select.rst`).
- **Partition clocks.** The tile of flow 192c755 (`runs/tile_closure.rst`) keeps its write lane's beat registers beside
  their clock gates, an input buffer on each feedthrough that has a row at its west pin, and each SRAM clock buffer by
  its clock pin: its port registers are within 36.7 ps of their mean, IR drop is 0.40%, register setup passes, and 10
  feedthrough lanes miss their output budget by up to 10.9 ps, with hold -0.8 ps at FF on one scan path. In the reorder unit's trial on flow caca821 (`runs/reorder_closure.rst`) a grid of its own for the
  64x28 SRAMs is estimated at 0.37% (from 1.08%), and free clock leaves hung at the mean arrival cut the latest register
  from 816 to 687 ps, but setup at the tree fell to -107.0 ps, and detailed routing was stopped by the machine's memory.
  The reorder unit's flow on main keeps the settings of 620dfe9; its trial's switches are off. A later trial (clock
  gates copied among each 40 um group of their registers, and `eg_ready` moved into the head registers' gate enable in
  the RTL) cut the flow's setup after the tree to -45.5 ps, but its input registers moved to their pins overflowed global
  routing, and it is not on main.
- **ECO.** `make eco-LEVEL` runs `flow/scripts/eco.tcl` on a level's routed database, with the parasitics extracted in a
  session of their own (in the router's session they broke its reading of the wires, the cause of the 798,747 markers) and
  the unchanged cells locked. On a copy of the tile of 58c6bb2 it routed with no marker and register setup at SS then passed
  in sign-off (from -46.0 ps); hold at FF stayed at -43.3 ps on input registers clocked late. The detailed route still
  rewrites the other nets' wires, so each round costs a full detailed route. `ECO_ROUNDS` is 0 in every level, the
  reorder unit's run of it did not finish, and the top's flow does not take it (`runs/eco_stage.rst`). Its one trial at
  the top ran on the routed top of 1070df3 and stopped in its route (`runs/top_m6_edge.rst`); the top of af70e7f had no
  ECO. The stage stays in the tree outside the build and CI. On the rebuilt tile of
  192c755 the router stopped on a pin without access point (DRT-1231) on a net that the round had not touched; the
  stage now destroys that net's wires and routes again (a0bbcfe). The round then left 109 markers and failed, as it
  should, with FF hold at +5.9 ps and output setup unchanged in its own figures.
- **Placement target of the trial netlist: met.** In sign-off's functional mode at placement (`make report-func-LEVEL`,
  SS, ideal clocks) the tile reads +3.5 ps (flow 58c6bb2), the reorder unit +0.7 ps (flow 620dfe9) and the top -18.1 ps
  (TNS -38.2 ps, flow 82a6b2f), against the target of about -47 ps. The top came from -148.2 ps on flow d764d21 through
  the scan changes above, a credit station fixed at the west end of the south strip, and buffer trees for the second
  crossbar's slot register rebuilt from its placed loads (`runs/top_place_scan_select.rst`). The top's routed figures in this README are from
  the top of af70e7f where they name it.
- Mutant survivors that no short test reaches: the 32-bit counters' saturation and upper halves (65,536 events or more), and
  one equivalent mutant in the ingress pool (`doc/verification.rst`).
- The reference model executes a configuration request two cycles after taking it, as the RTL does, but starts its response
  at the same slot boundary as before, 4 or 5 cycles after the request against 7 or 8 in the RTL (`doc/reference_model.rst`);
  nothing compares the two cycle by cycle.

## Using this repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the unit testbenches, the slice testbench, its mutants and its coverage through `signoff`, the latency
testbench, the flow of `lbs_tile` through global placement with the floorplan and scan check, and `signoff run --early` on every
level.

The latency testbench on the final netlists is not part of `make test`, because CI builds no final netlist and the gate-level
model takes about three minutes to build. You run it with

    make latency-gates LATENCY_NETLISTS=BUILD_DIR

where `BUILD_DIR` holds `LEVEL/results/asap7/LEVEL/base/6_final.v` for the top and both partitions (default `build`). It
runs the testbench on the RTL and on those netlists and writes both sets of figures side by side, with each netlist's
SHA-256, into `tests/latency/results.rst`.

Other targets:

| target | what it does |
|---|---|
| `make synth-LEVEL` ... `make finish-LEVEL` | runs the flow of one level (`lbs_tile`, `lbs_reorder`, `lbs_slice`) into `build/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views (slow, typical, fast), one corner a session |
| `make report-func-LEVEL` | a stage's timing (`REPORT_STAGE`, default `3_place`) with `scan_en` held low, as sign-off's functional mode times it |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each (partitions first), then the own checks |
| `make check-own` | scan shift, flat timing at SS and FF, the four-state run and the targets that sign-off does not measure |
| `make bench`, `make mutants`, `make coverage` | the slice testbench through `signoff` |
| `make latency` | the latency testbench on the RTL; writes `build/latency/results.rst` |
| `make latency-gates` | the latency testbench on the RTL and on the final netlists, outside CI; writes `tests/latency/results.rst` |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make port-timing` | flat timing at SS and FF with the worst path through every partition port group and long bus (`ROUTED_BUILD`) |
| `make bus-plan` | regenerates `doc/bus_plan.rst` from the routed databases and the port timing (`ROUTED_BUILD`, `ROUTED_RUN`) |
| `make partition-budgets` | regenerates `doc/partition_budgets.rst` from the constraints and the port timing (`ROUTED_RUN`) |
| `make handoff` | the hand-off package of every level in `build/handoff/` with its manifest, from the build and its sign-off runs; it builds nothing (`doc/handoff.rst`) |
| `make handoff-views`, `make handoff-manifest` | copy the partitions' LEF and Liberty views and the package's manifest into `handoff/` for a commit |

The project needs the installed `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, and Rumur (Debian package `rumur`) for `make model`. `build/` holds every result
and is not committed.

## Documents

- `doc/specification.rst`: the plan, with sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, link protocol, configuration cells, registers and the contract between the levels.
- `doc/floorplan.rst`: outlines, macro places, pins, tracks and the power grid.
- `doc/bus_plan.rst`: the long buses as routed, with their stations, layers, feedthroughs and slack.
- `doc/partition_budgets.rst`: the partition port budgets, their derivation and the slack that the routed slice leaves on them.
- `doc/design_review.rst`: the review of the plan and its cases, each with its test or run.
- `doc/verification.rst`: the testbench runs, coverage and mutants.
- `doc/own_checks.rst`: the project's own checks and their last results.
- `doc/handoff.rst`: the hand-off package, its manifest, how to rebuild it and the open items.
- `doc/release_notes.rst`: release 1.0, its contents, verdicts and open items.
- `doc/model_checking.rst` and `doc/reference_model.rst`: the Murphi models and the Python reference model.
- `runs/README.rst`: the table of flow runs and a record of each run that decided something.
