Release 1.1: revision 0x02 as an ECO on release 1.0's routed top
===============================================================

Release 1.1 adds STATUS.ROW_RANGE and the block revision in ID
(revision 0x02, 'Manuka-RAST interface', section 'Revision 0x02') by a
functional ECO on the top's final database of release 1.0 (run N), with 25
spare groups placed in the same ECO. The partition is release 1.0's: its
database, views and sign-off stand.

The RTL, model, case and testbench changes are patches in ``eco/`` that
``make eco-src`` applies to a copy (``build/eco/src``). The patched bench
passes; on release 1.0's RTL its new checks fail (every run on
``register 00 reads 4d520001, expected 4d520002``, and the runs empty,
config, resets and cull on STATUS[4]).

The patched copy was synthesised as release 1.0's top was, and
``eco/eco_diff.py`` compared the two netlists sink by sink: 15,219 of
16,358 sinks over every combination of their cones' inputs (at most 22),
the rest over random words, and a sink whose cone reads an added register
as changed::

  eco_diff: 4 changed, 6 added, 0 removed
  eco_diff:   changed register:axil_rdata[0]_reg:D
  eco_diff:   changed register:axil_rdata[1]_reg:D
  eco_diff:   changed register:axil_rdata[4]_reg:D
  eco_diff:   changed register:u_clk_rst.dispatch_clock_on_q_reg:D (reads an added leaf)
  eco_diff: 75 cells in 7 cones, 3 new registers, 85 leaf nets

The three added registers are ``clear_toggle[2]_reg``,
``status_row_range_reg`` and ``u_dispatch.clear_seen_q[2]_reg``.

The ECO stage
-------------

``eco/eco_top.tcl`` reads release 1.0's ``6_final.odb``, creates the cone
gates under new names (``eco_gate_*``) and the three registers as scan
flops clocked from the leaf net of an old register on the same clock,
moves the four changed registers' data inputs to the new cones, and
removes the 24 gates of the old cones that nothing reads any more (22
logic gates and the hold buffers ``hold21755`` and ``hold23590``). Each
cone gate stands at the register that it feeds. Each added register goes
into the nearest top chain of its clock tree, ahead of a flop whose scan
input comes from the same tree, so no lockup latch is needed (chains 12,
15 and 19 grow by one flop), and the stitching record is rewritten.
Spare groups then go in, the fillers leave, every other cell is locked,
``detailed_placement`` places the new cells alone (largest move 1.8 um),
and the filler step runs again as the final stage ran it, so every gap
that no new cell reached gets its old fillers back under their old names
(159,546 of 160,219). The nets whose pins changed lose their wires, and
incremental global routing and ``detailed_route`` route them.

First trial
-----------

The first trial connected each cone input to the leaf's own net. Detailed
routing took 65 minutes and ended with no violation (220 nets to route,
1,411 violations after the first pass), but the final timing of the flow's
own session read 17 pins over the 320 ps slew limit and a hold miss::

  eco_gate_13/A2                        320.00  586.84 -266.84 (VIOLATED)
  eco_gate_12/A                         320.00  586.82 -266.82 (VIOLATED)
  eco_gate_73/B                         320.00  421.64 -101.64 (VIOLATED)
  out_valid_reg/QN                      320.00  373.69  -53.69 (VIOLATED)
  worst slack max 11.69
  worst slack min -2.37

The test-mode net, driven by its port buffer at the south edge, had
gained a branch of about 200 um to the clock-request register's cone in
the north, and several registers' outputs had gained branches of 50 to
100 um. The hold miss was the clock-request register's new cone, which
lost the two hold buffers of the old one. Its figures under [frozen]
were 353 cells added, 24 removed, none moved or resized and 391 nets
rerouted; equivalence, structure and crossings passed.

