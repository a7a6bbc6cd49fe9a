# Manuka-RAST

Manuka-RAST is the Gaussian-splat rasterizer of a SLAM accelerator, in ASAP7
at 1.066 GHz. It takes camera-space 3D Gaussians on a 256-bit AXI4-Stream,
projects them into a double-buffered splat table, and renders each band of
forty 16x16 tiles in four instances of the hardened partition
`tile_renderer`, which depth-sort each tile's splats and composite them front
to back in two pixel lanes. Pixels leave on a 64-bit AXI4-Stream. The top
`manuka_rast` also carries the feature extractor's 512-bit bus from west to
east and holds the AXI4-Lite configuration registers.

![partition after routing](runs/tile_renderer_final.png)

The design is **not signed off**. The RTL is frozen (commit a73c9c9). The
partition `tile_renderer` is routed to GDS and passes 26 of the 27 checks of
its full sign-off run; it fails on IR drop. The top is placed with its clock
tree built and balanced against the partitions and routes globally without
overflow, but it has no routed database and no sign-off run yet. The table
below names the run behind each figure.

## Targets and results

Partition figures come from the flow and bench of commit 4a9e223 (record
`runs/partition_second_pass.rst`, with a row in `runs/signoff.csv`). Top
figures come from the RTL of a73c9c9 and the flow scripts of the commit
that brings this table; the top's placement is at the SS corner in the
`func` mode with ideal clocks, 5% OCV derates and 28 ps of uncertainty.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) | `signoff --only design,bench` |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0% | 93.3% / 90.0% | partition: full run; top: `signoff --only mutants` |
| coverage, lines / branches | 90% / 90% | 99.3% / 99.0% | 99.5% / 99.1% | `signoff --only coverage` (in CI) |
| no unknown control output after reset | none | -- | none | `tests/xcheck/run.sh` |
| cells after synthesis | plan 25,000 / 18,000, ceiling 50,000 / 36,000 | 29,867 | 38,862 of its own (over the ceiling) | `make synth` |
| outline | 2:1 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | `make floorplan` |
| utilization | 54% (partition) | 54.8% | 65% with the partitions | `make place` |
| setup / hold slack | 0 | +21.4 / +5.5 ps (sign-off) | -94.1 / -65.3 ps after the clock tree (flow) | partition: full run; top: `make cts-manuka_rast` |
| clock slew, every tree pin, every corner | 60 ps | 46.7 ps at SS | not measured | `checks/clock_slew.py` |
| scan shift through every chain, final netlist | pass | pass (16 chains, 4,106 flops) | not run | `checks/scan_shift.py` |
| SLVT share | at most 32% | 0.0% | 0.0% | `make place` |
| scan chain length | at most 400 | 256 to 257 (16 chains) | 340 to 341 (20 chains) | `make place` |
| IR drop | 0.3% partition, 2.1% top | 0.45% (fails) | not run | full run |
| DRC, LVS | clean | DRC 0, LVS pass | not run | full run |
| power | -- | 38.7 mW on the workload | not run | full run |
| sign-off | SIGNOFF PASS | FAIL: 26 of 27 checks, IR open | not run | full run |
| idle and one-partition power ratios | 15% and 40% | not measured on routed netlists | not measured | -- |

## Open items

- Partition IR drop: 0.45% on VDD and 0.41% on VSS against 0.3%. The worst
  drop is at the clock buffers that now drive the pixel buffers' SRAM clock
  pins; they stand in the core's top row, whose rail reaches the M5 straps
  only through its ends. The first pass (0.24%) had no switching cell
  there. The fix is a strap connection for the top row or a keep-out for
  switching cells, in a new partition run.
- Top global routing overflowed in the first run. With the partitions flush with the core's
  south edge, the wires to their south-edge scan and BIST pins had no
  horizontal tracks and 710 global-routing cells overflowed at the foot of
  every channel. The top now has an 8 um routing channel under the
  partitions (the die grew from 497.88 x 248.94 to 514.08 x 257.04 um), and
  its global route ends with 0 overflow (14.5% of the tracks used, M7 0.3%).
  On the global routes the top misses setup by 490 ps and hold by 92 ps
  before repair. Setup repair there stalled at -418 ps on the feed-through
  for 40 minutes (the west stage's registers stand away from the west pins
  and are clocked 180 ps before the mean), so the top's global-route stage
  now skips it; hold repair and detailed routing follow, and no top stage
  after global routing has finished yet.
- Top clock tree: the flow builds the partitions a tree of their own and
  balances every register group against their internal latency (276 ps at
  SS from the partition's view) with delay buffers. The groups end between
  922 and 1,000 ps at SS, one group overshoots the target by 77 ps, and
  after repair the top misses setup by 94 ps (655 endpoints, mostly the
  feed-through's east stage) and hold by 65 ps.
- The top's own logic synthesizes to 38,862 cells against the
  specification's ceiling of 36,000; the specification's RTL freeze section
  states the excess.
- The project's own checks have run on the routed partition alone: the
  clock-slew check (46.7 ps at SS), the scan shift through all 16 chains
  of the final netlist (pass) and the four-state run (pass). MBIST, flat
  timing, the power ratios and every check of the top wait for the routed
  top.
- The partition's final layout picture shows rows full of fillers, not the
  wiring.
- Four top-level mutants survive and look port-equivalent, and seven
  partition-level survivors are argued equivalent at the ports next to the
  bench's checks; two need an SRAM model with faults to show.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/common`, `rtl/tile`, `rtl/top` | SystemVerilog, one module a file: wrappers, partition, top |
| `tb` | self-checking top-level testbench and the SRAM simulation models |
| `model` | Python reference model (package `manuka`), bit exact with the RTL |
| `tests/cases` | inputs and expected results generated by `tests/gen_cases.py` |
| `tests/unit`, `tests/xcheck` | unit benches and the four-state check after reset |
| `constraints` | SDC of each level, by mode (`func`, `shift`, `mbist`) |
| `flow` | Yosys and OpenROAD scripts, one a stage, driven by `flow/flow.mk` |
| `signoff` | sign-off configurations and the specification's locked limits |
| `doc` | specification, interface, arithmetic, design review |
| `runs` | run table and records |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3.11 with numpy and pytest, and the ASAP7 platform under
`$FLOW_HOME`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, generated cases, unit benches, sign-off's lock, design and bench groups at both levels, the early constraint checks, and the partition through global placement with its floorplan checks |
| `make place` | both levels through placement (`build/<level>/3_place.odb`) |
| `make bench` | the top-level testbench at both levels through `signoff` |
| `make mutants` | sign-off's mutant analysis of the bench |
| `make signoff` | both levels to GDS, the partition's views, the bump check, `signoff run` at both levels and the project's own checks |
| `make -f checks/checks.mk checks` | the project's own checks on the final databases: scan shift, MBIST, four-state run, flat timing, clock slew, power ratios, layout targets |

`build/` is a scratch folder and is never committed.
