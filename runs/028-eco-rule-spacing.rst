ECO routes and the clock rule spacing
=====================================

The router's rule check of revision 2 (run 023) warned of one place where a
new wire lay inside the spacing of a clock net's non-default rule::

  [WARNING DRT-9801] Metal lies inside the spacing of a non-default rule at 1 place;
  the first is of net clock_repeat_coreb23189.

Cause
-----

The ECO routes its changed nets with the clock nets held as special nets, so
that the router keeps their wires, but the router then keeps only the layer's
own spacing to them. The clock rule doubles the spacing on M5 to M7 (48 nm for
24 nm on M5, 64 nm for 32 nm on M6 and M7). Its wide spacing applies to the
paths that keep the rule. Here those are the M5 pads of 148 VIA45 cuts of the
clock nets, since the router writes every clock segment on M5 to M7 as taper.
The one place was such a pad of ``clock_repeat_coreb23189``, 24 nm from net
``_000276_``, one of the 4,605 nets that the ECO routed. Seven nets of the
tree carry the rule without the clock type (the trunk ``clock_trunk21186``,
the root multiplexer's output and five delay nets), and the ECO did not hold
them at all.

Fix
---

``route_changed_nets`` (``flow/rev2_common.tcl``), which both the revision 2
ECO and the grade's ECO call, now holds every net that carries a non-default
rule as well as every clock net, and never holds a net that it routes. Before
routing it reads each held net's wire and covers every shape of a path that
keeps the rule with an obstruction on the layers where the rule's spacing
exceeds the layer's, grown by the difference and counted as a wire of least
width. The router's layer spacing to the obstruction then makes up the rule's
spacing to the wire. The obstructions are taken off once the route is done,
and the rule check writes the route's report again, since the router counted
each obstruction as a short with its own net. The proc reads the rule, its
layers and spacings from the database, so it serves any rule, layer and net.

Before and after
----------------

Revision 2 was rebuilt by ``make eco`` with the fix (commit 639b14a), with
four threads in a build folder of its own and again on the main checkout with
eight, and both gave the same ``final.def``::

  figure                                          before       after
  DRT-9801 places in the final rule check            1            0
  router rule violations (ECO route, finish)        0, 0         0, 0
  obstructions over rule shapes                      -          148, all on M5
  nets routed (ECO route + finish)             4,605 + 60   4,605 + 58
  signal nets of revision 1 moved by the router     107          143
  clock and rule nets changed, of 1,488              0            0
  cells added, removed, moved (frozen check)   3,519, 3,044, 0   3,520, 3,044, 0
  nets rerouted (frozen check)                    7,795        7,832
  antenna violations                                 0            0
  setup at SS, core_clk, flow (ps)                 +25.4        +25.4
  setup at SS, cfg_clk, flow (ps)                  +54.0        +51.2
  hold at FF, worst, flow (ps)                      +9.2         +9.2

The frozen check of revision 2 (``make rev2-check-frozen``) passes on the
rebuilt layout. The clock and rule nets' wires are byte for byte those of
revision 1. The 18 cells that differ from the layout before the fix are all
new cells of the timing repair, placed differently because some nets were
routed differently.

A zero on this one ECO does not show much, since a control run that only held
the seven rule nets also ended with none. A harder case did: 548 signal nets
within 150 nm of a rule shape were routed again on revision 2's routed
database. With the old proc the rule check found 40 places and the router
moved ``clock_trunk21186``. With the new proc it found none and no clock net
changed.

Limits
------

A grown rectangle is stricter at its corners than the check's round spacing,
and the layer's end-of-line rules apply to the obstructions too, so a few
more signal nets move to make way (36 more here). The route's own log still
lists the obstruction shorts before the rule check writes its final count of
0, which ``check_route.py`` reads. Branches of the wire reader for
junctions, virtual paths and explicit wire extensions never ran, because the
router writes none of them here.
