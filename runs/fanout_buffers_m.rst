Setup repair that keeps the fanout buffers (run M)
==================================================

Run M rebuilds the top ``manuka_rast`` from run L's placement, on run L's
partition, with the flow of commit 055f79c, on 8 threads in a build
folder of its own. It tests the fix for the net that failed run L's
electrical check: setup repair after the tree and at global route no
longer removes buffers where a level limits fanout
(``-skip_buffer_removal``). Run M keeps the tile counter's delay buffer,
which was removed later (414719f), so its clock figures are not those of
the current flow.

The tree stage's setup repair now runs without its buffer-removal move::

  [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove

and the BUFx24 that drove 133 loads in run L keeps its seven:

==========================================  ==============  ==============
Top, flow's figures                         Run L           Run M
==========================================  ==============  ==============
loads of ``place12761``, tree stage         70              7
loads of ``place12761``, global route       133             7
largest signal fanout, global route         133             97
hold buffers, tree / global route           1,727 / 479     1,727 / 485
setup after global-route repair, SS         -2.4 ps         -20.6 ps
detailed routing                            61 min          71 min
setup before / after the ECO                -46.0 / +11.0   -43.6 / +10.8
ECO threshold swaps                         681             824
pins over the slew limit after the ECO      48              0
==========================================  ==============  ==============

The net of 97 loads stood in run L too and has no slew miss. Detailed
routing ended with no violation, and it ran beside the clean build N's
partition, hence the longer time.

Sign-off's ``slack``, ``electrical`` and ``clocks`` checks alone ran on
run M's final database (4 jobs). Slack passed (60 of 60 items, setup
+10.8 ps, hold +5.1 ps). Electrical passed all 19 items of slew,
capacitance and fanout in every mode and corner, and clocks all 21 of its
items, port skew included. Each of the two failed only on its pending
row, which sign-off rejects once nothing fails under it::

  FAIL  electrical   19 of 20 items passed, 455 s
        fail pending/*: nothing fails under the pending row manuka_rast:electrical: remove the row
  PASS  slack        60 of 60 items passed, 457 s
  FAIL  clocks       21 of 22 items passed, 1900 s
        fail pending/*: nothing fails under the pending row manuka_rast:clocks: remove the row
  figures: period_ns=0.938 setup_slack_ns=0.010835 hold_slack_ns=0.005143

Port skew passed here with the tile counter's delay buffer still in
place, so run L's 47.0 ps was a draw of that placement's tree; the buffer
is gone in the current flow all the same.

The other checks were not run on run M. The clean build N builds both
fixes from an empty folder.

.. image:: manuka_rast_run_m_route.png
