CI alone with one extraction per layout
=======================================

The landing checks of commit bf957e3 stopped on this machine at 15 threads:
``check-clock-slew`` and ``case-clockslew_cut_register`` failed, 65 of 67
steps passed. Each of the revision 1 slew check and its four bad cases was a
make of its own, started as soon as revision 1's layout was done, and each
extracted the missing ``final.rcx.spef``. The extraction script writes the
file under the suffix ``.new`` and renames it, so one make renamed away the
file that another was about to rename. Three makes started together on a copy
of revision 1's final layout reproduced it: two of them stopped with ``could
not read "final.rcx.spef.new"``.

Commit 1e517c0 gives each layout one extraction step of its own
(``extract``, ``rev2-extract``, ``grade-extract``), which the slew checks and
the slew bad cases wait for, and has the pattern rule write the file and its
log under names of the shell's own before renaming them. The same three makes
on the copy then all passed, each with its own extraction.

``.ci/run`` was then run on a clean clone of commit 1e517c0, with an empty
home folder and nothing else on the machine, so with all 15 threads. All 70
steps passed in 2,529 s (42 min), with 7.16 GB in the largest process.

============================== ========
step                           seconds
============================== ========
rev2-check-function            472
check-function                 431
rev1-final                     385
grade-check-early              366
rev2-check-early               363
extract                        93
rev2-extract                   103
grade-extract                  109
check-clock-slew               37
case-clockslew_cut_register    8
============================== ========

The final DEFs of the clone equal the main checkout's: revision 1 04ef7543,
revision 2 79ee903d and the grade a79c8663.
