# Clock tree settings of laypnr

# Bound the skew inside each tree and the slew at its leaves, and build it without regard
# to the data paths, because the tree builder would otherwise spend skew on them and undo
# the balance that the clock tree script sets between the regions.
set ::cts_options {-max_skew 25 -max_slew 60 -no_timing}
