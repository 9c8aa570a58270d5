CI with revision 2
==================

``make ci`` on a clean clone of commit 2ed8883, with an empty home folder
(``CI=true HOME=$(mktemp -d) bash .ci/run``), passed all 49 steps in 2,551 s.
Revision 2 adds 14 steps to the 35 of run 022: the patched copy, its lock,
design, bench, coverage and mutant checks, the ECO through detailed routing,
the frozen check, the proof of the ECO netlist, the own checks on the ECO
layout and the counter proof with its two bad cases.

The run shared the machine with revision 2's whole sign-off of run 024, so
every step was slower than alone: routing took 509 s against 241 s in run
022. Steps of note, in seconds::

  place 87, route 509, revision 1 timing repair stage 189
  check-function 574, rev2-check-function 603 (bench, coverage, mutants)
  rev2-finish 201 (synthesis, changed registers, cones, ECO, repair, GDS)
  rev2-check-frozen 336, rev2-equiv-final 33, rev2-check-power 541
  check-power 729, rev2-formal 17, rev2-formal-cases 14

The largest process was the router's, at 6.4 GB. The ECO step started only
once revision 1's routed checks had freed eight threads, since it stood after
them in the list. It now stands right after the timing repair stage, so that
it starts as soon as that stage has passed. That order was not run in a
clean clone.
