# Keep func's bound on the APB crossing
# The scan modes time the crossing at the tester's 10 ns, so without func's bound of one core period the hold repair there could use up func's setup slack on it.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
