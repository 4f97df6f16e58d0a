export PLACE_DENSITY = 0.62

# With its registers behind gates, the slice came out of routing at 15.7 ps
# of setup at SS, against the release's 20 ps at sign-off, on the fit's
# multipliers; its repairs after the tree and on global routes so aim at
# 25 ps. Aiming so, it lost 6.3 ps of fast-corner hold from global routing to
# the extracted layout (10.3 to 4.0 ps), so it repairs hold with 15 ps.
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN = 15
