# Manuka-RAST

Manuka-RAST is the Gaussian-splat rasterizer of a SLAM accelerator, in ASAP7
at 1.066 GHz. It takes camera-space 3D Gaussians on a 256-bit AXI4-Stream,
projects them into a double-buffered splat table, and renders each band of
forty 16x16 tiles in four instances of the hardened partition
`tile_renderer`, which depth-sort each tile's splats and composite them front
to back in two pixel lanes. Pixels leave on a 64-bit AXI4-Stream. The top
`manuka_rast` also carries the feature extractor's 512-bit bus from west to
east and holds the AXI4-Lite configuration registers.

![top run L after routing: signal and clock wires on M2 to M7](runs/manuka_rast_run_l_route.png)

The design is **not signed off**, and release 1.0 has not been made. The
partition passes sign-off and its release bars; the top missed two items
in the last clean build by small margins, both fixed in the flow since and
being rebuilt. The RTL was frozen at commit a73c9c9; later changes carry
their reason from a report: the top's synthesis keeps every RTL register
(a flow change, 4667a2f), and the dispatcher keeps the tile counter's and
the tiles-in-flight count's next values as nets so that `px_tready` only
selects (bc1c7fb, 2acd9af).

Run L (record `runs/clean_build_l.rst`) is `make signoff` of commit
3897122 from an empty build folder, in a clean clone next to the locked
limits, with the top built on the partition of the same run. It ran
without a stop.

- Partition `tile_renderer`: **SIGNOFF PASS**, 28 checks, `--record`, lock
  compared (setup +25.1 ps, hold +7.1 ps, IR 0.24%, DRC 0), and the
  release bars (`--release`) pass on the same build, 29 checks with the
  recorded figures compared.
- Top `manuka_rast`: **SIGNOFF FAIL**, 27 of 29 checks passed. Electrical
  failed on 48 pins of one net (0.371 ns of slew at FF against 0.32),
  the OR2 loads of a BUFx24 that drove 133 of them after setup repair had
  removed two fanout buffers. Clocks failed on port skew, 46.995 ps at SS
  against 46.9, on the tile counter's registers behind a delay buffer
  they no longer needed. Setup (+8.8 ps), hold (+6.7 ps), LVS, DRC, IR,
  bench, equivalence, mutants and the rest pass.
- The fixes: setup repair keeps its buffers where a level limits fanout
  (055f79c; in run M the net keeps 7 loads after the tree), and the tile
  counter is clocked with its group (414719f). Clean build N of commit
  414719f was started with both. Its partition came out identical to run
  L's and passed sign-off (28 checks, `--record`). Its top was routed,
  and the ECO stage took setup from -62.7 to +13.9 ps with 1,239 swaps and
  left no pin over the slew limit in the flow's read; its sign-off had
  just started when this session stopped, so N's top is not signed off.

Run K (`runs/top_output_buffers_k.rst`), the top on run J's partition
with the buffers at partition outputs, passed sign-off's slack,
electrical and clocks checks (setup +13.9 ps, hold +0.8 ps) and was not
signed off in full.

The top's tree is the designed distribution of runs D to L: each test
clock mux fixed at its pin with its own buffer, a BUFx16f trunk to the
partitions' clock pins, balancing against the partitions' internal
latency with its delay ahead of each group's driver, and a slew repair
that sizes and splits clock nets over 40 ps at SS or over 60 um long. The
feed-through is spread over bands at its pins, the M8 and M9 mesh is
denser than stock, placement repairs fanout over 64 and buffers partition
outputs whose nets reach over 60 um, global route repairs slew again
after setup repair, and an ECO stage swaps thresholds on the routed
database (681 swaps in run L, no wire changed).

![partition after routing: signal and clock wires on M3 to M6](runs/tile_renderer_final_route.png)

The table names the run behind each figure.

## Targets and results

