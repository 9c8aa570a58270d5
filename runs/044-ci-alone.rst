CI alone on the final commit
============================

``.ci/run`` was run on a clean clone of commit 3419dbe, with an empty home
folder and nothing else on the machine, so with all 15 threads. All 66 steps
passed in 2,658 s (44 min), with 6.83 GB in the largest process. This
rehearses the short-stop test of run 039 in revision 2's function check
(694 s, the longest step), which the rehearsal of run 043 did not.

============================== ========
step                           seconds
============================== ========
rev2-check-function            694
check-function                 537
grade-check-early              492
rev2-check-early               475
check-early                    425
============================== ========

The final DEFs of the clone equal the main checkout's: revision 1 a4a13fe1,
revision 2 27e8e672 and the grade 02dcb664.