The fix: each cone input now takes the net of the leaf's buffer tree
nearest to its gate, and an input whose nearest net is still over 35 um
away gets a BUFx4 at that net, driving the branch. A stage of its own,
``eco/eco_timing.tcl``, then swaps thresholds on paths under 10 ps of
setup or 5 ps of hold (release 1.0's final database read +13.9 and +7.8 ps
in the same session), found on extracted parasitics and made by release
1.0's ``flow/eco_apply.tcl``.

Second trial, release 1.1
-------------------------

The same stages with those fixes, run by ``make eco-final``, took 60
minutes at 8 threads, 47 of them in detailed routing::

  eco: 24 dead gates removed
  eco: cone inputs tapped, farthest tap 75.8 um, 11 taps past 35 um get a buffer
  eco: scan, status_row_range_reg on chain 15 ahead of status_list_ovf_reg (0.0 um), clock clknet_root_clk17939
  eco: 25 spare groups of 11 cells for 7218 registers
  eco: new cells legalized, largest move 1.78 um
  eco: fillers, 160219 before, 160043 after, 159546 unchanged
  eco: spare reach, every register within 28.4 um of a spare group
  eco: 226 nets to route again
  eco_timing: before, setup 13.1 ps, hold 2.0 ps
  eco_timing: eco_gate_69 NOR2x1_ASAP7_75t_L to NOR2x1_ASAP7_75t_R
  eco_timing: 1 swaps, setup 13.1 to 13.1 ps, hold 2.0 to 5.4 ps
  eco_timing: 0 pins over the slew limit, 0 over the capacitance limit

(The distances in the scan lines are taken before legalization, where an
added register stands on the register that gives its clock.) Detailed
routing left 1,540 violations after its first pass, 2 after the fourth and
none after the seventh.

Sign-off of ``signoff/manuka_rast_eco.toml`` with ``--record`` took 54
minutes at 10 jobs (drc the longest, 3,240 s)::

  PASS  frozen       7 of 7 items passed, 318 s
  PASS  equiv        6 of 6 items passed, 330 s
  PASS  drc          3 of 3 items passed, 3240 s
  PASS  goals        7 of 7 items passed, 0 s
  SIGNOFF PASS manuka_rast_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The release bars then passed on the same build, in 64 minutes at 8
jobs, with the 25 recorded figures compared::

  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF PASS manuka_rast_eco: 31 passed; not applicable: antenna, rebuilt, faults

Equivalence proved 7,223 registers' next states, 636 outputs and 1,188
macro inputs equal to the patched synthesis. The [frozen] figures and the
goals set from the change's size:

========================  ======  =====  ===========================================
Figure                    Value   Goal   Made of
========================  ======  =====  ===========================================
cells added               364     364    75 cone gates, 11 tap buffers, 3 registers,
                                         25 spare groups of 11
cells removed             24      24     22 gates and 2 hold buffers of the old
                                         cones
cells moved               0       0
cells resized             0       10     (the one swap is on a new gate)
nets rerouted             401     440    226 nets whose pins changed, and neighbours
                                         that the router moved
========================  ======  =====  ===========================================

Slack before (release 1.0, run N) and after, as sign-off reads it:

=====  ======  ===============  ===============  ==============  ==============
Mode   Corner  Setup 1.0 (ps)   Setup 1.1 (ps)   Hold 1.0 (ps)   Hold 1.1 (ps)
=====  ======  ===============  ===============  ==============  ==============
func   SS      +13.9            +13.1            +24.9           +24.7
func   TT      +95.5            +93.9            +19.3           +17.6
func   FF      +141.6           +139.9           +7.8            +5.4
shift  SS      +4,636.1         +4,637.3         +24.9           +24.7
shift  TT      +4,690.4         +4,691.4         +18.0           +18.0
shift  FF      +4,731.4         +4,732.4         +7.1            +5.6
mbist  SS      +13.9            +13.1            +24.9           +24.7
mbist  TT      +95.5            +93.9            +19.3           +17.6
mbist  FF      +141.6           +139.9           +7.8            +5.4
=====  ======  ===============  ===============  ==============  ==============

The worst setup path lies in logic that the ECO did not touch
(``u_feed.u_east.in_valid_reg`` to ``fte_data[20]_reg``). Routed wire by layer:

