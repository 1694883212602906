source flow/settings.tcl
set placed_def [expr {[info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$build_dir/5_scan_stitch.def"}]
set failures {}
proc expect {condition text} {
  if {![uplevel 1 [list expr $condition]]} { lappend ::failures $text }
}

# FLOW SETTINGS
if {![info exists die_size] && ![info exists die_area_max]} {
  expect {abs($utilization - 0.44) < 0.001} "utilization setting $utilization, not 0.44"
}
expect {$macro_channel >= 40.0} "macro channel setting $macro_channel um, under 40"
expect {$scan_chains == 8} "scan chain setting $scan_chains, not 8"
expect {$signal_layers eq "met1-met4"} "signal layers $signal_layers, not met1-met4"
expect {$clock_layers eq "met3-met4"} "clock layers $clock_layers, not met3-met4"

# STARTING UTILIZATION
# Measured by the project's own script on the floorplan after the scan swap.
set measured [exec [info nameofexecutable] -exit -no_splash scripts/utilization.tcl 2>@1]
if {[regexp {starting utilization ([0-9.]+) %} $measured -> percent]} {
  if {[info exists die_size] || [info exists die_area_max]} {
    # A grade with a fixed outline records its starting utilization under the ceiling of its specification.
    expect {$percent <= 100 * $utilization_ceiling} [format "starting utilization %s %%, over the ceiling of %.1f %%" $percent [expr {100 * $utilization_ceiling}]]
    puts [format "starting utilization %s %% (ceiling %.1f %%)" $percent [expr {100 * $utilization_ceiling}]]
  } else {
    expect {abs($percent - 44.0) <= 0.5} "starting utilization $percent %, not 44 % within 0.5"
  }
} else {
  lappend failures "starting utilization not measured"
}

# PLACED DESIGN
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set channel [expr {round(40.0 * $dbu)}]

# OUTLINE
# An outline from an area goal stays within it, at three times as wide as high within the tolerance.
if {[info exists die_area_max]} {
  set width [expr {[$die dx] / double($dbu)}]
  set height [expr {[$die dy] / double($dbu)}]
  expect {$width * $height <= $die_area_max} "die $width x $height um, over $die_area_max um2"
  expect {abs($width / $height / $aspect_ratio - 1) <= $aspect_tolerance} \
    "die $width x $height um, aspect [format %.4f [expr {$width / $height}]], not $aspect_ratio within $aspect_tolerance"
  puts [format "outline %.2f x %.2f um, %.0f um2, aspect %.4f" $width $height [expr {$width * $height}] [expr {$width / $height}]]
}
if {[info exists die_size]} {
  lassign $die_size width height
  expect {[$die xMin] == 0 && [$die yMin] == 0 && [$die xMax] == round($width * $dbu) && [$die yMax] == round($height * $dbu)} \
    "die [$die xMax] x [$die yMax] dbu, not $width x $height um"
}

# MACROS AND CHANNELS
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
expect {[llength $macros] == 9 || [llength $macros] == 6} "[llength $macros] macros"
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set name [$macro getName]
  set row [expr {[$box yMin] < $middle ? "south" : "north"}]
  set wanted [expr {$row eq "south" ? "R0" : "MX"}]
  expect {[$macro getOrient] eq $wanted} "$name in the $row row is [$macro getOrient], not $wanted"
  expect {[$macro getPlacementStatus] in {FIRM LOCKED COVER}} "$name is not fixed"
  expect {[$box xMin] - [$core xMin] >= $channel && [$core xMax] - [$box xMax] >= $channel} "$name within 40 um of the core's west or east edge"
  expect {[$box yMin] - [$core yMin] >= $channel && [$core yMax] - [$box yMax] >= $channel} "$name within 40 um of the core's north or south edge"
  foreach other $macros {
    if {$other eq $macro} continue
    set gap_x [expr {max([[$other getBBox] xMin] - [$box xMax], [$box xMin] - [[$other getBBox] xMax])}]
    set gap_y [expr {max([[$other getBBox] yMin] - [$box yMax], [$box yMin] - [[$other getBBox] yMax])}]
    expect {max($gap_x, $gap_y) >= $channel} "$name within 40 um of [$other getName]"
  }
  set guarded 0
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= max([$core xMin], [$box xMin] - $channel) && [$area xMax] >= min([$core xMax], [$box xMax] + $channel)
        && [$area yMin] <= max([$core yMin], [$box yMin] - $channel) && [$area yMax] >= min([$core yMax], [$box yMax] + $channel)} {
      set guarded 1
    }
  }
  expect {$guarded} "no placement blockage over the 40 um channel of $name"
}

