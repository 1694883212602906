source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set stage_dir $build_dir/route
file mkdir $stage_dir/reports

# SCENES
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [list $slow_lib $fast_lib {*}$sram_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build_dir/cts/7_cts.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
apply_sram_hold_uncertainty
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [list $slow_lib {*}$sram_libs]
  define_scene ${mode}_ff -mode $mode -liberty [list $fast_lib {*}$sram_libs]
}
set_mode func
set_dont_use $dont_use
source $platform/setRC.tcl

set block [ord::get_db_block]

# CLOCK LAYERS
# The router's clock layer range covers the nets that reach no register, but it counts a clock gate as a register,
# so the nets into the gates would route on met1 and met2. Every clock net whose loads are all clock buffers,
# inverters or gates is therefore held to met3 and met4 by the tool's own command, which tools/backend.mk gives.
set upper_clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {__(clk)?(buf|inv|bufinv|bufbuf|dlybuf)[0-9a-z]*_[0-9]+$|__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} { lappend upper_clock_nets [$net getName] }
}
{*}$::env(NET_LAYER_COMMAND) $clock_layers $upper_clock_nets
puts "clock nets above the leaf buffers: [llength $upper_clock_nets]"

# LAYERS
# Clock nets that reach no register or SRAM pin keep to met3 and met4. The adjustments keep a small share of met1
# and met2 for pin access among the padded flops. With more held back, one or two gcell edges in the busiest part
# of the band (engine 0, near x = 690 um) stayed over their adjusted capacity, while the detailed route had room.
set_routing_layers -signal $signal_layers -clock $clock_layers
if {![info exists global_route_adjustments]} { set global_route_adjustments {met1 0.2 met2 0.1 met3 0.05 met4 0.05} }
foreach {layer adjustment} $global_route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }

# GLOBAL ROUTE
# The router writes its congestion report only where edges overflow, so an old one must not stand.
file delete $stage_dir/reports/congestion.rpt
global_route -congestion_report_file $stage_dir/reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
apply_padding
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.05
apply_padding
detailed_placement
global_route -end_incremental

# ANTENNAS
global_route -start_incremental
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
apply_padding
detailed_placement
global_route -end_incremental
check_antennas -report_file $stage_dir/reports/antenna_global.txt
check_placement -verbose
global_connect

# REPORTS AT GLOBAL ROUTE
estimate_parasitics -global_routing
report_worst_slack -max -digits 3 > $stage_dir/reports/slack_global.txt
report_tns -max -digits 3 >> $stage_dir/reports/slack_global.txt
report_worst_slack -min -digits 3 >> $stage_dir/reports/slack_global.txt
report_tns -min -digits 3 >> $stage_dir/reports/slack_global.txt

write_db $stage_dir/8_global_route.odb
write_def $stage_dir/8_global_route.def

# GATE TO DETAILED ROUTE
# Detailed routing starts only without overflow and with setup within 1% of the period.
set overflow 0
if {[file exists $stage_dir/reports/congestion.rpt]} {
  set report [open $stage_dir/reports/congestion.rpt]
  set overflow [regexp -all {violation type} [read $report]]
  close $report
}
with_output_to_variable slack { report_worst_slack -max -digits 3 }
regexp {(-?[0-9.]+)\s*$} [string trim $slack] -> worst
if {[info exists ::env(GLOBAL_ROUTE_ONLY)] && $::env(GLOBAL_ROUTE_ONLY) ne ""} {
  puts "global route only: $overflow overflowing gcell edges, worst setup slack $worst ns"
  exit 0
}
if {$overflow > 0 || $worst < -0.13} {
  error "global route: $overflow overflowing gcell edges, worst setup slack $worst ns; detailed routing not started"
}

# DETAILED ROUTE
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stage_dir/reports/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/reports/antenna.txt

# FILL
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

write_db $stage_dir/9_route.odb
write_def $stage_dir/9_route.def
write_verilog $stage_dir/9_route.v
