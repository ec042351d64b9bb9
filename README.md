# Tonbridge-LBS

Tonbridge-LBS is a four-port load-balanced cell switch slice in ASAP7 at 1.06 GHz (943 ps). It is one of 32 slices of a
25.6 Tb/s switch and joins four 200G port groups to the fabric. Cells of 64 bytes enter on the west edge, are spread over four
intermediate tiles by a fixed rotation, wait in virtual output queues with SEC-DED protection, are collected by a second rotation
and are put back in order per flow by a reorder unit before they leave on the east edge. Nothing is dropped inside the slice.
The top `lbs_slice` holds four tile partitions (`lbs_tile`, five 256x128 SRAMs each) and one reorder partition (`lbs_reorder`,
twelve SRAMs), 32 SRAMs in all, and is closed flat.

![Routed tile at the freeze's outline (flow 31b88cb): five SRAMs in two rows, lane feedthroughs on M6 over them](doc/images/lbs_tile_route.png)

The design is **not signed off**. The RTL is frozen at 3dc9085 (see "RTL freeze"). Every level was rebuilt from that
RTL on the partitions' current views, streamed to GDS and run through the whole sign-off in both modes: the partitions in
one run each, the top in four runs that this machine's 47 GB allows (see "Layout status"). Every miss is in
`signoff/pending` with its figure, and every open item is listed under "What is open".

## Targets and results

Figures that rest on the SRAMs' views are estimates, since those views are typical only.

| target | specification | result | from |
|---|---|---|---|
| clock | 943 ps (`func`), 10 ns (`shift`) | both modes timed at SS, TT and FF on every level | `signoff run`, tile flow 58c6bb2, reorder flow 620dfe9, top d764d21 |
| setup at SS, 5% OCV, 28 ps uncertainty | slack >= 0 | tile **-46.0 ps** (43 endpoints), reorder unit **-56.6 ps** (738), top **-935.1 ps** (1,761 endpoints: the configuration unit's reset copy over wires that detour round the partitions) | sign-off |
| setup at placement, functional mode | within about 5% of the period (-47 ps) | tile +3.5 ps, reorder unit +0.7 ps, top -18.1 ps | `make report-func-LEVEL` on tile 58c6bb2, reorder 620dfe9, top 82a6b2f |
| hold at SS and FF | slack >= 0 | tile **-43.6 ps** at FF (61 endpoints); reorder unit **-144.8 ps** at SS (scan hops); top **-92.4 ps** at SS (`desc_in` into stage 1) | sign-off |
| clock skew at the ports | within 47 ps of the mean arrival | tile **125.0 ps**, reorder unit **107.2 ps**, top **74.9 ps** (the egress merge, 809 of 10,120 port registers over) | sign-off, check `clocks` |
| clock slew | at most 60 ps at TT | tile 33.3 ps; reorder unit **114.2 ps** (1 pin); top 55.3 ps | sign-off, check `clocks` |
| SLVT share | at most 25% per level | tile 13.1% of cells (10.8% of area), reorder unit 3.9% (3.7%), top 6.2% (5.2%), on the final databases of this session's build | `make check-targets` (`doc/own_checks.rst`) |
| starting utilization | tile 47%, reorder 52% | outlines sized for 47% and 52% from the freeze's synthesis (72.954 and 146.016 um wide); 48.0% and 54.5% at the floorplan, with the scan flops swapped in | `doc/floorplan.rst`, `make check-targets` |
| channels between partitions | at most 12 um | 8.262 um between tiles, 7.83 um for the second crossbar | `doc/floorplan.rst` |
| throughput, uniform traffic | four cells every two cycles (goal 990 permille) | 1000 permille; periodic 1000, random destinations 966 | bench `workload`, `periodic`, `random` |
| ingress port to SRAM write | at most 8 cycles | 6 to 7 | `tests/latency/results.rst` |
| SRAM read to resequencing write | at most 10 cycles | 5 | `tests/latency/results.rst` |
| release to ingress credit | at most 5 cycles | 4 | `tests/latency/results.rst` |
| descriptor bus | exactly 2 cycles | 2 | bench `desc`, latency testbench |
| coverage | 90% of lines and branches | 100% of lines (768) and branches (295), no exclusion | `make coverage` on 3dc9085 (in CI from the freeze on) |
| testbench mutants | 85% of 30, 70% of 20 in control | slice 93% and 70% (on 3dc9085); tile 93.3% and 70%; reorder unit 90% and 95% | `make mutants`; partition sign-off runs |
| static IR drop | 2.5% top, 0.5% per partition | tile 0.39%; reorder unit **1.08%** (VDD); top **4.14%** (VDD, at descriptor stage 1 by the north edge; VSS 3.52% over the reorder unit) | sign-off, check `ir` |
| flat timing across the hierarchy | slack >= 0 | SS: setup **-935.1 ps**, hold **-135.9 ps**; FF: setup **-640.9 ps**, hold **-121.9 ps** (each level's final netlist and SPEF) | `make check-flat-timing` on tile 58c6bb2, reorder unit 620dfe9, top d764d21 |
| scan shift | every chain flushes | tile 2 chains, reorder unit 4, top 16 chains through 30,476 flops: all pass | `make check-scan` |
| DRC, LVS, routing | clean | tile and reorder unit clean; top: routing 426 markers (69 shorts), DRC 25 markers in 5 rules on 308 of 1,540 windows, LVS 14 shorts (opens and ports pass) | sign-off |
| power | (figure only) | tile 46.0 mW, reorder unit 93.7 mW, slice 322.4 mW, at TT, estimates | sign-off, check `power` |

## Layout status

| level | reached | sign-off |
|---|---|---|
| `lbs_tile` | GDS at 72.954 x 244 um (flow 58c6bb2) | full run in both modes: 25 checks pass, DRC, LVS and IR (0.39%) among them; `slack`, `clocks` (port registers 125 ps from the mean) and `electrical` (3 pins at up to 367 ps) open |
| `lbs_reorder` | GDS at 146.016 x 244 um (flow 620dfe9) | full run in both modes: 24 checks pass, DRC and LVS among them; `slack`, `clocks`, `electrical` (16 pins) and `ir` (1.08%) open |
| `lbs_slice` | GDS after four detailed-routing passes (flow d764d21, 426 router markers), on the partitions' current views | the whole sign-off in both modes, in four runs: the layout and timing checks (14 pass, `macros` among them; `slack`, `routing`, `clocks` and `electrical` open), the function checks (bench, coverage, gatesim, rtl, power and goals pass; `ir` open), `drc` alone (25 markers in 5 rules) and `lvs` alone (14 shorts; opens and ports pass). `levels` failed in the first of these runs, since the reorder unit's run then failed its `record` check on figures that had moved; once they were recorded its full run was repeated (OPEN), and `levels` alone is OPEN on the partitions' own rows. A first attempt with the layout and function checks in one run was stopped by the machine's memory while `lvs` ran beside it. The slice's mutants ran in the CI dry run of this RTL (a33e4d0), not in these runs |

![Routed reorder unit at the freeze's outline (flow 620dfe9): three SRAMs in each of four output bands](doc/images/lbs_reorder_route.png)

![Top after four detailed-routing passes (flow d764d21): west region, four tiles, the second crossbar's channel, the reorder unit and the strips; the descriptor bus runs in the channels beside the tiles](doc/images/lbs_slice_route.png)

`runs/README.rst` has the table of runs and a record of each run that decided something; `runs/partition_layout.rst` covers
the partitions' routing grid, SRAM clocks and sign-off runs, and `runs/top_layout.rst` the top's floorplan, descriptor
stages and clock trunk.

## RTL freeze

The RTL is frozen at **3dc9085**: the runs of this revision call for no further RTL change that their misses would justify
(the open items below are layout, clock tree and constraint work). The freeze's last change gave each partition its own
copy of the configuration unit's injection word, bit and double, after flat timing of the previous layout missed setup by
up to 300 ps from one shared register. Later RTL changes need a reason from a report, a review or a failing test.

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

- **Top routing.** The descriptor bus runs from stage 1 in the north strip to stage 2 in the south strip. Each bit now has
  its own x, and each stage 2 flop stands under its driver (`flow/lbs_slice/desc_stages.tcl`). In this session's run,
  which also had the partitions' current views, global routing's overflow fell from 5,183 to 1,887 cells and the detailed
  router's markers after four passes from 5,524 to 426; the bus jogs that made most of the old overflow are gone. The
  bus still runs in the 8 um channels beside the tiles, not over tile 2: the global router keeps M7 closed over the
  partitions because they are BLOCK masters (1,051,947 M7 resources, against 3,663,603 with them typed CORE), although
  their LEFs obstruct M1 to M6 only. Typing them CORE for global routing opened M7 but broke the access to the lane pins on
  the partitions' edges (13,703 overflowing cells), so the flow keeps BLOCK masters; the cause inside the router is not
  found (`runs/top_desc_bus.rst`). The detours make the longest top wires, and the top's worst setup paths run through
  them.
- **Scan paths in functional mode.** Sign-off's functional mode times the paths into the scan flops' SI pins with
  `scan_en` held low. In the layout of flow d764d21 the top's chains crossed clock regions through lockup latches that
  launch on the falling edge and drive long wires (-146 ps at placement). From e498311 a latch stands only on a hop within
  50 um: on the current placement none does, and six region changes run without one, with their hold left to the
  repair after the tree. The partitions' scan ports stand below their own scan pins (`runs/top_place_scan_select.rst`).
- **Partition clocks.** The tile's write-lane registers sit late in their gated branch (125 ps from the mean), and their
  input paths carry hold buffers that cost setup; the reorder unit's egress inputs miss setup by 57 ps and its scan hops
  between output bands miss hold by 145 ps. Its IR drop (1.08%) sits at output 2's 64x28 SRAM and did not move when its
  M5 straps went from 5.4 to 4.32 um.
- **ECO.** `flow/scripts/eco.tcl` repairs hold on the routed database, but its detailed route after the incremental
  global route broke the tile's copy (798,747 markers), so it is off (`ECO_ROUNDS = 0`) and no level has had it.
- **Placement target of the trial netlist: met.** In sign-off's functional mode at placement (`make report-func-LEVEL`,
  SS, ideal clocks) the tile reads +3.5 ps (flow 58c6bb2), the reorder unit +0.7 ps (flow 620dfe9) and the top -18.1 ps
  (TNS -38.2 ps, flow 82a6b2f), against the target of about -47 ps. The top came from -148.2 ps on flow d764d21 through
  the scan changes above, a credit station fixed at the west end of the south strip, and buffer trees for the second
  crossbar's slot register rebuilt from its placed loads (`runs/top_place_scan_select.rst`). The routed figures of this README
  are from flow d764d21 unless a later run is named.
- **Top on the current flow.** The placement changes above (from e498311) were taken through routing once, on 01cb4a3:
  1,820 overflowing cells let through global routing and 503 router markers after four passes. Its sign-off stopped at
  the netlist, where a select-tree buffer and its net shared a name (fixed in 82a6b2f), so the top's sign-off figures in
  this README are still those of flow d764d21, and the top has to be rebuilt and signed off on the current flow
  (`runs/top_place_scan_select.rst`).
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
level. Other targets:

| target | what it does |
|---|---|
| `make synth-LEVEL` ... `make finish-LEVEL` | runs the flow of one level (`lbs_tile`, `lbs_reorder`, `lbs_slice`) into `build/LEVEL/` |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views (slow, typical, fast), one corner a session |
| `make report-func-LEVEL` | a stage's timing (`REPORT_STAGE`, default `3_place`) with `scan_en` held low, as sign-off's functional mode times it |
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
