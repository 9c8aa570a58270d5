Regional trees by script and the ECO stage
==========================================

Run 007 spent about 355 ps from each regional gate to its leaves. Its
decomposition on the routed layout showed where: below each ingress tap the
tree builder had built four levels of buffers (a root buffer, two binary
levels and the leaves) that took 170 ps to 190 ps at SS, because each ingress
port's registers spread over most of the die, from the input registers at the
west edge over its SRAM column to the crossbar::

  ing7   gate out 145.5  haul end 198.2  delays 1  tap out 266.3  leaf mean 457.4  levels 4
  ing4   gate out 147.4  haul end 191.6  delays 2  tap out 277.6  leaf mean 457.0  levels 4
  egr5   gate out 145.6  haul end 207.8  delays 6  tap out 407.1  leaf mean 495.4  levels 3

The same runs showed that the input paths carry up to six hold buffers at the
slow corner, because the 5% derates on a 450 ps tree cost about 45 ps on each
side of a port budget. A shorter tree helps setup and hold at once.

The tree stage now builds each region's tree itself in two levels from the
registers up (leaf buffers over groups of at most 40 registers, middle buffers
over groups of leaf buffers), and hauls each region's clock to a tap beside
each group of middle buffers. Splitting the hauls by the tree builder's own
trees (an ingress region cut into four by location before its binary tree) was
tried first and came out slower, 532 ps mean insertion at SS after routing. A
new ECO stage times the routed layout on its extracted parasitics, repairs hold
and setup, and routes the changed nets again. The variants below were each run
from the placement of run 006 through the ECO stage at 4 or 6 threads, and are
judged on the flow's reports (late arrivals under the derates).

============================= ========== ========= ========= ==================
Variant                       setup SS   hold FF   skew SS   insertion core SS
============================= ========== ========= ========= ==================
run 007, no ECO               -26.4 ps   -9.0 ps   56.7 ps   448 to 505 ps
run 007 layout, ECO           -40.0 ps   +9.8 ps   56.9 ps   448 to 505 ps
two-level trees, ECO          -3.1 ps    +9.8 ps   84.9 ps   369 to 454 ps
and middle balance in ECO     -19.5 ps   +5.6 ps   48.8 ps   422 to 471 ps
and haul repeaters, SLVT ORs  -24.9 ps   +9.2 ps   55.8 ps   417 to 472 ps
and SLVT regional gates       +1.0 ps    +10.0 ps  53.3 ps   394 to 447 ps
============================= ========== ========= ========= ==================

The ECO's hold repair settled every hold miss in one round with about 1,500
buffers, against the 14,000 that the tree stage inserts. Its setup repair does
not touch the gate enables, which the timer treats as clock gating checks, so
the ``ing_valid`` paths to the ingress gates stay the limit. They depend on the
gate-to-leaf delay: an input arrives 410 ps after the mean leaf clock and must
reach its gate before the gate's own clock edge. The two-level trees without
balance met them but left 85 ps of skew, because the middle buffers of a
region sit at very different distances from its tap. Balancing every middle
buffer to the slowest one on the extracted wires brings the skew within 60 ps
but adds about 20 ps to the mean insertion, which the enable paths lost.
The SLVT gates won it back (about 6 ps of enable setup and a faster clock
output), and setup repair then closed the last ends.

The repeaters halfway on hauls over 120 um gave no gain on their own but left
the far ends of the longest hauls with a sharper edge. The last variant went
forward as run 011 with a 5 ps setup margin added to the ECO's repair.

Insertion delay still misses 380 ps at SS. About 100 ps of it lies before the
regional gates, and the hauls to registers spread over the die and the
balance to the slowest middle buffer take most of the rest.
