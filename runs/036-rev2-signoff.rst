Sign-off of revision 2's new layout
===================================

Revision 2's new layout (run 035, commit c65f6f9) was signed off whole on the
main checkout with ``signoff run signoff/raisin_voq_rev2.toml -j 4 --record``,
beside the CI rehearsal of run 038. It ran 94 minutes with 13.6 GB at most and
gave SIGNOFF FAIL, with 26 checks passed, the die goal open as listed in
``tb/pending``, and one check failed::

  FAIL  electrical   9 of 13 items passed, 1430 s
        fail slew/func/SS: 4 pins over; worst u_clock_root.u_mux_cfg.u_select_inv/A 0.3976 ns (at most 0.32)
        fail slew/func/TT: 4 pins over; worst u_clock_root.u_mux_cfg.u_select_inv/A 0.3251 ns (at most 0.32)
  OPEN  goals        2 of 3 items passed, 0 s
  SIGNOFF FAIL raisin_voq_rev2 (not signed off): 26 passed; failed: electrical; open: goals

The four pins are the select inputs of the two clock multiplexers at the
root, on ``test_mode``. The ECO stage gives a port its buffer back after the
slew repair when setup repair has left the pin driving logic. In this layout
that happened on ``test_mode``, whose pin is on the south edge, and the
restored ``BUFx2`` drove the multiplexers 259 um away directly. The flow's own
electrical report showed the same 396 ps, but no landing check reads it. The
ECO stage now repairs slew once more when a restored buffer has a load more
than 100 um away. Revision 1's one restored buffer (``ing_sof[6]``) reaches
73 um, so its layout is unchanged. On revision 2 the repair rebuffers
``test_mode``, the flow's electrical report is empty, and setup and hold stay
+41.1 ps and +9.8 ps. The sign-off of the mended layout is run 037.

The other figures of this run, which the mended layout keeps except on the
``test_mode`` net, renewed revision 2's rows of ``runs/signoff.csv``:

=========================================== ================ =================
figure                                      release 1.3      this run
                                            (run 032)
=========================================== ================ =================
setup at SS, worst                          +33.6 ps         +36.1 ps
hold at FF, shift / func                    +5.6 / +7.8 ps   +4.9 / +5.9 ps
hold at TT / SS                             +17.1 / +24.3 ps +16.2 / +28.9 ps
port skew at SS                             21.1 ps          17.6 ps
static IR drop, VDD / VSS                   1.48 / 1.47%     1.49 / 1.52%
power, test=workload, TT                    203.4 mW         209.1 mW
placed cells                                128,526          135,091
die                                         62,235 um2       63,424 um2
mutants caught, all / control               29 of 30,        30 of 30, 17 of
                                            19 of 20         20
line and branch coverage                    100%             100%
=========================================== ================ =================

Hold at FF is 4.9 ps on the shift mode's worst path, below the ECO stage's
aim of 5 ps. Three control mutants survived within the bars: the stuck start of an
accept into an idle engine, as before, and two in the crossbar's parking
(``cur_xi_valid`` inverted and ``|park_ready`` held at 1 in ``to_park``). Both
change only when a connection is parked or resumed, so which ingress an
egress serves next, which the Specification leaves free, and no test of the
bench sees a flit late enough to fail. The release bars were not applied.
