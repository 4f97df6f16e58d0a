# The layout reads the constraints with scan_en free, so that the shift paths
# into SI get their hold repair. Sign-off's modes hold scan_en at 0 or 1, so
# no setup path from it is ever timed there, and the layout times none either.
set_false_path -setup -from [get_ports scan_en]
