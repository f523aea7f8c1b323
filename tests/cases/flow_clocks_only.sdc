# Clocks without port constraints

create_clock -name core_clk -period 8.47 [get_ports core_clk]
create_clock -name fe_clk -period 122.07 [get_ports fe_clk]
create_clock -name spi_sck -period 80.0 [get_ports spi_sck]
