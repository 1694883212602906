set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/final/millau_t1.def"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final/millau_t1_$corner.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

# DESIGN
foreach file [list $def $spef] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $libraries $corner].lib
foreach lib [glob $kit/sky130_sram_macros/lib/sky130_sram_*_1rw1r_32x*_8_TT_1p8V_25C.lib] { read_liberty $lib }
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef] { read_lef $lef }
read_def $def
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

# SEGMENTS
# Every cell on a clock path belongs to one segment, and a segment's delay runs from the input of its first cell to
# the input of the next segment's first cell, so that it holds the wires that its cells drive. The pin segment runs
# from the port to the first trunk stage, the arm segment takes in the drop inverters and the taps' delay buffers,
# and the leaf segment is everything below the clock gate, or the last buffer where the register has no gate.
set segments {pin trunk arm tap tree gate leaf}
proc segment_of {name reference} {
  if {[string match clock_trunk_* $name]} { return trunk }
  if {[regexp {^clock_[a-z0-9]+_(arm_[0-9]+|drop|delay)$} $name]} { return arm }
  if {[regexp {^clock_[a-z0-9]+_tap$} $name]} { return tap }
  if {[string match *__sdlclkp_* $reference]} { return gate }
  return tree
}

proc routed_length {net_name} {
  set net [[ord::get_db_block] findNet $net_name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { return 0.0 }
  expr {[[$net getWire] getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# A pin's arrival is midway between early and late, as in the clock report. The edge at each pin follows the
# inversions between it and the register.
proc mid_arrival {pin edge} {
  set early [get_property $pin arrival_min_$edge]
  set late [get_property $pin arrival_max_$edge]
  if {$early eq "" || $late eq ""} { error "no clock arrival at [get_full_name $pin]" }
  expr {($early + $late) / 2}
}

proc clock_input {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {A CLK}} { return $pin }
  }
  error "no clock input on [get_full_name $cell]"
}

# Walks from a register clock pin to the clock port and returns one row for each cell on the way, from the port
# side: instance, master, segment, input arrival, output net, input slew.
proc clock_path {pin_name} {
  set pin [get_pins $pin_name]
  set edge rise
  set cells {}
  while 1 {
    set net [get_nets -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 0} {
      set port [get_ports -quiet -of_objects $net]
      if {[llength $port] != 1 || [get_full_name $port] ne "clk"} { error "the clock path of $pin_name ends at [get_full_name $net]" }
      break
    }
    set cell [get_cells -of_objects [lindex $drivers 0]]
    set reference [get_property $cell ref_name]
    if {[regexp {inv} $reference]} { set edge [expr {$edge eq "rise" ? "fall" : "rise"}] }
    set input [clock_input $cell]
    set name [get_full_name $cell]
    lappend cells [list $name $reference [segment_of $name $reference] [mid_arrival $input $edge] [get_full_name $net] \
      [get_property $input slew_max_$edge]]
    set pin $input
  }
  set cells [lreverse $cells]
  if {[lindex $cells 0 2] ne "trunk"} { error "the clock path of $pin_name does not start with a trunk stage" }

  # The last cell above the register is the leaf where no gate stands on the path.
  set gated [expr {[lsearch -index 2 $cells gate] >= 0}]
  set below 0
  set rows {}
  foreach row $cells {
    if {$below || ([lindex $row 2] eq "tree" && !$gated && $row eq [lindex $cells end])} { lset row 2 leaf }
    if {[lindex $row 2] eq "gate"} { set below 1 }
    lappend rows $row
  }
  return $rows
}

# Delay, cell count and routed length of each segment, with the register's own latency last.
proc segment_table {pin_name latency} {
  set table {}
  foreach segment $::segments { dict set table $segment [list 0.0 0 0.0] }
  set rows [clock_path $pin_name]
  dict set table pin [list [lindex $rows 0 3] 0 0.0]
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] name reference segment arrival net
    set next [expr {$i + 1 < [llength $rows] ? [lindex $rows $i+1 3] : $latency}]
    lassign [dict get $table $segment] delay count length
    dict set table $segment [list [expr {$delay + $next - $arrival}] [expr {$count + 1}] [expr {$length + [routed_length $net]}]]
  }
  return [list $table $rows]
}

