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
later changes carry their reason from a report: the top's synthesis keeps
every RTL register (a flow change, 4667a2f), and the dispatcher keeps the
tile counter's and the tiles-in-flight count's next values as nets so that
`px_tready` only selects (bc1c7fb, 2acd9af).

- Run J (record `runs/clean_build_j.rst`) is the first `make signoff` of
  both levels from an empty build folder, in a clean clone beside this
  checkout so that the locked limits are compared. Its partition, rebuilt
  from the committed flow, gave **SIGNOFF PASS** (28 checks, `--record`,
  setup +22.3 ps, hold +7.6 ps, row in `runs/signoff.csv`). Its top's
  first sign-off was stopped after its timing checks read a shift-mode
  hold miss of 0.8 ps at FF and one slew pin; the ECO stage got 10 ps
  margins (8230ca2) and the top's sign-off runs again.
- The partition `tile_renderer` was first **signed off** in its third pass (flow of
  commit 25af9e2, record `runs/partition_third_pass.rst`) gave SIGNOFF PASS
  in a full run of `signoff run signoff/tile_renderer.toml --record` in
  this checkout at commit 03896e2, with the locked limits compared (28
  checks passed; the figures equal the earlier run's row in
  `runs/signoff.csv`), and again at commit 788eca2 after the dispatcher's
  RTL changes, which its bench reads: SIGNOFF PASS, 28 checks, the same
  figures.
- The top `manuka_rast` is rebuilt on that partition with a designed clock
  distribution: each test clock mux fixed at its pin with its own buffer,
  a BUFx16f trunk to the partitions' clock pins, balancing against the
  partitions' internal latency, the feed-through spread over bands at its
  pins, a denser M8 and M9 mesh, and synthesis that keeps every RTL
  register (runs D and E, `runs/top_clock_trunk.rst`). Run G (record
  `runs/top_clock_slew.rst`, flow of commits ee2c1bd to fe1a49a, picture
  below) adds a clock slew repair in the tree stage, the top's own scan
  pins on the north edge above their chains, and a timing ECO by threshold
  swaps on the routed database (196 swaps, no wire changed). It routed
  with 0 violations in 68 minutes.
- Run G's full sign-off (`--record`, checkout of fe1a49a): SIGNOFF FAIL,
  26 passed, where the only failure is the clocks check, which passed
  (slew and port skew) and found its pending row obsolete; the row is
  removed since, and the clocks check run again alone on the same
  databases passed 21 of 21 items. Every hold check passes in every mode, and LVS, DRC, IR,
  power, bench, mutants and coverage pass. Open: setup at SS misses by 5.85 ps on one endpoint
  (`fte_ready` into `fte_data[511]_reg`, through a BUFx10 with 108 loads),
  and electrical has 142 pins over the 0.32 ns slew limit at SS (worst
  0.68 ns, a BUFx3 left driving 282 um by the global-route stage's setup
  repair). The fixes (a fanout limit in placement, slew repair with margin
  after setup repair) are committed (f122029) and wait for the next build.
- Own checks on run G: clock slew on every tree pin 65.5 ps at SS on one
  pin (run E: 255.8 ps, 267 pins), scan shift, MBIST, the four-state run
  and the views check pass; flat timing passes hold in every mode and
  misses setup by 26.6 ps at SS on the `fte_ready` paths.

![top run G after routing: signal and clock wires on M2 to M7](runs/manuka_rast_run_g_route.png)

The table names the run behind each figure.

## Targets and results

