source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_checkpoint 4_place_global
set block [ord::get_db_block]
set db [ord::get_db]

# The source of a net, traced back through buffers, inverters and clock gates: a port name or a flop.
proc source_of {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dfxtp_} $master]} { return $inst }
    if {[regexp {__(clk)?(buf|inv)_|__sdlclkp_} $master]} {
      set input [expr {[string match *sdlclkp* $master] ? "CLK" : "A"}]
      set net [[$inst findITerm $input] getNet]
    } else {
      return ""
    }
  }
}

# SCAN FLOPS
# Each flop's domain is the clock port that its clock pin traces back to. A synchronizer's first stage is a
# flop whose data comes from a port or from a flop of the other domain, and no chain may end on one.
# Spare flip-flops, where the settings name their prefix, stay out of the chains.
set domain {}
foreach inst [$block getInsts] {
  if {[info exists spare_prefix] && [string match $spare_prefix* [$inst getName]]} continue
  if {[regexp {__sdfxtp_} [[$inst getMaster] getName]]} {
    dict set domain $inst [source_of [[$inst findITerm CLK] getNet]]
  }
}
set first_stage {}
dict for {inst clock} $domain {
  set data [source_of [[$inst findITerm D] getNet]]
  if {$data eq ""} continue
  if {![dict exists $domain $data] || [dict get $domain $data] ne $clock} { dict set first_stage $inst 1 }
}
set ring_flops [dict keys [dict filter $domain value ring_clk]]
set core_flops [dict keys [dict filter $domain value clk]]
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
if {$total != [dict size $domain]} { error "scan flops on neither clk nor ring_clk" }

proc x_of {inst} { lindex [$inst getLocation] 0 }
proc y_of {inst} { lindex [$inst getLocation] 1 }
proc by_x {a b} { expr {[x_of $a] - [x_of $b]} }
proc by_y {a b} { expr {[y_of $b] - [y_of $a]} }

# CHAIN ORDER
# The core flops are dealt into eight horizontal bands from north to south, one chain a band. A chain runs east
# along the upper half of its band and back west along the lower half, so both ends lie near the west pins.
# The ring flops, all in the west region, open chain 0 ahead of a lockup latch.
set core_sorted [lsort -command by_y $core_flops]
set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
  if {$chain == 0} { set length [expr {$length - [llength $ring_flops]}] }
  set band [lrange $core_sorted $taken [expr {$taken + $length - 1}]]
  incr taken $length
  set half [expr {[llength $band] / 2}]
  set order [concat [lsort -command by_x [lrange $band 0 [expr {$half - 1}]]] \
                    [lreverse [lsort -command by_x [lrange $band $half end]]]]
  for {set last [expr {[llength $order] - 1}]} {$last > 0 && [dict exists $first_stage [lindex $order $last]]} {incr last -1} {}
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  lappend chains $order
}

proc q_net {inst} {
  set iterm [$inst findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
  }
  return [$iterm getNet]
}

# STITCH
set lockup_master [$db findMaster $lockup_cell]
set length_log [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops [lindex $chains $chain]
  if {$chain == 0 && [llength $ring_flops]} {
    set ring_order [lsort -command by_x $ring_flops]
    # The lockup latch takes the last ring flop's output, so that flop may not be a synchronizer's first stage.
    for {set last [expr {[llength $ring_order] - 1}]} {$last > 0 && [dict exists $first_stage [lindex $ring_order $last]]} {incr last -1} {}
    set ring_order [concat [lreplace $ring_order $last $last] [list [lindex $ring_order $last]]]
    foreach inst $ring_order {
      [$inst findITerm SCD] connect $previous
      set previous [q_net $inst]
    }
    set last_ring [lindex $ring_order end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm GATE_N] connect [[$last_ring findITerm CLK] getNet]
    set previous [odb::dbNet_create $block scan_lockup_${chain}_q]
    [$lockup findITerm Q] connect $previous
    $lockup setLocation [x_of $last_ring] [y_of $last_ring]
    $lockup setPlacementStatus PLACED
  }
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [q_net $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  set tie [$out getNet]
  $out disconnect
  $out connect $previous
  if {[llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set tie_cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
    if {[llength [lmap iterm [$tie_cell getITerms] { if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { set iterm } else continue }]] == 0} {
      odb::dbInst_destroy $tie_cell
    }
  }
  set ring_count [expr {$chain == 0 ? [llength $ring_flops] : 0}]
  puts $length_log [format "chain %d flops %d ring %d lockup %d" $chain [expr {[llength $flops] + $ring_count}] $ring_count [expr {$ring_count > 0}]]
}
close $length_log

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate. Its case analysis would keep repair off the net, so the port's
# nets are buffered explicitly under a fanout limit.
set_max_fanout $scan_enable_fanout [current_design]
repair_design -case_ports
global_connect

save_checkpoint 5_scan_stitch
