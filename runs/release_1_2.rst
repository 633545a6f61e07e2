Release 1.2
===========

Release 1.2 is commit b90d37b: release 1.1 with the in-order mode added by
a functional ECO on the routed top (specification section "Release 1.2
ECO", run record "In-order ECO on the routed top"). The bank is that of
releases 1.0 and 1.1.

The release run
---------------

A clean clone of b90d37b with an empty build folder ran ``make signoff`` on 8
threads: both levels of release 1.1 to GDS, ``make eco`` on the rebuilt top
(synthesis of the patched RTL, the patch script, placement, repair and
routing of the new cells only, extraction and GDS), the frozen table's
check against the patch, the bank's whole sign-off at FF and as the variant
``shakuhachi_bank-SS`` at SS (side by side on 4 threads each), the changed
top's sign-off at SS, power and IR drop of the changed top at FF, and ``make
checks`` on the changed top. Beside it, once the bank's views and the
changed top existed, the bank's sign-off ran with ``--release`` on 4 threads.
``make handoff``, ``make pictures``, ``make worst-paths``, ``make
check-lef-tracks``, ``make check-bank-release`` and ``make check-top-release``
followed on the same build, the last two against a clean build of release
1.1 (commit a875933 in its own clone, ``make route-top abstract-bank`` on 8
threads). ``make signoff`` took 49 minutes with the bank's ``--release`` run
beside it, ``make handoff`` 3, ``make pictures`` under 1, ``make
check-bank-release`` 2 and ``make check-top-release`` 12; the build of
release 1.1 took 3. The clone's tree was still clean afterwards.

Two earlier release runs of the same design files stopped in ``make
handoff``, each on a fault of the hand-off's own scripts, and each fault was
fixed before the next run:

* the run of 0e3eb29: the summary script did not read a pending row under a
  key without a colon, as the project's own checks are listed (fixed in
  4676f51);
* the run of 0a93eec: the completeness check expected the changed top's
  sign-off reports to be named after the level, ``shakuhachi``, while they
  carry their configuration's name, ``shakuhachi_eco`` (fixed in c992033).

In both, ``make signoff`` had completed with the verdicts below. The run of
0a93eec, on this machine, gave every figure of this record but one: sign-off
caught 28 of the top's 30 mutants there, against 29 here (section "What was
not checked"). A first start of that run was stopped after 45 minutes,
because its clone lay where sign-off found no specification lock to compare
(its lock check was not applicable); it was started again in an empty build.
The first release run, of ef8a1f3, had stopped at the record check on a
power figure recorded from a trial run (fixed in 9fed617).

Verdicts
--------

