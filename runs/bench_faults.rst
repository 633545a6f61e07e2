Planted faults in CI
====================

Sign-off's faults check plants each patch of ``tests/faults/`` in a copy of
the project, and each must fail a check or a test that passes without it;
here each failed a bench run. The run below is the faults check of ``make
test`` in CI on a clean clone of cfa075b with an empty HOME (7 threads; the
whole CI run passed in 774 s). The RTL, constraints and flow are release
1.5's (4b9f821), unchanged.

.. code-block:: text

   signoff run -j 7 signoff/shakuhachi.toml --only lock,design,bench,mutants,coverage,faults --out build/signoff-test
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        16 of 16 items passed, 81 s
   PASS  coverage     3 of 3 items passed, 86 s
   PASS  mutants      2 of 2 items passed, 378 s
           note: survivor 24 (all): rtl/lib/sram_64x64_1r1w.sv:13: u_bank3.g_way_memory[0].u_sram.read_enable stuck at 1 at pin ren_in of u_bank3.g_way_memory[2].u_sram.u_macro
   PASS  faults       12 of 12 items passed, 268 s

Coverage read 705 of 705 lines and 249 of 249 branches, and the mutants
29 of 30 (all) and 20 of 20 (control), as in the release 1.5 run.

.. list-table:: Faults and the run that caught each (report.json of that run, first error)
   :header-rows: 1
   :widths: 28 16 56

   * - Fault
     - Caught by
     - First error
   * - ``way_distance_halved``
     - ``test=squash``
     - cycle 7235: core 0 missed squash: expected age 70 or older for probe
       port 0 line 0000880080 accepted at edge 7225 (pointer 412), seen last
       squash age 71
   * - ``squash_passed_one_sample``
     - ``test=squash``
     - cycle 5025: core 0 expected squashes 428, seen 38
   * - ``inject_arm_in_main_reset``
     - ``test=main_reset``
     - cycle 2398: register 10 expected 0000, seen 0001
   * - ``in_order_never_set``
     - ``test=in_order,map_out``
     - cycle 176: expected a reject at cycle 176, seen none
   * - ``in_order_mark_lost``
     - ``test=latency``
     - cycle 1639: expected a reject at cycle 1639, seen none
   * - ``in_order_ring_reset_keeps``
     - ``test=in_order,map_out``
     - cycle 4560: core 0 insert age 451: expected no reject
   * - ``in_order_counted_as_timeout``
     - ``test=in_order,map_out``
     - cycle 825: FULL_REJECT + TIMEOUT_REJECT expected 0, seen 0 + 97
   * - ``map_out_never_set``
     - ``test=latency``
     - cycle 1639: expected a reject at cycle 1639, seen none
   * - ``map_out_ring_reset_keeps``
     - ``test=in_order,map_out``
     - cycle 4560: core 1 insert age 471: expected no reject
   * - ``map_out_wrong_byte``
     - ``test=latency``
     - cycle 1197: core 0 insert age 4: expected no reject
   * - ``map_out_mark_lost``
     - ``test=latency``
     - cycle 1639: expected a reject at cycle 1639, seen none
   * - ``map_out_tail_flag_lost``
     - ``test=in_order,map_out``
     - cycle 15140: core 0 squash: expected an age of a live offender of an
       accepted probe, seen age 178 (pointer 177)

``way_distance_halved`` gives the bank's oldest select each way's distance
from the retire pointer without its lowest bit. The squash run's oldest-select
test writes two loads of one core on one line of an empty set, younger first,
at distances that differ in one bit alone, for each of bits 0 to 7, and
expects the older in the squash. Only its bit-0 cases can show this fault,
where an even distance and the next one tie and the lower way, the younger,
wins; its cases of bits 1 to 7 are aimed at a fault in those bits, and no
fault of those bits is planted. The test rests on the bank taking the lowest
free way, which puts the younger load in the lower way.

The bank's sign-off reads the same bench, with the bank tested through the
top. Its bench and coverage checks were run alone in the working checkout at
74b4780, with no uncommitted change (build folder of that checkout, not a
clean clone):

.. code-block:: text

   signoff run -j 8 signoff/shakuhachi_bank.toml --only bench,coverage --out build/signoff-bank-bench
   PASS  bench        15 of 15 items passed, 52 s
           note: tested through a level above, as shakuhachi_tb.dut.u_bank0, shakuhachi_tb.dut.u_bank1, shakuhachi_tb.dut.u_bank2, shakuhachi_tb.dut.u_bank3
   PASS  coverage     3 of 3 items passed, 82 s
   figures: bench_probe_throughput_pct=100 bench_insert_throughput_pct=100 bench_probe_to_squash_cycles=8 bench_insert_to_result_cycles=7
   SIGNOFF PARTIAL shakuhachi_bank (not signed off): 2 passed; not run: lock, design, mutants, ...

Coverage items of that report: lines 218 of 218, branches 61 of 61. The
bank's mutant check was not run on this bench.

CI on a clean clone of 7ef005b with an empty HOME also passed (723 s, faults
12 of 12 in 245 s).
