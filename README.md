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

The hand-off is revision 2, release 1.2 (commit `2864a91`, run 024). Revision 2
clears a counter on a write and reads `ID` as 0x52560002. It is made as a
functional ECO of revision 1's routed layout: 3,519 cells added and 3,044
removed in the register block's region, no cell moved, and no clock wire or
pin changed (`doc/images/eco.png`). Revision 1 is release 1.1 (commit
`e89f175`, run 021) and release 1.0 (commit `8cbd721`, run 018), and `make`
still rebuilds its layout, on which the ECO runs. The picture shows revision
1's final layout with its clock nets, which revision 2 keeps.

In one fresh clone of commit `2864a91`, beside the locked limits, `make
signoff THREADS=8 SIGNOFF_FLAGS=--release` built both layouts from synthesis
to GDS, ran every own check on both, and passed revision 1's whole sign-off
under the release bars (SIGNOFF PASS, lock included). Revision 2's sign-off,
run beside it, was killed when the machine ran out of memory. It was run again
alone in the same clone with the same command and gave SIGNOFF PASS with 30
checks, the frozen check, the ECO goals, the lock and the record included.
`make views` wrote and read back every view of revision 2. `make signoff` now
runs the two sign-offs one after the other (commit `2ed8883`).

The figures below come from the release 1.2 run (`runs/024-release-1.2.rst`)
for revision 2 and from run 021 for revision 1, unless the run column names
another. A CI rehearsal on a clean clone of commit `2ed8883` with an empty
home folder (run 025), run beside revision 2's sign-off, passed all 49 steps
in 2,551 s (`runs/025-ci-revision-2.rst`).

## Targets and results

| target | limit | revision 2 (release 1.2) | revision 1 (release 1.1) | run |
|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps | sign-off WNS +34.0 ps; flow +25.4 ps | sign-off +33.4 ps; flow +25.4 ps | 024, 021 |
| cfg clock, setup at SS | 1,818 ps | flow WNS +54.0 ps (the copied discard adders) | flow +210.2 ps | 023, 021 |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | sign-off WNS +6.8 ps at FF (shift), +7.7 ps at FF (func), +17.1 ps at TT, +23.5 ps at SS | +6.8 ps, +7.2 ps, +17.1 ps, +23.8 ps | 024, 021 |
| trunk, root to each regional gate | at most 150 ps | 85.4 to 87.0 ps at SS | the same | 023, clock report |
| regional gates against each other | within 20 ps | 1.6 ps at SS | the same | 023, clock report |
| regional gate to mean leaf (plan) | at most 250 ps | 224.5 to 238.8 ps at SS, 176.9 to 187.0 ps at TT | the same | 023, clock report |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 334.4 and 335.3 ps at SS, 258.6 and 261.0 ps at TT | 334.4 and 335.0 ps, 258.6 and 260.8 ps | 023, clock report |
| skew, crossing registers included | at most 60 ps | 38.6 ps (core_clk) and 30.3 ps (cfg_clk) at SS | 38.4 and 34.1 ps | 023, clock report |
| clock-path slew, every tree pin, both modes | at most 60 ps (specification), and 5 ps below it by design | 59.7 ps at SS, 55.5 ps at TT, 54.6 ps at FF; the 5 ps margin is not kept at SS and TT | the same | 023, 021, slew check |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns | as stated | port registers within 21.2 ps of the mean (limit 45.5 ps) | 21.0 ps | 024, 021 |
| idle power over full-load power, standard cells | at most 15% | 2.30% (2.42 mW idle, 105.6 mW full load, TT) | 2.28% | 023, power check |
| SLVT share of cells | at most 32% | 2.7% | 2.7% | 023, mix check |
| outline aspect, starting utilization | at most 1.3, 63% | 1.04; 69.9% after the ECO; die 62,235 um2 against 62,500 | 1.04, 62.7% at the floorplan, 69.8% after routing | 023, 021 |
| pin edges | west, east, south, north centre | unchanged (frozen pins and pin order) | held by the floorplan check | 024, 022 |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations, DRC and LVS clean | the same | 024, 021 |
| static IR drop per rail, 4 mW per SRAM | at most 3% | 1.48% on VDD, 1.47% on VSS | the same | 024, 021 |
| power on test=workload, TT | reported | 203.4 mW | 203.3 mW | 024, 021 |
| sustained rate | 16 cycles a flit | 16.00 (test=workload) | 16.00 | 024, 021 |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | 12 | 024, 021 |
| size | about 106,000 synthesized cells with 16 macros (the plan's 85,000 placed cells, corrected in the specification) | 105,050 synthesized, 128,524 routed | 105,590 and 128,050 | 024, 021 |
| ECO cells added, removed and moved | 4,000, 4,000 and 0 (specification, section Revision 2 ECO) | 3,519 added, 3,044 removed, 0 moved, 0 resized |  | 024 |
| ECO nets rerouted | at most 9,000 | 7,795 |  | 024 |
| mutants caught | 85% of 30, 70% of 20 in control logic (sign-off configuration) | 29 of 30 and 19 of 20 (3 and 1 others proved equivalent) | the same draw and result | 024, 021 |
| RTL line and branch coverage | 90% | 100% of 683 lines and 281 branches | 100% of 671 lines and 277 branches | 024, 021 |

Clock figures are the project's clock report (`make check-clocks`, and
`make rev2-check-clocks` on the ECO layout), nominal arrivals on the routed
parasitics at the slow, fast and typical corners. The trunk and gate figures
of revision 2 are revision 1's. The hold buffers of revision 1 are 9,765,
5,626 of them at the input ports (`make report-hold`), and the ECO adds 22.

