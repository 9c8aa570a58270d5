# Scan enable lost at one flop: egress 0's count[0] keeps its data input while shifting
# Expect: check-scan: FAIL, 1 of 16 chains do not shift
s/ ( g_port\\\[0\\\]\.u_egress\.count\\\[0\\\]\$_DFF[A-Z_]* SE )//
