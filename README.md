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

The design is **not signed off**. The RTL is frozen (commit a73c9c9).

- The partition `tile_renderer` is **signed off**: its third pass (flow of
  commit 25af9e2, record `runs/partition_third_pass.rst`) gave SIGNOFF PASS
  in a full run of `signoff run signoff/tile_renderer.toml --record`, 26
  checks passed, with IR drop now 0.24% against 0.3%. That run stood in a
  second checkout of commit 17764ad whose `build` held the pass's files,
  where `lock` had no locked copy to compare and read "not applicable";
  the limits in `signoff/` are the unchanged copies that the main
  checkout's runs compare.
- The top `manuka_rast` is routed to GDS for the first time (run A, record
  `runs/top_first_route.rst`) and has been through its full sign-off run,
  which fails: timing (setup -209 ps, hold -55 ps in `func`, -302 ps in
  `shift`), clock port skew and slew, electrical slew at the root clock
  mux, IR drop (2.81% against 2.1%), the RTL comparison, the partition
  level and the missing record row (the run was made without `--record`). Each miss has a row in `signoff/pending`. Run A holds the
  partition of the second pass; the top has not yet been rebuilt on the
  signed-off partition.
- A second top run (C) with the feed-through's registers at their pins
  and corrected clock balancing improved hold after the tree from -65 to
  -7 ps, and then failed to converge in global routing at the strip's two
  ends; it was stopped and its figures are recorded. Its changes stay in
  the flow behind top settings that are off, so that `make signoff`
  builds run A's configuration.

The table names the run behind each figure.

## Targets and results

Partition figures come from the partition's third pass (flow of commit
25af9e2, sign-off on 17764ad, `runs/partition_third_pass.rst`, with its row
in `runs/signoff.csv`). Top figures come from run A
(`runs/top_first_route.rst`): the RTL of a73c9c9, the flow of 4096b26 to
routing and 17764ad for the final stage, and sign-off on 17764ad. Own
checks (`checks/`) ran on run A's top with the second pass's partition
unless the row says otherwise.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) | full runs |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,493 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 86.7% / 85.0% | 93.3% / 90.0% | full runs |
| coverage, lines / branches | 90% / 90% | 99.3% / 99.0% | 99.5% / 99.1% | full runs; `signoff --only coverage` in CI |
| no unknown control output after reset | none | -- | none (run again with the checks: pass) | `tests/xcheck/run.sh` |
| cells after synthesis | plan 25,000 / 18,000, ceiling 50,000 / 36,000 | 29,867 | 38,862 of its own (over the ceiling) | `make synth` |
| outline | 2:1 | 95.310 x 190.620 um (18,168 um2) | 514.080 x 257.040 um (132,139 um2) | `make floorplan` |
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

- Top timing (run A). The worst setup path is the feed-through's west
  input: every bit's three registers stood at the east end, so each
  `ftw_data` input crosses the die to its first register (-208.8 ps at SS,
  1,207 endpoints). Run C places the stages at their pins as the plan
  says; its global routing then did not converge at the strip's ends,
  where the through-wires, pin escapes, registers and 9,278 hold buffers
  meet. The next run spreads each stage over a wider band and keeps the
  pins' escape free.
- Top hold: -24 to -55 ps in `func` (8 to 120 endpoints), and -302 ps in
  `shift` (1,219 endpoints at SS; the worst from `count[26]_reg` into
  `axil_rdata[26]_reg`, a path that shift mode times on the one scan
  clock). Run A had no
  hold repair after global routing; run C's tree ends at -6.8 ps.
- Top clock: port skew 106 ps against 46.9, clock slew 62.8 ps at 7 pins
  at TT, and 321 pins over the slew limit at SS, the worst at the clones
  of the root clock mux (1.19 ns at the scan-clock input of
  `clone_2__69035_`). The tree builder moves and clones the root mux, and
  the AND of `scan_clk` and `test_mode` drives the three clones across the
  die without a buffer (99.5 fF against 92.2 in shift mode).
- Top IR drop: 2.81% on VDD and 2.56% on VSS against 2.1%, inside the
  partitions (worst in u_tile0 at 112, 103 um), fed from the bumps through
  M9, M8, M7 and the partitions' M6. The grid above the partitions needs
  more metal.
- Top RTL comparison: 1,458 of 6,712 registers and 396 partition inputs
  compare unequal because 794 registers of the RTL find no partner in the
  netlist, mostly the projection unit's two-dimensional hold registers and
  the multiplier carries (`u_proj.a2_hold_q[0][100]_reg` and the like).
  The bench passes on the same final netlist (`gatesim`), and the final
  netlist equals the synthesized one (`equiv`). The register naming of
  synthesis has to match the RTL reader's for these.
- Top cells: 38,862 against the specification's ceiling of 36,000 (stated
  in the specification's RTL freeze section).
- Four top-level mutants survive and look port-equivalent, and the
  partition's survivors are argued equivalent at the ports next to the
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
| `make ci` | the test command: model tests, generated cases, unit benches, sign-off's lock, design and bench groups at both levels, mutants, coverage, the early constraint checks at both levels, and the partition through global placement with its floorplan checks. The groups run side by side on `CI_CORES` cores (`.ci/run` gives it the machine's, at most 16), each with its log in `build/ci` |
| `make place` | both levels through placement (`build/<level>/3_place.odb`) |
| `make bench` | the top-level testbench at both levels through `signoff` |
| `make mutants` | sign-off's mutant analysis of the bench |
| `make signoff` | both levels to GDS, the partition's views, the bump check, `signoff run` at both levels and the project's own checks |
| `make -f checks/checks.mk checks` | the project's own checks on the final databases: scan shift, MBIST, four-state run, flat timing, clock slew, power ratios, layout targets |

`build/` is a scratch folder and is never committed.
