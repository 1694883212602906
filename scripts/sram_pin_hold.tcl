set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ff"}]
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 0.10}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
proc stop {text} {
  puts "FAIL $text"
  exit 1
}
if {![info exists ::env(DEF)] || $::env(DEF) eq ""} { stop "DEF is not set" }
set def $::env(DEF)
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "[file rootname $def]_$corner.spef"}]
# MODE_SDC names the functional constraints as for the gate checks; the flow's FUNC_SDC stands in where it is unset.
if {[info exists ::env(MODE_SDC)] && $::env(MODE_SDC) ne ""} {
  set sdc $::env(MODE_SDC)
} elseif {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne ""} {
  set sdc $::env(FUNC_SDC)
} else {
  stop "neither MODE_SDC nor FUNC_SDC names the constraints"
}
if {![dict exists $libraries $corner]} { stop "unknown corner $corner" }
if {![string is double -strict $limit]} { stop "LIMIT $limit is not a number" }
foreach file [list $def $spef $sdc] {
  if {![file exists $file]} { stop "$file is missing" }
}
set sram_views [glob -nocomplain $kit/sky130_sram_macros/lib/sky130_sram_*_1rw1r_32x*_8_TT_1p8V_25C.lib]
if {[llength $sram_views] == 0} { stop "no SRAM view in $kit/sky130_sram_macros/lib" }

# DESIGN
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $libraries $corner].lib
foreach view $sram_views { read_liberty $view }
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef] { read_lef $lef }
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

# SRAM INPUT PINS
# A pin on a tie cell's net has no hold check and is counted apart; a pin driven by logic with no hold path fails.
set classes {data din address addr mask wmask select csb write web}
set cells [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"]
if {[llength $cells] == 0} { stop "no SRAM macro in $def" }
set records {}
set failures {}
foreach cell $cells {
  set macro [string map {\\ {}} [get_full_name $cell]]
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set name [get_property $pin lib_pin_name]
    if {[regexp {^clk\d+$} $name]} continue
    regsub {\[\d+\]$} $name {} group
    set known 0
    dict for {class prefix} $classes {
      if {[string match $prefix* $group]} { set known 1 }
    }
    if {!$known} {
      lappend failures "$macro/$name is an input pin of no known class"
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      lappend failures "$macro/$name is unconnected"
      continue
    }
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] == 1 && [string match *__conb_* [get_property [get_cells -of_objects $drivers] ref_name]]} {
      lappend records [list $macro $group $name tied {}]
      continue
    }
    set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : ""}]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      lappend failures "$macro/$name has no hold path"
      continue
    }
    lappend records [list $macro $group $name hold $slack]
  }
}
set macros [lsort -unique [lmap record $records { lindex $record 0 }]]
set groups [lsort -unique [lmap record $records { lindex $record 1 }]]
set timed [lsearch -all -inline -exact -index 3 $records hold]

# REPORT
set lines {}
lappend lines "SRAM input pin hold at $corner ([dict get $libraries $corner]), [file tail $def], [file tail $spef],\
 $sdc, limit [format %.3f $limit] ns"
lappend lines ""
lappend lines [format "%-48s %s" "worst hold slack, ns" [join [lmap group $groups { format %8s $group }] " "]]
foreach macro $macros {
  set row {}
  foreach group $groups {
    set members [lsearch -all -inline -exact -index 1 [lsearch -all -inline -exact -index 0 $records $macro] $group]
    set values [lmap member $members { if {[lindex $member 3] eq "hold"} { lindex $member 4 } else continue }]
    if {[llength $members] == 0} {
      lappend row [format %8s -]
    } elseif {[llength $values] == 0} {
      lappend row [format %8s tied]
    } else {
      lappend row [format %8.3f [tcl::mathfunc::min {*}$values]]
    }
  }
  lappend lines [format "%-48s %s" $macro [join $row " "]]
}
lappend lines ""
lappend lines [format "%-8s %5s %5s %9s  %s" class pins tied worst_ns "worst pin"]
foreach group $groups {
  set members [lsearch -all -inline -exact -index 1 $records $group]
  set hold [lsearch -all -inline -exact -index 3 $members hold]
  set tied [expr {[llength $members] - [llength $hold]}]
  if {[llength $hold] == 0} {
    lappend lines [format "%-8s %5d %5d %9s  %s" $group [llength $members] $tied - -]
    continue
  }
  set worst [lindex [lsort -real -index 4 $hold] 0]
  lappend lines [format "%-8s %5d %5d %9.3f  %s/%s" $group [llength $members] $tied [lindex $worst 4] \
    [lindex $worst 0] [lindex $worst 2]]
}
lappend lines ""
lappend lines "worst pins"
foreach record [lrange [lsort -real -index 4 $timed] 0 9] {
  lassign $record macro group name kind slack
  lappend lines [format "  %-64s %8.3f ns" $macro/$name $slack]
}
foreach record [lsort -real -index 4 $timed] {
  lassign $record macro group name kind slack
  if {$slack < $limit} {
    lappend failures [format "%s/%s hold slack %.3f ns, under %.3f ns" $macro $name $slack $limit]
  }
}
if {[llength $timed] == 0} { lappend failures "no SRAM input pin was timed" }
lappend lines ""
foreach failure $failures { lappend lines "FAIL $failure" }
set worst_slack [expr {[llength $timed] ? [format %.3f [lindex [lsort -real -index 4 $timed] 0 4]] : "-"}]
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
set tied [expr {[llength $records] - [llength $timed]}]
lappend lines "SRAM PIN HOLD $verdict ($corner): [llength $timed] pins timed and $tied tied on [llength $macros] macros,\
 worst $worst_slack ns, limit [format %.3f $limit] ns, [llength $failures] failures"

foreach line $lines { puts $line }
if {$report ne ""} {
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
}
if {[llength $failures]} { exit 1 }
