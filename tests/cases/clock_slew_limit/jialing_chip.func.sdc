# Clock-path slew limit below any tree's slew, func mode

source $::env(PROJECT_DIR)/constraints/jialing_chip.func.sdc
set_max_transition 0.05 -clock_path [get_clocks core_clk]
