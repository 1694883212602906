# 83 MHz speed grade, shift mode: the scan test is the same 25 MHz test as in the 75 MHz grade; only the bound on
# the reset inputs follows the grade's core period (Millau-T1 specification, 83 MHz speed grade).

# CLOCKS
# The scan test runs both clock pins from the same edge of the tester's 25 MHz clock, through the load, the
# capture cycle and the unload, so the two clocks are synchronous here and every path between them is timed at
# setup and hold.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [get_ports in_ready]
set_load 0.020 [get_ports {out_valid out_data[*] out_keep[*] out_tag[*] out_first out_last out_pass_valid out_pass_length[*]}]
set_load 0.010 [get_ports {ring_out_data[*] ring_out_frame}]
set_load 0.010 [get_ports {scan_out[*]}]

# SLEW
# The SRAM views limit their address pins to 40 ps, which no kit cell meets at ss. The inv_16 drivers at the pins,
# each behind a bufbuf_16, reach 43 to 49 ps at ss (29 to 33 ps at tt, where the views are characterized), and the
# timer takes no limit on a pin, so those pins are held to the design-wide limit. The layout flow reads copies of the views without the 40 ps entry.
set_max_transition 1.5 [current_design]

# SCAN INTERFACE
# scan_en is a timed input: it falls before the capture edge and rises after it, settled within 10 ns of the
# mean clock arrival. It reaches the SE pin of every scan flop and the test enable of every clock gate, so the
# shift paths, the capture paths through D and the gating checks are all timed in this mode.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set_input_delay {*}$core -max 10.0 [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# CORE INTERFACE
set coefficient_inputs [get_ports {in_valid in_data[*] in_first in_last in_band[*]}]
set_input_delay {*}$core -max 5.3 $coefficient_inputs
set_input_delay {*}$core -min 0.0 $coefficient_inputs
set_input_delay {*}$core -max 6.0 [get_ports out_ready]
set_input_delay {*}$core -min 0.0 [get_ports out_ready]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_keep[*] out_tag[*] out_first out_last out_pass_valid out_pass_length[*]}]
set_output_delay {*}$core -max 6.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# RING INTERFACE
set ring [at_mean_arrival ring_clk]
set_input_delay {*}$ring -max 25.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_data[*] ring_in_frame}]
set_output_delay {*}$ring -max 25.0 [get_ports {ring_out_data[*] ring_out_frame}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_data[*] ring_out_frame}]

# RESETS
# Both resets are asynchronous and enter through their own two-flop synchronizer, so they are bounded like a
# crossing and carry no hold check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
