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

Release 1.0 is commit `8cbd721`. In a fresh clone of that commit,
`make signoff` built the layout from synthesis to GDS, ran the project's own
checks and passed the whole sign-off under the release bars (SIGNOFF PASS,
run 018), and `make views` wrote and read back every hand-off view. Every
target of the specification is met. The picture shows the final layout with
its clock nets.

The figures below come from that release run (`runs/018-release-1.0.rst`),
unless the run column names another. Its layout is the final layout of commit
`520ac63` (runs 015 and 016), rebuilt to the byte. Later commits change
documents, run records and one script comment only. A CI run on a clean clone
of commit `f624408` (run 019) passed every landing check.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps | sign-off WNS +32.6 ps; flow +25.4 ps; `ing_valid` to gate enables +43.2 ps in the flow | 018, 015 |
| cfg clock, setup at SS | 1,818 ps | flow WNS +210.2 ps | 018 |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | sign-off WNS +4.0 ps at FF (shift), +5.3 ps at FF (func), +15.2 ps at TT, +26.2 ps at SS | 018 |
| trunk, root to each regional gate | at most 150 ps | 85.4 to 87.0 ps at SS | 018, clock report |
| regional gates against each other | within 20 ps | 1.6 ps at SS | 018, clock report |
| regional gate to mean leaf (plan) | at most 250 ps | 224.5 to 238.8 ps at SS, 176.9 to 187.0 ps at TT | 018, clock report |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 334.4 and 335.0 ps at SS, 258.6 and 260.8 ps at TT | 018, clock report |
| skew, crossing registers included | at most 60 ps | 38.4 ps (core_clk) and 34.1 ps (cfg_clk) at SS | 018, clock report |
| clock-path slew, every tree pin, both modes | at most 60 ps (specification) | 59.7 ps at SS, 55.5 ps at TT, 54.6 ps at FF | 018, slew check |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns | as stated | constrained against the mean clock arrival; port registers within 21.0 ps of the mean (limit 45.5 ps) | 018 |
| idle power over full-load power, standard cells | at most 15% | 2.28% (2.41 mW idle, 105.5 mW full load, TT), no register unknown in either window | 018, power check |
| SLVT share of cells | at most 32% | 2.7% | 018, mix check |
| outline aspect, starting utilization | at most 1.3, 63% | 1.04, 62.7% at the floorplan (69.8% after routing); die 62,235 um2 against 62,500 | 018 |
| pin edges | west, east, south, north centre | held by the floorplan check | 019 (CI) |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations, DRC and LVS clean | 018 |
| static IR drop per rail, 4 mW per SRAM | at most 3% | 1.48% on VDD, 1.47% on VSS | 018 |
| sustained rate | 16 cycles a flit | 16.00 (test=workload) | 018 |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | 018 |
| size | about 106,000 synthesized cells with 16 macros (the plan's 85,000 placed cells, corrected in the specification) | 105,606 synthesized (105,590 standard cells and 16 macros), 127,957 routed | 018 |
| mutants caught | 85% of 30, 70% of 20 in control logic (sign-off configuration) | 28 of 30 and 19 of 20; the three others proved equivalent | 018 |
| RTL line and branch coverage | 90% | 100% of 671 lines and 277 branches | 018 |

Clock figures are the project's clock report (`make check-clocks`, committed
as `runs/018-clock-report.txt`), nominal arrivals on the routed parasitics at
the slow, fast and typical corners. The hold buffers fell from 19,496 to 9,672
(`make report-hold`, runs 015 and 018).

## What is closed and what is open

The RTL froze at commit `9b98f80`: `rtl/` and `design.json` have not changed
since. From here an RTL change needs a reason from a report, a review or a
failing test, named in its commit.

Closed in this version:

