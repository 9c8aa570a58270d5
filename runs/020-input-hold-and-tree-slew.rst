Input-port hold and clock-tree slew margin
==========================================

Release 1.0 (run 018) carries 9,672 hold buffers, 5,534 of them on 1,166
input-port endpoints, its sign-off hold margin at FF is +4.0 ps (shift) and
+5.3 ps (func) on ``ing_data[351]`` to ``g_port[2].u_ingress.in_data_q[95]``,
and its slowest clock-tree pin reads 59.7 ps at SS against the 60 ps limit.
This run looked for the cause of each and tried the tree changes below from
the placement of release 1.0, each through the tree, routing and ECO stages at
8 threads in a folder of its own. Each took about 6 minutes.

Cause
-----

The worst input-port hold path of release 1.0 at FF, func mode, in the flow's
timing on the final layout::

  reference register clock pin, early     189.6 ps  (u_matcher.wait_count[351])
  port pin to in_data_q[95]/D              62.4 ps  (input buffer and 4 hold buffers)
  data arrival                            252.0 ps
  in_data_q[95] clock pin, late           229.5 ps
  uncertainty, library hold                16.2 ps
  common-path credit                        0.0 ps
  slack                                    +6.3 ps

The input budget counts from the reference register's early arrival and the
capture from the port register's late arrival, and the timer gives an input
delay no common-path credit, so the 5% derates act on both whole clock paths.
About 20 ps of the 40 ps between the two arrivals is the derates alone, which
no balance removes. The rest is the port register's branch: it arrives about
12 ps after the mean at FF (218.6 ps nominal against 206.4 ps) while the tree
is balanced at SS, because its long haul scales less between corners than the
delay buffers of the nearer branches. With the 10 ps uncertainty and the 6 ps
hold time, each port register needs about 55 ps from the pin, four to five
hold buffers.

The slowest tree pin is the input of a middle buffer 95 um from its tap
(``clock_middle21941/A`` on ``clock_tap_ing1a``): the tap's own edge is 33.9 ps
and the 207 um net adds 26 ps, about 0.27 ps a micron at the far end. The
next are a leaf 62 um from a middle buffer that drives 12 leaves (58.1 ps),
SRAM clock buffers on tap nets (52.6 ps) and the far ends of the longest hauls
(52.1 ps).

Trials
------

All figures are from the flow's ECO stage (setup at SS, hold at FF), the
project's hold buffer count (``make report-hold``) and clock slew check, and
the ECO stage's middle-buffer balance aim (late arrival at SS), which sets the
insertion delay. Trial H is the tree of release 1.0 with the port hold margin
of the next section, and is the layout of release 1.1.

The trials:

- A: the flit input registers on leaf and middle buffers of their own, whose
  middle buffers are balanced 20 ps ahead of the others, with a middle-buffer
  balance at the tree stage, wide rules on the tap nets and a tree sizing bar
  of 30 ps. C: the same without the balance at the tree stage; it stopped in
  the ECO stage on a missing setting. D: C with the port hold margin. E: the
  own leaf and middle buffers alone. F: E with the sizing bar of 30 ps.
- G: taps no wider than 70 um.
- H: the tree of release 1.0 with the port hold margin.
- I: the balance at FF instead of SS.
- J: a repeater halfway to every tree load more than 60 um from its tap or
  middle buffer.
- K: each tap group wider than 50 um split over two taps on the haul's end.
  L: the same over 70 um.

====================== ====== ====== ========= ======= ====== ====== =====
Trial                  aim    setup  hold FF   hold    input  inside slew
                       (ps)   (ps)   func/shft buffers ports  region SS ps
====================== ====== ====== ========= ======= ====== ====== =====
release 1.0 (run 018)  343.9  25.4   7.6/5.7   9,672   5,534  1,243  59.7
A                      385.7  34.3   8.6/5.4   8,600   4,256  2,025  --
D                      363.9  23.5   9.7/9.7   9,304   4,514  2,223  97.2
E                      353.7  47.4   9.9/9.9   10,137  4,485  2,458  72.5
F                      368.4  41.3   9.8/9.8   10,567  4,580  2,576  --
G                      347.7  28.3   10.3/10.3 10,477  5,981  1,068  57.3
H                      343.9  25.4   9.9/8.4   9,765   5,626  1,241  59.7
I                      234.9* 16.4   10.3/10.3 9,400   5,480  970    59.8
J                      358.8  4.7    10.1/10.1 10,129  6,132  943    55.3
K                      367.6  37.6   9.9/8.4   9,696   5,787  794    80.5
L                      354.0  44.3   10.4/10.4 9,390   5,312  940    82.3
====================== ====== ====== ========= ======= ====== ====== =====

\* at FF. Every trial but A and C carries the port hold margin. A second form
of A, with the port registers on taps of their own, gave 366.6 ps at the tree
stage already and was not routed.

Port leaves (A, C to F) put the 1,072 flit input registers on leaf and middle
buffers of their own and balanced those middle buffers 20 ps before the
others. The input-port buffers fell by about a fifth, but the registers behind
the port registers (``transport_data`` and the scan links) now sit on other
branches and took more, and the port registers spread over the die edges, so
their leaves added wire to the taps and raised the balance aim by 10 ps to
42 ps. Balancing at FF (I) saved 365 buffers but lost 9 ps of setup at SS.
Wide rules on the tap nets (C, D) and a lower sizing bar (F) each made the
routed edges or the aim worse: the router keeps the least width of a wide
rule, and a larger buffer loads its long input wire more. Repeaters on far
loads (J) nearly kept 5 ps below the limit but cost 21 ps of setup and 15 ps
of insertion, because repeaters below a middle buffer are not balanced.
Splitting a tap (K, L) left the haul's fork with the slowest edges.

Port hold margin
----------------

The ECO stage now repairs hold with the flit input registers' clock pins held
to 13 ps of hold uncertainty instead of 10 ps, and puts the 10 ps back before
setup repair. Sign-off read the worst port path 1.7 ps slower than the flow
on release 1.0, so the flow's 5 ps margin left +4.0 ps. With the extra 3 ps,
the flow reads +9.9 ps (func) and +8.4 ps (shift) at FF on the final layout,
for 93 more hold buffers (5,626 on 1,175 input-port endpoints).

What stays open
---------------

No trial cut the input-port hold buffers without losing more elsewhere, so
release 1.1 keeps the release tree (trial H). Its tree keeps 0.3 ps below the
clock slew limit at SS, against the 5 ps design margin, with two pins above
55 ps at SS and one at TT. Two next steps are named by the trials and were not
tried: repeaters on tap-net loads only (SRAM clock buffers included), which
the middle-buffer balance absorbs, and middle buffers of at most 8 leaves
where a leaf stands far from its middle buffer.
