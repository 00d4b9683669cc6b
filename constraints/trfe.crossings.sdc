# trfe clock and reset crossings

# The APB clock runs free of the core clock. Only the request and
# acknowledge levels, which two-register synchronizers take, and the address,
# data and read data held beside them cross, so no path between the clocks
# is timed as synchronous. The paths stay bounded below.
set_clock_groups -asynchronous -allow_paths -group [get_clocks clk] -group [get_clocks pclk]

# A crossing reaches the far register within one core cycle, so that the
# held data has settled two cycles before the synchronized request or
# acknowledge qualifies it.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# The same bound applies from the core back to the APB side.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between unrelated clocks has no meaning.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
