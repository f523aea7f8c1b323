# Lane clock branch held back by 1 pF, shift mode

source $::env(PROJECT_DIR)/constraints/jialing_chip.shift.sdc
set_load 1.0 [get_nets u_core/u_mp_est/lane_clk]
