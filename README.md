# Manuka-RAST

Manuka-RAST is the Gaussian-splat rasterizer of a SLAM accelerator, in ASAP7
at 1.066 GHz. It takes camera-space 3D Gaussians on a 256-bit AXI4-Stream,
projects them into a double-buffered splat table, and renders each band of
forty 16x16 tiles in four instances of the hardened partition
`tile_renderer`, which depth-sort each tile's splats and composite them front
to back in two pixel lanes. Pixels leave on a 64-bit AXI4-Stream. The top
`manuka_rast` also carries the feature extractor's 512-bit bus from west to
east and holds the AXI4-Lite configuration registers.

![top of run U after routing: signal and clock wires on M2 to M7](runs/manuka_rast_run_u_route.png)

## Status

Both levels pass sign-off at main's flow in run X
(`runs/run_x_slew_eco.rst`): SIGNOFF PASS with `--record` at the
partition (28 checks) and at the top (29 checks), and `signoff/pending`
is empty. The top's worst slew at SS is 281.8 ps (`_49779_/B`, limit
320 ps), setup +12.8 ps, hold +7.6 ps, port skew 44.9 ps (limit 46.9),
IR drop 1.30%, 186.76 mW; its recorded figures are in
`runs/signoff.csv`.

Run X is `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=6`
at 8ec9797 with the pending list emptied, on a copy of run W's build
folder (19a74bf, built from an empty folder). The flow of the two commits
differs in the top's ECO stage alone, so make reran that stage, the
final stage, GDS and sign-off at both levels, and no earlier stage. No
build of main from an empty folder has run. The ECO stage's new slew
repair resized the driver of `_49984_/B`, which had read 323.3 ps in runs
V and W, and routed its nets again. Every own check passes but flat
timing, which misses setup by 5.6 ps at SS in func and mbist mode on the
`fte_ready` input's paths to `fte_data[167]_reg` (sign-off, which times the
partitions by their views, reads +12.8 ps); the views and their check
pass. `make signoff` therefore exits with status 1 in run X.

Run X2 runs the same ECO stage, at the Makefile's default thread count,
on run V's routed top (4f48569, built at the defaults, which failed the
slew and the port skew): the repair chose the same cell, and the stage's
own extraction read 264.2 ps at `_49984_/B`. Its top sign-off passed
(SIGNOFF PASS, 29 checks): worst slew 289.3 ps at SS, setup +20.3 ps,
hold +6.5 ps, port skew 43.2 ps. Its own checks were not run.

Release 1.2 (4f48569, run U) passed sign-off on the machine that built
it, but `make signoff` of that commit here (run V) fails the slew at SS on
`_49984_/B` and the port skew at FF on `feed_ftw_ready_reg` (47.7 ps).
The rows below come from run U and its own checks unless a row names run
X.

## Targets and results

Figures come from run U's sign-off with `--record` at both levels (rows in
`runs/signoff.csv`) and from the own checks on the same databases with
sign-off's parasitics, unless the row names another run.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` |
|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | 100% / 95%; the one survivor has an equivalence proof (`runs/mutant_survivors.rst`) |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.6% | 99.8% / 99.3% |
| no unknown control output after reset | none | -- | none (pass, `tests/xcheck/run.sh`) |
| cells after synthesis | requirements: about 25,000 per partition and 18,000 of the top's own logic, about 118,000 in all; sign-off ceiling 50,000 / 78,000 | 29,867: **missed** | 39,785 of its own, 159,083 in all: **missed**, 35% over, since the projection unit alone is about 25,000 cells for 26 full-precision products a Gaussian at an initiation interval of four; within the ceilings |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) |
| utilization | 54% (partition) | 54.8% | 65.6% with the partitions |
| setup / hold slack, sign-off | 0 | +22.3 / +7.6 ps; run X: +25.1 / +7.1 ps | +17.0 ps (SS, func and mbist) / +3.2 ps (shift, FF); every mode passes at SS, TT and FF; run X: +12.8 / +7.6 ps |
| flat timing across the hierarchy | 0 | -- | pass: setup +6.1 ps at SS in func and mbist, hold +4.8 ps in func and +4.6 ps in shift at FF; run X: **missed**, setup -5.6 ps at SS in func and mbist (`fte_ready` to `fte_data[167]_reg`, 64.6 ps TNS), hold +7.6 ps at FF |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.1 ps, 11.2 ps | 494.8 ps, 72.1 ps, port skew 44.0 ps; run X: 493.9 ps, 67.2 ps, 44.9 ps |
| clock slew, every tree pin | 60 ps | own check 46.7 ps at SS (pass) | sign-off 38.5 ps at TT; own check 50.4 ps at SS on every tree pin, every mode (pass) |
| slew, capacitance, fanout | Liberty's and 0.32 ns | pass | pass; run X: worst slew 281.8 ps at `_49779_/B` at SS, every mode (runs V and W missed with 323.3 ps at `_49984_/B`) |
| scan shift through every chain, final netlist | pass | pass (16 chains, 4,106 flops) | pass (84 chains with the partitions', 23,638 flops, 256 to 361 a chain) |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass (5,120 enables on each SRAM, `mbist_done` after 5,126 cycles as the check counts, the first edge included) |
| SLVT share | at most 32% | 0.1% | 0.3% (0.2% over both levels) |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 1.30% (run X too) |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass |
| power | -- | 38.75 mW on the workload | 186.72 mW on the workload (macros 173.39 mW, estimates) |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks); release bars pass (29 checks); run X: **SIGNOFF PASS** with `--record` (28 checks) | run U: **SIGNOFF PASS** (29 checks), release bars pass (30 checks); run X: **SIGNOFF PASS** with `--record` (29 checks), release bars not run |
| idle and one-partition power ratios, with the feed-through carrying no traffic | 15% and 40% | -- | 8.4% and 31.7% of 70.18 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass); the feed-through at full traffic is 13.64 mW |
| hand-off views agree with the routed netlist | 1% or 2 ps | -- | pass, 84 arcs at each of SS, TT and FF, within 1% or 2 ps |
| feed-through's shares of the cycle at the abutment | neighbours at least 375 ps, block at most 563 ps | -- | pass at SS, TT and FF; least margin 101.4 ps (block's share to `fte_data` and `fte_valid` at SS, 461.6 ps) |

