# Idle activity in which every net that kept still, known or not, toggles about once a cycle
# Expect: check-power: FAIL, idle [0-9.]+ mW is [0-9.]+% of full load [0-9.]+ mW.*over the 15% limit
s/(T0 [0-9]*) (T1 [0-9]*) (TX [0-9]*) (TC 0)/(T0 1000000) (T1 1000000) (TX 0) (TC 2000)/