# PINS
set west {clk rst_n ring_clk ring_rst_n in_* ring_in_* scan_*}
set east {out_* ring_out_*}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set side ""
  foreach pattern $west { if {[string match $pattern $name]} { set side west } }
  foreach pattern $east { if {[string match $pattern $name]} { set side east } }
  expect {$side ne ""} "port $name has no assigned edge"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {$side eq "west" ? [$die xMin] : [$die xMax]}]
      expect {[$box xMin] == $x || [$box xMax] == $x} "port $name is not on the $side edge"
      expect {[[$box getTechLayer] getName] eq "met3"} "port $name is on [[$box getTechLayer] getName], not met3"
    }
  }
}

# ROUTING LAYERS
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] > 4 && [$net getSigType] ni {POWER GROUND}} { lappend failures "signal net [$net getName] on [[$box getTechLayer] getName]" }
    }
  }
}

# SCAN CHAINS
# A chain is followed from scan_in through each scan data pin, lockup latch and repair buffer to scan_out.
proc trace {net through} {
  while {1} {
    foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { return port:[$bterm getName] } }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dfxtp_} $master]} { return $inst }
    if {![regexp $through $master]} { return "" }
    set net [[$inst findITerm [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]] getNet]
  }
}
proc clock_root {inst} { trace [[$inst findITerm CLK] getNet] {__(clk)?(buf|inv)_|__sdlclkp_} }
proc first_stage {inst} {
  set source [trace [[$inst findITerm D] getNet] {__(buf|inv|dlygate)}]
  if {$source eq ""} { return 0 }
  if {[string match port:* $source]} { return 1 }
  expr {[clock_root $source] ne [clock_root $inst]}
}
proc next_scan_pin {net} {
  set found {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} continue
    if {$pin eq "SCD" || ([string match *dlxtn* [$master getName]] && $pin eq "D")} { lappend found $iterm }
    # A bufinv inverts and has no X output, so no chain passes it.
    set output_pin [[$iterm getInst] findITerm X]
    if {[regexp {__(buf|dlygate|clkbuf)} [$master getName]] && $output_pin ne "NULL"} {
      set output [$output_pin getNet]
      if {$output ne "NULL"} { lappend found {*}[next_scan_pin $output] }
    }
  }
  return $found
}
proc reaches_port {net name} {
  foreach bterm [$net getBTerms] { if {[$bterm getName] eq $name} { return 1 } }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output_pin [$inst findITerm X]
    if {![$iterm isOutputSignal] && [regexp {__(buf|dlygate|clkbuf)} [[$inst getMaster] getName]] && $output_pin ne "NULL"} {
      set output [$output_pin getNet]
      if {$output ne "NULL" && [reaches_port $output $name]} { return 1 }
    }
  }
  return 0
}
set on_chain {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set previous_clock ""
  set latched 0
  while {1} {
    set pins [next_scan_pin $net]
    if {[llength $pins] != 1} break
    set inst [[lindex $pins 0] getInst]
    if {[string match *dlxtn* [[$inst getMaster] getName]]} {
      set latched 1
    } else {
      set clock [clock_root $inst]
      expect {$previous_clock eq "" || $clock eq $previous_clock || $latched} "chain $chain joins $previous_clock to $clock at [$inst getName] without a lockup latch"
      set previous_clock $clock
      set latched 0
      dict set on_chain $inst $chain
      incr length
      set last $inst
    }
    set net [[$inst findITerm Q] getNet]
  }
  expect {[reaches_port $net "scan_out\[$chain\]"]} "chain $chain does not reach scan_out\[$chain\]"
  expect {![first_stage $last]} "chain $chain ends on a synchronizer's first stage [$last getName]"
  lappend lengths $length
}
set flops [llength [lmap inst [$block getInsts] {
  if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} continue
  if {[regexp {__sdfxtp_} [[$inst getMaster] getName]]} { set inst } else continue }]]
# A spare flip-flop on a chain is counted by name.
if {[info exists spare_prefix]} {
  dict for {inst chain} $on_chain {
    expect {![string match $spare_prefix* [$inst getName]]} "spare [$inst getName] on chain $chain"
  }
}
expect {[dict size $on_chain] == $flops} "[dict size $on_chain] of $flops scan flops on the chains"
expect {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 2} "chain lengths $lengths differ by more than 2"

# VERDICT
puts "chains: $lengths"
puts [lindex [split $measured \n] end]
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
  puts "floorplan check: [llength $failures] failures"
  exit 1
}
puts "floorplan check: passed"
