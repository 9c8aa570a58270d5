# Scan enable lost at egress 2's clock gate, so its flops get no shift clock
# Expect: check-scan: FAIL, [0-9]+ of 16 chains do not shift
s/ ( u_clock_root\.g_gate_egr\\\[2\\\]\.u_gate\.u_icg SE )//
