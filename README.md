# Manuka-RAST

Manuka-RAST is the Gaussian-splat rasterizer of a SLAM accelerator, in ASAP7
at 1.066 GHz. It takes camera-space 3D Gaussians on a 256-bit AXI4-Stream,
projects them into a double-buffered splat table, and renders each band of
forty 16x16 tiles in four instances of the hardened partition
`tile_renderer`, which depth-sort each tile's splats and composite them front
to back in two pixel lanes. Pixels leave on a 64-bit AXI4-Stream. The top
`manuka_rast` also carries the feature extractor's 512-bit bus from west to
east and holds the AXI4-Lite configuration registers.

![partition after placement](runs/tile_renderer_place.png)

The design is **not signed off**. The partition `tile_renderer` has been
taken to GDS and through the full sign-off run (26 checks pass; mutants and
the run record are open). The top has not been routed yet. The table below
names the run behind each figure.

## Targets and results

Figures come from the RTL of commit 93450fe (the later commits change no
logic) and the flow scripts of the commit that brings this table, with the
runs named in the last column and recorded in `runs/`. Placement figures are at
the SS corner in the `func` mode with ideal clocks, 5% OCV derates and 28 ps
of uncertainty, as the flow reports them; sign-off has not timed either
level yet.

| Target | Limit | Partition `tile_renderer` | Top `manuka_rast` | Run |
|---|---|---|---|---|
| testbench, 12 runs against the model | BENCH PASS | pass (15 of 15 items) | pass (17 of 17 items) | `signoff --only design,bench` |
| throughput, render_cycles x lanes / (64 x splat_tiles) | at most 1.15 | -- | 1.022 (289,490 cycles, 8,848 splat-tiles, 2 lanes) | `+test=workload` |
| mutants caught, all / control | 85% / 70% | 83.3% / 80.0% (5 survivors) | 93.3% / 90.0% (4 survivors) | full run / `signoff --only mutants` (bench of 314019a) |
| coverage, lines / branches | 90% / 90% | pass | 99.5% / 99.1% | `signoff --only coverage` (in CI) |
| no unknown control output after reset | none | -- | none | `tests/xcheck/run.sh` |
| cells after synthesis | plan 25,000 / 18,000, ceiling 50,000 / 36,000 | 29,873 | 38,751 of its own (over the ceiling) | `make synth` |
| outline | 2:1 | 95.31 x 190.62 um | 497.88 x 248.94 um | `make floorplan` |
| utilization | 54% (partition) | 54% | 69% with the partitions | `make place` |
| placed setup WNS / TNS | within -47 ps at this stage | +4.7 / 0 ps | -14.1 / -14.1 ps | `make place` |
| SLVT share | at most 32% | 0.0% | 0.0% | `make place` |
| scan chain length | at most 400 | 256 to 257 (16 chains) | 340 to 341 (20 chains) | `make place` |
| sign-off timing, power, IR, DRC, LVS | SIGNOFF PASS | FAIL: 26 checks pass, mutants and record open; setup +20.5 ps, hold +5.8 ps, DRC 0, IR 0.24%, 38.7 mW | not run | `runs/first_full_pass.rst` (flow of cff0afd) |
| idle and one-partition power ratios | 15% and 40% | not measured | not measured | -- |

## Open items

- The partition is routed (0 violations) with its GDS, and its full sign-off
  run fails only on mutants (83.3% against 85% at the partition's own level)
  and on the missing row in `runs/signoff.csv`; both stand in
  `signoff/pending`.
- The top is not routed. Its clock tree is 700 to 800 ps deep: the gated
  trees of proj and dispatch span the whole north strip, and the tree
  builder balances the top's registers against the partitions' insertion
  delay of 294 ps with 22 delay buffers. `ctl_clk`'s own tree is 137 ps
  deep, so the flow balances it against `clk` with delay buffers at its
  root. That step stopped on a script error in the last run and has been
  fixed since, but it has not run again. No top check after the bench has
  run on a layout.
- The flow's stage scripts past placement (`flow/cts.tcl`, `grt.tcl`,
  `route.tcl`, `final.tcl`, `gds.py`) have run on the partition only.
  `make signoff` runs both levels, sign-off and the own checks, and has
  not run from a clean checkout yet.
- The project's own clock-slew check (`make checks-slew`, every pin of the
  tree at every corner) fails on the routed partition: 87.4 ps at SS,
  68.7 ps at TT and 60.5 ps at FF against 60 ps. The `clk` port wires
  straight to a root buffer far from the pin. Sign-off, which reads the
  register clock pins at TT only, passes it at 59.3 ps. On the placed
  netlists, flat timing in shift mode now times the registers behind the
  clock gates and misses hold by 10.5 ps at the fast corner.
- The SRAM clock pins hang on the nearest leaf net and reach 70 to 90 ps
  after the registers of their unit, which costs hold buffers.
- The layout picture of the final partition shows rows full of fillers,
  not the wiring.
- The top's own logic synthesizes to 38,751 cells against the plan's 18,000
  and the specification's ceiling of 36,000. The projection unit alone is
  about 25,000 cells: 26 full-precision products a Gaussian at an
  initiation interval of 4 need at least seven 16-bit multipliers.
- The top's 6,805 flops made chains of 426 with the planned 16 chains, over
  the limit of 400, so the top now has 20 chains of its own (scan ports of
  84 bits). Its one failing endpoint after placement is a chain's end at
  `scan_out[8]` in the `func` mode, which carries the test ports' 200 ps
  output budget.
- The partition's planned size was 25,000 cells. Two lanes give 29,873,
  the nearest of the accepted lane counts (four lanes gave 38,040).
- The project's own checks (`checks/`, `make -f checks/checks.mk checks`)
  have run only on the placed databases with estimated parasitics and no
  clock tree: both levels' scan chains shift, MBIST passes on all 28 SRAMs
  of the flat netlists, the SLVT share is 0%, and idle and one-partition
  power read 1.9% and 19.6% of full load (27.9 mW) with no SRAM enable in
  a waiting partition. Without the clock tree these ratios are optimistic.
  Flat timing fails: the `mbist` mode was never repaired (the BIST bus in
  each partition drives 150 loads unbuffered) and the `func` mode misses
  on the top's `mbist_done` and `mbist_fail` outputs.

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

`build/` is a scratch folder and is never committed.
