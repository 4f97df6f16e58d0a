source constraints/ofi_top.func.sdc

# two clock periods of uncertainty, so every clk path fails setup
set_clock_uncertainty -setup 2244 [get_clocks clk]
