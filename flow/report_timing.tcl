source flow/settings.tcl
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build_dir/reports"}]
file mkdir $reports
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED) ne ""}]
set step [expr {[info exists ::env(ROUTED_STEP)] ? $::env(ROUTED_STEP) : ""}]

# ROUTED SESSIONS
# ROUTED has the open extractor and the open timer read the final DEF as sign-off does, one mode and corner to a
# session. The place-and-route tool's own extraction puts about 8% more capacitance on the routed nets, and its timer
# counts an output's budget from the early clock arrival at the reference pin, which left its routed figures up to
# 0.38 ns below sign-off's.
set sessions $reports/sessions
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set routed_corners [dict create ss $slow_lib ff $fast_lib]
set extraction_models [dict create ss max tt nom ff min]
set routed_def $build_dir/final/millau_t1.def
if {[info exists ::env(ROUTED_DEF)] && $::env(ROUTED_DEF) ne ""} { set routed_def $::env(ROUTED_DEF) }
set routed_modes [dict create func $func_sdc shift $shift_sdc]
set extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set kit_tech_lef $kit/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
set open_timer [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
set script [info script]
set path_reports {wns.txt setup_ends.txt setup_paths.txt electrical.txt ports_in.txt port_out_ready.txt ports_out.txt
  port_in_ready.txt scan_out.txt sram_read.txt sram_write.txt sram_pin_slew.txt}
foreach {name pattern} $loop_units { lappend path_reports $name.txt }

proc session_reports {mode corner} {
  list endpoints_${mode}_$corner.tsv setup_${mode}_$corner.txt hold_${mode}_$corner.txt \
    sram_write_hold_${mode}_$corner.txt worst_${mode}_$corner.txt
}

# SESSIONS SIDE BY SIDE
proc run_sessions {steps} {
  set share [expr {max(1, $::threads / [llength $steps])}]
  set ::running 0
  set ::failed {}
  foreach step $steps {
    set ::env(ROUTED_STEP) $step
    file delete $::sessions/$step.done
    set channel [open "|[list $::open_timer -exit -no_splash -threads $share $::script] 2>@1" r]
    set log [open $::sessions/$step.log w]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list copy_output $channel $log $step]
    incr ::running
  }
  unset ::env(ROUTED_STEP)
  while {$::running > 0} { vwait ::running }
  foreach step $steps {
    if {![file exists $::sessions/$step.done] && ![dict exists $::failed $step]} { dict set ::failed $step "no end" }
  }
  dict for {step reason} $::failed {
    puts "routed session $step failed ($reason); log $::sessions/$step.log"
  }
  if {[dict size $::failed]} { error "routed timing: [dict size $::failed] of [llength $steps] sessions failed" }
}

proc copy_output {channel log step} {
  puts -nonewline $log [read $channel]
  if {![eof $channel]} return
  fconfigure $channel -blocking 1
  if {[catch {close $channel} message]} { dict set ::failed $step [lindex [split $message \n] end] }
  close $log
  incr ::running -1
}

# KIT VIA RESISTANCES
proc kit_cut_resistances {} {
  set file [open $::kit_tech_lef]
  set layer ""
  set cut 0
  set found {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      dict set found $layer $ohms
    }
  }
  close $file
  foreach layer {mcon via via2 via3 via4} {
    if {![dict exists $found $layer]} { error "no resistance for $layer in $::kit_tech_lef" }
  }
  return $found
}

# LOOP REGISTERS
proc registers {patterns} {
  set all {}
  foreach cell [all_registers -cells] { dict set all [get_full_name $cell] 1 }
  lmap cell [get_cells $patterns] { if {[dict exists $all [get_full_name $cell]]} { set cell } else continue }
}

# ENDPOINT TABLE
proc write_endpoints {file} {
  set kinds {}
  foreach port [get_ports *] { dict set kinds [get_full_name $port] port }
  foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
    foreach pin [get_pins -of_objects $macro] { dict set kinds [get_full_name $pin] macro }
  }
  set out [open $file w]
  puts $out [join {check slack_ns endpoint endpoint_kind startpoint startpoint_kind} \t]
  set rows 0
  foreach {side check} {max setup min hold} {
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
      set line [list $check [format %.4f [get_property $end slack]]]
      foreach point [list [get_property $end endpoint] [get_property $end startpoint]] {
        set name [get_full_name $point]
        lappend line $name [expr {[dict exists $kinds $name] ? [dict get $kinds $name] : "cell"}]
      }
      puts $out [join $line \t]
      incr rows
    }
  }
  # The count of rows closes the table, so that a table cut short is seen as one.
  puts $out "end\t$rows"
  close $out
}

if {$routed && $step eq ""} {
  # STALE REPORTS
  foreach file $path_reports { file delete $reports/$file }
  foreach mode [dict keys $routed_modes] {
    foreach corner [dict keys $routed_corners] {
      foreach file [session_reports $mode $corner] { file delete $reports/$file }
    }
  }
  file delete -force $sessions
  file mkdir $sessions

  # LAYOUT, PARASITICS AND TIMING
  run_sessions layout
  run_sessions [lmap corner [dict keys $routed_corners] { string cat extract_ $corner }]
  set timing_steps {}
  foreach mode [dict keys $routed_modes] {
    foreach corner [dict keys $routed_corners] { lappend timing_steps time_${mode}_$corner }
  }
  run_sessions $timing_steps
  file delete $sessions/millau_t1.odb

  # SESSIONS
  set out [open $reports/sessions.txt w]
  puts $out "ROUTED=1 REPORTS=$reports $script: $routed_def, timed by $open_timer in one session\
    for each mode and corner"
  dict for {corner liberty} $routed_corners {
    set model [dict get $extraction_models $corner]
    puts $out "corner $corner: $liberty with [join $sram_views {, }], parasitics $sessions/millau_t1_$corner.spef\
      (rules $extraction_rules.$model.calibre, via resistances of $kit_tech_lef)"
  }
  dict for {mode sdc} $routed_modes { puts $out "mode $mode: $sdc" }
  puts $out "not timed: the typical corner"
  foreach step $timing_steps {
    regexp {^time_(\w+)_(\w+)$} $step -> mode corner
    set file [open $reports/worst_${mode}_$corner.txt]
    puts $out "$mode $corner: [join [split [string trim [read $file]] \n] {, }]"
    close $file
  }
  close $out
  exit
}

