Landing checks on a clean clone
===============================

The landing checks (``make ci``) ran on a fresh clone of commit 96d9b4b, with
an empty home folder and an empty build folder, in 40 minutes. Synthesis,
placement, the clock tree and routing gave the same figures as runs 006 and
007, to the picosecond, so the flow repeats at a fixed thread count.

Sign-off command, function checks and the early run on the placed DEF::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  coverage     3 of 3 items passed, 57 s
  PASS  bench        17 of 17 items passed, 58 s
  PASS  mutants      2 of 2 items passed, 412 s
  PASS  placement    2 of 2 items passed, 16 s
  PASS  exceptions   3 of 3 items passed, 269 s
  PASS  constrained  19 of 19 items passed, 270 s
  PASS  sdc          22 of 22 items passed, 271 s

The project's own checks::

  check-scan: PASS, 16 chains, 25858 flops, shifted 1726 cycles (17 s)
  check-xprop: PASS, no control output unknown in 401 cycles after reset, 8 flits through (7 s)
  check-mix: PASS, SLVT 3.7% of cells, aspect 1.035, utilization 67.9% (1 s)
  Equivalence check took 13 s and ended with 0
  check-route: 4 own open items in signoff/pending
  check-route: PASS

One check failed: the bad input that removes the scan enable of one flop
named the flop by the cell kind of an earlier RTL version, so the edit
changed nothing and the case stopped, as it must. The edit now matches
either flop kind, and all six bad inputs fail their checks again. The
routed misses pass ``check-route`` only because ``signoff/pending`` lists
them with their figures.
