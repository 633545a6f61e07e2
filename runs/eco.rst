In-order ECO on the routed top
==============================

Release 1.2 adds the in-order mode as a functional ECO on the routed top of
release 1.1 (the specification's "Release 1.2 ECO" section). These runs were
made in the working build with ``make eco``, on a release 1.1 top that make
had rebuilt from a clean build folder. Runs A to C ran the scripts as they
stood before commit 6a4b62a (A, without the repair step) and at 6a4b62a (B,
C); run D ran those of commit 2661929, which ef8a1f3 and the release run
kept; run E was D with the margin changed on a copy of the build, not
committed. Timing figures marked "sign-off" come
from ``signoff run signoff/shakuhachi_eco.toml --only ...`` on that build;
the others from a plain timing session on the final database with the
flow's constraints, which the table names as such.

Patch
-----

Synthesis of the patched RTL gives 9,904 cells and 2,152 registers (release
1.1: 9,893 and 2,116). ``scripts/eco_patch.py`` simulates both netlists on
16,384 biased patterns and proves each register whose next state simulation
can't tell apart with the SMT solver (2,046 proofs, none undecided). It finds
exactly the 101 registers of ``eco/changed_registers.txt`` and 36 new ones.
It then copies, from the new netlist, only the gates whose function no
released net carries, each match again proved:

::

   eco_patch: the 101 changed registers are those that eco/changed_registers.txt names
   eco_patch: 101 changed and 36 new registers, 330 gates copied, 245 released gates swept, 320 released nets reused
   eco_patch: 3138 proofs in all, 0 undecided

Simulation alone found 70 of the 101 changed registers on one pattern set
and 97 on another. It missed the ring's response byte, whose change needs a
read of ``VERSION`` or ``CONTROL`` in one state, and most bits of the timeout
counters, so the proof decides every register. A changed-register list with
``u_ring.packet[23]`` left out (``bad_changed.txt``) stops the script.

Layout runs
-----------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Run
     - Change
     - Result
   * - A
     - Patch placed and routed, no repair
     - Global route clean. Plain session at SS: setup -474.2 ps, TNS
       -58.7 ns, all on the timeout counters, whose copied cone is 17 gates
       deep with no buffer (one AO221 drives 16 pins with a 273 ps slew).
   * - B
     - Repair of new cells and touched nets only, before routing: released
       cells and nets set dont-touch, ``repair_design``, ``repair_timing``
       with a 30 ps setup and 15 ps hold margin, placement legalized with
       every released cell locked
     - Plain session: setup +35.9 ps at SS
   * - C
     - Setup margin 60 ps
     - Sign-off equivalence failed on 30 registers, parasitics on 78 nets,
       port buffers on two ports (below)
   * - D
     - Fixes of the patch script (below)
     - Sign-off: equiv, frozen, electrical, parasitics and slack pass.
       Setup +35.2 ps at SS, hold +10.9 ps at FF
   * - E
     - Setup margin 100 ps, on a copy of the build
     - Plain session: setup -49.0 ps at SS. Repair removed buffers that run
       D had kept (373 cells after repair against 442). Margin left at 60.

Run C's faults and their fixes:

* Equivalence: ``slot_in_order[6:1]``, ``slot_timeout[4]`` and two port buffer
  registers differed. The proofs held ``test_mode`` at 0, so the released
  net ``u_main_reset.held`` (QN) was matched to the new netlist's inverted
  ``rst_n_sync``, which ORs in ``test_mode``. Sign-off's equivalence leaves
  ``test_mode`` free, and so does the script now.
* Parasitics: 78 nets (six clock leaves and the new nets) were partly
  unannotated. The new registers had been created with unescaped brackets,
  while the database holds an escaped identifier such as
  ``g_core\[0\].u_reject.slot_timeout\[4\]$_DFF_P_``, so the extraction's
  names matched no pin. The script now writes names as the database holds
  them.
* Port buffers: the copied cone tapped ``core2_insert_addr[1:0]`` on the port
  nets. A port net is now the last choice, behind its input buffer's net.

Timing
------

The worst setup path at SS is now ``core0_insert_valid`` into
``g_insert[0].u_buffer.head_request[2]`` through five copied gates, +35.2 ps
(sign-off, run D). In release 1.1 that cone had +79.7 ps, and the top's
worst path was ``core3_reject_ready`` into the reject queue of core 3, +54.4
ps, whose cone the ECO leaves alone. The worst hold at FF is a released path,
``retire_age[35]`` into ``g_core[2].u_squash.held_valid``, +10.9 ps (release
1.1: +14.1 ps on another path); the new registers load six clock leaves.

Global route of run D: 1,158 nets routed again (1,492 counted by sign-off as
rerouted), with no overflow left, and no routing violation after the first
detailed routing round. Run A, before the repair step, had reported an
overflow of 46 after the incremental pass, which the router's own reroute
passes cleared.