if {[regexp {^time_(\w+)_(\w+)$} $step -> mode corner]} {
  # ONE MODE AT ONE CORNER
  # The parasitics go in before the constraints, whose port budgets count from the registers' mean clock arrival.
  foreach lib [list [dict get $routed_corners $corner] {*}$sram_views] { read_liberty $lib }
  read_db $sessions/millau_t1.odb
  read_spef $sessions/millau_t1_$corner.spef
  set ::clock_tree_built 1
  read_sdc [dict get $routed_modes $mode]
  set_propagated_clock [all_clocks]
  # A load set after the constraints measured an arrival is timed wrongly until the parasitics are read again.
  read_spef $sessions/millau_t1_$corner.spef
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1
} elseif {$step eq "layout"} {
  # LAYOUT
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_def $routed_def
  file mkdir $sessions
  write_db $sessions/millau_t1.odb
  close [open $sessions/$step.done w]
  exit
} elseif {[regexp {^extract_(\w+)$} $step -> corner]} {
  # PARASITICS
  # The platform's technology LEF gives the vias no resistance, so the cut layers take the kit's nominal values.
  read_db $sessions/millau_t1.odb
  dict for {layer ohms} [kit_cut_resistances] { [[ord::get_db_tech] findLayer $layer] setResistance $ohms }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $extraction_rules.[dict get $extraction_models $corner].calibre
  write_spef $sessions/millau_t1_$corner.spef
  close [open $sessions/$step.done w]
  exit
} elseif {$step ne ""} {
  error "unknown routed step $step"
} else {
  set_thread_count $threads

  # SIGN-OFF VIEWS
  # The SRAMs are read through the kit's own views here, with their 40 ps pin limit, at the slow corner.
  foreach lib [list $slow_lib {*}$sram_views] { read_liberty $lib }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_db $build_dir/6_place_detail.odb
  read_sdc $func_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# PER SESSION
if {$step ne ""} {
  write_endpoints $reports/endpoints_${mode}_$corner.tsv
  report_worst_slack -max -digits 3 > $reports/worst_${mode}_$corner.txt
  report_worst_slack -min -digits 3 >> $reports/worst_${mode}_$corner.txt
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/setup_${mode}_$corner.txt
  report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 \
    > $reports/hold_${mode}_$corner.txt
  report_checks -path_delay min -to [get_cells -filter "ref_name =~ sky130_sram_*" *] -group_path_count 3 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/sram_write_hold_${mode}_$corner.txt
  if {"${mode}_$corner" ne "func_ss"} {
    close [open $sessions/$step.done w]
    exit
  }
}

# SLACK
report_wns -digits 3 > $reports/wns.txt
report_tns -digits 3 >> $reports/wns.txt
report_worst_slack -max -digits 3 >> $reports/wns.txt
report_worst_slack -min -digits 3 >> $reports/wns.txt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# LOOPS
foreach {name pattern} $loop_units {
  set registers [registers $pattern]
  report_checks -path_delay max -from $registers -to $registers -group_path_count 3 -digits 3 > $reports/$name.txt
}

# PORT PATHS
# The paths from each input of the core interface and to each output, at their budgets, and the scan outputs.
set coefficient_inputs [get_ports {in_valid in_data[*] in_first in_last in_band[*]}]
set codeword_outputs [get_ports {out_valid out_data[*] out_keep[*] out_tag[*] out_first out_last out_pass_valid out_pass_length[*]}]
report_checks -path_delay max -from $coefficient_inputs -group_path_count 3 -digits 3 > $reports/ports_in.txt
report_checks -path_delay max -from [get_ports out_ready] -group_path_count 3 -digits 3 > $reports/port_out_ready.txt
report_checks -path_delay max -to $codeword_outputs -group_path_count 3 -digits 3 > $reports/ports_out.txt
report_checks -path_delay max -to [get_ports in_ready] -group_path_count 3 -digits 3 > $reports/port_in_ready.txt
report_checks -path_delay max -to [get_ports {scan_out[*]}] -group_path_count 3 -digits 3 > $reports/scan_out.txt

# SRAM PATHS
# The macros' views are typical only, so their read paths and the paths into their pins are read at every trial.
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
report_checks -path_delay max -from $srams -group_path_count 3 -digits 3 > $reports/sram_read.txt
report_checks -path_delay max -to $srams -group_path_count 3 -digits 3 > $reports/sram_write.txt

# SRAM PIN SLEW
set out [open $reports/sram_pin_slew.txt w]
puts $out [format "%-60s %8s %8s %s" pin slew_ns limit_ns status]
set worst 0.0
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {/(addr|wmask)} [get_full_name $pin]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    set worst [expr {max($worst, $slew)}]
    puts $out [format "%-60s %8.4f %8.3f %s" [get_full_name $pin] $slew $sram_slew_limit [expr {$slew <= $sram_slew_limit ? "met" : "MISSED"}]]
  }
}
puts $out [format "worst %.4f ns against %.3f ns" $worst $sram_slew_limit]
close $out
if {$step ne ""} { close [open $sessions/$step.done w] }
