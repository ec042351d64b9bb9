# Tonbridge-LBS

Tonbridge-LBS is a four-port load-balanced cell switch slice in ASAP7 at 1.06 GHz (943 ps). It is one of 32 slices of a
25.6 Tb/s switch and joins four 200G port groups to the fabric. Cells of 64 bytes enter on the west edge, are spread over four
intermediate tiles by a fixed rotation, wait in virtual output queues with SEC-DED protection, are collected by a second rotation
and are put back in order per flow by a reorder unit before they leave on the east edge. Nothing is dropped inside the slice.
The top `lbs_slice` holds four tile partitions (`lbs_tile`, five 256x128 SRAMs each) and one reorder partition (`lbs_reorder`,
twelve SRAMs), 32 SRAMs in all, and is closed flat.

![Routed tile: five SRAMs in two rows, lane feedthroughs on M6 over them](doc/images/lbs_tile_route.png)

The design is **not signed off**. This revision is the first full pass, not yet complete: the tile is routed, streamed to GDS
and run through the whole sign-off in both modes, the reorder unit is in detailed routing and the top has its first clock tree
(see "Layout status"). Every miss is in `signoff/pending`
with its figure, and every open item is listed under "What is open".

## Targets and results

Figures that rest on the SRAMs' views are estimates, since those views are typical only.

| target | specification | result | from |
|---|---|---|---|
| clock | 943 ps (`func`), 10 ns (`shift`) | both modes timed at SS, TT and FF on the routed tile | `signoff run signoff/lbs_tile.toml`, flow 1c01341 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | routed tile **-103.2 ps** (94 endpoints); top placed -312 ps before legalisation | tile sign-off; `runs/README.rst` |
| hold at SS and FF | slack >= 0 | routed tile **-6.2 ps** at FF (5 endpoints) | tile sign-off |
| clock skew at the ports | within 47 ps of the mean arrival | tile **127 ps** | tile sign-off, check `clocks` |
| SLVT share | at most 25% per level | tile 11.9% (routed), reorder unit 4.6% (tree); top not measured in this pass | `make check-targets` (`doc/own_checks.rst`) |
| starting utilization | tile 47%, reorder 52% | 47.0% and 55.3% (cells and SRAMs over the core, at the floorplan) | `make check-targets` |
| channels between partitions | at most 12 um | 8.424 um between tiles, 11.88 um for the second crossbar | `doc/floorplan.rst` |
| throughput, uniform traffic | four cells every two cycles (goal 990 permille) | 1000 permille; periodic 1000, random destinations 966 | bench `workload`, `periodic`, `random` |
| ingress port to SRAM write | at most 8 cycles | 6 to 7 | `tests/latency/results.rst` |
| SRAM read to resequencing write | at most 10 cycles | 5 | `tests/latency/results.rst` |
| release to ingress credit | at most 5 cycles | 4 | `tests/latency/results.rst` |
| descriptor bus | exactly 2 cycles | 2 | bench `desc`, latency testbench |
| coverage | 90% of lines and branches | 100% of lines (745) and branches (295), no exclusion | `make coverage` on 7bb4f9d |
| testbench mutants | 85% of 30, 70% of 20 in control | slice 90% and 75% (on 0866710); tile 93.3% and 70% | `make mutants`; tile sign-off |
| static IR drop | 2.5% top, 0.5% per partition | tile **15.6%** (VDD) | tile sign-off, check `ir` |
| DRC, LVS, routing | clean | tile clean | tile sign-off |

## Layout status

| level | reached | sign-off |
|---|---|---|
| `lbs_tile` | GDS | full run in both modes: 23 checks pass, `slack`, `clocks`, `electrical` and `ir` fail |
| `lbs_reorder` | clock tree (setup -39.2 ps, hold -112.3 ps on scan inputs, flow figures); detailed routing still running at the end of this pass | not run |
| `lbs_slice` | clock tree with 1.4 ns of insertion (setup -846 ps, flow figures), stopped in global routing (`runs/top_clock_tree.rst`) | `size` passes (42,854 cells); full run not yet possible |

`runs/README.rst` has the table of runs and a record of each run that decided something; `runs/partition_layout.rst` covers
the routing grid, the SRAM clocks and the tile's sign-off.

## Sizes

The reorder window `WINDOW` is 16. Each level's cells at synthesis, from `make cells-LEVEL`:

| level | instances | cells at synthesis | of which flops | estimate | SRAMs | RTL |
|---|---|---|---|---|---|---|
| `lbs_tile` | 4 | 9,339 | 1,671 | 18,000 | 5 x `fakeram_256x128` each | f7b6c09 |
| `lbs_reorder` | 1 | 37,678 | 10,638 | 20,000 | 8 x `fakeram7_64x256`, 4 x `fakeram7_64x28` | f7b6c09 |
| `lbs_slice` (own logic) | 1 | 42,854 | 13,051 | 17,000 | none | 11a2901 |
| slice | | 117,888 | | 109,000 | 32 | |

The estimates of the specification are corrected by these counts. The tile needs less logic than estimated. The reorder unit's
two-cell egress buffer per output and its flop store, and the top's pools of four cells per port with their registered lane
selects, need more. A window of 12, the smallest that the architects accept, would bring the slice nearer 109,000 (the reorder
unit's generic cells fall by 11%), but with it a two-input hot spot on one output reached only 54 cells in 64 slots in the
`protocol` run of the bench built with that window, so the window stays at 16.

## What is open

- **Top timing.** The top placed at -312 ps at SS before legalisation on flow 72d189b, with ideal clocks. The worst paths
  run from the configuration unit in the west region to the reorder unit's injection pins and from the egress ready pins to
  the egress station, across the die in one cycle; they need a pipeline station in the strips (RTL) or a placement of the
  configuration unit nearer its loads. Repair puts buffers over the partitions, which the flow now moves into the strips
  (`flow/lbs_slice/off_partitions.tcl`).
- **Tile sign-off misses** (`signoff/pending`, `runs/partition_layout.rst`): setup -103.2 ps on the configuration inputs
  behind hold buffers, output setup -20.6 ps on the feedthrough lanes, hold -6.2 ps at FF; port registers up to 127 ps from
  the mean clock arrival and 214 ps clock slew at TT; 10 pins over the slew limit; IR drop 15.6%, because the core's M5
  straps stopped short of the rows beside the SRAM halo (the grid now reaches them, commit 5d79b4f, not yet signed off).
- **Top routing.** A layout trial of the placed top without timing repair did not clear its global-route overflow: over a
  partition the top has only M7, which runs north-south, so east-west nets such as `eg0_data` must keep to the strips, and
  the egress merge and the configuration unit must be placed so that their nets need not cross a partition.
- **Clock trees.** The gated branches are balanced coarsely, and an SRAM hung on an upper tree net loads it with its wire.
  Each SRAM needs a clock buffer of its own beside it.
- **Scan.** Each chain of a tile ends on a data register without reset, so `scan_out` is unknown after reset in the
  four-state run on the final netlist; the stitching should end each chain on a reset register.
- **Not run yet:** flat timing on the routed levels (it needs the top's final netlist), the top's full sign-off, and the
  RTL freeze. The runs above still call for RTL changes at the top, so no freeze commit is named and the outlines stay
  those of the first synthesis (tile 74.52 x 244 um, reorder 143.856 x 244 um, die 530 x 265 um).
- Mutant survivors that no short test reaches: the 32-bit counters' saturation and upper halves, the reorder arbiter's
  reset value and the west station's clock-gate test enable (`doc/verification.rst`).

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
