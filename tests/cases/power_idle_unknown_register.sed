# One egress queue entry bit unknown through the idle window, as a register that no traffic has
# written would be
# Expect: check-power: FAIL, 1 registers of the idle run are unknown inside its window
# Options: --short 250
/^(INSTANCE g_port\\\[6\\\]\\\.u_egress\\\.entry_data\\\[77\\\]\\\$_DFFE_PP_$/,/^)$/s/^(QN (T0 \([0-9]*\)) (T1 0) (TX 0)/(QN (T0 0) (T1 0) (TX \1)/
