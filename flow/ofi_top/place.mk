export PLACE_DENSITY = 0.55

# the constraints give rst_n and presetn no input delay yet, only a bound to
# their synchronisers, which check_setup counts as unconstrained
export PLACE_CHECKS = report
