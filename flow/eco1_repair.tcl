source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set stage_dir $build_dir/eco
file mkdir $stage_dir/reports

# DESIGN
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [list $slow_lib $fast_lib {*}$sram_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build_dir/2_route.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# PARASITICS
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner model} {ss max ff min} {
  extract_parasitics -ext_model_file $rules.$model.calibre
  write_spef $stage_dir/routed_$corner.spef
  read_spef -name $corner $stage_dir/routed_$corner.spef
}
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [list $slow_lib {*}$sram_libs] -spef ss
  define_scene ${mode}_ff -mode $mode -liberty [list $fast_lib {*}$sram_libs] -spef ff
}
proc report_slack {path} {
  report_worst_slack -max -digits 3 > $path
  report_tns -max -digits 3 >> $path
  report_worst_slack -min -digits 3 >> $path
  report_tns -min -digits 3 >> $path
}
report_slack $stage_dir/reports/slack_before.txt
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $stage_dir/reports/hold_before_$scene.txt
}

# REPAIR
# As in the frozen flow's route and ECO stages: design-rule repair, then timing repair, which add and resize cells
# but move no others, and only the new and resized cells may move in legalization.
set before {}
set places {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.0 -skip_cell_moves -skip_buffer_removal -skip_pin_swap
repair_timing -hold -hold_margin 0.02 -skip_cell_moves

set changed {}
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
    lappend resized $name
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { lappend moved $name }
}
puts "repair: [expr {[llength $changed] - [llength $resized]}] new cells, [llength $resized] resized, [llength $moved] moved"

# INCREMENTAL ROUTE
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
puts "nets rerouted: [dict size $touched]"
set handle [open $stage_dir/touched_nets.txt w]
puts $handle [join [lsort [dict keys $touched]] "\n"]
close $handle

# ANTENNAS
# Diodes go only on the nets touched here; the others keep routes that passed the antenna check before.
proc diode_names {} {
  lmap inst [[ord::get_db_block] getInsts] { if {[string match *__diode_* [[$inst getMaster] getName]]} { $inst getName } else continue }
}
proc repair_touched_antennas {touched} {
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
    if {$net ne "NULL" && [dict exists $touched [$net getName]]} {
      incr kept
    } else {
      odb::dbInst_destroy $inst
      incr dropped
    }
  }
  puts "antenna diodes: $kept on touched nets, $dropped on other nets left out"
}
repair_touched_antennas $touched
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stage_dir/reports/drc.rpt -verbose 1
set violations [check_antennas -report_file $stage_dir/reports/antenna.txt]
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  global_route -start_incremental
  repair_touched_antennas $touched
  global_route -end_incremental
  detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stage_dir/reports/drc.rpt -verbose 1
  set violations [check_antennas -report_file $stage_dir/reports/antenna.txt]
}
if {$violations > 0} { error "$violations antenna violations after routing" }

# FILL
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

write_db $stage_dir/10_eco.odb
write_def $stage_dir/10_eco.def
