CI with the 1.2 GHz grade
=========================

``make ci`` ran alone on a clean clone of commit 6c2c336 with an empty home
folder (``CI=true HOME=$(mktemp -d) bash .ci/run``), with eight threads for
each layout step and 15 in all, and nothing else on the machine. It passed all
62 steps in 1,978 s. The grade adds 13 steps to the 49 of run 025: its
timing ECO through detailed routing, its early check, the frozen check, the
proof of its netlist, its eight own checks, and the check of the generated
constraints with its two bad cases. The largest process was revision 1's
timing repair stage, at 6.4 GB. Steps of note, in seconds::

  place 47, route 246, revision 1 timing repair stage 120
  rev2-finish 150, grade-finish 138
  check-function 389, rev2-check-function 422
  check-power 523, rev2-check-power 434, grade-check-power 427
  grade-check-early 347, grade-check-frozen 270, rev2-check-frozen 270
  grade-equiv-final 28, rev2-equiv-final 27, equiv-final 23

The run missed the aim of 30 minutes by 178 s. The longest chain is the
layouts in turn and then the grade's power check (47 + 246 + 120 + 150 +
138 + 427 = 1,128 s). The rest is the wait for threads: the three power
checks and six bad power cases take four threads each for two to nine
minutes, and the 15 threads were all in use at the peak.

The clone's final DEF of revision 1, revision 2 and the grade equal the main
checkout's byte for byte: SHA-256 a4a13fe1 for revision 1, the same bytes as
before its constraints became a generated file, c34f7192 for revision 2 with
the router's keep-out, and 37a4f3c5 for the grade. The GDS of revision 1,
built afterwards in the clone, differed from the main checkout's only in the
dates of 186 records, which the merge now writes as zero (commit f893e10).
Compared with run 025, the ECO step started right after revision 1's timing
repair stage, as the order of commit a6f38eb gives.
