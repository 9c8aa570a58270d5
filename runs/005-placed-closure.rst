Placed timing closed at depth 2
===============================

This run took the RTL as it stood on f78a07b, with the ingress and egress
changes then in progress, through the whole flow to placement. Its stages are
the first to stop on an illegal macro, an unconnected supply pin or a broken
supply grid. Synthesis gave 108,944 cells, 3,300 more than the depth decision
of run 002, with 15,573 um2 of cells. The floorplan sized the core at
250.6 um x 240.8 um for a starting utilization of 63.0%, with a band of
72.8 um and an east strip of 64.9 um. From an empty build folder the flow took
51 s, synthesis included, with 8 threads.

Two port fixes came with it. In run 005a repair left three outputs without a
buffer, and ``ing_up[5]`` had a slew of 457 ps at its pin, so repair is now
told to keep the port buffers. Ten ``scan_in`` ports reached the first flop of
their chain directly, because the chains are stitched after the ports are
buffered, so each scan input now gets its own buffer after stitching.

Every setup end meets at the slow corner, with scan flops and regional gates
in. The worst core_clk end is the credit return of an ingress manager, and the
worst gate enable is the one-gate path from ``ing_valid`` that the plan
budgets at 162 ps::

  Startpoint: g_port[6].u_ingress.free_count[0]$_DFF_P_
  Endpoint: g_port[6].u_ingress.credit_due$_DFF_P_
  54.11   slack (MET)
  u_clock_root.g_gate_ing[2].u_gate.u_icg/ENA   67.36 (MET)
  u_clock_root.u_gate_mx.u_icg/ENA              96.37 (MET)
  u_reg_block.discard_count[127]$_DFF_P_/D     308.45 (MET)

============================ ============== ============== ==============
Figure                       run 003        run 005a       run 005
============================ ============== ============== ==============
synthesized cells            105,606        108,944        108,944
setup WNS core_clk           +40.3 ps       +61.9 ps       +54.1 ps
setup WNS cfg_clk                           +407.4 ps      +308.4 ps
worst gate enable            +40.3 ps       +61.9 ps       +67.4 ps
ideal-clock hold WNS                        -14.8 ps       +1.2 ps
placed cells                 117,270        120,835        121,143
cell area                    18,161 um2     18,536 um2     18,517 um2
utilization after placement  67.6%          67.9%          67.9%
============================ ============== ============== ==============

The paths that runs 001 and 002 had marked as failing all have room now. The
configuration copies in ``u_clock_root`` are placed freely, near their loads.

================================== ============ ==========================================
From                               Worst slack  To
================================== ============ ==========================================
``credit_limit_core`` copies       +78.2 ps     ``g_port[4].u_ingress.credit_due``
``port_enable_core`` copies        +95.1 ps     ``u_matcher.accept_last[13]``
``egr_pause_q`` copies             +118.4 ps    ``u_matcher.grant_last[10]``
``egr_pause`` pins                 +211.1 ps    ``g_port[3].u_egress.out_data[29]``
``ing_sof`` pins                   +105.8 ps    ``g_port[0].u_ingress.outstanding[3]``
``ing_data`` pins                  +244.2 ps    ``g_port[7].u_ingress.in_data_q[53]``
================================== ============ ==========================================

The trial global route after placement found 12,604 tracks over the adjusted
capacity (half of each layer) on 11,452 gcell edges, all of them with free
tracks left. The early sign-off passed on the placed DEF, and so did the
floorplan check, whose two bad cases failed for their own reasons. The
synthesized netlist was proved equal to the RTL in 19 s.

The floorplan check first failed on run 005a, because repair had put a
``CKINVDCx20`` inverter into scan chain 3 and the check followed only cells
named ``BUF``, ``INV`` and ``HB``. It now follows ``CKINV`` cells as well. The
scan input buffers also moved the first flop of each chain off the port's net,
so the bad case that cuts chain 3 now takes the pin off ``scan_in[3]``.

Not every port has a buffer yet. Repair still turns 91 port buffers into
inverters (78 of them on ``ing_data``), and 22 inputs that the RTL never reads
(``s_axi_wdata[31:16]`` among them) drive nothing. The electrical check of a
whole sign-off run must judge these. Hold was not judged, because the clocks
are still ideal. The 250 ps by which the leaf registers follow the gates is an
assumption of the placement script that the clock tree must meet. Routing was
not run.
