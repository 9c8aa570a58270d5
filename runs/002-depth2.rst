Output queue depth of 2
=======================

The output queue depth is the sizing parameter, and the specification allows
2 to 9. At depth 8 synthesis gave 121,191 cells, over the 110,000 that fit the
sign-off machine in one flat level. Depth 2 takes the queue of each egress port
from 8 beats to 2, which removes 6,448 registers and their multiplexers.

============================ ========== ==========
Figure                       depth 8    depth 2
============================ ========== ==========
synthesized cells            121,191    105,606
registers                    32,306     25,858
synthesized cell area        18,610 um2 15,222 um2
core                         259.6 x    249.5 x
                             251.6 um   240.8 um
starting utilization         62.9%      62.7%
setup WNS core_clk, placed   -214.9 ps  -133.5 ps
setup TNS core_clk, placed   -11,747 ps -2,790 ps
============================ ========== ==========

The floorplan script sized the core again from the synthesized areas. The
band between the macro rows is 72.8 um tall and the east strip 63.8 um wide,
within a micron of the plan. The worst paths still ran from ``ing_valid`` and
``ing_sof`` to the credit counters (``ing_valid[7]`` to
``g_port[7].u_ingress.outstanding[1]``, -133.5 ps).

With depth 2 an egress pause stalls the crossbar connection after two beats,
as the plan states. Placed cells stay well above the planned 85,000, and no
depth inside the range reaches it.
