CI with the clock slew repair
=============================

The landing checks were rehearsed on a clean clone of commit 2baa35d (the
clock slew repair of 57b3a2a and a comment of the tree stage), with an empty
home folder and the machine's environment, by ``make ci THREADS=8
CI_THREADS=9``, beside the whole sign-off of revision 1 (run 046) and then of
revision 2 (run 048). All 67 steps passed in 3,787 s, with 7.17 GB in the
largest process. The new step ``case-extract_no_cuts`` passed in 10 s, and the
three clock slew checks, which now extract their layout first, in 114 to
129 s.

============================== ======== =====================================
step                           seconds  note
============================== ======== =====================================
rev2-check-function            496      bench, coverage and mutants of the
                                        repaired bench
check-function                 399      revision 1's locked bench
grade-check-early              387
rev1-final, rev2-final         375, 367 the ECO stages, each with two
                                        extractions in OpenROAD
check-power                    295
grade-check-frozen             268
============================== ======== =====================================

The clone's final DEFs equal the main checkout's, built at 57b3a2a before the
comment: revision 1 04ef7543, revision 2 79ee903d and the grade a79c8663.
CI alone was not timed.
