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
review table is [doc/design_review.rst](doc/design_review.rst). The RTL is
frozen at commit bd34ca7 (see "RTL freeze" in the specification).

**Status: the bank is signed off; the top is not.** The top passes 28 sign-off checks and is open on one: rule M4.W.3 marks the via pads on the SRAMs' M4 supply pins, because the sign-off command draws no pins for the register file inside the hardened bank. That item is pending as a tool limit, and a check of the project's own stands in for it. The figures
below come from the release run of `make signoff` on a clean checkout of
commit 8182ea1 ([runs/release.rst](runs/release.rst)), unless a row names
another run of [runs/runs.rst](runs/runs.rst).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack at least 0 | bank +81.3 ps, top +48.9 ps; flat across both levels +34.1 ps | release |
| Hold at FF (worst corner) | slack at least 0 | bank +11.9 ps, top +14.9 ps; flat +12.3 ps | release |
| Scan shift, 10 ns | slack at least 0 | bank +4611 ps, top +433 ps setup at SS; hold as above | release |
| Probe to squash, every bank, no contention | at most 10 cycles | 8 at every bank | release (bench, `check-bench-figures`) |
| Insert to accept or reject | at most 7 cycles | 7 at every bank | release (bench, `check-bench-figures`) |
| Throughput, spread addresses | 4 probes and 4 inserts a cycle (100 %) | 100 % and 100 % | release (bench) |
| SLVT share of cells | at most 35 % | bank 2.7 %, top 2.6 %, whole design 2.7 % | release (`check-slvt`) |
| Partition utilization | 54 % | 54.2 % | release |
| Channel between north and south banks | at most 12 um | 10.8 um west and east | release (`check-utilization`) |
| Static IR drop, bank share | at most 0.5 % | 0.16 % (estimate) | release |
| Static IR drop, top share, bumps on a 50 um pitch | at most 2.5 % | 1.99 % VDD, 2.36 % VSS (estimate) | release |
| Clock skew, bank and top, SS | no limit in the plan; 60 ps in `scripts/static_limits.toml` | 12.5 ps and 9.3 ps; bank registers within 29.0 ps of the spine's | release (`check-clock-*`) |
| Coverage, lines and branches | at least 90 % | 100 % and 100 % at both levels | release |
| Mutants caught, all and control | 26 of 30 and 14 of 20 | bank 29 and 20, top 28 and 20 | release |
| Bank cells | about 20,000 and 8 SRAMs (ceiling 40,000) | 21,583 at synthesis, 24,506 placed | release |
| Top cells | about 13,000 (ceiling 26,000) | 9,889 at synthesis, 16,612 placed, banks as macros | release |
| Power at the workload | none | bank 56.1 mW, whole checker 230.6 mW (estimates) | release |
| Die outline | from 54 % bank utilization and the channels | 294.192 x 192.24 um (56,555 um2); bank 122.256 x 88.56 um (10,827 um2) | release |
| DRC, LVS, routing | no error beyond a stock block's | bank clean; top 812 M4.W.3 markers on SRAM supply pins (pending, tool); LVS and routing clean at both | release |

Power and IR drop rest on the SRAM's typical-only view, and at the top on
each bank's power from its own run, so they are estimates. Timing through
the SRAMs uses that view with a 10 % derate at both corners.

## What is closed and what is open

Closed: the specification, interface and review table; the Murphi models and
the Python reference model; the full-size RTL of both levels, frozen at
bd34ca7; the self-checking testbench, whose twelve runs pass with 100 % of
lines and branches covered at both levels; both levels through scan, clock
tree, routing, the timing ECO stage, fill and GDS; the bank's hand-off views;
the whole sign-off run of both levels; the project's own checks of the
routed layouts (`make checks`).

Open, each listed in [signoff/pending](signoff/pending): the top's M4.W.3 markers (a tool item, see [runs/first_pass.rst](runs/first_pass.rst)). Weaknesses that are not sign-off items: the SRAMs have only a typical view, so every figure through them is an estimate; flat timing reads each level's SPEF extracted alone; the DRC deck runs on a sample of windows; the gate-level scan and reset simulations run without cell delays; two top mutants and one bank mutant survive (a clock gate's test pin and an idle SRAM read enable, reasoned but not proved to change no output).

## Using it

You need the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Verilator, KLayout and Python 3. The tools that synthesize, place
and route, simulate in four states and check equivalence, with their
versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench, mutant and coverage checks on the top, and the tests of the project's own scripts |
| `make ci` | What CI runs: `make test`, then synthesis, placement, floorplan check and equivalence of the bank, synthesis of the top and sign-off's early checks of both levels |
| `make bench` | The twelve testbench runs alone |
| `make model` | The Murphi models (outside CI) |
| `make route-top` | Both levels to GDS, through the timing ECO stage |
| `make signoff` | Both levels to GDS, the whole sign-off run of each, then `make checks` |
| `make checks` | The project's own checks of the routed layouts (listed in the specification) |
| `make handoff` | The GDS, netlist, SPEF and constraints of both levels and the bank's LEF and timing views, in `build/handoff` |
| `make pictures` | The layout pictures and the bank's congestion map, in `build/pictures` |

Build results go to `build/`. Keep that folder outside the checkout (for
example a link to a folder under `/var/cache`), so that a clean checkout
starts empty. On 8 threads both levels reach GDS in about 5 minutes, and
`make signoff` takes about an hour.
