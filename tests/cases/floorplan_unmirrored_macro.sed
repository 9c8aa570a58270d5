# Port 0's north macro placed without its mirror, so its pins face the west strip
# Expect: g_port\[0\]\.u_ingress\.u_sram_lo\.u_macro is N, not S
s/^\(    - g_port\\\[0\\\]\.u_ingress\.u_sram_lo\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) S ;/\1 N ;/
