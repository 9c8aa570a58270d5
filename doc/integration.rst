===============================
Raisin-VOQ Integration Notes
===============================

Raisin-VOQ is delivered as one hard block, ``raisin_voq``, 256.500 um wide and
247.320 um tall in ASAP7. Its ingress ports are on the west edge, its egress
ports on the east edge, AXI4-Lite and scan on the south edge, and clocks and
resets at the center of the north edge. What the ports and registers do is
specified in Raisin-VOQ Interface. The hand-off is revision 2 with its port
repairs at 1.1 GHz, laid out from its own synthesis, and its 1.2 GHz grade, a
timing ECO of that layout described in section Speed grade 1.2 GHz, whose
layouts commit ``92859cc`` and every later commit build (run 051). The ECO
stage of that layout repairs the clock tree's edges on the parasitics that the
sign-off command extracts, and balances the tree again for the repair's delay.
The figures below come from revision 2's final layout of run 051 and from the
views that ``make views`` wrote from it, unless they name the grade or a
sign-off. Both passed sign-off on these layouts, revision 2 in run 054 and the
grade in run 055.

A chip that placed release 1.3 (commit ``b6ac552``, run 032) must take this
hand-off's abstract (LEF) and the pin, strap and keep-out positions below,
because the outline differs and the pins, straps and keep-outs follow it.


Revision 2
==========

Software sees revision 2 as in release 1.3. Two things set it apart from
revision 1, as Raisin-VOQ Interface gives in its section Revision 2:

* ``ID`` reads 0x52560002 (revision 1: 0x52560001). Read it to tell the two
  apart.
* A write to ``RX_COUNT[i]``, ``TX_COUNT[j]`` or ``DISCARD_COUNT[j]`` clears
  that counter, whatever its data and strobes. In revision 1 such a write is
  ignored. A read whose AR handshake completes at the edge at which the
  clear takes effect returns exactly the value that the clear removes, so a
  read and a clear timed together lose no event.

Software that never writes the counters sees no difference but the ``ID``
value.

At the ports, the logic around the block can rely on these rules of
Raisin-VOQ Interface, which revision 2's testbench checks (runs 034 and 039):

* Once beat 0 of a flit has left, ``egr_valid`` is low inside the flit only in
  the cycle after a cycle with ``egr_pause`` high, or while the next beat is
  not yet due. Beats 2k and 2k+1 are due 12 cycles after beat 2k+1 was on the
  ingress pins, so a flit from a sender without gaps leaves in 16 consecutive
  cycles when no pause stands (section Egress ports).
* A pause on one egress holds no other egress idle. When a flit cannot go on
  because its ingress stalls behind a pause on another egress, its own egress
  delivers the next flit for it from another ingress, and the waiting flit
  follows. A sender that stops inside a flit delays the other ingress ports
  only in their flits for the egress that its flit is on. An egress that is
  to take the next flit of that ingress serves the other ingress ports after
  at most 16 cycles, and takes that flit once it can start.
* Each port moves a flit every 16 cycles each way. When every egress is
  released in one cycle after a pause of all of them, with every ingress
  backlogged, the rate returns to a flit every 16 cycles at every port within
  8,000 cycles (Raisin-VOQ Interface, section Throughput and latency).


Speed grade 1.2 GHz
===================

The 1.2 GHz grade is revision 2 with faster logic. Its function, registers,
``ID`` value, outline, pins, clock tree, scan chains and port order are
revision 2's, so it takes the same place in the chip, and software cannot
tell the two apart. It is a timing ECO of revision 2's routed layout, which
changed 2,451 cells in place, mostly LVT logic cells swapped for their SLVT
twins, and added 71, with no cell moved (Raisin-VOQ Specification, section
Timing ECO, and run 051).

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 1.2 GHz
     - chip PLL, 833 ps
   * - ``cfg_clk``
     - 600 MHz
     - same PLL, 1,666 ps, rising edges aligned with every second core_clk
       edge
   * - ``scan_clk``
     - 100 MHz
     - test controller, asynchronous to both, used in the shift mode only

