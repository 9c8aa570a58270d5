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
1.2 GHz grade, whose layouts commit `92859cc` and every later commit build
(final DEFs 8c65c920 and c08b44ae). The figures below come from those layouts
and from runs 051 to 055, unless they name another run. Revision 2 clears a
counter on a write and reads `ID` as 0x52560002. Its port repairs, a fifth
entry in each read buffer, crossbar connections that step aside while their
source cannot start (behind a pause on another egress, or behind a sender
stopped inside its flit), and a matcher that counts a request only while its
egress is live, let each port move a flit every 16 cycles in the cases where
release 1.3 did not (runs 034 and 039). Revision 2 is laid out from its own
synthesis with revision 1's flow and three clock settings of its own, which
bring the skew over every sink, SRAM clock pins included, to 39.0 ps at SS.
The ECO stage of both revisions repairs the clock tree's edges on the
parasitics of the sign-off command's extractor, so that every tree pin meets
the constraints' 60 ps clock-path limit as sign-off extracts it (run 045), and
then balances the tree again for the delay that the repair adds, so that the
repair leaves the latest register where the balance put it (run 051). The
1.2 GHz grade is a timing ECO of that layout: 2,451 cells changed in place,
mostly LVT logic swapped for its SLVT twin, and 71 added, with no cell moved
(`doc/images/grade.png`). The picture shows revision 2's routed layout with
its clock nets.

All three configurations are signed off on their final layouts. The whole
sign-offs with `--record` gave SIGNOFF PASS with 28 checks for revision 2
(run 054), 29 for the grade, its frozen table and ECO goals among them
(run 055), and 28 for revision 1 (run 053). No release was made, and release
1.3 stays the last.

Release 1.3 (commit `b6ac552`, run 032) is revision 2 before its port repairs,
made as a functional ECO of revision 1's routed layout. Its ECO rules and
scripts stay in the tree outside the build and CI (`flow/revision2_eco.mk`
and the files that it names) and run at that commit. Revision 1 is the RTL
of release 1.1 (commit `e89f175`, run 021) and release 1.0 (commit `8cbd721`,
run 018), laid out by the same flow with the clock slew repair, which adds
seven repeaters to its tree and gives back five delay buffers of the balance
(run 051). Its layout therefore no longer equals release 1.1's byte for byte;
CI builds and checks it. Its skew over every sink is back at the figures that
its listed miss gives (81.6 ps at SS, 66.2 ps at TT), and
`make check-clocks-listed` holds it to them.

## Targets and results

