# Raisin-VOQ

Raisin-VOQ is the virtual-output-queue buffer and 8x8 crossbar of an
eight-port CXL fabric switch. Each ingress port streams 256-byte flits as
sixteen 128-bit beats into 8 KB of its own SRAM (two 256x128 macros), where
they are linked into 24 VOQs by egress port and ordering class. An iterative
round-robin matcher connects ingress to egress ports, and a registered 128-bit
crossbar feeds eight egress queues built from flip-flops. The block is one flat
level, `raisin_voq`, in ASAP7 at a 1.1 GHz core clock, with an AXI4-Lite
register block on a 550 MHz configuration clock.

![Placed layout](doc/images/placed.png)

The design is **not signed off**. The figures below come from commit
`96d9b4b`, whose full CI run repeated the placed and routed figures of runs 006 and 007 exactly, and the runs named in the table. Later commits change the testbench, documents and checks only.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps | placed: WNS +49.2 ps; routed: WNS -26.4 ps, 9 ends (ing_valid to the ingress gate enables) | 006, 007 |
| cfg clock, setup at SS | 1,818 ps | routed: WNS +219.5 ps | 007 |
| hold at SS and FF, 10 ps uncertainty | 0 | routed: -9.0 ps at FF, 16 ends in each mode | 007 |
| trunk, root to each regional gate | at most 150 ps | 115.6 to 117.4 ps at SS | 007 |
| regional gates against each other | within 20 ps | 1.8 ps | 007 |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 448 to 505 ps and 450 to 466 ps at SS: **missed** | 007 |
| skew, crossing registers included | at most 60 ps | 56.7 ps on core_clk and 15.9 ps on cfg_clk at SS (flow report) | 007 |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns | as stated | constrained against the mean clock arrival; early sign-off passes in both modes | CI |
| idle power over full-load power | at most 15% | not measured yet | |
| SLVT share of cells | at most 32% | 3.7% (placed) | check-mix, CI |
| outline aspect, starting utilization | at most 1.3, 63% | 1.04, 63.0% (250.6 x 240.8 um core) | 005, 006 |
| pin edges | west, east, south, north centre | held by the floorplan check | CI |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations | 007 |
| static IR drop per rail, 4 mW per SRAM | at most 3% | not measured yet | |
| sustained rate | 16 cycles a flit | 16.00 (test=workload) | bench |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | bench |
| size | about 85,000 placed cells, 16 macros | 105,606 synthesized, 117,739 placed, 137,589 routed, 16 macros | 002, 006, 007 |
| mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | CI at HEAD |
| RTL line and branch coverage | 90% | passes | CI |

## What is closed and what is open

Closed in this version:

- The RTL at full size (`OQ_DEPTH` 2), its self-checking testbench of twelve
  runs with a reference model, and the Murphi protocol models. The testbench
  passes in Verilator and in the four-state simulator, covers the RTL and
  catches the mutants.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  through placement with every setup end met at SS.
- The synthesized netlist is proved equal to the RTL.
- The clock tree, routing with no rule violation, and the GDS.

Open, each listed in `signoff/pending` where a check would fail on it:

- Setup after routing misses by 26.4 ps on the `ing_valid` paths to the
  ingress gate enables, and hold by 9.0 ps at the fast corner. The regional
  trees spend about 355 ps from gate to leaf against the planned 250 ps, so
  insertion delay misses its 380 ps target. Hold is not yet repaired on the
  routed parasitics.
- No whole sign-off run has been made. Idle power, IR drop, DRC, LVS,
  gate-level simulation and the project's clock report at every corner are
  not measured yet.
- The equivalence check of the routed netlist against the RTL ended without
  an answer (`equiv_final`); the synthesized netlist is proved in CI.
- The planned size is exceeded: 105,606 synthesized cells at the smallest
  queue depth, against a plan of about 85,000 placed cells
  (`runs/002-depth2.rst`).
- The `ing_valid` pins sit on the west edge where the band meets the north
  macro row, not at the north end, because that is nearer the clock root
  (`runs/005-placed-closure.rst`).
- The power grid adds M7 straps to join M6 and M8, which the plan does not
  list.
- Two mutants survive in the draw at HEAD. One rewrites the egress tag of an
  empty read-buffer entry and cannot reach a port. The other drops the reset
  of the class field of an ingress crossbar input register
  (`ingress_reader.sv`, `xi_class`), which no run shows yet: it needs a test.
- The RTL freeze is not declared yet.

The tools the project needs are the machine's `signoff` command and those
listed in `tools/README.rst`.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's
sign-off, configured in `signoff/raisin_voq.toml`), OpenROAD, Yosys, KLayout,
Verilator, `rumur` for the protocol models, and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run`: lock, design, bench, coverage and mutants; the flow at full size; early sign-off on the placed design; floorplan, scan, unknown-output and cell-mix checks with their bad inputs; equivalence of the synthesized netlist with the RTL |
| `make sim TEST=workload` | one testbench run in the four-state simulator (`make sim-verilator` runs all twelve) |
| `make synth floorplan pdn scan place` | the flow stages, each from the previous checkpoint in `build/flow` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the whole flow from a clean build, then the sign-off command and the project's own checks |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results kept between checkouts.

## Documents

- `doc/spec.rst`: the specification, with the floorplan and clocking.
- `doc/interface.rst`: ports and registers, complete enough to verify from.
- `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration.
- `runs/`: the table of runs and a record of each run that decided something.
- `tools/README.rst`: the tools, their versions and the step each one runs.
