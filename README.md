# shakuhachi-mob

shakuhachi-mob is the load-ordering checker that sits beside the shared L2 of
a four-core cluster. Each core registers the loads that it completes ahead of
older memory operations, stores of the other cores, snoops and L2 evictions
probe them by line address, and a core whose live load is hit gets a squash
with the age of its oldest offender. The checker is a top level,
`shakuhachi`, with a north-south spine and four bank partitions of one
design, `shakuhachi_bank`, each holding eight ways of 64 sets in 64x64 SRAMs.
It is built in ASAP7 for 850 MHz.

![The routed top level: the spine in the middle, the four banks with their SRAM columns on the outer sides, u_bank0 and u_bank2 mirrored](runs/top_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst).

**The head of main is release 1.3 in progress**: the in-order mode of release 1.2 is now part of the RTL and testbench, and both levels are implemented again from them on release 1.2's footprint. The figures below are still those of release 1.2 until release 1.3's release run is recorded.

**Release 1.2 is commit b90d37b**, built there with `make eco`. It adds a per-core in-order mode (`CONTROL` bits 7:4, `VERSION` 0x0101) as a functional ECO on the routed top of release 1.1: the patches in `eco/` of that commit change a copy of the RTL and testbench, and `make eco` copies only the changed logic into the rebuilt 1.1 database, with no released cell moved (442 cells added, 245 removed, none resized or moved, 1,492 nets rerouted; [runs/eco.rst](runs/eco.rst)). The release run on a clean clone of b90d37b with an empty build folder ([runs/release_1_2.rst](runs/release_1_2.rst)) signed off the bank (SIGNOFF PASS at FF and SS and with `--release`, 29 checks each) and left the changed top open only on the drc tool row, as release 1.1's top is (SIGNOFF OPEN shakuhachi_eco, 31 checks passed; frozen 10 of 10, goals 9 of 9, faults 4 of 4, record 19 of 19). `make checks`, `make handoff`, `make pictures`, `make worst-paths`, `make check-lef-tracks`, `make check-bank-release` and `make check-top-release` passed in the same run.

**Release 1.1 is commit a875933, the frozen design, which make still rebuilds exactly** (`make check-top-release` in the release 1.2 run: netlists, DEFs and database equal by sha256, GDS by a layout XOR). Its bank is signed off and its top is open only on the drc tool row ([runs/release_1_1.rst](runs/release_1_1.rst)). The table below gives release 1.2's figures from its release run of b90d37b beside release 1.1's. Release 1.0 is commit a125db2 ([runs/release_1_0.rst](runs/release_1_0.rst)); it is still built from its own checkout.

The chip team's guide to placing, powering, clocking and testing the block is [doc/integration.rst](doc/integration.rst), and `make handoff` writes what it describes.

## Targets and results

| Target | Limit | Release 1.2, release run of b90d37b | Release 1.1 (a875933) |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack at least 0 | bank +81.3 ps, changed top +35.2 ps; flat +41.9 ps | +81.3, +54.4; flat +56.8 ps |
| Hold at FF (worst corner) | slack at least 0 | bank +11.9 ps, changed top +10.9 ps; flat +11.6 ps | +11.9, +14.1; flat +12.3 ps |
| Scan shift, 10 ns | slack at least 0 | bank +4611 ps, top +433.6 ps, flat +423.0 ps setup at SS; hold as above | +4611, +489.8, +480.9 ps |
| Port budgets of the limits | every port constrained and met | met at both levels (sign-off `sdc`, `constrained`, `slack`) | met |
| Probe to squash, every bank, no contention | at most 10 cycles | 8 at every bank | 8 |
| Insert to accept or reject | at most 7 cycles | 7 at every bank, in-order rejects included | 7 |
| Throughput, spread addresses | 4 probes and 4 inserts a cycle (100 %) | 100 % and 100 %, every in-order bit 0 | 100 %, 100 % |
| SLVT share of cells | at most 35 % | bank 2.7 %, top 4.0 %, whole design 2.9 % | 2.7, 3.0, 2.7 % |
| Partition utilization | 54 % | 54.2 % | 54.2 % |
| Channel between north and south banks | at most 12 um | 10.8 um west and east | 10.8 um |
| Die outline | top at most 52,600 um2 (release 1.1), 56,600 um2 at RTL freeze; bank at most 10,850 um2 | top 272.592 x 192.24 um (52,403 um2), bank 122.256 x 88.56 um (10,827 um2) | the same |
| Bank unchanged from release 1.1 | same netlist, layout, abstract and views | LEF, netlists and views equal by sha256, GDS equal by a layout XOR (`check-bank-release`) | equal to release 1.0's |
| Released cells of 1.1 moved by the ECO | none (goal `cells_moved`) | 0 moved, 0 resized, 245 removed (at most the 245 swept), 442 added (at most 1,954) | |
| Static IR drop, bank share, SS and FF | at most 0.3 % | 0.155 % at SS, 0.172 % at FF (estimate) | same |
| Static IR drop, top share, bumps on a 50 um pitch | at most 2.7 % | 1.91 % VDD / 1.96 % VSS at SS, 1.38 % / 1.42 % at FF (estimate) | same |
| Static IR drop, both levels together | at most 3 % per rail | 2.11 % at SS, 1.58 % at FF, worse rail (`check-ir`) | same |
| Clock skew, bank and top, SS | no limit in the plan; 60 ps in `scripts/static_limits.toml` | 12.5 ps and 17.6 ps; bank registers within 54.5 ps of the spine's | 12.5, 5.5 ps; 41.2 ps |
| Coverage, lines and branches | at least 90 % | 100 % and 100 % at both levels, the top's of the patched RTL | same |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | bank 30 and 20, top 29 and 20 (patched RTL; bank 11 and top 23 proved equivalent, others drawn); 4 of 4 faults of the new logic | bank 29 and 20, top 28 and 20 |
| Checker cells | planned about 93,000 as placed, corrected to 115,000 | 114,858 placed logic cells (96,232 synthesized) and 164,748 physical-only cells (`cell-report`) | 114,661 and 164,695 |
| Bank cells | about 20,000 and 8 SRAMs (ceiling 40,000) | 21,583 at synthesis, 24,506 placed logic cells | same |
| Top cells | about 13,000 (ceiling 26,000) | 9,900 at synthesis of the patched RTL, 16,834 placed logic cells, banks as macros | 9,889, 16,637 |
| Power at the workload | none | bank 54.3 mW at SS and 58.6 mW at FF, checker 222.3 and 242.3 mW (estimates) | 222.2, 242.1 mW |
| Checker views against the routed top | within 8 ps a port arc | 7,536 arcs, worst 6.0 ps (`check-top-views`) | worst 5.5 ps |
| Hand-off constraints read alone | same delays and per-port slack within 1 ps as sign-off's | 12 runs pass, every sign-off endpoint within 1 ps (`check-handoff-sdc`) | 12 runs pass |
| DRC, LVS, routing | no error beyond a stock block's | bank clean; top 760 M4.W.3 markers on SRAM supply pins in 112 sampled windows (pending, tool); LVS and routing clean at both | the same 760 markers |

