Fences for the crossbar and egress queues
=========================================

The plan puts the egress queues in a strip along the east edge, port 0
northmost, and the crossbar output multiplexers at the west side of that strip
in the band. After run 003 the global placer already kept the egress queues
along the east edge in port order, but spread the crossbar output registers
over the full height of the strip, each next to its own queue. Three placements
of one netlist were compared: free placement, fences for both units, and fences
for the egress queues alone. Each fence held the unit's registers in a box
sized for half of it to be theirs: 388 um2 of crossbar registers in an 11 um
wide box at the east end of the band, and 148 um2 for each egress queue in a
slice of the east edge beside its pins.

The global placer keeps every other cell out of a fence, even one of type
INCLUSIVE, so the fences also pushed the rest of the logic west. With the
crossbar fenced, its 1,024 output registers and their multiplexers crowded one
corner of the band, which became the tightest area of the trial global route::

  [INFO GRT-9011] Tightest area (188.1, 157.3) (190.4, 159.6) um: 112% of what
  detailed routing can fill; 0.4% of the die is above 100%.

================================ ========== ========== ===========
Figure, same netlist             free       both       egress only
================================ ========== ========== ===========
setup WNS core_clk               +56.0 ps   +52.9 ps   +43.5 ps
setup WNS cfg_clk                +240.2 ps  +348.7 ps  +364.1 ps
placed cells                     118,731    120,259    119,607
trial global route wire length   1.741 m    1.864 m    1.838 m
tracks over adjusted capacity    19,257     74,932     42,644
die above 100% of capacity       0.0%       0.4%       0.0%
================================ ========== ========== ===========

Neither fence gained timing, and both cost wire length and routing room, so
the flow places these units freely. At depth 2 the registers of the egress queues take
about 1,200 um2 of the east strip, against 7,400 um2 for the queues at depth 8, so the strip also
holds part of the ingress queue control, the matcher and the register block.
The placement picture shows the result of each run (``make picture``).