::

   SIGNOFF PASS shakuhachi_bank-SS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  frozen       10 of 10 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 64 s
   PASS  bench        16 of 16 items passed, 232 s
   OPEN  drc          3 of 4 items passed, 1077 s
           fail rule/M4.W.3: 760 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (36.5 ...
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1112 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       4 of 4 items passed, 83 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN shakuhachi_eco (not signed off): 31 passed; open: drc; not applicable: antenna, rebuilt

   signoff run signoff/shakuhachi_bank.toml --release
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The two lines under ``mutants`` are that check's items in the top's
report. The bank is signed off, and also passes the release bars. The
changed top is
open on the pending tool row alone, as release 1.1's top is: the same 760
M4.W.3 markers in the same 112 sampled windows, tried again with signoff
1.6d. The check that stands in for it passed:

::

   macro pin markers: 1184 M4 supply pin shapes of 8 SRAMs in 4 banks
   macro pin markers: 928 M4.W.3 markers, 928 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

The record check compared every figure with ``runs/signoff.csv`` in all
three whole runs and passed. Every check of ``make checks`` passed: the scan
shift through all 48 chains of the checker (18,152 flops, the 36 new
registers left out as the specification says) and the bank's 10 at gate
level, the
four-state reset check of both levels, the static checks (pins, layers,
chains, utilization, channels, clock skew and balance, SLVT share), flat
timing (8 of 8 runs), the bench figures of the changed design (12 runs), the
cell report, the SRAM pin marker check, the IR budget of both levels and the
checker's views against the routed top (7,536 arcs, none out of tolerance).

The ECO
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure (sign-off ``frozen`` and ``goals``)
     - Release 1.2 run
   * - Cells added (goal: at most 1,954, twice the patch's own cones)
     - 442: 366 from the patch, the rest added by the repair of the new cells
       and touched nets
   * - Cells removed (goal: at most the 245 that the patch script swept)
     - 245
   * - Cells resized
     - 0
   * - Cells moved (goal: at most 0)
     - 0
   * - Nets rerouted
     - 1,492 counted by sign-off as rerouted; the router routed 1,158 nets
       again
   * - Frozen: ports, pins, pin order, outline, placement, clock tree, M8,
       V8, M9
     - 10 of 10 items passed; the except entries (245 removed cells, 36 new
       clock tree sinks) all match a change
   * - Faults of the new logic that the bench must fail
     - 4 of 4 caught by the ``in_order`` run

The patch script proved the 101 changed registers to be exactly those that
``eco/changed_registers.txt`` names, with 36 new registers, 330 gates copied
and 320 released nets reused (3,138 proofs, none undecided). At global route
the changed top had setup +25.6 ps at SS and hold +12.7 ps at FF in the
flow's own session, with no overflow; one detailed routing round left no
violation.

Release 1.1 and 1.2
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (a875933)
     - Release 1.2 (b90d37b)
   * - Top die
     - 272.592 x 192.24 um (52,403 um2), goal 52,600 um2
     - unchanged
   * - Setup at SS, bank and top
     - +81.3 ps, +54.4 ps
     - +81.3 ps, +35.2 ps
   * - Hold at FF, bank and top
     - +11.9 ps, +14.1 ps
     - +11.9 ps, +10.9 ps
   * - Flat across both levels, setup SS and hold FF (func)
     - +56.8 ps, +12.3 ps
     - +41.9 ps, +11.6 ps
   * - Shift setup at SS, bank and top; flat
     - +4611 ps, +489.8 ps; +480.9 ps
     - +4611 ps, +433.6 ps; +423.0 ps
   * - Static IR drop of the top, VDD / VSS at SS
     - 1.91 % / 1.96 %
     - 1.91 % / 1.96 %
   * - Static IR drop of the top, VDD / VSS at FF
     - 1.38 % / 1.42 %
     - 1.38 % / 1.42 %
   * - Static IR drop of the bank, worse rail at SS and FF
     - 0.155 %, 0.172 %
     - 0.155 %, 0.172 %
   * - Both levels together, worse rail, SS and FF
     - 2.11 %, 1.58 %
     - 2.11 %, 1.58 %
   * - Power of the checker at SS and FF
     - 222.2 mW, 242.1 mW
     - 222.3 mW, 242.3 mW
   * - Power of a bank at SS and FF
     - 54.3 mW, 58.6 mW
     - 54.3 mW, 58.6 mW
   * - Clock insertion of ``clk`` at the top, SS and FF
     - 381.6 ps, 197.7 ps
     - 387.2 ps, 200.1 ps
   * - Clock skew of the top's registers at SS; bank registers against the
       spine's
     - 5.5 ps; within 41.2 ps
     - 17.6 ps; within 54.5 ps (limit 60 ps)
   * - Bank utilization, channels between north and south banks, bank
       clock skew at SS (``make checks``)
     - 54.2 %, 10.8 um, 12.5 ps
     - 54.2 %, 10.8 um west and east, 12.5 ps
   * - Top's wire length, wire capacitance
     - 123,981 um, 18.37 pF
     - 133,923 um, 20.76 pF
   * - Top's registers, synthesized cells
     - 2,116, 9,889
     - 2,152, 9,900 (patched RTL)
   * - Top's placed logic cells, physical-only cells
     - 16,637, 25,407
     - 16,834, 25,460
   * - Checker's placed logic cells, physical-only cells
     - 114,661, 164,695
     - 114,858, 164,748
   * - SLVT share, bank / top / design
     - 2.7 / 3.0 / 2.7 %
     - 2.7 / 4.0 / 2.9 %
   * - Probe to squash, insert to result, throughput
     - 8, 7, 100 % and 100 %
     - 8, 7, 100 % and 100 %, in-order rejects included
   * - Coverage, lines and branches
     - 100 %, 100 %
     - 100 % of 690 lines, 100 % of 247 branches of the patched RTL
   * - Mutants, all and control, bank / top
     - 29 and 20 / 28 and 20
     - 30 and 20 / 29 and 20 (top on the patched RTL); sign-off proved
       bank mutant 11 and top mutant 23 equivalent and drew others
   * - M4.W.3 markers at the top (sampled windows)
     - 760 (112 of 560)
     - 760 (112 of 560)
   * - Checker views against the routed top
     - 7,536 arcs, worst 5.5 ps
     - 7,536 arcs, worst 6.0 ps
   * - Hand-off constraints read alone
     - 12 runs pass
     - 12 runs pass, every sign-off endpoint within 1 ps

Every figure of release 1.1 holds on the changed top. The setup slack fell
by 19.2 ps on the path from ``core0_insert_valid`` into
``g_insert[0].u_buffer.head_request[2]``, whose cone the ECO had to change
(run record "In-order ECO on the routed top", section Timing). The top's
skew rose because the 36 new registers load six leaves of the frozen clock
tree. Power and IR drop rest on the register file's typical view, and the
top's timing on the bank's abstract, so they are estimates.

Release 1.1 rebuilt
-------------------

The ECO starts from the routed top of release 1.1 that make rebuilds from
the frozen files. ``make check-top-release`` compared that top in this build
with the clean build of a875933:

::

   file, then the first 12 digits of its sha256 in release 1.1 and in this build
   shakuhachi/synth/netlist.v                              f284cfffa038  f284cfffa038  PASS equal
   shakuhachi/shakuhachi_routed.v                          a308095cf710  a308095cf710  PASS equal
   shakuhachi/results/asap7/shakuhachi/base/6_final.v      2286bc13f4ce  2286bc13f4ce  PASS equal
   shakuhachi/shakuhachi_routed.def                        bb4f47c44413  bb4f47c44413  PASS equal
   shakuhachi/results/asap7/shakuhachi/base/6_final.def    ed5c1a25202f  ed5c1a25202f  PASS equal
   shakuhachi/results/asap7/shakuhachi/base/6_final.odb    990c0fec3269  990c0fec3269  PASS equal
   shakuhachi/results/asap7/shakuhachi/base/6_final.gds    391e868cead4  ca0f58c92ac1  PASS equal by XOR

   top cell shakuhachi in both
   bounding box (-0.12,-0.16;272.712,192.36) um in both
   verdict: PASS, 7 of 7 files equal

The report's layer table lists 47 layers and datatypes, each with an empty
XOR and no text that differs.

The bank is unchanged
---------------------

``make check-bank-release`` compared the bank of this build with the same
build of a875933:

::

   file, then the first 12 digits of its sha256 in release 1.1 and in release 1.2
   shakuhachi_bank/views/shakuhachi_bank.lef                     c7ea8e7e2eca  c7ea8e7e2eca  PASS equal
   shakuhachi_bank/synth/netlist.v                               6affe567d544  6affe567d544  PASS equal
   shakuhachi_bank/shakuhachi_bank_routed.v                      a256ef222eec  a256ef222eec  PASS equal
   shakuhachi_bank/results/asap7/shakuhachi_bank/base/6_final.gds758f4be4a895  c9abe8491454  PASS equal by XOR
   shakuhachi_bank/views/shakuhachi_bank_slow.lib                d22bdc3f01d2  d22bdc3f01d2  PASS equal
   shakuhachi_bank/views/shakuhachi_bank_typical.lib             b94e1e3bb614  b94e1e3bb614  PASS equal
   shakuhachi_bank/views/shakuhachi_bank_fast.lib                1d63cbd1a1bc  1d63cbd1a1bc  PASS equal

   top cell shakuhachi_bank in both
   bounding box (-0.12,0;122.256,88.56) um in both
   verdict: PASS, 7 of 7 files equal

Hand-off
--------

::

   handoff check: PASS, 53 files in 4 folders
   311M	build/handoff

The delivered constraints stand alone. ``check-handoff-sdc`` read every
delivered file at SS, TT and FF in both modes in a fresh OpenSTA session with
only the hand-off's files and the kit's Liberty, and compared it with the
project's constraints on the same netlist and SPEF, endpoint by endpoint.
In the bank's shift mode it now also times the 3,040 endpoints behind clock
gates (run record "Registers behind clock gates in shift mode"):

::

   shakuhachi_bank func SS: PASS, 212 ports, setup +81.348 ps, hold +34.134 ps, 17202 of 17202 endpoints within 1 ps
   shakuhachi_bank func TT: PASS, 212 ports, setup +188.352 ps, hold +22.765 ps, 17202 of 17202 endpoints within 1 ps
   shakuhachi_bank func FF: PASS, 212 ports, setup +248.144 ps, hold +11.866 ps, 17202 of 17202 endpoints within 1 ps
   shakuhachi_bank shift SS: PASS, 212 ports, setup +4578.691 ps, hold +34.134 ps, 17202 of 17202 endpoints within 1 ps
   shakuhachi_bank shift TT: PASS, 212 ports, setup +4693.281 ps, hold +22.765 ps, 17202 of 17202 endpoints within 1 ps
   shakuhachi_bank shift FF: PASS, 212 ports, setup +4753.089 ps, hold +11.866 ps, 17202 of 17202 endpoints within 1 ps
   shakuhachi func SS: PASS, 632 ports, setup +35.234 ps, hold +30.408 ps, 10058 of 10058 endpoints within 1 ps
   shakuhachi func TT: PASS, 632 ports, setup +137.699 ps, hold +20.780 ps, 10058 of 10058 endpoints within 1 ps
   shakuhachi func FF: PASS, 632 ports, setup +190.343 ps, hold +10.889 ps, 10058 of 10058 endpoints within 1 ps
   shakuhachi shift SS: PASS, 632 ports, setup +433.635 ps, hold +30.408 ps, 10038 of 10038 endpoints within 1 ps
   shakuhachi shift TT: PASS, 632 ports, setup +683.705 ps, hold +20.780 ps, 10038 of 10038 endpoints within 1 ps
   shakuhachi shift FF: PASS, 632 ports, setup +820.633 ps, hold +10.889 ps, 10038 of 10038 endpoints within 1 ps
   PASS in 12 runs

``make check-lef-tracks`` read the delivered LEFs against the kit's tracks:

::

   lef tracks: macro shakuhachi of build/handoff/shakuhachi/shakuhachi.lef, 272.592 x 192.240 um
   lef tracks: PASS, grid for R0 MX, none for MY R180; required R0 MX
   lef tracks: macro shakuhachi_bank of build/handoff/shakuhachi_bank/shakuhachi_bank.lef, 122.256 x 88.560 um
   lef tracks: PASS, grid for R0 MX MY R180, none for no orientation; required R0 MY

Worst paths
-----------

``make worst-paths`` wrote the excerpts in ``release_1_2_worst_paths.rst``
beside this record. What limits each:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Path
     - Slack
     - What limits it
   * - Bank, setup at SS
     - +81.3 ps
     - ``rst_n`` to ``probe_valid_b0``: 706 ps of input delay outside, then
       296 ps in 7 stages, 107 ps of it in three hold buffers of the fast
       corner's hold repair (as in release 1.1)
   * - Bank, hold at FF
     - +11.9 ps
     - A scan hop from ``tag_s3[13]`` to ``tag_s3[28]``: 39 ps of clock to
       output with no cell between, against a capture clock 17 ps later (as
       in release 1.1)
   * - Top, setup at SS
     - +35.2 ps
     - ``core0_insert_valid`` to ``g_insert[0].u_buffer.head_request[2]``:
       765 ps of input delay outside, then 257 ps in 8 stages, 160 ps of it
       in five gates, two of them copied by the ECO (``eco_26``, ``eco_27``),
       against a capture clock 52 ps earlier than launch
   * - Top, hold at FF
     - +10.9 ps
     - A released scan hop from ``retire_age[35]`` into
       ``g_core[2].u_squash.held_valid``: 40 ps of clock to output, capture
       clock 30 ps later
   * - Flat, setup at SS
     - +41.9 ps
     - The top's worst path above, with the banks' own parasitics and clock
       trees in place of their abstracts
   * - Flat, hold at FF
     - +11.6 ps
     - The top's worst hold path above, ``retire_age[35]`` into
       ``g_core[2].u_squash.held_valid``, with 0.7 ps more slack than in
       sign-off's run of the top

.. include:: release_1_2_worst_paths.rst

Pictures
--------

``make pictures`` in this run wrote ``bank_routed.png``, ``top_routed.png``,
``bank_congestion.png``, ``top_congestion.png`` and ``top_ir_drop.png``,
which are committed beside this record; each is byte for byte the picture
that the run of ef8a1f3 had written. The top's congestion map is OpenROAD's
own global route of the changed top's placement on M2 to M7
(``top_congestion.txt``: no overflow, 18.44 % of the resources used, against
17.05 % in release 1.1).

What was not checked
--------------------

* The register file has only a typical view, so every figure through it is
  an estimate.
* Flat timing reads each level's SPEF extracted alone, with no coupling
  between the top's wires and the banks'.
* The DRC deck ran on 36 of the bank's 117 windows and 112 of the top's 560.
* The gate-level scan and reset simulations ran without cell delays.
* One top mutant survives (24, an idle SRAM read enable stuck at 1). Sign-off
  proved bank mutant 11 and top mutant 23 (clock gate test pins) equivalent
  in this run, where release 1.1's runs had left them undecided. The proof of
  top mutant 23 is close to its CPU limit: its PDR run proved the property
  in 20 s here, and in the run of 0a93eec it did not finish, which left 28
  of 30 caught there; the bar of 26 holds either way. The mutant draw is not
  aimed at the new logic, which the four faults cover.
* The window's late case, where the synchronizer takes the configuration
  toggle one edge later, is accepted by the bench but was never seen in
  simulation.
* The 36 new registers are not on a scan chain (reason in the
  specification, section "Release 1.2 ECO").
* Under MY and R180 the top's M5 and M7 pins can't both land on the kit's
  tracks (integration notes).
* The top leaves the resets' first synchronizer stages unconstrained in a
  plain OpenSTA session, with sign-off's constraints and the delivered ones
  alike (4 unconstrained endpoints at every corner and mode); the hand-off
  check lists them.