Figures come from run L (`runs/clean_build_l.rst`): both levels' sign-off
with `--record` in the clean clone (rows in `runs/signoff.csv`), and the
own checks on the same databases with sign-off's parasitics. Earlier runs'
figures follow where they help to compare.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) | run L |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | 96.7% / 95.0%; every survivor of both levels has an equivalence proof or a test (`runs/mutant_survivors.rst`) | run L |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.6% | 99.8% / 99.4% | run L; `signoff --only coverage` in CI |
| no unknown control output after reset | none | -- | none (pass) | run L, `tests/xcheck/run.sh` |
| cells after synthesis | planned 30,000 / 39,000, ceiling 50,000 / 78,000 | 29,867 | 39,268 of its own | run L |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | `make floorplan` |
| utilization | 54% (partition) | 54.8% | 65.6% with the partitions | run L |
| setup / hold slack, sign-off | 0 | +25.1 / +7.1 ps | +8.8 ps (SS, func and mbist) / +6.7 ps (shift, FF); every mode passes at SS, TT and FF | run L |
| flat timing across the hierarchy | 0 | -- | setup +7.5 ps at SS (func, mbist), hold +4.6 ps (shift, FF): pass (run J: +17.9 / +3.4 ps) | run L, `checks/flat_timing.tcl` |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.5 ps, 11.6 ps | 488.3 ps, 100.8 ps, port skew **47.0 ps (fail**, tile counter; run J 44.5) | run L |
| clock slew, every tree pin | 60 ps | 32.5 ps (sign-off); own check 47.1 ps at SS (pass) | sign-off 47.9 ps at TT; own check 52.1 ps at SS on every tree pin, every mode (pass; run J 54.6 ps) | run L, `checks/clock_slew.py` |
| slew, capacitance, fanout | Liberty's and 0.32 ns | pass | **fail**: 48 pins of one net, 0.371 ns at FF (run J: 1 pin) | run L |
| scan shift through every chain, final netlist | pass | pass (16 chains, 4,106 flops) | pass (84 chains with the partitions', 23,635 flops) | run L, `checks/scan_shift.py` |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass (5,120 enables on each SRAM, `mbist_done` after 5,126 cycles); the bench's BIST run also flags a fault in each of the 28 SRAMs | run L, `checks/mbist_netlist.py` |
| SLVT share | at most 32% | 0.1% | 1.4% (0.5% over both levels) | run L, `checks/targets.py` |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass | run L, `checks/targets.py` |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 1.30% (run A 2.81%) | run L |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass | run L |
| power | -- | 38.75 mW on the workload | 186.84 mW on the workload (macros 173.40 mW, estimates) | run L |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks), release bars pass (29 checks) | **SIGNOFF FAIL**: 27 of 29 passed, failed electrical and clocks (rows in `signoff/pending`) | run L |
| idle and one-partition power ratios | 15% and 40% | -- | 8.3% and 31.7% of 70.30 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass) | run L, `checks/power.py` |
| hand-off views agree with the routed netlist | 1% or 2 ps | -- | pass, 80 arcs at each of SS, TT and FF | run L, `make check-views` |

## Open items

- Top electrical and clocks (run L, above). Both fixes are in the flow
  (055f79c, 414719f) and clean build N builds them; neither is signed off.
- Release 1.0 (`make release`) waits for the top. The partition's release
  bars pass on run L.
- Every own check passed on run L: flat timing, clock slew at both
  levels, scan shift, MBIST, the four-state run, power ratios and layout
  targets. Flat timing, clock slew and the four-state run were started
  beside `make signoff`'s power check with the same make targets, so that
  they finished before this landing, and `make signoff` ran them again
  after it. The integration notes take their insertion delays from run
  L's timing models and their power figures from run L's power check,
  and the views' own check passed on run L (80 arcs at each corner).
  `make signoff` took 5 h 57 min and ended with exit status 1, from the
  top's sign-off alone.
- Run M (`runs/fanout_buffers_m.rst`), run L's placement rebuilt with the
  fanout fix, passes sign-off's slack, electrical and clocks checks (no
  slew pin, setup +10.8 ps, hold +5.1 ps), each failing only on its now
  obsolete pending row. Its other checks were not run.
- Mutants: every survivor of both levels now has a test or an equivalence
  proof. Four of the eight proofs rest on contracts read from the RTL and
  not proved, and the proof of top survivor 14 holds only where
  `mbist_en` rises during reset, which the interface does not ask for
  (`runs/mutant_survivors.rst`).
- The partition's latency (271 ps of the top's 488 ps) was not reduced.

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
