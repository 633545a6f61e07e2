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

**Release 1.5 is commit 4b9f821.** It mends two faults of release 1.4's spine and implements the top again from its RTL, which now holds release 1.4's bank map-out as well: a squash names the retire pointer when the pointer has passed the offender by more than 256 ages since its bank judged it (the merge tests every pointer sample since that judgement; specification section "Spine"), and an injection arm written while the ring side sees the main domain in reset is dropped in both domains (interface section "Main reset alone"). Each mend has a testbench test that failed before it and passes after it, and a fault that sign-off plants. The top keeps release 1.3's ports, pins, pin order, outline and M8 to M9 grid (sign-off's frozen check); its cells and wiring below M8 are new. The bank is release 1.3's, unchanged (`check-bank-release`). The release run on a clean clone of 4b9f821 with an empty build folder ([runs/release.rst](runs/release.rst)) signed off the bank (SIGNOFF PASS at FF and SS and with `--release`) and left the top open only on the drc item `rule/M4.W.3`, the tool row that releases 1.1 to 1.4 carry (SIGNOFF OPEN shakuhachi, 31 checks passed, with the record check against [runs/signoff.csv](runs/signoff.csv)); `make checks`, `make handoff`, `make pictures`, `make worst-paths` and `make window-sweep` passed on the same build. **The checker is not signed off**: that drc item stays open, listed in [signoff/pending](signoff/pending) as a fault of the sign-off command.

After release 1.5, commit 75be575 added a bench test of the bank's oldest select (two loads of one core on one line whose distances from the retire pointer differ in one bit, the younger in the lower way) and a twelfth fault that sign-off plants, and cfa075b put sign-off's faults check into `make test`, so CI plants every fault ([runs/bench_faults.rst](runs/bench_faults.rst)). Neither changes the RTL, constraints or flow, so release 1.5's figures below stand.

The picture above is release 1.5's routed top; [runs/top_spares.png](runs/top_spares.png) marks its spare clusters.

Each release is built from its own commit, with that commit's Makefile, in a checkout and build folder of its own (`git archive COMMIT | tar -x -C DIR`, then `make -C DIR BUILD=DIR/build TARGET`). Release 1.4's change in metal alone (`make eco`, its patch `eco/rtl.patch`, its used-spare list and its sign-off configuration `signoff/shakuhachi_eco.toml`) stays in this tree, outside the build and CI, and runs at 8b1eda3.

