# Shift-mode timing of the scan test at one corner: the capture paths between clk and ring_clk, the scan enable
# network with its latency and slew, and the clock gates' test enables. It reads the final DEF and its extracted
# SPEF with the shift constraints, and fails where a class has no timed path or a path misses.
set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/final/millau_t1.def"}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "build/flow/final/millau_t1_$corner.spef"}]
set report [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : ""}]
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
if {![dict exists $libraries $corner]} {
  puts "FAIL unknown corner $corner"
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
foreach view [glob $kit/sky130_sram_macros/lib/sky130_sram_*_1rw1r_32x*_8_TT_1p8V_25C.lib] { read_liberty $view }
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $kit/sky130_sram_macros/lef/sky130_sram_*_1rw1r_32x*_8.lef] { read_lef $lef }
read_def $def
read_spef $spef
set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(SHIFT_SDC)] && $::env(SHIFT_SDC) ne "" ? $::env(SHIFT_SDC) : "constraints/shift.sdc"}]

set failures {}
set lines {}
proc say {text} {
  lappend ::lines $text
  puts $text
}
proc fail {text} {
  lappend ::failures $text
  say "FAIL $text"
}
proc name {object} { get_full_name $object }

# The worst path to each endpoint of a class, at setup or hold.
proc ends {delay args} {
  find_timing_paths {*}$args -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -sort_by_slack
}
proc worst {paths} {
  if {[llength $paths] == 0} { return "" }
  tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}
proc misses {paths} { llength [lmap path $paths { if {[get_property $path slack] < 0} { set path } else continue }] }
proc row {label setup hold} {
  if {[llength $setup] == 0 || [llength $hold] == 0} {
    fail "$label: no timed path at setup or hold"
    return
  }
  say [format "%-32s %9d %9.3f %6d %9.3f %6d" $label [llength $hold] [worst $setup] [misses $setup] [worst $hold] [misses $hold]]
  if {[misses $setup] + [misses $hold] > 0} { fail "$label: [misses $setup] setup and [misses $hold] hold misses" }
}
# Each row gives the slack, the count of hold buffers and delay cells on the data path and their delay.
proc padding {path} {
  set cells 0
  set delay 0.0
  set previous ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous ne "" && ![get_property $pin is_port] && [get_property $pin direction] eq "output"
        && [regexp {__(dlygate|dlymetal|clkdlybuf|buf|clkbuf)[0-9a-z]*_[0-9]+$} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr cells
      set delay [expr {$delay + $arrival - $previous}]
    }
    set previous $arrival
  }
  list $cells $delay
}
proc path_rows {title paths count} {
  say $title
  say [format "  %9s %6s %9s  %s" slack cells delay path]
  foreach path [lrange $paths 0 [expr {$count - 1}]] {
    lassign [padding $path] cells delay
    say [format "  %9.3f %6d %9.3f  %s -> %s" [get_property $path slack] $cells $delay [name [get_property $path startpoint]] \
      [name [get_property $path endpoint]]]
  }
  say ""
}

say "shift-mode timing at $corner ([dict get $libraries $corner]), $def"
say ""
say [format "%-32s %9s %9s %6s %9s %6s" class endpoints setup misses hold misses]

# WHOLE MODE
set whole_setup [find_timing_paths -path_delay max -group_path_count 1]
set whole_hold [find_timing_paths -path_delay min -group_path_count 1]
say [format "%-32s %9s %9.3f %6s %9.3f %6s" "whole mode" . [worst $whole_setup] . [worst $whole_hold] .]

# CAPTURE ACROSS THE CLOCK DOMAINS
# Both clock pins take the same tester edge, so every path between the domains is timed at setup and hold.
set ring_to_core_setup [ends max -from [get_clocks ring_clk] -to [get_clocks clk]]
set ring_to_core_hold [ends min -from [get_clocks ring_clk] -to [get_clocks clk]]
set core_to_ring_setup [ends max -from [get_clocks clk] -to [get_clocks ring_clk]]
set core_to_ring_hold [ends min -from [get_clocks clk] -to [get_clocks ring_clk]]
row "ring_clk to clk" $ring_to_core_setup $ring_to_core_hold
row "clk to ring_clk" $core_to_ring_setup $core_to_ring_hold

