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

Release 1.1 is commit `e89f175` (run 021), and release 1.0 is commit
`8cbd721` (run 018). In a fresh clone of each, `make signoff` built the layout
from synthesis to GDS, ran the project's own checks and passed the whole
sign-off under the release bars (SIGNOFF PASS), and `make views` wrote and
read back every hand-off view. Release 1.1 keeps the RTL, the testbench, the
limits and the clock tree of release 1.0, and repairs hold with 3 ps more in
hand at the flit input registers, which lifts the sign-off hold margin at FF
from +4.0 ps to +6.8 ps. Every target of the specification is met, except
the 5 ps design margin below the clock slew limit, which is open. The picture
shows the final layout with its clock nets.

The figures below come from the release 1.1 run (`runs/021-release-1.1.rst`),
unless the run column names another. A CI run on a clean clone of commit
`e89f175` (run 022) passed all 35 landing checks in 897 s and built the same
layout.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps | sign-off WNS +33.4 ps; flow +25.4 ps; `ing_valid` to gate enables +43.2 ps in the flow | 021, 015 |
| cfg clock, setup at SS | 1,818 ps | flow WNS +210.2 ps | 021 |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | sign-off WNS +6.8 ps at FF (shift), +7.2 ps at FF (func), +17.1 ps at TT, +23.8 ps at SS; the flit input registers keep 3 ps more in the flow | 021 |
| trunk, root to each regional gate | at most 150 ps | 85.4 to 87.0 ps at SS | 021, clock report |
| regional gates against each other | within 20 ps | 1.6 ps at SS | 021, clock report |
| regional gate to mean leaf (plan) | at most 250 ps | 224.5 to 238.8 ps at SS, 176.9 to 187.0 ps at TT | 021, clock report |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 334.4 and 335.0 ps at SS, 258.6 and 260.8 ps at TT | 021, clock report |
| skew, crossing registers included | at most 60 ps | 38.4 ps (core_clk) and 34.1 ps (cfg_clk) at SS | 021, clock report |
| clock-path slew, every tree pin, both modes | at most 60 ps (specification), and 5 ps below it by design | 59.7 ps at SS, 55.5 ps at TT, 54.6 ps at FF; the 5 ps margin is not kept at SS and TT | 021, slew check |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns | as stated | constrained against the mean clock arrival; port registers within 21.0 ps of the mean (limit 45.5 ps) | 021 |
| idle power over full-load power, standard cells | at most 15% | 2.28% (2.41 mW idle, 105.5 mW full load, TT), no register unknown in either window | 021, power check |
| SLVT share of cells | at most 32% | 2.7% | 021, mix check |
| outline aspect, starting utilization | at most 1.3, 63% | 1.04, 62.7% at the floorplan (69.8% after routing); die 62,235 um2 against 62,500 | 021 |
| pin edges | west, east, south, north centre | held by the floorplan check | 022 (CI) |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations, DRC and LVS clean | 021 |
| static IR drop per rail, 4 mW per SRAM | at most 3% | 1.48% on VDD, 1.47% on VSS | 021 |
| sustained rate | 16 cycles a flit | 16.00 (test=workload) | 021 |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | 021 |
| size | about 106,000 synthesized cells with 16 macros (the plan's 85,000 placed cells, corrected in the specification) | 105,606 synthesized (105,590 standard cells and 16 macros), 128,050 routed | 021 |
| mutants caught | 85% of 30, 70% of 20 in control logic (sign-off configuration) | 29 of 30 and 19 of 20 (3 and 1 others proved equivalent); the two that survive are named below | 021 |
| RTL line and branch coverage | 90% | 100% of 671 lines and 277 branches | 021 |

Clock figures are the project's clock report (`make check-clocks`, committed
as `runs/021-clock-report.txt`), nominal arrivals on the routed parasitics at
the slow, fast and typical corners, and the same as release 1.0's. The clock
slew check of the release run is committed as `runs/021-clock-slew.txt`. The
hold buffers fell from 19,496 to 9,672 (runs 015 and 018) and are 9,765 in
release 1.1, 5,626 of them at the input ports (`make report-hold`).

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
- Release 1.1 (commit `e89f175`, run 021) and release 1.0 (commit `8cbd721`,
  run 018): `make signoff` and `make views` in one fresh clone each, with every
  own check passing and all 12 views read back.
- Hold repair keeps 3 ps more at the 1,072 flit input registers, which covers
  the 1.7 ps by which sign-off's parasitics read the input pin paths slower
  than the flow's. The sign-off hold margin at FF is now +6.8 ps.
- The landing checks (`make ci`) run as 35 steps side by side within the
  machine's threads, each after the stage that it reads, and the power
  check's bad cases take short runs. A clean-clone run took 897 s (run 022),
  against 3,518 s for nine steps one after the other (run 019).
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

- The clock tree keeps 0.3 ps below the 60 ps slew limit at SS and 4.5 ps at
  TT, against the 5 ps design margin of the specification: two pins read above
  55 ps at SS, the input of a middle buffer 95 um from its tap and a leaf 62 um
  from its middle buffer. A lower sizing bar, wide rules on the tap nets,
  repeaters on far loads and split taps each made the edges or the insertion
  delay worse (`runs/020-input-hold-and-tree-slew.rst`).
- The planned size is corrected to about 106,000 synthesized cells with the
  16 macros (105,606 at the smallest queue depth), because no depth reaches the
  plan's 85,000 placed cells. The specification's section Sizing gives the
  cells of each unit (`scripts/unit_sizes.py`).
- The `ing_valid` pins sit on the west edge where the band meets the north
  macro row, not at the north end, because that is nearer the clock root
  (`runs/005-placed-closure.rst`).
- The power grid adds M7 straps to join M6 and M8, an addition to the
  planned grid that the specification's section Power grid gives.
- The input ports still take 5,626 of the 9,765 hold buffers. About half of
  what each port register needs is the 5% derates on two whole clock paths,
  since an input delay gets no common-path credit, and the rest is the port
  branches arriving 12 ps after the mean at FF. Port registers on buffers of
  their own, clocked ahead of the mean, cut these buffers by a fifth but moved
  more to the next registers and raised the insertion delay, and a balance at
  FF cost 9 ps of setup (`runs/020-input-hold-and-tree-slew.rst`).
- Three mutants of the sign-off draws are not caught by the testbench. The
  reset of the class field of an ingress crossbar input register
  (`ingress_reader.sv`, `xi_class`) cannot reach a port, because the crossbar reads that field only when it takes a
  beat, and the register's valid bit rises only at an edge that loads the
  field too. Sign-off proved it equivalent in runs 018 and 021 and has left
  it undecided in earlier runs. The read buffer's write pointer resets to zero and
  moves two entries with each macro read, so the upper half of a word is never
  written into entry 0, and the mutant that inverts that branch changes no
  beat. A third (`ingress_reader.sv`, `start_accept` held at 0) only changes
  which ingress an egress serves next, which the specification leaves free.
- The lock check has nothing to compare in a clone that has no locked limits
  beside it, so a release run gives it as not applicable. It passed on the
  main checkout at each release commit (runs 018 and 021).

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
| `make ci` | the landing checks, run by `.ci/run` as 35 steps side by side within the machine's threads (`CI_THREADS`), each logged in `build/ci`: lock, design, bench, coverage and mutants; the flow at full size through the ECO stage; early sign-off on the placed design; the floorplan check; the routed timing and rule check; the project's own checks on the final layout and each of their bad inputs |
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
  `runs/signoff.csv`, the sign-off record, which holds the figures of release
  1.1.
- `tools/README.rst`: the tools, their versions and the step each one runs.
