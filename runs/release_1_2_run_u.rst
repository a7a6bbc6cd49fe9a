Release 1.2 from one clean build (run U)
========================================

Run T built release 1.2 in two parts (:doc:`release_1_2_run_t`): its
first part failed the top's sign-off and was stopped, and its second part
ran the top again from the ECO stage with the mended rules of 5fda29c. The
exit criteria ask for SIGNOFF PASS on the partition and on the top from
one clean build. Run U is that build: the release commit's ``make
signoff``, once and uninterrupted, from a clean checkout.

The run
-------

Run U is ``make signoff`` of 57ef0ff in a fresh clone of main with an
empty build folder, next to the locked limits, started at 03:10:15 UTC::

  make -j3 signoff SIGNOFF_ARGS=--record FLOW_THREADS=8 JOBS=8

The build's inputs at 57ef0ff are those of 5fda29c, which run T's second
part used; the commits between change documents, run records, recorded
figures and two comments of the ECO stage. Nothing was stopped or
restarted while it ran, and no input changed. Once the top's sign-off had
written its figures into the clone's ``runs/signoff.csv``, that file was
committed in the clone as it stood (0220f09) while the own checks ran. The
release bars ran beside the build, in the same clone, each with its own
output folder (below).

===============================  ===========  ====================================
Step                             Ended (UTC)  Note
===============================  ===========  ====================================
partition to GDS and its views   03:44        33 minutes
partition sign-off               04:01        SIGNOFF PASS, 28 checks, 17 minutes
top to GDS                       05:06        routed in 44 min 53 s
top sign-off                     05:47        SIGNOFF PASS, 29 checks, 40 minutes
own checks, views, views check   06:53        exit 0, 3 h 42 min 41 s in all
===============================  ===========  ====================================

The partition
-------------

The partition's synthesized netlist, placement and routed DEF are byte for
byte those of run T, and so are its Liberty views at SS, TT and FF and its LEF
abstract. Its sign-off with ``--record`` passed 28 checks with the figures
that run T recorded (setup +22.3 ps, hold +7.6 ps, 29,867 cells, 38.75 mW
on the workload), so ``runs/signoff.csv`` did not change for it.

The top
-------

The top's synthesized netlist and placement DEF are byte for byte run T's,
and so are the tree stage's timing reports (setup +4.53 ps, 315 hold
buffers). The runs part at the global-route stage. Its pin access gave the
same counts, but the global router then counted 330,392 vias at pins
against run T's 330,387, and hold repair inserted 194 buffers against 193.
Setup stood at +0.92 ps, as in run T. The router finished with no
violation and 650,909 um of wire (run T: 650,805 um).

The ECO stage met another routed database than run T's, at -11.1 ps of
setup before its swaps (run T: -17.6 ps), and reached its figures by its
own rules, with every cell found by query::

  eco: before, setup -11.1 ps, hold -3.4 ps
  eco: round 0, 128 swaps, setup 17.8 ps, hold 4.8 ps
  eco: round 1, 0 swaps, setup 17.8 ps, hold 4.8 ps
  eco_shift: 128 swaps made, shift hold at FF -7.3 ps, 2125 cells on paths under 10 ps
  eco_shift: 777 swaps for shift hold, setup 17.8 to 13.3 ps, hold 4.8 to 4.8 ps
  eco_shift: 1 swaps for shift hold, setup 13.3 to 13.3 ps, hold 4.8 to 4.8 ps
  eco_shift: 906 swaps made, shift hold at FF 4.8 ps, 23 cells on paths under 10 ps
  eco_apply: 906 swaps

The shift-mode step moved 21 clock-tree buffers to SLVT: four on the
branches of ``u_tile2`` and ``u_tile3``, the partitions that its first list
named for a hold miss at an input, and seventeen above registers of
``clk`` over 40 ps after the mean arrival. The top's sign-off passed with
``--record``, 29 checks::

  PASS  slack        60 of 60 items passed, 275 s
  PASS  clocks       21 of 21 items passed, 675 s
  PASS  ir           2 of 2 items passed, 1199 s
  PASS  mutants      2 of 2 items passed, 1982 s
  PASS  drc          3 of 3 items passed, 2421 s
  SIGNOFF PASS manuka_rast: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==========================================  ====================  ====================
Top, sign-off                               Run T                 Run U
==========================================  ====================  ====================
setup slack, SS (func, mbist)               +14.1 ps              +17.0 ps
hold slack, FF (func, mbist / shift)        +5.4 / +4.5 ps        +4.8 / +3.2 ps
hold slack in shift at FF, worst path       ``fte_ready`` to      ``ftw_data[58]`` to
                                            ``fte_data[6]``       the east stage's
                                                                  ``in_data[58]``
