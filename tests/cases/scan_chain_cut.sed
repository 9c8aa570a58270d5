# Chain cut ahead of egress 5's start-of-flit register, whose scan input is left open
# Expect: check-scan: FAIL, chain [0-9]+ ends after
s/ ( g_port\\\[5\\\]\.u_egress\.out_sof\$_DFF_P_ SI )//
