Landing checks on the layouts with the balance after the clock slew repair
==========================================================================

``make ci THREADS=8 CI_THREADS=9`` on a clean clone of commit f3d1409, with
an empty home folder, beside revision 1's whole sign-off (run 053) on the main
checkout. It passed 72 of 72 steps in 4,284 s, with 6.90 GB in the largest
process; the two new steps, ``check-clocks-listed`` and
``case-clocklisted_weak_leaf``, passed. The final DEFs equal the main
checkout's of run 051: revision 1 2ac0cedd, revision 2 8c65c920, grade
c08b44ae.

Own checks in this run: revision 1's clock report OPEN with its listed miss,
``clock_listed`` PASS; every other own check of the three layouts PASS. The
power check gives an idle over full-load ratio of 2.28% for revision 1
(2.409 mW over 105.653 mW), 2.14% for revision 2 (2.426 mW over 113.434 mW)
and 2.14% for the grade (2.648 mW over 123.835 mW), standard cells at TT. The
scan check of revision 2 shifted 1,808 cycles through its 16 chains and 27,098
flops.

The commits after f3d1409 change documents and run records only.
