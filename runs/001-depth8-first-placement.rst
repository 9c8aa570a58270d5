First placement at depth 8
==========================

The first full-size run took the RTL of 1a214de with ``OQ_DEPTH`` at 8 through synthesis,
floorplan, power grid, scan swap and placement. Synthesis gave 121,191 cells,
of which 32,306 are registers, with 18,610 um2 of cells and 22,472 um2 of
macros. The floorplan sized the core at 259.6 um x 251.6 um for 62.9% starting
utilization, and placement ended at 69%.

Placed timing at the slow corner missed by far on core_clk. The worst paths
started at ingress input ports and ended on the credit counters of the same
port::

  Startpoint: ing_sof[7] (input port clocked by core_clk)
  Endpoint: g_port[7].u_ingress.outstanding[1]$_DFFE_PP_
  -214.88   slack (VIOLATED)
  Startpoint: ing_valid[2] (input port clocked by core_clk)
  Endpoint: g_port[2].u_ingress.outstanding[2]$_DFFE_PP_
  -143.04   slack (VIOLATED)

The regional gate enables were met but for ``g_ing[5]`` at -8.2 ps, whose path
starts at ``ing_valid[5]``. Repair reported 563 failing ends out of 1,042 at its
start.

The synthesized size was over the 110,000 cells that one flat level may hold on
the sign-off machine, so the depth was reduced before any closure work (run
002). The input port paths were first read as RTL paths too long for the
410 ps port budget. Run 003 shows that they came from the clock model of the
placement script instead.

============================ ==============
Figure                       Run 001
============================ ==============
synthesized cells            121,191
setup WNS core_clk           -214.9 ps
setup TNS core_clk           -11,747 ps
worst gate enable            -8.2 ps (``g_ing[5]``)
utilization after placement  69%
============================ ==============

Not checked in this run: hold, routing and the early sign-off.
