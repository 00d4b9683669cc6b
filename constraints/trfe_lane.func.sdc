# trfe_lane, functional mode (times in ps, loads in fF)

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan multiplexers select functional data outside shift.
set_case_analysis 0 [get_ports scan_en]
# The clock gates enable from their own logic outside test mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/trfe_lane.ports.sdc
source constraints/derates.sdc
