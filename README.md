# Raisin-VOQ

Raisin-VOQ is the virtual-output-queue buffer and 8x8 crossbar of an
eight-port CXL fabric switch. Each ingress port streams 256-byte flits as
sixteen 128-bit beats into 8 KB of its own SRAM (two 256x128 macros), where
they are linked into 24 VOQs by egress port and ordering class. An iterative
round-robin matcher connects ingress to egress ports, and a registered 128-bit
crossbar feeds eight egress queues built from flip-flops. The block is one flat
level, `raisin_voq`, in ASAP7 at a 1.1 GHz core clock, with an AXI4-Lite
register block on a 550 MHz configuration clock, and in a 1.2 GHz speed grade
with a 600 MHz configuration clock.

![Routed layout with its clock nets](doc/images/routed.png)

The hand-off is release 1.3 (commit `b6ac552`, run 032): revision 2 at
1.1 GHz and its 1.2 GHz grade, both signed off under the release bars in one
fresh clone by one command. Revision 2 clears a counter on a write and reads
`ID` as 0x52560002. It is made as a functional ECO of revision 1's routed
layout: 3,520 cells added and 3,044 removed in the register block's region,
no cell moved, and no clock wire or pin changed (`doc/images/eco.png`).
Revision 1 is release 1.1 (commit `e89f175`, run 021) and release 1.0
(commit `8cbd721`, run 018), and `make` still rebuilds its layout byte for
byte, on which the ECO runs. Release 1.2 (commit `2864a91`, run 024) was
revision 2 before the router's keep-out below. The picture shows revision 1's
final layout with its clock nets, which revision 2 and the grade keep.

The 1.2 GHz grade is revision 2 at a core clock of 833 ps and a cfg clock of
1,666 ps, with port budgets at the same share of the period (Raisin-VOQ
Specification, section Speed grade 1.2 GHz). Revision 2's layout as it
stands fails setup at SS at 397 ends by up to 100.8 ps, all on LVT logic, and
closes at 885 ps (run 026). The grade is therefore a timing ECO of revision
2's routed layout: 1,628 LVT logic cells swapped in place for their SLVT
twins, 4 cells resized and 2 added for hold and slew, no cell moved and 12
nets rerouted (run 027, `doc/images/grade.png`).

Since release 1.2, the ECO router keeps its new wires outside the clock nets'
non-default spacing (run 028). Revision 2's layout rebuilt with it differs
from release 1.2's only in the routes of the ECO's nets and a few signal nets
that made way for them, and in 18 new repair cells placed differently.
Revision 1's final DEF and netlist rebuild byte for byte, and the GDS merge
now writes no dates, so that the GDS does too.

In one fresh clone of commit `b6ac552`, beside the locked limits, `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` built the three layouts from
synthesis to GDS, ran every own check on each, and passed the three whole
sign-offs one after the other under the release bars, the lock and the
record check included: SIGNOFF PASS for revision 1 (29 checks), revision 2
(30) and the grade (30). It exited with status 0 after 4 h 41 min.
`make views` then wrote and read back every view of revision 2 and the grade.
The clone's final DEF and GDS of the three layouts equal the main checkout's
byte for byte.

The figures below come from the release 1.3 run (`runs/032-release-1.3.rst`)
for all three configurations, and from the own checks of the main checkout
(runs 021, 023 and 027, the same layouts) where the run column names no
sign-off run. CI alone on a clean clone with an empty home folder passed all
62 steps in 1,978 s at commit `6c2c336` (run 030) and in 2,108 s at commit
`f0c0786` (run 033), over the aim of 30 minutes. Run 033's power checks, which
now run their two simulations side by side, took 25 to 31% less time, while
its other steps ran 11 to 37% slower than in run 030 on the same inputs.

## Targets and results

