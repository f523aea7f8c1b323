# Board clock latency of 4 ns on core_clk, shift mode

source $::env(PROJECT_DIR)/constraints/jialing_chip.shift.sdc
set_clock_latency -source 4.0 [get_clocks core_clk]
