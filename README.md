# Raisin-VOQ

Raisin-VOQ is the virtual-output-queue buffer and 8x8 crossbar of an
eight-port CXL fabric switch. Each ingress port streams 256-byte flits as
sixteen 128-bit beats into 8 KB of its own SRAM (two 256x128 macros), where
they are linked into 24 VOQs by egress port and ordering class. An iterative
round-robin matcher connects ingress to egress ports, and a registered 128-bit
crossbar feeds eight egress queues built from flip-flops. The block is one flat
level, `raisin_voq`, in ASAP7 at a 1.1 GHz core clock, with an AXI4-Lite
register block on a 550 MHz configuration clock.

![Routed layout with its clock nets](doc/images/routed.png)

The sign-off command passes on the final layout (SIGNOFF PASS, run 013). One
target that the command does not measure is still open: the project's clock
report misses insertion delay and gate-to-leaf delay at the slow corner, so the
clock targets of the specification are not all met.

The layout figures below come from run 013, the flow of commit `476b4ad`
built at 8 threads, with its own checks and its whole sign-off run. A CI run
on a clean clone of commit `3b657f7` rebuilt the same layout to the byte and
repeated every own check (run 014). Later commits change documents and run
records only.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps | sign-off WNS +5.7 ps (`ing_valid` to an ingress gate enable); flow +3.3 ps | 013 |
| cfg clock, setup at SS | 1,818 ps | flow WNS +182.2 ps | 013 |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | sign-off WNS +9.6 ps at FF, +16.7 ps at TT, +17.0 ps at SS, both modes | 013 |
| trunk, root to each regional gate | at most 150 ps | 100.9 to 101.8 ps at SS | 013, clock report |
| regional gates against each other | within 20 ps | 0.9 ps | 013, clock report |
| regional gate to mean leaf (plan) | at most 250 ps | 212 to 229 ps at TT; 281 to 304 ps at SS: **missed at SS** | 013, clock report |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 269 to 312 ps at TT; 363 to 416 ps at SS: **missed at SS** | 013, clock report |
| skew, crossing registers included | at most 60 ps | 53.2 ps (core_clk) and 44.6 ps (cfg_clk) at SS, 43.4 and 30.9 ps at TT | 013, clock report |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns | as stated | constrained against the mean clock arrival; port registers within 22.5 ps of the mean (limit 45.5 ps) | 013 |
| idle power over full-load power, standard cells | at most 15% | 2.00% (2.07 mW idle, 103.1 mW full load, TT) | 013, power check |
| SLVT share of cells | at most 32% | 3.8% | 013, mix check |
| outline aspect, starting utilization | at most 1.3, 63% | 1.04, 63.0% (71.0% after routing) | 006, 013 |
| pin edges | west, east, south, north centre | held by the floorplan check | CI |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations, DRC and LVS clean | 013 |
| static IR drop per rail, 4 mW per SRAM | at most 3% | 1.33% on VDD, 1.26% on VSS | 013 |
| sustained rate | 16 cycles a flit | 16.00 (test=workload) | bench |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | bench |
| size | about 85,000 placed cells, 16 macros | 105,606 synthesized, 117,739 placed, 139,140 routed, 16 macros: **over** | 002, 006, 013 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20, the rest proved equivalent | 013, CI |
| RTL line and branch coverage | 90% | 100% of 671 lines and 277 branches | 013, CI |

Clock figures are the project's clock report (`make check-clocks`), nominal
arrivals on the routed parasitics at the slow, fast and typical corners.

## What is closed and what is open

The RTL froze at commit `9b98f80`: `rtl/` and `design.json` have not changed
since. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Closed in this version:

- The RTL at full size (`OQ_DEPTH` 2), its self-checking testbench of twelve
  runs with a reference model, and the Murphi protocol models. The testbench
  passes in Verilator and in the four-state simulator, covers every line and
  branch of the RTL and catches the mutants.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  through placement, a clock tree built by script, routing on M1 to M7, an ECO
  stage on the routed layout and the GDS, each stage with its checkpoint.
- Setup and hold met in both modes at both corners in the flow's own timing of
  the final layout, with no router rule violation.
- The final netlist is proved equal to the RTL in functional mode.
- The whole sign-off run in both modes at every corner (run 013): timing,
  electrical, clocks, IR drop, power, DRC, LVS, equivalence, gate-level
  simulation, coverage and mutants.
- The project's own checks on the final layout: scan shift through all 16
  chains, no unknown control output after reset in a four-state simulation,
  the idle-to-full-load power ratio, the cell mix and outline, and the clock
  report at three corners. Each is seen to fail on the bad inputs in
  `tests/cases`.

Open, listed in `signoff/pending`:

- The clock report misses insertion delay (363 to 416 ps against 380 ps) and
  the plan's gate-to-leaf delay (281 to 304 ps against 250 ps) at SS. The
  typical and fast corners meet every clock target. About 100 ps of the
  insertion lies before the regional gates, and each ingress region's
  registers spread over most of the die, so its hauls are long
  (`runs/010-scripted-trees.rst`).

Not in `signoff/pending`, and not measured by a check:

- The planned size is exceeded: 105,606 synthesized cells at the smallest
  queue depth, against a plan of about 85,000 placed cells
  (`runs/002-depth2.rst`).
- The `ing_valid` pins sit on the west edge where the band meets the north
  macro row, not at the north end, because that is nearer the clock root
  (`runs/005-placed-closure.rst`).
- The power grid adds M7 straps to join M6 and M8, which the plan does not
  list.
- The constraints set no clock-path slew limit, so the project has no
  clock-slew check of its own. Sign-off holds the register clock pins to its
  60 ps limit at the typical corner; the flow's report gives up to 64 ps at SS.
- Three mutants survive in the draws. The reset of the class field of an
  ingress crossbar input register (`ingress_reader.sv`, `xi_class`) cannot
  reach a port, because the crossbar reads that field only when it takes a
  beat, and the register's valid bit rises only at an edge that loads the
  field too; sign-off proves it equivalent in some runs and leaves it
  undecided in others. The read buffer's write pointer resets to zero and
  moves two entries with each macro read, so the upper half of a word is never
  written into entry 0, and the mutant that inverts that branch changes no
  beat. A third (`ingress_reader.sv`, `start_accept` held at 0) only changes
  which ingress an egress serves next, which the specification leaves free.
- The power check's full-load window starts while some registers without
  reset (VOQ head pointers) are still unknown, so about 15,000 cells have an
  unknown output there for a time. This can only lower the full-load figure,
  which makes the ratio conservative.

The tools the project needs are the machine's `signoff` command and those
listed in `tools/README.rst`.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's
sign-off, configured in `signoff/raisin_voq.toml`), OpenROAD, Yosys, KLayout,
Verilator, `rumur` for the protocol models, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench, coverage and mutants; the flow at full size through the ECO stage; early sign-off on the placed design; the floorplan check; the routed timing and rule check; the project's own checks on the final layout with every bad input |
| `make sim TEST=workload` | one testbench run in the four-state simulator (`make sim-verilator` runs all twelve) |
| `make synth floorplan pdn scan place cts route eco gds` | the flow stages, each from the previous checkpoint in `build/flow` |
| `make own-checks` | the project's own checks on the final layout, weighed against `signoff/pending` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the whole flow from a clean build to GDS, the project's own checks, then the whole sign-off |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results kept between checkouts. A whole sign-off run
takes about 80 minutes with 4 jobs and needs about 36 GB.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports and registers, complete enough to verify from.
- `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the figures of the last whole sign-off run.
- `tools/README.rst`: the tools, their versions and the step each one runs.
