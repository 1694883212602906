set platform $::env(FLOW_HOME)/platforms/sky130hd
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "build/flow/final/millau_t1.def"}]
set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss"}]
set libraries {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}

# LIMITS
set insertion_limit 4.0
set insertion_target 3.5
set skew_limit 0.7
set skew_target 0.5
set port_spread_limit 0.5

# DESIGN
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
if {$spef ne ""} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# LATENCY AT EACH REGISTER
# A register's latency is midway between its early and late arrival, so that the OCV derates cancel. SRAMs and
# clock gates are no sinks of the tree.
proc latencies {clock} {
  set found {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match sky130_sram_* [get_property $cell ref_name]] || [string match *sdlclkp* [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    dict set found [get_full_name $cell] [expr {($early + $late) / 2}]
  }
  return $found
}

# Registers that a data port reaches or that reach one.
proc port_registers {clock} {
  set clock_ports {}
  foreach other [all_clocks] {
    foreach source [get_property $other sources] { lappend clock_ports [get_full_name $source] }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $clock_ports || [string match scan_* [get_full_name $port]]} continue
    lappend inputs $port
  }
  set outputs [lmap port [all_outputs] { if {[string match scan_* [get_full_name $port]]} continue; set port }]
  set names {}
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} { lappend names [get_full_name [get_cells -of_objects $pin]] }
  }
  foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} { lappend names [get_full_name [get_cells -of_objects $pin]] }
  }
  return [lsort -unique $names]
}

# REPORT
set failures {}
puts [format "%-10s %-4s %8s %8s %8s %8s %8s %12s" clock corner sinks min_ns mean_ns max_ns skew_ns port_spread_ns]
foreach clock {clk ring_clk} {
  set found [latencies $clock]
  if {[dict size $found] == 0} {
    lappend failures "$clock reaches no register"
    continue
  }
  set values [dict values $found]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set spread 0.0
  set widest ""
  set ports 0
  foreach name [port_registers $clock] {
    if {![dict exists $found $name]} continue
    incr ports
    set off [expr {abs([dict get $found $name] - $mean)}]
    if {$off > $spread} { set spread $off; set widest $name }
  }
  puts [format "%-10s %-4s %8d %8.3f %8.3f %8.3f %8.3f %12.3f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}] $spread]
  if {$ports == 0} { lappend failures "$clock has no register on a port path" }
  if {$widest ne ""} { puts "  widest port register: $widest" }
  if {$high > $insertion_limit} { lappend failures [format "%s insertion delay %.3f ns over the limit of %.1f ns" $clock $high $insertion_limit] }
  if {$high - $low > $skew_limit} { lappend failures [format "%s skew %.3f ns over the limit of %.1f ns" $clock [expr {$high - $low}] $skew_limit] }
  if {$spread > $port_spread_limit} { lappend failures [format "%s port register %.3f ns from the mean, over %.1f ns" $clock $spread $port_spread_limit] }
  if {$high > $insertion_target} { puts [format "  insertion delay over the target of %.1f ns" $insertion_target] }
  if {$high - $low > $skew_target} { puts [format "  skew over the target of %.1f ns" $skew_target] }
}

foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "clock report $corner: limits met"