Each port budget keeps its share of the period, and counts from the mean
clock arrival at the block's registers as at 1.1 GHz. The clock arrivals are
those of revision 2 in section Clocks, because the grade keeps its tree.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - Mode
     - Ports
     - Clock
     - Budget
     - Notes
   * - func
     - ``ing_*``, ``egr_*``
     - core_clk
     - 376 ps
     - outputs valid 457 ps after the edge
   * - func
     - ``s_axi_*``
     - cfg_clk
     - 669 ps
     - outputs valid 997 ps after the edge
   * - func
     - ``scan_in``, ``scan_out``
     - core_clk
     - 376 ps
     - carry no data in this mode
   * - func, shift
     - ``core_rst_n``, ``cfg_rst_n``
     -
     - 400 ps
     - pin to the first synchronizer stage, no hold check
   * - shift
     - all ports
     - scan_clk
     - 4 ns
     - as at 1.1 GHz

The grade draws more power at the higher clock. Its sign-off (run 055), fed at
the M9 straps as in section Power, gives 230.2 mW on the workload test
at TT, with each SRAM macro counted at 4.4 mW, and a static IR drop of
1.70% on VDD and 1.77% on VSS. Both figures are estimates, because the SRAM has a typical view
only. The standard cells draw 2.66 mW idle and 123.8 mW at full load at TT, a
ratio of 2.14% (``make grade-check-power``, run 052). In the flow's timing the
grade keeps +5.8 ps of setup at SS, on a path inside the block, and +10.0 ps of
hold at FF, and the ``ing_valid`` paths keep at least +8.8 ps (run 051).

``make views`` writes the grade's views into ``build/views_1200`` by the same
rules and with the same files as revision 2's in section Hand-off views, from
the grade's layout in ``build/g1200`` and with its constraints. The LEF is
revision 2's byte for byte, the GDS differs only inside the outline, and the
timing models, the netlists, the SPEF and the constraints are the grade's
own.


Outline and pins
================

The core, with its rows and cells, sits 2.16 um inside the outline on every
side. Every signal pin is a shape 0.024 um wide and 0.084 um deep on the
outline itself. Bit 0 of a bus is the northmost bit on the west and east edges
and the westmost bit on the south edge.

.. list-table::
   :header-rows: 1
   :widths: 10 30 8 52

   * - Edge
     - Pins
     - Layer
     - Position and order
   * - north
     - clocks and resets, 5
     - M5
     - x 123.37 um to 128.17 um, from west to east ``cfg_rst_n``,
       ``scan_clk``, ``core_clk``, ``cfg_clk``, ``core_rst_n``
   * - west
     - ingress, 8 x 137
     - M4
     - port 0 northmost, 136 pins of each port over about 30 um, from y
       244.0 um down to 3.3 um. The eight ``ing_valid`` pins sit together at
       y 156.5 um to 158.1 um, port 0 northmost.
   * - east
     - egress, 8 x 134
     - M4
     - port 0 northmost, 134 pins of each port over about 30 um, from y
       244.0 um down to 3.3 um
   * - south
     - test (34) and AXI4-Lite (106)
     - M5
     - x 58.8 um to 197.8 um, from west to east ``scan_in``, ``test_mode``,
       ``scan_en``, the AXI4-Lite buses ``s_axi_awaddr``, ``s_axi_wdata``,
       ``s_axi_wstrb``, ``s_axi_bresp``, ``s_axi_araddr``, ``s_axi_rdata`` and
       ``s_axi_rresp``, the ten single-bit handshake pins, and ``scan_out``

The ``ing_valid`` pins sit level with the top of the band between the SRAM
rows, the point of the west edge nearest the clock root, because they drive the
ingress clock gates. Route them to the block on short wires.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Clock
     - Frequency
     - Source and relation
   * - ``core_clk``
     - 1.1 GHz
     - chip PLL
   * - ``cfg_clk``
     - 550 MHz
     - same PLL, rising edges aligned with every second core_clk edge
   * - ``scan_clk``
     - 100 MHz
     - test controller, asynchronous to both, used in the shift mode only

The crossings between core_clk and cfg_clk inside the block are timed paths
with no synchronizers. Their timing assumes that the rising edges of the two
clocks coincide at the block's pins, so you must deliver them to the pins
edge-aligned. The timing models cannot check this for you, because these paths
lie wholly inside the block.

