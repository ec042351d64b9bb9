# Tonbridge-LBS

Tonbridge-LBS is a four-port load-balanced cell switch slice in ASAP7 at 1.06 GHz (943 ps). It is one of 32 slices of a
25.6 Tb/s switch and joins four 200G port groups to the fabric. Cells of 64 bytes enter on the west edge, are spread over four
intermediate tiles by a fixed rotation, wait in virtual output queues with SEC-DED protection, are collected by a second rotation
and are put back in order per flow by a reorder unit before they leave on the east edge. Nothing is dropped inside the slice.
The top `lbs_slice` holds four tile partitions (`lbs_tile`, five 256x128 SRAMs each) and one reorder partition (`lbs_reorder`,
twelve SRAMs), 32 SRAMs in all, and is closed flat.

![Placed slice: four tiles, the reorder unit east of them, the top's logic in the west region, strips and channels](doc/images/lbs_slice_place.png)

The design is **not signed off**. This revision is the trial netlist: full-size RTL and testbench, constraints by mode, and every
level through global placement on a floorplan designed from the data flow. Routing, GDS and the full sign-off runs are the next
work, and every open item is listed under "What is open".

## Targets and results

Figures at placement are estimates: clocks are ideal at every level, no level is routed, and the SRAM views are typical only.

| target | specification | result | from |
|---|---|---|---|
| clock | 943 ps (`func`), 10 ns (`shift`) | both modes constrained at every level; `signoff run --early` passes on every level | CI, `make early` |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | placed WNS: tile +2.5 ps, reorder +4.1 ps, top **-155.8 ps** (TNS -112 ns) | `runs/README.rst`, flow 9e27c1f and 51296f1 on RTL f7b6c09 |
| hold at SS and FF | slack >= 0 | not judged yet: no clock tree | |
| SLVT share | at most 25% per level | tile 12.3%, reorder 4.1%, top 5.4% of placed cells | `make report-LEVEL` |
| starting utilization | tile 47%, reorder 52% | outlines set at 47% and 52% from the first synthesis; placed 48.6% and 56.5% | `doc/floorplan.rst` |
| channels between partitions | at most 12 um | 8 um between tiles, 11.988 um for the second crossbar | `make check-floorplan` |
| throughput, uniform traffic | four cells every two cycles (goal 990 permille) | 1000 permille; periodic 1000, random destinations 966 | bench `workload`, `periodic`, `random` |
| ingress port to SRAM write | at most 8 cycles | 6 to 7 | `tests/latency/results.rst` |
| SRAM read to resequencing write | at most 10 cycles | 5 | `tests/latency/results.rst` |
| release to ingress credit | at most 5 cycles | 4 | `tests/latency/results.rst` |
| descriptor bus | exactly 2 cycles | 2 | bench `desc`, latency testbench |
| testbench mutants | 85% of 30, 70% of 20 in control | 93.3% (28 of 30), 85% (17 of 20) | `make mutants` on 108d618 |
| static IR drop | at most 3% per rail (2.5% top, 0.5% per partition) | not run | |
| DRC, LVS, routing, GDS | clean | not run | |

## Sizes

The reorder window `WINDOW` is 16. Each level's cells at synthesis, from `make cells-LEVEL` on RTL f7b6c09:

| level | instances | cells at synthesis | of which flops | estimate | SRAMs |
|---|---|---|---|---|---|
| `lbs_tile` | 4 | 9,339 | 1,671 | 18,000 | 5 x `fakeram_256x128` each |
| `lbs_reorder` | 1 | 37,678 | 10,638 | 20,000 | 8 x `fakeram7_64x256`, 4 x `fakeram7_64x28` |
| `lbs_slice` (own logic) | 1 | 55,622 | 12,820 | 17,000 | none |
| slice | | 130,656 | | 109,000 | 32 |

The estimates of the specification are corrected by these counts. The tile needs less logic than estimated. The reorder unit's
two-cell egress buffer per output and its flop store, and the top's pools of four cells per port with the hold logic of their
first-beat banks, need more. A window of 12, the smallest that the architects accept, would bring the slice nearer 109,000
(the reorder unit's generic cells fall by 11%), but with it a two-input hot spot on one output reached only 54 cells in 64
slots in the `protocol` run of the bench built with that window, so the window stays at 16.

## What is open

- The top misses setup at placement by 155.8 ps. The worst paths run from each port's phase and slot registers through the
  pool-entry select to the west station (`runs/top_place_legalisation.rst`). Descriptor stage 1, the credit station and the
  configuration registers are not yet held where the floorplan puts them.
- The top's synthesized netlist is over the size bar of its limits (51,905 cells without buffers, against 1.5 x 34,000).
- Clock trees, routing, GDS, the top's M8 and M9 mesh with its bump feeds, IR drop, the full `signoff run` of every level, flat
  timing, scan shift simulation, the four-state Icarus run of the slice, gate simulation and coverage are the next work.
- Mutant survivors that no short test reaches: counter saturation at 0xFFFF_FFFF, the ingress passed-over counter's reset and
  one of its increments; the check passes with them. Misses are listed in `signoff/pending`.

## Using this repository

The test command, which CI runs through `.ci/run`, is

    make test

It runs the reference model's tests, the unit testbenches, the slice testbench and its mutants through `signoff`, the latency
testbench, the flow of `lbs_tile` through global placement with the floorplan and scan check, and `signoff run --early` on every
level. Other targets:

| target | what it does |
|---|---|
| `make synth-LEVEL`, `make place-LEVEL` | runs the flow of one level (`lbs_tile`, `lbs_reorder`, `lbs_slice`) into `build/LEVEL/` |
| `make place` | every level through global placement, partitions first |
| `make bench`, `make mutants`, `make coverage` | the slice testbench through `signoff` |
| `make latency` | the latency testbench; writes `tests/latency/results.rst` |
| `make model` | the Murphi models (outside CI) |
| `make check-floorplan` | floorplan and scan targets of the placed levels |
| `make bus-plan` | regenerates `doc/bus_plan.rst` from the placed databases |

The project needs the installed `signoff` command, which is its sign-off: only its SIGNOFF PASS counts as signed off. It also
needs OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, Yosys with `read_slang`, OpenROAD, Verilator 5, Python 3
with pytest, and Rumur (Debian package `rumur`) for `make model`. `build/` holds every result and is not committed.

## Documents

- `doc/specification.rst`: the plan, with sizes, budgets, floorplan and clocking.
- `doc/interface.rst`: ports, link protocol, configuration cells, registers and the contract between the levels.
- `doc/floorplan.rst` and `doc/bus_plan.rst`: outlines, macro places, pins, tracks, the power grid and the partition budgets.
- `doc/design_review.rst`: the review of the plan and its cases, each with its test or run.
- `doc/model_checking.rst` and `doc/reference_model.rst`: the Murphi models and the Python reference model.
- `runs/README.rst`: the table of flow runs and a record of each run that decided something.