| target | limit | revision 2 (release 1.3) | 1.2 GHz grade (release 1.3) | revision 1 (releases 1.1 and 1.3) | run |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps (grade: 833 ps) | sign-off WNS +33.6 ps; flow +25.4 ps | sign-off +13.7 ps; flow +5.0 ps | sign-off +33.4 ps; flow +25.4 ps | 032, 027, 028 |
| cfg clock, setup at SS | 1,818 ps (grade: 1,666 ps) | flow WNS +51.2 ps (the copied discard adders; +54.0 ps in release 1.2) | flow +36.9 ps | flow +210.2 ps | 028, 023, 027, 021 |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | sign-off WNS +5.6 ps at FF (shift), +7.8 ps at FF (func), +17.1 ps at TT, +24.3 ps at SS | +5.6 ps, +7.8 ps, +17.1 ps, +24.3 ps | +6.8 ps, +7.2 ps, +17.1 ps, +23.8 ps | 032 |
| trunk, root to each regional gate | at most 150 ps | 85.4 to 87.0 ps at SS | the same | the same | 023, clock report |
| regional gates against each other | within 20 ps | 1.6 ps at SS | the same | the same | 023, clock report |
| regional gate to mean leaf (plan) | at most 250 ps | 224.5 to 238.8 ps at SS, 176.9 to 187.0 ps at TT | the same | the same | 023, clock report |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 334.4 and 335.1 ps at SS, 258.6 and 260.9 ps at TT | the same | 334.4 and 335.0 ps, 258.6 and 260.8 ps | 032, clock report |
| skew, crossing registers included | at most 60 ps | 38.5 ps (core_clk) and 32.2 ps (cfg_clk) at SS | the same | 38.4 and 34.1 ps | 032, clock report |
| clock-path slew, every tree pin, both modes | at most 60 ps (specification), and 5 ps below it by design | 59.7 ps at SS, 55.5 ps at TT, 54.6 ps at FF; the 5 ps margin is not kept at SS and TT | the same | the same | 032, slew check |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns (grade: 376 ps, 669 ps, 4 ns) | as stated | port registers within 21.1 ps of the mean (limit 45.5 ps) | 21.1 ps (limit 41.7 ps) | 21.0 ps | 032 |
| idle power over full-load power, standard cells | at most 15% | 2.29% (2.42 mW idle, 105.6 mW full load, TT) | 2.28% (2.63 mW, 115.2 mW) | 2.28% | 032, power check |
| SLVT share of cells | at most 32% | 2.7% | 3.9% | 2.7% | 032, mix check |
| outline aspect, starting utilization | at most 1.3, 63% | 1.04; 69.9% after the ECO; die 62,235 um2 against 62,500 | the same | 1.04, 62.7% at the floorplan, 69.8% after routing | 023, 021 |
| pin edges | west, east, south, north centre | unchanged (frozen pins and pin order) | unchanged (frozen) | held by the floorplan check | 032, 022 |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations, DRC and LVS clean | the same | the same | 032 |
| static IR drop per rail, 4 mW per SRAM (grade: 4.4 mW) | at most 3% | 1.48% on VDD, 1.47% on VSS | 1.62% and 1.60% | the same as revision 2 | 032 |
| power on test=workload, TT | reported | 203.4 mW | 222.3 mW | 203.3 mW | 032 |
| sustained rate | 16 cycles a flit | 16.00 (test=workload) | 16.00 | 16.00 | 032 |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | 12 | 12 | 032 |
| size | about 106,000 synthesized cells with 16 macros (the plan's 85,000 placed cells, corrected in the specification) | 105,050 synthesized, 128,526 routed | 105,050 and 128,528 | 105,590 and 128,050 | 032 |
| ECO cells added, removed and moved | revision 2: 4,000, 4,000 and 0; grade: 200, 0 and 0, and 3,000 resized (specification) | 3,520 added, 3,044 removed, 0 moved, 0 resized | 2 added, 0 removed, 0 moved, 1,632 resized |  | 032 |
| ECO nets rerouted | revision 2: 9,000; grade: 1,000 | 7,832 | 12 |  | 032 |
| mutants caught | 85% of 30, 70% of 20 in control logic (sign-off configuration) | 29 of 30 and 19 of 20 (3 and 1 others proved equivalent) | the same | 28 of 30 and 19 of 20 (2 and 1 proved equivalent; 29 of 30 in run 021) | 032, 021 |
| RTL line and branch coverage | 90% | 100% of 683 lines and 281 branches | the same | 100% of 671 lines and 277 branches | 032 |

Clock figures are the project's clock report (`make check-clocks`, and
`make rev2-check-clocks` and `make grade-check-clocks` on the ECO layouts),
nominal arrivals on the routed parasitics at the slow, fast and typical
corners. The trunk and gate figures of revision 2 and the grade are revision
1's, since both keep its tree. The hold buffers of revision 1 are 9,765,
5,626 of them at the input ports (`make report-hold`), revision 2 adds 22 and
the grade none.

