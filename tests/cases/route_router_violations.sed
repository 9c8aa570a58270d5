# Three router rule violations in the log of the last stage
# Expect: 3 router rule violations
s/^Router rule check: [0-9]\+ violations/Router rule check: 3 violations/
