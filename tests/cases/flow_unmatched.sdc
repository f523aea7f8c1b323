# Constraint on a port that does not exist

create_clock -name core_clk -period 8.47 [get_ports core_clk]
set_input_delay -clock core_clk 1.0 [get_ports fe_strobe]
