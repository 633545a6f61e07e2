Mutant proofs
=============

The last whole sign-off run left three mutants alive: two in the top's draw and
one in the bank's. All three change one pin of a cell inside the bank. This
record gives why no testbench run can catch them, what was tried to prove that
they change no bank output, and what the tries returned. None of the proofs
ended with an answer, so all three stay survivors. The tries ran with the
scripts of commit 74a3c37 (``make mutant-proofs``) on the bank RTL as frozen
at bd34ca7, and the closure and release runs left the same three
survivors.

The survivors
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Survivor
     - Change, as the sign-off report gives it
     - Effect in functional mode (``scan_en`` and ``test_mode`` at 0)
   * - top 23
     - ``scan_en`` stuck at 1 at pin SE of
       ``u_bank2.g_correct_register[2].u_gate.u_icg``
     - The correction register of way 2 in bank 2 is clocked in every cycle
   * - top 24
     - ``read_enable`` stuck at 1 at pin ``ren_in`` of
       ``u_bank3.g_way_memory[2].u_sram.u_macro``
     - The register file of way 2 in bank 3 reads in every cycle
   * - bank 11
     - ``scan_en`` inverted at pin SE of
       ``g_correct_register[6].u_gate.u_icg``
     - The correction register of way 6 is clocked in every cycle

The sign-off command applies each change to the named pin alone, through a
net of its own (``scan_en | on[23]``, ``read_valid | on[24]`` and
``scan_en ^ on[11]`` in its mutated netlists). Its own proof of each, with a
20 s CPU limit, left no answer.

Why no testbench run catches them
---------------------------------

The specification says only that the read data and correction registers are
clocked through a clock gate enabled by the read enable of their stage, and
that a read takes place for each probe and for each scrub slot. Neither is
seen at a bank or top-level pin, and the testbench may not reach inside the
design, so no run can be added that fails on these mutants.

The reasoning that they change no output is as follows. A correction register
that also loads in idle cycles holds the same value as the original in every
cycle after an active one (``read_valid_s4`` high), because both load on that
edge from the same read data register. When ``read_valid_s4`` is low, every
way is judged invalid, so ``hit_core``, ``retired``, ``corrected`` and
``uncorrectable`` are 0. The stale ``distance_s5`` and ``age_s5`` of the way
are then read by the oldest select only under a hit of the same way, which
cannot occur. The result age register therefore loads the same value in both
designs. An always-enabled register file read changes ``rdata_out`` in idle
cycles, but the read data register samples it only after an active read, when
both designs read the same set of the same memory contents. This reasoning has
not been confirmed by a tool.

Proof with the equivalence checker
----------------------------------

The bank is synthesized as in the flow, and the mutation is applied to its
netlist at the named pin: a tie cell for a stuck value, or an inverter on the
original net. The reference is the unmutated bank RTL with ``scan_out``
removed. The register files stay cells compared at their pins, except for the
``ren_in`` mutant, where both designs take the simulation model of the
register file (the candidate takes a gate netlist synthesized from that model).
Run ``make -f Makefile -f scripts/mutant_proofs.mk mutant-proofs``. The job
holds ``scan_en`` and ``test_mode`` at 0, applies ``rst_n`` for two cycles
with the registers that no reset sets starting alike in both designs, and
reads the clock gates as enables.

.. list-table:: Runs on bank survivor 11 (mutated netlist against the original RTL)
   :header-rows: 1
   :widths: 34 12 54

   * - Job
     - Budget
     - Result
   * - Free registers (mode replace), clock gates as cells
     - 1200 s
     - exit 2, search for a relation used up at 761 s
   * - Free registers (mode replace), clock gates as enables
     - 900 s
     - exit 2, used up at 800 s
   * - Mode reset, ``rst_n`` at 0 for 2 cycles
     - 900 s
     - exit 2, used up at 845 s
   * - Mode reset, unset registers coupled
     - 2400 s
     - exit 2, used up at 2236 s

The first of these ran on a netlist synthesized from a mutated copy of the
RTL, the others on the pin-mutated netlist. Every run ended with the same
diagnosis::

   diagnosis: points that differ, with registers paired by name or behaviour (1): g_correct_register[6].u_gate.u_icg:input
   diagnosis: no trace: runs made paired registers differ, but no port showed it
   Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share

The checker pairs the clock gate's latch with its twin and finds that its
input differs, which the mutation is. It then needs a relation between the
free registers behind the gate, and it did not find one within the budget.
A run of all three survivors and of the bad input below through the driver,
with 600 s each, is listed under "Driver runs". A longer budget did not help
on bank survivor 11 (2400 s above).

Proof with Yosys and ABC
------------------------

``scripts/mutant_proofs_formal.py`` reads the bank RTL with the clock gates
and register files as cells, applies the change at the pin in the RTLIL
netlist, holds ``scan_en`` and ``test_mode`` at 0, and cuts the register
files at their pins (shared read data, pins compared), keeping the model of a
mutated one. Each register behind a clock gate is then clocked from the main
clock with the gate's enable, which is what a latch-based gate does when its
test enable is a constant. Both designs start from zeros. A miter of the two
is written as AIGER and given to ABC (``&scorr``, then ``dprove``).

On bank survivor 11 this ended undecided::

   Seq simulation  :     Latches =  7133. Nodes =  99752. Time =     4.42 sec
   Global conflict limit (5000000) exceeded.
   Networks are UNDECIDED.   Time =  1495.69 sec

A miter of the unmutated design against itself, built the same way, was not
reduced by ``&scorr`` either (7727 flip-flops before, 7703 after). The flow
therefore does not yet pair equal registers as it should, and its result on
the mutants says nothing until that is found. An earlier try with
``clk2fflogic`` for the clock gates, instead of the enable rewrite, was also
not reduced by ``&scorr`` (15,465 flip-flops before, 15,055 after).

Bad input
---------

``tests/mutant_proofs/reaches_output.toml`` holds a mutant that does reach the
outputs: ENA of ``g_correct_register[6].u_gate.u_icg`` stuck at 0, so the
correction register of way 6 never loads. The driver must report it as
different and fail. ``tests/test_mutant_proofs.py`` runs it with the checker,
and checks with a stand-in checker that a difference, no answer, a missing
report, a report that disagrees with the exit code, a missing checker, an
unknown instance or pin, and a change that is no pin change each fail.

Driver runs
-----------

These results come from one run of the driver with 600 s for each proof, on a
shared host with a load of about 15 (``make -f Makefile -f
scripts/mutant_proofs.mk MUTANT_BUDGET=600 mutant-proofs``, and the same with
``MUTANT_CASES=tests/mutant_proofs/reaches_output.toml`` for the bad input).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Result
   * - bad input (``enable_stuck_low``)
     - exit 1, NOT-EQUIVALENT in 160 s: the designs differ at ``event_corrected`` in frame 92. The driver reports FAIL, as it must
   * - top 23
     - exit 2, INCONCLUSIVE: the search for a relation used up its share at 562 s; 16 registers of the golden stayed unknown
   * - top 24
     - exit 2, INCONCLUSIVE at 490 s; the synthesis hints were not read, because the candidate holds the register file model in place of the macro
   * - bank 11
     - exit 2, INCONCLUSIVE: the search for a relation used up its share at 566 s

Open points
-----------

* All three survivors stay listed, with the reasoning above and no proof.
* The sign-off configurations need no change, since no run was added.
* The Yosys and ABC flow must first reduce a miter of the design against
  itself before its answers on the mutants can count.