Partition figures come from the partition's third pass (flow of commit
25af9e2, `runs/partition_third_pass.rst`, sign-off in this checkout at
03896e2, row in `runs/signoff.csv`). Top figures come from run G
(`runs/top_clock_slew.rst`, row in `runs/signoff.csv`), its sign-off on
the checkout of fe1a49a and its own checks on the same databases; earlier
runs' figures follow where they help to compare.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items), run G | full runs |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0% | 96.7% / 95.0% (run G; six of the last eight survivors have equivalence proofs, `tests/formal`) | full runs |
| coverage, lines / branches | 90% / 90% | 99.3% / 99.0% | 99.8% / 99.4% (run G) | full runs; `signoff --only coverage` in CI |
| no unknown control output after reset | none | -- | none (pass, run G) | `tests/xcheck/run.sh` |
| cells after synthesis | planned 30,000 / 39,000, ceiling 50,000 / 78,000 | 29,867 | 39,268 of its own (run G); 38,862 in run A, whose synthesis merged equal flops | `make synth` |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | `make floorplan` |
| utilization | 54% (partition) | 54.8% | 65.5% with the partitions (run G) | full runs |
| setup / hold slack, sign-off | 0 | +25.1 / +7.1 ps | func and mbist setup -5.85 ps at SS on one endpoint (fails); hold +1.2 ps worst (shift, FF), every mode passes (run G; run E -25.8 / -5.2, shift -7.9) | full runs |
| flat timing across the hierarchy | 0 | -- | func and mbist setup -26.6 ps at SS on the `fte_ready` paths (fails); hold +2.3 ps at FF and shift pass (run G; run E -35.7 / -5.2) | `checks/flat_timing.tcl` |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.5 ps, 11.6 ps | 490.1 ps, 106.4 ps, port skew 45.0 ps (pass; run E 440.2 ps and 50.4 ps at FF, run A 1,047.5 ps) | full runs |
| clock slew, every tree pin | 60 ps | 32.5 ps (sign-off); 47.1 ps at SS on all 4,763 tree pins (own check, third pass) | sign-off: 50.8 ps at TT (pass; run E 232.0 ps); own check: 65.5 ps at SS on one of the tree pins, the same in every mode (fails; run E 255.8 ps on 267 pins) | full runs; `checks/clock_slew.py` |
| scan shift through every chain, final netlist | pass | pass (16 chains) | pass (20 chains with the partitions' 64, run G) | `checks/scan_shift.py` |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass (run G: 5,120 enables on each SRAM); the bench's BIST run also flags a fault in each of the 28 SRAMs | `checks/mbist_netlist.py` |
| SLVT share | at most 32% | 0.0% | 0.0% | `checks/targets.py` |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass (run G) | `checks/targets.py` |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 1.30% (run G; run A 2.81%) | full runs |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass (run G) | full runs |
| power | -- | 38.75 mW on the workload | 186.89 mW on the workload (macros 173.42 mW, estimates), run G | full runs |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF FAIL** in run G's `--record` run only because the clocks check passed under a pending row that it had made obsolete (row removed since); 26 passed, open slack and electrical, each with its row in `signoff/pending` | full runs |
| idle and one-partition power ratios | 15% and 40% | -- | 8.4% and 31.8% of 70.35 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass, run G) | `checks/power.py` |
| hand-off views agree with the routed netlist | 1% or 2 ps | -- | pass, 80 arcs at each of SS, TT and FF (run G) | `make check-views` |

## Open items

- Top sign-off (run G): setup at SS misses by 5.85 ps on `fte_ready` into
  `fte_data[511]_reg` through a BUFx10 with 108 loads, and 142 pins are
  over the 0.32 ns slew limit at SS (worst 0.68 ns, a BUFx3 that setup
  repair at global route left driving 282 um). A fanout limit in
  placement and slew repair with margin after setup repair are committed
  (f122029) and not yet shown by a build. The same limit in the
  global-route stage (run H) had not finished its first pass after
  45 minutes and was stopped.
- Own clock slew check: one tree pin at 65.5 ps at SS
  (`clkbuf_leaf_78_core_clock/A`); flat timing misses setup by 26.6 ps at
  SS on the `fte_ready` paths.
- Mutants: two survivors have neither a test nor a proof (the top's 14 and
  the partition's 103); two of the six proofs rest on the sorter's
  contract, read from the RTL and not proved (`runs/mutant_survivors.rst`).
- The full `make signoff` from a clean checkout, with the top built on the
  partition of the same run, has not been run; the figures here come from
  stage-by-stage runs in separate build folders.
- The partition's latency (271 ps of the top's 490 ps) was not reduced.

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
| `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` | both levels to GDS, the partition's views, the bump check, `signoff run` at each level as soon as its layout stands (the partition's while the top is built), the project's own checks and the hand-off views with their check; each level's exit status stays in `build/signoff/<level>.status` |
| `make release` | `signoff run --release` at both levels on the build that `make signoff` left, after its recorded figures are committed |
| `make -f checks/checks.mk checks` | the project's own checks on the final databases: scan shift, MBIST, four-state run, flat timing, clock slew, power ratios, layout targets |

`build/` is a scratch folder and is never committed.
