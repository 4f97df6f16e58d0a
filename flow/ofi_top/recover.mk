# The top's timing read up to 16.4 ps more setup slack than sign-off's on
# ends under 100 ps, all of them at partition pins (scan_in, rst_n,
# cl_ready), against under 1 ps at its own registers, so its guard is the
# release's 20 ps plus that, rounded up to 40 ps.
export RECOVER_SETUP_GUARD = 40