The port budgets count from the mean arrival of the clock at the block's
registers, not from its pin. Your clock tree must therefore reach the block's
clock pins earlier than your own registers that talk to the block, by the mean
latency below, at each corner. The clock check of revision 2's final layout
(``make rev2-check-clocks``, run 051) gives these arrivals over every register
and SRAM clock pin, as the mean of early and late arrival under the 5%
derates.

.. list-table::
   :header-rows: 1
   :widths: 16 21 21 21 21

   * - Corner
     - core_clk mean
     - core_clk range
     - cfg_clk mean
     - cfg_clk range
   * - SS
     - 319.6 ps
     - 301.1 ps to 340.1 ps
     - 319.9 ps
     - 315.9 ps to 336.1 ps
   * - TT
     - 246.9 ps
     - 229.6 ps to 266.2 ps
     - 250.6 ps
     - 247.0 ps to 262.1 ps
   * - FF
     - 208.1 ps
     - 190.7 ps to 227.1 ps
     - 213.1 ps
     - 209.7 ps to 222.1 ps

The SRAM clock pins lie inside the same range (302.1 ps to 331.8 ps at SS). Every figure meets the
specification's 380 ps of insertion delay and 60 ps of skew. The timing models
carry the tree as the minimum and maximum clock tree path of each clock pin.
At the smallest input slew of their tables they give the paths below for
revision 2 (run 051), and the grade's models differ from them by at most
0.1 ps.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Corner
     - core_clk
     - cfg_clk
   * - SS
     - 270.6 ps to 330.1 ps
     - 290.6 ps to 321.1 ps
   * - TT
     - 210.2 ps to 261.3 ps
     - 230.7 ps to 253.5 ps
   * - FF
     - 176.9 ps to 225.1 ps
     - 198.3 ps to 217.0 ps


Resets
======

Both resets are asynchronous, active low, and synchronized inside the block by
two flops on the ungated branch of their own clock. ``core_rst_n`` must stay
low for at least 16 core_clk cycles and ``cfg_rst_n`` for at least 8 cfg_clk
cycles, with both clocks running. They may be asserted and released in any
order and at any time. The wire from each reset pin to its synchronizer is
held under 400 ps, and it has no hold check. Reset your AXI4-Lite master with
``cfg_rst_n``, because a transfer under way at a cfg reset gets no response.
Each ingress sender must drop its credits while ``ing_up`` is low. After a cfg
reset all ports stay down until software writes ``PORT_ENABLE``. The first
cycle in which each port accepts a transfer is given in Raisin-VOQ Interface,
section Resets.


Power
=====

The supply pins are ``VDD`` and ``VSS``, made of the block's M8 and M9 straps.
Each strap is 1.6 um wide, and the straps of one net repeat every 16.2 um.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 66

   * - Pin
     - Layer
     - Straps
     - Position
   * - ``VSS``
     - M9
     - 16
     - vertical, left edges at x 3.36 um + 16.2 um k, from y 2.15 um to
       245.17 um
   * - ``VDD``
     - M9
     - 16
     - vertical, left edges at x 6.56 um + 16.2 um k, from y 2.15 um to
       245.17 um
   * - ``VSS``
     - M8
     - 15
     - horizontal, lower edges at y 3.36 um + 16.2 um k, from x 2.16 um to
       254.34 um
   * - ``VDD``
     - M8
     - 15
     - horizontal, lower edges at y 6.56 um + 16.2 um k, from x 2.16 um to
       254.34 um

Connect your grid to every strap. Revision 2's sign-off (run 054) feeds each
supply at its M9 straps, at the TT corner, and gives a static IR drop of 1.56%
on VDD and 1.62% on VSS (10.9 mV and 11.3 mV of 0.7 V), so the block uses
about half of the specification's 3% per rail. Drops in a hierarchy add, so
the drop of your grid down to the straps must fit in what the chip's own limit
leaves. For a chip limit of 3% that is 1.44% on VDD and 1.38% on VSS. The same
run gives 210.6 mW on the workload test at TT. Each SRAM macro is counted at
4 mW, so both figures are estimates. The standard cells draw 2.43 mW idle and
113.4 mW at full load at TT, a ratio of 2.14% (``make rev2-check-power``,
run 052).


Keep-outs and routing layers
============================

