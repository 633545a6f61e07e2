Release 1.4
===========

Release 1.4 is commit 8b1eda3. It adds the bank map-out (``CONTROL`` bits
11:8, ``VERSION`` 0x0102; interface specification, section "Bank map-out")
to release 1.3's routed top as a change in metal alone, made from release
1.3's spare cells (specification section "Bank map-out"). The bank is
release 1.3's, unchanged. Every cell of both levels keeps its master and
place; only wiring changed. Release 1.3's record is kept as "Release 1.3"
(``release_1_3.rst``).

The release run
---------------

A clean clone of 8b1eda3 under the work folder, with an empty build folder
and an empty home folder, ran ``make signoff`` on 8 threads: release 1.3
built from its own commit e36f0a8 (``make release-start``, which also builds
release 1.2's bank from b90d37b through release 1.3's own release start),
the bank to GDS, the map-out stage on release 1.3's routed top (``make
eco``: map, proofs, edit, route of the changed nets alone, final results),
the bank's whole sign-off at FF and as the variant ``shakuhachi_bank-SS`` at
SS (side by side on 4 threads each), the changed top's sign-off with
``signoff/shakuhachi_eco.toml`` at SS, power and IR drop of the changed top
at FF, and ``make checks``. Beside it, once the bank's views, the changed
top's routed DEF and the release 1.3 build existed, the bank's sign-off ran
with ``--release`` on 4 threads. ``make handoff``, ``make pictures``, ``make
worst-paths`` and ``make window-sweep`` followed on the same build. ``make
signoff`` took 80 minutes, of which the changed top's sign-off took about
26 (drc and mutants, side by side, most of it); the hand-off took 5
minutes, the pictures and worst paths 1 and the window sweep 4. Every
target returned 0.

Two earlier clean-clone runs led to the release commit. The run of 9c30f55
stopped in the bank's sign-off: its frozen check then started from release
1.3's bank, which is byte for byte the final bank of release 1.4, and
sign-off refuses a start equal to the final (``error run: frozen.start is
the final layout itself``). The window sweep of that run also stopped on
bit 8, whose register it looked up in the used-spare list by a function
text that the stage had since prefixed with the register's RTL name.
3455548 fixes both: the bank's frozen check starts from release 1.2's bank,
as release 1.3's did, and the sweep reads the function after the name. The
run of 3455548 then passed everything but the changed top's record (no row
yet for ``shakuhachi_eco`` in ``signoff.csv``) and its drc, which failed
rather than stood open, since the pending row names the configuration
``shakuhachi`` and the changed top's is ``shakuhachi_eco``. 8b1eda3 adds the
record rows, written by ``signoff run signoff/shakuhachi_eco.toml --record
--only bench,size,placement,routing,power,slack,exceptions,constrained,record``
on that run's build, a pending row under the changed top's name, and the
changed nets' slack report (below).

Verdicts
--------

::

   SIGNOFF PASS shakuhachi_bank-SS: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shakuhachi_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       8 of 8 items passed, 59 s
   OPEN  drc          3 of 4 items passed, 1483 s
           fail rule/M4.W.3: 760 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1520 s
           all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  goals        11 of 11 items passed, 0 s
   PASS  faults       9 of 9 items passed, 615 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN shakuhachi_eco (not signed off): 31 passed; open: drc; not applicable: antenna, rebuilt

   signoff run signoff/shakuhachi_bank.toml --release
   SIGNOFF PASS shakuhachi_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

The bank is signed off at both corners and passes the release bars. The
changed top passes 31 checks and is open on the pending tool row alone, as
release 1.3's top is: the same 760 M4.W.3 markers in the same 112 sampled
windows, with signoff 1.6d, tried again in this run. The change leaves M4 of
the bank grid as release 1.3 drew it, and ``check-macro-pin-markers``
stands in and passed:

::

   macro pin markers: 760 M4.W.3 markers in sign-off's list, 760 on SRAM supply pins
   macro pin markers: 928 M4.W.3 markers in the window reports, 928 on SRAM supply pins
   macro pin markers: PASS, every M4.W.3 marker lies on an SRAM M4 supply pin

