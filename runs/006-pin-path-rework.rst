Pin path rework held back
=========================

Runs 001 and 002 blamed the ingress pin paths into the credit logic and the
egress pause pin into the queue entries for the placed misses. An RTL rework
was made for both: every candidate next value of ``up``, ``credit`` and
``outstanding`` computed from flops with the pin picking one at the end, queue
entries written on every beat so that ``egr_pause`` only steers the read side,
the completion record stored one lookup earlier, and ``active`` built from
flops. A side-by-side run of the old and new RTL under all twelve testbench
runs, in both simulators and at depths 2 and 9, showed no difference at any
port in any cycle.

Run 003 then showed that the misses came from the placement's clock model,
not from the RTL. With the model corrected, the committed RTL places with
every setup end met, so the rework is not needed to close placement, and it
was not taken. It stays available for the routed stages if the pin paths miss
there.

============================ ================= =====================
Figure                       committed RTL     with the rework
============================ ================= =====================
synthesized cells            105,606           110,982
placed setup WNS core_clk    +49.2 ps          +54.1 ps (run 005)
mutants caught, all draw     29 of 30          26 of 30 (the bar)
mutants caught, control      19 of 20          16 of 20
============================ ================= =====================

The rework's figures come from a trial synthesis, run 005 and a mutant run on
a copy of the project. The first routed trial, made while the rework was in
the working tree, missed setup by 28 ps on ``ing_sof[7]`` to
``g_port[7].u_ingress.credit_due`` at the slow corner, so the rework alone does
not close that path after routing either: its delay is mostly the wire from
the west edge to port 7's manager.
