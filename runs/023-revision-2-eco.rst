Revision 2 ECO
==============

Revision 2 clears a counter on a write and reads ``ID`` as 0x52560002
(Raisin-VOQ Interface, section Revision 2). It was made as a functional ECO
of revision 1's routed database, as ``make eco`` rebuilds it from release
1.1's scripts (Raisin-VOQ Specification, section Revision 2 ECO). These runs
were made on the main checkout, with revision 1 rebuilt from the release 1.1
scripts to the same ``final.def`` timing as run 021, and eight threads.

Cones
-----

The equivalence checker's sweep over the two synthesized netlists, registers
paired, listed 770 compare points that differ and none undecided: the 256 bits
of ``rx_count``, ``tx_count`` and ``discard_count`` each, and bits 0 and 1 of
``read_data``. A structural comparison of the two netlists had flagged 21,747
of 55,128 endpoints, because synthesis maps the whole design anew after any
change, so it was not used. From ``build/rev2/cones.json``::

  registers changed      770
  cone cells           3,492   (revision 1's synthesis: 3,317 behind the same registers)
  cone nets            3,548
  boundary signals       864   (register outputs and ports that the cones read)

The two read data bits take the whole read multiplexer of bit 0 and bit 1,
and the counters their adders and the new write decode.

Trials
------

Each trial ran the ECO from revision 1's ``final.odb`` through the finish step.

1. Boundary signals were first traced back through buffers only. The
   register block's reset reaches the counters through inverter pairs that
   repair added, so the copy read it at the synchronizer's own output, which
   then drove 26 loads with a 672 ps edge, and a scan output missed setup by
   199.7 ps at SS. Tracing through inverter pairs, and taking the nearest net
   of the source's own polarity, read 1,768 boundary pins on the old logic's
   nets and cleared the path: setup at SS came back to revision 1's +25.4 ps.
2. The router moved six clock leaf nets, and 116 signal nets, to make way for
   the new wires, even with the clock nets routed first
   (``detailed_route -first_nets``). Holding the clock nets as special nets
   kept every clock wire as it was. Holding every unchanged net as well left
   three pins of new cells without an access point (DRT-0073), so the signal
   nets stay free.
3. Setup repair resized 268 cells of revision 1, registers among them. With
   the clock wires held, 14 clock leaf nets were left open at the resized
   clock pins, and the router check found three violations. With every cell
   of revision 1 held (dont_touch), repair added 22 hold buffers and sized
   only new cells, and the router check found none.
4. 36 pins of one copied net of 36 loads read 300.7 ps against the flow's
   300 ps repair target after detailed routing. Slew repair with a 5% margin
   left none.

The figures of the kept ECO, from the frozen check of the sign-off command
(``make rev2-check-frozen``)::

  PASS  frozen       7 of 7 items passed
        pass ports, pins, pin_order, outline, placement, clock_tree: 0 changes
        note: placement: frozen.except allows 3044 changes
  figures: cells_added=3519 cells_removed=3044 cells_resized=0 cells_moved=0 nets_rerouted=7795

The 3,519 added cells are the 3,492 copied cells, 22 hold buffers and 5 slew
buffers. The rerouted nets are the 3,574 new nets, the 3,044 removed nets and
about 1,170 nets whose pins or wires changed, 107 of them only moved by the router.

Flow timing
-----------

``build/rev2/reports/rev2_finish_timing.rpt`` against revision 1's
``eco_timing.rpt``, worst slack in ps::

  scene       check  clock      revision 1   revision 2
  func_slow   setup  cfg_clk         210.2         54.0
  func_slow   setup  core_clk         25.4         25.4
  func_fast   hold   cfg_clk          11.8         12.8
  func_fast   hold   core_clk          9.9          9.9
  shift_fast  hold   scan_clk          8.4          9.2

The cfg_clk setup slack fell because the copied discard adders come from a
synthesis that had no layout behind it: their carry chain runs 1.7 ns at SS
against the 1.8 ns period. The repair left them, since they meet setup with
more than the 5 ps margin. The layout holds 128,524 cells with 19,388 um2 of
cell area (69.7% with the macros), against 128,050 and 19,350 um2.

Own checks on the ECO layout
----------------------------

Every own check of revision 1 passed on the ECO layout (``make
rev2-own-checks``), none listed in ``signoff/pending``::

  check-route: PASS
  Equivalence of the layout netlist with the RTL: 2 of 2 proofs passed
  check-scan: PASS, 16 chains, 25858 flops, shifted 1726 cycles (65 s)
  check-xprop: PASS, no control output unknown in 401 cycles after reset, 8 flits through (21 s)
  check-mix: PASS, SLVT 2.7% of cells, aspect 1.035, utilization 69.9% (8 s)
  check-clocks: 231 of 231 items pass
  check-clock-slew: 0 of 6 runs failed (worst 59.7 ps at SS, 55.5 ps at TT, 54.6 ps at FF)
  check-power: PASS, idle 2.424 mW is 2.30% of full load 105.584 mW, standard cells at TT (530 s)
  counter proof: DONE (PASS), successful proof by k-induction

The equivalence proof runs the RTL of the patched copy against its synthesized
netlist and that netlist against the ECO's layout netlist, register by
register. The clock slew is revision 1's at every corner and mode, to the
tenth of a picosecond. The clock report keeps the trunk (85.4 to 87.0 ps at
SS), gate spread and gate-to-leaf figures, and the insertion delay moved by at
most 0.3 ps, from coupling to the new wires beside the held clock wires::

  corner  core_clk min/mean/max   skew    cfg_clk min/mean/max   skew
  slow    253.4/ 316.6/ 334.4     38.6    311.1/ 319.3/ 335.3     30.3   (revision 1: 334.4, 38.4; 335.0, 34.1)
  fast    163.1/ 206.5/ 218.2     27.6    205.6/ 211.6/ 220.7     21.2
  typical 194.6/ 245.0/ 258.6     32.0    242.6/ 249.3/ 261.0     23.8

The router's rule check of the ECO layout found no violation. It warned of one
place where a wire lies inside the spacing of a clock net's non-default rule
(net ``clock_repeat_coreb23189``), which is not a design rule: a held clock
net is a special net to the router, which then keeps the layer spacing only.
Revision 1's layout has no such place.
