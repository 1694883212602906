# DESIGN
set design millau_t1
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "$build_dir/synth/millau_t1.v"}]
set func_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set shift_sdc [expr {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne "" ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]
set threads 6

# KIT
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
set tech_lef $platform/lef/sky130_fd_sc_hd.tlef
set cell_lefs [list $platform/lef/sky130_fd_sc_hd_merged.lef]
set sram_masters {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
# The SRAM views are run-time copies that give each input pin a gate area, since the kit's carry no antenna
# figures and antenna repair would not see the long nets into the macros.
foreach master $sram_masters { lappend cell_lefs $build_dir/lef/$master.lef }
set slow_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_views [lmap master $sram_masters { string cat $kit/sky130_sram_macros/lib/$master _TT_1p8V_25C.lib }]
set sram_libs [lmap master $sram_masters { string cat $build_dir/lib/$master .lib }]
set site unithd
set dont_use {*probe_p_8 *probec_p_8 *lpflow_* *__dlygate* *__dlymetal*}

# FLOORPLAN
set utilization 0.44
set aspect_ratio 3.0
set core_margin 10.0
set macro_channel 40.0
set macro_row_halo 2.0
set pin_layer met3
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set address_driver_patterns {*u_wr_addr_inv *u_rd_addr_inv}
set address_predriver sky130_fd_sc_hd__bufbuf_16

# RESERVED TRACKS
set reserved_layer met4
set reserved_every 5
set reserved_width 0.3
set reserved_pin_clearance 0.3

# POWER GRID
set rail_layer met1
set stripe_layer met4
set stripe_width 1.6
set stripe_pitch 92.0
set strap_layer met5
set strap_width 3.2
set strap_pitch 60.0

# PLACEMENT
set padding_sites 1
set padding_min_signal_pins 5
set place_density 0.55
set signal_layers met1-met4
set clock_layers met3-met4

# SCAN
set scan_chains 8
set scan_twin_prefix sky130_fd_sc_hd__s
set lockup_cell sky130_fd_sc_hd__dlxtn_1
set scan_enable_fanout 24

# REPORTS
set report_paths 10
set loop_units {
  mq_loop {*.u_mq.a_reg* *.u_mq.c_reg* *.u_mq.context_* *.u_mq.loop_*}
  mq_coder {*.u_mq.*}
  stripe_column_loop {*.u_coder.*}
}
set sram_slew_limit 0.04

# SPEED GRADE
# A speed grade's own settings file, named by GRADE_SETTINGS, is read last and overrides the settings above.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} { source $::env(GRADE_SETTINGS) }
