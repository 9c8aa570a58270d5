# Idle activity under the right instance, but with every signal renamed, so that the layout
# tool matches nothing and falls back on its default activity
# Expect: check-power: FAIL, no pin of the idle run took activity from its file
# Options: --short 250
s/^(\([^ ()]*\) (T0/(renamed_\1 (T0/
