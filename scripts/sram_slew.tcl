set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/final/millau_t1.def"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "tt"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final/millau_t1_$corner.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

# PIN LIMITS OF THE SRAM VIEWS
# The kit's views, not the flow's copies: every bus or pin group that sets its own max_transition.
set sram_views [glob $kit/sky130_sram_macros/lib/sky130_sram_*_1rw1r_32x*_8_TT_1p8V_25C.lib]
set limits {}
foreach view $sram_views {
  set cell ""
  set group ""
  set file [open $view]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} continue
    if {[regexp {^\s*(bus|pin)\s*\(\s*"?([A-Za-z0-9_]+)} $line -> kind name]} {
      if {$kind eq "bus" || ![string match $group* $name]} { set group $name }
      continue
    }
    if {[regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)} $line -> value]} { dict set limits $cell $group $value }
  }
  close $file
}
if {[dict size $limits] == 0} {
  puts "FAIL no pin limit found in the SRAM views"
  exit 1
}

# DESIGN
foreach file [list $def $spef] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $libraries $corner].lib
foreach view $sram_views { read_liberty $view }
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef] { read_lef $lef }
read_def $def
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SLEW AT EACH LIMITED PIN
# A pin on a tie cell's net has no transition and is counted apart.
set classes {}
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $limits $master]} continue
  dict for {group limit} [dict get $limits $master] {
    foreach iterm [$inst getITerms] {
      if {![string match "${group}\\\[*" [[$iterm getMTerm] getName]]} continue
      set pin_name "[string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        puts "FAIL $pin_name is unconnected"
        exit 1
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        puts "FAIL $pin_name has no driver"
        exit 1
      }
      set driver_master [[[$driver getInst] getMaster] getName]
      if {[string match *__conb_* $driver_master]} {
        dict lappend classes $group [list $pin_name tied 0 0 $driver_master 0]
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set slew [expr {1000 * max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      lassign [$iterm getAvgXY] found pin_x pin_y
      lassign [$driver getAvgXY] found driver_x driver_y
      set distance [expr {(abs($pin_x - $driver_x) + abs($pin_y - $driver_y)) / double($dbu)}]
      dict lappend classes $group [list $pin_name slew $slew [expr {1000 * $limit}] $driver_master $distance]
    }
  }
}
if {[dict size $classes] == 0} {
  puts "FAIL no SRAM pin with a slew limit in $def"
  exit 1
}

# REPORT
set lines {}
lappend lines "SRAM pin slew at $corner, [file tail $def], [file tail $spef]"
lappend lines ""
lappend lines [format "%-8s %5s %5s %8s %8s %8s %8s %5s  %s" class pins tied limit_ps min_ps mean_ps max_ps over drivers]
set worst {}
set failures {}
foreach group [lsort [dict keys $classes]] {
  set members [dict get $classes $group]
  set timed [lsearch -all -inline -index 1 $members slew]
  set tied [expr {[llength $members] - [llength $timed]}]
  set drivers [lsort -unique [lmap member $timed { string range [lindex $member 4] 16 end }]]
  if {[llength $timed] == 0} {
    lappend lines [format "%-8s %5d %5d %8s %8s %8s %8s %5s  %s" $group [llength $members] $tied - - - - - tie]
    continue
  }
  set values [lmap member $timed { lindex $member 2 }]
  set limit [lindex $timed 0 3]
  set over [llength [lmap value $values { if {$value > $limit} { set value } else continue }]]
  lappend lines [format "%-8s %5d %5d %8.1f %8.1f %8.1f %8.1f %5d  %s" $group [llength $members] $tied $limit \
    [tcl::mathfunc::min {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
    [tcl::mathfunc::max {*}$values] $over [join $drivers {, }]]
  lappend worst {*}$timed
  if {$corner eq "tt" && $over > 0} { lappend failures "$over $group pins over $limit ps at tt" }
}
lappend lines ""
lappend lines "worst pins"
foreach member [lrange [lsort -real -decreasing -index 2 $worst] 0 9] {
  lassign $member pin_name kind slew limit driver_master distance
  lappend lines [format "  %-64s %6.1f ps  %-12s %6.1f um" $pin_name $slew [string range $driver_master 16 end] $distance]
}

foreach line $lines { puts $line }
if {$report ne ""} {
  set out [open $report w]
  puts $out [join $lines \n]
  close $out
}

# The views are characterized at typical only, so their limit binds there. At ss the address pins stand as a
# written exception of the sign-off configuration.
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