The block routes its signals on M1 to M7, and its abstract closes M1 to M7
over the whole outline, so no wire of yours may cross it on those layers. M8
and M9 hold nothing but the supply straps, and you may route over the block on
them in the gaps between the straps, 1.6 um between the straps of a VSS and
VDD pair and 11.4 um between pairs. The outline has not been checked against
neighbouring cells or blocks in a chip layout, so keep your usual halo around
it.


Port timing
===========

Each budget counts from the mean clock arrival at the block's registers. An
input may arrive as late as its budget after that edge and must hold until the
edge itself. An output is valid one period minus its budget after that edge
and changes no earlier than the edge. Measured from the edge at the core_clk
pin, a flit input at SS may therefore arrive up to 320.1 + 410 = 730.1 ps late.

.. list-table::
   :header-rows: 1
   :widths: 10 30 12 12 36

   * - Mode
     - Ports
     - Clock
     - Budget
     - Notes
   * - func
     - ``ing_*``, ``egr_*``
     - core_clk
     - 410 ps
     - outputs valid 499 ps after the edge
   * - func
     - ``s_axi_*``
     - cfg_clk
     - 730 ps
     - outputs valid 1,088 ps after the edge
   * - func
     - ``scan_in``, ``scan_out``
     - core_clk
     - 410 ps
     - carry no data in this mode
   * - func, shift
     - ``core_rst_n``, ``cfg_rst_n``
     -
     - 400 ps
     - pin to the first synchronizer stage, no hold check
   * - shift
     - ``scan_in``, ``scan_out``
     - scan_clk
     - 4 ns
     - outputs valid 6 ns after the edge
   * - shift
     - ``ing_*``, ``egr_*``, ``s_axi_*``
     - scan_clk
     - 4 ns
     - held by the test controller while the chains shift

``test_mode`` and ``scan_en`` are held by case analysis in both modes and are
not timed. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it, and
every output with a 10 fF load. The ``ing_valid`` pins feed the ingress clock
gates through one OR gate and have 162 ps inside the block (Raisin-VOQ
Specification, section Gate enable budget), so their input budget cannot be
traded. On the final layout of run 051 the timer gives these paths +37.3 ps
or more at SS. The flow's timing gives +10.5 ps of setup at SS and +10.0 ps
of hold at FF over the whole block, and its worst path, the worst port path
too, runs from ``egr_pause[0]`` into its egress queue. Of the block's 16,530
hold buffers, 8,282 sit at the input ports and 4,540 on the SRAM inputs
(run 051). Every
output is driven by a register.


Scan
====

The block has 16 scan chains from ``scan_in[k]`` to ``scan_out[k]``, built from
ASAP7 ``SDFH`` flops. The flops have output QN only, so a chain inverts the
data that it shifts where it passes an odd number of inversions. The SRAM
macros are not in the chains. The table comes from the scan shift check of
revision 2's final layout (``make rev2-check-scan``, run 052), which shifted a
pattern through every chain without a wrong bit. The grade's chains are the
same.

.. list-table::
   :header-rows: 1
   :widths: 12 14 20 54

   * - Chain
     - Flops
     - Functional clock
     - Polarity from ``scan_in`` to ``scan_out``
   * - 0
     - 1,743
     - core_clk
     - inverted
   * - 1
     - 1,744
     - core_clk
     - kept
   * - 2
     - 1,743
     - core_clk
     - inverted
   * - 3
     - 1,743
     - core_clk
     - inverted
   * - 4
     - 1,744
     - core_clk
     - kept
   * - 5
     - 1,743
     - core_clk
     - inverted
   * - 6
     - 947
     - cfg_clk
     - inverted
   * - 7
     - 1,744
     - core_clk
     - kept
   * - 8
     - 1,744
     - core_clk
     - kept
   * - 9
     - 1,743
     - core_clk
     - inverted
   * - 10
     - 1,743
     - core_clk
     - inverted
   * - 11
     - 1,744
     - core_clk
     - kept
   * - 12
     - 1,743
     - core_clk
     - inverted
   * - 13
     - 1,743
     - core_clk
     - inverted
   * - 14
     - 1,744
     - core_clk
     - kept
   * - 15
     - 1,743
     - core_clk
     - inverted

