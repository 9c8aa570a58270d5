CI with revision 2 laid out anew
================================

The landing checks were rehearsed on a clean clone of commit c65f6f9, with an
empty home folder, by ``make ci THREADS=8 CI_THREADS=9``, beside the whole
sign-off of run 036, which took the machine's other threads. All 66 steps
passed in 3,756 s, with 6.75 GB in the largest process. The steps now build
revision 2 through its three layout stages, in place of the ECO, and run its
early check and floorplan check on its placement. The clock report's bad
cases run on revision 2's layout, and revision 2's frozen check is gone.

Against the same steps alone in run 033 the figures do not compare, since nine
threads were shared with a sign-off. The longest steps:

============================== ======== =====================================
step                           seconds  note
============================== ======== =====================================
rev2-check-function            712      bench, coverage and mutants of the
                                        repaired bench
check-function                 514      revision 1's locked bench
grade-check-early              483
rev2-check-early               453
check-early                    435
rev2-route, route              250, 254
============================== ======== =====================================

Revision 1's final DEF in the clone is a4a13fe1, byte for byte release 1.1's,
so the flow changes of run 035 leave it as it was. Revision 2's (c563fb6eadfe)
and the grade's (4d8dab8e7ba7) equal the main checkout's. The ECO stage's
second slew repair (run 036) came after this commit and was not rehearsed in
a clean clone; on the main checkout it changed only revision 2's ``test_mode``
net and left revision 1's stamps to rebuild the same layout. CI alone was not
timed.
