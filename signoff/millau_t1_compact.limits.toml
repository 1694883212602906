# Millau-T1 tile, 83 MHz grade with lower power on a compact outline: the specification's limits
# Release 1.4's function and limits on an outline of at most 5.25 mm2, 3:1, with new pin positions.
kind = "block"
kit = "sky130hd"
cells = 74000                  # ceiling: twice the planned 37,000 placed cells

[timing]
max_delay_ns = 12.0            # bound on a crossing or an asynchronous input: one core period

# CLOCKS
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.0               # 83.3 MHz
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 50.0               # 20 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on both clock pins
uncertainty_ns = [0.05, 0.4]

# PORTS: the neighbours' delays outside the tile are those of the 75 MHz grade, in ns
[[timing.port]]
name = "in_*"                  # coefficient stream from the abutting transform block
modes = ["func"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]         # in_ready: the output delay of every output
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "out_*"                 # codeword stream to rate control, past a channel
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# LAYOUT
[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 6.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 6.0 }

# GOALS
[[goal]]
figure = "bench_msamples_per_s"  # FIGURE msamples_per_s from the sustained workload run; 26.0 x 13.333 / 12.0
min = 28.9

[[goal]]
figure = "die_area_um2"          # 20% below the 6,563,000 um2 of releases 1.0 to 1.4
max = 5250000

[[goal]]
figure = "power_mw"              # the workload run at tt and 12.0 ns; 15% below the 83 MHz grade's 150.9 mW
max = 128.3