The chains shift only. In the shift mode drive ``test_mode`` and ``scan_en``
high and clock ``scan_clk`` at up to 100 MHz, which then clocks every flop of
every chain through both clock multiplexers, with all regional gates open. In
the func mode both are low, and no other combination is supported. Drive both
as static levels from the test controller, settled before the first scan_clk
edge. Change ``test_mode`` only while the clocks are stopped, because the
clock multiplexers are not glitch-free.


Hand-off views
==============

``make views`` writes the views of revision 2 into ``build/views`` from its
final layout in ``build/rev2``, which it builds first only where a file is
missing. Each layout session reads only the views that it needs, and every
timing model is written in a session of its own with only its corner loaded.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``raisin_voq.gds``
     - merged layout of the block
   * - ``raisin_voq.lef``
     - abstract with the outline, the signal pins with their layers, the
       supply pins on M8 and M9, and obstructions on M1 to M7
   * - ``raisin_voq_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the func mode at each corner
   * - ``raisin_voq.v``
     - netlist without supplies and filler cells
   * - ``raisin_voq_pg.v``
     - netlist with ``VDD`` and ``VSS`` and every cell, for layout against
       schematic
   * - ``raisin_voq_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics of the routed block
   * - ``raisin_voq_func.sdc``, ``raisin_voq_shift.sdc``
     - constraints of each mode, as the timer wrote them on the final layout

Each view is read back once by the tool that uses it, and ``make views`` fails
where a view cannot be read or where its pins differ from the RTL ports in
name, direction or width. ``make views-cases`` shows each read-back failing on
a view edited by a case in ``tests/cases``. On the layouts of run 051 all 12
read-backs passed for revision 2 and all 12 for the grade, with the figures
below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - Read back by
     - Result
   * - LEF
     - timer (``read_lef``)
     - 2,313 signal pins as in the RTL (5 north, 1,096 west, 140 south and
       1,072 east), 31 straps on each supply pin
   * - Liberty
     - timer (``read_liberty``)
     - 2,313 pins as in the RTL at each corner, with 1,149 setup, 1,147 hold
       and 2,266 clock-to-output arcs, and ``core_clk`` and ``cfg_clk`` as
       clock pins
   * - netlists
     - module headers, then the timer (``link_design``)
     - 39 ports as in the RTL, ``VDD`` and ``VSS`` in the supply netlist
   * - SPEF with netlist and func SDC
     - timer (``read_spef``)
     - every driver with a load annotated, and the timing in the table below
   * - SDC
     - timer (``read_sdc``), at SS
     - every RTL port named in both modes, 2,306 of them with a port delay
       and 2 held by case analysis
   * - GDS
     - GDS reader
     - one top cell of the LEF's size, and 2,317 pin labels that match the
       RTL ports and the LEF pins

The timer finds the following worst slack on the views.

.. list-table::
   :header-rows: 1
   :widths: 22 20 20 19 19

   * - Mode and corner
     - Revision 2 setup
     - Revision 2 hold
     - Grade setup
     - Grade hold
   * - func, SS
     - +10.5 ps
     - +30.5 ps
     - +5.8 ps
     - +30.6 ps
   * - func, TT
     - +142.1 ps
     - +17.5 ps
     - +108.3 ps
     - +17.6 ps
   * - func, FF
     - +195.5 ps
     - +10.0 ps
     - +157.8 ps
     - +10.0 ps
   * - shift, SS
     - +169.4 ps
     - +30.5 ps
     - +169.4 ps
     - +30.6 ps

Note the following before you use the views:

* Every timing figure of the block, the models' included, rests on the SRAM's
  typical-only view, which serves all three corners, so it is an estimate.
* The kit's extraction rules have one corner only. The three SPEF files are
  therefore the same parasitics, named for each corner, and no corner's wire
  spread is modelled.
* The timing models were written from the functional constraints without
  their driving cells, because a driver on the clock pins would be counted
  into every arc. They cover the func mode only.
* The port delays of the SDC files refer to a register clock pin inside the
  block (``-reference_pin``), the one nearest the mean arrival at all three
  corners, so they hold at each corner on the final tree.
* The SRAM macro has no layout in the kit, so its cell in the GDS is empty.
  Add the macro's layout when you merge the chip, or check the chip without
  it.
