source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set stage_dir $build_dir/netlist
file mkdir $stage_dir/reports

# DESIGN
read_libraries
read_db $::env(ECO1_START)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]
source $build_dir/patch/patch.tcl
set prefix eco1_
set scan_flop sky130_fd_sc_hd__sdfxtp_1
set tie_cell sky130_fd_sc_hd__conb_1
set buffer_pattern {__(buf|clkbuf|bufbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$}

# Flattened instance names keep their brackets escaped in the database.
proc db_name {name} { string map {[ \\[ ] \\]} $name }

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} { error "no instance $name in the start database" }
  return $inst
}

proc signal_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "NULL" }
  return $net
}

proc is_buffer {inst} { regexp $::buffer_pattern [[$inst getMaster] getName] }
proc is_scan_element {inst} { regexp {__(sdfxtp|dlxtn)_} [[$inst getMaster] getName] }
proc is_diode {inst} { string match *__diode_* [[$inst getMaster] getName] }

proc input_iterms {inst} {
  lmap iterm [$inst getITerms] { if {[$iterm isInputSignal] && [signal_net $iterm] ne "NULL"} { set iterm } else continue }
}

proc output_iterms {inst} {
  lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }
}

# START CELLS
set start_cells {}
foreach inst [$block getInsts] {
  if {[string match *__fill_* [[$inst getMaster] getName]]} continue
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
remove_fillers

# NET TERMS
# Each signal net's pins before and after the edit; the nets whose pins differ are the ones to route again.
proc net_terms {} {
  set terms {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
    dict set terms [$net getName] [lsort $pins]
  }
  return $terms
}
set terms_before [net_terms]

# The scan enable tree is under dont_touch, which also bars connecting and disconnecting its pins. It is lifted
# for the edit and set again at the end.
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# ADDED REGISTERS
set flop_master [$db findMaster $scan_flop]
set new_cells {}
set added_flops {}
foreach entry $patch_added {
  lassign $entry name clock module reference
  set inst [odb::dbInst_create $block $flop_master [db_name $name]]
  set q_name [db_name [regsub {\$.*$} $name ""]]
  if {[$block findNet $q_name] ne "NULL"} { set q_name $prefix$q_name }
  [$inst findITerm Q] connect [odb::dbNet_create $block $q_name]
  lappend new_cells $inst
  lappend added_flops [list $inst $clock $module $reference]
}

# NET REFERENCES
set tie_count 0
proc resolve {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
      return $net
    }
    register {
      set net [signal_net [[find_inst $name] findITerm Q]]
      if {$net eq "NULL"} { error "register $name has no output net" }
      return $net
    }
    pin {
      set net [signal_net [[find_inst $name] findITerm $pin]]
      if {$net eq "NULL"} { error "pin $name/$pin has no net" }
      return $net
    }
    port {
      # An input port's own buffer is taken where it has one, so that the port keeps a single load.
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set net [signal_net [lindex [output_iterms [[lindex $loads 0] getInst]] 0]]
      }
      return $net
    }
    one - zero {
      set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_cell] $::prefix[format tie%d $::tie_count]]
      incr ::tie_count
      lappend ::new_cells $tie
      set net [odb::dbNet_create $block [$tie getName]_[expr {$kind eq "one" ? "hi" : "lo"}]]
      [$tie findITerm [expr {$kind eq "one" ? "HI" : "LO"}]] connect $net
      return $net
    }
  }
  error "unknown reference $reference"
}

# CONE GATES
foreach entry $patch_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend new_cells $inst
  foreach {pin reference} $connections { [$inst findITerm $pin] connect [resolve $reference] }
}

# DATA PINS
set swept_nets {}
foreach entry $patch_changed {
  lassign $entry name reference
  set data [[find_inst $name] findITerm D]
  lappend swept_nets [[$data getNet] getName]
  $data disconnect
  $data connect [resolve $reference]
}
foreach entry $added_flops {
  lassign $entry inst clock module reference
  [$inst findITerm D] connect [resolve $reference]
}

# SCAN PATH
# Each scan element's predecessor is found by tracing its scan input back through buffers and delay cells to a
# flop, the lockup latch or a scan input port.
proc scan_input {inst} { $inst findITerm [expr {[string match *__dlxtn_* [[$inst getMaster] getName]] ? "D" : "SCD"}] }

