s/^set_max_delay \$crossing_bound \(-ignore_clock_latency -from \[get_clocks clk_core\] -to \[get_clocks clk_lnk\]\)$/set_max_delay $lnk_period \1/