Mutants: top mutant 23 (``scan_en`` stuck at 1 at a bank clock gate's SE)
survived here, where release 1.3's run proved it equivalent; sign-off's
proof of it sits near its CPU limit, as "Mutant proofs" records, and was
undecided in this run. 28 of 30 remain above the bar of 26. Top mutant 24
survives as before. The bank's sign-off at FF and SS caught 29 of 30 and
20 of 20: bank mutant 11 (``scan_en`` inverted at a clock gate's SE, also in
"Mutant proofs") was left undecided in both, on the same bank for which
release 1.3's record gives 30 and 20.

Frozen, goals and faults
------------------------

Sign-off's ``frozen`` check compared the changed top with release 1.3's
routed top, built from e36f0a8 in the same run
(``build/release_1_3/build/shakuhachi/shakuhachi_routed.def``), and the bank
with release 1.2's bank (``build/release_1_3/build/release_1_2/build/
shakuhachi_bank/shakuhachi_bank_routed.def``), the footprint that releases
1.3 and 1.4 keep:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Items, all with 0 changes
   * - Bank (against release 1.2)
     - ports, pins, pin_order, outline
   * - Top (against release 1.3)
     - base_layers, ports, pins, pin_order, outline, layer/M8, layer/V8,
       layer/M9

``make check-bank-release`` found the bank's routed DEF, routed and
synthesized netlists, LEF and three Liberty views byte for byte equal to
release 1.3's, and its GDS equal by XOR (7 of 7 files). ``make
check-footprint`` passed (8 SRAMs and the bump model as in release 1.3).

The goals held ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 and ``nets_rerouted`` at 378, the bound from the
used-spare list. The 9 faults (the 4 of the in-order logic and 5 of the
map-out logic) each ran the ECO's source build and failed the patched bench,
and ``make check-eco-faults`` showed ``eco/rtl.patch`` applying after each.
The stage's own route check (``check_rerouted``) found 41,413 components
with the same master, place and orientation, 634 ports and both special
nets as in release 1.3, and 16,661 unlisted nets with the same wiring;
``nets_rerouted 378``.

Release 1.3 against 1.4
-----------------------

