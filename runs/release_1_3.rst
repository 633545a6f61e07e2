Release 1.3
===========

Release 1.3 is commit e36f0a8. It implements both levels again from the
RTL frozen at c1daa3b, which holds the in-order mode that release 1.2 added
by an ECO, and it adds clusters of spare cells at both levels for a later
change in metal alone (specification sections "In-order logic" and "Spare
cells"). Both levels keep release 1.2's outline, ports, pins and pin order,
the top its M8 to M9 supply grid and bump model, and the bank its SRAM
places. Release 1.2's record is kept as "Release 1.2".

The release run
---------------

A clean clone of e36f0a8 under the work folder, with an empty build folder,
ran ``make signoff`` on 8 threads: release 1.2 built from its own commit
b90d37b (``make release-start``, the start of both frozen tables), both
levels to GDS with spares and the timing ECO stage, the bank's whole
sign-off at FF and as the variant ``shakuhachi_bank-SS`` at SS (side by side
on 4 threads each), the top's sign-off at SS, power and IR drop of the top
at FF, and ``make checks``. Beside it, once the bank's views, the top's
routed DEF and the release 1.2 build existed, the bank's sign-off ran with
``--release`` on 4 threads. ``make handoff``, ``make pictures`` and ``make
worst-paths`` followed on the same build. ``make signoff`` took 56 minutes,
``make handoff`` 4 and the pictures and worst paths 1 together.

``make window-sweep`` stopped on the same build in its SDF step: the spare
cells' outputs have no net, and the script, like flat timing before the
release commit, did not count such a driver. The fix (7cbbf47, the same
three lines as in ``scripts/flat_timing.tcl``) was copied into the clone,
and the sweep was run again there. The clone's tree differs from e36f0a8 in
that file alone, which no other target reads.

Before the release run, the sign-off run of 358548a renewed
``runs/signoff.csv`` (``make signoff-record``). Its ``make checks`` stopped in
flat timing on the same open outputs, which e36f0a8 fixes; flat timing and
the checks after it then passed on that build.

Verdicts
--------

::

   SIGNOFF PASS shakuhachi_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS shakuhachi_bank-SS: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 44 s
   OPEN  drc          3 of 4 items passed, 1230 s
           fail rule/M4.W.3: 760 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
           note: the deck ran on 112 of the die's 560 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1303 s
           all: 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
   PASS  faults       4 of 4 items passed, 113 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF OPEN shakuhachi (not signed off): 31 passed; open: drc; not applicable: antenna, rebuilt

   signoff run signoff/shakuhachi_bank.toml --release
   SIGNOFF PASS shakuhachi_bank: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines under the first ``SIGNOFF`` lines are the top's. The bank's
frozen check passed 4 of 4 items at each corner. The bank is signed off at both corners and passes the release bars. The top
is open on the pending tool row alone, as the tops of releases 1.1 and 1.2
are: the same 760 M4.W.3 markers in the same 112 sampled windows, with
signoff 1.6d. ``check-macro-pin-markers`` stands in and passed:

::

   macro pin markers: 760 M4.W.3 markers in sign-off's list, 760 on SRAM supply pins
   macro pin markers: 928 M4.W.3 markers in the window reports, 928 on SRAM supply pins
   macro pin markers: the window reports hold 906 distinct markers (22 repeated where windows overlap), 146 of them outside sign-off's list

Sign-off lists a marker once, and only where it falls in a sampled window's
own area, while each window's report also holds the margin that its clip
adds around that area. The README quotes sign-off's 760.

Footprint of release 1.2
------------------------

Sign-off's ``frozen`` check compared each level with release 1.2, built by
``make release-start`` from b90d37b in the same run. The report names the
start, ``build/release_1_2/build/shakuhachi_bank/shakuhachi_bank_routed.def``
for the bank and ``build/release_1_2/build/eco/shakuhachi_routed.def`` (the
changed top after release 1.2's ECO) for the top.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Level
     - Items, all with 0 changes
   * - Bank
     - ports, pins, pin_order, outline
   * - Top
     - ports, pins, pin_order, outline, layer/M8, layer/V8, layer/M9

``make check-footprint`` found the 8 SRAMs of the bank at release 1.2's
places and orientations and the bump model equal to release 1.2's. No
exception was needed.

Release 1.2 against 1.3
-----------------------

A slack more than 5 ps below release 1.2's, or an IR drop more than 0.05
points above it, would be reported here with its path or cause. None is.
Release 1.2's figures are those of its release run (and, for the IR drop to
three decimals, of the run of 0a93eec, which gave the same figures).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.2
     - Release 1.3
     - Change
   * - Setup at SS, func: bank, top, flat
     - +81.3, +35.2, +41.9 ps
     - +99.2, +54.0, +53.2 ps
     - +17.9, +18.8, +11.3
   * - Hold at FF, func: bank, top, flat
     - +11.9, +10.9, +11.6 ps
     - +12.1, +11.2, +11.0 ps
     - +0.2, +0.3, -0.6
   * - Setup at SS, shift: bank, top, flat
     - +4611, +433.6, +423.0 ps
     - +4641, +482.0, +471.5 ps
     - +30, +48.4, +48.5
   * - Port budgets
     - met
     - met (``sdc``, ``constrained``, ``slack``)
     -
   * - IR drop, bank, SS and FF, worse rail
     - 0.155 %, 0.172 %
     - 0.194 %, 0.205 %
     - +0.039, +0.033
   * - IR drop, top, SS and FF, worse rail
     - 1.963 %, 1.417 %
     - 1.972 %, 1.428 %
     - +0.009, +0.011
   * - IR drop, both levels, SS and FF, each rail
     - VDD 2.065 and 1.551 %, VSS 2.115 and 1.577 %
     - VDD 2.112 and 1.595 %, VSS 2.155 and 1.620 %
     - +0.047, +0.044, +0.040, +0.043
   * - Probe to squash, insert to result
     - 8, 7 cycles
     - 8, 7 cycles at every bank, in-order rejects included
     -
   * - Throughput, every in-order bit 0
     - 100 %, 100 %
     - 100 %, 100 %
     -
   * - SLVT share: bank, top, design
     - 2.7, 4.0, 2.9 %
     - 1.1, 2.4, 1.3 %
     -
   * - Coverage, lines and branches
     - 100 %, 100 % (patched RTL)
     - 100 %, 100 % at both levels (top 690 lines, 247 branches)
     -
   * - Mutants, all and control
     - bank 30 and 20, top 29 and 20
     - bank 30 and 20, top 29 and 20
     -
   * - Faults of the in-order logic
     - 4 of 4
     - 4 of 4
     -
   * - Power at the workload, bank FF, checker SS and FF
     - 58.6, 222.3, 242.3 mW
     - 59.0, 223.3, 244.3 mW
     - +0.4, +1.0, +2.0
   * - Bank utilization
     - 54.2 %
     - 55.5 % (54.2 % without spares)
     -
   * - Clock skew at SS: bank, top; bank registers against the spine
     - 12.5, 17.6 ps; span 54.5 ps
     - 15.6, 6.3 ps; span 37.2 ps
     -
   * - Placed logic cells: bank, top, checker
     - 24,506, 16,834, 114,858
     - 25,590, 16,751, 119,111
     -

The IR drop rose in every column, most in the bank (+0.04 points at SS).
The spare build, before the bank's ECO margin, already read 0.205 % at FF
in the bank (run record "Spare cells"), so the rise comes with the spares,
whose 108 flops in each bank load the clock tree. The sum of both levels at
SS on VDD rose by 0.047 points, just inside the tolerance, to 2.112 % of
the 3 %.

The hold slack of flat timing at FF fell by 0.6 ps, within the tolerance,
on a top-level path (``core2_reject_ready`` into
``g_core[2].u_reject.queue_head[1]``, +11.0 ps). Inside the banks flat hold
is +12.2 ps.

Release 1.2's worst path
~~~~~~~~~~~~~~~~~~~~~~~~

The top's worst setup path of release 1.2, ``core0_insert_valid`` into
``g_insert[0].u_buffer.head_request[2]`` at +35.2 ps after the ECO, has
+83.0 ps in release 1.3 (sign-off's ``sta.tsv`` at SS, func). The top's
worst setup path is now ``core1_insert_valid`` into
``g_insert[1].u_buffer.ready_q`` at +54.0 ps, the same port buffer logic of
another core: 765 ps of input delay, then 244 ps in 6 stages, with the
capture clock 49 ps ahead of the launch clock's mean. The bank's worst
setup path is the age check into ``u_entries.valid[349]`` at +99.2 ps,
after the timing ECO stage's 90 ps margin (specification section "Spare
cells").

Worst paths
-----------

``make worst-paths`` wrote the excerpts in ``release_1_3_worst_paths.rst``
beside this record. What limits each:

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Path
     - Slack
     - What limits it
   * - Bank, setup at SS
     - +99.2 ps
     - ``g_correct_register[5].entry_held[9]`` to ``u_entries.valid[349]``:
       989 ps in 19 stages, 802 ps of it in 16 logic gates (OA331, AO331,
       FA), against a capture clock 43 ps earlier than launch
   * - Bank, hold at FF
     - +12.1 ps
     - A scan hop from ``bypass_code_s2[17]`` into
       ``g_read_register[3].code_held[20]``: 41 ps of clock to output with
       no cell between, capture clock 19 ps later
   * - Top, setup at SS
     - +54.0 ps
     - ``core1_insert_valid`` to ``g_insert[1].u_buffer.ready_q``: 765 ps of
       input delay outside, then 244 ps in 6 stages, 174 ps of it in four
       gates (OA331, MAJ, AND2), against a capture clock 49 ps earlier
   * - Top, hold at FF
     - +11.2 ps
     - ``core0_retire_age[2]`` into ``retire_age[2]``: 48 ps in 2 stages, 22
       ps of it in a hold buffer, capture clock 28 ps later
   * - Flat, setup at SS
     - +53.2 ps
     - The top's worst path above, with the banks' own parasitics and clock
       trees in place of their abstracts
   * - Flat, hold at FF
     - +11.0 ps
     - ``core2_reject_ready`` into ``g_core[2].u_reject.queue_head[1]``: 54 ps
       in 4 stages, 30 ps of it in two gates, capture clock 28 ps later

.. include:: release_1_3_worst_paths.rst

Pictures
--------

``make pictures`` drew the pictures in ``runs/`` from this run:
``top_routed.png`` (the README's), ``bank_routed.png``, the congestion maps
``bank_congestion.png`` and ``top_congestion.png`` with their tables, the
top's IR drop at SS, ``top_ir_drop.png``, and each level with its spare
clusters marked, ``bank_spares.png`` and ``top_spares.png``.

Spare cells
-----------

.. list-table:: Spare cells by type, as placed
   :header-rows: 1
   :widths: 16 28 14 14 28

   * - Type
     - Cell
     - Bank (27 clusters)
     - Top (20 clusters)
     - Checker (4 banks and top)
   * - inv
     - ``INVx2_ASAP7_75t_L``
     - 162
     - 120
     - 768
   * - buf
     - ``BUFx2_ASAP7_75t_L``
     - 81
     - 60
     - 384
   * - nand2
     - ``NAND2x1_ASAP7_75t_L``
     - 108
     - 80
     - 512
   * - nor2
     - ``NOR2x1_ASAP7_75t_L``
     - 108
     - 80
     - 512
   * - aoi21
     - ``AOI21x1_ASAP7_75t_L``
     - 81
     - 60
     - 384
   * - oai21
     - ``OAI21x1_ASAP7_75t_L``
     - 81
     - 60
     - 384
   * - aoi22
     - ``AOI22x1_ASAP7_75t_L``
     - 54
     - 40
     - 256
   * - oai22
     - ``OAI22x1_ASAP7_75t_L``
     - 54
     - 40
     - 256
   * - xor2
     - ``XOR2x2_ASAP7_75t_L``
     - 27
     - 20
     - 128
   * - xnor2
     - ``XNOR2x2_ASAP7_75t_L``
     - 27
     - 20
     - 128
   * - ao22
     - ``AO22x2_ASAP7_75t_L``
     - 54
     - 40
     - 256
   * - sdfh
     - ``SDFHx1_ASAP7_75t_R``
     - 108
     - 84 (4 on ``ring_clk``)
     - 516
   * - tielo
     - ``TIELOx1_ASAP7_75t_R``
     - 189
     - 141
     - 897
   * - all
     -
     - 1,134
     - 845
     - 5,381

.. list-table:: Utilization with and without spares
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - With spares
     - Without
     - Spare area
   * - Bank, cells, taps and SRAMs over the core (54 % +/- 2 points)
     - 55.48 %
     - 54.20 %
     - 133.1 um2
   * - Bank, cells and taps over the rows
     - 47.18 %
     - 45.56 %
     -
   * - Top, cells and taps over the rows
     - 35.39 %
     - 33.84 %
     - 100.1 um2

``make check-spares`` passed at both levels: every one of 23,832 logic cells
of the bank and 15,540 of the top lies within 25 um of a complete cluster
(farthest 24.76 and 24.75 um), with the top's 366 channel buffers and
inverters under the channel buffer rule; every spare input is on a tie cell
of its cluster, every output is open, every spare flop's clock pin is
connected and none is on a scan chain. Each level's hand-off folder holds
its spare list.

Checks, hand-off and window sweep
---------------------------------

``make checks`` passed in the run: the scan shift through all 10 bank
chains and 48 top chains, the four-state reset checks, utilization and
channels (bank 55.5 %, channels 10.8 um), SLVT share, clock skew and
balance, flat timing (8 of 8 sessions), the bench figures, the SRAM pin
marker stand-in, the cell report, the IR budget, the checker's views
against the routed top (7,536 arcs, worst 6.09 ps), the footprint and the
spare check.

``make handoff`` passed with 55 files in 4 folders, two more than release
1.2's, the spare lists. Its constraints check passed all 12 sessions, with
every sign-off endpoint within 1 ps and no unconstrained endpoint in either
mode at SS, TT and FF, with the delivered constraints or with sign-off's
(run record "Reset constraints").

``make window-sweep`` passed at SS and FF on the routed top: at SS the
toggle flop's clock to output is 92.2 ps and the sweep's 2 ps steps found
the late case (taken at w + 1 counted at the registers) at 76 offsets for
a set and 71 for a clear, and at FF at 36 and 33. Counted at the pins the
toggle was taken at w or w - 1, and every judged write met the interface's
window. 15 and 12 offsets at SS, and 8 and 7 at FF, fell in the
synchronizer's setup and hold window and were listed, not judged.

``make check-lef-tracks`` ran on the same build after the sweep and passed:
the bank's pins land on the kit's tracks in every orientation, the top's in
R0 and MX but not in MY or R180, as in release 1.2 (integration notes).


What was not checked
--------------------

* The top's DRC rule M4.W.3, the pending tool row. The deck ran on 112 of
  560 windows.
* The SRAMs have only a typical view, so power, IR drop and every path
  through them are estimates.
* Flat timing reads each level's SPEF extracted alone, without coupling
  between the levels.
* The gate-level scan and reset simulations run without cell delays. The
  window sweep is the only simulation with routed delays, and it covers
  ``CONTROL`` bit 4 alone, with the banks replaced by a stand-in.
* Top mutant 24 (an idle SRAM read enable) survives, as in release 1.2,
  with the reasoning of "Mutant proofs".
* ``check-bank-release`` and ``check-top-release`` were not run: both
  levels differ from release 1.2 by design, and the frozen check and
  ``check-footprint`` compare what must stay.
