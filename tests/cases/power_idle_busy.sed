# Idle activity in which every net that kept still, known or not, toggles about once a cycle over
# the 250 cycles (227 ns) of the short window
# Expect: check-power: FAIL, idle [0-9.]+ mW is [0-9.]+% of full load [0-9.]+ mW.*over the 15% limit
# Options: --short 250
s/(T0 [0-9]*) (T1 [0-9]*) (TX [0-9]*) (TC 0)/(T0 113000) (T1 113000) (TX 0) (TC 250)/