## What is closed and what is open

The RTL of revision 1 froze at commit `9b98f80`: `rtl/`, `tb/` and
`design.json` have not changed since, and revision 2's changes to them are
the patch `eco/revision2.patch`, which make applies to a copy under
`build/rev2/src`. The 1.2 GHz grade has revision 2's RTL and bench, byte for
byte.

Closed in this version:

- The RTL at full size (`OQ_DEPTH` 2), its self-checking testbench of twelve
  runs with a reference model, and the Murphi protocol models. The testbench
  passes in Verilator and in the four-state simulator, covers every line and
  branch of the RTL and catches every mutant of the sign-off draws that is
  not proved equivalent, in both revisions.
- Constraints for the `func` and `shift` modes, and the flow from synthesis
  through placement, a clock tree built by script, routing on M1 to M7, a
  timing repair stage on the routed layout and the GDS, each stage with its
  checkpoint.
- Revision 2 (Raisin-VOQ Interface, section Revision 2), specified before the
  patch, reviewed (findings RV2-1 to RV2-10 of Raisin-VOQ Design Review, each
  with the test or proof that covers it) and made as a scripted functional
  ECO with a checkpoint after each step (Raisin-VOQ Specification, section
  Revision 2 ECO): synthesis of the patched RTL with the frozen script, the
  changed registers found by the equivalence checker, their cones copied into
  revision 1's database, the dead gates swept, the new cells placed with every
  other cell locked, the changed nets routed with the clock nets held, and
  hold, setup and slew repair on new cells only. The ECO netlist is proved
  equal to the patched RTL, and the sign-off's frozen check finds no change
  to ports, pins, pin order, outline, placement or clock tree beyond the
  listed removed cells.
- The revision 2 bench (in the patch) is written from the revision 2 text. Its
  counter clear sequence, run within test=axi since the sign-off allows twelve
  runs, clears each kind of counter in every cycle around its events and
  around both resets. A k-induction proof covers each counter's wrap and
  clear (`make rev2-formal`).
- Setup and hold met in both modes at both corners in the flow's own timing of
  both layouts, with no router rule violation.
- The 1.2 GHz grade, specified before its layout work (Raisin-VOQ
  Specification, section Speed grade 1.2 GHz), with every budget that the
  period moves derived there and reviewed (findings G-1 to G-8 of Raisin-VOQ
  Design Review). Its periods and port budgets stand once, in
  `constraints/grades.toml`, from which `scripts/make_sdc.py` writes both
  grades' functional constraints, and `make check-grades` holds the written
  files and `design.json` to it. Revision 2's layout was profiled at the
  grade's constraints at SS, TT and FF in both modes (run 026), and the grade
  was closed by a scripted timing ECO on it with a checkpoint after each
  stage (run 027). Its whole sign-off passed on the main checkout, with the
  frozen table against revision 2's layout and the ECO goals (run 029), and
  again under the release bars in release 1.3 (run 032), and every own check
  passed on its layout. Its views are written and read back
  by `make views`.
- The ECO router's keep-out of the clock nets' non-default spacing, by a
  procedure that both ECOs share (run 028): the rule check's one warning on
  revision 2 fell to none, and a harder case of 548 rerouted nets went from
  40 places to none.
- The whole sign-off of revision 1, revision 2 and the 1.2 GHz grade in both
  modes at every corner, under the release bars, by one command in one fresh
  clone (release 1.3, run 032): timing, electrical, clocks, IR drop, power,
  DRC, LVS, equivalence, gate-level simulation, coverage, mutants, the lock,
  the record and, for revision 2 and the grade, the frozen parts and the ECO
  goals. The records in `runs/signoff.csv` come from sign-offs with
  `--record` on the main checkout (runs 021, 031 and 029), and the release's
  record check held each configuration to them.
- The landing checks (`make ci`) run the steps of both revisions and the
  grade side by side within the machine's threads, each after the stage that
  it reads. Clean-clone rehearsals alone are runs 030 (62 steps in
  1,978 s) and 033 (2,108 s).
- The project's own checks on the three final layouts: scan shift through all 16
  chains, no unknown control output after reset in a four-state simulation,
  the idle-to-full-load power ratio, the cell mix and outline, the clock
  report at three corners and the clock-path slew at every tree pin at three
  corners in both modes, and the equivalence of each layout netlist with its
  RTL, and for the grade the floorplan and scan check. Each is seen to fail
  on the bad inputs in `tests/cases`.
