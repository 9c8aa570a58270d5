# Every functional constraint on egr_pause[3] dropped
# Expect: the constraints never name port egr_pause\[3\] of the RTL
/\[get_ports {egr_pause\[3\]}\]/d
