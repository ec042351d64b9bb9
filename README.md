# Tonbridge-LBS

Tonbridge-LBS is a four-port load-balanced cell switch slice in ASAP7 at 1.06 GHz (943 ps). It is one of 32 slices of a
25.6 Tb/s switch and joins four 200G port groups to the fabric. Cells of 64 bytes enter on the west edge, are spread over four
intermediate tiles by a fixed rotation, wait in virtual output queues with SEC-DED protection, are collected by a second rotation
and are put back in order per flow by a reorder unit before they leave on the east edge. Nothing is dropped inside the slice.
The top `lbs_slice` holds four tile partitions (`lbs_tile`, five 256x128 SRAMs each) and one reorder partition (`lbs_reorder`,
twelve SRAMs), 32 SRAMs in all, and is closed flat.

![Routed tile: five SRAMs in two rows, lane feedthroughs on M6 over them](doc/images/lbs_tile_route.png)

The design is **not signed off**. This revision completes most of the first full pass: the tile and the reorder unit are
routed, streamed to GDS and run through the whole sign-off in both modes. The top reached a GDS on the larger die only in a
variant with one detailed-routing pass, on which the sign-off's layout and timing checks ran (see "Layout status"). Every miss is in `signoff/pending` with its figure, and every open item is listed under "What is open".

## Targets and results

Figures that rest on the SRAMs' views are estimates, since those views are typical only.

| target | specification | result | from |
|---|---|---|---|
| clock | 943 ps (`func`), 10 ns (`shift`) | both modes timed at SS, TT and FF on both routed partitions | `signoff run`, tile flow 29880d4, reorder flow 9b89450 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | tile **-27.5 ps** (17 endpoints), reorder unit **-114.6 ps** (1,088), top **-629.4 ps** (one-pass route) | sign-off |
| hold at SS and FF | slack >= 0 | tile **-19.8 ps** at FF (51 endpoints); reorder unit **-118.6 ps** at SS on its `rx` inputs; top **-73.3 ps** | sign-off |
| clock skew at the ports | within 47 ps of the mean arrival | tile **80.7 ps**, reorder unit **91.4 ps**, top **62 ps** | sign-off, check `clocks` |
| clock slew | at most 60 ps at TT | tile 51.1 ps; reorder unit **111.7 ps** (5 pins); top 41.9 ps | sign-off, check `clocks` |
| SLVT share | at most 25% per level | tile 13.9% of cells (11.2% of area), reorder unit 4.1%, top 7.2% after its tree | `make check-targets` (`doc/own_checks.rst`) |
| starting utilization | tile 47%, reorder 52% | 47.0% and 55.3% (cells and SRAMs over the core, at the floorplan) | `make check-targets` |
| channels between partitions | at most 12 um | 8.424 um between tiles, 7.99 um for the second crossbar | `doc/floorplan.rst` |
| throughput, uniform traffic | four cells every two cycles (goal 990 permille) | 1000 permille; periodic 1000, random destinations 966 | bench `workload`, `periodic`, `random` |
| ingress port to SRAM write | at most 8 cycles | 6 to 7 | `tests/latency/results.rst` |
| SRAM read to resequencing write | at most 10 cycles | 5 | `tests/latency/results.rst` |
| release to ingress credit | at most 5 cycles | 4 | `tests/latency/results.rst` |
| descriptor bus | exactly 2 cycles | 2 | bench `desc`, latency testbench |
| coverage | 90% of lines and branches | 100% of lines (745) and branches (295), no exclusion | `make coverage` on 7bb4f9d; the coverage check passes in both partitions' sign-off runs |
| testbench mutants | 85% of 30, 70% of 20 in control | slice 93% and 70% (on 6a22f68); tile 93.3% and 70%; reorder unit 90% and 95% | `make mutants`; partition sign-off runs |
| static IR drop | 2.5% top, 0.5% per partition | tile within 0.5% on both rails; reorder unit **1.08%** (VDD); top **4.34%** (VDD, one-pass route) | sign-off, check `ir` |
| DRC, LVS, routing | clean | tile and reorder unit clean; top not clean (one routing pass), DRC and LVS not run on it | sign-off |
| power | (figure only) | tile 45.7 mW, reorder unit 92.5 mW, slice 324 mW with the partitions' own figures, at TT, estimates | sign-off, check `power` |

## Layout status

| level | reached | sign-off |
|---|---|---|
| `lbs_tile` | GDS (flow 29880d4) | full run in both modes: 23 checks pass; `slack`, `clocks` and `electrical` (3 pins at 329 ps) fail |
| `lbs_reorder` | GDS (flow 9b89450) | full run in both modes: 23 checks pass; `slack`, `clocks`, `electrical` (44 pins) and `ir` fail |
| `lbs_slice` | GDS of a variant with one detailed-routing pass (flow e68ab9c, 29,096 markers); the full route would not end within the session | layout and timing checks only: 11 pass (size, placement, structure, grid, parasitics, power, corners, sdc, constrained, exceptions, lock); `slack`, `routing`, `electrical`, `clocks`, `ir` and `macros` fail; function checks, DRC and LVS not run on the top |

![Routed reorder unit: three SRAMs in each of four output bands](doc/images/lbs_reorder_route.png)

