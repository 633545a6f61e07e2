Footprint of release 1.2
========================

The chip has placed the checker by the abstract of release 1.2 (commit
b90d37b). The next release implements both levels again from the RTL, so
each level must keep release 1.2's outline, ports, pin shapes and pin order,
the top its supply grid on M8, V8 and M9 and its bump model, and the bank
the places of its eight SRAMs. Sign-off's ``frozen`` check holds the first
group, with a ``[frozen]`` table in ``signoff/shakuhachi_bank.toml`` and in
``signoff/shakuhachi.toml``, and ``make check-footprint`` holds the SRAM
places and the bump model. Both compare with release 1.2 as built from its
own commit, never with files of the working tree. The runs below were made
with the scripts of commits 0221d00 to 3f7ab5e on the tree of f65f924,
whose top is release 1.1's, rebuilt, with release 1.2's footprint.

Release 1.2 from its commit
---------------------------

``scripts/release_start.mk`` extracts b90d37b with ``git archive`` into
``build/release_1_2/source`` and runs that commit's own ``make eco
route-bank`` there, with ``BUILD`` set to ``build/release_1_2/build`` and
the outer make's flags cleared. The starts of both checks are then:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Level
     - Start
     - sha256, first 12 digits
   * - Bank
     - ``build/release_1_2/build/shakuhachi_bank/shakuhachi_bank_routed.def``
     - 10b42b18fa18
   * - Top after the ECO
     - ``build/release_1_2/build/eco/shakuhachi_routed.def``
     - d892c40c1d78

A stamp holds the commit's tree and the inner make's goals, so a second
``make release-start`` does nothing. The first took 242 s on 4 threads::

    make -f Makefile -f scripts/release_start.mk THREADS=4 release-start

This build was made on 4 threads, and the release run on 8. Inside it, the
routed top of release 1.1 that the ECO starts from has the sha256 that the
release record gives for it (bb4f47c44413 for the routed DEF, ed5c1a25202f
for ``6_final.def``, 990c0fec3269 for the database), and so do the bank's
LEF (c7ea8e7e2eca) and routed netlist (a256ef222eec). The ECO log repeats
the release run's figures: 101 changed and 36 new registers, 442 cells
after repair, 1,158 nets routed again, setup +25.6 ps at global route. The
release record gives no sha256 of the changed top's DEF, so that file was
not compared with the release run's own.

Frozen check
------------

Each level was run alone, after ``signoff validate`` had passed on both
configurations::

    signoff run -j 4 -v signoff/shakuhachi.toml -D build=build --only frozen --out build/signoff_frozen_top
    signoff run -j 4 -v signoff/shakuhachi_bank.toml -D build=build --only frozen --out build/signoff_frozen_bank

The final layouts were those of this tree's ``make route-top`` on 4
threads: release 1.1's top (bb4f47c44413) and the bank, which has not
changed since release 1.0. The top passed (signoff 1.6d)::

    PASS  frozen       7 of 7 items passed, 37 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass layer/M8: 0 changes
            pass layer/V8: 0 changes
            pass layer/M9: 0 changes
    figures: cells_added=245 cells_removed=442 cells_resized=0 cells_moved=0 nets_rerouted=1492

The figures are the ECO's, read backwards, because the start is the changed
top and the final layout is the top before the ECO. The report names the
start under ``inputs`` in ``report.json``, with its sha256, and the
check's own script reads it::

    "build/release_1_2/build/eco/shakuhachi_routed.def": "d892c40c1d7862f5b8b65f7d642203b08927572cc738ed2b37d8404d14b043ba"
    set ::so::file ".../build/release_1_2/build/eco/shakuhachi_routed.def"

The bank's check did not run::

    ERROR frozen       0 of 1 items passed, 4 s
            error run: frozen.start is the final layout itself