| target | limit | revision 2 | 1.2 GHz grade | revision 1 | run |
|---|---|---|---|---|---|
| core clock, setup at SS with 5% OCV and 30 ps uncertainty | 909 ps (grade: 833 ps) | sign-off WNS +12.0 ps; flow +10.5 ps | sign-off +8.8 ps; flow +5.8 ps | sign-off +32.9 ps; flow +25.4 ps | 054, 055, 053, 051 |
| cfg clock, setup at SS | 1,818 ps (grade: 1,666 ps) | flow WNS +169.4 ps | flow +127.3 ps | flow +209.0 ps | 051 |
| hold at SS, TT and FF, 10 ps uncertainty | 0 | sign-off WNS +9.5 ps at FF (func and shift), +17.2 ps at TT, +30.3 ps at SS; flow +10.0 ps at FF | sign-off +9.5 ps, +17.3 ps, +30.4 ps; flow +10.0 ps | sign-off +6.7 ps at FF (shift; func +7.2 ps), +17.1 ps at TT, +23.2 ps at SS | 054, 055, 053, 051 |
| trunk, root to each regional gate | at most 150 ps | 89.5 to 90.4 ps at SS | the same | 85.4 to 87.0 ps | 051, clock report |
| regional gates against each other | within 20 ps | 0.8 ps at SS | the same | 1.6 ps | 051, clock report |
| regional gate to mean leaf (plan) | at most 250 ps | 220.5 to 240.0 ps at SS, 173.4 to 187.9 ps at TT | the same | 224.5 to 241.1 ps | 051, clock report |
| insertion delay, core_clk and cfg_clk | at most 380 ps | 340.1 and 336.1 ps at SS, 266.2 and 262.1 ps at TT | the same | 334.5 and 335.0 ps | 051, clock report |
| skew over every sink, SRAM clock pins and crossing registers included | at most 60 ps | 39.0 ps (core_clk) and 29.3 ps (cfg_clk) at SS, 36.6 and 27.1 ps at TT, 36.4 and 25.9 ps at FF | the same | 81.6 ps (core_clk) at SS and 66.2 ps at TT, not met (listed, and held to these figures by `make check-clocks-listed`); 57.2 ps at FF | 051, clock report |
| clock-path slew, every tree pin, both modes, on the sign-off extractor's parasitics | at most 60 ps (constraints), and 5 ps below it by design | 59.0 ps at SS, on the hauls of the ingress 2 gate, 48.5 ps at TT, 47.7 ps at FF; the 5 ps margin is not kept at SS (11 pins above 55 ps) | the same | 56.5 ps at SS (57.6 ps in shift mode), both on nets of the clock ports, 51.5 ps on the tree's own nets; 48.5 ps at TT, 48.0 ps at FF | 051, slew check |
| slew on every pin, sign-off | at most 320 ps | met, worst 256 ps | met, worst 256 ps | met, worst 235 ps | 054, 055, 053 |
| port budgets: flit 410 ps, AXI4-Lite 730 ps, scan 4 ns (grade: 376 ps, 669 ps, 4 ns) | as stated | port registers within 22.5 ps of the mean (limit 45.5 ps) | 22.5 ps (limit 41.7 ps) | 20.8 ps | 054, 055, 053 |
| idle power over full-load power, standard cells | at most 15% | 2.14% (2.43 mW idle, 113.4 mW full load, TT) | 2.14% (2.65 mW, 123.8 mW) | 2.28% | 052, power check |
| SLVT share of cells | at most 32% | 2.4% | 4.2% | 2.7% | 051, mix check |
| outline aspect, starting utilization, die area | at most 1.3, 63%, 63,700 um2 (revision 1: 62,500 um2) | 1.04 at 63%, die 63,438 um2 | the same | 1.04, die 62,235 um2 | 051, 053, 054 |
| pin edges | west, east, south, north centre | held by the floorplan check | unchanged (frozen) | held by the floorplan check | 052 |
| signal layers | M1 to M7 | M1 to M7, 0 router rule violations, DRC and LVS clean | the same | the same | 051, 054, 055, 053 |
| static IR drop per rail, 4 mW per SRAM (grade: 4.4 mW) | at most 3% | 1.56% on VDD, 1.62% on VSS | 1.70% and 1.77% | 1.46% and 1.46% | 054, 055, 053 |
| power on test=workload, TT | reported | 210.6 mW | 230.2 mW | 203.4 mW | 054, 055, 053 |
| sustained rate | 16 cycles a flit | 16.00 (test=workload); after a release of every egress, 16 from 8,000 cycles at the latest (Raisin-VOQ Interface, section Throughput and latency) | the same | 16.00 | 054, 055, 039, 053 |
| uncontended latency, first beat in to first beat out | at most 15 cycles | 12 (test=latency) | 12 | 12 | 054, 053 |
| size | about 106,000 synthesized cells with 16 macros (the plan's 85,000 placed cells, corrected in the specification) | 108,512 synthesized, 138,356 placed | 108,512 and 138,427 | 105,590 and 128,215 | 051 |
| grade ECO cells added, removed, moved and resized | 200, 0, 0 and 3,000 (specification) | | 71, 0, 0 and 2,451 | | 055, 051 |
| grade ECO nets rerouted | 1,000 | | 241 (170 routed by the ECO) | | 055, 051 |
| mutants caught | 85% of 30, 70% of 20 in control logic (sign-off configuration) | 30 of 30 and 18 of 20 (3 and 1 others proved equivalent) | the same | 28 of 30 and 19 of 20 | 054, 055, 053 |
| RTL line and branch coverage | 90% | 100% | the same | 100% | 054, 055, 053 |

Clock figures are the project's clock report (`make check-clocks`,
`make rev2-check-clocks` and `make grade-check-clocks`), nominal arrivals on
the routed parasitics at the slow, fast and typical corners, and the skew of
each region and clock counts every sink of its tree. The grade keeps revision
2's tree. Revision 2 has 16,530 hold buffers (`make report-hold
HOLD_DIR=build/rev2`), 8,282 at the input ports and 4,540 on SRAM inputs,
against 9,928 in revision 1 (run 051). The clock-path slew figures are the
project's clock slew check (`make check-clock-slew` and its revision 2 and
grade twins), every pin of the tree at SS, TT and FF in both modes, on
parasitics that OpenROAD's extractor, the one the sign-off command runs, gives
for the final DEF with the platform's cut resistances
(`scripts/extract_rcx.tcl`).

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
  with a test for each failing case that fails on the RTL before its repair
  and passes on the repaired RTL, and a check of the egress gap rule of
  Raisin-VOQ Interface in every run (runs 034 and 039). The parking of a
  current source that shows no beat 0 for 16 cycles covers every reason that
  it cannot start, a sender stopped inside its running flit among them.
- Revision 2 laid out from its own synthesis with revision 1's flow scripts
  and three settings of its own (Raisin-VOQ Specification, section Revision 2
  layout), meeting 60 ps of skew over every sink with the SRAM clock pins and
  its die goal of 63,700 um2 (run 051). Setup and hold are met in both modes
  at every corner in the flow's timing and in sign-off (run 054), with no
  router rule violation.
- The clock-path slew limit of the constraints, 60 ps on every pin of the
  tree, on the parasitics that sign-off extracts, in all three layouts, both
  modes and every corner (runs 045 and 051). The items `raisin_voq:electrical:slew/func/SS`,
  `slew/func/TT`, `slew/shift/SS` and `slew/shift/TT` (revision 1 at 63.28 ps
  and 60.25 ps on `clock_delay_egr323357/A` before this repair) are met:
  revision 1 reads at most 56.5 ps at SS and 48.5 ps at TT in func mode, and
  57.6 ps and 48.5 ps in shift mode. The sign-off command of this machine
  (1.6d) does not judge the constraints' clock-path limit (its electrical
  check holds every pin to Liberty's 320 ps), so the project's clock slew
  check stands in for it; it failed on the layouts before the repair.
- The 1.2 GHz grade as a timing ECO of revision 2's layout, within its ECO
  goals (Raisin-VOQ Specification, section Speed grade 1.2 GHz), with its
  budgets derived on the final tree (run 051).
- The clock tree balanced again after the clock slew repair: a middle buffer
  whose latest register the repair made later gives back the balance's delay
  buffers in front of it (Raisin-VOQ Specification, section Clock tree).
  Revision 1's skew over every sink is back at 81.6 ps at SS, 66.2 ps at TT
  and 57.2 ps at FF, and revision 2's at 39.0 ps at SS (51.7 ps with the
  repair alone, 37.9 ps before it). The own check `clock_listed`
  (`make check-clocks-listed`) holds revision 1's core_clk skew to its listed
  figures; it fails on the layout of commit `d16c6d4` and on its bad case
  (run 051).
- The project's own checks on the three final layouts: scan shift through all
  16 chains, no unknown control output after reset in a four-state
  simulation, the idle-to-full-load power ratio, the cell mix and outline,
  the clock report and the clock-path slew at three corners in both modes,
  the equivalence of each layout netlist with its RTL, the counter proof, and
  for revision 2 and the grade the floorplan and scan check. Each is seen to
  fail on the bad inputs in `tests/cases`, the clock report on a late SRAM
  clock pin and the listed figures on a weak leaf buffer among them.
- The landing checks (`make ci`) build both revisions and the grade and run
  every step, each layout's extraction for the slew checks once. On a clean
  clone of commit `f3d1409`, with an empty home folder and nine threads beside
  revision 1's sign-off, they passed all 72 steps in 4,284 s, and the final
  DEFs equal the main checkout's (run 052). The last run alone on the whole
  machine, `.ci/run` on commit `1e517c0` before the two steps of the
  listed-figure check, passed 70 steps in 2,529 s (run 050).
- The hand-off views of revision 2 and the grade (`make views`): GDS, LEF,
  Liberty at SS, TT and FF, netlists with and without supplies, SPEF and both
  modes' SDC, each read back and compared with the RTL ports (run 051).
- The sign-off of the three configurations in both modes at every corner,
  die goals included: timing, electrical, clocks, IR drop, power, DRC, LVS,
  equivalence, gate-level simulation, coverage and mutants, and for the grade
  its frozen table and ECO goals (runs 054, 055 and 053). Their records in
  `runs/signoff.csv` come from those runs.

Open, listed in `tb/pending`:

- Revision 1's layout misses the skew over every sink (81.6 ps at SS,
  66.2 ps at TT), because its SRAMs are clocked one buffer ahead of their
  registers.
- Release 1.3's revision 2 bench fails test=matcher on the repaired RTL, for
  the reason that `tb/pending` gives. The repaired bench runs the same section
  with its rounds apart.

Open, and not measured by a check:

- Revision 2's and the grade's clock slew keeps no 5 ps design margin at SS:
  the gate of ingress port 2 (ICGx5, the largest gate of its footprint)
  drives nine hauls, and its output and their inputs read 58.1 ps to 59.0 ps,
  1.0 ps under the limit; 11 pins are above 55 ps (run 051). The repair
  leaves a gate's output and the nets of the clock ports.
- The tree stage gives the trunk and the hauls a rule of twice the width and
  spacing, but the router draws every segment of them at the layer's default
  width (run 045).
- The balance after the clock slew repair gives back only delay buffers in
  front of middle buffers. Three middle buffers of revision 2 behind
  repeaters have none, and their latest register stays up to 4.1 ps (late,
  in the flow) past the tree's latest before the repair; revision 2's skew
  over every sink is 39.0 ps at SS against 37.9 ps without the repair, and
  its insertion delay 340.1 ps against 339.0 ps. The balance holds the tree's
  latest register and not each region's: revision 1's ingress regions 1, 4
  and 7 read 78.4 ps, 69.5 ps and 66.3 ps at SS, 0.3 ps to 1.8 ps more than
  on the layout that the miss was listed on, and the listed-figure check
  judges each clock's skew only (run 051).
- Revision 2's layout has 16,530 hold buffers, 8,282 of them at the input
  ports and 4,540 on SRAM inputs, against 12,963 in the layout of run 035.
  Its mean leaf is 11.5 ps later at SS than run 035's, and the cause of the
  first 10.8 ps (run 040) was not isolated. About half of what each port
  register needs is the 5% derates on two whole clock paths, since an input
  delay gets no common-path credit
  (`runs/020-input-hold-and-tree-slew.rst`). The same spread leaves revision
  2 +10.5 ps of setup at SS in the flow, on `egr_pause[0]` behind hold
  buffers.
- Two control mutants survive within the bars: `start_accept` held at 0,
  as before, and `cur_xi_valid` inverted in the crossbar. The second turns
  off the parking at once behind a held egress for odd-numbered ingress
  ports, so the 16-cycle limit parks such a source instead, and the next
  source's first flit leaves 14 or 15 cycles after its first beat instead of
  11 to 13, which no check of the bench bounds (run 039).
- Not covered by a test: a cfg reset whose discards outlast it (finding P-6),
  and the hold-out rule and the parking together with a hold already in
  force.
- The planned size is corrected to about 106,000 synthesized cells with the
  16 macros, because no depth reaches the plan's 85,000 placed cells, and
  revision 2 has 108,512 (the specification's section Sizing).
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
On the layouts of run 040, revision 2's whole sign-off took 97 minutes with
13.3 GB, and the grade's 104 minutes with 20.0 GB (runs 041 and 042), and on
those of run 045 revision 1's took 73 minutes with 15.6 GB and revision 2's
94 minutes with 12.8 GB, partly beside other work, and the grade's 69 minutes
with 19.6 GB at 6 jobs, alone (runs 046, 048 and 049). On those of run 051, revision 1's took 78 minutes with 16.1 GB beside the
landing checks, revision 2's 90 minutes with 16.1 GB, and the grade's 79
minutes with 17.1 GB at 6 jobs, alone (runs 053 to 055).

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
