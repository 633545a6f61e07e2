Release 1.1
===========

Release 1.1 is commit a875933. It keeps the bank of release 1.0 and narrows
the top's spine from 45.36 um to 23.76 um (runs record "Spine of release
1.1", specification section Floorplan). A clean clone of a875933 itself,
with an empty build folder, ran ``make signoff`` on 8 threads: both levels
to GDS, the bank's whole sign-off at FF and as the variant
``shakuhachi_bank-SS`` at SS (side by side on 4 threads each), the top's at
SS, power and IR drop of the top at FF, and ``make checks``. Beside it, the
bank's sign-off ran with ``--release`` on 4 threads. ``make handoff``,
``make pictures``, ``make worst-paths`` and ``make check-bank-release``
against a build of release 1.0 (commit a125db2, built from its own clone)
followed on the same build. With the release run of the bank and a CI run of the same commit beside
it, ``make signoff`` took 92 minutes, ``make handoff`` 6 and
``make pictures`` 1.5. The sign-off record (``runs/signoff.csv``) had been
renewed by ``make signoff-record`` on the working build of the same layout,
and every figure of this run equals that run's. The clone's tree was still clean
afterwards.

Verdicts
--------

::

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS shakuhachi_bank-SS: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   OPEN  drc          3 of 4 items passed, 1950 s
           fail rule/M4.W.3: 760 of 'M4 vertical width may not be an even integer multiple of its minimum width'
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN shakuhachi (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults

   signoff run signoff/shakuhachi_bank.toml --release
   SIGNOFF PASS shakuhachi_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The bank is signed off, and also passes the release bars. The top is open
on the pending tool row alone, tried again with signoff 1.6d, and the check
that stands in for it passed:

::

   macro pin markers: 1184 M4 supply pin shapes of 8 SRAMs in 4 banks
   macro pin markers: 928 M4.W.3 markers, 928 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

The goals include the top's die area of at most 52,600 um2. The record
check compared every figure with ``runs/signoff.csv`` at all three whole runs
and passed. Every check of ``make checks`` passed.

Release 1.0 and 1.1
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 (a125db2)
     - Release 1.1 (a875933)
   * - Top die
     - 294.192 x 192.24 um (56,555 um2)
     - 272.592 x 192.24 um (52,403 um2), goal 52,600 um2
   * - Spine, channels
     - 45.36 um, 10.8 um
     - 23.76 um, 10.8 um
   * - Bank die and utilization
     - 122.256 x 88.56 um, 54.2 %
     - unchanged
   * - Setup at SS, bank and top
     - +81.3 ps, +53.7 ps
     - +81.3 ps, +54.4 ps
   * - Hold at FF, bank and top
     - +11.9 ps, +13.2 ps
     - +11.9 ps, +14.1 ps
   * - Flat across both levels, setup SS and hold FF (func)
     - +29.4 ps, +8.4 ps
     - +56.8 ps, +12.3 ps
   * - Shift setup at SS, bank and top; flat
     - +4611 ps, +446.5 ps; +434.8 ps
     - +4611 ps, +489.8 ps; +480.9 ps
   * - Static IR drop of the top, VDD / VSS at SS
     - 1.03 % / 1.69 %
     - 1.91 % / 1.96 %
   * - Static IR drop of the top, VDD / VSS at FF
     - 0.74 % / 1.22 %
     - 1.38 % / 1.42 %
   * - Static IR drop of the bank, worse rail at SS and FF
     - 0.155 %, 0.172 %
     - 0.155 %, 0.172 %
   * - Both levels together, worse rail, SS and FF
     - 1.84 %, 1.38 %
     - 2.11 %, 1.58 %
   * - Bumps a rail (VDD / VSS)
     - 39 / 38
     - 35 / 35
   * - Power of the checker at SS and FF
     - 222.3 mW, 242.3 mW
     - 222.2 mW, 242.1 mW
   * - Clock insertion of ``clk`` at the top, SS and FF
     - 392.0 ps, 209.8 ps
     - 381.6 ps, 197.7 ps
   * - Clock skew at the top, SS; bank registers against the spine's
     - 7.0 ps; within 33.6 ps
     - 5.5 ps; within 41.2 ps
   * - Top's wire length, wire capacitance
     - 140,361 um, 21.78 pF
     - 123,981 um, 18.37 pF
   * - Top's placed logic cells, physical-only cells
     - 16,711, 35,687
     - 16,637, 25,407
   * - Checker's placed logic cells, physical-only cells
     - 114,735, 174,975
     - 114,661, 164,695
   * - Synthesized cells, bank and top; bank's placed logic cells
     - 21,583 and 9,889; 24,506
     - 21,583 and 9,889; 24,506
   * - Power of a bank at SS and FF
     - 54.3 mW, 58.6 mW
     - 54.3 mW, 58.6 mW
   * - Coverage, lines and branches, both levels
     - 100 %, 100 %
     - 100 %, 100 %
   * - M4.W.3 markers at the top (sampled windows)
     - 812 (120 of 600)
     - 760 (112 of 560)
   * - Checker views against the routed top
     - 7,536 arcs, worst 6.0 ps
     - 7,536 arcs, worst 5.5 ps
   * - Probe to squash, insert to result, throughput
     - 8, 7, 100 % and 100 %
     - 8, 7, 100 % and 100 %
   * - SLVT share, bank / top / design
     - 2.7 / 3.4 / 2.8 %
     - 2.7 / 3.0 / 2.7 %
   * - Mutants, all and control, bank / top
     - 29 and 20 / 28 and 20
     - 29 and 20 / 28 and 20

Every figure of release 1.0 holds. The top's IR drop rose with the smaller
outline, which carries fewer bumps for the same current, and stays within
its 2.7 % share. Power and IR drop rest on the register file's typical
view, and the top's timing on the bank's abstract, so they are estimates.

The bank is unchanged
---------------------

No file that the bank's build reads differs between a125db2 and a875933:
``git diff a125db2 a875933`` over the RTL, the bank's constraints, its flow
settings and scripts, the scan and route scripts, ``tools/`` and the bank's
sign-off files prints nothing, and the make file changes only the top's
floorplan inputs and bump check, the list of tests and two new report
targets. The bank's four stage stamps, which
hash the content of every input of each stage, are equal in both builds.
``make check-bank-release`` then compared the bank of this build with the
build of a125db2:

::

   file, then the first 12 digits of its sha256 in release 1.0 and in release 1.1
   views/shakuhachi_bank.lef                            c7ea8e7e2eca  c7ea8e7e2eca  PASS equal
   synth/netlist.v                                      6affe567d544  6affe567d544  PASS equal
   shakuhachi_bank_routed.v                             a256ef222eec  a256ef222eec  PASS equal
   results/asap7/shakuhachi_bank/base/6_final.gds       f32236728f0a  ddd1e8c467b3  PASS equal by XOR
   views/shakuhachi_bank_slow.lib                       d22bdc3f01d2  d22bdc3f01d2  PASS equal
   views/shakuhachi_bank_typical.lib                    b94e1e3bb614  b94e1e3bb614  PASS equal
   views/shakuhachi_bank_fast.lib                       1d63cbd1a1bc  1d63cbd1a1bc  PASS equal

   top cell shakuhachi_bank in both
   bounding box (-0.12,0;122.256,88.56) um in both
   34 layers and datatypes, 0 with an XOR or a text that differs
   verdict: PASS, 7 of 7 files equal

Hand-off
--------

::

   handoff check: PASS, 53 files in 4 folders
   306M	build/handoff

The delivered constraints stand alone: each names the register clock pin
that sign-off chose at its corner, read from sign-off's own effective
constraints. ``check-handoff-sdc`` read every delivered file at SS, TT and
FF in both modes in a fresh OpenSTA session with only the hand-off's files
and the kit's Liberty, and compared it with the project's constraints on the
same netlist and SPEF:

::

   shakuhachi_bank func SS: PASS, 212 ports, worst setup +81.348 ps, worst hold +34.134 ps, 0 check_setup lines shared with sign-off's constraints
   shakuhachi_bank func TT: PASS, 212 ports, worst setup +188.352 ps, worst hold +22.765 ps, 0 check_setup lines shared with sign-off's constraints
   shakuhachi_bank func FF: PASS, 212 ports, worst setup +248.144 ps, worst hold +11.866 ps, 0 check_setup lines shared with sign-off's constraints
   shakuhachi_bank shift SS: PASS, 212 ports, worst setup +4611.349 ps, worst hold +34.134 ps, 1193 check_setup lines shared with sign-off's constraints
   shakuhachi_bank shift TT: PASS, 212 ports, worst setup +4718.353 ps, worst hold +22.765 ps, 1193 check_setup lines shared with sign-off's constraints
   shakuhachi_bank shift FF: PASS, 212 ports, worst setup +4778.145 ps, worst hold +11.866 ps, 1193 check_setup lines shared with sign-off's constraints
   shakuhachi func SS: PASS, 632 ports, worst setup +54.432 ps, worst hold +41.367 ps, 8 check_setup lines shared with sign-off's constraints
   shakuhachi func TT: PASS, 632 ports, worst setup +158.732 ps, worst hold +26.171 ps, 8 check_setup lines shared with sign-off's constraints
   shakuhachi func FF: PASS, 632 ports, worst setup +202.030 ps, worst hold +14.083 ps, 8 check_setup lines shared with sign-off's constraints
   shakuhachi shift SS: PASS, 632 ports, worst setup +489.776 ps, worst hold +41.367 ps, 8 check_setup lines shared with sign-off's constraints
   shakuhachi shift TT: PASS, 632 ports, worst setup +720.483 ps, worst hold +26.171 ps, 8 check_setup lines shared with sign-off's constraints
   shakuhachi shift FF: PASS, 632 ports, worst setup +846.267 ps, worst hold +14.083 ps, 8 check_setup lines shared with sign-off's constraints
   PASS in 12 runs

The check was then run on a copy of this hand-off whose top functional file
at SS drops the maximum input delay of ``probe0_addr[5]`` alone, a port far
from the worst path. It failed, while the top's worst setup slack stayed
where it was, so a comparison of the worst slack alone would have passed:

::

   handoff_sdc_check: shakuhachi func SS: FAIL, shakuhachi_func_SS.sdc + scan_off.sdc, 632 ports, 628 with 1255 delays, worst setup +54.432 ps, worst hold +41.367 ps
   handoff_sdc_check: FAIL shakuhachi func SS: probe0_addr[5] lacks the max input delay 530 on clk from g_probe[2].u_buffer.head_request[3]$_DFF_P_/CLK
   handoff_sdc_check: FAIL shakuhachi func SS: probe0_addr[5] setup slack none, sign-off's constraints give +339.297 ps
   handoff_sdc_check: FAIL, 2 faults in 1 runs

Worst paths
-----------

``make worst-paths`` wrote the excerpts in ``release_1_1_worst_paths.rst``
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
       corner's hold repair
   * - Bank, hold at FF
     - +11.9 ps
     - A scan hop from ``tag_s3[13]`` to ``tag_s3[28]``: 39 ps of clock to
       output with no cell between, against a capture clock 17 ps later
   * - Top, setup at SS
     - +54.4 ps
     - ``core3_reject_ready`` to the reject queue of core 3: 765 ps of input
       delay outside, then 253 ps in 5 stages, 182 ps of it in three gates
   * - Top, hold at FF
     - +14.1 ps
     - A scan hop from ``retire_age[23]`` into the reject queue of core 1,
       35 ps of clock to output, capture clock 26 ps later
   * - Flat, setup at SS
     - +56.8 ps
     - A path to a top output port: 270 ps in 5 stages before 765 ps of
       output delay outside
   * - Flat, hold at FF
     - +12.3 ps
     - The same scan hop inside ``u_bank1`` as in the bank's own run, 40 ps
       of clock to output

.. include:: release_1_1_worst_paths.rst

Pictures
--------

``make pictures`` wrote ``bank_routed.png``, ``top_routed.png``,
``bank_congestion.png``, ``top_congestion.png`` and ``top_ir_drop.png``,
which are committed beside this record. The top's congestion map is
OpenROAD's own global route of the routed top's placement on M2 to M7
(``top_congestion.txt``: no overflow, 17.05% of the resources used).

What was not checked
--------------------

* The register file has only a typical view, so every figure through it is
  an estimate.
* Flat timing reads each level's SPEF extracted alone, with no coupling
  between the top's wires and the banks'.
* The DRC deck ran on 36 of the bank's 117 windows and 112 of the top's 560.
* The gate-level scan and reset simulations ran without cell delays.
* Three mutants survive (top 23 and 24, bank 11), as in release 1.0.
* In a plain OpenSTA session the bank's shift mode leaves the 760 registers
  behind clock gates untimed, and the top leaves the resets' first
  synchronizer stages unconstrained, with sign-off's constraints and the
  delivered ones alike. The hand-off check lists those endpoints and can't
  compare their paths.
* The bank was not built again from a125db2's inputs inside this clone: its
  equality rests on the unchanged inputs, the equal stamps and the
  comparison with the separate build of a125db2.
