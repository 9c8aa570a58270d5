Whole sign-off of the final layout
==================================

The sign-off command ran whole, with ``--record``, on the layout of run 011
(commit a5293f9) and its GDS. It took 80 minutes with 4 jobs. 27 checks
passed and one failed::

  PASS  slack        36 of 36 items passed
          pass setup/func/SS : 0.004283 ns (at least 0), ing_valid[7] to u_clock_root.g_gate_ing[7].u_gate.u_icg/ENA
          pass hold/func/FF : 0.009602 ns (at least 0), g_port[2].u_ingress.stage_data[30]$_DFFE_PP_/QN
               to g_port[2].u_ingress.u_sram_lo.u_macro/wd_in[30]
  PASS  clocks       13 of 13 items passed
          pass port_skew/func/SS/core_clk : 0.022459 ns (at most 0.04545); 0 of 4422 port registers over
          pass slew/func/TT : 50.412 ps (at most 60); 0 of 25858 pins over
  PASS  ir           2 of 2 items passed
          pass drop/VDD : 1.333 % (at most 3), 9.33 mV
          pass drop/VSS : 1.2624 % (at most 3), 8.84 mV
  PASS  power        5 of 5 items passed
          pass total : 202.5 mW on the run test=workload, mode func, corner TT
  PASS  drc          3 of 3 items passed (258 rules, 0 violations)
  PASS  lvs          7 of 7 items passed (0 shorts, 0 of 142506 nets open)
  PASS  equiv        6 of 6 items passed
  PASS  coverage     3 of 3 items passed (671 of 671 lines, 277 of 277 branches)
  PASS  mutants      2 of 2 items passed (28 of 30 and 19 of 20 caught, the rest proved equivalent)
  FAIL  electrical   7 of 13 items passed
          fail slew/func/SS : 28 pins over; worst g_port[7].u_ingress.in_data_q[91]$_DFF_P_/SE 0.4923 ns (at most 0.32)
          fail slew/func/TT : 1 pins over
          fail slew/func/FF : 10 pins over
          (and the same in shift mode)

Setup and hold pass in both modes at every corner. The sign-off setup slack
at SS, 4.3 ps, is 1 ps better than the flow's own 3.3 ps, and the worst path
is still an ``ing_valid`` pin to its regional gate.

Every slew miss is on a scan enable pin. One of them is driven by an INVx1
that timing repair at the tree stage put on the scan enable tree, with two
flops 176 um apart as its loads. Case analysis holds ``scan_en`` at a constant
in both modes, so the flow's timer gave that net no edge and no repair looked
at its slew, while sign-off reads the slew of every pin. With ``scan_en`` and
``test_mode`` free, the flow's timer found the same pins (499 ps at the worst
pin). The ECO stage now repairs slew and load that way before routing its
changes (commit 476b4ad). On the same routed layout that inserted 16 buffers in
15 nets, left setup and hold unchanged and left no violator in the final
extraction. Run 013 is the sign-off of that layout.

The record row that this run wrote to ``runs/signoff.csv`` was replaced by
that of run 013.
