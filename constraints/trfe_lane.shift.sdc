# trfe_lane, scan shift (times in ps, loads in fF)

# shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open, so the whole chain is clocked.
set_case_analysis 1 [get_ports test_mode]

source constraints/trfe_lane.ports.sdc
source constraints/derates.sdc
