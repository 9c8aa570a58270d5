===============================
Raisin-VOQ Integration Notes
===============================

Raisin-VOQ is delivered as one hard block, ``raisin_voq``, about 250 um x
240 um in ASAP7, with its ingress ports on the west edge, egress ports on the
east edge, AXI4-Lite and scan ports on the south edge, and clocks and resets at
the center of the north edge. Its ports and registers are specified in
Raisin-VOQ Interface.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - Clock
     - Frequency
     - What the block needs
   * - ``core_clk``
     - 1.1 GHz
     - from the chip PLL
   * - ``cfg_clk``
     - 550 MHz
     - from the same PLL, rising edges aligned with every second core_clk edge
   * - ``scan_clk``
     - 100 MHz
     - from the test controller, asynchronous to both

The crossings between core_clk and cfg_clk are timed, with no synchronizers, so
the block assumes that the rising edges of the two clocks coincide at its pins.
Any offset between them there comes out of the 60 ps skew budget of the crossing
registers. The insertion delay inside the block is targeted at 380 ps on both
clocks. In the final layout it is 269 ps to 312 ps at the typical corner and
363 ps to 416 ps at the slow corner, so plan the chip's clock tree for the
slow-corner figure.
The AXI4-Lite ports are timed against cfg_clk at the boundary, and your
AXI4-Lite master must run on cfg_clk or its phase.


Resets
======

Both resets are asynchronous, active low, and synchronized inside the block.
``core_rst_n`` must stay low for at least 16 core_clk cycles and ``cfg_rst_n``
for at least 8 cfg_clk cycles, with both clocks running. They may be asserted
and released in any order. Reset your AXI4-Lite master with ``cfg_rst_n``,
because a transfer under way at a cfg reset gets no response. Each ingress
sender must drop its credits while ``ing_up`` is low. After a cfg reset all
ports stay down until software writes ``PORT_ENABLE``.


Port timing
===========

Budgets count from the mean clock arrival at the block's registers. An input may
arrive as late as the budget after the edge, and an output leaves the rest of
the period to your side.

.. list-table::
   :header-rows: 1
   :widths: 26 14 14 46

   * - Ports
     - Clock
     - Budget
     - Meaning
   * - ``ing_*``, ``egr_*``
     - core_clk
     - 410 ps
     - inputs valid by 410 ps, outputs valid by 499 ps after the edge
   * - ``s_axi_*``
     - cfg_clk
     - 730 ps
     - inputs valid by 730 ps, outputs valid by 1,088 ps after the edge
   * - ``scan_in``, ``scan_out``
     - scan_clk
     - 4 ns
     - inputs valid by 4 ns, outputs valid by 6 ns after the edge

Inputs must hold to the edge itself. All ports are timed with a
``BUFx4_ASAP7_75t_L`` driving it and a 10 fF load on each output, clocks and
resets included. The ``ing_valid`` pins feed the ingress clock gates directly
and leave the block only 162 ps inside, so their input budget cannot be
traded. Every output is a function of registers only.


Power
=====

The block's supplies, VDD and VSS, are M8 and M9 straps across the block, and
your grid connects to them from above. The block uses M1 to M7 for signals and
leaves M8 and M9 free apart from those straps. The whole static IR-drop limit of
3% per rail is spent inside the block, from the M8 and M9 straps down, so the
chip's drop to the straps must come out of the chip's budget. Each of the
16 SRAM macros is counted at 4 mW.


Scan
====

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, built from
ASAP7 ``SDFH`` flops. Chains 0 to 14 hold the core_clk flops and chain 15 the
cfg_clk flops. In the shift mode drive ``test_mode`` and ``scan_en`` high and
clock ``scan_clk`` at up to 100 MHz. In the func mode both are low. Change
``test_mode`` only while the clocks are stopped, because the clock muxes are not
glitch-free. The SRAM macros are not in the chains. The chain lengths come with
the hand-off views.


Hand-off views
==============

The Makefile builds the following views from the routed database:

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - View
     - Contents
   * - GDS
     - the block's layout
   * - LEF
     - outline, pins on their edges and layers, blockages
   * - Liberty
     - port timing at the slow and fast corners
   * - netlist
     - Verilog of the routed block with the scan chains stitched
   * - SPEF
     - parasitics of the routed block
   * - SDC
     - constraints for the func and shift modes

Figures that rest on the SRAM macro's abstract model, its timing and its power
among them, are estimates.
