source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set stage_dir $build_dir/cts
file mkdir $stage_dir/reports

# SCENES
# Both modes at both corners, so that repair sees shift-mode hold too. The SRAM views are typical only and
# serve both corners.
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [list $slow_lib $fast_lib {*}$sram_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build_dir/6_place_detail.odb
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [list $slow_lib {*}$sram_libs]
  define_scene ${mode}_ff -mode $mode -liberty [list $fast_lib {*}$sram_libs]
}
set_mode func
set_dont_use $dont_use
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# TAP REGIONS
# One region for each engine slice, bounded halfway across the channels between slices, and one each for the
# west and east ends of the core. An SRAM's clock pins belong to its own slice, even where they stand in the
# channel outside it.
set slices {}
set slice_of {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set key [lsearch -inline -regexp [split [$inst getName] .] {[0-9]}]
  dict set slice_of $inst $key
  set box [$inst getBBox]
  set low [$box xMin]
  set high [$box xMax]
  if {[dict exists $slices $key]} {
    lassign [dict get $slices $key] old_low old_high
    set low [expr {min($low, $old_low)}]
    set high [expr {max($high, $old_high)}]
  }
  dict set slices $key [list $low $high]
}
set keys [lsort -command [list apply {{slices a b} { expr {[lindex [dict get $slices $a] 0] - [lindex [dict get $slices $b] 0]} }} $slices] [dict keys $slices]]
set edges [list [$core xMin] [lindex [dict get $slices [lindex $keys 0]] 0]]
for {set i 1} {$i < [llength $keys]} {incr i} {
  lappend edges [expr {([lindex [dict get $slices [lindex $keys $i-1]] 1] + [lindex [dict get $slices [lindex $keys $i]] 0]) / 2}]
}
lappend edges [lindex [dict get $slices [lindex $keys end]] 1] [$core xMax]
set regions [list west {*}[lmap key $keys { string cat engine [lsearch -exact $keys $key] }] east]

# SINKS BY REGION
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[dict exists $slice_of [$iterm getInst]]} {
    dict lappend sinks engine[lsearch -exact $keys [dict get $slice_of [$iterm getInst]]] $iterm
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set region [lindex $regions end]
  for {set i 1} {$i < [llength $edges]} {incr i} {
    if {$x < [lindex $edges $i]} { set region [lindex $regions $i-1]; break }
  }
  dict lappend sinks $region $iterm
}

# A region with only a few sinks gets no tap of its own, since the tree builder leaves so small a net unbalanced;
# they join the neighbouring slice. Where the settings give row_end_taps 0, the row ends always join it.
set least_sinks 32
set own_row_end_taps [expr {[info exists row_end_taps] ? $row_end_taps : 1}]
foreach {region neighbour} [list west engine0 east engine[expr {[llength $keys] - 1}]] {
  if {[dict exists $sinks $region] && (!$own_row_end_taps || [llength [dict get $sinks $region]] < $least_sinks)} {
    dict lappend sinks $neighbour {*}[dict get $sinks $region]
    dict unset sinks $region
  }
}

# TAP PLACES
# Each tap stands at the centroid of its sinks. The trunk runs along the clock pin's row, and the arms end at the
# outermost taps, so the branch point is midway between them.
set pin_box [$clock_port getBBox]
set trunk_y [expr {[$core yMin] + round(double([$pin_box yCenter] - [$core yMin]) / $row_height) * $row_height}]
set taps {}
foreach region $regions {
  if {![dict exists $sinks $region]} continue
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $sinks $region] {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $sinks $region]]
  dict set taps $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
set tap_xs [lmap {region place} $taps { lindex $place 0 }]
set branch_x [expr {([tcl::mathfunc::min {*}$tap_xs] + [tcl::mathfunc::max {*}$tap_xs]) / 2}]
puts "clock branch point at x [expr {$branch_x / double($dbu)}] um, trunk at y [expr {$trunk_y / double($dbu)}] um"

