# 83 MHZ GRADE WITH LOWER POWER
# Read after flow/settings.tcl where GRADE_SETTINGS names this file: the 83 MHz grade's outline, pins and clock
# tree settings, and the input buffers of its own.
source flow/settings_83mhz.tcl

# FLOORPLAN
# The placer puts part of engine 1's MQ coder into the rows below engine 1's state SRAM, as in release 1.3. With
# soft blockages over those rows the tile took 0.38 mW more on the workload (a larger clock tree in the denser
# band), against 0.06 mW that the coder's longer nets cost, so the rows stay open.
set south_gap_blockage 0

# PORT BUFFERS
set port_buffer_master sky130_fd_sc_hd__buf_4
set port_buffer_reach 25.0
