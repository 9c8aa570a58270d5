Clock slew on the sign-off extractor's parasitics
=================================================

The clock-path slew limit of the constraints (``set_max_transition
-clock_path 60``) was found broken on revision 1's final layout (a4a13fe1):
3 pins over 60 ps at SS in both modes and 1 at TT, worst
``clock_delay_egr323357/A`` at 63.28 ps at SS and 60.25 ps at TT, while the
project's clock slew check gave 59.7 ps at SS. This run finds the cause,
changes the check and the ECO stage, and lays the three configurations out
again (commit 57b3a2a; 2baa35d changes a comment only).

Cause
-----

The check read the layout tool's own extraction (``final.spef``). The sign-off
command extracts with OpenROAD's extractor (``signoff run ... --only
electrical`` leaves its script and SPEF in its folder). Run on revision 1's
layout with the check's own sessions, the two SPEFs give:

================================== ==================== ====================
pin, SS, func mode                 layout tool's SPEF   sign-off's SPEF
================================== ==================== ====================
``clock_delay_egr323357/A``        below 51.2 ps        63.3 ps
``clock_leaf22436/A``              58.1 ps              62.9 ps
``clock_middle21941/A``            59.7 ps              62.7 ps
worst at TT                        55.5 ps              60.3 ps
================================== ==================== ====================

The first pin ends a 116 um haul from ``clock_haul_egr321691`` (BUFx16f, its
own output edge 16.8 ps) to one BUFx4. Both extractions give it about 1,570
ohm and 20 to 21 fF. The layout tool splits the long M6 wire into 28
resistors of 48.9 ohm with its capacitance along them; OpenROAD's extractor
keeps it as one resistor of 1,368.9 ohm, with the wire's ground and coupling
capacitance lumped at its two ends, which slows the far end's edge. Cut
resistances are in both (11.7 to 11.8 ohm for V4 to V5).

Every M5 to M7 segment of the 72 nets with the tree stage's wide rule
(``clock_wide``, twice the width and spacing) is drawn at the default width
(``TAPER`` in the routed DEF), in revision 1 and, for its 108 such nets, in
revision 2. The rule therefore does not halve the hauls' resistance, as the
tree stage's comment had said.

Changes
-------

- ``scripts/extract_rcx.tcl`` extracts a final DEF in OpenROAD with the cut
  resistances of the platform's ``setRC.tcl``. On revision 1's layout its SPEF
  equals the one the sign-off command wrote, line for line apart from the
  header, in 66 s and 0.8 GB. ``case-extract_no_cuts`` sees it stop on wire
  settings without the cut resistances.
- The three clock slew checks read that SPEF (``final.rcx.spef``). On the
  layouts before this change they fail: revision 1 3 pins over at SS and 1 at
  TT (as found), revision 2 and the grade 1 pin at SS
  (``clock_delay_mxb25296/A``, 61.5 ps).
- The ECO stage repairs the tree on that extraction after it balances the
  middle buffers (``repair_clock_slew`` in ``flow/eco.tcl``): a net with a
  load above 52 ps at SS gets a BUFx16f repeater halfway from its driver to
  those loads where the load's edge is 5 ps or more slower than the
  driver's, or a larger buffer where it is not, and a gate's output is left.
  The aim is 8 ps under the limit because the hold and setup repairs after it
  route new wires beside the tree: in a trial with an aim of 55 ps, revision
  2's haul into ``clock_repeat_ing7e24802`` read under 55 ps at the repair and
  59.3 ps on the final layout, its capacitance up from 17.4 to 19.0 fF.

Repairs (``make``, THREADS=8)
-----------------------------

Revision 1, round 1 (worst 63.3 ps): 7 repeaters, on the hauls of egr3, ing4a
and ing7a, the taps of ing1a, ing4b and ing5a, and the middle buffer
``clock_middle22512``; round 2 worst 51.5 ps at ``clock_sram23469/A``.

Revision 2, round 1 (worst 61.5 ps): 8 repeaters, on the hauls of mxb, egr7b,
ing1g, ing2f, ing6a, ing7e, coreb and cfgb; left the outputs of the gates of
ingress 2 (ICGx5, 58.0 ps, nine hauls up to 58.9 ps) and ingress 4 (53.2 ps);
round 2 worst 58.9 ps, on the hauls of the ingress 2 gate.

Final layouts
-------------

=================================== ================= ================= =================
figure                              revision 1        revision 2        grade
=================================== ================= ================= =================
final DEF                           04ef7543          79ee903d          a79c8663
clock slew at SS, func / shift      56.5 / 57.6 ps    59.0 / 59.0 ps    59.0 / 59.0 ps
clock slew at TT / FF               48.5 / 48.0 ps    48.5 / 47.7 ps    48.5 / 47.7 ps
pins over 55 ps at SS, func         1 (a port net)    11                11
setup at SS, core_clk (flow)        +25.4 ps          +11.8 ps          +5.8 ps
hold at FF, core_clk (flow)         +9.1 ps           +10.0 ps          +10.0 ps
skew over every sink, SS/TT/FF      89.4/72.3/63.4 ps 51.7/45.9/43.3 ps 51.7/45.9/43.3 ps
insertion, core_clk at SS           342.7 ps          352.7 ps          352.7 ps
core_clk mean leaf at SS            317.1 ps          320.1 ps          320.1 ps
placed cells (mix check)            128,238           138,286           138,366
idle over full-load power, TT       2.28%             2.14%             2.14%
=================================== ================= ================= =================

Revision 1's two worst pins at SS are on nets that the clock ports drive
(``u_clock_root.u_mux_core.u_mux/A1`` from ``core_clk``, 56.5 ps, and
``input1134/A`` in shift mode, 57.6 ps); the worst tree net is at 51.5 ps.
Revision 2's and the grade's worst are the nine hauls of the ingress 2 gate
and its output, 58.1 to 59.0 ps, then ``u_clock_root.u_mux_core.u_mux/A1``
(57.7 ps).

Revision 2 has 16,455 hold buffers (8,285 at the input ports, 4,540 on SRAM
inputs; ``make report-hold HOLD_DIR=build/rev2``). Its skew over every sink
rose from 37.9 ps (run 040) to 51.7 ps at SS and its insertion delay from
339.0 ps to 352.7 ps, because the repeaters come after the middle buffers are
balanced; the gate to mean leaf stays 220.5 to 240.0 ps, and the SRAM clock
pins 302.1 to 332.0 ps. Revision 1's skew, listed in ``tb/pending``, rose from
81.6 ps to 89.4 ps at SS.

The grade's ECO on the new revision 2 swapped 2,295, 81, 42 and 9 cells to
SLVT (worst setup -15.0, -10.5, -2.2 and +0.9 ps after each round), for 80
cells added, 2,443 changed in place, 0 moved and 186 nets routed.

Every own check passed on the three layouts (``make own-checks``,
``rev2-own-checks`` and ``grade-own-checks``, with ``check-route`` of each),
revision 1's clock report with its listed skew. ``make views`` wrote and read
back all 12 views of revision 2 and of the grade; the models' clock tree is
270.7 to 337.6 ps on core_clk at SS.
