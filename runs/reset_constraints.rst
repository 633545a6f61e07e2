Reset constraints
=================

``rst_n`` and ``ring_rst_n`` are asynchronous at the pins. Each feeds the
first stage (``meta``) of a ``reset_sync`` in the main and in the ring
domain, four first stages in all, and the constraints bound the wire from
each pin to them by one main clock period with
``set_max_delay 1176 -ignore_clock_latency`` and cut its hold. Sign-off timed
that bound, but a plain OpenSTA session of the same constraints listed the
four first stages as unconstrained endpoints and both pins as missing an
input delay, at the top in both modes and at every corner. The hand-off check
only noted the listing, because sign-off's own constraints gave the same
one.

Unless a paragraph says otherwise, every figure below comes from the routed
base top of commit eafc888 (not the top after the in-order ECO), built with
``make route-top`` on 4 threads, and from
``signoff run -j 4 signoff/shakuhachi.toml -D build=build --only timing``.
The plain sessions are those of ``scripts/handoff_sdc.py`` and
``scripts/handoff_sdc_check.py`` with the options of ``scripts/handoff.mk``,
run on a hand-off folder of the top alone (the routed netlist, sign-off's
SPEF at SS, TT and FF, the bank's LEF and views), once with the constraints
of commit f65f924 and once with the new ones.


Cause
-----

OpenSTA's setup check counts a data pin as constrained only when a clocked
arrival reaches it. A port without ``set_input_delay`` starts unclocked, so
the first stages had none, although the path delay timed them. Naming the
four pins with ``-to`` does not change that. In a three-register test case
run in ``sta`` 3.1.0 and in ``openroad``, the first stage was listed as
unconstrained with ``-to`` on its pin, on its instance and on its clock
alike, and it was no longer listed once the reset port had an input delay on
a real or a virtual clock, the slack of the bound unchanged.


Fix
---

The functional, shift and views constraints now give ``rst_n`` an input
delay of 0 ps on ``clk`` and ``ring_rst_n`` one on ``ring_clk``, and name
the four first stages in the bound::

    set reset_stages [get_pins {u_main_reset.meta*/D u_main_reset_ring.meta*/D u_ring_reset.meta*/D u_ring_reset_main.meta*/D}]
    set_input_delay 0 -clock clk [get_ports rst_n]
    set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
    set_max_delay 1176 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] -to $reset_stages
    set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

The delay starts the path at the pin at 0 ps, as the unclocked port did, so
the bound measures the same wire. The hold check that it creates at each
first stage is the one the hold cut removes. The first stages keep the
instance names that synthesis gives them (``u_main_reset.meta$_DFF_P_`` and
so on, ``SDFHx1`` scan flops after the scan swap), so the pattern matches all
four in the synthesized and in the routed netlist, and the written
constraints of every session list exactly those four pins. The scan swap at
the floorplan replaces each flop by a scan flop of the same name, which
drops the named pins, and with them the bound, for the rest of that step.
The constraints that the step writes name the new pins again, and every
later stage reads those, so the layout came out equal (see "Layout").

Two trials came first, on the same layout. Both passed sign-off's timing
checks with every slack unchanged. The first, with one bound for each pin,
raised sign-off's count of exceptions from 16 to 18, so the bound stays one
command. The second set only the late side of the delay. That cleared the
plain session too, but the router's own setup check at the floorplan still
counted two inputs without an input delay, which the delay on both sides
clears.

The hand-off check now lists the timer's unconstrained endpoints on their
own in every session, and fails on each one, whichever set of constraints
leaves it. A delay line that write_sdc writes without ``-min`` or ``-max``
(both sides equal, as for the resets now) is read as both. Its tests add a
block with a reset synchronizer in two domains: its constraints pass, and a
copy without the input delay and the named pins, a copy with the pins named
and no input delay, and a delivered file that lost the input delay each fail
on the listed first stages. The check before this change passed the first
two copies (``tests/test_handoff_sdc.py`` run with the scripts of commit
f65f924).


Plain session
-------------

