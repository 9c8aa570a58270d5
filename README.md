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

The hand-off is revision 2 with its port repairs, at 1.1 GHz and in its
1.2 GHz grade, whose layouts commit `5d17d12` builds. Revision 2 clears a counter on a write and
reads `ID` as 0x52560002. Its port repairs, a fifth entry in each read buffer,
crossbar connections that step aside while their source stalls behind a pause
on another egress, and a matcher that counts a request only while its egress
is live, let each port move a flit every 16 cycles in the cases where release
1.3 did not (run 034). Revision 2 is laid out from its own synthesis with
revision 1's flow and three clock settings of its own, which bring the skew
over every sink, SRAM clock pins included, to 41.1 ps at SS (run 035). The
1.2 GHz grade is a timing ECO of that layout: 1,226 cells changed in place,
mostly LVT logic swapped for its SLVT twin, and 102 added, with no cell moved
(`doc/images/grade.png`). The picture shows revision 2's routed layout with its
clock nets.

Neither configuration is signed off. Both whole sign-offs end OPEN on the
locked die goal alone, which the repaired RTL cannot meet at the required
starting utilization (item below). The grade's whole sign-off with `--record`
on the mended layout (run 037) passed 28 checks, its frozen table and every
other ECO goal among them. Revision 2's whole sign-off with `--record`
(run 036) passed 26 checks and failed the electrical check on one net,
`test_mode`, whose restored port buffer drove the root's clock multiplexers
with a 398 ps edge. The ECO stage now repairs that net, and the electrical
check of the mended layout passed 13 of 13 items (run 037). Revision 2's whole
sign-off was not run again on the mended layout. No release was made, and
release 1.3 stays the last.

Release 1.3 (commit `b6ac552`, run 032) is revision 2 before its port repairs,
made as a functional ECO of revision 1's routed layout. Its ECO rules and
scripts stay in the tree outside the build and CI (`flow/revision2_eco.mk`
and the files that it names) and run at that commit. Revision 1 is release
1.1 (commit `e89f175`, run 021) and release 1.0 (commit `8cbd721`, run 018),
`make` still rebuilds its layout byte for byte, and CI checks it.

## Targets and results

