# Manuka-RAST

Manuka-RAST is the Gaussian-splat rasterizer of a SLAM accelerator, in ASAP7
at 1.066 GHz. It takes camera-space 3D Gaussians on a 256-bit AXI4-Stream,
projects them into a double-buffered splat table, and renders each band of
forty 16x16 tiles in four instances of the hardened partition
`tile_renderer`, which depth-sort each tile's splats and composite them front
to back in two pixel lanes. Pixels leave on a 64-bit AXI4-Stream. The top
`manuka_rast` also carries the feature extractor's 512-bit bus from west to
east and holds the AXI4-Lite configuration registers.

![top of run R after routing: signal and clock wires on M2 to M7](runs/manuka_rast_run_r_route.png)

## Status

Main is the release 1.2 build, revision 0x02 of the block by the full
flow (run R, `runs/release_1_2.rst`), with the three fixes of the top's RTL
at its ports: every ready and valid output is low from the first edge that
samples its reset low, a Gaussian presented in its slot is taken there,
and a mean that truncates to exactly -8192 is kept. **It is not signed
off.** Sign-off gives SIGNOFF PASS at both levels with `--record` on run
R's databases, and every own check and the views check pass except flat
timing across the hierarchy, which reads -13.2 ps of setup at SS on the
paths from `fte_ready` into the feed-through's east stage (listed in
`signoff/pending`). The release bars (`make release`) were not run. The
figures below come from run R, whose build inputs are those of commit
06c5018; later commits change only documents, run records and the pending
list. CI (`.ci/run`) on a clean clone of da72b79 with an empty HOME passed
its nine groups (model, cases, unit benches, sign-off's lock, design and
bench groups at both levels, coverage, mutants, the early checks and the
partition through global placement) in 5 min 49 s on 15 cores.

## Targets and results

Figures come from run R's sign-off with `--record` at both levels (rows in
`runs/signoff.csv`) and from the own checks on the same databases with
sign-off's parasitics, unless the row names another run.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` |
|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | 100% / 95%; the one survivor has an equivalence proof (`runs/mutant_survivors.rst`) |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.6% | 99.8% / 99.3% |
| no unknown control output after reset | none | -- | none (pass, `tests/xcheck/run.sh`) |
| cells after synthesis | requirements: about 25,000 per partition and 18,000 of the top's own logic, about 118,000 in all; sign-off ceiling 50,000 / 78,000 | 29,867: **missed** | 39,171 of its own, 158,469 in all: **missed**, 34% over, since the projection unit alone is about 25,000 cells for 26 full-precision products a Gaussian at an initiation interval of four; within the ceilings |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) |
| utilization | 54% (partition) | 54.8% | 65.6% with the partitions |
| setup / hold slack, sign-off | 0 | +25.1 / +7.1 ps | +6.7 ps (SS, func and mbist) / +4.0 ps (shift, FF); every mode passes at SS, TT and FF |
| flat timing across the hierarchy | 0 | -- | **fail**: setup -13.2 ps at SS in func and mbist (TNS -193.8 ps, `fte_ready` into the east stage's data registers), hold +4.8 ps at FF; see open items |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.5 ps, 11.6 ps | 487.2 ps, 113.8 ps, port skew 31.1 ps |
| clock slew, every tree pin | 60 ps | own check 47.1 ps at SS (pass) | sign-off 45.8 ps at TT; own check 50.5 ps at SS on every tree pin, every mode (pass) |
| slew, capacitance, fanout | Liberty's and 0.32 ns | pass | pass, no pin over |
| scan shift through every chain, final netlist | pass | pass (16 chains, 4,106 flops) | pass (84 chains with the partitions', 23,638 flops, 256 to 361 a chain) |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass (5,120 enables on each SRAM, `mbist_done` after 5,126 cycles as the check counts, the first edge included) |
| SLVT share | at most 32% | 0.1% | 1.2% (0.4% over both levels) |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 1.30% |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass |
| power | -- | 38.75 mW on the workload | 186.72 mW on the workload (macros 173.40 mW, estimates) |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF PASS** (29 checks); release bars not run |
| idle and one-partition power ratios, with the feed-through carrying no traffic | 15% and 40% | -- | 8.4% and 31.7% of 70.18 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass); the feed-through at full traffic is 13.64 mW |
| hand-off views agree with the routed netlist | 1% or 2 ps | -- | pass, 84 arcs at each of SS, TT and FF, within 1% or 2 ps |
| feed-through's shares of the cycle at the abutment | neighbours at least 375 ps, block at most 563 ps | -- | pass at SS, TT and FF; least margin 95.5 ps (block's share to `fte_data` and `fte_valid` at SS, 467.5 ps) |

## Releases

| Release | Commit | Revision | Built by | Rebuild from a checkout of |
|---|---|---|---|---|
| 1.0 | 71f15b3 | 0x01 | run N, full flow | 822010d: `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` |
| 1.1 | 3284928 | 0x02 | run N's databases and the ECO stages; run P from a clean checkout | 67d68f8: `make -j3 signoff-1.1 SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` |
| 1.2, not signed off (flat timing) | this commit | 0x02 with the port fixes | run R, full flow | this commit: `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` |

Release 1.1 was a functional ECO on release 1.0's routed top with 25
spare groups, and its partition is release 1.0's (`runs/release_1_1.rst`,
`runs/release_1_1_clean.rst`). Its ECO scripts and patches are kept in
`eco/` as they were at 67d68f8, where `make signoff-1.1` runs them; no
make target or CI group of this commit includes them. Release 1.0 was run
N, `make signoff` of 414719f from an empty build folder
(`runs/clean_build_n.rst`).