With the constraints of commit f65f924, the check of commit b1f77d3 failed
each of the six runs (mode and corner) on the same four pins, with both sets
of constraints::

    handoff_sdc_check: shakuhachi func SS: FAIL, shakuhachi_func_SS.sdc + scan_off.sdc, 632 ports, 628 with 1256 delays,
      worst setup +54.432 ps, worst hold +41.367 ps, 8 check_setup lines shared with sign-off's constraints,
      4 unconstrained endpoints with the delivered constraints and 4 with sign-off's, 9986 of 9986 sign-off endpoints within 1 ps ...
    handoff_sdc_check: FAIL shakuhachi func SS: u_main_reset.meta$_DFF_P_/D is unconstrained with the delivered and with sign-off's constraints
    handoff_sdc_check: FAIL shakuhachi func SS: u_main_reset_ring.meta$_DFF_P_/D is unconstrained with the delivered and with sign-off's constraints
    handoff_sdc_check: FAIL shakuhachi func SS: u_ring_reset.meta$_DFF_P_/D is unconstrained with the delivered and with sign-off's constraints
    handoff_sdc_check: FAIL shakuhachi func SS: u_ring_reset_main.meta$_DFF_P_/D is unconstrained with the delivered and with sign-off's constraints

After, every run passed with nothing listed::

    handoff_sdc_check: shakuhachi func SS: PASS, shakuhachi_func_SS.sdc + scan_off.sdc, 632 ports, 630 with 1260 delays,
      worst setup +54.432 ps, worst hold +41.367 ps, 0 check_setup lines shared with sign-off's constraints,
      0 unconstrained endpoints with the delivered constraints and 0 with sign-off's, 9986 of 9986 sign-off endpoints within 1 ps ...
    handoff_sdc_check: PASS in 6 runs

.. list-table:: Timer's setup check at the top, delivered and sign-off's constraints alike
   :header-rows: 1

   * - Mode, corner
     - Unconstrained endpoints, before
     - Inputs without a delay, before
     - Unconstrained endpoints, after
     - Inputs without a delay, after
     - Sign-off endpoints within 1 ps, after
   * - func SS
     - 4
     - 2
     - 0
     - 0
     - 9,986 of 9,986
   * - func TT
     - 4
     - 2
     - 0
     - 0
     - 9,986 of 9,986
   * - func FF
     - 4
     - 2
     - 0
     - 0
     - 9,986 of 9,986
   * - shift SS
     - 4
     - 2
     - 0
     - 0
     - 9,966 of 9,966
   * - shift TT
     - 4
     - 2
     - 0
     - 0
     - 9,966 of 9,966
   * - shift FF
     - 4
     - 2
     - 0
     - 0
     - 9,966 of 9,966

The worst setup and hold slack of each run is the same before and after.

The bank has no reset synchronizer, and its ``rst_n`` comes synchronized
from the spine with a port budget, so its constraints did not change. Its
sign-off timing run (``--out build/signoff_resets_bank``) and the same check
on its own hand-off folder passed in all six runs with no unconstrained
endpoint, and 17,202 of 17,202 sign-off endpoints within 1 ps at each corner.


Sign-off
--------

Sign-off's timing checks (slack, clocks, electrical, sdc, constrained,
exceptions, corners, parasitics) passed before and after. The reset paths
keep their slack exactly, in both modes, since the bound and its start are
unchanged. The lines of sign-off's facts file at SS, in ns, before::

    slack  max  setup  0  0.971912  u_main_reset_ring.meta$_DFF_P_/D  rst_n
    slack  max  setup  0  0.975836  u_main_reset.meta$_DFF_P_/D       rst_n
    slack  max  setup  0  1.031413  u_ring_reset.meta$_DFF_P_/D       ring_rst_n
    slack  max  setup  0  1.034589  u_ring_reset_main.meta$_DFF_P_/D  ring_rst_n

and after::

    slack  max  setup  0  0.971912  u_main_reset_ring.meta$_DFF_P_/D  rst_n
    slack  max  setup  0  0.975836  u_main_reset.meta$_DFF_P_/D       rst_n
    slack  max  setup  0  1.031413  u_ring_reset.meta$_DFF_P_/D       ring_rst_n
    slack  max  setup  0  1.034589  u_ring_reset_main.meta$_DFF_P_/D  ring_rst_n

.. list-table:: Reset path slack in sign-off, ps, before and after (the same in func and shift)
   :header-rows: 1

   * - Endpoint
     - From
     - SS
     - TT
     - FF
   * - ``u_main_reset_ring.meta$_DFF_P_/D``
     - ``rst_n``
     - 971.9
     - 1,042.8
     - 1,077.9
   * - ``u_main_reset.meta$_DFF_P_/D``
     - ``rst_n``
     - 975.8
     - 1,045.2
     - 1,079.6
   * - ``u_ring_reset.meta$_DFF_P_/D``
     - ``ring_rst_n``
     - 1,031.4
     - 1,079.3
     - 1,102.5
   * - ``u_ring_reset_main.meta$_DFF_P_/D``
     - ``ring_rst_n``
     - 1,034.6
     - 1,081.4
     - 1,104.6