proc trace_back {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return [list none ""] }
    set inst [$driver getInst]
    if {[is_scan_element $inst]} { return [list inst $inst] }
    if {![is_buffer $inst]} { return [list none [$inst getName]] }
    set net [signal_net [lindex [input_iterms $inst] 0]]
  }
}

proc read_chains {} {
  set block [ord::get_db_block]
  set next {}
  foreach inst [$block getInsts] {
    if {![is_scan_element $inst] || [signal_net [scan_input $inst]] eq "NULL"} continue
    lassign [trace_back [signal_net [scan_input $inst]]] kind source
    if {$kind eq "none"} { error "scan input of [$inst getName] traces to no scan element" }
    if {[dict exists $next $source]} { error "two scan elements follow $source" }
    dict set next $source $inst
  }
  set chains {}
  for {set chain 0} {$chain < $::scan_chains} {incr chain} {
    set order {}
    set element "scan_in\[$chain\]"
    while {[dict exists $next $element]} {
      set element [dict get $next $element]
      lappend order $element
    }
    lassign [trace_back [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind last
    if {$kind ne "inst" || $last ne [lindex $order end]} { error "chain $chain does not end at scan_out\[$chain\]" }
    lappend chains $order
  }
  return $chains
}

proc chain_length {order} { llength [lmap inst $order { if {[string match *__dlxtn_* [[$inst getMaster] getName]]} continue else { set inst } }] }

set chains [read_chains]
set lengths_before [lmap order $chains { chain_length $order }]

# REMOVED REGISTERS
# The successor's scan input takes the net that fed the removed flop's, and the flop's own scan path is swept.
set removed {}
foreach name $patch_removed {
  set inst [find_inst $name]
  set successor ""
  foreach order $chains {
    set position [lsearch -exact $order $inst]
    if {$position >= 0} { set successor [lindex $order [expr {$position + 1}]] }
  }
  if {$successor eq ""} { error "removed register $name ends its chain" }
  set scan_in [signal_net [scan_input $inst]]
  set input [scan_input $successor]
  lappend swept_nets [[$input getNet] getName]
  $input disconnect
  $input connect $scan_in
  foreach iterm [$inst getITerms] {
    set net [signal_net $iterm]
    if {$net ne "NULL"} { lappend swept_nets [$net getName] }
  }
  lappend removed [list $name [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  set chains [read_chains]
}

# SWEEP
# Gates, buffers and delay cells whose outputs reach no load go, with the antenna diodes on their nets, and then
# the cells that fed only them.
set swept {}
proc sweep {names} {
  set block [ord::get_db_block]
  set pending $names
  while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    if {[llength [real_loads $net]] > 0} continue
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(sdfxtp|dlxtn|sdlclkp)_} $master] || [[$inst getMaster] isBlock]} continue
      set live 0
      foreach output [output_iterms $inst] {
        set other [$output getNet]
        if {$other ne "NULL" && $other ne $net && [llength [real_loads $other]] > 0} { set live 1 }
      }
      if {$live} continue
      foreach input [input_iterms $inst] { lappend pending [[$input getNet] getName] }
      lappend ::swept [list [$inst getName] $master]
      odb::dbInst_destroy $inst
    }
    foreach iterm [$net getITerms] {
      set diode [$iterm getInst]
      if {[is_diode $diode]} {
        lappend ::swept [list [$diode getName] [[$diode getMaster] getName]]
        odb::dbInst_destroy $diode
      }
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
  }
}

proc real_loads {net} {
  lmap iterm [$net getITerms] { if {[$iterm isInputSignal] && ![is_diode [$iterm getInst]]} { set iterm } else continue }
}
sweep $swept_nets
set swept_nets {}

