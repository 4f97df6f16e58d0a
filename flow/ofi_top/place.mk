export PLACE_DENSITY = 0.55

# the constraints bound rst_n and presetn only to their synchronisers, with
# no input delay; sign-off takes the bound, but check_setup here counts the
# synchronisers' first stages as unconstrained, so its findings are reported
# and do not stop the top
export PLACE_CHECKS = report
