# shakuhachi-mob

shakuhachi-mob is the load-ordering checker that sits beside the shared L2 of
a four-core cluster. Each core registers the loads that it completes ahead of
older memory operations, stores of the other cores, snoops and L2 evictions
probe them by line address, and a core whose live load is hit gets a squash
with the age of its oldest offender. The checker is a top level,
`shakuhachi`, with a north-south spine and four bank partitions of one
design, `shakuhachi_bank`, each holding eight ways of 64 sets in 64x64 SRAMs.
It is built in ASAP7 for 850 MHz.

![Bank partition after routing: the eight SRAMs stand as four columns of two on the east side, pins on the west edge](runs/bank_routed.png)

The specification is [doc/specification.rst](doc/specification.rst), the
ports and registers are in [doc/interface.rst](doc/interface.rst), and the
review table is [doc/design_review.rst](doc/design_review.rst).

**The design is not signed off.** The figures below come from the runs that
[runs/runs.rst](runs/runs.rst) lists, each on the commit named.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup at SS, 0.63 V, 100 C, 1.176 ns | slack at least 0 | bank +58.6 ps after routing (sign-off); top +52.7 ps placed (+5.2 ps on the new outline), ideal clock; top after a trial route -504.7 ps | bank_signoff 756b96e; top_place bd34ca7; top_route_trial 0858306 |
| Hold at FF | slack at least 0 | bank +10.6 ps after routing (sign-off); top +15.4 ps placed | bank_signoff 756b96e; top_place bd34ca7 |
| Probe to squash, every bank, no contention | at most 10 cycles | 8 | bench `+test=latency`, bank_signoff 756b96e |
| Insert to accept or reject | at most 7 cycles | 7 | bench `+test=latency`, bank_signoff 756b96e |
| Throughput, spread addresses | 4 probes and 4 inserts a cycle (100 %) | 100 % and 100 % | bench `+test=workload`, bank_signoff 756b96e |
| SLVT share of cells | at most 35 % | bank 2.9 %, top 2.9 % (placed) | bank_signoff 756b96e; top_place bd34ca7 |
| Partition utilization | 54 % | 58.0 % at 756b96e; 54.3 % after the outline was resized (grid run outside the table, sign-off placement and IR checks only) | bank_signoff 756b96e |
| Channel between north and south banks | at most 12 um | 10.8 um | top_place bd34ca7 |
| Static IR drop, bank share | at most 0.5 % | 0.86 % VDD at 756b96e; 0.21 % VDD, 0.14 % VSS with the strengthened grid (estimate, sign-off ir check only) | bank_signoff 756b96e; bank_grid 854df6f |
| Static IR drop, top share | at most 2.5 % | not run | |
| Bank cells | about 20,000 and 8 SRAMs | 21,583 at synthesis | bank_signoff 756b96e |
| Top cells | about 13,000 | 9,893 at synthesis, bank as black box | top_place bd34ca7 |
| Die outline | about 1.5 times as wide as tall | 294.19 x 192.24 um (56,555 um2); bank 122.26 x 88.56 um | bank_grid 854df6f |

Power and IR figures rest on the SRAM's typical-only view and are
estimates. Flat timing across both levels has not been run.

## What is closed and what is open

Closed: the specification, interface and review table; the two Murphi models
and the Python reference model with its vectors; the full-size RTL of both
levels; the self-checking testbench, whose twelve runs pass; synthesis, scan
insertion and placement of both levels within the slack target; the bank's
first routed layout, GDS and whole sign-off run.

Open, each listed with its figure in [signoff/pending](signoff/pending):
the top's mutant score (25 of 30, one short of the bar; the bank meets both
bars), the top's clock tree and routing (a trial route misses setup by
505 ps, see runs/top_route_trial.rst), the top's sign-off, flat timing, the
early clock branch of the core outputs, the project's own sign-off scripts,
a whole bank sign-off run on the new outline, and RTL freeze.

## Using it

You need the `signoff` command, OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Verilator, KLayout and Python 3. The tools that synthesize, place
and route, simulate in four states and check equivalence, with their
versions and the step each one runs, are listed in
[tools/README.rst](tools/README.rst). `make model` also needs rumur.

| Command | What it does |
|---|---|
| `make test` | The test command: sign-off's lock, design, bench and mutant checks on the top, and the tests of the project's own scripts |
| `make ci` | What CI runs: `make test`, then synthesis, placement, floorplan check and equivalence of the bank, synthesis of the top and sign-off's early checks of both levels |
| `make bench` | The twelve testbench runs alone |
| `make model` | The Murphi models (outside CI) |
| `make place-top` | Both levels through placement |
| `make signoff` | Both levels to GDS and the whole sign-off run of each |

Build results go to `build/`. Keep that folder outside the checkout (for
example a link to a folder under `/var/cache`), so that a clean checkout
starts empty.
