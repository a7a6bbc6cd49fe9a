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

- The partition `tile_renderer` is **signed off**: its third pass (flow of
  commit 25af9e2, record `runs/partition_third_pass.rst`) gave SIGNOFF PASS
  in a full run of `signoff run signoff/tile_renderer.toml --record` in
  this checkout at commit 03896e2, with the locked limits compared (28
  checks passed; the figures equal the earlier run's row in
  `runs/signoff.csv`), and again at commit 788eca2 after the dispatcher's
  RTL changes, which its bench reads: SIGNOFF PASS, 28 checks, the same
  figures.
- The top `manuka_rast` is rebuilt on that partition with a designed clock
  distribution (run E, record `runs/top_clock_trunk.rst`, flow of commit
  469c010 with the settings named there, picture below): each test clock
  mux fixed at its pin with its own buffer, a BUFx16f trunk to the
  partitions' clock pins (174 ps), every register at 432 to 500 ps at SS
  (run A: about 1,050 ps), the feed-through spread over bands at its pins,
  a denser M8 and M9 mesh, and synthesis that keeps every RTL register. It
  routed with 0 violations in 61 minutes. Its full sign-off
  (`--record`, on commit bc1c7fb's checkout) passed 23 checks, among them
  the RTL comparison, IR (1.30% against 2.1%), DRC, LVS, power, mutants and
  coverage; rtl, ir and record failed only on pending rows that the run
  made obsolete, and levels on the partition's RTL record. After those
  rows went and the partition's sign-off was made again, the second full
  run on the same databases (checkout of 6d35f9c) gave **SIGNOFF OPEN**:
  26 checks passed, and slack (-25.8 ps setup, -7.9 ps hold), clock slew
  (232 ps at TT on 9 pins) and port skew (50.4 ps at FF), and scan-input
  slew (0.55 ns) stay open in `signoff/pending`.
- Each of run E's misses has its cause found and a fix committed after it
  (listed in the record); they wait for the next build of the top.
- The flow's timing ECO stage (`make eco-manuka_rast`) is not in the
  default flow: on run A its detailed routing started again on every net.

![top run E after routing: signal and clock wires on M2 to M7](runs/manuka_rast_run_e_route.png)

The table names the run behind each figure.

## Targets and results

Partition figures come from the partition's third pass (flow of commit
25af9e2, `runs/partition_third_pass.rst`, sign-off in this checkout at
03896e2, row in `runs/signoff.csv`). Top figures come from run E
(`runs/top_clock_trunk.rst`, row in `runs/signoff.csv`), its sign-off at
bc1c7fb and its own checks on the same databases; run A's figure follows
where it helps to compare.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items), run E | full runs |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0% | 96.7% / 95.0% (run A 93.3% / 90.0%) | full runs |
| coverage, lines / branches | 90% / 90% | 99.3% / 99.0% | 99.8% / 99.4% | full runs; `signoff --only coverage` in CI |
| no unknown control output after reset | none | -- | none (pass, with run E's checks) | `tests/xcheck/run.sh` |
| cells after synthesis | planned 30,000 / 39,000, ceiling 50,000 / 78,000 | 29,867 | 39,741 of its own (run E); 38,862 in run A, whose synthesis merged equal flops | `make synth` |
| outline, die-area goal | 2:1, 18,170 / 132,140 um2 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | `make floorplan` |
| utilization | 54% (partition) | 54.8% | 66% with the partitions (run E) | full runs |
| setup / hold slack, sign-off | 0 | +25.1 / +7.1 ps | func -25.8 / -1.9 ps at SS, -5.2 ps hold at FF; shift hold -7.9 ps at FF (run A: -208.8 / -54.7, shift -302.2) | full runs |
| flat timing across the hierarchy | 0 | -- | func setup -35.7 ps (SS), hold -5.2 ps (FF); shift hold -5.2 ps (run A: -242.1, -47.9, -302) | `checks/flat_timing.tcl` |
| clock latency, skew, port skew | port skew 46.9 ps at the top | 271 ps, 20.5 ps, 11.6 ps | 440.2 ps, 125.7 ps, port skew 50.4 ps at FF (fails; run A 1,047.5 ps and 106.4 ps) | full runs |
| clock slew, every tree pin | 60 ps | 32.5 ps (sign-off); 47.1 ps at SS on all 4,763 tree pins (own check, third pass) | sign-off: 232.0 ps at TT on 9 of 7,220 pins (fails); own check: 255.8 ps at SS, 267 of 8,800 pins over, the same in every mode, worst at leaf nets that a delay buffer drives (fails; run A 1,190.5 ps in `shift`) | full runs; `checks/clock_slew.py` |
| scan shift through every chain, final netlist | pass | pass (16 chains) | pass (20 chains with the partitions' 64, run E) | `checks/scan_shift.py` |
| MBIST on all 28 SRAMs, final netlists | pass | -- | pass (run E: `mbist_done` after 5,126 cycles, 5,120 enables on each SRAM); the bench's BIST run also flags a fault in each of the 28 SRAMs | `checks/mbist_netlist.py` |
| SLVT share | at most 32% | 0.0% | 0.0% | `checks/targets.py` |
| layout targets: outlines, channels, pin sides, chains, layers | as specified | pass | pass (run E) | `checks/targets.py` |
| IR drop | 0.3% partition, 2.1% top | 0.24% | 1.30% (run A 2.81%) | full runs |
| DRC, LVS | clean | DRC 0, LVS pass | DRC 0, LVS pass (run E) | full runs |
| power | -- | 38.75 mW on the workload | 185.91 mW on the workload (macros 173.42 mW, estimates) | full runs |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS** (28 checks) | **SIGNOFF OPEN**: 26 passed; open slack, clocks, electrical, each with its row in `signoff/pending` (run E, second run at 6d35f9c) | full runs |
| idle and one-partition power ratios | 15% and 40% | -- | 7.4% and 30.9% of 69.38 mW full-load standard-cell power at TT, no SRAM enable in the three waiting partitions (pass, run E) | `checks/power.py` |
| hand-off views agree with the routed netlist | 1% or 2 ps | -- | pass, 80 arcs at each of SS, TT and FF (run E) | `make check-views` |

## Open items

- Top sign-off (run E): setup -25.8 ps on 5 endpoints at SS, hold -5.2 ps
  at FF on scan hops and -7.9 ps in `shift`, clock slew up to 232 ps at TT
  on leaf nets driven by the last delay buffer of a balancing chain, port
  skew 50.4 ps at FF on the east feed-through, 0.55 ns of slew on the
  first scan input of chains that began 500 um from their ports, and
  levels (the partition's sign-off predates the dispatcher's RTL change).
  Causes and the commits that address them are in
  `runs/top_clock_trunk.rst`; the next build of the top shows them.
- Balancing with the delay ahead of each group's driver (`balance_ahead`)
  cures the leaf slew but, in run F, left a split group of spread sinks at
  625 ps; it is off until such sinks are clustered first.
- Timing ECO: flow/eco.tcl repairs and routes again, but on run A its
  detailed routing started over on every net; it needs routing that keeps
  the unchanged nets' wires before it can join the flow.
- Mutants: eight survivors (one at the top, seven in the partition) with
  neither a test that catches them nor a recorded proof of equivalence
  (`runs/mutant_survivors.rst`).
- The full `make signoff` from a clean checkout, with the top built on the
  partition of the same run, has not been run; the figures here come from
  stage-by-stage runs in separate build folders.
- The partition's latency (271 ps of the top's 440 ps) was not reduced.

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