- The hand-off views of revision 2 and the grade (`make views`): GDS, LEF, Liberty at SS, TT
  and FF, netlists with and without supplies, SPEF and both modes' SDC, each
  read back and compared with the RTL ports.

Open, listed in `signoff/pending`: nothing.

Open, and not measured by a check:

- The grade keeps revision 2's clock tree, so its clock slew has no 5 ps
  design margin at SS and TT either (item below). A new implementation would
  build the tree anew, but the profile gave no class that the timing ECO
  could not close (run 026).
- Hold at FF is +5.6 ps in revision 2 and the grade (release 1.3), on the
  input port path that gives +6.8 ps in revision 1 and gave +6.8 ps in release
  1.2. It stays above the ECO stage's 5 ps. The path reports show the cause:
  the input delay counts from the register nearest the mean clock arrival,
  which is another register in the rebuilt revision 2, 1.2 ps earlier at FF,
  while the data path and the capture clock are the same to 0.1 ps
  (`runs/032-release-1.3.rst`). The clock wires are the same, so the shift
  likely comes from the coupling of the signal nets that the router's
  keep-out moved beside them; that part was not isolated.
- CI alone takes 1,978 to 2,108 s (runs 030 and 033), over the aim of 30
  minutes. Its longest chain is the three layouts in turn and then the
  grade's early check (1,357 s in run 033), and the rest is the wait for the
  machine's 15 threads.
- The clock tree keeps 0.3 ps below the 60 ps slew limit at SS and 4.5 ps at
  TT, against the 5 ps design margin of the specification: two pins read above
  55 ps at SS, the input of a middle buffer 95 um from its tap and a leaf 62 um
  from its middle buffer. A lower sizing bar, wide rules on the tap nets,
  repeaters on far loads and split taps each made the edges or the insertion
  delay worse (`runs/020-input-hold-and-tree-slew.rst`). Revision 2 keeps the
  tree and its wires, so the figures are the same.
- The input ports still take 5,626 of the 9,765 hold buffers of revision 1,
  which revision 2 keeps. About half of what each port register needs is the
  5% derates on two whole clock paths, since an input delay gets no
  common-path credit, and the rest is the port branches arriving 12 ps after
  the mean at FF. Port registers on buffers of their own, clocked ahead of the
  mean, cut these buffers by a fifth but moved more to the next registers and
  raised the insertion delay, and a balance at FF cost 9 ps of setup
  (`runs/020-input-hold-and-tree-slew.rst`).
- The router moves routed signal nets to make way for an ECO's new wires. In
  revision 2, 107 nets of revision 1 kept their pins but were rerouted, since
  holding every unchanged net left three new pins without a way in, and 143
  with the keep-out of the clock rule spacing, which is stricter at the
  corners of its shapes than the rule (run 028). They are counted among the
  rerouted nets.
- The copied discard adders of revision 2 come from a synthesis without the
  layout's repairs, so the cfg_clk setup slack at SS fell from +210.2 ps to
  +54.0 ps in the flow. The core clock binds, as in revision 1. At 1.2 GHz
  these adders were the worst paths of the profile (-100.8 ps), and the
  grade's swaps left them +36.9 ps.
- The planned size is corrected to about 106,000 synthesized cells with the
  16 macros (105,606 at the smallest queue depth), because no depth reaches the
  plan's 85,000 placed cells. The specification's section Sizing gives the
  cells of each unit (`scripts/unit_sizes.py`).
- The `ing_valid` pins sit on the west edge where the band meets the north
  macro row, not at the north end, because that is nearer the clock root
  (`runs/005-placed-closure.rst`).
- The power grid adds M7 straps to join M6 and M8, an addition to the
  planned grid that the specification's section Power grid gives.
- Three mutants of the sign-off draws are not caught by the testbench, the
  same in both revisions and the grade. The reset of the class field of an ingress crossbar
  input register (`ingress_reader.sv`, `xi_class`) cannot reach a port,
  because the crossbar reads that field only when it takes a beat, and the
  register's valid bit rises only at an edge that loads the field too.
  Sign-off proved it equivalent in runs 018 and 021. The read buffer's write
  pointer resets to zero and moves two entries with each macro read, so the
  upper half of a word is never written into entry 0, and the mutant that
  inverts that branch changes no beat. A third (`ingress_reader.sv`,
  `start_accept` held at 0) only changes which ingress an egress serves next,
  which the specification leaves free.
