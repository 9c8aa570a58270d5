# Fast-corner hold on core_clk made to miss by 5 ps, which no open item lists
# Expect: hold func_fast core_clk WNS -5.0 ps
s/^\(func_fast   hold   core_clk *\)[-0-9.]\+ /\1-5.0 /
