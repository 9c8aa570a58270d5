# Data input of egress 5's start-of-flit register left open, so egr_sof[5] stays unknown
# Expect: check-xprop: FAIL, a control output is unknown
s/ ( g_port\\\[5\\\]\.u_egress\.out_sof\$_DFF_P_ D )//