- Revision 1's bench, which is locked, has a model fault: it deletes from a
  map inside a loop over it, so under Verilator most discards are left
  unresolved and its discard counter checks are looser than in the
  four-state simulator. Revision 2's bench mends it. The wrap of a counter
  and a clear at the wrap are out of reach of a simulation and rest on the
  proof.
- Events just before a core reset are checked only for RX and TX flits, and
  clears cut by a cfg reset only with `bready` high and the address and data
  together. A group of eight discards that the bench did not see counted
  together is not checked for all or none.

The project needs the machine's `signoff` command. The synthesis, layout,
simulation and equivalence tools, their versions and the step each runs are
listed in `tools/README.rst`.

## Using the repository

You need the machine's installed tools: the `signoff` command (the project's
sign-off, configured in `signoff/raisin_voq.toml` for revision 1,
`signoff/raisin_voq_rev2.toml` for revision 2 and
`signoff/raisin_voq_1200.toml` for the 1.2 GHz grade), OpenROAD, Yosys, KLayout,
Verilator, SymbiYosys with z3, `rumur` for the protocol models, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run` side by side within the machine's threads (`CI_THREADS`), each logged in `build/ci`: lock, design, bench, coverage and mutants of both revisions; the flow at full size through the timing repair stage, the revision 2 ECO and the grade's timing ECO; early sign-off on the placed design and on the grade's repaired placement; the floorplan check; the routed timing and rule check of the three layouts; the frozen check of both ECOs; the project's own checks on the three layouts, the bad inputs of revision 1's, the counter proof with its bad inputs and the check of the generated constraints |
| `make sim TEST=workload` | one testbench run of revision 1 in the four-state simulator (`make sim-verilator` runs all twelve) |
| `make synth floorplan pdn scan place cts route rev1-final gds` | the flow stages of revision 1, each from the previous checkpoint in `build/flow` |
| `make eco` | revision 2: the patched copy, its synthesis and the ECO on revision 1's layout to GDS, in `build/rev2` |
| `make grade` | the 1.2 GHz grade: the timing ECO on revision 2's layout to GDS, in `build/g1200` |
| `make grade-profile`, `make grade-period PERIOD=880` | revision 2's layout timed at the grade's constraints at SS, TT and FF, or at SS at another core period, with no repair (`PROFILE_LAYOUT=build/g1200` profiles the grade) |
| `make own-checks`, `make rev2-own-checks`, `make grade-own-checks` | the project's own checks on each final layout, weighed against `signoff/pending` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the three layouts to GDS in `build/` (from scratch in a fresh clone), the routed timing check and the own checks of each, then the whole sign-off of the three configurations, one after the other (`SIGNOFF_FLAGS=--release` for a release) |
| `make views` | the hand-off views of revision 2 into `build/views` and of the grade into `build/views_1200`, each read back (`make views-cases` for the bad views) |
| `make check-grades` | holds the generated constraints and `design.json` to `constraints/grades.toml`, and sees the check fail on an edited budget and period |
| `make rev2-except` | writes the cells that the ECO removes into `signoff/raisin_voq_rev2.removed.toml`, the frozen placement's exceptions |
| `make report-hold` | the hold buffers of revision 1's final layout by path class |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results kept between checkouts. A whole sign-off run
takes 70 to 100 minutes with 4 jobs and needs up to 36 GB, and two side by
side ran out of the machine's 47 GB, so `make signoff` runs them in turn. In
a fresh clone with eight threads, `make signoff` took 4 h 41 min in release
1.3 (run 032): 12 minutes for the three layouts, 27 for the routed checks and
own checks of all three, and 73, 86 and 82 minutes for the sign-offs of
revision 1, revision 2 and the grade, with 16.3 GB in the largest process.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, the clocking, the
  revision 2 ECO and the 1.2 GHz grade.
- `doc/interface.rst`: ports and registers, complete enough to verify from,
  with revision 2.
- `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration, what revision 2 changes
  for software, and the grade's clocks, port budgets, power and views.
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the sign-off record of the three configurations.
- `tools/README.rst`: the tools, their versions and the step each one runs.
