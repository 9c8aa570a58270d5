# A clear that drops the discards of its own edge
s/discard_count\[e\] <= COUNT_BITS'(discard_sum\[e\]);/discard_count[e] <= '0;/
