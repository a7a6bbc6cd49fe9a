# Manuka-RAST

Manuka-RAST is the Gaussian-splat rasterizer of a SLAM accelerator, in ASAP7
at 1.066 GHz. It takes camera-space 3D Gaussians on a 256-bit AXI4-Stream,
projects them into a double-buffered splat table, and renders each band of
forty 16x16 tiles in four instances of the hardened partition
`tile_renderer`, which depth-sort each tile's splats and composite them front
to back in two pixel lanes. Pixels leave on a 64-bit AXI4-Stream. The top
`manuka_rast` also carries the feature extractor's 512-bit bus from west to
east and holds the AXI4-Lite configuration registers.

![top of release 1.1 after the ECO and routing: signal and clock wires on M2 to M7](runs/manuka_rast_release_1_1_route.png)

## Main and the releases

Main holds revision 0x02's sources and is not a release. Revision 0x02
(`ID` reads 0x4D520002, and `STATUS[4]` ROW_RANGE flags a band on row 30
or 31; 'Manuka-RAST interface', section 'Registers (AXI4-Lite)') is now in
the RTL, model, cases and unit benches, which equal release 1.1's patched
copy byte for byte, and in the testbench, which reads the same cases and
adds checks to release 1.1's (`runs/revision_0x02_sources.rst`): every
SRAM clock must stop while no band is in flight, and three more STATUS
checks. `make signoff` on main builds revision 0x02 by the full
flow; it has not been run, so main has no sign-off of its own yet. The
next full build, release 1.2, starts from these sources with spare cells
at both levels, and is planned from the analyses of the released layouts
in `runs/release_layout_analysis.rst`. CI (`.ci/run`) on a clean clone of
5af0980 with an empty HOME passed its nine groups (model, cases, unit
benches, sign-off's lock, design and bench groups at both levels,
coverage, mutants, the early checks and the partition through global
placement) in 12 min 28 s; later commits change only documents.

| Release | Commit | Revision | Built by | Rebuild from a checkout of |
|---|---|---|---|---|
| 1.0 | 71f15b3 | 0x01 | run N, full flow | 822010d: `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` |
| 1.1 | 3284928 | 0x02 | run N's databases and the ECO stages; run P from a clean checkout | 67d68f8: `make -j3 signoff-1.1 SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` |

The ECO stages of release 1.1 (`eco/`: the change finder, the ECO, its
threshold swaps and final stage) and its sign-off configuration are at
commit 67d68f8 and left main with its patches, since no make target on
main runs them. The threshold-swap stage of the full flow stays.

## Release 1.1

