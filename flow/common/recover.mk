# recovery on the routed level: smaller sizes, then higher threshold
# voltages, wherever setup keeps the guard at the slow corner and hold keeps
# HOLD_SLACK_MARGIN at both; cells change in batches by their slack over the
# guard, from the first level down
#
# The guard is the release's 20 ps of setup at sign-off, plus the flow's
# extracted timing against sign-off's. On the recovered slice, ends under
# 100 ps read at most 0.6 ps more setup slack in the flow than in sign-off,
# and only ends with over 200 ps read more (up to 14.3 ps), so the partitions
# keep 25 ps.
export RECOVER_SETUP_GUARD = 25
export RECOVER_LEVELS = 300 150 100 70 50 40 30 25 20 15 10 5 0
export RECOVER_ROUNDS = 30
export RECOVER_DEPTH = 3

# a size step may cost half a cell's delay and a flavour step a quarter at
# the slow corner; sizes keep 5 ps more on both bounds, since routing their
# nets again moved ends by up to 2.1 ps of setup and 0.3 ps of hold
export RECOVER_SIZES = 1
export RECOVER_SIZE_EXTRA = 5
export RECOVER_SIZE_SHARE = 0.5
export RECOVER_FLAVOUR_SHARE = 0.25

# 3% under the kit's slew limit of 320 ps
export RECOVER_SLEW_BOUND = 310

# Hold at the fast corner as sign-off reads it: the release's 5 ps, 4 ps by
# which the session with the fast corner alone may read an end above
# sign-off, and 2 ps for the wires that the new cells bring. On every end of
# release 1.2's layouts (run H1, make hold-allowance) the ends under 20 ps
# read at most 3.6 ps above sign-off (3.1 slice, 3.1 stitch, 3.6 top), and
# every end with a larger difference read 20 ps or more in both timers.
export HOLD_ECO_TARGET = 11
export HOLD_ECO_CELL = BUFx2_ASAP7_75t_R
export HOLD_ECO_MOST = 4
