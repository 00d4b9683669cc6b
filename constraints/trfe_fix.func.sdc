# trfe from release 1.2, functional mode (times in ps, loads in fF)

# core and APB clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan multiplexers select functional data outside shift.
set_case_analysis 0 [get_ports scan_en]
# The clock gates enable from their own logic and the reset synchronizers
# are in the path outside test mode.
set_case_analysis 0 [get_ports test_mode]

source constraints/trfe.ports.sdc
source constraints/trfe.crossings.sdc

# Each reset pin is asynchronous to its clock, and outside test mode reaches
# only the first stage of its synchronizer. presetn also masks pready and
# pslverr on their way to the pins, after their registers. Both are bounded
# to one period of their domain and get no hold check. The delays refer to the
# ideal clock edge, since the bounds ignore the clock tree's latency.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports presetn]
set_false_path -hold -from [get_ports {rst_n presetn}]

source constraints/derates.sdc