**Release 1.1 is commit 3284928.** Its top gives SIGNOFF PASS with its
`[frozen]` configuration, with `--record` (30 checks) and with the
release bars (`signoff run --release`, 31 checks, 25 recorded figures
compared), and every own check and the views check pass on it. The
partition's sign-off is release 1.0's and stands. Commit 3284928 holds
the ECO's recorded figures and every script that made and checked the
build; the commits up to 67d68f8 change only documents, run records and
the order in which `make signoff-1.1` runs its steps. The figures below come from
release 1.0's run N with the ECO stages run on it by make. Run P, `make
signoff-1.1` of commit cc86481 from a clean checkout
(`runs/release_1_1_clean.rst`), rebuilt both levels and the ECO'd top
with final netlists and DEFs byte for byte equal to them (the GDS files
differ only in their date fields, and the partition's database in 370
bytes for a reason not looked for), gave SIGNOFF PASS with `--record` at the
partition, release 1.0's top and release 1.1's top with every recorded
figure unchanged, and passed every own check and the views check of both
releases with the same figures. It ran in two parts, 5 h 41 min and
2 h 20 min (see open items).

At its commit, release 1.0 builds with `make -j3 signoff
SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` and release 1.1 with `make
-j3 signoff-1.1` and the same arguments; `make release` and `make
eco-release` run their release bars afterwards.

Release 1.1 is revision 0x02 of the block: `ID` reads 0x4D520002, whose
low byte is the revision, and `STATUS[4]` ROW_RANGE flags a band on row 30
or 31 ('Manuka-RAST interface', section 'Revision 0x02'). It was made as a
functional ECO on release 1.0's routed top, with 25 spare groups placed in
the same ECO ('Manuka-RAST specification', sections 'Revision 0x02' and
'Spare cells'). The partition is release 1.0's, and its database, views
and sign-off stand. Record: `runs/release_1_1.rst`.

At release 1.1's commit, release 1.0's RTL, model, testbench, constraints
and flow were unchanged, and the change to RTL, model, cases and tests was
a set of patches that `make eco-src` applied to a copy. The ECO stages
synthesised the patched copy, found the changed and added registers by
comparing it with release 1.0's netlist, copied their cones into release
1.0's final database, removed the gates that went dead, placed the new
cells in free sites without moving a cell of the start, stitched the new
registers into the nearest top chains, added the spares, rerouted the nets
whose pins changed and swapped thresholds where the ECO's paths lost
margin. Its sign-off configuration had the top's locked limits, the
patched copy's RTL and testbench, a `[frozen]` table whose start is
release 1.0's final database, `equiv` against the resynthesised patched
RTL, and the ECO's size as goals.

Figures of the ECO'd top, from its sign-off with `--record` and its own
checks on the build described in the record (release 1.0's databases of
run N and the ECO stages run by make):

| Item | Release 1.0 (run N) | Release 1.1 |
|---|---|---|
| sign-off | SIGNOFF PASS, 29 checks; release bars pass | **SIGNOFF PASS**, 30 checks with `--record` (frozen, equiv and goals included); release bars pass (31 checks) |
| setup, SS (func, mbist) | +13.9 ps | +13.1 ps |
| hold, FF (func, mbist / shift) | +7.8 / +7.1 ps | +5.4 / +5.6 ps |
| port skew, latency, skew | 36.7, 485.0, 108.3 ps | 37.4, 485.6, 109.6 ps |
| IR drop, power | 1.30%, 186.84 mW | 1.30%, 186.85 mW |
| cells added, removed, moved, resized | -- | 364 (goal 364), 24 (24), 0 (0), 0 (10) |
| nets rerouted, routed wire | -- | 401 (goal 440), 642,675 um (+1,982 um, +0.3%) |
| registers, scan flops, chains | 7,219, 23,635, 256 to 361 | 7,222, 23,638, 256 to 362 (scan shift pass) |
| flat timing, clock slew | +12.3 / +2.4 ps, 43.4 ps | +12.1 / +2.6 ps, 43.4 ps (pass) |
| MBIST, power ratios (idle, one partition) | pass, 8.3% / 31.7% | pass (5,126 cycles), 8.3% / 31.8% of 70.30 mW |
| views check, feed-through shares | pass, least margin 57.5 ps | pass at SS, TT and FF, least margin 55.8 ps |
| DRC, LVS | 0, pass | 0, pass |

## Release 1.0

**Release 1.0 is commit 71f15b3.** Both levels are signed off: `signoff`
gives SIGNOFF PASS for the partition `tile_renderer` and the top
`manuka_rast` from one clean build (run N), with `--record` and the lock
compared, and the release bars (`signoff run --release`) pass at both
levels on the same build. The pending list is empty. Every own check
passes on run N's final databases, and the hand-off views were written
and checked on it. Commit 71f15b3 holds run N's recorded figures; its
build inputs equal those of 414719f, which run N built, and the commits up
to 822010d change only documents, run records and checks run beside the
views.

Release 1.0's RTL was frozen at commit a73c9c9; later changes carry their reason
from a report: the top's synthesis keeps every RTL register (a flow
change, 4667a2f), and the dispatcher keeps the tile counter's and the
tiles-in-flight count's next values as nets so that `px_tready` only
selects (bc1c7fb, 2acd9af).

Run N (record `runs/clean_build_n.rst`) is `make signoff` of commit
414719f from an empty build folder, in a clean clone next to the locked
limits, with the top built on the partition of the same run:

    make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

It was stopped once, by the end of a working session, a few minutes into
the top's sign-off, and the same command in the same clone ran the rest.
The same command on commit 822010d, from a clean checkout next to the
locked limits, then ran uninterrupted in 3 h 53 min on 15 cores, exited
with status 0 and gave run N's figures again: both levels SIGNOFF PASS
with `--record` and `runs/signoff.csv` unchanged, and every own check,
the views check and the feed-through shares passing.

- Partition `tile_renderer`: **SIGNOFF PASS**, 28 checks, `--record`
  (setup +25.1 ps, hold +7.1 ps, IR 0.24%, DRC 0), identical to run L's;
  release bars **SIGNOFF PASS**, 29 checks.
- Top `manuka_rast`: **SIGNOFF PASS**, 29 checks, `--record` (setup
  +13.9 ps at SS, hold +7.1 ps in shift at FF, port skew 36.5 ps of
  `clk` in func against 46.9, no pin over a slew limit, IR 1.30%, DRC 0);
  release bars **SIGNOFF PASS**, 30 checks with 25 recorded figures
  compared.

The last clean build before it, run L (`runs/clean_build_l.rst`), failed
the top's electrical and clocks checks; their causes (setup repair's
buffer removal undoing two fanout buffers, and a tile-counter clock delay
no longer needed) were fixed in the flow (055f79c, 414719f) and tried in
run M (`runs/fanout_buffers_m.rst`) before run N.

The top's tree is the designed distribution of runs D to N: each test
clock mux fixed at its pin with its own buffer, a BUFx16f trunk to the
partitions' clock pins, balancing against the partitions' internal
latency with its delay ahead of each group's driver, and a slew repair
that sizes and splits clock nets over 40 ps at SS or over 60 um long. The
feed-through is spread over bands at its pins, the M8 and M9 mesh is
denser than stock, placement repairs fanout over 64 and buffers partition
outputs whose nets reach over 60 um, setup repair keeps its buffers where
a level limits fanout, global route repairs slew again after setup
repair, and an ECO stage swaps thresholds on the routed database (1,239
swaps in run N, no wire changed).

![partition after routing: signal and clock wires on M3 to M6](runs/tile_renderer_final_route.png)

The table names the run behind each figure.

## Targets and results

Figures come from run N (`runs/clean_build_n.rst`), release 1.0: both
levels' sign-off with `--record` in the clean clone (rows in
`runs/signoff.csv`), and the own checks on the same databases with
sign-off's parasitics. Earlier runs' figures follow where they help to
compare. Release 1.1's top has its own figures in the table of the
section above; its partition is this one.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) | run N |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | run N, `+test=workload` |
| mutants caught, all / control | 85% / 70% | 90.0% / 85.0% | 96.7% / 95.0%; every survivor of both levels has an equivalence proof or a test (`runs/mutant_survivors.rst`) | run N |
| coverage, lines / branches | 90% / 90% | 99.8% / 99.6% | 99.8% / 99.4% | run N; `signoff --only coverage` in CI |
| no unknown control output after reset | none | -- | none (pass) | run N, `tests/xcheck/run.sh` |
| cells after synthesis | planned 30,000 / 39,000, ceiling 50,000 / 78,000 | 29,867 | 39,268 of its own | run N |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | run N |
| utilization | 54% (partition) | 54.8% | 65.6% with the partitions | run N |
| setup / hold slack, sign-off | 0 | +25.1 / +7.1 ps | +13.9 ps (SS, func and mbist) / +7.1 ps (shift, FF); every mode passes at SS, TT and FF | run N |
| flat timing across the hierarchy | 0 | -- | setup +12.3 ps at SS (func, mbist), hold +2.4 ps (shift, FF): pass (run L: +7.5 / +4.6 ps) | run N, `checks/flat_timing.tcl` |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.5 ps, 11.6 ps | 485.0 ps, 108.3 ps, port skew 36.5 ps of `clk` in func at SS (36.7 ps of `scan_clk` in shift; run L 47.0, fail) | run N |
| clock slew, every tree pin | 60 ps | 32.5 ps (sign-off); own check 47.1 ps at SS (pass) | sign-off 38.1 ps at TT; own check 43.4 ps at SS on every tree pin, every mode (pass; run L 52.1 ps) | run N, `checks/clock_slew.py` |
| slew, capacitance, fanout | Liberty's and 0.32 ns | pass | pass, no pin over (run L: 48 pins of one net) | run N |
| scan shift through every chain, final netlist | pass | pass (16 chains, 4,106 flops) | pass (84 chains with the partitions', 23,635 flops, 256 to 361 a chain) | run N, `checks/scan_shift.py` |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass (5,120 enables on each SRAM, `mbist_done` after 5,126 cycles); the bench's BIST run also flags a fault in each of the 28 SRAMs | run N, `checks/mbist_netlist.py` |
| SLVT share | at most 32% | 0.1% | 1.7% (0.6% over both levels) | run N, `checks/targets.py` |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass | run N, `checks/targets.py` |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 1.30% (run A 2.81%) | run N |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass | run N |
| power | -- | 38.75 mW on the workload | 186.84 mW on the workload (macros 173.40 mW, estimates) | run N |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks), release bars pass (29 checks) | **SIGNOFF PASS** (29 checks), release bars pass (30 checks) | run N |
| idle and one-partition power ratios | 15% and 40% | -- | 8.3% and 31.7% of 70.30 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass) | run N, `checks/power.py` |
| hand-off views agree with the routed netlist | 1% or 2 ps | -- | pass, 80 arcs at each of SS, TT and FF, within 0.1 ps | run N, `make check-views` |
| feed-through's shares of the cycle at the abutment | neighbours at least 375 ps, block at most 563 ps | -- | pass at SS, TT and FF; least margin 57.5 ps (block's share to `ftw_ready` at SS, 505.5 ps) | run N views, `checks/feed_shares.py` (written after the release commit, run on run N's views by `make check-views` of 01465c0) |

## Open items

- Main's revision 0x02 has not been built by the full flow, so it has no
  sign-off, own checks or views of its own; CI runs its bench, mutant,
  coverage and early groups. Release 1.2 is that build.
- Margins are thin. Setup slack at the top is +13.9 ps at SS after the
  ECO stage's 1,239 threshold swaps; before it, setup stood at -62.7 ps,
  with all 656 failing endpoints launched by the feed-through's west-stage
  valid register and captured in its east stage, across the die and
  through a 1,024-load enable tree. Runs K, L and M fail in the same two
  feed-through cones by 42 to 46 ps, where one endpoint moves by up to
  99 ps from build to build with the enable tree's depth, its wire and the
  skew; no commit between run J and run N is aimed at these paths, and run
  J's database is gone, so the trace stops there
  (`runs/release_layout_analysis.rst`). Flat timing across the hierarchy
  leaves +2.4 ps of hold in shift at FF, on the partitions' scan inputs.
- Mutants: top survivor 14 (`fetch_q` stuck at 1 in `pixel_out`'s
  `busy`, which keeps a waiting partition's clock gate open) is now caught
  by the bench, which requires every SRAM clock to stop while no band is
  in flight; on main the top's mutants read 30 of 30 and 19 of 20. The
  input contracts of the proofs of tile survivors 27, 29 and 103 are
  proved on the units that drive them; one BIST rule of the interface (no
  tile in a partition during BIST) stays an assumption
  (`runs/mutant_survivors.rst`).
- A partition whose last tile leaves while another partition's pass is on
  the broadcast inputs keeps its clock running until that pass ends,
  because its gate enable holds for `rec_valid_q`; in the `uneven` run
  this clocked a partition with no tile eight times, for 10 to 79 cycles.
  The specification's clock gating section says a waiting partition has
  its clock stopped. Found by a bound monitor that sign-off's design check
  rejects; the bench's SRAM clock check judges only cycles with no band in
  flight and does not see it. The RTL is unchanged.
- Run P, `make signoff-1.1` from a clean checkout, has no uninterrupted
  duration: the end of a working session stopped it 5 h 41 min in, during
  the own checks, and the same command in the same clone finished the
  rest in 2 h 20 min, running those checks again from their start. An
  uninterrupted run is estimated at about 7 h 50 min from the steps'
  times, not measured (`runs/release_1_1_clean.rst`).
- Release 1.1's hold margin is thinner than release 1.0's: +5.4 ps at FF
  in func and mbist and +5.6 ps in shift (release 1.0: +7.8 and +7.1 ps),
  and flat timing reads +2.6 ps of hold in shift at FF.
- Release 1.1's change finder (`eco/eco_diff.py` at 67d68f8) compared
  15,219 of 16,358 register, macro and port inputs over every combination
  of their cones' inputs and the other 1,139 over random patterns only; a
  miss there would have failed sign-off's equivalence check, which passes
  on release 1.1.
- The spare groups are in release 1.1's top only; the partition has none,
  and the full flow places none yet.
- The partition's latency (271 ps) was not reduced. A quarter of it is two
  tree buffers ahead of its clock gate, and the wake register is balanced
  to the gated tree by nine delay buffers, so it is not clocked ahead of
  the other port registers as the specification's clock gating section
  and the reason of the partition's `[[timing.offset]]` entry say (its
  gate enable has +460 ps of setup).
- Three signal nets of run N keep more than 64 loads from placement to the
  final database (net12764 96, net15517 66, net15523 65), all in the
  feed-through's enable trees. Timing-driven global placement buffers the
  seven enable nets of 512 to 1,025 loads with no fanout limit set, and
  placement's repair can't divide a group of loads in a column under 1 um
  wide. No later stage checks fanout, and sign-off's electrical check
  passes, since neither Liberty nor the SDC limits fanout.
- The top's tree log counts 1,703 inserted hold buffers where its
  database holds 5,019 (the partition's agree); the reason was not found.
- The release 1.2 proposals (feed-through enables and lanes, a fanout
  limit at global placement, retimed scan inputs, an 18 ps hold margin, a
  shorter partition tree, spare groups in the partition, enable clock
  gates on holding register banks) are figures from the released layouts,
  not yet built (`runs/release_layout_analysis.rst`, section 6).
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
| `make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8` | on main, revision 0x02 by the full flow (not yet run): both levels to GDS, the partition's views, the bump check, `signoff run` at each level as soon as its layout stands (the partition's while the top is built), the project's own checks and the hand-off views with their check; each level's exit status stays in `build/signoff/<level>.status` |
| `make release` | `signoff run --release` at both levels on the build that `make signoff` left, after its recorded figures are committed |
| `make views` | the hand-off views of both levels from the final databases: GDS, LEF abstract, netlist, SPEF at SS, TT and FF, the SDC of each mode, Liberty models (func and shift, one corner a session) and the power and IR report |
| `make check-views` | the top's functional models against its routed netlist at each corner (80 arcs, 1% or 2 ps), and the feed-through's shares of the cycle at the abutment read from those models |
| `make -f checks/checks.mk checks` | the project's own checks on the final databases: scan shift, MBIST, four-state run, flat timing, clock slew, power ratios, layout targets |

Release 1.0's and release 1.1's own commands are in the README of the
commit that rebuilds each (table above). `build/` is a scratch folder and
is never committed.
