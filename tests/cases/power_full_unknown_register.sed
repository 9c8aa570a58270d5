# A VOQ head pointer bit unknown for the first 200 ns of the full-load window, as a head that is
# first written inside the window would be
# Expect: check-power: FAIL, 1 registers of the full run are unknown inside its window
# Options: --only full --short 250
/^(INSTANCE g_port\\\[3\\\]\\\.u_ingress\\\.u_voq\\\.head\\\[5\\\]\\\[2\\\]\\\[0\\\]\\\$_DFFE_PP_$/,/^)$/s/^(QN (T0 [0-9]*) (T1 \([0-9]*\)) (TX 0)/(QN (T0 0) (T1 \1) (TX 200000)/
