Revision 0x02 in the sources
============================

Release 1.1 made revision 0x02 (STATUS.ROW_RANGE, ID 0x4D520002) as an ECO
on release 1.0's routed top, with the change to RTL, model, cases and tests
kept as patches that ``make eco-src`` applied to a copy of the sources. Main
now holds that change in the sources themselves, and the next full build
(release 1.2) starts from them. Release 1.1's patches, ECO stages, sign-off
configuration and make targets left main with it. They stay at commit
67d68f8, from which ``make signoff-1.1`` rebuilds release 1.1.

The fold
--------

The four patches were applied to main's tree in their order with
``patch -p1`` (commit 41339a0). ``make eco-src`` of commit 67d68f8, in a
clean export of that commit, wrote the reference copy, and every changed
file was compared with it::

  02743fb7cf7980e329ce447b29f8840d40ad5e01768592f70e34c9c48f11f7c0  model/manuka/band.py
  d71cc6c6eb7d314b77f15a2ce9ed3094739fbf88ee904029433ae9b5f5f11adb  model/manuka/formats.py
  0bad7cc909a9ea224c038dbdda5f6e17fea12397185263db897543bb086eee7f  model/test_model.py
  d8b62518b82abddf16d3643d0c1d0a46122cb41d5c77d7b1f14084d92739777e  rtl/top/axil_regs.sv
  7dd24890ef81be7409d9aeeb1a3ae92853175f726369cddc1ef903b766f3e57f  rtl/top/dispatch.sv
  f473736993049b6a59e5c87783bfa43bc397456f76cab3a50bc1fb6eeacced81  rtl/top/manuka_rast.sv
  49bbab060985bea67a458b759024dcebf243dbae7640b9af2d4eb0c6ff568493  tests/cases/config/bands.hex
  a57181e1d435d47f37e04ec9acbab55d0134009b0563eec1f2e1809c8dece110  tests/cases/config/beats.hex
  bc964623dbd8341a4615740102671df56363bc7d65f405cbef73066241eddfd6  tests/cases/config/pixels.hex
  1a786f25bea5f2a765fa575c8374c51e8d516a7a1aefd2b567c45fa41df18f29  tests/cases/config/tiles.hex
  8d0f6d069c2fcb62140a9f76de0c2f02e1a49b0d2fd0db1bd66453d73634ba16  tests/cases/cull/bands.hex
  66f7256507671251d20c63d1b01c8171ba7b2b9cd7e6872046e0659a68845a89  tests/cases/empty/bands.hex
  11253d062e71c7fdab22a6322ac0b114294d3a89e745397e954e484208ade7ed  tests/cases/empty/beats.hex
  759298ffec8e2595bb116af42cc24e3fa36424f4c3ed30f9bf20fc024c76291e  tests/cases/empty/tiles.hex
  626bb46fceb971a5af34835de8676fb4714eb457f4fbc2869d9ef34cf77d9d1d  tests/cases/idle/bands.hex
  fc1ca9e12942dda69f7658e311faa6a8e6935251fe67eb4241b38fdf9bc08115  tests/cases/mbist/bands.hex
  a0c1dd5c19fba8729e04a28562c30603df1514ff9fd6ae921986538de86bb31b  tests/cases/one_partition/bands.hex
  4dfaee6a7653a2b94da644ef62044ecf7b12617c4fa5c9775a5bf52bfc5b36b2  tests/cases/overflow/bands.hex
  815bc52a83c34aa638aba1da6a51e48a666bd9257166f84fe4257c06af1674e9  tests/cases/resets/bands.hex
  b3d89bdd8862b705a19c7341e45dcc49dfeb8652067425d17a8885aa704f9875  tests/cases/resets/beats.hex
  93c0d75ea4a021d61c0eb574fc3034d59bcfa951a9cc9bcc05461c7efbdf6e3a  tests/cases/resets/tiles.hex
  a5a0fb8ce39f67cf9a580a815d964db25d0617ab0d91f5aebf579cf19446bbc2  tests/cases/small/bands.hex
  6d5883a8ffc323e9ed3769884c0aa122341a6ef3ffd965ede9f1ded0d7693ac5  tests/cases/stalls/bands.hex
  0f1e1fc97e648d045f9e24f8c9dc685593600b4316fe72f4bbf171ede86b1b5b  tests/cases/uneven/bands.hex
  d26c2d651580bc98c1415282bab898863916076c4a7891ef623e8be7668bf377  tests/cases/workload/bands.hex
  8a4ba7aa81b6acb96a90e178cfe537ec08effe79744669627d40f3875c0ddb73  tests/gen_cases.py
  86b86cb518045ccb35d1095e1da7855393d220f22f9892c2f46feed999946e5c  tests/unit/top/axil_regs_tb.sv
  5b1f98c12b1b1d85e99f7f2c4d46c22bda43b66adccd69d81ebe588bf5a1575b  tests/unit/top/dispatch_tb.sv