The bank of this tree is byte for byte release 1.2's routed bank (both
10b42b18fa18), and sign-off refuses to compare a layout with itself. This
will last until the bank is implemented again, so note that with the
bank's ``[frozen]`` table in place ``make signoff`` fails on the bank for
every tree whose bank is still release 1.2's.

Bad and changed inputs
----------------------

To see both tables judge, each was run on a scratch build folder outside
the checkout (``-D build=``), holding links to this build and one changed
file. None of these files is committed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Input
     - Verdict
     - Item
   * - Top, start with ``clk`` one M5 track (0.048 um) east
     - FAIL, 6 of 7
     - ``fail pins: 1 changes: clk (was M5 136.176 -0.12 136.2 0.12, is M5
       136.128 -0.12 136.152 0.12)``
   * - Top, start with one VDD strap on M9 moved 0.08 um east
     - FAIL, 6 of 7
     - ``fail layer/M9: 1 changes: VDD (wire 1600 new at 267.16 2.151)``
   * - Bank, start with ``clk`` one M4 track (0.048 um) north
     - FAIL, 3 of 4
     - ``fail pins: 1 changes: clk (was M4 -0.12 39.648 0.12 39.672, is M4
       -0.12 39.6 0.12 39.624)``
   * - Bank, final layout taken from this build's ``6_final.def`` (the same
       layout in the flow's own writing, 5e268d2a3acf)
     - PASS, 4 of 4
     - ports, pins, pin order and outline with 0 changes

SRAM places and bump model
--------------------------

``scripts/check_footprint.py`` reads the component section of both routed
bank DEFs and compares the name, cell, place and orientation of every
``fakeregfile_64x64`` instance, which must be exactly 8 in each. It then
compares the bump model ``signoff/shakuhachi_bumps.toml`` with the copy in
``build/release_1_2/source`` byte for byte. On this build::

    footprint: g_way_memory\[0\].u_sram.u_macro: fakeregfile_64x64 at (69.606, 16.320) um N in both
    ...
    footprint: g_way_memory\[7\].u_sram.u_macro: fakeregfile_64x64 at (112.806, 44.544) um N in both
    footprint: bump model sha256 3eac410e40dc in the release, 3eac410e40dc in the build
    footprint: PASS, 8 macros and the bump model as in the release

A copy of this bank with way 5 moved by one site (0.054 um), checked
against a bump model of the test cases, failed on both::

    footprint: FAIL: g_way_memory\[5\].u_sram.u_macro: fakeregfile_64x64 at (98.442, 44.544) um N in the build, fakeregfile_64x64 at (98.388, 44.544) um N in the release
    footprint: FAIL: bump model differs at line 2, column 1: ...
    footprint: FAIL, 2 differences in 8 macros and the bump model

``tests/test_check_footprint.py`` gave 17 passed, 0 failed. Each of eleven
changes to the script (orientation or build-only instances left out, a
count or a parse guard dropped, the bump comparison skipped, an unplaced
release way accepted, another orientation word allowed) made at least one
test fail. The first run of these showed that no test had an unplaced way
in the release or an unknown orientation, and both tests were added.

What is not covered
-------------------

* The bank's ``frozen`` check can't run on this tree (above), so its pass
  on a real change of the bank has not been seen. Only the scratch runs
  show the table judging.
* The banks' places and orientations inside the top are in neither check:
  the top's table keeps no placement, and ``check-footprint`` reads only
  the bank.
* The bank's own supply grid and the top's grid below M8 are not kept.
* The delivered LEF and Liberty views are not compared with release 1.2's.
  The pins are judged in the routed DEFs, from which make writes the views.
* The bump model must be the same bytes, so a model written again with the
  same bumps but another number format or comment fails.
* Whether the changed top of this 4-thread build equals the release run's
  file byte for byte (above).

In the release run of e36f0a8, whose bank carries spare cells and so is no
longer release 1.2's own layout, the bank's check passed 4 of 4 items and
the top's 7 of 7 against the same starts (run record "Release 1.3").