Every other slack line of sign-off's facts files is the same too, in both
modes at SS, TT and FF (10,041 lines a corner in func, 10,017 in shift). The
run before the change is ``build/signoff_resets_top_before``, the one after
``build/signoff_resets_top``, on the rebuilt layout below. Sign-off still
notes both pins as "timed by set_max_delay alone, with no port budget".

Its figures are unchanged but one. ``excepted_endpoints`` rose from 236 to
244, while ``exceptions`` stayed 16 and ``timed_endpoints`` 9,982. Sign-off
does not list the endpoints it counts there. The 8 more match the four first
stages in each of the two modes, which now start from a clocked pin. The rise
is 3.4 %, above the 2 % that sign-off's record check allows against
``runs/signoff.csv``, so that file must be renewed with
``make signoff-record`` before ``make signoff`` can pass again.

The top after the in-order ECO, which ``signoff/shakuhachi_eco.toml``
judges, was built from commit eafc888 with ``make eco`` after the change (442
cells after repair, and ``make check-eco-frozen`` found the committed frozen
table equal to the patch). Only its timing was run, with the new constraints
(``--out build/signoff_resets_eco``). The eight timing checks passed, with
+35.2 ps of setup at SS and +10.9 ps of hold at FF, the figures of the
release 1.2 run, and reset path slacks at SS of 970.6 and 974.7 ps from
``rst_n`` and 1,031.6 and 1,034.9 ps from ``ring_rst_n``. The check on its
hand-off folder passed in all six runs with no unconstrained endpoint
(10,058 of 10,058 sign-off endpoints within 1 ps in func, 10,038 of 10,038
in shift). Its ``excepted_endpoints`` is 260, against the 252 of
``runs/signoff.csv`` (3.2 %), so its record check would fail too until that
file is renewed.


Layout
------

The top's synthesis and layout read the functional constraints, so
``make route-top`` ran again after each of the two committed forms (the late
side alone, then both sides). Both times the synthesized netlist, the routed
netlist and the routed DEF were equal by sha256 to those before the change.
The GDS differs by sha256 and was not compared by a layout XOR. The top's
views, written from the routed base top with the old and the final views
constraints in sessions of their own, are equal byte for byte at slow and
fast, LEF included.


What was not run
----------------

* ``make signoff``, ``make signoff-record`` and ``make handoff`` were not
  run, so the check ran on hand-off folders made by hand (the files listed
  above) and not through ``scripts/handoff.mk``. ``runs/signoff.csv`` still
  holds 236 and 252 excepted endpoints, and ``make signoff`` will fail its
  record check on them until ``make signoff-record`` renews the file.
* Of ``make test``, the 20 test files of the project's scripts passed
  (``tests/test_handoff_sdc.py`` 32 of 32). Its sign-off run of the base
  top (``--out build/signoff-test``) passed design, bench, coverage and
  mutants, and failed lock on ``tb/shakuhachi_tb.sv``, which none of the commits from
  f65f924 to b1f77d3 changes: the locked testbench had become release 1.2's
  patched one, which the RTL freeze at c1daa3b then took into ``tb/``. Its sign-off run of the changed top was not made.
  With the scripts of commit f65f924, ``tests/test_handoff_sdc.py``
  fails 5 of its cases: the old check passes both copies without the input
  delay, and stops on the good reset constraints at the delay line without
  ``-min`` or ``-max``.
* The listing of the top after the ECO before the change was not made. Its
  views were written again by ``make abstract-top``, and
  ``make check-top-views`` passed on them (7,536 arcs, worst 5.97 ps at slow),
  but they were not compared with views from the old constraints.
* The GDS of the rebuilt base top was not compared with the earlier one by a
  layout XOR.
* The test case that showed ``-to`` alone leaves the listing is not kept in
  the project. The hand-off tests repeat its finding on their own block.
* Within the floorplan step the bound is lost from the scan swap until the
  constraints are written again (see "Fix"). Nothing after the swap in that
  step times the design, but a step added there would not see the bound.