# FIRST PLACES
# Each new cell starts at the mean place of the cells it is wired to: the drivers of its inputs and the loads of
# its outputs, new cells among them, so that a cone settles between its sources and its register.
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set is_new {}
foreach inst $new_cells { dict set is_new [$inst getName] 1 }
set neighbours {}
foreach inst $new_cells {
  set list {}
  foreach iterm [input_iterms $inst] {
    if {[string match *CLK [[$iterm getMTerm] getName]] || [[$iterm getMTerm] getName] in {SCD SCE}} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} { lappend list [$driver getInst] }
  }
  foreach iterm [output_iterms $inst] {
    set net [signal_net $iterm]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [$load getInst] ne $inst && [[$load getMTerm] getName] ni {SCD}} { lappend list [$load getInst] }
    }
  }
  dict set neighbours [$inst getName] $list
}
proc mean_place {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set place {}
foreach inst $new_cells {
  set points {}
  foreach other [dict get $neighbours [$inst getName]] {
    if {![dict exists $is_new [$other getName]]} { lappend points [center $other] }
  }
  if {[llength $points] > 0} { dict set place [$inst getName] [mean_place $points] }
}
set default_place [mean_place [dict values $place]]
foreach inst $new_cells {
  if {![dict exists $place [$inst getName]]} { dict set place [$inst getName] $default_place }
}
for {set round 0} {$round < 30} {incr round} {
  set next_place {}
  foreach inst $new_cells {
    set points {}
    foreach other [dict get $neighbours [$inst getName]] {
      lappend points [expr {[dict exists $is_new [$other getName]] ? [dict get $place [$other getName]] : [center $other]}]
    }
    dict set next_place [$inst getName] [expr {[llength $points] ? [mean_place $points] : [dict get $place [$inst getName]]}]
  }
  set place $next_place
}
foreach inst $new_cells {
  lassign [dict get $place [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# CLOCK AND SCAN ENABLE
# A new flop takes the clock leaf net and the scan enable net of the nearest flop of its own module whose clock
# traces through buffers alone to the same clock port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {![regexp {__(clk)?(buf|inv)_|__clkinvlp_} [[$inst getMaster] getName]]} { return "" }
    set net [signal_net [lindex [input_iterms $inst] 0]]
  }
}
set added_names [lmap entry $added_flops { [lindex $entry 0] getName }]
set clock_of {}
foreach entry $added_flops {
  lassign $entry inst clock module
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach other [$block getInsts] {
    if {![string match *__sdfxtp_* [[$other getMaster] getName]] || [$other getName] in $added_names} continue
    if {![string match $module.* [$other getName]]} continue
    lassign [center $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set clock_net [signal_net [$other findITerm CLK]]
    if {![dict exists $clock_of [$clock_net getName]]} { dict set clock_of [$clock_net getName] [clock_port $clock_net] }
    if {[dict get $clock_of [$clock_net getName]] ne $clock} continue
    set best $other
    set best_distance $distance
  }
  if {$best eq ""} { error "no flop of $module on $clock near [$inst getName]" }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
  puts "clock: [$inst getName] on [[[$best findITerm CLK] getNet] getName] from [$best getName]"
}

# LEGALIZATION
# Only the new cells move: every start cell is locked, with the padding of the frozen flow.
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $is_new [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
apply_padding
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} continue
  lassign [dict get $start_cells $name] master x y orient
  if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} { incr moved }
}
if {$moved > 0} { error "$moved start cells moved in legalization" }

# SCAN INSERTION
# A ring flop goes between the two neighbours of chain 0's ring section where it adds the least wire, and a core
# flop between two core flops of the chain where the added wire and the wire of the passes that balancing will
# need are least. The flop takes the net of the successor's scan input, and the successor takes the flop's
# output. Ring flops go first, since only chain 0 can take them.
proc subsets {count size} {
  if {$size == 0} { return [list {}] }
  if {$count < $size} { return {} }
  set result {}
  foreach rest [subsets [expr {$count - 1}] [expr {$size - 1}]] { lappend result [concat $rest [expr {$count - 1}]] }
  concat $result [subsets [expr {$count - 1}] $size]
}

# The passes between neighbouring chains that balance the given lengths with the least scan wire, each pass
# costing the distance from the end of one chain to the start of the next; returns the cost and the flow over
# each border.
proc balance_plan {chains lengths} {
  set count [llength $lengths]
  set total [tcl::mathop::+ {*}$lengths]
  set borders {}
  for {set chain 0} {$chain < $count - 1} {incr chain} {
    lappend borders [distance [lindex $chains $chain end] [lindex $chains [expr {$chain + 1}] 0]]
  }
  set base [expr {$total / $count}]
  set plan ""
  foreach longer [lsort [subsets $count [expr {$total % $count}]]] {
    set flow {}
    set sum 0
    set cost 0
    for {set chain 0} {$chain < $count - 1} {incr chain} {
      incr sum [expr {[lindex $lengths $chain] - $base - ($chain in $longer)}]
      lappend flow $sum
      incr cost [expr {abs($sum) * [lindex $borders $chain]}]
    }
    if {$plan eq "" || $cost < [lindex $plan 0]} { set plan [list $cost $flow] }
  }
  return $plan
}

proc distance {a b} {
  lassign [center $a] ax ay
  lassign [center $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}
set domains {}
proc domain {inst} {
  set net [signal_net [$inst findITerm [expr {[string match *__dlxtn_* [[$inst getMaster] getName]] ? "GATE_N" : "CLK"}]]]
  set key [$net getName]
  if {![dict exists $::domains $key]} { dict set ::domains $key [clock_source $net] }
  dict get $::domains $key
}
proc clock_source {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set inst [[$net getFirstOutput] getInst]
    set input [expr {[string match *__sdlclkp_* [[$inst getMaster] getName]] ? "CLK" : [[[lindex [input_iterms $inst] 0] getMTerm] getName]}]
    set net [signal_net [$inst findITerm $input]]
  }
}
set flop_total [expr {[tcl::mathop::+ {*}[lmap order $chains { chain_length $order }]] + [llength $added_flops]}]
set inserted {}
foreach entry [lsort -command {apply {{a b} { expr {([lindex $b 1] eq "ring_clk") - ([lindex $a 1] eq "ring_clk")}}}} $added_flops] {
  lassign $entry flop clock
  set lengths [lmap order $chains { chain_length $order }]
  set best ""
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set trial [lreplace $lengths $chain $chain [expr {[lindex $lengths $chain] + 1}]]
    set passes [lindex [balance_plan $chains $trial] 0]
    for {set position 1} {$position < [llength $order]} {incr position} {
      set a [lindex $order [expr {$position - 1}]]
      set b [lindex $order $position]
      if {[string match *__dlxtn_* [[$a getMaster] getName]]} continue
      if {[domain $a] ne $clock || [domain $b] ne $clock} continue
      if {$clock eq "ring_clk" && $chain != 0} continue
      set wire [expr {[distance $a $flop] + [distance $flop $b] - [distance $a $b]}]
      set cost [expr {$wire + $passes}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $chain $b $wire] }
    }
  }
  lassign $best cost chain successor wire
  set input [scan_input $successor]
  set net [$input getNet]
  [$flop findITerm SCD] connect $net
  $input disconnect
  $input connect [signal_net [$flop findITerm Q]]
  lappend inserted [list [$flop getName] $chain [format %.1f [expr {$wire / double($dbu)}]]]
  set chains [read_chains]
}