# SCAN ENABLE
set scan_enable [get_ports scan_en]
set flop_pins {}
set gate_pins {}
foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins -hierarchical */SCE]] -filter "direction == input"] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match *__sdlclkp_* $master]} { lappend gate_pins $pin } elseif {[string match *__sdf* $master]} { lappend flop_pins $pin }
}
set enable_setup [ends max -from $scan_enable]
set enable_hold [ends min -from $scan_enable]
row "scan_en, all endpoints" $enable_setup $enable_hold
set gate_setup [ends max -from $scan_enable -to $gate_pins]
set gate_hold [ends min -from $scan_enable -to $gate_pins]
row "scan_en to clock gates (SCE)" $gate_setup $gate_hold

# GATING CHECKS
# Every clock gate's functional enable (GATE) and test enable (SCE), from any start point.
set gates [get_cells -hierarchical -filter "ref_name =~ *__sdlclkp_*"]
set enable_pins [concat [get_pins -of_objects $gates -filter "name == GATE"] [get_pins -of_objects $gates -filter "name == SCE"]]
row "clock gate enables (GATE, SCE)" [ends max -to $enable_pins] [ends min -to $enable_pins]
say ""

# SCAN ENABLE NETWORK
# The latency is the delay from the port to each SE and SCE pin, the latest from the port's latest arrival and the
# earliest from its earliest; the slew is the worst at those pins.
set sinks [concat $flop_pins $gate_pins]
if {[llength $enable_setup] == 0 || [llength $enable_hold] == 0} {
  fail "the scan_en network has no timed path, so its latency is unknown"
  set sinks {}
} else {
  set port_latest [get_property [lindex [get_property [lindex $enable_setup 0] points] 0] arrival]
  set port_earliest [get_property [lindex [get_property [lindex $enable_hold 0] points] 0] arrival]
}
set latest -1e9
set earliest 1e9
set worst_slew 0
foreach pin $sinks {
  set latest [expr {max($latest, [get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
  set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set buffers 0
set pending [get_nets -of_objects $scan_enable]
set seen {}
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {![regexp {__(buf|inv|clkbuf|clkinv|bufbuf)_} [get_property $cell ref_name]]} continue
    if {[name $cell] in $seen} continue
    lappend seen [name $cell]
    incr buffers
    lappend pending {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  }
}
say "scan_en network: [llength $flop_pins] scan flop SE pins, [llength $gate_pins] clock gate SCE pins, $buffers buffers and inverters"
if {[llength $sinks] == 0 || $buffers == 0} {
  fail "the scan_en network has no timed sink or no buffer"
} else {
  say [format "scan_en latency from the port: %.3f to %.3f ns; worst slew at the pins %.3f ns" \
    [expr {$earliest - $port_earliest}] [expr {$latest - $port_latest}] $worst_slew]
}
say ""

path_rows "hold paths, ring_clk to clk (buffers and delay cells on each)" $ring_to_core_hold 10
path_rows "worst hold paths, clk to ring_clk" $core_to_ring_hold 5
path_rows "worst hold paths from scan_en" $enable_hold 5
path_rows "worst setup paths from scan_en" $enable_setup 5

if {$report ne ""} {
  file mkdir [file dirname $report]
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  report_checks -from [get_clocks ring_clk] -to [get_clocks clk] -path_delay min -format full_clock_expanded -digits 3 \
    > [file rootname $report]_crossing_hold.txt
  report_checks -from $scan_enable -path_delay min -format full_clock_expanded -digits 3 > [file rootname $report]_scan_en_hold.txt
}
if {[llength $failures] > 0} {
  puts "SHIFT TIMING FAIL at $corner: [llength $failures] classes"
  exit 1
}
puts "SHIFT TIMING PASS at $corner"
