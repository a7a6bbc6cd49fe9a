Top fanout limit, slew margin and clock wire length (run I)
===========================================================

Run I rebuilds the top ``manuka_rast`` from run G's global placement on
the signed-off partition, with the flow of commits f122029 and dd65467,
on 8 threads in a build folder of its own. It was meant to close the two
classes that run G's sign-off left open, and reached global routing.

Cause
-----

Run G missed setup at SS by 5.85 ps on one endpoint, ``fte_ready`` into
``fte_data[511]_reg``, through a BUFx10 that drove 108 loads. The
placement stage's repair had no fanout limit, so the feed-through's ready
reached its 512 hold muxes through a few wide nets. Its electrical check
read 142 pins over the 0.32 ns slew limit at SS, worst 0.68 ns at
``u_dispatch.u_stage3.rec_valid_reg/D``, where setup repair at global
route had left a BUFx3 driving 282 um and nothing repaired slew after it.

The own clock-slew check read 65.5 ps at SS on one tree pin,
``clkbuf_leaf_78_core_clock/A``. Its net runs 72 um from a BUFx16f to that
single leaf buffer. The placement estimate read it under the 40 ps target,
but it routed through 30 segments with 2.2 kohm, against 1.2 kohm on a
74 um net next to it.

Fix
---

- Placement's repair sets a fanout limit of 64 (``max_fanout``). The same
  limit in the global-route stage (run H) had not finished its first
  pass in 45 minutes.
- The global-route stage repairs slew and capacitance again after setup
  repair, with 20 ps of margin (``grt_slew_margin``).
- The tree stage's clock slew repair also splits any clock net with a
  load more than 60 um from its driver (``clock_slew_length``), whatever
  its estimate.

Results
-------

Placement repaired 57 fanout violations with 505 buffers in 65 nets. The
tree stage's first slew round found 48 nets to repair (run G: 49), of
which the length rule added the long ones, and none was left after five
rounds. The 44 register groups were balanced to 504.5 ps (run G: 45
groups, 505.2 ps). Hold repair after the tree needed 1,727 buffers
against run G's 5,089 on about the same count of endpoints (2,510 against
2,517). At global route the slew repair after setup repair found 70
violations and fixed them with 79 buffers::

  [INFO RSZ-0034] Found 70 slew violations.
  [INFO RSZ-0038] Inserted 79 buffers in 49 nets.
  [INFO RSZ-0032] Inserted 466 hold buffers.
  worst slack max 4.76
  worst slack min 14.18

==========================================  ==============  ==============
Global-route stage, flow's figures at SS    Run G           Run I
==========================================  ==============  ==============
overflow                                    0               0
wire length                                 715,099 um      719,072 um
setup slack before repair                   -140.1 ps       -157.2 ps
endpoints repaired for setup                564             177
setup slack after repair                    +0.4 ps         +4.8 ps
hold slack after repair                     +13.9 ps        +14.2 ps
hold buffers, tree and global route         5,089 + 267     1,727 + 466
==========================================  ==============  ==============

Detailed routing did not finish. The router was ended by the kernel's
out-of-memory killer at 80% of its first iteration with 19.8 GB resident,
while the partition of the clean build was routed and a formal proof's
Yosys held 16 GB on the same machine::

  Out of memory: Killed process 11427 (openroad.bin) total-vm:20522508kB, anon-rss:19813848kB

The run was not restarted. The clean build of both levels (run J) uses
the same flow and took its place, with a guard that ends a formal proof
when memory runs low.