# CHAIN BALANCE
# A chain ends in the lower half of its band and the next one starts in the upper half of the band below, both at
# the west edge, so flops pass from one chain to the next there: the last flop of chain k becomes the first of
# chain k+1, or the reverse. The chains that get one flop over the mean are chosen for the least scan wire.
proc out_buffer_input {chain} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
  while {1} {
    set inst [[$net getFirstOutput] getInst]
    set input [lindex [input_iterms $inst] 0]
    set source [[$input getNet] getFirstOutput]
    if {[is_scan_element [$source getInst]]} { return $input }
    set net [$input getNet]
  }
}
proc first_stage {inst} {
  if {![string match *__sdfxtp_* [[$inst getMaster] getName]]} { return 0 }
  lassign [trace_back [signal_net [$inst findITerm D]]] kind source
  if {$kind eq "port"} { return 1 }
  expr {$kind eq "inst" && [domain $source] ne [domain $inst]}
}
set plan [balance_plan $chains [lmap order $chains { chain_length $order }]]
set moves {}
lassign $plan pass_count flow
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
  set count [lindex $flow $chain]
  set next [expr {$chain + 1}]
  for {set pass 0} {$pass < abs($count)} {incr pass} {
    set upper [lindex $chains $chain]
    set lower [lindex $chains $next]
    set first [lindex $lower 0]
    set end_output [out_buffer_input $chain]
    if {$count > 0} {
      set moving [lindex $upper end]
      set new_end [lindex $upper end-1]
      set head [scan_input $first]
      set head_net [$head getNet]
      set input [scan_input $moving]
      lappend swept_nets [[$input getNet] getName]
      $input disconnect
      $input connect $head_net
      $head disconnect
      $head connect [signal_net [$moving findITerm Q]]
      set wire [expr {[distance $moving $first]}]
    } else {
      set moving $first
      set new_end $first
      set second [scan_input [lindex $lower 1]]
      set input [scan_input $moving]
      set head_net [$input getNet]
      lappend swept_nets [[$second getNet] getName]
      $second disconnect
      $second connect $head_net
      $input disconnect
      $input connect [signal_net [[lindex $upper end] findITerm Q]]
      set wire [expr {[distance $moving [lindex $upper end]]}]
    }
    if {[first_stage $new_end]} { error "chain $chain would end on a synchronizer's first stage, [$new_end getName]" }
    $end_output disconnect
    $end_output connect [signal_net [$new_end findITerm Q]]
    lappend moves [list [$moving getName] $chain [expr {$count > 0 ? $next : $chain}] [format %.1f [expr {$wire / double($dbu)}]]]
    set chains [read_chains]
  }
}
sweep $swept_nets
set chains [read_chains]

