source constraints/ofi_top.shift.sdc

# scan_en held at 1, so no path from it is timed
set_case_analysis 1 [get_ports scan_en]