- The RTL at full size (`OQ_DEPTH` 2), its self-checking testbench of twelve
  runs with a reference model, and the Murphi protocol models. The testbench
  passes in Verilator and in the four-state simulator, covers every line and
  branch of the RTL and catches every mutant of the sign-off draws that is
  not proved equivalent.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  through placement, a clock tree built by script, routing on M1 to M7, an ECO
  stage on the routed layout and the GDS, each stage with its checkpoint.
- Setup and hold met in both modes at both corners in the flow's own timing of
  the final layout, with no router rule violation.
- The final netlist is proved equal to the RTL in functional mode.
- The whole sign-off in both modes at every corner on the final layout, under
  the release bars (run 018; run 016 passed without them): timing, electrical,
  clocks, IR drop, power, DRC, LVS, equivalence, gate-level simulation,
  coverage and mutants.
- Release 1.0 (commit `8cbd721`, run 018): `make signoff` and `make views` in
  one fresh clone, with every own check passing and all 12 views read back.
- The project's own checks on the final layout: scan shift through all 16
  chains, no unknown control output after reset in a four-state simulation,
  the idle-to-full-load power ratio, the cell mix and outline, the clock
  report at three corners and the clock-path slew at every tree pin at three
  corners in both modes. Each is seen to fail on the bad inputs in
  `tests/cases`.
- The power check's windows open only once every register is known. The
  idle and sustained runs first move traffic that writes every register
  (testbench option `+prime`, with the SRAM model holding its read data), and
  the check fails if a flop or clock gate is unknown inside a window.
- The hand-off views (`make views`): GDS, LEF, Liberty at SS, TT and FF,
  netlists with and without supplies, SPEF and both modes' SDC, each read
  back and compared with the RTL ports.

Open, listed in `signoff/pending`: nothing.

Open, and not measured by a check:

- The sign-off hold margin at FF is +4.0 ps, below the 5 ps that the ECO stage
  aims at, on an input port path (`runs/018-release-1.0.rst`). The flow's own
  extraction reads +5.7 ps on the same path.
- The planned size is corrected to about 106,000 synthesized cells with the
  16 macros (105,606 at the smallest queue depth), because no depth reaches the
  plan's 85,000 placed cells. The specification's section Sizing gives the
  cells of each unit (`scripts/unit_sizes.py`).
- The `ing_valid` pins sit on the west edge where the band meets the north
  macro row, not at the north end, because that is nearer the clock root
  (`runs/005-placed-closure.rst`).
- The power grid adds M7 straps to join M6 and M8, an addition to the
  planned grid that the specification's section Power grid gives.
- The input ports still take 5,534 hold buffers at FF, because the branches
  that were balanced at SS drift apart at FF under the derates
  (`runs/015-slvt-tree.rst`).
- Three mutants of the sign-off draws are not caught by the testbench. The
  reset of the class field of an ingress crossbar input register
  (`ingress_reader.sv`, `xi_class`) cannot reach a port, because the crossbar reads that field only when it takes a
  beat, and the register's valid bit rises only at an edge that loads the
  field too. Sign-off proved it equivalent in run 018 and has left it
  undecided in earlier runs. The read buffer's write pointer resets to zero and
  moves two entries with each macro read, so the upper half of a word is never
  written into entry 0, and the mutant that inverts that branch changes no
  beat. A third (`ingress_reader.sv`, `start_accept` held at 0) only changes
  which ingress an egress serves next, which the specification leaves free.
- The lock check has nothing to compare in a clone that has no locked limits
  beside it, so the release run gives it as not applicable. It passed on the
  main checkout at the release commit (run 018).

The project needs the machine's `signoff` command. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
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
| `make signoff` | the flow to GDS in `build/` (from scratch in a fresh clone), the routed timing check and the project's own checks, then the whole sign-off (`SIGNOFF_FLAGS=--release` for a release) |
| `make views` | the hand-off views from the final layout into `build/views`, each read back (`make views-cases` for the bad views) |
| `make report-hold` | the hold buffers of the final layout by path class |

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
