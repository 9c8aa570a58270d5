CI on the repaired RTL
======================

The landing checks were rehearsed on a clean clone of commit 9e779b6 (the
parking of run 039 and the new die limits), with an empty home folder, by
``make ci THREADS=8 CI_THREADS=9``, beside the whole sign-offs of runs 041
and 042, which took the machine's other threads. All 66 steps passed in
3,702 s, with 6.83 GB in the largest process. A first attempt in a cleared
environment stopped at synthesis, because the flow's platform folder is named
by the environment; the rehearsal keeps the machine's environment and only
empties the home folder, as CI does.

============================== ======== =====================================
step                           seconds  note
============================== ======== =====================================
rev2-check-function            669      bench, coverage and mutants of the
                                        repaired bench
check-function                 481      revision 1's locked bench
grade-check-early              443
rev2-check-early               420
check-early                    405
grade-check-power              378
grade-check-frozen             302
rev2-route, route              241, 234
============================== ======== =====================================

The final DEFs of the clone equal the main checkout's: revision 1 a4a13fe1,
byte for byte release 1.1's, revision 2 27e8e672 and the grade 02dcb664, the
layouts of run 040. The bench test added after this commit (09824b9) changes
only ``eco/port_repair.patch``'s bench, so CI's function checks run it, and
this rehearsal did not. CI alone was not timed.
