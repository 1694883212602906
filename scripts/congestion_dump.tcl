source flow/settings.tcl
source flow/stage.tcl

proc pin_gcell {iterm tile} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} { return {} }
  list [expr {$x / $tile}] [expr {$y / $tile}]
}

foreach name {CONGESTION_DB CONGESTION_MODE CONGESTION_DUMP} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "congestion dump: $name is not set" }
}
set database $::env(CONGESTION_DB)
set mode $::env(CONGESTION_MODE)
set dump $::env(CONGESTION_DUMP)
if {$mode ni {stored route blockage}} { error "congestion dump: mode $mode is not stored, route or blockage" }
if {![file readable $database]} { error "congestion dump: cannot read $database" }

# DATABASE
if {$mode eq "route"} {
  set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
  foreach lib [list $slow_lib $fast_lib {*}$sram_libs] { read_liberty $lib }
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
}
read_db $database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# SCENES AS IN THE ROUTE STAGE
if {$mode eq "route"} {
  set ::clock_tree_built 1
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
  apply_sram_hold_uncertainty
  foreach scene_mode {func shift} {
    define_scene ${scene_mode}_ss -mode $scene_mode -liberty [list $slow_lib {*}$sram_libs]
    define_scene ${scene_mode}_ff -mode $scene_mode -liberty [list $fast_lib {*}$sram_libs]
  }
  set_mode func
  set_dont_use $dont_use
  source $platform/setRC.tcl

  # The same clock nets as in the route stage go to the upper clock layers.
  set upper_clock_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {![regexp {__(clk)?(buf|inv|bufinv|bufbuf|dlybuf)[0-9a-z]*_[0-9]+$|__sdlclkp_} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} { lappend upper_clock_nets [$net getName] }
  }
  if {![info exists ::env(NET_LAYER_COMMAND)]} { error "congestion dump: NET_LAYER_COMMAND is not set" }
  {*}$::env(NET_LAYER_COMMAND) $clock_layers $upper_clock_nets
}

# LAYERS AS IN THE ROUTE STAGE
if {![info exists global_route_adjustments]} { set global_route_adjustments {met1 0.2 met2 0.1 met3 0.05 met4 0.05} }
if {$mode ne "stored"} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
  foreach {layer adjustment} $global_route_adjustments { set_global_routing_layer_adjustment $layer $adjustment }
}

# GLOBAL ROUTE
if {$mode eq "route"} {
  set overflow_report [file rootname $dump]_overflow.rpt
  file delete $overflow_report
  global_route -congestion_report_file $overflow_report -verbose
}

# BLOCKAGE RUN
# The blockage run routes one net whose pins share a gcell, so that no gcell edge carries a wire and each gcell's
# usage is what the obstructions and the layer adjustments take. The router keeps the routes that a database holds
# and the grid of an earlier route in the same session, so the run wants a database from before the route and a
# session of its own.
if {$mode eq "blockage"} {
  foreach net [$block getNets] {
    if {[llength [$net getGuides]] > 0} { error "congestion dump: $database holds a global route" }
  }
  set tile [$block getGCellTileSize]
  if {$tile <= 0} { error "congestion dump: no gcell size in $database" }
  set quiet_net {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} continue
    set cells [lsort -unique [lmap iterm $iterms { pin_gcell $iterm $tile }]]
    if {[llength $cells] == 1 && [llength [lindex $cells 0]] == 2} {
      set quiet_net $net
      break
    }
  }
  if {$quiet_net eq ""} { error "congestion dump: no two-pin net lies within one gcell" }
  set_nets_to_route [list [$quiet_net getName]]
  global_route -critical_nets_percentage 0 -verbose
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { error "congestion dump: the blockage run left no gcell grid" }
  set cells {}
  foreach iterm [$quiet_net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend cells [list [$grid getXIdx $x] [$grid getYIdx $y]]
  }
  if {[llength [lsort -unique $cells]] != 1} { error "congestion dump: the pins of [$quiet_net getName] lie in two gcells" }
}

# DUMP
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "congestion dump: $database holds no gcell grid" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]

lassign [split $signal_layers -] bottom top
set bottom_level [[$tech findLayer $bottom] getRoutingLevel]
set top_level [[$tech findLayer $top] getRoutingLevel]
set layers {}
foreach layer [$tech getLayers] {
  set level [$layer getRoutingLevel]
  if {$level >= $bottom_level && $level <= $top_level} { lappend layers $layer }
}

set out [open $dump w]
puts $out "mode $mode"
puts $out "database [file normalize $database]"
puts $out "dbu $dbu"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
set core [$block getCoreArea]
puts $out "core [$core xMin] [$core yMin] [$core xMax] [$core yMax]"
if {$mode ne "stored"} { puts $out "adjustments $global_route_adjustments" }
if {$mode eq "blockage"} { puts $out "quiet_net [$quiet_net getName]" }
puts $out "grid_x $grid_x"
puts $out "grid_y $grid_y"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  puts $out "macro [$inst getName] [$master getName] [$inst getOrient] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach layer $layers {
  set name [$layer getName]
  puts $out "layer $name [$layer getDirection]"
  for {set y 0} {$y < [llength $grid_y]} {incr y} {
    set capacity {}
    set usage {}
    for {set x 0} {$x < [llength $grid_x]} {incr x} {
      lappend capacity [$grid getCapacity $layer $x $y]
      lappend usage [$grid getUsage $layer $x $y]
    }
    puts $out "capacity $name $y $capacity"
    puts $out "usage $name $y $usage"
  }
}
puts $out "end"
close $out
puts "congestion dump: $mode of $database in $dump"
