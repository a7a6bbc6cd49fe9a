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

The design is **not signed off**: one pin of the top is over the slew
limit (below). The RTL was frozen at commit a73c9c9; later changes carry
their reason from a report: the top's synthesis keeps every RTL register
(a flow change, 4667a2f), and the dispatcher keeps the tile counter's and
the tiles-in-flight count's next values as nets so that `px_tready` only
selects (bc1c7fb, 2acd9af).

Run J (record `runs/clean_build_j.rst`) is the first `make signoff` of
both levels from an empty build folder, with the top built on the
partition of the same run. It ran in a clean clone beside this checkout,
so that sign-off compared the locked limits, on the flow of commit 8230ca2
(the clone started at 1a34c58; later commits changed only the ECO stage,
documents, proofs and the pending list, and make redid the ECO stage).

- Partition `tile_renderer`: **SIGNOFF PASS**, 28 checks, `--record`, lock
  compared (setup +22.3 ps, hold +7.6 ps, IR 0.24%, DRC 0).
- Top `manuka_rast`: **SIGNOFF OPEN**, where the only item left is
  electrical: one pin, `_50097_/B`, reads 326.6 ps of slew at SS against
  0.32 ns. It is the load of the partition output `u_tile3/px_tdata[24]`,
  105 um away, which no threshold swap reaches. Setup and hold pass in
  every mode at SS and FF (60 of 60 items), as do LVS, IR, clocks, bench,
  equivalence, crossings and routing (table below).
- Own checks on run J's databases with sign-off's parasitics all pass:
  flat timing (setup +17.9 ps, hold +3.4 ps), clock slew on every tree pin
  at both levels (top 54.6 ps at SS), scan shift through every chain,
  MBIST on all 28 SRAMs, the four-state run, the power ratios (8.4% idle,
  31.8% one partition) and the layout targets.

The top's tree is the designed distribution of runs D to J: each test
clock mux fixed at its pin with its own buffer, a BUFx16f trunk to the
partitions' clock pins, balancing against the partitions' internal
latency with its delay ahead of each group's driver, and a slew repair
that sizes and splits clock nets over 40 ps at SS or over 60 um long. The
feed-through is spread over bands at its pins, the M8 and M9 mesh is
denser than stock, placement repairs fanout over 64, global route repairs
slew again after setup repair, and an ECO stage swaps thresholds on the
routed database (374 swaps in run J, no wire changed).

![top run J after routing: signal and clock wires on M2 to M7](runs/manuka_rast_run_j_route.png)

The table names the run behind each figure.

## Targets and results

Figures come from run J (`runs/clean_build_j.rst`): both levels' sign-off
with `--record` in the clean clone (rows in `runs/signoff.csv`), and the
own checks on the same databases with sign-off's parasitics. Earlier runs'
figures follow where they help to compare.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) | run J |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | 96.7% / 95.0%; seven of the last eight survivors have equivalence proofs (`tests/formal`) | run J |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.6% | 99.8% / 99.4% | run J; `signoff --only coverage` in CI |
| no unknown control output after reset | none | -- | none (pass) | run J, `tests/xcheck/run.sh` |
| cells after synthesis | planned 30,000 / 39,000, ceiling 50,000 / 78,000 | 29,867 | 39,268 of its own | run J |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | `make floorplan` |
| utilization | 54% (partition) | 54.8% | 65.5% with the partitions | run J |
| setup / hold slack, sign-off | 0 | +22.3 / +7.6 ps | +21.9 ps (SS, func and mbist) / +1.2 ps (shift, FF); every mode passes at SS, TT and FF (run G: -5.85 ps setup) | run J |
| flat timing across the hierarchy | 0 | -- | setup +17.9 ps at SS (func, mbist), hold +3.4 ps (shift, FF): pass (run G: -26.6 ps setup) | run J, `checks/flat_timing.tcl` |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.5 ps, 11.6 ps (third pass) | 493.1 ps, 90.0 ps, port skew 44.5 ps (pass) | run J |
| clock slew, every tree pin | 60 ps | 32.5 ps (sign-off, third pass) | sign-off 43.0 ps at TT; own check 54.6 ps at SS on all 9,172 tree pins, every mode (pass; run G 65.5 ps) | run J; `checks/clock_slew.py` |
| scan shift through every chain, final netlist | pass | pass (16 chains, 4,106 flops) | pass (84 chains with the partitions', 23,635 flops) | run J, `checks/scan_shift.py` |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass (5,120 enables on each SRAM, `mbist_done` after 5,126 cycles); the bench's BIST run also flags a fault in each of the 28 SRAMs | run J, `checks/mbist_netlist.py` |
| SLVT share | at most 32% | 0.1% | 0.7% (0.3% over both levels) | run J, `checks/targets.py` |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass | run J, `checks/targets.py` |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 1.30% (run A 2.81%) | run J |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass | run J |
| power | -- | 38.75 mW on the workload | 186.87 mW on the workload (macros 173.41 mW, estimates) | run J |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF OPEN**: 28 passed, open electrical (one pin at 326.6 ps of slew at SS, then listed in `signoff/pending`; the list is now empty, so the same miss would read SIGNOFF FAIL) | run J |
| idle and one-partition power ratios | 15% and 40% | -- | 8.4% and 31.8% of 70.34 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass) | run J, `checks/power.py` |
| hand-off views agree with the routed netlist | 1% or 2 ps | -- | pass, 80 arcs at each of SS, TT and FF (run G) | `make check-views` |

## Open items

- Top electrical (run J): one pin over the slew limit at SS, `_50097_/B`
  at 326.6 ps. Its driver is the partition output `u_tile3/px_tdata[24]`
  (206 ps at the pin), 105 um from the dispatcher's AND2, and global
  route's slew repair left the net unbuffered. The fix is a buffer at
  such partition outputs in the top's placement (eaa50fd). Run K builds
  it on run J's partition, and run L, a clean `make signoff` of commit
  3897122, builds both levels with it. `signoff/pending` was emptied for
  run L, so a top that still misses electrical will read SIGNOFF FAIL.
- Release 1.0 (`make release`) waits for that item.
- Run J's `make signoff` ran every own check: all passed except MBIST,
  whose simulation build collided with the power check's under `make -j3`
  (fixed in ce94e25); MBIST passed on the same netlists when run alone.
  Its hand-off views had not been written when this was committed, so the
  views in the integration notes are run G's.
- Run K (not recorded yet) rebuilds the top from run J's placement with
  the partition-output buffers of eaa50fd: 335 buffers, 462 hold buffers
  after the tree (run J 1,798), and -16.3 ps of setup at SS at global
  route on `ftw_ready_reg` into the east feed-through, before the ECO.
- Mutants: the top's survivor 14 has neither a test nor a proof; three of
  the seven proofs rest on contracts read from the RTL and not proved
  (`runs/mutant_survivors.rst`).
- The partition's latency (271 ps of the top's 493 ps) was not reduced.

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
