# Gated clock of ingress 0 unknown through the idle window while its gate is clocked, as an
# unknown enable would leave it, so that the idle run may hide a running clock
# Expect: check-power: FAIL, 1 cells of the idle run have an unknown output while an input switches
# Options: --short 250
/^(INSTANCE u_clock_root\\\.g_gate_ing\\\[0\\\]\\\.u_gate\\\.u_icg$/,/^)$/s/^(GCLK (T0 \([0-9]*\)) (T1 0) (TX 0)/(GCLK (T0 0) (T1 0) (TX \1)/
