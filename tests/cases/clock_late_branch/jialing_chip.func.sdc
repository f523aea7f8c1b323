# Lane clock branch held back by 1 pF, func mode

source $::env(PROJECT_DIR)/constraints/jialing_chip.func.sdc
set_load 1.0 [get_nets u_core/u_mp_est/lane_clk]
