# Counters that stop at 0xFFFFFFFF instead of wrapping
s/rx_count\[p\] <= rx_count\[p\] + 1'b1;/rx_count[p] <= rx_count[p] + (rx_count[p] != '1);/
