# Jialing-DFE chip sign-off, release 1.0

include = ["signoff/jialing_chip.limits.toml", "signoff/jialing_chip.common.toml"]

# The layout database under judgement, final unless -D layout=STAGE names another
[vars]
layout = "final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/final.gds"

# Tracker and swap timing at full lists
[[extra_bench]]
top = "jialing_timing_tb"
files = ["tests/jialing_timing_tb.sv", "tb/fe_driver.sv", "tb/spi_host.sv", "tb/out_monitor.sv"]
plusargs = ["+test=full_lists"]

# SPI on core_clk in test mode, and soft values after the last path is retired
[[extra_bench]]
top = "jialing_mode_tb"
files = ["tests/jialing_mode_tb.sv", "tb/fe_driver.sv", "tb/spi_host.sv", "tb/out_monitor.sv"]
plusargs = ["+test=capture_spi", "+test=retired_path"]
