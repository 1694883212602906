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
read_db $build_dir/route/9_route.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
apply_sram_hold_uncertainty
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
# Extracted from the routed wires with the kit's rules, as sign-off extracts them. A grade that sets
# signoff_parasitics takes them from the open extractor with the kit's via resistances, through the routed timing
# report's own steps, since this tool's extraction put about 8% more capacitance on the nets than sign-off's.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
if {[info exists signoff_parasitics]} {
  foreach step {layout extract_ss extract_ff} {
    exec env ROUTED_STEP=$step ROUTED_DEF=$build_dir/route/9_route.def REPORTS=$stage_dir/open \
      $signoff_parasitics -exit -no_splash -threads $threads flow/report_timing.tcl >& $stage_dir/open_$step.log
  }
  foreach corner {ss ff} {
    file copy -force $stage_dir/open/sessions/millau_t1_$corner.spef $stage_dir/routed_$corner.spef
    read_spef -name $corner $stage_dir/routed_$corner.spef
  }
  file delete -force $stage_dir/open
} else {
  foreach {corner model} {ss max ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $stage_dir/routed_$corner.spef
    read_spef -name $corner $stage_dir/routed_$corner.spef
  }
}
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [list $slow_lib {*}$sram_libs] -spef ss
  define_scene ${mode}_ff -mode $mode -liberty [list $fast_lib {*}$sram_libs] -spef ff
}
if {[info exists signoff_parasitics]} {
  # The port budgets count from the registers' mean clock arrival, so the constraints are read after the parasitics.
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  apply_sram_hold_uncertainty
}
report_worst_slack -max -digits 3 > $stage_dir/reports/slack_before.txt
report_tns -max -digits 3 >> $stage_dir/reports/slack_before.txt
report_worst_slack -min -digits 3 >> $stage_dir/reports/slack_before.txt
report_tns -min -digits 3 >> $stage_dir/reports/slack_before.txt

# REPAIR
# Repair adds and resizes cells but moves, removes and rebuilds none, and only the new and resized cells may move in
# legalization, so that the routed wires of the rest stay valid.
remove_fillers
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
global_route -start_incremental
repair_timing -setup -setup_margin 0.0 -skip_cell_moves -skip_buffer_removal -skip_pin_swap

# A grade that sets scan_enable_hold_repair frees the nets of the scan enable tree, not its buffers, for hold repair,
# since a scan flop whose clock arrives well after the mean can miss hold from the port in shift mode.
set scan_enable_nets {}
if {[info exists scan_enable_hold_repair]} {
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {![$net isDoNotTouch]} continue
    $net setDoNotTouch 0
    lappend scan_enable_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![[$iterm getInst] isDoNotTouch]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
}
repair_timing -hold -hold_margin 0.02 -skip_cell_moves
foreach net $scan_enable_nets { $net setDoNotTouch 1 }

set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "eco: [llength $changed] new or resized cells"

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
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30 -diode_only
detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $stage_dir/reports/drc.rpt -verbose 1
check_antennas -report_file $stage_dir/reports/antenna.txt

# FILL
# A grade with spare cells frees their padding sites for the filler cells once the last legalization is done, so
# that the wells and implants run on between the spares and their neighbours.
if {[info exists spare_prefix]} {
  set site [[lindex [$block getRows] 0] getSite]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box dx] == [$site getWidth] && [$box dy] == [$site getHeight]} {
      odb::dbBlockage_destroy $blockage
    }
  }
}
filler_placement sky130_fd_sc_hd__fill_*
global_connect
check_placement -verbose

write_db $stage_dir/10_eco.odb
write_def $stage_dir/10_eco.def