=====  ============  ============  ===========
Layer  1.0 (um)      1.1 (um)      Change (um)
=====  ============  ============  ===========
M2     197,666.4     197,513.3     -153.1
M3     124,285.6     124,477.7     +192.1
M4     206,359.2     207,287.4     +928.2
M5     32,487.6      32,936.0      +448.4
M6     78,703.4      79,268.7      +565.3
M7     1,190.4       1,191.8       +1.4
total  640,692.6     642,674.9     +1,982.3
=====  ============  ============  ===========

Port skew is 37.4 ps (release 1.0: 36.7), latency 485.6 ps, skew
109.6 ps, IR drop 1.30% and power 186.85 mW, macros 173.40 mW of it as
estimates.

Own checks
----------

On the ECO'd top with release 1.0's partition (``make eco-checks``):

=============  =========================================================  ======
Check          Result                                                     Time
=============  =========================================================  ======
targets        SLVT 1.7% at the top, layers and floorplan pass            1 min
scan shift     84 chains, 23,638 scan flops, 256 to 362 a chain, pass     7 min
flat timing    setup +12.1 ps (SS), hold +2.6 ps (shift, FF), pass        14 min
clock slew     43.4 ps at SS on every tree pin, every mode, pass          12 min
MBIST          28 SRAMs, 5,120 enables each, ``mbist_done`` after 5,126   16 min
               cycles, pass
power          idle 8.3% and one partition 31.8% of 70.30 mW, no SRAM     56 min
               enable in the three waiting partitions, pass
=============  =========================================================  ======

The views were written from the ECO'd database and checked
(``make eco-views``): the functional models agree with the routed
netlist on 80 arcs at each of SS, TT and FF, and the feed-through's
shares pass at each corner, least margin 55.8 ps at SS (the block's share
to ``ftw_ready``, 507.2 ps of 563; release 1.0: 505.5 ps).

The first flat-timing run failed on 50 unclocked registers, the spare
flops, whose clock is tied low; the check now counts spare flops apart
and fails on any other unclocked register. The first MBIST and power runs
failed at the first register read (``register 00 reads 4d520002, expected
4d520001``), since they built release 1.0's testbench; they now build the
testbench that ``CHECKS_BENCH`` names, the patched copy's for release 1.1.

Release 1.0 beside it
---------------------

The top's sign-off settings moved into ``signoff/manuka_rast.common.toml``,
which release 1.0's configuration and release 1.1's include. Release
1.0's configuration, run again on run N's databases after the move (at 4
jobs, beside the ECO), passed::

  SIGNOFF PASS manuka_rast: 30 passed; not applicable: frozen, antenna, rebuilt, faults

CI on a clean clone of commit 3284928 with an empty HOME ran both
configurations' groups and passed in 14 min 39 s, with release 1.1's
release bars and power check running on the same machine::

  == eco-mutants passed after 856 s (exit 0), log in build/ci/eco-mutants.log
  == mutants passed after 877 s (exit 0), log in build/ci/mutants.log
  ci: 14 passed, 0 failed

On a clean clone of 0697d0d, with the machine otherwise idle, CI passed
in 10 min 57 s (release 1.1's mutants 626 s, the longest group).

How it was built, and what was not run
--------------------------------------

The build folder was a copy of run N's (hard links, dates set equal, so
make found every release 1.0 stage up to date; the inputs of those stages
are the same at this commit). The ECO stages, the ECO's sign-off, the own
checks and the views ran by make targets on it, in that order, as
``make signoff-1.1`` runs them. Run P (:doc:`release_1_1_clean`) later
ran ``make signoff-1.1`` from a clean checkout, rebuilt the same
databases byte for byte, passed the three sign-offs with every recorded
figure unchanged, and passed the own checks and the views check with the
same figures. The
own checks' partition parasitics came from the partition's flow
extraction (``6_final.spef``), since the copied sign-off parasitics carry
the same date as the database.
