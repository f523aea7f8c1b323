# Jialing-DFE constraints for the flow

# Core clock
create_clock -name core_clk -period 8.47 [get_ports core_clk]
set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Front-end clock
create_clock -name fe_clk -period 122.07 [get_ports fe_clk]
set_clock_uncertainty -setup 0.25 [get_clocks fe_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fe_clk]

# SPI clock
create_clock -name spi_sck -period 80.0 [get_ports spi_sck]
set_clock_uncertainty -setup 0.25 [get_clocks spi_sck]
set_clock_uncertainty -hold 0.05 [get_clocks spi_sck]

# Output bus clock
# The top bit of the divider in out_tx drives the out_clk pad directly. The
# clock is generated on the port so that its edges carry the pad delay.
create_generated_clock -name out_clk -source [get_ports core_clk] -divide_by 16 [get_ports out_clk]
set_clock_uncertainty -setup 0.25 [get_clocks out_clk]
set_clock_uncertainty -hold 0.05 [get_clocks out_clk]

# Mode pins
# Both are left free so that one pass repairs both modes. The clock muxes then
# pass core_clk as well as fe_clk and spi_sck, and the scan paths get hold
# repair. test_mode is a static strap, so its own paths are cut.
set_input_delay -clock core_clk 0.0 [get_ports test_mode]
set_false_path -from [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Board edges and load
set_input_transition 1.0 [all_inputs]
set_load 10.0 [all_outputs]

# Front-end bus
set fe_inputs [get_ports {fe_frame fe_valid fe_data*}]
set_input_delay -clock fe_clk -max 55.0 $fe_inputs
set_input_delay -clock fe_clk -min 4.0 $fe_inputs

# SPI
set spi_inputs [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_sck -max 32.0 $spi_inputs
set_input_delay -clock spi_sck -min 0.0 $spi_inputs
set_output_delay -clock spi_sck -max 36.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# Output bus
set out_bus [get_ports {out_data* out_valid}]
set_output_delay -clock out_clk -max 61.0 $out_bus
set_output_delay -clock out_clk -min 0.0 $out_bus

# out_tx changes the bus only at the core edge where out_clk falls, eight core
# cycles ahead of the rising edge that the board samples on. Setup is timed from
# that falling edge and hold against the next one, 67.76 ns after sampling.
set_multicycle_path -setup -start 8 -from [get_clocks core_clk] -to $out_bus
set_multicycle_path -hold -start 15 -from [get_clocks core_clk] -to $out_bus

# Interrupt
# irq is a level that the host reads without a clock, so its path from the
# status register is bounded to two core periods.
set_max_delay 16.94 -to [get_ports irq]

# Reset
# rst_n is asynchronous in functional use, where it reaches only the reset
# synchronizers and the SPI shift logic, and those paths are bounded to one core
# period. In shift it reaches every flop through the synchronizer bypass at the
# tester's 40 ns period, so it also gets a core_clk input delay, and hold is
# kept for the removal checks.
set_input_delay -clock core_clk 0.0 [get_ports rst_n]
set_max_delay 40.0 -from [get_ports rst_n]
set_max_delay 8.47 -ignore_clock_latency -from [get_ports rst_n] \
    -to [get_cells {u_core/*rst_sync/stage* u_core/u_spi_slave/*}]

# Scan ports
# The tester drives them at 25% of its 40 ns period. Their bounds stand in for
# that period, since core_clk is timed here at its functional one.
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay -clock core_clk -max 10.0 $scan_inputs
set_input_delay -clock core_clk -min 0.0 $scan_inputs
set_output_delay -clock core_clk -max 10.0 [get_ports scan_out*]
set_output_delay -clock core_clk -min 0.0 [get_ports scan_out*]
set_max_delay 40.0 -from $scan_inputs
set_max_delay 40.0 -to [get_ports scan_out*]

# Clock crossings
# core_clk, fe_clk and spi_sck are unrelated. Every crossing passes through
# sync_2ff, the Gray-pointer FIFO or fields held across the SPI handshake. Each
# is bounded to one core period, which keeps the skew among pointer bits and
# held data below one period of the faster clock, and hold is cut.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks fe_clk] -to [get_clocks core_clk]
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fe_clk]
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks core_clk]
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_sck]

# The spi_cs_n path into the core synchronizer counts from the pin's 32 ns
# input delay, so its bound is one core period on top of that.
set_max_delay 40.47 -ignore_clock_latency -from [get_ports spi_cs_n] -to [get_clocks core_clk]

# Paths that exist only because test_mode is free
# Through the clock muxes, core_clk also reaches the front-end and SPI flops.
# In shift the tester drives the functional inputs like every other input, 0 ns
# after the core_clk edge at the pin (shift constraints), while the front-end
# and SPI flops take core_clk late through their muxes. Their hold against
# core_clk is therefore kept here, so that the flow repairs it; their setup is
# timed at the tester's 40 ns period in the shift constraints and is cut here,
# where core_clk has its functional period. spi_miso is used then only as a
# scan cell output, so the path from core_clk to it is cut.
set functional_inputs [get_ports {fe_frame fe_valid fe_data* spi_mosi}]
set_input_delay -clock core_clk -min 0.0 -add_delay $functional_inputs
set_false_path -setup -from $functional_inputs -to [get_clocks core_clk]
set_false_path -from [get_clocks core_clk] -to [get_ports spi_miso]

# spi_cs_n gets the same hold repair. Its setup stays under the bound into the
# core synchronizer above, so only its minimum delay is given.
set_input_delay -clock core_clk -min 0.0 -add_delay [get_ports spi_cs_n]