![Top after one detailed-routing pass: west region, four tiles, the second crossbar's channel, the reorder unit and the strips](doc/images/lbs_slice_route.png)

`runs/README.rst` has the table of runs and a record of each run that decided something; `runs/partition_layout.rst` covers
the partitions' routing grid, SRAM clocks and sign-off runs, and `runs/top_layout.rst` the top's floorplan and clock trunk.

## Sizes

The reorder window `WINDOW` is 16. Each level's cells at synthesis, from `make cells-LEVEL`:

| level | instances | cells at synthesis | of which flops | estimate | SRAMs | RTL |
|---|---|---|---|---|---|---|
| `lbs_tile` | 4 | 9,339 | 1,671 | 18,000 | 5 x `fakeram_256x128` each | f7b6c09 |
| `lbs_reorder` | 1 | 37,678 | 10,638 | 20,000 | 8 x `fakeram7_64x256`, 4 x `fakeram7_64x28` | f7b6c09 |
| `lbs_slice` (own logic) | 1 | 43,022 | 13,113 | 17,000 | none | 9cc3512 |
| slice | | 118,056 | | 109,000 | 32 | |

The estimates of the specification are corrected by these counts. The tile needs less logic than estimated. The reorder unit's
two-cell egress buffer per output and its flop store, and the top's pools of four cells per port with their registered lane
selects, need more. A window of 12, the smallest that the architects accept, would bring the slice nearer 109,000 (the reorder
unit's generic cells fall by 11%), but with it a two-input hot spot on one output reached only 54 cells in 64 slots in the
`protocol` run of the bench built with that window, so the window stays at 16.

## What is open

- **Top layout.** The die grew to 550 x 275 um (north strip 22 um, west region 66 um), since the east-west nets over the
  tiles did not fit a 12 um north strip, and the second crossbar's channel shrank to 8 um so that the east strip has rows
  (`runs/top_layout.rst`). The top placed at -228 ps at SS, global routing ends with 2,320 overflowing cells, and detailed
  routing left 29,096 markers after its first pass; its second pass ran at about 40 minutes on 6 threads, so the full route
  did not fit the session. The one-pass variant misses setup by 629 ps on the descriptor inputs (long wires that the
  one-pass route and the skipped repair left with up to 2 ns of slew), and `scan_out[15]` by 185 ps (a chain that ended in
  the north strip; the stitching now ends chains in the south strip). Flat timing on it misses setup by 612 ps and hold by
  88 ps at SS; across the partition pins the configuration unit's shared injection word and bit miss by up to 300 ps, so
  they need a register copy per partition (`doc/own_checks.rst`).
- **Top clock trunk.** Built by hand (`flow/lbs_slice/clock_trunk.tcl`, `clock_balance.tcl`) and balanced to the partitions'
  mean insertion behind their pins, so the top's registers sit near 850 ps at SS; the reorder unit's own insertion (626 ps
  behind its pin) sets that figure, and the flow inserted 13,974 hold buffers at the top.
- **Partition misses** (`signoff/pending`, `runs/partition_layout.rst`): the write-lane and `rx` input registers sit late in
  their gated branches (port skew 81 and 91 ps), and their input paths carry hold buffers, which cost setup; the reorder unit's
  hold misses on its `rx` inputs (-118.6 ps); its tree predates the leaf cut that fixed the tile's clock slew, and its M5
  straps are still at 5.4 um (IR 1.08%).
- **Scan.** Each `scan_out` is now held low while `scan_en` is low (the tile's second chains read unknown after reset in the
  four-state run); the partitions' GDS predate that change and the lockup latches of the top's chains.
- **Not run yet:** the top's full sign-off (its function checks, DRC and LVS), a top route to the end, the scan shift of the
  top's final netlist, and the RTL freeze. The top's runs still call for RTL and floorplan changes, so no freeze commit is named. The outlines are tile
  74.52 x 244 um, reorder 143.856 x 244 um and die 550 x 275 um; the reorder unit's starting utilization (55.3%) is over its
  52% target, which a freeze would correct by widening it to about 153 um.
- Mutant survivors that no short test reaches: the 32-bit counters' saturation and upper halves (65,536 events or more), and
  one equivalent mutant in the ingress pool (`doc/verification.rst`).
- The reference model executes a configuration request two cycles after taking it, as the RTL does, but starts its response
  at the same slot boundary as before, 4 or 5 cycles after the request against 7 or 8 in the RTL (`doc/reference_model.rst`);
  nothing compares the two cycle by cycle.

## Using this repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the unit testbenches, the slice testbench and its mutants through `signoff`, the latency
testbench, the flow of `lbs_tile` through global placement with the floorplan and scan check, and `signoff run --early` on every
level. Other targets:

| target | what it does |
|---|---|
| `make synth-LEVEL` ... `make finish-LEVEL` | runs the flow of one level (`lbs_tile`, `lbs_reorder`, `lbs_slice`) into `build/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views (slow, typical, fast), one corner a session |
| `make signoff` | every level from a clean checkout to GDS, `signoff run` on each (partitions first), then the own checks |
| `make check-own` | scan shift, flat timing at SS and FF, the four-state run and the targets that sign-off does not measure |
| `make bench`, `make mutants`, `make coverage` | the slice testbench through `signoff` |
| `make latency` | the latency testbench; writes `tests/latency/results.rst` |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make bus-plan` | regenerates `doc/bus_plan.rst` from the placed databases |

The project needs the installed `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, Python 3 with pytest, and Rumur (Debian package `rumur`) for `make model`. `build/` holds every result
and is not committed.

## Documents

- `doc/specification.rst`: the plan, with sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, link protocol, configuration cells, registers and the contract between the levels.
- `doc/floorplan.rst` and `doc/bus_plan.rst`: outlines, macro places, pins, tracks, the power grid and the partition budgets.
- `doc/design_review.rst`: the review of the plan and its cases, each with its test or run.
- `doc/verification.rst`: the testbench runs, coverage and mutants.
- `doc/own_checks.rst`: the project's own checks and their last results.
- `doc/model_checking.rst` and `doc/reference_model.rst`: the Murphi models and the Python reference model.
- `runs/README.rst`: the table of flow runs and a record of each run that decided something.
