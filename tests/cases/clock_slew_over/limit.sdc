set_max_transition 0.150 -clock_path [get_clocks core_clk]
