# Manuka-RAST

Manuka-RAST is the Gaussian-splat rasterizer of a SLAM accelerator, in ASAP7
at 1.066 GHz. It takes camera-space 3D Gaussians on a 256-bit AXI4-Stream,
projects them into a double-buffered splat table, and renders each band of
forty 16x16 tiles in four instances of the hardened partition
`tile_renderer`, which depth-sort each tile's splats and composite them front
to back in two pixel lanes. Pixels leave on a 64-bit AXI4-Stream. The top
`manuka_rast` also carries the feature extractor's 512-bit bus from west to
east and holds the AXI4-Lite configuration registers.

![partition after routing: signal and clock wires on M3 to M6](runs/tile_renderer_final_route.png)

The design is **not signed off**. The RTL was frozen at commit a73c9c9;
two later changes each carry their reason from a report: the top's tile
counter keeps its incremented count as a net (commit bc1c7fb), and the
top's synthesis keeps every RTL register (a flow change, commit 4667a2f).

- The partition `tile_renderer` is **signed off**: its third pass (flow of
  commit 25af9e2, record `runs/partition_third_pass.rst`) gave SIGNOFF PASS
  in a full run of `signoff run signoff/tile_renderer.toml --record` in
  this checkout at commit 03896e2, with the locked limits compared (28
  checks passed; the figures equal the earlier run's row in
  `runs/signoff.csv`).
- The top `manuka_rast` was first routed in run A (record
  `runs/top_first_route.rst`), whose full sign-off failed on timing, clock
  port skew and slew, the root clock mux's slew, IR drop, the RTL
  comparison, the partition level and the record. Runs D and E (record
  `runs/top_clock_trunk.rst`) rebuild it on the signed-off partition with a
  designed clock distribution: the test clock muxes fixed at their pins,
  a BUFx16f trunk that reaches the partitions' clock pins at 174 ps, and
  every register of the top clocked 432 to 500 ps after the root at SS
  (run A: about 1,050 ps), with 4,494 hold buffers after the tree (run C:
  9,278). Run E adds the denser M8 and M9 mesh (1.24% at the grid stage
  against 2.61% for run A's grid) and the synthesis that keeps every RTL
  register. Its global routing ended with no overflow, and it is being
  routed in detail; its figures below are the flow's own until its
  sign-off run.
- The flow's timing ECO stage (`make eco-manuka_rast`) is not in the
  default flow: on run A its detailed routing started again on every net.

The table names the run behind each figure.

## Targets and results

Partition figures come from the partition's third pass (flow of commit
25af9e2, sign-off on 17764ad, `runs/partition_third_pass.rst`, with its row
in `runs/signoff.csv`). Top figures come from run A
(`runs/top_first_route.rst`): the RTL of a73c9c9, the flow of 4096b26 to
routing and 17764ad for the final stage, and sign-off on 17764ad. Own
checks (`checks/`) ran on run A's top with the second pass's partition
unless the row says otherwise. Run A is superseded by run E, whose
sign-off figures replace run A's when its sign-off run ends.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) | full runs |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0% | 93.3% / 90.0% | full runs |
| coverage, lines / branches | 90% / 90% | 99.3% / 99.0% | 99.5% / 99.1% | full runs; `signoff --only coverage` in CI |
| no unknown control output after reset | none | -- | none (run again with the checks: pass) | `tests/xcheck/run.sh` |
| cells after synthesis | planned 30,000 / 39,000, ceiling 50,000 / 78,000 | 29,867 | 39,749 of its own (run E's synthesis); 38,862 in run A, whose synthesis merged equal flops | `make synth` |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | `make floorplan` |
| utilization | 54% (partition) | 54.8% | 66% with the partitions | full runs |
| setup / hold slack, sign-off | 0 | +25.1 / +7.1 ps | func -208.8 / -54.7 ps; shift hold -302.2 ps | full runs |
| flat timing across the hierarchy, func | 0 | -- | setup -242.1 ps (SS), hold -47.9 ps (FF) | `checks/flat_timing.tcl` |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.5 ps, 11.6 ps | 1,047.5 ps, 367.6 ps, port skew 106.4 ps (fails) | full runs |
| clock slew, every tree pin | 60 ps | 32.5 ps (sign-off); 47.1 ps at SS on all 4,763 tree pins (own check, third pass) | sign-off: 62.8 ps at TT on 7 of 6,816 pins (fails); own check on every tree pin: 209.1 ps at SS in `func` (65 of 8,330 pins over, worst at the partitions' own tree root `clkbuf_block_2/A`), 1,190.5 ps in `shift` at the root mux clones (fails) | full runs; `checks/clock_slew.py` |
| scan shift through every chain, final netlist | pass | pass (16 chains, third pass) | pass (20 chains with the partitions' 64) | `checks/scan_shift.py` |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass | `checks/mbist_netlist.py` |
| SLVT share | at most 32% | 0.0% | 0.0% | `checks/targets.py` |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass | `checks/targets.py` |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 2.81% VDD, 2.56% VSS (fails) | full runs; top `--only ir` with the corrected bump points |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0 (271 of 1,352 windows), LVS pass | full runs |
| power | -- | 38.75 mW on the workload | 184.66 mW on the workload (macros 173.39 mW) | full runs |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (26 checks) | FAIL: 22 passed; slack, clocks, electrical, ir, rtl, structure, levels, record fail | full runs |
| idle and one-partition power ratios | 15% and 40% | -- | 7.2% and 29.8% of 68.15 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass) | `checks/power.py` |

## Open items

- Top sign-off of run E: running or to run; until then the top's column
  holds run A's sign-off figures, each marked. Run A's misses and their
  causes are in `runs/top_first_route.rst`; `signoff/pending` lists the
  top's open checks.
- Top setup: in run E, `px_tready` reaches the tile counter's registers
  through ten gates of the counter's carry logic (-29.2 ps after global
  routing). The RTL change of bc1c7fb cuts that path to 8 timing points
  and comes with the next build of the top. The other setup misses that
  the flow reports are paths that only its free scan enable times (scan
  inputs into far chain heads, a lockup latch into `clear_toggle`);
  sign-off holds `scan_en` at 0 in `func`.
- Timing ECO: flow/eco.tcl repairs and routes again, but on run A its
  detailed routing started over on every net; it needs routing that keeps
  the unchanged nets' wires before it can join the flow.
- Mutants: eight survivors (one at the top, seven in the partition) with
  neither a test that catches them nor a recorded proof of equivalence
  (`runs/mutant_survivors.rst`).
- The full `make signoff` from a clean checkout, with the top built on the
  partition of the same run, has not been run; the figures here come from
  stage-by-stage runs in separate build folders.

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
| `make ci` | the test command: model tests, generated cases, unit benches, sign-off's lock, design and bench groups at both levels, mutants, coverage, the early constraint checks at both levels, and the partition through global placement with its floorplan checks. The groups run side by side on `CI_CORES` cores (`.ci/run` gives it the machine's, at most 16), each with its log in `build/ci` |
| `make place` | both levels through placement (`build/<level>/3_place.odb`) |
| `make bench` | the top-level testbench at both levels through `signoff` |
| `make mutants` | sign-off's mutant analysis of the bench |
| `make signoff` | both levels to GDS, the partition's views, the bump check, `signoff run` at both levels and the project's own checks |
| `make -f checks/checks.mk checks` | the project's own checks on the final databases: scan shift, MBIST, four-state run, flat timing, clock slew, power ratios, layout targets |

`build/` is a scratch folder and is never committed.
