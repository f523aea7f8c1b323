# Jialing-DFE chip sign-off

include = "signoff/jialing_chip.limits.toml"
design = "design.json"

# Give the tools of a 3 mm die time to finish
patience = 3

# The layout database under judgement, final unless -D layout=STAGE names another
[vars]
layout = "final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$layout.odb"
gds = "build/flow/final.gds"

# Corners, each with the pad Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/jialing_chip.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jialing_chip.shift.sdc"]

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Output pads
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad", "u_pad_scan_out_*/pad"]
reason = "every output pad drives the 10 pF board load, which is above the pad's Liberty max_capacitance but inside its delay tables"

# Scan inputs in functional use
# The specification budgets the scan ports only in shift. In functional use
# scan_en holds them off every flop; they keep the tester's share of the
# period there too, now of the functional core clock.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_pct = [0.0, 25.0]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after placement, between scan_in and scan_out, and functional mode holds both mode pins low"

# Lockup latches
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of the front-end and SPI scan segments for half a cycle where the chains pass to core_clk flops"

# Reset
# rst_n also clears the SPI shift logic directly. That logic is released only
# by the next falling spi_cs_n, which the host times against spi_sck.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["*u_spi_slave*"]
modes = ["func"]
reason = "the SPI shift logic is cleared while rst_n is low and released by the falling spi_cs_n that starts the next frame"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "outside pin, asserted at once and released through rst_sync in the core and front-end domains"

[[crossing]]
scheme = "reset"
from = ["*u_cfg_regs*core_srst*", "*u_cfg_regs*fe_srst*"]
reason = "the soft reset bits enter the front-end reset synchronizers at their asynchronous clear"

# Front-end FIFO
[[crossing]]
scheme = "synchroniser"
from = ["*u_fe_fifo*wr_gray*", "*u_fe_fifo*rd_gray*", "u_core.u_fe_fifo.wr_binary[3]", "u_core.u_fe_fifo.rd_binary[3]"]
reason = "Gray-coded FIFO pointers, one sync_2ff for each bit; synthesis merges each pointer's top Gray bit with the equal top bit of its binary count"

[[crossing]]
scheme = "qualified"
from = ["*u_fe_fifo*g_word*"]
reason = "a FIFO word is read only once the synchronized write pointer shows it, and is not written again until the synchronized read pointer frees it"

[[crossing]]
scheme = "synchroniser"
from = ["*u_fe_rx*overflow_toggle*"]
reason = "the overflow event is a toggle, synchronized and compared with its last value"

# SPI handshake
[[crossing]]
scheme = "synchroniser"
from = ["*u_spi_slave*wr_req*", "*u_spi_slave*rd_req*"]
reason = "request levels that stay high until spi_cs_n rises"

[[crossing]]
scheme = "qualified"
from = ["*u_spi_slave*addr*", "*u_spi_slave*wdata*"]
reason = "address and write data are held from their request until the frame ends, and the core takes them on the synchronized request"

[[crossing]]
scheme = "other"
from = ["spi_cs_n"]
to = ["*u_spi_slave*"]
modes = ["func"]
reason = "spi_cs_n high holds the SPI frame logic in reset and its frame gate open; it falls with spi_sck low, at least half an SPI period before the first rising edge, so the flops and the gate's latch leave reset and settle before spi_sck clocks them"

[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
modes = ["func"]
reason = "outside pin, synchronized in cfg_regs to arm the core after reset"

[[crossing]]
scheme = "other"
from = ["*u_cfg_regs*spi_rdata*"]
reason = "the read value settles within a few core cycles of the eighth rising spi_sck edge and is loaded at the sixteenth, eight SPI periods later"

# Tracker and swap timing at full lists
[[extra_bench]]
top = "jialing_timing_tb"
files = ["tests/jialing_timing_tb.sv", "tb/fe_driver.sv", "tb/spi_host.sv", "tb/out_monitor.sv"]
plusargs = ["+test=full_lists"]

# SPI on core_clk in test mode, the datapath reset by rst_n in test mode, and soft values after
# the last path is retired
[[extra_bench]]
top = "jialing_mode_tb"
files = ["tests/jialing_mode_tb.sv", "tb/fe_driver.sv", "tb/spi_host.sv", "tb/out_monitor.sv"]
plusargs = ["+test=capture_spi", "+test=test_reset", "+test=retired_path"]

# Mean-rate clamp of an unmatched new path, out_clk and the output bus through CORE_SRST, the
# valid bits of both lists while CORE_SRST is held, and a symbol in progress when TRAIN is
# written, in its taps and among its paths
[[extra_bench]]
top = "jialing_fault_tb"
files = ["tests/jialing_fault_tb.sv", "tb/fe_driver.sv", "tb/spi_host.sv", "tb/out_monitor.sv"]
plusargs = ["+test=mean_rate_clamp", "+test=out_clk_srst", "+test=srst_valid_bits", "+test=train_in_taps",
            "+test=train_in_paths"]

# Release 2.0's own outline, derived at 54% utilization from its first synthesis:
# die 2,710.00 x 2,920.00 um, core 1,989.60 x 2,196.18 um
[[goal]]
figure = "die_area_um2"
max = 7913200

# Release 2.0's power and area recovery: at most 50 mW on the workload at the
# typical corner (61.39 mW in release 1.1) and at most 60,000 logic cells
# (63,386 in release 1.0)
[[goal]]
figure = "power_mw"
max = 50

[[goal]]
figure = "logic_cells"
max = 60000