## What is closed and what is open

The RTL of revision 1 froze at commit `9b98f80`: `rtl/`, `tb/` and
`design.json` have not changed since, and revision 2's changes to them are
the patch `eco/revision2.patch`, which make applies to a copy under
`build/rev2/src`.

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
- The whole sign-off of both configurations in both modes at every corner,
  under the release bars in the one clone of release 1.2 (run 024), and of
  revision 2 on the main checkout, which wrote its record: timing, electrical,
  clocks, IR drop, power, DRC, LVS, equivalence, gate-level simulation,
  coverage, mutants and, for revision 2, the frozen parts and the ECO goals.
- The landing checks (`make ci`) run both revisions' steps side by side within
  the machine's threads, each after the stage that it reads. A clean-clone rehearsal is run 025.
- The project's own checks on both final layouts: scan shift through all 16
  chains, no unknown control output after reset in a four-state simulation,
  the idle-to-full-load power ratio, the cell mix and outline, the clock
  report at three corners and the clock-path slew at every tree pin at three
  corners in both modes, and the equivalence of each layout netlist with its
  RTL. Each is seen to fail on the bad inputs in `tests/cases`.
- The hand-off views of revision 2 (`make views`): GDS, LEF, Liberty at SS, TT
  and FF, netlists with and without supplies, SPEF and both modes' SDC, each
  read back and compared with the RTL ports.

Open, listed in `signoff/pending`: nothing.

Open, and not measured by a check:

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
  holding every unchanged net left three new pins without a way in. They are
  counted among the 7,795 rerouted nets.
- The copied discard adders of revision 2 come from a synthesis without the
  layout's repairs, so the cfg_clk setup slack at SS fell from +210.2 ps to
  +54.0 ps in the flow. The core clock binds, as in revision 1.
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
  same in both revisions. The reset of the class field of an ingress crossbar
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
sign-off, configured in `signoff/raisin_voq.toml` for revision 1 and
`signoff/raisin_voq_rev2.toml` for revision 2), OpenROAD, Yosys, KLayout,
Verilator, SymbiYosys with z3, `rumur` for the protocol models, and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`.

| command | what it does |
|---|---|
| `make ci` | the landing checks, run by `.ci/run` side by side within the machine's threads (`CI_THREADS`), each logged in `build/ci`: lock, design, bench, coverage and mutants of both revisions; the flow at full size through the timing repair stage and the revision 2 ECO; early sign-off on the placed design; the floorplan check; the routed timing and rule check of both layouts; the frozen check of the ECO; the project's own checks on both layouts, the bad inputs of revision 1's and the counter proof with its bad inputs |
| `make sim TEST=workload` | one testbench run of revision 1 in the four-state simulator (`make sim-verilator` runs all twelve) |
| `make synth floorplan pdn scan place cts route rev1-final gds` | the flow stages of revision 1, each from the previous checkpoint in `build/flow` |
| `make eco` | revision 2: the patched copy, its synthesis and the ECO on revision 1's layout to GDS, in `build/rev2` |
| `make own-checks`, `make rev2-own-checks` | the project's own checks on each final layout, weighed against `signoff/pending` |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | both layouts to GDS in `build/` (from scratch in a fresh clone), the routed timing check and the own checks of each, then the whole sign-off of both configurations, one after the other (`SIGNOFF_FLAGS=--release` for a release) |
| `make views` | the hand-off views of revision 2 into `build/views`, each read back (`make views-cases` for the bad views) |
| `make rev2-except` | writes the cells that the ECO removes into `signoff/raisin_voq_rev2.removed.toml`, the frozen placement's exceptions |
| `make report-hold` | the hold buffers of revision 1's final layout by path class |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results kept between checkouts. A whole sign-off run
takes about 80 minutes with 4 jobs and needs up to 36 GB, and two side by
side ran out of the machine's 47 GB, so `make signoff` runs them in turn.

## Documents

- `doc/spec.rst`: the specification, with the floorplan, the clocking and the
  revision 2 ECO.
- `doc/interface.rst`: ports and registers, complete enough to verify from,
  with revision 2.
- `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration, and what revision 2
  changes for software.
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the sign-off record of both configurations.
- `tools/README.rst`: the tools, their versions and the step each one runs.