Power and IR drop rest on the SRAM's typical-only view, and at the top on each bank's power from its own run, so they are estimates. The sign-off command counts each SRAM with its Liberty power plus the 1.2 mW of the limits (about 5.9 mW a macro at the workload), so the SRAMs draw 85 % of the power and account for about that share of the drop. Timing through the SRAMs uses that view with a 10 % derate at both corners. Release 1.1's narrower outline carries 35 bumps a rail instead of release 1.0's 39 and 38, which is why the top's drop is higher than release 1.0's; the ECO left the drop where release 1.1 had it.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models and the Python reference model; the full-size RTL of both levels, frozen at c1daa3b with the in-order mode (first at bd34ca7); the self-checking testbench, whose twelve runs pass with 100 % of lines and branches covered at both levels; both levels through scan, clock tree, routing, the timing ECO stage, fill and GDS; the top's spine sized from its pin rows, routing, logic and straps ([runs/spine.rst](runs/spine.rst), specification section Floorplan), with the bank unchanged; power and IR drop at SS and FF at both levels; the whole sign-off run of both levels, compared with [runs/signoff.csv](runs/signoff.csv); the project's own checks of the routed layouts (`make checks`); the hand-off of both levels with constraints that stand alone and are checked against sign-off's ([doc/integration.rst](doc/integration.rst)); the checker's own views compared with its routed timing; the placed size, corrected in the specification with the cell report's breakdown; the worst paths of each level in the release record. For release 1.2: the in-order mode specified (interface, specification, reference model with its tests, review findings E1 to E4), the RTL and testbench patches with the in_order run and four faults that sign-off plants (caught), the ECO stage, its frozen table and goals (all met in the release run), the rebuilt release 1.1 top shown equal to release 1.1, the bank shift constraints that now time the clock-gated registers in a plain session ([runs/shift_gated_registers.rst](runs/shift_gated_registers.rst)), the LEF track check per orientation ([runs/lef_tracks.rst](runs/lef_tracks.rst)), and the release run of b90d37b on a clean clone: `make signoff`, the bank's `--release` run, `make handoff`, `make pictures`, `make worst-paths` and the comparisons with a clean build of release 1.1 ([runs/release_1_2.rst](runs/release_1_2.rst)).

Open, listed in [signoff/pending](signoff/pending): the top's M4.W.3 markers, for release 1.1 and the changed top alike (a tool item, tried again with signoff 1.6d; 760 in the sampled windows in both releases, and `check-macro-pin-markers` finds every one on an SRAM supply pin). Weaknesses that are not sign-off items: the SRAMs have only a typical view, so every figure through them is an estimate; flat timing reads each level's SPEF extracted alone; the DRC deck runs on a sample of windows; the gate-level scan and reset simulations run without cell delays; one top mutant survives in the release 1.2 run (an idle SRAM read enable, listed with the reasoning that it changes no output); sign-off proved the two clock gate test pin mutants (bank 11, top 23) equivalent in that run, while its proof of top 23 did not finish in the run of 0a93eec (28 of 30 there) and the project's own equivalence runs reached no answer on them ([runs/mutant_proofs.rst](runs/mutant_proofs.rst)); the checker's timing views can't carry the resets' latency-free bound, so the chip must constrain `rst_n` and `ring_rst_n` itself; under MY and R180 the top's M5 and M7 pins can't both land on the kit's tracks, whatever the die width, unless the chip moves its M7 or M5 track offset (integration notes); in the ECO the window's late case (the synchronizer taking the toggle one edge later) is accepted by the bench but never seen in simulation; the 36 new registers are not on a scan chain (reason in the specification); the changed top's setup slack is +35.2 ps against release 1.1's +54.4 ps, on a port buffer cone that the ECO had to change.

