source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set stage_dir $build_dir/route
file mkdir $stage_dir/reports

# DESIGN
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [list $slow_lib $fast_lib {*}$sram_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build_dir/1_netlist.odb
set ::clock_tree_built 1
read_sdc $func_sdc
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc read_list {path} {
  set handle [open $path]
  set names [split [string trim [read $handle]] "\n"]
  close $handle
  return $names
}
set touched [read_list $build_dir/netlist/touched_nets.txt]

# INCREMENTAL ROUTE
# The edit was made in the previous session, so each touched net is marked for the router by taking one pin off
# and putting it back inside the incremental session, and its old wires go.
global_route -start_incremental
set rerouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set pins [lmap iterm [$net getITerms] { if {[[$iterm getInst] isDoNotTouch]} continue else { set iterm } }]
  if {[llength $pins] > 0 && ![$net isDoNotTouch]} {
    set pin [lindex $pins 0]
    $pin disconnect
    $pin connect $net
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental
puts "nets rerouted: $rerouted"

# ANTENNAS
# Diodes go only on touched nets: the other nets keep the detailed routes that passed the antenna check of the
# start database, and the check after the route covers them all.
proc diode_names {} {
  lmap inst [[ord::get_db_block] getInsts] { if {[string match *__diode_* [[$inst getMaster] getName]]} { $inst getName } else continue }
}
set touched_set {}
foreach name $touched { dict set touched_set $name 1 }
proc repair_touched_antennas {} {
  set block [ord::get_db_block]
  set before {}
  foreach name [diode_names] { dict set before $name 1 }
  repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
  set kept 0
  set dropped 0
  foreach name [diode_names] {
    if {[dict exists $before $name]} continue
    set inst [$block findInst $name]
    set net [[lindex [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] 0] getNet]
    if {$net ne "NULL" && [dict exists $::touched_set [$net getName]]} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "antenna diodes: $kept on touched nets, $dropped on other nets left out"
}
repair_touched_antennas
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stage_dir/reports/drc.rpt -verbose 1
set violations [check_antennas -report_file $stage_dir/reports/antenna.txt]

# Each further round repairs what the check still finds and routes again, as the frozen flow's route stage does.
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  global_route -start_incremental
  repair_touched_antennas
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stage_dir/reports/drc.rpt -verbose 1
  set violations [check_antennas -report_file $stage_dir/reports/antenna.txt]
}
if {$violations > 0} { error "$violations antenna violations after routing" }
check_placement -verbose
global_connect

write_db $build_dir/2_route.odb
write_def $build_dir/2_route.def
