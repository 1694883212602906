# Clock gate checks at one corner and in one mode, on the final DEF with its extracted SPEF: the setup and hold slack
# at the enable of every gate that drives an SRAM clock pin, the same for the register gates, and the clock
# latency at the SRAM clock pins beside that of the registers.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set def $::env(DEF)
set corner $::env(CORNER)
set spef $::env(SPEF)
set mode $::env(MODE)
set sdc $::env(MODE_SDC)
set expected_macro_gates [expr {[info exists ::env(MACRO_GATES)] ? $::env(MACRO_GATES) : 18}]
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
  puts "FAIL unknown corner $corner"
  exit 1
}
foreach file [list $def $spef $sdc] {
  if {![file exists $file]} {
    puts "FAIL $file is missing"
    exit 1
  }
}

# DESIGN
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__[dict get $libraries $corner].lib
foreach view [glob $kit/sky130_sram_macros/lib/sky130_sram_*_1rw1r_32x*_8_TT_1p8V_25C.lib] { read_liberty $view }
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef] { read_lef $lef }
read_def $def
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
read_spef $spef

set failures {}
proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}
proc worst {delay pin} {
  set paths [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
  if {[llength $paths] == 0} { return "" }
  get_property [lindex $paths 0] slack
}

# GATES
# A gate belongs to the SRAMs when its clock reaches a macro's clock pin, directly or through the tree's buffers.
proc macro_clock_pin {gate} {
  set pending [get_nets -of_objects [get_pins -of_objects $gate -filter "name == GCLK"]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[string match *sky130_sram_* $master] && [regexp {^clk[01]$} [get_property $load lib_pin_name]]} { return $load }
      if {[regexp {__(clkbuf|clkinv|buf|inv)_} $master]} {
        lappend pending {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  return ""
}
set macro_gates {}
set register_gates {}
foreach gate [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"] {
  set macro_pin [macro_clock_pin $gate]
  if {$macro_pin ne ""} { lappend macro_gates [list $gate $macro_pin] } else { lappend register_gates $gate }
}
puts "clock gate checks, $mode mode at $corner ([dict get $libraries $corner]), $def"
puts "[llength $macro_gates] gates drive SRAM clock pins, [llength $register_gates] gates drive registers"
if {[llength $macro_gates] != $expected_macro_gates} {
  fail "[llength $macro_gates] SRAM clock gates, expected $expected_macro_gates"
}

# ENABLE CHECKS
# In shift mode scan_en is held high, so the test enable passes the clock and GATE is not timed; SCE is.
set enable [expr {$mode eq "shift" ? "SCE" : "GATE"}]
puts ""
puts [format "%-58s %-8s %9s %9s %9s" gate pin setup_ns hold_ns clk_pin_ns]
set register_latency {}
foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match sky130_sram_* $master] || [string match *sdlclkp* $master]} continue
  lappend register_latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
}
set macro_latency {}
foreach entry $macro_gates {
  lassign $entry gate macro_pin
  set pin [get_pins -of_objects $gate -filter "name == $enable"]
  set setup [worst max $pin]
  set hold [worst min $pin]
  set latency [expr {([get_property $macro_pin arrival_max_rise] + [get_property $macro_pin arrival_min_rise]) / 2}]
  lappend macro_latency $latency
  if {$setup eq "" || $hold eq ""} {
    fail "[get_full_name $gate]/$enable has no timed path"
    continue
  }
  puts [format "%-58s %-8s %9.3f %9.3f %9.3f" [get_full_name $gate] $enable $setup $hold $latency]
  if {$setup < 0 || $hold < 0} { fail "[get_full_name $gate]/$enable misses" }
}
set register_setup {}
set register_hold {}
foreach gate $register_gates {
  set pin [get_pins -of_objects $gate -filter "name == $enable"]
  set setup [worst max $pin]
  set hold [worst min $pin]
  if {$setup eq "" || $hold eq ""} {
    fail "[get_full_name $gate]/$enable has no timed path"
    continue
  }
  lappend register_setup $setup
  lappend register_hold $hold
  if {$setup < 0 || $hold < 0} { fail "[get_full_name $gate]/$enable misses" }
}
if {[llength $register_setup] > 0} {
  puts [format "%-58s %-8s %9.3f %9.3f" "register gates ([llength $register_setup]), worst" $enable \
    [tcl::mathfunc::min {*}$register_setup] [tcl::mathfunc::min {*}$register_hold]]
}

# LATENCY WITH THE SRAM CLOCK PINS
if {[llength $register_latency] == 0 || [llength $macro_latency] == 0} {
  fail "no register or SRAM clock pin has a clock arrival"
} else {
  set all [concat $register_latency $macro_latency]
  puts ""
  puts [format "registers: %d pins, %.3f to %.3f ns; SRAM clock pins: %d, %.3f to %.3f ns; skew with the SRAM pins %.3f ns" \
    [llength $register_latency] [tcl::mathfunc::min {*}$register_latency] [tcl::mathfunc::max {*}$register_latency] \
    [llength $macro_latency] [tcl::mathfunc::min {*}$macro_latency] [tcl::mathfunc::max {*}$macro_latency] \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}

if {[llength $failures] > 0} {
  puts "GATE CHECKS FAIL ($mode, $corner): [llength $failures] items"
  exit 1
}
puts "GATE CHECKS PASS ($mode, $corner)"
