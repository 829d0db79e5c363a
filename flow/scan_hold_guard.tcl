# Keep func's bound on the APB crossing
# The scan modes time the crossing at the tester's 10 ns, so without func's bound of one core period the hold repair there could use up func's setup slack on it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]

# Keep func's period on the core paths
# The scan modes clock core_clk at the tester's 10 ns, so hold cells that the repair there put on a path shared with a func path of one core period took func's setup slack (5 ps short on the error counter at SS). The bound is func's period less its setup uncertainty.
set_max_delay 970 -from [get_clocks core_clk] -to [get_clocks core_clk]