## Releases

| Release | Commit | Revision | Built by | Rebuild from a checkout of |
|---|---|---|---|---|
| 1.0 | 71f15b3 | 0x01 | run N, full flow | 822010d: `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` |
| 1.1 | 3284928 | 0x02 | run N's databases and the ECO stages; run P from a clean checkout | 67d68f8: `make -j3 signoff-1.1 SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` |
| 1.2 | 4f48569 | 0x02 with the port fixes | run U, full flow, one clean build | 4f48569: `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` (here it fails the slew at SS and the port skew at FF, run V) |

Release 1.1 was a functional ECO on release 1.0's routed top with 25
spare groups, and its partition is release 1.0's (`runs/release_1_1.rst`,
`runs/release_1_1_clean.rst`). Its ECO scripts and patches are kept in
`eco/` as they were at 67d68f8, where `make signoff-1.1` runs them; no
make target or CI group of this commit includes them. Run R, the earlier
release 1.2 build that failed flat timing (`runs/release_1_2.rst`), made
two threshold swaps fixed by instance name after its ECO rounds; they are
kept in `eco/run_r_fixed_swaps.tcl`, outside the build, and run inside
`flow/eco.tcl` at 15d0302 (`make signoff` there). Run T built release 1.2
before run U in two parts, the second from the top's ECO stage after the
stage's rules were mended (`runs/release_1_2_run_t.rst`). Release 1.0 was run N,
`make signoff` of 414719f from an empty build folder
(`runs/clean_build_n.rst`).

| Item | Release 1.0 (run N) | Release 1.1 | Release 1.2 (run U) |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks; release bars pass | SIGNOFF PASS, 30 checks; release bars pass | SIGNOFF PASS, 29 checks; release bars pass |
| setup, SS (func, mbist) | +13.9 ps | +13.1 ps | +17.0 ps |
| hold, FF (func, mbist / shift) | +7.8 / +7.1 ps | +5.4 / +5.6 ps | +4.8 / +3.2 ps |
| port skew, latency, skew | 36.7, 485.0, 108.3 ps | 37.4, 485.6, 109.6 ps | 44.0, 494.8, 72.1 ps |
| IR drop, power | 1.30%, 186.84 mW | 1.30%, 186.85 mW | 1.30%, 186.72 mW |
| ECO threshold swaps | 1,239 | 1,239 and the functional ECO | 906 (21 of them clock-tree buffers) |
| registers, routed wire | 7,219, 640,693 um | 7,222, 642,675 um | 7,234, 650,910 um |
| MBIST, power ratios (idle, one partition) | pass, 8.3% / 31.7% | pass, 8.3% / 31.8% | pass (5,126 cycles), 8.4% / 31.7% of 70.18 mW |
| views check, feed-through shares | pass, least margin 57.5 ps | pass, least margin 55.8 ps | pass at SS, TT and FF (84 arcs), least margin 101.4 ps |
| DRC, LVS | 0, pass | 0, pass | 0, pass |

## Open items