# CHECKS
set undriven {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  if {[llength $loads] > 0 && [$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} { lappend undriven [$net getName] }
}
if {[llength $undriven] > 0} { error "nets without a driver: [lrange $undriven 0 20]" }
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} { error "open input [$inst getName]/[[$iterm getMTerm] getName]" }
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} { $net setDoNotTouch 1 }
}
global_connect
check_placement -verbose

# CHAIN LIST
set log [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set ring [llength [lmap inst $order { if {[domain $inst] eq "ring_clk" && [string match *__sdfxtp_* [[$inst getMaster] getName]]} { set inst } else continue }]]
  set lockup [llength [lmap inst $order { if {[string match *__dlxtn_* [[$inst getMaster] getName]]} { set inst } else continue }]]
  puts $log [format "chain %d flops %d ring %d lockup %d" $chain [chain_length $order] $ring $lockup]
}
close $log

# REPORT
set report [open $stage_dir/reports/netlist.txt w]
set kinds {}
foreach inst $new_cells { dict incr kinds [[$inst getMaster] getName] }
puts $report "cells added [llength $new_cells], removed [expr {[llength $removed] + [llength $swept]}], start cells moved $moved"
puts $report "\nadded by kind"
foreach master [lsort [dict keys $kinds]] { puts $report "  $master [dict get $kinds $master]" }
puts $report "\nremoved registers"
foreach entry $removed { puts $report "  [join $entry { }]" }
puts $report "\nswept"
foreach entry [lsort -index 1 $swept] { puts $report "  [join $entry { }]" }
puts $report "\nscan insertions (flop, chain, added wire um)"
foreach entry $inserted { puts $report "  [join $entry { }]" }
puts $report "\nchain passes (flop, upper chain, chain it joins, scan wire um)"
foreach entry $moves { puts $report "  [join $entry { }]" }
puts $report "\nchain lengths before [join $lengths_before { }], after [join [lmap order $chains { chain_length $order }] { }]"
close $report
set handle [open $stage_dir/reports/netlist.txt]
puts [read $handle]
close $handle

# TOUCHED NETS
set terms_after [net_terms]
set touched [open $stage_dir/touched_nets.txt w]
set touched_count 0
dict for {name pins} $terms_after {
  if {![dict exists $terms_before $name] || [dict get $terms_before $name] ne $pins} {
    puts $touched $name
    incr touched_count
  }
}
close $touched
puts "nets with changed pins: $touched_count"

write_db $build_dir/1_netlist.odb
write_def $build_dir/1_netlist.def
write_verilog $build_dir/1_netlist.v
