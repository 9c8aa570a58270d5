Clock model of the placement
============================

Placement times ideal clocks, so the placement script models the tree ahead of
clock tree synthesis: leaf registers are clocked 250 ps after the root and the
regional gates at the root. Runs 001 and 002 set the 250 ps on the clocks and
0 ps on the gates' clock pins. OpenSTA gives a latency set on a pin to every
register behind it, so the leaf registers on the regional branches were timed
at 0 ps while the input ports, launched from the mean leaf arrival, stayed at
250 ps::

   250.00  250.00   clock network delay (ideal)
   410.00  660.00 v input external delay
   ...
   909.00  909.00   clock core_clk (rise edge)
     0.00  909.00   clock network delay (ideal)

Every input port path to a register thus lost 250 ps, which is the whole miss of
runs 001 and 002. Paths from registers to the gate enables gained 250 ps, so
repair never saw them. The script now sets 250 ps on the gates' outputs as well,
which puts every leaf register back at the leaf latency and leaves the gates at
the root.

Timed again with the corrected model, the placement of run 002 showed the real
misses, all ending at the regional gates or at a port::

  u_clock_root.u_gate_mx.u_icg/ENA         -139.90 (VIOLATED)
  ing_up[6] (output)                        -83.26 (VIOLATED)
  u_clock_root.g_gate_ing[7].u_gate.u_icg/ENA  -46.16 (VIOLATED)

The ``mx`` enable is an AND tree over the request registers of all eight ingress
managers, and the ingress enables are up to ten gates deep behind
``outstanding`` and ``rst_q``. Placement and repair with the corrected model
closed all of them on the same netlist.

============================ ============ ============
Figure, same netlist         run 002      run 003
============================ ============ ============
setup WNS core_clk           -133.5 ps    +40.3 ps
setup TNS core_clk           -2,790 ps    0
worst gate enable            +27.0 ps     +40.3 ps
                             (-139.9 ps
                             when timed
                             correctly)
placed cells                              117,270
utilization                  68%          67.6%
============================ ============ ============

The worst end after the fix is ``g_ing[7]`` from ``ing_valid[7]``, which is the
path that the 162 ps budget of the plan describes. The input paths to the
credit counters (``ing_sof[6]`` to ``outstanding[0]``) have 176 ps of slack and
need no change in the RTL. Hold is not judged before the clock tree.
