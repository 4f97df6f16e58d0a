# The layout reads the constraints with scan_en free, so that the shift paths
# into SI get their hold repair. Its setup paths are cut, because the layout
# times the functional clock, at which scan_en never switches. Sign-off times
# them in shift mode at 100 MHz.
set_false_path -setup -from [get_ports scan_en]