port skew, clock latency, skew              43.7, 494.6,          44.0, 494.8,
                                            65.2 ps               72.1 ps
clock slew, TT                              38.4 ps               38.5 ps
IR drop, power on the workload              1.30%,                1.30%,
                                            186.73 mW             186.72 mW
synthesized cells, registers                39,785, 7,234         39,785, 7,234
routed wire                                 650,805 um            650,910 um
threshold swaps in the ECO stage            896                   906
==========================================  ====================  ====================

.. image:: manuka_rast_run_u_route.png

Own checks and views
--------------------

``make signoff`` then ran the own checks one at a time on run U's
databases with sign-off's parasitics, and every one passed::

  targets: manuka_rast 52527 cells, LVT 45388, RVT 6990, SLVT 149 (0.3%, limit 32%)
  targets: tile_renderer 33024 cells, LVT 31630, RVT 1353, SLVT 41 (0.1%, limit 32%)
  scan_shift: manuka_rast, 84 chains, 23638 scan flops
  mbist_netlist: mbist_done after 5126 cycles
  power: full load 70.179 mW
  power: idle / full load 0.084 (limit 0.15)
  power: one_partition / full load 0.317 (limit 0.40)
  power: feed-through at full traffic 13.636 mW over 281 ns (its 11937 cells)
  mode   corner    setup WNS      setup TNS     hold WNS       hold TNS  unclocked
  func   slow           6.1            0.0         18.3            0.0          0
  func   fast         166.3            0.0          4.8            0.0          0
  shift  slow        4565.1            0.0         18.3            0.0          0
  shift  fast        4697.5            0.0          4.6            0.0          0
  mbist  slow           6.1            0.0         18.3            0.0          0
  mbist  fast         166.3            0.0          4.8            0.0          0
  flat_timing: PASS
  clock_slew: tile_renderer PASS (worst 46.7 ps at SS, clkbuf_1_0__f_clk/A)
  clock_slew: manuka_rast PASS (worst 50.4 ps at SS, clkbuf_leaf_78_core_clock/A)
  XCHECK PASS

Flat timing across the hierarchy passes with +6.1 ps of setup at SS (run
T: +4.0 ps) and +4.6 ps of hold in shift at FF (run T: +5.2 ps). ``make
views`` wrote the hand-off views of both levels, and the views check
passed with 84 arcs at each of SS, TT and FF within 1% or 2 ps. The
feed-through's shares of the cycle all met their budgets::

  feed_shares: ss west neighbour's share to ftw_data, ftw_valid: 714.2 ps (>= 375), worst pin ftw_data[0] ok
  feed_shares: ss block's share to ftw_ready: 455.3 ps (<= 563), worst pin ftw_ready ok
  feed_shares: ss block's share to fte_data, fte_valid: 461.6 ps (<= 563), worst pin fte_valid ok
  feed_shares: ss east neighbour's share to fte_ready: 500.6 ps (>= 375), worst pin fte_ready ok

The least margin is 101.4 ps, the block's share to ``fte_data`` and
``fte_valid`` at SS (run T: 92.5 ps on the same share). The command
exited 0 at 06:52:56, 3 h 42 min 41 s after it started.

Release bars
------------

The partition's release bars ran from 04:19:16, once its sign-off had
written its figures, which equal those that 57ef0ff commits. The top's ran
from 05:53:11 on 0220f09, which commits the top's recorded figures of run
U, beside the own checks::

  signoff run signoff/tile_renderer.toml --release -j 6 --out build/signoff/tile_renderer.release
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS tile_renderer: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  04:19:16 to 04:44:57

The top's release bars passed, 30 checks, from 05:53:11 to 06:47:39::

  signoff run signoff/manuka_rast.toml --release -j 6 --out build/signoff/manuka_rast.release
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS manuka_rast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not run or not checked
----------------------

- Builds of the same inputs still differ. Runs T and U agree through the
  top's tree stage and part at its global-route stage, with the first
  difference in the global router's via count after pin access at 8
  threads; the cause was not looked for further. The ECO stage's rules met
  both routed databases, but not every database that the flow can give
  has been tried.
- The flow's own shift hold at FF read +4.8 ps after the ECO stage, and
  sign-off +3.2 ps on another path (``ftw_data[58]``); the offset between
  the two timers' parasitics was not looked for.