(sha256 of each file on main, each equal to the copy's.) ``diff -r`` of
``rtl``, ``model`` and ``tests`` against the copy finds no other
difference, so every RTL, model, case and unit-bench file equals the
patched copy byte for byte. The testbench differs from the copy's only
where it reads its cases from ``tests/cases`` again::

  43a44,47
  >   // The bench runs from the project's root, where tests/cases holds release
  >   // 1.0's cases, so release 1.1's are read from the patched copy.
  >   localparam string CASES = "build/eco/src/tests/cases/";
  >
  2149c2153
  <     folder = {"tests/cases/", test_name, "/"};
  ---
  >     folder = {CASES, test_name, "/"};
  2156c2160
  <       error($sformatf("no case files for %s under tests/cases", test_name));
  ---
  >       error($sformatf("no case files for %s under %s", test_name, CASES));

(``diff`` of commit 41339a0's ``tb/manuka_tb.sv`` against the copy's; its
sha256 is 969df26b..., the copy's b9933cc6....)

What left main: ``eco/`` (the four patches, the change finder, the ECO, its
threshold-swap and final stages, the design description of the copy),
``signoff/manuka_rast_eco.toml``, the ``eco-*`` and ``signoff-1.1`` make
targets and release 1.1's five CI groups, the checks' choice of testbench
(``CHECKS_BENCH``) and the rows of ``manuka_rast_eco`` in
``runs/signoff.csv``. The top's sign-off settings, which release 1.1 had
split into a file that both configurations included, are one file again,
equal to the configuration of commit 822010d. The flat-timing check keeps
its count of spare flops, since release 1.2 will have spare cells. No flow,
constraint or check script changed otherwise.

The testbench beyond the fold
-----------------------------

The testbench of this job's last commit is held fixed during release 1.2's
timing and power work, so what was due went in now. Nothing was taken out
or loosened.

- Every SRAM clock must stop while no band is in flight. The SRAM models
  (generated by ``tb/models/gen_models.py``) add the edges at their clock
  pins to a counter that the three models share, and the bench requires the
  count to stay still over the last 32 of the 40 cycles that it waits at
  the end of every run, and in the ``idle`` run over the 492 cycles before
  its first band and its 2,000 idle cycles. This follows the
  specification's clock gating section (a waiting partition has its clock
  stopped, and with no band in flight the top's unit gates stop the splat
  table), and it catches the top's mutant survivor 14, whose partition
  clock gate stays open while it waits.
- A clear of ROW_RANGE must leave TABLE_OVF and LIST_OVF set (``overflow``).
- A STATUS read taken at the edge at which a ROW_RANGE clear takes effect
  must return the flag still set (``config``).
- The whole STATUS word is compared at the end of every run, so the bits
  above ROW_RANGE must read 0.

Each new check was seen to fail on a scratch copy of the RTL with the fault
that it is for, and to pass on main:

==========================================  ===========================================  ================
Scratch copy of the RTL                     Failing check                                Runs that fail
==========================================  ===========================================  ================
``busy`` of ``pixel_out`` tied high         ``768 SRAM clock edges in 32 cycles with no  all 12
                                            band in flight``
a write of bit 4 also clears bits 0 and 1   ``overflow``'s STATUS read                   ``overflow``
the read path sees the clear an edge early  ``STATUS read at the edge of a ROW_RANGE     ``config``
                                            clear returned the flag cleared``
bit 5 of STATUS mirrors ROW_RANGE           the end-of-run STATUS compare                ``empty``,
                                                                                         ``cull``
==========================================  ===========================================  ================

A monitor of each partition's gated clock, bound into ``tile_renderer``,
was tried first and is not part of the bench, since sign-off's design check
rejects a bench that reaches inside the design::

  fail bench/inside: 1 places where the bench reaches inside the design: tb/partition_clock_monitor.sv:92 bind tile_renderer

It showed a gap between the RTL and the specification's rule that the SRAM
check can't see: a partition whose last tile leaves during another
partition's pass keeps its clock until that pass ends, because its gate
enable holds for ``rec_valid_q``. In the ``uneven`` run this clocked a
partition with no tile eight times, for 10 to 79 cycles. The RTL is
unchanged, and the gap is an open item.

Runs on main
------------

==============================================  ===========================================
Run                                             Result
==============================================  ===========================================
``make model-test``, ``make check-cases``,      63 passed; 48 passed, 0 failed; 5 suites
``make unit``                                   passed, 0 failed
sign-off lock, design and bench, top            pass, 17 of 17 items, every figure as before
sign-off lock, design and bench, partition      pass, 15 of 15 items
sign-off coverage, top                          lines 99.784% (1,851 of 1,855), branches
                                                99.441% (889 of 894), as before the new checks
sign-off mutants, top                           30 of 30 (100%) and 19 of 20 (95%); before the
                                                new checks 29 of 30 and 19 of 20, on the same
                                                53 mutants drawn
==============================================  ===========================================

The bench with the new checks also ran on release 1.1's routed netlists
(run P's, which are revision 0x02's), in the project's own gate-level
simulation, and with the SRAM models that carry faults:

==============================================  ===========================================
Run                                             Result
==============================================  ===========================================
``checks/mbist_netlist.py`` on run P's ECO'd    ``BENCH PASS``, ``mbist_done`` after 5,126
top and partition netlists                      cycles, 5,120 enables on each of the 28
                                                SRAMs under BIST, ``mbist_netlist: PASS``
``checks/power.py --only idle`` on the same     ``BENCH PASS``, idle window 10,463 to
netlists, without parasitics                    12,339 ns as before; the check itself
                                                reports the other windows not run, as
                                                ``--only`` makes it
``tests/mbist_faults/run.sh``                   ``mbist faults: 33 passed, 0 failed``
==============================================  ===========================================

The workload, one-partition and feed-through windows were not run on
netlists, nor sign-off's gate-level group, which needs release 1.2's
build.

The one survivor is the projection unit's ``last_column_q`` mutant, which
has its equivalence proof (``runs/mutant_survivors.rst``); its number was
103 in one run and 110 in another on the same draw. The partition's
mutants were not run again.

CI (``.ci/run``) on a clean clone of commit fa41316 with an empty HOME,
beside the gate-level runs above, passed its nine groups in 813 s::

  ci: unit         passed   425 s
  ci: bench        passed   365 s
  ci: coverage     passed   191 s
  ci: mutants      passed   623 s
  ci: flow         passed   622 s
  ci: early        passed   187 s
  ci: ci-flow      passed   47 s
  ci: 9 passed, 0 failed

On a clean clone of 5af0980, with the machine otherwise idle, CI passed the
same nine groups in 748 s (mutants 553 s, the longest group).