| Release | Commit | Built by | Record |
|---|---|---|---|
| 1.5 | 4b9f821 | `make route-top` (both levels from `rtl/`), with `make release-start` for the frozen check's start; `make signoff` does all of it | [runs/release.rst](runs/release.rst) |
| 1.4 | 8b1eda3 | `make eco` (release 1.3 from e36f0a8 by `make release-start`, then the map-out stage on its routed top), with `route-bank` for the bank | [runs/release_1_4.rst](runs/release_1_4.rst) |
| 1.3 | e36f0a8 | `make route-bank abstract-bank route-top` | [runs/release_1_3.rst](runs/release_1_3.rst) |
| 1.2 | b90d37b | `make eco` (the bank, release 1.1's top and the in-order ECO on it), with `route-bank` for the bank's routed DEF | [runs/release_1_2.rst](runs/release_1_2.rst) |
| 1.1 | a875933 | `make route-top`, or `make signoff` with the whole sign-off | [runs/release_1_1.rst](runs/release_1_1.rst) |
| 1.0 | a125db2 | `make route-top`, or `make signoff` | [runs/release_1_0.rst](runs/release_1_0.rst) |

The chip team's guide to placing, powering, clocking and testing the block is [doc/integration.rst](doc/integration.rst), and `make handoff` writes what it describes.

## Targets and results

| Target | Limit | Release 1.5, release run of 4b9f821 | Release 1.4 (8b1eda3) |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack at least 0 | bank +99.2 ps, top +48.4 ps; flat +26.8 ps (an output port timed against a bank register's clock) | +99.2, +44.6; flat +38.3 ps |
| Hold at FF (worst corner) | slack at least 0 | bank +12.1 ps, top +13.3 ps; flat +11.4 ps | +12.1, +11.2; flat +9.8 ps |
| Scan shift, 10 ns | slack at least 0 | bank +4641 ps, top +474.8 ps, flat +464.4 ps setup at SS; hold as above | +4641, +429.7, +416.5 ps |
| Port budgets of the limits | every port constrained and met | met at both levels (sign-off `sdc`, `constrained`, `slack`) | met |
| Probe to squash, every bank, no contention | at most 10 cycles | 8 at every bank, probes to mapped-out banks included | 8 |
| Insert to accept or reject | at most 7 cycles | 7 at every bank, in-order and map-out rejects included | 7 |
| Throughput, spread addresses | 4 probes and 4 inserts a cycle (100 %) | 100 % and 100 %, every `CONTROL` bit 4 to 11 at 0 | 100 %, 100 % |
| SLVT share of cells | at most 35 % | bank 1.1 %, top 2.9 %, whole design 1.3 % | 1.1, 2.4, 1.3 % |
| Partition utilization | 54 % | 55.5 % with spares, 54.2 % without (within 54 +/- 2) | the same |
| Channel between north and south banks | at most 12 um | 10.8 um west and east | 10.8 um |
| Die outline | top at most 52,600 um2 (release 1.1), 56,600 um2 at RTL freeze; bank at most 10,850 um2 | top 272.592 x 192.24 um (52,403 um2), bank 122.256 x 88.56 um (10,827 um2) | the same |
| Footprint of release 1.3 | the top's ports, pins, pin order, outline and M8 to M9 grid; the bank unchanged | equal (sign-off `frozen` 7 of 7 against release 1.3 built from e36f0a8 in the same run; `check-bank-release` 7 of 7 files) | equal, with base layers too (metal-only change) |
| Spare cells | every logic cell within 25 um of a complete cluster | top 845 spares in 20 clusters, all unused, farthest cell 23.4 um; bank 1,134 unused, farthest 24.76 um (`check-spares`) | 202 of the top's 845 used |
| Static IR drop, bank share, SS and FF | at most 0.3 % | 0.194 % at SS, 0.205 % at FF (estimate) | the same |
| Static IR drop, top share, bumps on a 50 um pitch | at most 2.7 % | 1.92 % VDD / 1.97 % VSS at SS, 1.39 % / 1.43 % at FF (estimate) | the same |
| Static IR drop, both levels together | at most 3 % per rail | 2.15 % at SS, 1.62 % at FF, worse rail (`check-ir`) | 2.16 %, 1.62 % |
| Clock skew, bank and top, SS | no limit in the plan; 60 ps in `scripts/static_limits.toml` | 15.6 ps and 6.5 ps | 15.6, 6.0 ps |
| Coverage, lines and branches | at least 90 % | 100 % and 100 % at both levels (top 705 lines, 249 branches) | 100 %, 100 % |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | bank 30 and 20, top 29 and 20 (24 survives); 11 of 11 faults of the in-order, map-out, merge and arm logic; 12 of 12 with the oldest select's in CI at cfa075b | bank 29 and 20, top 28 and 20; 9 of 9 faults |
| Checker cells | planned about 93,000 as placed, corrected to 115,000 | 120,616 placed logic cells with 5,381 spares (96,818 synthesized) and 160,359 physical-only cells (`cell-report`) | 119,111 (96,552 synthesized) |
| Bank cells | about 20,000 and 8 SRAMs (ceiling 40,000) | 21,583 at synthesis, 25,590 placed logic cells with 1,134 spares | the same |
| Top cells | about 13,000 (ceiling 26,000) | 10,486 at synthesis, 18,256 placed logic cells with 845 spares, banks as macros | 10,220, 16,751 |
| Power at the workload | none | bank 54.5 mW at SS and 59.0 mW at FF, checker 223.4 and 244.4 mW (estimates) | 54.6, 59.0; 223.3, 244.3 mW |
| Checker views against the routed top | within 8 ps a port arc | 2,512 arcs a corner, worst 6.0 ps (`check-top-views`) | worst 6.1 ps |
| Hand-off constraints read alone | same delays and per-port slack within 1 ps as sign-off's, no unconstrained endpoint | 12 runs pass (`check-handoff-sdc`) | 12 runs pass |
| DRC, LVS, routing | no error beyond a stock block's | bank clean; top 668 M4.W.3 markers on SRAM supply pins in 112 sampled windows (pending, tool, keyed to that rule alone); LVS and routing clean at both | 760 M4.W.3 markers |

Power and IR drop rest on the SRAM's typical-only view, and at the top on each bank's power from its own run, so they are estimates. The sign-off command counts each SRAM with its Liberty power plus the 1.2 mW of the limits (about 5.9 mW a macro at the workload), so the SRAMs draw 85 % of the power and account for about that share of the drop. Timing through the SRAMs uses that view with a 10 % derate at both corners. Release 1.1's narrower outline carries 35 bumps a rail instead of release 1.0's 39 and 38, which is why the top's drop is higher than release 1.0's. In release 1.3 the drop of both levels together rose by at most 0.047 points against release 1.2, most of it in the bank, whose spare flops load its clock tree. Release 1.5's new top moved the sum by at most 0.01 points.

## What is closed and what is open

Closed: the specification, interface and review table (findings F1 to F9 of release 1.3 and M1 to M5 of release 1.4 included); the Murphi models and the Python reference model; the full-size RTL of both levels, with the in-order mode, the bank map-out and the two mends of release 1.5; the self-checking testbench (the kept testbench with its patch `tb/shakuhachi_tb.patch`), whose twelve runs pass with 100 % of lines and branches covered at both levels, with twelve faults of the in-order, map-out, merge, injection-arm and oldest-select logic that sign-off plants and the bench catches, in `make test` and so in CI ([runs/bench_faults.rst](runs/bench_faults.rst)); both levels through scan, spare cells, clock tree, routing, the timing ECO stage, fill and GDS; the footprint of release 1.3 kept and checked by sign-off's frozen check, and the bank by `check-bank-release`; the spare check; the reset bound that reaches the reset synchronizers' first stages ([runs/reset_constraints.rst](runs/reset_constraints.rst)); the window sweep with routed delays on an in-order bit and a map-out bit ([runs/window_sweep.rst](runs/window_sweep.rst)); power and IR drop at SS and FF at both levels; the whole sign-off run of both levels, compared with [runs/signoff.csv](runs/signoff.csv); the project's own checks of the routed layouts (`make checks`); the hand-off of both levels with constraints that stand alone and are checked against sign-off's ([doc/integration.rst](doc/integration.rst)); the worst paths of each level; the release run of 4b9f821 on a clean clone ([runs/release.rst](runs/release.rst)). Release 1.4's change in metal alone is closed at its commit, 8b1eda3 ([runs/release_1_4.rst](runs/release_1_4.rst)).

Open, listed in [signoff/pending](signoff/pending): the top's M4.W.3 markers, as in releases 1.1 to 1.4, a tool item keyed to `rule/M4.W.3` alone, so that a marker of any other rule fails sign-off (668 in sign-off's list from 112 sampled windows in the release 1.5 runs, the figure quoted here, while `check-macro-pin-markers` reads 824 in the window reports, 818 distinct, since each window's report also holds the margin around its own area; the stand-in finds every marker of both on an SRAM supply pin). The row of release 1.4's configuration, `shakuhachi_eco`, is keyed the same way. Weaknesses that are not sign-off items: with `rst_n` low for less than 25 ns, an injection arm written up to three `ring_clk` periods after it falls can reach its bank after the main domain's reset has ended while `INJECT_CONTROL` reads it as dropped (reasoned with a metastable first stage in the ring's reset synchronizer; the interface specification asks for 25 ns where an arm can be written then), and with both clocks at 200 MHz a probe simulation of the mended RTL showed such a case even at 15 ns, so the specification allows no `ring_clk` above 200 MHz; `coreN_insert_ready` can fall after 8 inserts where 9 fit, when no insert is offered at the ninth edge (interface section "Inserts and rejects" states both); those two probes ran on copies outside the repository and are not committed runs (release record); `VERSION` reads 0x0102 in releases 1.4 and 1.5 alike; flat timing reads the flow's extraction and times the top's output ports against a bank register's clock, so its worst setup slack (+26.8 ps, core 0's `squash_age[1]`) is 54.6 ps below sign-off's top on the same path; the SRAMs have only a typical view, so every figure through them is an estimate; flat timing reads each level's SPEF extracted alone; the DRC deck runs on a sample of windows; the gate-level scan and reset simulations run without cell delays, and the window sweep, the only simulation with routed delays, sweeps `CONTROL` bits 4 and 8 with the banks replaced by a stand-in (bits 9 to 11 are not swept); top mutant 24 survives (an idle SRAM read enable, listed with the reasoning that it changes no output), and sign-off's proofs of top mutant 23 and bank mutant 11 sit near their CPU limit (both decided in the release 1.5 runs, undecided in the release 1.4 run) while the project's own equivalence runs reached no answer on them ([runs/mutant_proofs.rst](runs/mutant_proofs.rst)); the checker's timing views can't carry the resets' latency-free bound, so the chip must constrain `rst_n` and `ring_rst_n` itself; under MY and R180 the top's M5 and M7 pins can't both land on the kit's tracks, whatever the die width, unless the chip moves its M7 or M5 track offset (integration notes); the bank's spare check passes with its farthest cell 0.24 um inside the 25 um rule; the bank's setup slack rests on its timing ECO stage's 90 ps margin; the oldest-select test rests on the bank taking the lowest free way, and of its cases only those of distance bit 0 have a planted fault (runs/bench_faults.rst).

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
| `make bench` | The testbench runs alone, from the patched copy of the testbench that `make bench-sources` writes in `build/bench_sources` |
| `make model` | The Murphi models (outside CI) |
| `make route-top` | Both levels to GDS, through the timing ECO stage |
| `make abstract-top` | The checker's own LEF and Liberty at three corners, from the routed top |
| `make signoff` | Both levels to GDS and release 1.3 from its commit (`make release-start`, for the frozen check), the bank's sign-off at FF and SS, the top's at SS, power and IR drop of the top at FF, then `make checks`; the record check compares with `runs/signoff.csv` |
| `make signoff-record` | The same, writing the figures to `runs/signoff.csv` (commit it after a change that moves them) |
| `make checks` | The project's own checks of the routed layouts (listed in the specification) |
| `make handoff` | The hand-off folders of both levels, in `build/handoff` (below) |
| `make pictures` | The layout pictures, the congestion maps of both levels and the top's IR drop, in `build/pictures` |
| `make check-handoff-sdc` | The hand-off's constraints read alone and compared with sign-off's, on an existing hand-off |
| `make check-bank-release RELEASE_BUILD=...` | The bank's LEF, netlists and views by sha256 and its GDS by a layout XOR against a build of the previous release |
| `make check-top-release RELEASE_BUILD=...` | The same for the top (about 20 minutes, most in the XOR) |
| `make check-lef-tracks` | Whether the delivered LEF pins land on the kit's tracks in each orientation, and the grid that places them there |
| `make worst-paths` | Excerpts of the worst setup and hold paths of each level and of flat timing, in `build/checks/worst_paths.rst` |
| `make release-start` | Release 1.3 built from its commit e36f0a8 in `build/release_1_3` (with release 1.2's bank from b90d37b inside it): the start of both levels' frozen checks and of `check-bank-release` |
| `make check-footprint` | The bank's SRAM places and the bump model against release 1.3's (in `make checks`) |
| `make check-spares` | The spare cells of both routed levels: distance rule, cluster contents, ties, open outputs, room left by type and cluster, utilization with and without (in `make checks`) |
| `make window-sweep` | The configuration window of `CONTROL` bits 4 and 8, swept in 2 ps steps on the routed top with its delays at SS and FF (outside `make checks`) |
| `make bumps` | The bump model for sign-off, written again from the routed top's outline and M9 straps |
| `make mutant-proofs` | The equivalence checker on each surviving mutant (outside CI, up to 30 minutes a mutant) |

Build results go to `build/`. Keep that folder outside the checkout (for
example a link to a folder under `/var/cache`), so that a clean checkout
starts empty. On 8 threads both levels reach GDS in about 5 minutes, and
`make signoff` takes 50 to 90 minutes (56 in the release 1.5 run, with the bank's `--release` run beside it). CI (`.ci/run`, which calls `make ci`) passed on clean clones with an empty HOME in 8 to 17 minutes on 15 cores (573 s at c1daa3b, the RTL freeze; 896 s at 63a0b3e, release 1.4's record; 537 s at 01ccda6, release 1.5's record, whose `make test` runs sign-off's checks on the one top configuration, 583 s at 604843d, 774 s at cfa075b, whose `make test` also runs the faults check, 730 s at 74b4780 and 723 s at 7ef005b; only this line and the run record runs/bench_faults.rst changed after it).

## Hand-off

`make handoff` delivers both levels to `build/handoff/` so that the chip can place, time and power the checker without this flow. Each level's folder (`shakuhachi_bank/`, `shakuhachi/`) holds the following, with a `manifest.txt` of every file's sha256 and size.

| File | Contents |
|---|---|
| `LEVEL.gds` | Routed layout |
| `LEVEL.lef` | Abstract of the level |
| `LEVEL_slow.lib`, `_typical.lib`, `_fast.lib` | Timing views, each corner written in a session of its own |
| `LEVEL.v` | Routed netlist |
| `LEVEL_spares.txt` | The level's spare cells, each with its cell, type, cluster, place and clock (generated by `scripts/spare_list.py`) |
| `LEVEL_SS.spef`, `_TT.spef`, `_FF.spef` | Parasitics of the sign-off extraction |
| `LEVEL_func_SS.sdc` with `scan_off.sdc`, `LEVEL_shift_SS.sdc`, and the same for TT and FF | Constraints of the functional and the shift mode at each corner, every port delay resolved against the register clock pin that sign-off chose, so they stand alone |

The bank's folder also holds its port budgets and the clock latency that the top balanced it to. `results/` holds flat timing across both levels at SS and FF in both modes, static IR drop at SS and FF at both levels, each level's sign-off report and the pending list, and `results/summary.txt` marks the figures that are estimates. The target builds the layout and views if they are out of date but never starts a sign-off run: run `make signoff` first, since a missing or empty report stops the hand-off with the name of the target that writes it. It then takes about 6 minutes, most of it in the check of the constraints, which reads each delivered SDC in a fresh OpenSTA session with only the hand-off's files and the kit's Liberty and compares every port's delays and worst slack with sign-off's own constraints. It fails if a file is missing or empty, if a view names the wrong cell or corner, if a delivered file differs from the one that sign-off judged, or if a constraint file differs from sign-off's.