- Flat timing, the project's own check across both netlists, misses
  setup by 5.6 ps at SS in func and mbist mode in run X (TNS 64.6 ps; the
  five worst endpoints that it reports are `fte_data` registers on the
  `fte_ready` input's paths), where
  sign-off reads +12.8 ps. The ECO stage keeps 10 ps of setup margin over
  its own timing for these paths; run U's flat timing read +6.1 ps with
  the same margin; run W's databases, before the slew repair, read
  -5.5 ps (`runs/run_x_slew_eco.rst`). Not mended: a wider margin means rerunning the top's
  ECO stage with its detailed routing, and sign-off.
- No build of main from an empty folder has run. Run X reran the top's
  ECO stage onward on run W's databases (19a74bf), whose flow before that
  stage is main's; run X2 did so on run V's (4f48569), whose global-route
  stage lacks main's partition-output buffering step.
- The ECO stage's slew repair reroutes with a full detailed-routing pass
  over the die: 49 minutes at 8 threads for two nets (run X).
- The cell count misses the requirements' sizes: 29,867 cells a partition
  against about 25,000, 39,785 of the top's own against 18,000, and
  159,083 in all against about 118,000 (35% over). The projection unit
  alone is about 25,000 cells, for 26 full-precision products a Gaussian
  at an initiation interval of four, and the partition is over at two
  lanes (38,040 at the planned four). The plan's corrected sizes of
  30,000 and 39,000 and the locked ceilings of 50,000 and 78,000 are met
  ('Manuka-RAST specification', section 'RTL freeze').
- Margins are thin: setup +17.0 ps at SS and hold +3.2 ps in shift at FF
  at the top, port skew 44.0 ps against 46.9, and flat timing +6.1 ps of
  setup at SS and +4.6 ps of hold in shift at FF (run U). Before the ECO
  stage the top stood at -11.1 ps of setup (run T: -17.6 ps). The ECO
  stage times shift-mode hold and the port registers' clock arrival with
  the flow's own parasitics, which do not agree with sign-off's: after the
  stage the flow read +4.8 ps of shift hold at FF and sign-off +3.2 ps on
  another path (run U; in run T the flow read 5.2 ps more miss than
  sign-off). It moved 21 clock-tree buffers to SLVT after the tree was
  built (run U), so the tree that sign-off reads is not the one that the
  tree stage balanced.
- Builds of the same inputs differ: run Q and run R placed the top
  identically, but the tree stage's detailed placement mirrored 22,349 and
  22,351 instances, and the routes, the ECO swaps and the slacks differ
  from there. Run T's partition has run R's netlist but another routed
  DEF, and timing views up to 0.1 ps apart, so the top differs from
  placement on. Run U rebuilt run T's partition byte for byte (routed DEF
  and views) and the top's netlist and placement, and the two tops part at
  the global-route stage, where the router counted five more vias at pins
  after pin access and hold repair added 194 buffers against 193. Runs N
  and P had rebuilt byte for byte. The cause was not found.
- An assertion of `ctl_rst_n` inside the setup window of the `clk` edge
  that would take a waiting first beat can leave the beat's acceptance
  undecided, since the `ctl_clk` port enable gates registers of a live
  domain ('Manuka-RAST specification', section 'Resets'). No test can
  show this, and none was run.
- The release 1.2 proposals of `runs/release_layout_analysis.rst`
  (section 6: feed-through enables and lanes, a fanout limit at global
  placement, retimed scan inputs, an 18 ps hold margin, a shorter
  partition tree, spare groups, enable clock gates on holding banks) are
  not built. The spare groups are in release 1.1's top only.
- A partition whose last tile leaves while another partition's pass is on
  the broadcast inputs keeps its clock running until that pass ends,
  because its gate enable holds for `rec_valid_q`; in the `uneven` run
  this clocked a partition with no tile eight times, for 10 to 79 cycles.
  The specification's clock gating section says a waiting partition has
  its clock stopped. Found by a bound monitor that sign-off's design check
  rejects. The RTL is unchanged.
- The partition's latency (271 ps) was not reduced, and its wake register
  is balanced to the gated tree by nine delay buffers, so it is not
  clocked ahead of the other port registers as the specification's clock
  gating section and the reason of the partition's `[[timing.offset]]`
  entry say.
- The testbench accepts a BIST run of 5,120 to 5,184 cycles, so it would
  not see the interface's 5,125 change by a cycle or two.
- The testbench's write cut by an AXI4-Lite reset draws one fall time of
  `ctl_rst_n` in each half of the `ctl_clk` cycle a run, from the run's
  seed, in tenths of a `clk` period; seeds 1 to 10 left 2, 6, 13, 16 and
  17 tenths unrun.
- SRAM power and the SRAMs' typical-only timing are estimates, and so are
  the power total and the IR drop that rest on them.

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
| `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` | revision 0x02 by the full flow (run U, `runs/release_1_2_run_u.rst`, 3 h 43 min on 15 cores): both levels to GDS, the partition's views, the bump check, `signoff run` at each level as soon as its layout stands (the partition's while the top is built), the project's own checks and the hand-off views with their check; each level's exit status stays in `build/signoff/<level>.status` |
| `make release` | `signoff run --release` at both levels on the build that `make signoff` left, after its recorded figures are committed |
| `make views` | the hand-off views of both levels from the final databases: GDS, LEF abstract, netlist, SPEF at SS, TT and FF, the SDC of each mode, Liberty models (func and shift, one corner a session) and the power and IR report |
| `make check-views` | the top's functional models against its routed netlist at each corner (84 arcs, 1% or 2 ps), and the feed-through's shares of the cycle at the abutment read from those models |
| `make -f checks/checks.mk checks` | the project's own checks on the final databases: scan shift, MBIST, four-state run, flat timing, clock slew, power ratios, layout targets |

Release 1.0's and release 1.1's own commands are in the README of the
commit that rebuilds each (table above). `build/` is a scratch folder and
is never committed.