A slack more than 5 ps below release 1.3's, or an IR drop more than 0.05
points above it, is reported below the table with its path and cause.
Release 1.3's figures are those of its release run of e36f0a8.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.3
     - Release 1.4
     - Change
   * - Setup at SS, func: bank, top, flat
     - +99.2, +54.0, +53.2 ps
     - +99.2, +44.6, +38.3 ps
     - 0, **-9.4**, **-14.9**
   * - Hold at FF, func: bank, top, flat
     - +12.1, +11.2, +11.0 ps
     - +12.1, +11.2, +9.8 ps
     - 0, 0, -1.2
   * - Setup at SS, shift: bank, top, flat
     - +4641, +482.0, +471.5 ps
     - +4641, +429.7, +416.5 ps
     - 0, **-52.3**, **-55.0**
   * - Port budgets
     - met
     - met (``sdc``, ``constrained``, ``slack``)
     -
   * - IR drop, bank, SS and FF, worse rail
     - 0.194 %, 0.205 %
     - 0.194 %, 0.205 %
     - 0, 0
   * - IR drop, top, SS and FF, worse rail
     - 1.972 %, 1.428 %
     - 1.972 %, 1.428 %
     - 0, 0
   * - IR drop, both levels, SS and FF, each rail
     - VDD 2.112 and 1.595 %, VSS 2.155 and 1.620 %
     - VDD 2.112 and 1.595 %, VSS 2.155 and 1.620 %
     - 0
   * - Probe to squash, insert to result
     - 8, 7 cycles at every bank, in-order rejects included
     - 8, 7 cycles at every bank; map-out rejects 7 cycles (16 of 16,
       every core and bank), probes to mapped-out banks 8 cycles
     -
   * - Throughput, every ``CONTROL`` bit 4 to 11 at 0
     - 100 %, 100 %
     - 100 %, 100 %
     -
   * - SLVT share: bank, top, design
     - 1.1, 2.4, 1.3 %
     - 1.1, 2.4, 1.3 %
     -
   * - Coverage, lines and branches (top)
     - 100 %, 100 % (690 lines, 247 branches)
     - 100 %, 100 % (699 lines, 249 branches, patched RTL)
     -
   * - Mutants, all and control: bank, top
     - 30 and 20, 29 and 20
     - 29 and 20 (bank mutant 11 undecided), 28 and 20 (top mutant 23
       undecided)
     -
   * - Faults
     - 4 of 4
     - 9 of 9
     -
   * - Power at the workload, bank SS and FF, checker SS and FF
     - 54.6, 59.0, 223.3, 244.3 mW
     - 54.6, 59.0, 223.3, 244.3 mW
     -
   * - Clock skew at SS and FF, top ``clk``
     - 6.3, 5.1 ps
     - 6.0, 5.3 ps (``check-eco-clocks``)
     -
   * - Placed logic cells: bank, top, checker
     - 25,590, 16,751, 119,111
     - the same (no cell added or removed)
     -
   * - Synthesized cells: bank, top, checker
     - 21,583, 9,900, 96,232
     - 21,583, 10,220, 96,552 (the top from the patched RTL, for the
       equivalence check; the layout keeps release 1.3's cells)
     -
   * - Bank utilization, channel between north and south banks
     - 55.5 %, 10.8 um
     - 55.5 %, 10.8 um (``make checks``)
     -
   * - Checker views against the routed top
     - worst 6.09 ps
     - worst 6.10 ps of 2,512 arcs a corner
     -

Setup at SS, func. The top's worst path is the one of release 1.3,
``core1_insert_valid`` into ``g_insert[1].u_buffer.ready_q`` (+44.6 ps, 765
ps of input delay, then 253 ps in 6 stages). Its gates and wires are as
drawn; its nets' capacitance rose by coupling to the change's new wires
beside them (``_16908_`` 6.97 to 8.01 fF, ``_17668_`` 6.75 to 8.56 fF in
sign-off's extraction, run record "Map-out change on release 1.3's routed
top"). Tried during the stage: tapping each address bit once and giving the
head's free, the tail's valid and the flags local copies (+33.5 ps in the
first build, then +40.1 and +44.6). Not tried: keeping the new wires off
that cone by routing blockages or layer choice in the scratch session.

Flat setup at SS, func. The flat worst path is now
``u_insert_crossbar.last[6]`` into ``g_insert[1].u_buffer.tail_data[0]``
(+38.3 ps flat; sign-off's top reads +49.8 ps on it, against +145.0 ps in
release 1.3). Its net ``_07018_``, core 1's tail-load enable, is one of the
108 released nets that the change taps: it gains an input of the OAI22
``spare_c05_oai22_2`` (core 1's tail flag next state) in cluster ``c05``
through a 7.3 fF wire (0.03 fF before, in the flow's extraction), so its
INVx1 driver ``_14836_`` takes 76 ps, and the buffers after it see the
slower edge. The changed nets' slack report below
finds this net the worst of all 378. Not tried: a free spare buffer at the
tap (``c05`` has none left; ``c02`` and ``c03`` have three each) would take
the wire off the inverter, but the path meets timing by 38 ps and the stage
was not run again for it.

Setup at SS, shift. The top's and flat worst shift paths are the ring
domain's crossing into ``u_counters.read_data[1]``, timed by its 1,176 ps
``set_max_delay`` (+429.7 ps, +416.5 ps flat). The ring's address decode net
``_03622_`` ("ring address 1 of 0 to 3") gains an input of the NAND2
``spare_c15_nand2_3`` (the ring read of ``CONTROL`` bits 11:8), about 45 um
away: 11.5 fF more on the AND2 ``_11448_``, 52 ps on
the path. The same path sets func-mode slack for that crossing too, far
from the worst. Not tried, since it keeps 430 ps.

Hold at FF: the top's +11.2 ps is release 1.3's path and figure. Flat hold
fell by 1.2 ps, within the tolerance, on release 1.3's worst flat path
(``core2_reject_ready`` into ``g_core[2].u_reject.queue_head[1]``, +9.8 ps).
The clock comparison found every latency and skew figure of both clocks
within 2 ps of release 1.3's at SS and FF (36 figures; the largest, +1.9 ps
at SS on ``u_ring_reset_main.meta``), with the clock nets' wiring unchanged.

Changed nets
------------

``make eco-net-slack`` (part of ``make checks``) timed every changed net's
worst path through its driver, setup at SS and hold at FF, on the changed
top and on release 1.3's top, each corner in a session of its own with the
flow's extraction. Its summary:

::

   nets: 378 (202 new, 108 released logic, 68 tie)
   setup at SS: 299 nets timed, worst 38.27 on _07018_ (driver _14836_/Y)
   setup at SS, nets of release 1.3: largest change -337.79 on _05483_ (732.27 to 394.48)
   hold at FF: 299 nets timed, worst 16.14 on eco_core1_addr1_n (driver spare_c05_inv_3/Y)
   hold at FF, nets of release 1.3: largest change -23.83 on net3314 (69.86 to 46.03)
   untimed at SS: 68 nets driven by a tie cell, 11 held by the func mode's case analysis (scan controls)
   net slack: PASS, 0 failures

The 11 nets held by case analysis are scan-enable nets of the chains into
which the used spare flops were stitched. The full table, worst setup first,
is ``build/checks/net_slack/table.txt``; its first rows:

::

   net                              class     setup SS   1.3 SS  hold FF   1.3 FF  driver
   _07018_                          released     38.27   138.96   171.76   154.37  _14836_/Y
   net5955                          released     38.27   138.96   133.79   128.24  load_slew5987/Y
   _02713_                          released     41.31   192.51   141.29    98.34  _10539_/Y
   _02423_                          released     46.05   230.33   116.51    87.59  _10249_/Y
   net134                           released     54.08    82.39    26.60    22.59  input134/Y

Spares used and left
--------------------

The stage used 202 of the top's 845 spares, listed with their function in
``eco/used_spares.txt``: 76 inverters, 24 buffers, 6 NAND2, 13 NOR2, 27
AOI21, 17 AOI22, 15 OAI22, 8 AO22 and 16 scan flops (12 on ``clk``, 4 on
``ring_clk``); no OAI21, XOR2 or XNOR2. ``make check-spares`` passed on the
changed top (13 checks): every used spare's inputs on driven logic nets and
off the tie cells, each output loaded, the 16 flops clocked and on chains;
every unused spare tied, open and off the chains; the distance rule judged
on release 1.3's complete clusters (15,742 logic cells, farthest 24.75 um).
Room left, from its summary:

::

   type           free    of  farthest  cell, nearest free spare
   inv              44   120     59.97  input113, spare_c02_inv_5
   buf              36    60     38.20  wire6782, spare_c02_buf_1
   nand2            74    80     25.08  rebuffer836, spare_c12_nand2_1
   nor2             67    80     22.71  load_slew3612, spare_c14_nor2_2
   aoi21            33    60     29.84  load_slew3872, spare_c12_aoi21_2
   oai21            60    60     25.03  load_slew3612, spare_c14_oai21_1
   aoi22            23    40     42.15  hold3086, spare_c02_aoi22_2
   oai22            25    40     33.70  load_slew6683, spare_c06_oai22_2
   xor2             20    20     25.27  load_slew3612, spare_c14_xor2_1
   xnor2            20    20     25.87  load_slew3612, spare_c14_xnor2_1
   ao22             32    40     29.21  wire6690, spare_c16_ao22_2
   sdfh clk         68    80     17.82  g_core\[1\].u_reject.queue_age\[71\]$_DFFE_PP_, spare_c04_sdfh_4
   sdfh ring_clk     0     4         -  none left

.. list-table:: Spares used by cluster (top)
   :header-rows: 1
   :widths: 12 10 78

   * - Cluster
     - Used
     - Types
   * - c02
     - 6
     - inv 4, aoi21 1, oai22 1
   * - c03
     - 10
     - inv 4, aoi21 3, aoi22 2, oai22 1
   * - c04, c05, c07
     - 16 each
     - inv 6, buf 3, aoi21 1, aoi22 2, oai22 2, sdfh 2 (a core's tail and
       accept flags)
   * - c06
     - 15
     - inv 6, buf 3, aoi21 3, aoi22 2, oai22 1
   * - c08
     - 15
     - inv 6, buf 2, aoi21 3, aoi22 1, oai22 2, ao22 1
   * - c09
     - 17
     - inv 6, buf 3, aoi21 1, aoi22 2, oai22 2, ao22 1, sdfh 2
   * - c10
     - 23
     - inv 6, buf 1, nand2 2, nor2 2, aoi21 3, aoi22 1, oai22 2, ao22 2,
       sdfh 4 (the ring domain's ``CONTROL`` bits 11:8)
   * - c11
     - 14
     - inv 6, buf 1, nor2 2, aoi21 3, aoi22 2
   * - c12
     - 11
     - inv 6, buf 1, nor2 2, aoi21 2
   * - c13
     - 10
     - inv 4, buf 1, nor2 2, aoi21 2, aoi22 1
   * - c14
     - 14
     - inv 4, buf 3, nor2 1, ao22 2, sdfh 4 (the main domain's copy)
   * - c15
     - 19
     - inv 6, nand2 4, nor2 4, aoi21 3, ao22 2

Clusters ``c00``, ``c01`` and ``c16`` to ``c19`` are untouched. Twelve
clusters (``c03`` to ``c12``, ``c14``, ``c15``) have no spare left of some
type, so a next change near the spine's middle reaches up to 60 um for an
inverter and 42 um for an AOI22, and none can add a ring-domain register.
The bank's spares are all unused (1,134 of 1,134 free, farthest 24.76 um).

Scan
----

``make check-scan-top`` passed (27 checks): 48 chains, 18,204 flops, 16 of
them used spare flops on chains of their own clock (chains 42 and 45 four
each, 43 and 44 two each, 47 the four ring-domain flops), no chain ending
on a synchronizer's first stage, and a shift of 100 pattern bits through
every chain after the flush. Chain lengths are in the specification's table
"Scan chains".

Checks, hand-off and window sweep
---------------------------------

``make checks`` passed in the run: scan shift of both levels, four-state
reset checks, floorplan and utilization, SLVT share, clock skew and balance,
flat timing (8 of 8 sessions), bench figures, the SRAM pin marker stand-in,
the cell report, the IR budget, the checker's views against the changed top
(2,512 arcs a corner, worst 6.10 ps), the footprint, the spare check of both
levels, the used-spare list against ``eco/used_spares.txt``
(``check-used-spares``, with the ``nets_rerouted`` bound), the ECO faults,
the clock comparison, the bank against release 1.3 and the changed nets'
slack.

``make handoff`` passed with 55 files in 4 folders; the checker's views
(LEF, Liberty at three corners, netlist, SPEF and SDC) were written again
from the changed top, and the constraints check passed all 12 sessions.

``make window-sweep`` passed on the changed top at SS and FF for
``CONTROL`` bit 4 and bit 8 (the map-out bit of bank 0, whose main-domain
register is ``spare_c14_sdfh_2``): 1,176 writes a sweep at offsets of -588 to
586 ps in 2 ps steps, 0 failures in each of the four. The toggle flop's
clock to output was 92.4 ps at SS and 44.8 ps at FF.

Worst paths
-----------

``make worst-paths`` wrote ``release_1_4_worst_paths.rst`` beside this
record; release 1.3's are in ``release_1_3_worst_paths.rst``. Before and
after:

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Path
     - Release 1.3
     - Release 1.4
   * - Bank, setup at SS
     - +99.2 ps, ``entry_held[9]`` to ``u_entries.valid[349]``
     - the same
   * - Bank, hold at FF
     - +12.1 ps, scan hop into ``g_read_register[3].code_held[20]``
     - the same
   * - Top, setup at SS
     - +54.0 ps, ``core1_insert_valid`` to ``g_insert[1].u_buffer.ready_q``
     - +44.6 ps, the same path (coupling, above)
   * - Top, hold at FF
     - +11.2 ps, ``core0_retire_age[2]`` into ``retire_age[2]``
     - the same
   * - Flat, setup at SS
     - +53.2 ps, the top's worst path
     - +38.3 ps, ``u_insert_crossbar.last[6]`` to
       ``g_insert[1].u_buffer.tail_data[0]`` (tapped net ``_07018_``,
       above)
   * - Flat, hold at FF
     - +11.0 ps, ``core2_reject_ready`` into
       ``g_core[2].u_reject.queue_head[1]``
     - +9.8 ps, the same path

.. include:: release_1_4_worst_paths.rst

Pictures
--------

``make pictures`` drew the pictures in ``runs/`` from this run:
``top_routed.png`` (the README's), ``top_spares.png`` with the 202 used
spares outlined in green, ``top_congestion.png`` and ``top_ir_drop.png`` of
the changed top, and the bank's, which are release 1.3's layout drawn
again.

What was not checked
--------------------

* The top's DRC rule M4.W.3, the pending tool row. The deck ran on 112 of
  560 windows.
* The SRAMs have only a typical view, so power, IR drop and every path
  through them are estimates.
* Flat timing and the changed nets' report read the flow's extraction,
  each level alone; on the flat worst path it reads 11.5 ps less slack than
  sign-off's top, which extracts the DEF itself and times the launch and
  capture clocks a few ps apart from it.
* The gate-level scan and reset simulations run without cell delays. The
  window sweep, the only simulation with routed delays, covers bits 4 and 8
  with the banks replaced by a stand-in; bits 9 to 11 are not swept.
* Top mutants 23 (undecided in this run) and 24 and bank mutant 11
  (undecided in both bank runs) survive; see "Mutant proofs".
* The two setup losses above were not repaired: the paths meet timing.
