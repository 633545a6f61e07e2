Registers behind clock gates in shift mode
==========================================

The bank holds 16 clock gates (``g_correct_register[0..7].u_gate.u_icg``
and ``g_read_register[0..7].u_gate.u_icg``, ICGx1) with 45 or 50 registers
behind each, 760 in all. Their test pins take ``scan_en``, which the shift
mode holds at 1. The hand-off check of release 1.1 listed 1,192
unconstrained endpoints in the bank's shift mode with both sets of
constraints, and "Integration" (section "Hand-off") said that sign-off
times them. This run finds the cause, shows sign-off's own paths through the
gates and changes the hand-off so that a plain OpenSTA session times them
too.

Every figure below comes from the release 1.1 build (commit a875933), read by
the scripts of commit befdc3a: its
routed bank and top, the hand-off's netlists, SPEF and views, and sign-off's
timing folders, copied to a build folder of this run. The hand-off's
constraints were generated and checked with the options that
``scripts/handoff.mk`` gives, once with the new scripts and once on a copy
of the release 1.1 hand-off with its own constraint files::

    python3 scripts/handoff_sdc.py --level shakuhachi_bank --netlist <hand-off>/shakuhachi_bank/shakuhachi_bank.v \
      --out <hand-off>/shakuhachi_bank --signoff-timing <sign-off>/shakuhachi_bank/timing \
      --mode func=constraints/shakuhachi_bank_func.sdc,constraints/scan_off.sdc \
      --mode shift=constraints/shakuhachi_bank_shift.sdc <LEFs, SPEF and Liberty by corner>
    python3 scripts/handoff_sdc.py --level shakuhachi ...   (the same for the top, with the bank's LEF and views)
    python3 scripts/handoff_sdc_check.py <hand-off> --level shakuhachi_bank --level shakuhachi \
      --macro shakuhachi=shakuhachi_bank --signoff-timing shakuhachi_bank=<sign-off>/shakuhachi_bank/timing \
      --signoff-timing shakuhachi=<sign-off>/shakuhachi/timing ...
    python3 tests/test_handoff_sdc.py

The cause was found in separate ``sta`` sessions of the delivered files with
the kit's Liberty at SS and FF.


Sign-off times them
-------------------

Sign-off's own facts file of the bank's shift mode lists a setup and a hold
slack for all 1,520 data pins (D and SI) of the 760 registers at SS, TT and
FF. The worst setup at SS ends at one of them::

    slack  max  setup  0  9.017176  g_correct_register[3].entry_held[0]$_DFF_P_/D  g_read_register[3].code_held[27]$_DFF_P_/QN

The worst hold of those registers at FF is the third path of sign-off's hold
report, and runs between two gated registers::

    Startpoint: g_correct_register[1].entry_held[12]$_DFF_P_
    Endpoint: g_read_register[1].code_held[43]$_DFF_P_
         1    2.2418    0.0163    0.0175    0.1048 ^ g_correct_register[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
        45   25.0944    0.0175    0.0196    0.1244 ^ clkbuf_0__04523_/Y (BUFx16f_ASAP7_75t_R)
                        0.0181    0.0017    0.1261 ^ g_correct_register[1].entry_held[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
         2    1.6314    0.0186    0.0393    0.1654 v g_correct_register[1].entry_held[12]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                        0.0186    0.0001    0.1655 v g_read_register[1].code_held[43]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
         1    2.7716    0.0196    0.0227    0.1226 ^ g_read_register[1].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
                                  0.0074    0.1521   library hold time
                                            0.0134   slack (MET)

Sign-off's session script of that mode reads the SEQ libraries from a
``liberty`` folder of its own instead of the kit's. In each of its nine
copies the first CLK to GCLK arc of the ten ICG cells has no condition,
where the kit has ``when : "(ENA) + (!ENA * SE)";``, and nothing else
differs. Sign-off therefore times the gated registers with the project's
constraints as they stand, and no constraint file needs to change.


Cause
-----

In the kit's ICGx1 the CLK to GCLK arc without a condition is the only one
with a rising delay. The two conditional arcs are ``combinational_fall``,
with the conditions ``(ENA) + (!ENA * SE)`` and ``(!ENA * !SE)``. OpenSTA
disables an arc without a condition whenever a conditional arc between the
same pins has its condition true (``isCondDisabled`` in its ``Sim.cc``).
With ``SE`` at 1 the first condition is true, so only the falling arc is
left, and the rising-edge registers behind the gate get no clock edge. The
plain session of the delivered SS file gave these lines (the logic values of
the gate's pins, ``report_disabled_edges``, and the edges from CLK to GCLK
with their conditions)::

    check: Warning: There are 1192 unconstrained endpoints.
    gate: g_read_register[1].u_gate.u_icg CLK=X ENA=X SE=1 GCLK=X GCLK_clocks={clk} registers=50
    disabled: g_read_register[1].u_gate.u_icg CLK GCLK constant SE=1
    disabled: g_read_register[1].u_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1
    g_read_register[1].u_gate.u_icg/GCLK role=combinational cond={} constant=1 ... arcs=riserise fallfall
    g_read_register[1].u_gate.u_icg/GCLK role=combinational cond={!ENA*!SE} constant=1 ... arcs=fallfall
    g_read_register[1].u_gate.u_icg/GCLK role=combinational cond={ENA+(!ENA*SE)} constant=0 ... arcs=fallfall

Without the case analysis on ``scan_en`` all three edges read
``constant=0``.

Of the 1,192 endpoints, 1,068 are D or SI pins of the gated registers and
124 lie downstream (``age_s5``, ``distance_s5`` and others), fed only by
gated registers. In all 3,288 of sign-off's 17,202 endpoint checks (setup
and hold) go untimed, 3,040 of them on the gated registers. Another 138 to
152 endpoints (by corner) are timed but miss the paths that start at gated
registers, so their slack is higher than sign-off's by up to 153 ps (the
hold of ``distance_s5[23]$_DFF_P_/D`` at SS) and never lower.


Fix
---

``scripts/handoff_sdc.py`` now leaves the case analysis on ``scan_en`` out
of the shift files of a level whose netlist holds an integrated clock gate of
its Liberty (``--release-case``, by default ``shift=scan_en``), and writes a
note in its place. ``test_mode`` stays at 1. With ``SE`` unknown, no
condition of the gate is true, the arc without a condition is kept, and
both inputs of every scan multiplexer are timed at the shift period. The
paths from ``scan_en`` to the 4,009 scan flops and the 16 clock gates are
timed as well, with the port's half-period input delay.

The top has no clock gates and keeps its case analysis. A trial session of
the top's shift files without it timed ``scan_en`` into the ring domain's
scan flops across the 1,176 ps bound between the two shift clocks, at
-5,123.4 ps at SS and -4,481.4 ps at FF, and moved the SI slack of
``g_core[2].u_squash.restart$_SDFF_PP0_`` by 10.2 ps.

``scripts/handoff_sdc_check.py`` reads the project's constraints with the
same case analysis left out, and compares the delivered session with
sign-off's facts file of each level, mode and corner. Every endpoint check
that sign-off times must be timed within 1 ps, one for each path group, an
endpoint that only the delivered files time must not fail, and every clock
gate must pass a rising edge. A level without sign-off's timing folder now
fails.


Results
-------

.. list-table:: Bank, shift mode, plain OpenSTA session with the kit's Liberty
   :header-rows: 1
   :widths: 34 33 33

   * -
     - Release 1.1 files (``scan_en`` at 1)
     - New files (``scan_en`` free)
   * - Unconstrained endpoints (``check_setup``)
     - 1,192
     - 0
   * - Sign-off's endpoint checks timed, of 17,202
     - 13,914
     - 17,202
   * - Within 1 ps of sign-off, SS / TT / FF
     - 13,776 / 13,770 / 13,762
     - 17,202 at each corner, largest difference 0.000 / 0.000 / 0.009 ps
   * - Checks on gated registers timed, of 3,040
     - 0
     - 3,040
   * - Worst setup on a gated register, SS
     - none
     - +9,017.2 ps (sign-off +9,017.2 ps)
   * - Worst hold on a gated register, FF
     - none
     - +13.4 ps (sign-off +13.4 ps)
   * - Checks that sign-off does not time
     - 0
     - 8,050, from ``scan_en``
   * - Worst setup, SS / TT / FF
     - +4,611.3 / +4,718.4 / +4,778.1 ps
     - +4,578.7 / +4,693.3 / +4,753.1 ps
   * - Worst hold, SS / TT / FF
     - +34.1 / +22.8 / +11.9 ps
     - +34.1 / +22.8 / +11.9 ps
   * - Worst hold from ``scan_en``, SS / TT / FF
     - untimed
     - +34.6 / +26.4 / +18.5 ps
   * - New check
     - FAIL, 252 faults, all in the bank's shift runs
     - PASS in 12 runs

The new worst setup of the bank's shift mode is the path from ``scan_en`` to
``g_correct_register[5].u_gate.u_icg/SE``, which sign-off does not time.
The bank's functional mode and both modes of the top were unchanged by the
new files and gave every endpoint of sign-off's report within 0.004 ps
(17,202 checks in the bank's functional mode, 9,986 and 9,966 at the top).
The new check failed the release 1.1 files as it should, on the constraint
added (``set_case_analysis 1 [get_ports {scan_en}]``), the 1,192
unconstrained endpoints, the 3,288 untimed endpoint checks, the 138 to 152
optimistic ones and the 16 clock gates that pass no rising edge.

The tests gave 20 passed, 0 failed. They add a block with one clock gate
(``tests/handoff_sdc/gated``), whose resolved shift file leaves ``scan_en``
free and passes, and a committed bad input (``held_scan_en.sdc``) that keeps
``scan_en`` at 1 and fails on the gated register, the clock gate and the
added constraint. The existing bad inputs still fail.


What was not checked
--------------------

* Sign-off's slacks for the test blocks are stand-ins, made by
  ``tests/handoff_sdc/make_signoff_timing.py`` from a plain session of the
  same constraints. The tests therefore check the comparison, not the
  agreement with sign-off, which was shown on the release 1.1 build alone.
* The check reads sign-off's facts file (``sta.tsv``) by its ``slack`` rows
  and its ``end`` line. A change of that layout fails the check as unparsed,
  and ``make handoff`` does not yet list that file among its inputs.
* A level is taken to need the release whenever its netlist holds a clock
  gate. Whether the released port reaches the gates' test pins is not
  traced. The endpoint comparison with sign-off catches a release that times
  nothing new or that changes a slack sign-off reports.
* The paths from ``scan_en`` are timed with the port's half-period input
  delay, which bounds a shift-mode change of ``scan_en`` that the tester
  never makes. Their slack is not compared with anything.
* The hand-off of release 1.1 itself was not rebuilt with ``make handoff``.
  The new constraint files exist only in this run's build folder.
