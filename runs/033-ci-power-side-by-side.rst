CI with the power check's runs side by side
===========================================

``make ci`` ran alone on a clean clone of commit f0c0786 in ``/work/ci033``
with an empty home folder (``CI=true HOME=$(mktemp -d) bash .ci/run``), with
eight threads for each layout step and 15 in all, after release 1.3 (run 032)
had ended and with nothing else on the machine. Commit f0c0786 runs the power
check's idle and full-load runs side by side, each on one simulator thread,
within the same four threads. CI passed all 62 steps in 2,108 s, 308 s over
the aim of 30 minutes and 130 s more than run 030.

Step times against run 030, in seconds::

  step                     run 030   run 033
  place                         47        52
  route                        246       288
  rev1-final                   120       161
  rev2-finish                  150       206
  grade-finish                 138       175
  check-function               389       467
  rev2-check-function          422       545
  grade-check-early            347       475
  grade-check-frozen           270       349
  rev2-check-frozen            270       350
  check-power                  523       362
  rev2-check-power             434       355
  grade-check-power            427       323
  power bad cases (each)   2 to 9 min  153 to 184

The power checks took 25 to 31% less time, and each bad case about three
minutes. Every other step of note took 11 to 37% longer than in run 030, with
the same thread counts and the same inputs, the layout stages of eight threads
included, so the machine ran slower in this run than in run 030, and the two
totals do not measure the change. The longest chain is now the layouts in turn
and then the grade's early check (52 + 288 + 161 + 206 + 175 + 475 =
1,357 s); the rest is the wait for threads.

The figures of the power checks are those of run 032's own checks: 2.28%,
2.29% and 2.28%.

The clone's final DEFs of revision 1, revision 2 and the grade equal the main
checkout's and release 1.3's byte for byte (a4a13fe1, c34f7192, 37a4f3c5).