| Item | Release 1.0 (run N) | Release 1.1 | Release 1.2 (run R) |
|---|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks; release bars pass | SIGNOFF PASS, 30 checks; release bars pass | SIGNOFF PASS, 29 checks; flat timing fails; release bars not run |
| setup, SS (func, mbist) | +13.9 ps | +13.1 ps | +6.7 ps |
| hold, FF (func, mbist / shift) | +7.8 / +7.1 ps | +5.4 / +5.6 ps | +5.9 / +4.0 ps |
| port skew, latency, skew | 36.7, 485.0, 108.3 ps | 37.4, 485.6, 109.6 ps | 31.1, 487.2, 113.8 ps |
| IR drop, power | 1.30%, 186.84 mW | 1.30%, 186.85 mW | 1.30%, 186.72 mW |
| ECO threshold swaps | 1,239 | 1,239 and the functional ECO | 579 (2 of them fixed by name) |
| registers, routed wire | 7,219, 640,693 um | 7,222, 642,675 um | 7,234, 645,370 um |
| MBIST, power ratios (idle, one partition) | pass, 8.3% / 31.7% | pass, 8.3% / 31.8% | pass (5,126 cycles), 8.4% / 31.7% of 70.18 mW |
| views check, feed-through shares | pass, least margin 57.5 ps | pass, least margin 55.8 ps | pass at SS, TT and FF (84 arcs), least margin 95.5 ps |
| DRC, LVS | 0, pass | 0, pass | 0, pass |

## Open items

- Flat timing across the hierarchy fails: setup -13.2 ps at SS in func
  and mbist (TNS -193.8 ps) on the paths from `fte_ready` into the
  feed-through's east data registers, while sign-off's timing of the top,
  with the partitions as their timing views, reads +6.7 ps. The flat
  session in `sta` takes the port budgets against the mean clock arrival
  of every register, the partitions' included (its reference pin is at
  523 ps at SS), where sign-off takes the top's own registers (467 ps), so
  port paths read less margin there; `fte_ready`'s paths have less than
  that difference. Swapping the path's one RVT cell (`_53029_`, 84 ps)
  to LVT took flat setup to -1.5 ps in a trial, which is not enough alone,
  and it was not made. Listed in `signoff/pending`.
- The cell count misses the requirements' sizes: 29,867 cells a partition
  against about 25,000, 39,171 of the top's own against 18,000, and
  158,469 in all against about 118,000 (34% over). The projection unit
  alone is about 25,000 cells, for 26 full-precision products a Gaussian
  at an initiation interval of four, and the partition is over at two
  lanes (38,040 at the planned four). The plan's corrected sizes of
  30,000 and 39,000 and the locked ceilings of 50,000 and 78,000 are met
  ('Manuka-RAST specification', section 'RTL freeze').
- Margins are thin: setup +6.7 ps at SS and hold +4.0 ps in shift at FF.
  Before the ECO stage's swaps the top stood at -29.3 ps, on the
  `fte_ready` input path into the feed-through's east stage and its
  1,024-load enable trees (run N: -62.7 ps, from the west stage's valid
  into the same east stage). The flow's own timing runs one mode, so it does not see
  shift-mode hold, and two of the swaps are fixed by instance name from
  run R's sign-off timing (`flow/eco.tcl`). A rebuild whose route differs
  may need them read again; the stage stops if a named cell is missing.
- Builds of the same inputs differ from the tree stage on: run Q and run R
  placed the top identically, but the tree stage's detailed placement
  mirrored 22,349 and 22,351 instances, and the routes, the ECO swaps and
  the slacks differ from there (run Q +15.9 ps, run R +6.7 ps). Runs N and
  P had rebuilt byte for byte. The cause was not found.
- Run R is not one uninterrupted `make signoff`: the top's ECO stage ran
  three times on the same routed database with the flow fixes of e171efa
  and 7873923, the partition's sign-off ran again after a comment change
  of the top's RTL, and the own checks and views ran beside the top's
  sign-off rather than after it (`runs/release_1_2.rst`). No uninterrupted
  duration of a full build on this machine is measured.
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
| `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` | revision 0x02 by the full flow (run R ran its steps in parts, `runs/release_1_2.rst`): both levels to GDS, the partition's views, the bump check, `signoff run` at each level as soon as its layout stands (the partition's while the top is built), the project's own checks and the hand-off views with their check; each level's exit status stays in `build/signoff/<level>.status` |
| `make release` | `signoff run --release` at both levels on the build that `make signoff` left, after its recorded figures are committed |
| `make views` | the hand-off views of both levels from the final databases: GDS, LEF abstract, netlist, SPEF at SS, TT and FF, the SDC of each mode, Liberty models (func and shift, one corner a session) and the power and IR report |
| `make check-views` | the top's functional models against its routed netlist at each corner (80 arcs, 1% or 2 ps), and the feed-through's shares of the cycle at the abutment read from those models |
| `make -f checks/checks.mk checks` | the project's own checks on the final databases: scan shift, MBIST, four-state run, flat timing, clock slew, power ratios, layout targets |

Release 1.0's and release 1.1's own commands are in the README of the
commit that rebuilds each (table above). `build/` is a scratch folder and
is never committed.
