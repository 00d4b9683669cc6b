# trfe, scan shift (times in ps, loads in fF)

# shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Every scan flop takes its scan input while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode holds every clock gate open and takes the resets from their pins.
set_case_analysis 1 [get_ports test_mode]

source constraints/trfe.ports.sdc
source constraints/trfe.crossings.sdc

# The tester drives both resets in step with the shift clocks, and test
# mode takes them straight from the pins.
set_input_delay {*}$core -max 4000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$bus -max 4000 [get_ports presetn]
set_input_delay {*}$bus -min 0 [get_ports presetn]

source constraints/derates.sdc
