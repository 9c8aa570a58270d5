# Simulator of the layout checks

# Four states from X on four threads. The check fills in {files}, {top}, {work} and {args}.
CHECK_SIMULATE := poppy sim --threads 4 --build-threads 4 -f {files} --top {top} {args}

# Gate-level runs of the power check, four-state from X. The check fills in {files}, {top},
# {args}, {threads} and {seed}, and for the run that records activity it adds the options below
# with {activity}, {scope}, and {start} and {stop} in picoseconds. That run ends at {stop} with
# exit status 1.
POWER_SIMULATE := poppy sim --threads {threads} --build-threads {threads} --seed {seed} -f {files} --top {top} {args}
POWER_ACTIVITY := --activity {activity} --activity-scope {scope} --activity-from {start} -timeout {stop}

# Power reports in the layout tool, which matches the escaped register names of the activity
# file to the layout. The check fills in {script} and {threads}.
POWER_ANALYZE := laypnr -threads {threads} -no_splash -exit {script}