# REGISTERS
# The same sinks as the clock report: clk registers without the SRAMs and the clock gates.
set registers {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sky130_sram_* $reference] || [string match *sdlclkp* $reference]} continue
  lappend registers [list [get_full_name $pin] [mid_arrival $pin rise] [get_property $pin slew_max_rise]]
}
if {[llength $registers] == 0} {
  puts "FAIL clk reaches no register"
  exit 1
}
set registers [lsort -real -index 1 $registers]

# Each register's tap, and the gate on its path if any.
set by_tap {}
foreach register $registers {
  lassign $register pin latency slew
  set tap ""
  set gate ""
  set net [get_nets -of_objects [get_pins $pin]]
  while 1 {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] == 0} break
    set cell [get_cells -of_objects [lindex $driver 0]]
    set name [get_full_name $cell]
    if {[string match *__sdlclkp_* [get_property $cell ref_name]]} { set gate $name }
    if {[regexp {^clock_([a-z0-9]+)_tap$} $name -> tap]} break
    set net [get_nets -of_objects [clock_input $cell]]
  }
  if {$tap eq ""} {
    puts "FAIL $pin hangs on no tap"
    exit 1
  }
  dict lappend by_tap $tap [list $pin $latency [expr {$gate ne ""}] $slew]
}

# CHOSEN REGISTERS
# The latest and earliest registers of the clock, and for each tap its latest register and its median one.
set chosen [list latest [lindex $registers end] earliest [lindex $registers 0]]
foreach tap [lsort [dict keys $by_tap]] {
  set members [dict get $by_tap $tap]
  lappend chosen "$tap latest" [lrange [lindex $members end] 0 1]
  lappend chosen "$tap median" [lrange [lindex $members [expr {[llength $members] / 2}]] 0 1]
}

# REPORT
set lines {}
lappend lines "clock segments at $corner, [file tail $def], [file tail $spef]"
lappend lines ""
lappend lines [format "%-10s %7s %7s %7s %7s %7s %7s %8s" tap sinks gated min_ns mean_ns max_ns skew_ns slew_ps]
foreach tap [lsort [dict keys $by_tap]] {
  set members [dict get $by_tap $tap]
  set values [lmap member $members { lindex $member 1 }]
  set gated [llength [lsearch -all -index 2 $members 1]]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set slew [tcl::mathfunc::max {*}[lmap member $members { lindex $member 3 }]]
  lappend lines [format "%-10s %7d %7d %7.3f %7.3f %7.3f %7.3f %8.1f" $tap [llength $members] $gated $low \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $high [expr {$high - $low}] [expr {1000 * $slew}]]
}
lappend lines ""
set header [format "%-16s" register]
foreach segment $segments { append header [format " %7s" $segment] }
lappend lines "$header latency_ns"
set details {}
foreach {label register} $chosen {
  lassign $register pin latency
  lassign [segment_table $pin $latency] table rows
  set line [format "%-16s" $label]
  set total 0.0
  foreach segment $segments {
    append line [format " %7.3f" [lindex [dict get $table $segment] 0]]
    set total [expr {$total + [lindex [dict get $table $segment] 0]}]
  }
  lappend lines [format "%s %10.3f" $line $latency]
  if {abs($total - $latency) > 0.001} {
    puts "FAIL the segments of $pin add up to $total ns, not $latency ns"
    exit 1
  }
  lappend details $label $pin $table $rows
}
lappend lines ""
set header [format "%-16s" "cells, wire um"]
foreach segment [lrange $segments 1 end] { append header [format " %11s" $segment] }
lappend lines $header
foreach {label pin table rows} $details {
  set line [format "%-16s" $label]
  foreach segment [lrange $segments 1 end] {
    lassign [dict get $table $segment] delay count length
    append line [format " %3d %7.0f" $count $length]
  }
  lappend lines $line
}
foreach {label pin table rows} $details {
  lappend lines ""
  lappend lines "$label: $pin"
  lappend lines [format "  %-6s %7s %7s %-14s %-50s %7s" segment in_ns slew_ps cell instance wire_um]
  foreach row $rows {
    lassign $row name reference segment arrival net slew
    lappend lines [format "  %-6s %7.3f %7.1f %-14s %-50s %7.0f" $segment $arrival [expr {1000 * $slew}] \
      [string range $reference 16 end] $name [routed_length $net]]
  }
}

foreach line $lines { puts $line }
if {$report ne ""} {
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
}