# TRUNK CELLS
# The stages stand up to 1.2 mm apart, because a clkinv_16's own delay outweighs that of the doubled met3 and met4
# wire it drives. At ss one stage over 1.1 mm took 0.38 ns, and two stages over 0.55 mm each took 0.49 ns.
set trunk_master [$db findMaster sky130_fd_sc_hd__clkinv_16]
set trunk_stage [expr {1200 * $dbu}]
set trunk_cells {}
set trunk_nets {}
proc clock_cell {master name input x y} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  set output [odb::dbNet_create [ord::get_db_block] ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [lindex [lmap iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] connect $output
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  lappend ::trunk_cells $inst
  lappend ::trunk_nets $output
  return $output
}

# Each arm runs from the branch point to the outermost tap, with a stage at every stage point and every tap's x on
# the way. These are the ends of the arm's runs.
set arm_length [expr {$branch_x - [tcl::mathfunc::min {*}$tap_xs]}]
set arm_stages [expr {max(1, int(ceil(double($arm_length) / $trunk_stage)))}]
set arm_ends {}
foreach {arm sign} {west -1 east 1} {
  set offsets {}
  for {set i 1} {$i <= $arm_stages} {incr i} { lappend offsets [expr {$arm_length * $i / $arm_stages}] }
  dict for {region place} $taps {
    set offset [expr {$sign * ([lindex $place 0] - $branch_x)}]
    if {$offset > $trunk_stage / 4} { lappend offsets $offset }
  }
  set last 0
  dict set arm_ends $arm {}
  foreach offset [lsort -integer -unique $offsets] {
    if {$offset - $last < $trunk_stage / 4} continue
    dict lappend arm_ends $arm $offset
    set last $offset
  }
}

# The first stage stands at the pin, and the run to the branch point carries no load, with its stages spaced
# evenly. Every tap inverts, so an outer tap takes the arm's last run straight only after an odd count of stages.
# The trunk takes one stage more where the count would be even, since that costs less than a drop inverter at the
# tap. The port's own net is marked as a clock, so that the router keeps it on the clock layers too.
$root_net setSigType CLOCK
set pin_x [expr {[$core xMin] + [$trunk_master getWidth] / 2}]
set stages [expr {max(1, int(ceil(double($branch_x - $pin_x) / $trunk_stage)))}]
set arm_cells [tcl::mathfunc::max {*}[lmap {arm ends} $arm_ends { llength $ends }]]
if {($stages + $arm_cells) % 2 == 0} { incr stages }
set net $root_net
for {set i 0} {$i < $stages} {incr i} {
  set x [expr {$pin_x + ($branch_x - $pin_x) * $i / $stages}]
  set net [clock_cell $trunk_master clock_trunk_$i $net $x $trunk_y]
}
set branch_net $net

# Each arm starts with a stage of its own beside the branch point, so that the branch net ends at two pins and
# each arm's run starts from a sharp edge. An arm node is the end of a run, and the branch point is one too.
set arm_nodes [dict create $branch_x [list $branch_net $stages]]
foreach {arm sign} {west -1 east 1} {
  set net [clock_cell $trunk_master clock_${arm}_arm_0 $branch_net [expr {$branch_x + $sign * [$trunk_master getWidth]}] $trunk_y]
  set inversions [expr {$stages + 1}]
  set ends [dict get $arm_ends $arm]
  set node 0
  foreach offset $ends {
    set x [expr {$branch_x + $sign * $offset}]
    dict set arm_nodes $x [list $net $inversions]
    if {$offset == [lindex $ends end]} break
    set net [clock_cell $trunk_master clock_${arm}_arm_[incr node] $net $x $trunk_y]
    incr inversions
  }
}

# DROPS AND TAPS
# Each tap hangs on the arm node nearest its x. Where the run that ends there has passed an odd count of
# inversions, it goes on down met4 to the tap driver at the centroid; otherwise a drop inverter at the node drives
# that drop.
set tap_nets {}
dict for {region place} $taps {
  lassign $place x y
  set nearest [lindex [lsort -command [list apply {{x a b} { expr {abs($a - $x) - abs($b - $x)} }} $x] [dict keys $arm_nodes]] 0]
  lassign [dict get $arm_nodes $nearest] net inversions
  set y [expr {[$core yMin] + round(double($y - [$core yMin]) / $row_height) * $row_height}]
  if {$inversions % 2 == 0} {
    set net [clock_cell $trunk_master clock_${region}_drop $net $nearest $trunk_y]
  }
  set tap [clock_cell $trunk_master clock_${region}_tap $net $x $y]
  dict set tap_nets $region $tap
  foreach iterm [dict get $sinks $region] {
    set kept [[$iterm getInst] isDoNotTouch]
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $tap
    [$iterm getInst] setDoNotTouch $kept
  }
}

# LEGALIZATION OF THE TRUNK
apply_padding
detailed_placement
foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
set_dont_touch $trunk_cells
create_ndr -name clock_trunk -width {met3:met4 *2} -spacing {met3:met4 *2}
foreach net $trunk_nets {
  if {$net in [dict values $tap_nets]} continue
  set_dont_touch [$net getName]
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# TREES BELOW THE TAPS
# The gated nets go first, so that the second call sees each gate's own delay and tree behind its clock pin and
# balances the gated branches against the free ones. Neither call rebuilds the trunk. Trees that wait for one
# another to spare hold cells would cost insertion delay that the budget does not have.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} { lappend gated_nets [[$inst findITerm GCLK] getNet] }
}
set ring_net [[$block findBTerm ring_clk] getNet]
set tree_options {-apply_ndr none -no_tree_balance -max_skew 0.3}
set gated_options [expr {[info exists gated_tree_options] ? $gated_tree_options : {}}]
set tap_options [expr {[info exists tap_tree_options] ? $tap_tree_options : {}}]
clock_tree_synthesis {*}$tree_options {*}$gated_options -clk_nets [lmap net $gated_nets { $net getName }]
clock_tree_synthesis {*}$tree_options {*}$tap_options -clk_nets [lmap net [concat [dict values $tap_nets] [list $ring_net]] { $net getName }]

# RING CLOCK ROOT AT ITS PIN
# Where the settings give ring_root_at_pin, a root buffer of the ring_clk tree that the tree builder placed farther
# than port_buffer_reach from the pin moves into the rows at the pin, so that the pin meets one buffer as every
# other input does. The detailed placement below legalizes it.
if {[info exists ring_root_at_pin] && $ring_root_at_pin} {
  set ring_port [$block findBTerm ring_clk]
  set roots [$ring_net getITerms]
  if {[llength $roots] != 1} { error "ring_clk drives [llength $roots] pins, not one root buffer" }
  set root [[lindex $roots 0] getInst]
  set pin [$ring_port getBBox]
  set root_box [$root getBBox]
  set far [expr {hypot([$root_box xMin] - [$pin xCenter], [$root_box yMin] - [$pin yCenter]) / double($dbu)}]
  if {$far > $port_buffer_reach} {
    set master [$root getMaster]
    set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    $root setLocation $x [expr {[$pin yCenter] - [$master getHeight] / 2}]
    $root setPlacementStatus PLACED
    $root setDoNotTouch 1
    puts [format "ring_clk root %s moved to its pin from %.1f um" [$root getName] $far]
  }
}
estimate_parasitics -placement

# TAP BALANCE
# The trees below the taps are built one by one and can differ in depth by a few tenths of a nanosecond. Where the
# settings give tap_balance_ns, a tap whose registers arrive on average more than that before the latest tap's gets
# one clock buffer in front of its driver, of the kind that brings its mean nearest to the latest.
proc tap_mean {region} {
  set sum 0.0
  set count 0
  foreach iterm [dict get $::sinks $region] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock] || [string match *__sdlclkp_* [[$inst getMaster] getName]]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {[llength $pin] != 1} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  if {$count == 0} { error "no register arrival under the $region tap" }
  expr {$sum / $count}
}
if {[info exists tap_balance_ns]} {
  set means [dict map {region net} $tap_nets { tap_mean $region }]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "tap means before balance: $means"
  foreach {region mean} $means {
    if {$latest - $mean <= $tap_balance_ns} continue
    set tap [$block findInst clock_${region}_tap]
    set input [$tap findITerm A]
    set arm_net [$input getNet]
    $tap setDoNotTouch 0
    $arm_net setDoNotTouch 0
    set delay [odb::dbInst_create $block [$db findMaster [lindex $tap_balance_cells 0]] clock_${region}_delay]
    set delayed [odb::dbNet_create $block clock_${region}_delay_out]
    $delayed setSigType CLOCK
    $input disconnect
    $input connect $delayed
    [$delay findITerm A] connect $arm_net
    [$delay findITerm X] connect $delayed
    $delay setLocation {*}[$tap getLocation]
    $delay setPlacementStatus PLACED
    set best {}
    foreach name $tap_balance_cells {
      $delay swapMaster [$db findMaster $name]
      estimate_parasitics -placement
      set error [expr {abs($latest - [tap_mean $region])}]
      if {$best eq "" || $error < [lindex $best 1]} { set best [list $name $error] }
    }
    $delay swapMaster [$db findMaster [lindex $best 0]]
    estimate_parasitics -placement
    $tap setDoNotTouch 1
    $arm_net setDoNotTouch 1
    lappend trunk_cells $delay
    puts [format "tap %s: mean %.3f ns against %.3f, %s in front of its driver, now %.3f" \
      $region $mean $latest [lindex $best 0] [tap_mean $region]]
  }
  apply_padding
  detailed_placement
  foreach inst $trunk_cells { $inst setPlacementStatus FIRM }
  set_dont_touch $trunk_cells
  estimate_parasitics -placement
}
foreach scene {func_ss func_ff} {
  report_clock_latency -scenes $scene -digits 3 > $stage_dir/reports/latency_$scene.txt
  report_clock_skew -scenes $scene -digits 3 > $stage_dir/reports/skew_$scene.txt
}

# PORT BUDGETS FROM THE TREE
# The constraints are read again once the tree stands, so that every port delay counts from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
apply_sram_hold_uncertainty
estimate_parasitics -placement

# REPAIR
apply_padding
repair_design
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.05

# LEGALIZATION
apply_padding
detailed_placement
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $stage_dir/reports/setup_$scene.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $stage_dir/reports/hold_$scene.txt
}
report_worst_slack -max -digits 3 > $stage_dir/reports/slack.txt
report_tns -max -digits 3 >> $stage_dir/reports/slack.txt
report_worst_slack -min -digits 3 >> $stage_dir/reports/slack.txt
report_tns -min -digits 3 >> $stage_dir/reports/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage_dir/reports/electrical.txt

write_db $stage_dir/7_cts.odb
write_def $stage_dir/7_cts.def
write_verilog $stage_dir/7_cts.v
