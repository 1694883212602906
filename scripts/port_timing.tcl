source flow/settings.tcl
set_thread_count 4
set corner $::env(CORNER)
set side $::env(SIDE)
set mode $::env(MODE)
set sdcs [dict create func $func_sdc shift $shift_sdc]
if {![dict exists $sdcs $mode]} { error "MODE must be func or shift, not $mode" }
set work_dir $build_dir/views/work
set tables [expr {[info exists ::env(TABLES)] ? $::env(TABLES) : $work_dir}]
file mkdir $tables
set libraries [dict create ss $slow_lib ff $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
foreach lib [list [dict get $libraries $corner] {*}$sram_libs] { read_liberty $lib }
set ::clock_tree_built 1

# DESIGN
# The flat side is the routed tile with its parasitics. The model side is one instance of the timing model
# under a top with the tile's own ports, so that the same constraints apply to both.
if {$side eq "flat"} {
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_db $build_dir/final/millau_t1.odb
  read_spef $build_dir/final/millau_t1_$corner.spef
} elseif {$side eq "model"} {
  set model [expr {[info exists ::env(MODEL)] ? $::env(MODEL) : "$build_dir/views/millau_t1_${mode}_$corner.lib"}]
  if {![file exists $model]} { error "no model $model" }
  read_liberty $model
  set source [open $build_dir/final/millau_t1.v]
  set ports {}
  set declarations {}
  while {[gets $source line] >= 0 && ![regexp {^\s*(wire|endmodule)\M} $line]} {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $line -> direction range name]} {
      lappend ports $name
      lappend declarations "  $direction $range$name;"
    }
  }
  close $source
  if {![llength $ports]} { error "no port declarations in $build_dir/final/millau_t1.v" }
  set wrapper $tables/model_top_${mode}_$corner.v
  set out [open $wrapper w]
  puts $out "module millau_t1_top ([join $ports {, }]);"
  puts $out [join $declarations \n]
  puts $out "  millau_t1 tile ([join [lmap port $ports { string cat . $port ( $port ) }] {, }]);"
  puts $out endmodule
  close $out
  read_verilog $wrapper
  link_design millau_t1_top
} else {
  error "SIDE must be flat or model, not $side"
}
read_sdc [dict get $sdcs $mode]

# PORT TABLE
# For an input, the latest and the earliest arrival at the port that its worst setup and hold paths allow;
# for an output, the latest and the earliest arrival there. Times count from the clock's edge at its source,
# so the reference pin of the flat budgets drops out. A path under set_max_delay is marked as a bound.
proc worst_path {args} {
  foreach end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] {
    if {![$end is_unconstrained]} { return $end }
  }
  return ""
}
proc nanoseconds {seconds} { format %.4f [expr {$seconds * 1e9}] }

set table [open $tables/ports_${side}_${mode}_$corner.txt w]
puts $table "# port check time_ns slack_ns clock kind"
foreach port [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} [get_ports *]] {
  set name [get_full_name $port]
  set checks [expr {[get_property $port direction] eq "input" ? {setup max hold min} : {latest max earliest min}}]
  foreach {check delay} $checks {
    set end [worst_path [expr {$check in {setup hold} ? "-from" : "-to"}] $port -path_delay $delay]
    if {$end eq ""} continue
    set slack [$end slack]
    if {$check in {setup hold}} {
      set start [lindex [$end points] 0]
      if {[get_full_name [$start pin]] ne $name} { error "the path from $name starts at [get_full_name [$start pin]]" }
      set time [expr {$check eq "setup" ? [$start arrival] + $slack : [$start arrival] - $slack}]
    } else {
      set time [$end data_arrival_time]
    }
    set clock [$end target_clk]
    set clock [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
    set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
    puts $table "$name $check [nanoseconds $time] [nanoseconds $slack] $clock $kind"
  }
}
close $table