## Using it

You need the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Verilator, KLayout and Python 3. The tools that synthesize, place
and route, simulate in four states and check equivalence, with their
versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, mutant, coverage and fault checks on the top, and the tests of the project's own scripts |
| `make ci` | What CI runs: `make test` (its sign-off on 7 threads) beside a make of synthesis, placement, floorplan check and equivalence of the bank, synthesis of the top and sign-off's early checks of both levels (8 threads) |
| `make bench` | The twelve testbench runs alone |
| `make model` | The Murphi models (outside CI) |
| `make route-top` | Both levels to GDS, through the timing ECO stage |
| `make abstract-top` | The checker's own LEF and Liberty at three corners, from the routed top |
| `make signoff` | Both levels to GDS, the bank's sign-off at FF and SS, the top's at SS (`signoff/shakuhachi.toml`), power and IR drop of the top at FF, then `make checks`; the record check compares with `runs/signoff.csv` |
| `make signoff-record` | The same, writing the figures to `runs/signoff.csv` (commit it after a change that moves them) |
| `make checks` | The project's own checks of the routed layouts (listed in the specification) |
| `make handoff` | The hand-off folders of both levels, in `build/handoff` (below) |
| `make pictures` | The layout pictures, the congestion maps of both levels and the top's IR drop, in `build/pictures` |
| `make check-handoff-sdc` | The hand-off's constraints read alone and compared with sign-off's, on an existing hand-off |
| `make check-bank-release RELEASE_BUILD=...` | The bank's LEF, netlists and views by sha256 and its GDS by a layout XOR against a build of the previous release |
| `make check-top-release RELEASE_BUILD=...` | The same for the top of release 1.1 that make rebuilds, before the ECO (about 20 minutes, most in the XOR) |
| `make check-lef-tracks` | Whether the delivered LEF pins land on the kit's tracks in each orientation, and the grid that places them there |
| `make worst-paths` | Excerpts of the worst setup and hold paths of each level and of flat timing, in `build/checks/worst_paths.rst` |
| `make bumps` | The bump model for sign-off, written again from the routed top's outline and M9 straps |
| `make mutant-proofs` | The equivalence checker on each surviving mutant (outside CI, up to 30 minutes a mutant) |

Build results go to `build/`. Keep that folder outside the checkout (for
example a link to a folder under `/var/cache`), so that a clean checkout
starts empty. On 8 threads both levels reach GDS in about 5 minutes, and
`make signoff` takes 50 to 90 minutes (49 in the release 1.2 run, with the bank's `--release` run beside it). CI (`.ci/run`, which calls `make ci`) passed on clean clones with an empty HOME in 9 minutes on 15 cores (520 s at 9f4064a, 531 s at 3637110).

## Hand-off

`make handoff` delivers both levels to `build/handoff/` so that the chip can place, time and power the checker without this flow. Each level's folder (`shakuhachi_bank/`, `shakuhachi/`) holds the following, with a `manifest.txt` of every file's sha256 and size.

| File | Contents |
|---|---|
| `LEVEL.gds` | Routed layout |
| `LEVEL.lef` | Abstract of the level |
| `LEVEL_slow.lib`, `_typical.lib`, `_fast.lib` | Timing views, each corner written in a session of its own |
| `LEVEL.v` | Routed netlist |
| `LEVEL_SS.spef`, `_TT.spef`, `_FF.spef` | Parasitics of the sign-off extraction |
| `LEVEL_func_SS.sdc` with `scan_off.sdc`, `LEVEL_shift_SS.sdc`, and the same for TT and FF | Constraints of the functional and the shift mode at each corner, every port delay resolved against the register clock pin that sign-off chose, so they stand alone |

The bank's folder also holds its port budgets and the clock latency that the top balanced it to. `results/` holds flat timing across both levels at SS and FF in both modes, static IR drop at SS and FF at both levels, each level's sign-off report and the pending list, and `results/summary.txt` marks the figures that are estimates. The target builds the layout and views if they are out of date but never starts a sign-off run: run `make signoff` first, since a missing or empty report stops the hand-off with the name of the target that writes it. It then takes about 6 minutes, most of it in the check of the constraints, which reads each delivered SDC in a fresh OpenSTA session with only the hand-off's files and the kit's Liberty and compares every port's delays and worst slack with sign-off's own constraints. It fails if a file is missing or empty, if a view names the wrong cell or corner, if a delivered file differs from the one that sign-off judged, or if a constraint file differs from sign-off's.