| target | limit | revision 2 | 1.2 GHz grade | revision 1 (release 1.1, as kept) | run |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps (grade: 833 ps) | sign-off WNS +36.1 ps; flow +41.1 ps | sign-off +4.8 ps; flow +4.8 ps | sign-off +33.4 ps; flow +25.4 ps | 036, 037, 035, 032 |
| cfg clock, setup at SS | 1,818 ps (grade: 1,666 ps) | flow WNS +255.1 ps | flow +215.8 ps | flow +210.2 ps | 035, 021 |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | sign-off WNS +4.9 ps at FF (shift), +5.9 ps at FF (func), +16.2 ps at TT, +28.9 ps at SS | +5.0 ps, +6.1 ps, +16.2 ps, +28.8 ps | +6.8 ps, +7.2 ps, +17.1 ps, +23.8 ps | 036, 037, 032 |
| trunk, root to each regional gate | at most 150 ps | 87.6 to 88.6 ps at SS | the same | 85.4 to 87.0 ps | 035, clock report |
| regional gates against each other | within 20 ps | 1.0 ps at SS | the same | 1.6 ps | 035, clock report |
| regional gate to mean leaf (plan) | at most 250 ps | 215.6 to 228.3 ps at SS, 168.0 to 179.7 ps at TT | the same | 224.5 to 238.8 ps | 035, clock report |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 327.9 and 322.6 ps at SS, 252.9 and 249.9 ps at TT | the same | 334.4 and 335.0 ps | 035, clock report |
| skew over every sink, SRAM clock pins and crossing registers included | at most 60 ps | 41.1 ps (core_clk) and 28.2 ps (cfg_clk) at SS, 33.7 and 21.4 ps at TT, 32.1 and 20.7 ps at FF | the same | 81.6 ps (core_clk) at SS and 66.2 ps at TT, not met (listed) | 035, clock report |
| clock-path slew, every tree pin, both modes | at most 60 ps (specification), and 5 ps below it by design | 59.3 ps at SS, 56.1 ps at TT, 55.3 ps at FF; the 5 ps margin is not kept at SS | the same | 59.7, 55.5 and 54.6 ps | 035, slew check |
| slew on every pin, sign-off | at most 320 ps | met after the mend of `test_mode`'s port buffer (398 ps in run 036) | met | met | 036, 037 |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns (grade: 376 ps, 669 ps, 4 ns) | as stated | port registers within 17.6 ps of the mean (limit 45.5 ps) | 17.6 ps (limit 41.7 ps) | 21.0 ps | 036, 037 |
| idle power over full-load power, standard cells | at most 15% | 1.98% (2.22 mW idle, 112.1 mW full load, TT) | 1.96% (2.40 mW, 122.3 mW) | 2.28% | 035, power check |
| SLVT share of cells | at most 32% | 2.7% | 3.5% | 2.7% | 035, mix check |
| outline aspect, starting utilization | at most 1.3, 63% | 1.04 at 63%; die 63,424 um2 against the locked goal of 62,500 um2 (listed) | the same | 1.04, die 62,235 um2 | 035, 036 |
| pin edges | west, east, south, north centre | held by the floorplan check | unchanged (frozen) | held by the floorplan check | 035 |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations, DRC and LVS clean | the same | the same | 036, 037 |
| static IR drop per rail, 4 mW per SRAM (grade: 4.4 mW) | at most 3% | 1.49% on VDD, 1.52% on VSS | 1.62% and 1.66% | 1.48% and 1.47% | 036, 037 |
| power on test=workload, TT | reported | 209.1 mW | 228.5 mW | 203.3 mW | 036, 037 |
| sustained rate | 16 cycles a flit | 16.00 (test=workload); after a release of every egress 17.3 to 17.9 over the first 2,000 cycles and 16 from cycle 4,000 at the latest | the same | 16.00 | 036, 034 |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | 12 | 12 | 036 |
| size | about 106,000 synthesized cells with 16 macros (the plan's 85,000 placed cells, corrected in the specification) | 108,860 synthesized, 135,092 placed | 108,860 and 135,194 | 105,590 and 128,050 | 035 |
| grade ECO cells added, removed, moved and resized | 200, 0, 0 and 3,000 (specification) | | 102, 0, 0 and 1,226 | | 037 |
| grade ECO nets rerouted | 1,000 | | 295 (303 routed by the ECO) | | 037 |
| mutants caught | 85% of 30, 70% of 20 in control logic (sign-off configuration) | 30 of 30 and 17 of 20 (3 and 1 others proved equivalent) | the same | 28 of 30 and 19 of 20 | 036, 032 |
| RTL line and branch coverage | 90% | 100% | the same | 100% | 036 |

Clock figures are the project's clock report (`make check-clocks`,
`make rev2-check-clocks` and `make grade-check-clocks`), nominal arrivals on
the routed parasitics at the slow, fast and typical corners, and the skew of
each region and clock counts every sink of its tree. The grade keeps revision
2's tree. Revision 2 has 12,963 hold buffers (`make report-hold
HOLD_DIR=build/rev2`), 5,993 at the input ports and 3,714 on SRAM inputs,
against 9,765 in revision 1.

## What is closed and what is open

The RTL of revision 1 froze at commit `9b98f80`: `rtl/`, `tb/` and
`design.json` have not changed since. Revision 2's changes to them are two
patches that make applies to a copy under `build/rev2/src`:
`eco/revision2.patch` (counters cleared on a write) and `eco/port_repair.patch`
(the port repairs and their tests). The 1.2 GHz grade has revision 2's RTL
and bench, byte for byte.

Closed in this version:

- The RTL at full size (`OQ_DEPTH` 2), its self-checking testbench of twelve
  runs with a reference model, and the Murphi protocol models. The testbench
  passes in Verilator and in the four-state simulator and covers every line
  and branch of the RTL, in both revisions.
- Revision 2's port repairs (Raisin-VOQ Specification, sections Ingress
  manager, Crossbar and Matcher), reviewed against the requirements (findings
  P-1 to P-12 of Raisin-VOQ Design Review, with the test that covers each),
  with a test for each failing case that fails on release 1.3's RTL and
  passes on the repaired RTL, and a check of the egress gap rule of
  Raisin-VOQ Interface in every run (run 034).
- Revision 2 laid out from its own synthesis with revision 1's flow scripts
  and three settings of its own (Raisin-VOQ Specification, section Revision 2
  layout), meeting 60 ps of skew over every sink with the SRAM clock pins
  (run 035). Setup and hold are met in both modes at every corner in the
  flow's timing and in sign-off, with no router rule violation.
- The 1.2 GHz grade as a timing ECO of revision 2's new layout, within its
  ECO goals, with its budgets recomputed from the new clock report
  (Raisin-VOQ Specification, section Speed grade 1.2 GHz).
- The project's own checks on the three final layouts: scan shift through all
  16 chains, no unknown control output after reset in a four-state
  simulation, the idle-to-full-load power ratio, the cell mix and outline,
  the clock report and the clock-path slew at three corners in both modes,
  the equivalence of each layout netlist with its RTL, the counter proof, and
  for revision 2 and the grade the floorplan and scan check. Each is seen to
  fail on the bad inputs in `tests/cases`, the clock report on a late SRAM
  clock pin among them.
- The landing checks (`make ci`) build both revisions and the grade and run
  every step. A clean clone of commit `c65f6f9`, with an empty home folder,
  passed all 66 steps beside a whole sign-off (run 038). Revision 1's final
  DEF rebuilt there byte for byte (a4a13fe1), and revision 2's and the
  grade's equal the main checkout's.
- The hand-off views of revision 2 and the grade (`make views`): GDS, LEF,
  Liberty at SS, TT and FF, netlists with and without supplies, SPEF and both
  modes' SDC, each read back and compared with the RTL ports.

- The sign-off checks of both configurations in both modes at every corner
  but the die goal: timing, electrical, clocks, IR drop, power, DRC, LVS,
  equivalence, gate-level simulation, coverage and mutants, and for the grade
  its frozen table and ECO goals (runs 036 and 037). The records in
  `runs/signoff.csv` for revision 2 and the grade come from those runs.

Open, listed in `tb/pending`:

- The locked die goal of 62,500 um2 was set from revision 1's frozen RTL at
  the required starting utilization of 63%. The port repairs add 860 um2 of
  synthesized area, and revision 2's outline at 63% is 63,424 um2, so the
  goal is open for revision 2 and the grade, and both sign-offs end OPEN on
  it. The goal no longer states the requirement for this RTL.
- Revision 1's layout, kept as released, misses the skew over every sink
  (81.6 ps at SS), because its SRAMs are clocked one buffer ahead of their
  registers.
- Release 1.3's revision 2 bench fails test=matcher on the repaired RTL, for
  the reason that `tb/pending` gives. The repaired bench runs the same section
  with its rounds apart.

Open, and not measured by a check:

- Revision 2's whole sign-off predates the mend of `test_mode` (run 036),
  and only its electrical check was run on the mended layout (run 037).
- CI alone was not timed. The rehearsal of run 038 shared the machine with a
  sign-off and took 3,756 s, and it ran on the commit before the mend, whose
  effect on a clean build was checked only on the main checkout.
- The clock slew keeps no 5 ps design margin at SS (59.3 ps, 18 pins above
  55 ps), as in revision 1.
- The later SRAM clock costs hold buffers: 3,714 on SRAM inputs in revision
  2, against 1,200 in revision 1. The input ports take 5,993 of the 12,963.
  About half of what each port register needs is the 5% derates on two whole
  clock paths, since an input delay gets no common-path credit
  (`runs/020-input-hold-and-tree-slew.rst`).
- Hold at FF is +4.9 ps in sign-off, below the ECO stage's aim of 5 ps.
- After every egress is released at once with every pair backlogged, the
  sustained rate takes up to 4,000 cycles to return, while the hold-outs that
  all start at the release take effect (run 034).
- Three control mutants survive within the bars: `start_accept` held at 0,
  as before, and two in the crossbar's parking (`cur_xi_valid` inverted and
  `|park_ready` held at 1 in `to_park`). Each changes only when a connection
  is parked or resumed, so which ingress an egress serves next, which the
  specification leaves free, and no test sees a flit late enough to fail.
- Not covered by a test: a cfg reset whose discards outlast it (finding P-6),
  and the hold-out rule and the parking together with a hold already in
  force.
- The planned size is corrected to about 106,000 synthesized cells with the
  16 macros, because no depth reaches the plan's 85,000 placed cells, and
  revision 2 has 108,860 (the specification's section Sizing).
- The `ing_valid` pins sit on the west edge where the band meets the north
  macro row, not at the north end, because that is nearer the clock root
  (`runs/005-placed-closure.rst`).
- The power grid adds M7 straps to join M6 and M8, an addition to the
  planned grid that the specification's section Power grid gives.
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
| `make ci` | the landing checks, run by `.ci/run` side by side within the machine's threads (`CI_THREADS`), each logged in `build/ci`: lock, design, bench, coverage and mutants of both revisions; the layouts of both revisions through the timing repair stage and the grade's timing ECO; early sign-off and the floorplan check on both placements and on the grade's repaired placement; the routed timing and rule check of the three layouts; the grade's frozen check; the project's own checks on the three layouts with their bad inputs, the counter proof with its bad inputs and the check of the generated constraints |
| `make sim TEST=workload` | one testbench run of revision 1 in the four-state simulator (`make sim-verilator` runs all twelve) |
| `make synth floorplan pdn scan place cts route rev1-final gds` | the flow stages of revision 1, each from the previous checkpoint in `build/flow` |
| `make rev2`, `make rev2-synth rev2-place rev2-route rev2-final rev2-gds` | revision 2: the patched copy in `build/rev2/src` (`eco/revision2.patch`, then `eco/port_repair.patch`) and its layout to GDS in `build/rev2`, with revision 1's flow and the settings of `flow/revision2.mk` |
| `make grade` | the 1.2 GHz grade: the timing ECO on revision 2's layout to GDS, in `build/g1200` |
| `make grade-profile`, `make grade-period PERIOD=880` | revision 2's layout timed at the grade's constraints at SS, TT and FF, or at SS at another core period, with no repair (`PROFILE_LAYOUT=build/g1200` profiles the grade) |
| `make own-checks`, `make rev2-own-checks`, `make grade-own-checks` | the project's own checks on each final layout, weighed against `tb/pending` |
| `make picture-routed`, `make rev2-picture-routed`, `make grade-picture` | the routed layout with its clock nets, and the grade's swapped cells |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | the three layouts to GDS in `build/` (from scratch in a fresh clone), the routed timing check and the own checks of each, then the whole sign-off of the three configurations, one after the other (`SIGNOFF_FLAGS=--release` for a release) |
| `make views` | the hand-off views of revision 2 into `build/views` and of the grade into `build/views_1200`, each read back (`make views-cases` for the bad views) |
| `make check-grades` | holds the generated constraints and `design.json` to `constraints/grades.toml`, and sees the check fail on an edited budget and period |
| `make report-hold` | the hold buffers of a final layout by path class (`HOLD_DIR=build/rev2` for revision 2) |

`build/` holds every generated file. Make it a link to a folder outside the
checkout if you want results kept between checkouts. A whole sign-off run
takes 70 to 100 minutes with 4 jobs and needs up to 36 GB, and two side by
side ran out of the machine's 47 GB, so `make signoff` runs them in turn. In
a fresh clone with eight threads, `make signoff` took 4 h 41 min in release
1.3 (run 032): 12 minutes for the three layouts, 27 for the routed checks and
own checks of all three, and 73, 86 and 82 minutes for the sign-offs of
revision 1, revision 2 and the grade, with 16.3 GB in the largest process.
On the new layouts, revision 2's whole sign-off took 94 minutes beside CI with
13.6 GB, and the grade's 96 minutes with 19.4 GB (runs 036 and 037).

## Documents

- `doc/spec.rst`: the specification, with the floorplan, the clocking,
  revision 2's layout and the 1.2 GHz grade.
- `doc/interface.rst`: ports and registers, complete enough to verify from,
  with revision 2.
- `doc/models.rst`: the protocol models.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: notes for chip integration, what revision 2 changes
  for software and at the ports, and the grade's clocks, port budgets, power
  and views.
- `runs/`: the table of runs, a record of each run that decided something, and
  `runs/signoff.csv`, the sign-off record of the three configurations.
- `tb/pending`: the open items, each with its figure and reason.
- `tools/README.rst`: the tools, their versions and the step each one runs.
