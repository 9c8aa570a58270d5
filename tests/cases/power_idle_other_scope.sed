# Idle activity written under another instance name, so that no pin of the layout takes it
# Expect: check-power: FAIL, the idle power report did not finish
# Options: --short 250
s/^(INSTANCE dut$/(INSTANCE core/
