source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads

# NETLIST
read_libraries
read_verilog $netlist
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELLS BY UNIT
# A cell counts to the first two unit instances on its path (u_engine.u_mq); generate indices are dropped.
set counts {}
foreach inst [$block getInsts] {
  set units [lsearch -all -inline -glob [lrange [split [$inst getName] .] 0 end-1] u_*]
  set unit [expr {[llength $units] ? [join [lrange $units 0 1] .] : "top"}]
  dict incr counts $unit
}
set out [open $build_dir/cells_by_unit.txt w]
dict for {unit count} [lsort -stride 2 -index 1 -integer -decreasing $counts] { puts $out [format "%-32s %7d" $unit $count] }
puts $out [format "%-32s %7d" total [llength [$block getInsts]]]
close $out

# STARTING AREA
# Every flop is counted as its scan twin, since the swap follows the floorplan, and every SRAM address driver
# with the predriver that the floorplan adds.
set db [ord::get_db]
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  foreach pattern $address_driver_patterns {
    if {[string match $pattern [$inst getName]]} {
      set predriver [$db findMaster $address_predriver]
      set cell_area [expr {$cell_area + [$predriver getWidth] * double([$predriver getHeight]) / $dbu / $dbu}]
    }
  }
  if {[$master isBlock]} { lappend macros $inst }
  if {[regexp {^sky130_fd_sc_hd__dfxtp_[0-9]+$} [$master getName]]} {
    set master [$db findMaster $scan_twin_prefix[string range [$master getName] [string length sky130_fd_sc_hd__] end]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
}
foreach lib [$db getLibs] {
  if {[$lib findSite $site] ne "NULL"} { set site_master [$lib findSite $site] }
}
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]
if {[info exists die_area_max]} {
  # An outline set by an area goal: the core margins are whole sites and rows, and the die is the most whole rows
  # whose die, three times as wide as high and cut down to whole sites, stays within the goal. Its starting
  # utilization is a result, not a setting.
  set margin_x [expr {ceil($core_margin / $site_width - 1e-9) * $site_width}]
  set margin_y [expr {ceil($core_margin / $row_height - 1e-9) * $row_height}]
  set rows [expr {int(ceil(sqrt($die_area_max / $aspect_ratio) / $row_height))}]
  while {1} {
    set die_height [expr {2 * $margin_y + $rows * $row_height}]
    set sites [expr {int(floor(($aspect_ratio * $die_height - 2 * $margin_x) / $site_width + 1e-9))}]
    set die_width [expr {2 * $margin_x + $sites * $site_width}]
    if {$die_width * $die_height <= $die_area_max} break
    incr rows -1
  }
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set core_margin_x $margin_x
  set core_margin_y $margin_y
  puts [format "outline: %d rows of %d sites, die %.2f x %.2f um, %.0f um2, aspect %.5f" \
    $rows $sites $die_width $die_height [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]]
} elseif {[info exists die_size]} {
  # A grade with a fixed outline sets the die directly; its starting utilization is a result, not a setting.
  lassign $die_size die_width die_height
  set core_width [expr {$die_width - 2 * $core_margin}]
  set core_height [expr {$die_height - 2 * $core_margin}]
} else {
  set core_area [expr {$cell_area / $utilization}]
  set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
  set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]
}
puts [format "starting area %.0f um2 (cells and macros), core %.2f x %.2f um, %.2f %% of the core" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}]]

# DIE AND ROWS
if {![info exists core_margin_x]} { set core_margin_x $core_margin; set core_margin_y $core_margin }
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
make_tracks
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

lassign [reserved_tracks] reserved_offset reserved_pitch

# MACRO GROUPS
# Each engine's macros share the first path level that carries an index, such as g_engine[1].
set engines {}
foreach inst $macros {
  set key [lsearch -inline -regexp [split [$inst getName] .] {[0-9]}]
  dict lappend engines $key $inst
}
set engine_keys [lsort -dictionary [dict keys $engines]]

# A pin counts as blocked where its met4 shape comes within the clearance of a reserved track.
proc blocked_pins {inst x} {
  set count 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne $::reserved_layer} continue
        set low [expr {$x + [$box xMin] / double($dbu) - $::reserved_pin_clearance}]
        set high [expr {$x + [$box xMax] / double($dbu) + $::reserved_pin_clearance}]
        set track [expr {$::reserved_offset + ceil(($low - $::reserved_offset) / $::reserved_pitch) * $::reserved_pitch}]
        if {$track < $high} { incr count; break }
      }
    }
  }
  return $count
}

# Sweep one track period from the nominal x, on the 5 nm grid, and keep the offset with the fewest blocked pins.
proc best_x {inst nominal} {
  set nominal [expr {round($nominal * 200) / 200.0}]
  set best_x $nominal
  set best_count 1000000
  for {set step 0} {$step < 460} {incr step} {
    set x [expr {$nominal + $step * 0.01}]
    set count [blocked_pins $inst $x]
    if {$count < $best_count} { set best_x $x; set best_count $count }
  }
  return [list $best_x $best_count]
}

# MACRO PLACEMENT
# Two rows of macros, one slice per engine from west to east. The south row is R0 and the north row MX, so that
# the read port's data edge of every macro faces the central band.
set data_master [$db findMaster [lindex $sram_masters 0]]
set state_master [$db findMaster [lindex $sram_masters 1]]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set state_width [expr {[$state_master getWidth] / double($dbu)}]
set slice_width [expr {$data_width + $macro_channel + $state_width}]
set span [expr {[llength $engine_keys] * ($slice_width + $macro_channel) - $macro_channel}]
set slice_x [expr {$core_x0 + ($core_x1 - $core_x0 - $span) / 2}]
set south_y [expr {$core_y0 + ceil($macro_channel / $row_height) * $row_height}]
set placement_log [open $build_dir/macros.txt w]
proc place_fixed_macro {inst x y orient blocked} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts $::placement_log [format "%-50s %-4s x %9.3f y %9.3f blocked_met4_pins %d" [$inst getName] $orient $x $y $blocked]
}
foreach key $engine_keys {
  set data {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $engines $key]] {
    if {[[$inst getMaster] getName] eq [$data_master getName]} { lappend data $inst } else { set state $inst }
  }
  set north_data [lindex $data 0]
  set south_data [lindex $data 1]
  set data_height [expr {[$data_master getHeight] / double($dbu)}]
  set state_height [expr {[$state_master getHeight] / double($dbu)}]
  set north_top [expr {floor(($core_y1 - $macro_channel - $core_y0) / $row_height) * $row_height + $core_y0}]
  set data_right $slice_x
  foreach {inst y orient} [list $south_data $south_y R0 $north_data [expr {$north_top - $data_height}] MX] {
    lassign [best_x $inst $slice_x] x blocked
    place_fixed_macro $inst $x $y $orient $blocked
    set data_right [expr {max($data_right, $x + $data_width)}]
  }
  lassign [best_x $state [expr {$data_right + $macro_channel}]] x blocked
  place_fixed_macro $state $x [expr {$north_top - $state_height}] MX $blocked
  set slice_x [expr {$x + $state_width + $macro_channel}]
}
close $placement_log

# ROWS, TAPS AND CHANNELS
# Rows run up to 2 um from the macro edges, so that the address drivers can sit at the pins. Soft blockages keep other
# logic out of the 40 um channels, which carry the macros' pin escapes.
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_row_halo -halo_width_y $macro_row_halo
foreach inst $macros {
  set box [$inst getBBox]
  set margin [expr {round($macro_channel * $dbu)}]
  set blockage [odb::dbBlockage_create $block \
    [expr {max([$core xMin], [$box xMin] - $margin)}] [expr {max([$core yMin], [$box yMin] - $margin)}] \
    [expr {min([$core xMax], [$box xMax] + $margin)}] [expr {min([$core yMax], [$box yMax] + $margin)}]]
  $blockage setSoft
}

# SOUTH ROW GAPS
# A grade that sets south_gap_blockage also keeps the global placer out of the rows beside the south row's data
# SRAMs, below each state SRAM and east of the last slice, up to the central band. Without it the placer spread
# an engine's MQ coder into those rows, away from its FIFO and output, and its nets to them grew long.
if {[info exists south_gap_blockage] && $south_gap_blockage} {
  set margin [expr {round($macro_channel * $dbu)}]
  set gap_top [expr {round(($south_y + [$data_master getHeight] / double($dbu) + $macro_channel) * $dbu)}]
  set south_edges {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq [$data_master getName] && [$inst getOrient] eq "R0"} {
      lappend south_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
    }
  }
  set south_edges [lsort -integer -index 0 $south_edges]
  set gaps 0
  foreach edge $south_edges next [concat [lrange $south_edges 1 end] [list [list [expr {[$core xMax] + $margin}] 0]]] {
    set low [expr {[lindex $edge 1] + $margin}]
    set high [expr {[lindex $next 0] - $margin}]
    if {$high <= $low} continue
    set blockage [odb::dbBlockage_create $block $low [$core yMin] $high $gap_top]
    $blockage setSoft
    incr gaps
  }
  puts "south row gaps kept from global placement: $gaps"
}

# RESERVED TRACKS
# One met4 track in five is kept for the chip's north-south routes: a thin routing blockage on each reserved
# track over the whole die, broken only where an SRAM outline covers it.
set die [$block getDieArea]
set half [expr {round($reserved_width * $dbu / 2)}]
set clearance [expr {round($reserved_pin_clearance * $dbu)}]
set track_layer [[$db getTech] findLayer $reserved_layer]

# Used SRAM pins on met4 at the north and south edges, as x spans at each edge.
set edge_pins {}
foreach inst $macros {
  set outline [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne $reserved_layer} continue
        set box [odb::Rect]
        $box init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        [$inst getTransform] apply $box
        if {[$box yMin] == [$outline yMin]} { dict lappend edge_pins [$outline yMin] [list [$box xMin] [$box xMax]] }
        if {[$box yMax] == [$outline yMax]} { dict lappend edge_pins [$outline yMax] [list [$box xMin] [$box xMax]] }
      }
    }
  }
}

# Where a used pin stands on the track or within the met4 spacing of it, the last 0.3 um of the blockage in front
# of the SRAM edge is widened over the pin. The pin then abuts the blockage along its front edge. Left at the
# track's width, the blockage would face the fixed pin's corner closer than the met4 spacing, a violation that no
# route can mend. The widened end keeps met4 off the pin's front, so the pin is reached by a via3 on the pin inside
# the outline, where the macro's layout has no met3 before its ground ring 1.36 um from the edge, and the net
# leaves on met3.
set end_pieces 0
for {set x $reserved_offset} {$x * $dbu < [$die xMax]} {set x [expr {$x + $reserved_pitch}]} {
  set center [expr {round($x * $dbu)}]
  set covered {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {$center + $half > [$box xMin] && $center - $half < [$box xMax]} { lappend covered [list [$box yMin] [$box yMax]] }
  }
  set pieces {}
  set y [$die yMin]
  foreach span [lsort -integer -index 0 $covered] {
    lassign $span low high
    if {$low > $y} { lappend pieces [list $y $low] }
    set y [expr {max($y, $high)}]
  }
  if {$y < [$die yMax]} { lappend pieces [list $y [$die yMax]] }
  set x0 [expr {$center - $half}]
  set x1 [expr {$center + $half}]
  foreach piece $pieces {
    lassign $piece low high
    foreach {edge inward} [list $low 1 $high -1] {
      if {![dict exists $edge_pins $edge]} continue
      set end_x0 $x0
      set end_x1 $x1
      foreach span [dict get $edge_pins $edge] {
        if {[lindex $span 0] - $x1 < $clearance && $x0 - [lindex $span 1] < $clearance} {
          set end_x0 [expr {min($end_x0, [lindex $span 0])}]
          set end_x1 [expr {max($end_x1, [lindex $span 1])}]
        }
      }
      if {$end_x0 == $x0 && $end_x1 == $x1} continue
      set cut [expr {$edge + $inward * $clearance}]
      odb::dbObstruction_create $block $track_layer $end_x0 [expr {min($edge, $cut)}] $end_x1 [expr {max($edge, $cut)}]
      incr end_pieces
      if {$inward > 0} { set low $cut } else { set high $cut }
    }
    odb::dbObstruction_create $block $track_layer $x0 $low $x1 $high
  }
}
puts "reserved-track blockage ends widened over SRAM pins: $end_pieces"

# PINS
# Pins stand on met3 within the height of the central band: the stream in, ring in, clocks, resets and scan on the
# west edge, the codeword stream and ring out on the east edge. The clock enters at the middle of the west edge.
set band_low [expr {$south_y + [$data_master getHeight] / double($dbu) + $macro_channel}]
set band_high [expr {$north_top - [$data_master getHeight] / double($dbu) - $macro_channel}]
set west_ports [get_ports {clk rst_n ring_clk ring_rst_n in_* ring_in_* scan_*}]
set east_ports [get_ports {out_* ring_out_*}]
if {[info exists pin_source]} {
  # A drop-in grade takes every signal pin's layer and shape from the abstract that it replaces.
  set source [open $pin_source]
  set pin {}
  set placed 0
  while {[gets $source line] >= 0} {
    if {[regexp {^  PIN (\S+)} $line -> name]} { set pin $name; set layer {}; set use SIGNAL }
    if {$pin eq ""} continue
    regexp {^\s+USE (\S+) ;} $line -> use
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $use eq "SIGNAL"} {
      place_pin -pin_name $pin -layer $layer -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
        -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      incr placed
      set pin {}
    }
  }
  close $source
  set ports [llength [$block getBTerms]]
  if {$placed != $ports} { error "$pin_source places $placed pins; the netlist has $ports ports" }
  puts "pins placed from $pin_source: $placed"
} elseif {[info exists pin_order_source]} {
  # A new outline whose pins keep the side, layer, shape and order of an earlier abstract. On each side the pins
  # stand on the pin layer's tracks; the clock pin, and on the east side the pin nearest the clock pin's old
  # height, take the track at the band's middle, and the gaps beyond the minimum pitch shrink by one factor,
  # in steps of 0.05, until every pin lies within the band less its margin.
  set source [open $pin_order_source]
  set pins {}
  set pin {}
  while {[gets $source line] >= 0} {
    regexp {^\s+SIZE (\S+) BY (\S+) ;} $line -> source_width source_height
    if {[regexp {^  PIN (\S+)} $line -> name]} { set pin $name; set layer {}; set use SIGNAL }
    if {$pin eq ""} continue
    regexp {^\s+USE (\S+) ;} $line -> use
    regexp {^\s+LAYER (\S+) ;} $line -> layer
    if {[regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1] && $use eq "SIGNAL"} {
      set side [expr {($x0 + $x1) / 2.0 < $source_width / 2.0 ? "west" : "east"}]
      dict lappend pins $side [list $pin $layer $x0 $y0 $x1 $y1]
      set pin {}
    }
  }
  close $source
  set clock_y {}
  foreach entry [dict get $pins west] {
    if {[lindex $entry 0] eq "clk"} { set clock_y [expr {([lindex $entry 3] + [lindex $entry 5]) / 2.0}] }
  }
  if {$clock_y eq ""} { error "$pin_order_source has no clk pin on the west edge" }
  set middle [expr {($band_low + $band_high) / 2}]
  set pin_log [open $build_dir/pins.txt w]
  set placed 0
  foreach side {west east} {
    set entries [lsort -command [list apply {{a b} {
      set ya [expr {[lindex $a 3] + [lindex $a 5]}]
      set yb [expr {[lindex $b 3] + [lindex $b 5]}]
      expr {$ya < $yb ? -1 : ($ya > $yb ? 1 : 0)} }}] [dict get $pins $side]]
    set layer [[$db getTech] findLayer [lindex $entries 0 1]]
    set pitch [expr {[$layer getPitchY] / double($dbu)}]
    set offset [expr {[$layer getOffsetY] / double($dbu)}]
    set centers [lmap entry $entries { expr {([lindex $entry 3] + [lindex $entry 5]) / 2.0} }]
    set gaps [lmap low [lrange $centers 0 end-1] high [lrange $centers 1 end] { expr {round(($high - $low) / $pitch)} }]
    set anchor 0
    for {set i 0} {$i < [llength $centers]} {incr i} {
      if {abs([lindex $centers $i] - $clock_y) < abs([lindex $centers $anchor] - $clock_y)} { set anchor $i }
    }
    set middle_track [expr {round(($middle - $offset) / $pitch)}]
    for {set factor 1.0} {$factor > 0} {set factor [expr {$factor - 0.05}]} {
      set tracks [lrepeat [llength $centers] 0]
      lset tracks $anchor $middle_track
      for {set i [expr {$anchor + 1}]} {$i < [llength $tracks]} {incr i} {
        set gap [lindex $gaps [expr {$i - 1}]]
        lset tracks $i [expr {[lindex $tracks $i-1] + $pin_pitch_tracks + round(($gap - $pin_pitch_tracks) * $factor)}]
      }
      for {set i [expr {$anchor - 1}]} {$i >= 0} {incr i -1} {
        set gap [lindex $gaps $i]
        lset tracks $i [expr {[lindex $tracks $i+1] - $pin_pitch_tracks - round(($gap - $pin_pitch_tracks) * $factor)}]
      }
      set low [expr {$offset + [lindex $tracks 0] * $pitch}]
      set high [expr {$offset + [lindex $tracks end] * $pitch}]
      if {$low >= $band_low + $pin_band_margin && $high <= $band_high - $pin_band_margin} break
    }
    if {$factor <= 0} { error "the $side pins do not fit the band" }
    puts $pin_log [format "%s: %d pins, gap factor %.2f, from %.2f to %.2f um, anchor %s at %.2f um" $side \
      [llength $entries] $factor $low $high [lindex $entries $anchor 0] [expr {$offset + $middle_track * $pitch}]]
    foreach entry $entries track $tracks {
      lassign $entry name layer_name x0 y0 x1 y1
      set y [expr {$offset + $track * $pitch}]
      set x [expr {$side eq "west" ? ($x0 + $x1) / 2.0 : $die_width - ($source_width - ($x0 + $x1) / 2.0)}]
      place_pin -pin_name $name -layer $layer_name -location [list $x $y] -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
      puts $pin_log [format "  %-24s %-4s %s y %9.3f" $name $side $layer_name $y]
      incr placed
    }
  }
  close $pin_log
  set ports [llength [$block getBTerms]]
  if {$placed != $ports} { error "$pin_order_source places $placed pins; the netlist has $ports ports" }
  puts "pins placed in the order of $pin_order_source: $placed"
} else {
  place_pin -pin_name clk -layer $pin_layer -location [list 0 [expr {($band_low + $band_high) / 2}]] -force_to_die_boundary
  set_io_pin_constraint -pin_names [lmap port $west_ports { get_name $port }] -region left:$band_low-$band_high
  set_io_pin_constraint -pin_names [lmap port $east_ports { get_name $port }] -region right:$band_low-$band_high
  place_pins -hor_layers $pin_layer -ver_layers met2
}

# ADDRESS DRIVERS
# Each inv_16 that drives an SRAM address pin is fixed in the rows next to that pin. Its own input has to switch
# within about 0.1 ns for its output to meet the 40 ps limit of the macro's view, which no flop gives into the
# 34 fF of an inv_16, so a bufbuf_16 is put in front of it and fixed beside it. Both cells and their two nets are
# kept from repair.
set row_orient {}
set row_spans {}
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
  dict lappend row_spans [lindex [$row getOrigin] 1] [list [[$row getBBox] xMin] [[$row getBBox] xMax]]
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set halo [expr {round($macro_row_halo * $dbu)}]
set predriver_master [$db findMaster $address_predriver]
set occupied {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { dict lappend occupied [lindex [$inst getLocation] 1] [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]] }
}
proc overlaps {occupied x y width} {
  if {![dict exists $occupied $y]} { return 0 }
  foreach span [dict get $occupied $y] {
    if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { return 1 }
  }
  return 0
}
proc in_row {row_spans x y width} {
  if {![dict exists $row_spans $y]} { return 0 }
  foreach span [dict get $row_spans $y] {
    if {$x >= [lindex $span 0] && $x + $width <= [lindex $span 1]} { return 1 }
  }
  return 0
}
proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  $inst setDoNotTouch 1
}
set drivers {}
foreach inst [$block getInsts] {
  foreach pattern $address_driver_patterns {
    if {[string match $pattern [$inst getName]]} { lappend drivers $inst; break }
  }
}
foreach inst $drivers {
  set pin_net [[$inst findITerm Y] getNet]
  foreach iterm [$pin_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
  }
  set input [$inst findITerm A]
  set source [$input getNet]
  set predriver [odb::dbInst_create $block $predriver_master "[$inst getName]_predriver"]
  set driven [odb::dbNet_create $block "[$inst getName]_predriven"]
  $input disconnect
  $input connect $driven
  [$predriver findITerm A] connect $source
  [$predriver findITerm X] connect $driven
  $driven setDoNotTouch 1
  $pin_net setDoNotTouch 1

  lassign [$pin getAvgXY] found pin_x pin_y
  set macro_box [[$pin getInst] getBBox]
  set inverter_width [[$inst getMaster] getWidth]
  set width [expr {$inverter_width + [$predriver_master getWidth]}]
  set gaps [list [expr {$pin_x - [$macro_box xMin]}] [expr {[$macro_box xMax] - $pin_x}] \
                 [expr {$pin_y - [$macro_box yMin]}] [expr {[$macro_box yMax] - $pin_y}]]
  switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
    0 { set x [expr {[$macro_box xMin] - $halo - $width}]; set y $pin_y; set out [list [expr {-$site_dbu}] 0]; set along [list 0 $row_dbu] }
    1 { set x [expr {[$macro_box xMax] + $halo}]; set y $pin_y; set out [list $site_dbu 0]; set along [list 0 $row_dbu] }
    2 { set x [expr {$pin_x - $inverter_width / 2}]; set y [expr {[$macro_box yMin] - $halo - $row_dbu}]; set out [list 0 [expr {-$row_dbu}]]; set along [list $site_dbu 0] }
    3 { set x [expr {$pin_x - $inverter_width / 2}]; set y [expr {[$macro_box yMax] + $halo}]; set out [list 0 $row_dbu]; set along [list $site_dbu 0] }
  }
  set snap_x [expr {[lindex $out 0] < 0 ? "floor" : "ceil"}]
  set snap_y [expr {[lindex $out 1] < 0 ? "floor" : "ceil"}]
  set x [expr {[$core xMin] + int([tcl::mathfunc::$snap_x [expr {double($x - [$core xMin]) / $site_dbu}]]) * $site_dbu}]
  set y [expr {[$core yMin] + int([tcl::mathfunc::$snap_y [expr {double($y - [$core yMin]) / $row_dbu}]]) * $row_dbu}]

  # Nearest free spot in a row: outward from the macro edge, then along it.
  set spot {}
  for {set outward 0} {$outward < 200 && ![llength $spot]} {incr outward} {
    foreach lateral {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 12 -12 14 -14 16 -16 20 -20 24 -24 30 -30} {
      set try_x [expr {$x + $outward * [lindex $out 0] + $lateral * [lindex $along 0]}]
      set try_y [expr {$y + $outward * [lindex $out 1] + $lateral * [lindex $along 1]}]
      if {![in_row $row_spans $try_x $try_y $width]} continue
      if {![overlaps $occupied $try_x $try_y $width]} { set spot [list $try_x $try_y]; break }
    }
  }
  lassign $spot x y
  dict lappend occupied $y [list $x [expr {$x + $width}]]
  if {[lindex $out 0] < 0} {
    place_fixed $predriver $x $y [dict get $row_orient $y]
    place_fixed $inst [expr {$x + [$predriver_master getWidth]}] $y [dict get $row_orient $y]
  } else {
    place_fixed $inst $x $y [dict get $row_orient $y]
    place_fixed $predriver [expr {$x + $inverter_width}] $y [dict get $row_orient $y]
  }
}

# SPARE CELLS
# Clusters of one mix are spread so that every row site lies within spare_reach of one. The row area is sampled
# every 20 um along every fourth row. Its cells stand two padding widths apart, fixed and kept from repair. The flip-flops'
# clock pins join the core clock net, so that the tree clocks each from a leaf near it. Every input is tied low
# through the cluster's tie cell, and every output is left open.
if {[info exists spare_prefix]} {
  set step [expr {round(20.0 * $dbu)}]
  set reach [expr {$spare_reach * $dbu}]
  set channels [lmap blockage [$block getBlockages] { $blockage getBBox }]
  proc in_channel {x y} {
    foreach box $::channels {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
  }
  proc span_end {x y} {
    if {![dict exists $::row_spans $y]} { return -1 }
    foreach span [dict get $::row_spans $y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return [lindex $span 1] }
    }
    return -1
  }
  set width [expr {round($spare_width * $dbu)}]
  set row_ys [lsort -integer [dict keys $row_spans]]
  set points {}
  set channel_points {}
  set candidates {}
  set open_candidates {}
  for {set index 0} {$index < [llength $row_ys] - 2} {incr index 4} {
    set y [lindex $row_ys $index]
    set top [lindex $row_ys [expr {$index + 2}]]
    foreach span [dict get $row_spans $y] {
      lassign $span x0 x1
      for {set x [expr {$x0 + $step / 2}]} {$x < $x1} {incr x $step} {
        if {[in_channel $x [expr {$y + $row_dbu / 2}]]} { dict set channel_points [llength $points] 1 }
        lappend points [list $x $y]
        # A cluster stands at the point, or further west where its span ends within the cluster's width.
        set anchor [expr {min($x, $x1 - $width)}]
        set anchor [expr {$anchor - ($anchor - [$core xMin]) % $site_dbu}]
        if {$anchor < $x0} continue
        set fits 1
        foreach row [lrange $row_ys $index [expr {$index + 2}]] {
          if {[span_end $anchor $row] < $anchor + $width} { set fits 0 }
        }
        if {!$fits} continue
        if {[llength $candidates] && [lindex $candidates end] eq [list $anchor $y]} continue
        if {![in_channel $anchor [expr {$y + $row_dbu / 2}]] && ![in_channel [expr {$anchor + $width}] [expr {$top + $row_dbu}]]} {
          dict set open_candidates [llength $candidates] 1
        }
        lappend candidates [list $anchor $y]
      }
    }
  }
  # The points within reach of each candidate, found through buckets of the reach's size.
  set bucket_size [expr {round($reach)}]
  set buckets {}
  set index 0
  foreach point $points {
    dict lappend buckets [list [expr {[lindex $point 0] / $bucket_size}] [expr {[lindex $point 1] / $bucket_size}]] $index
    incr index
  }
  set reached {}
  set candidate -1
  foreach anchor $candidates {
    incr candidate
    lassign $anchor cx cy
    set near {}
    set bx [expr {$cx / $bucket_size}]
    set by [expr {$cy / $bucket_size}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set key [list [expr {$bx + $dx}] [expr {$by + $dy}]]
        if {![dict exists $buckets $key]} continue
        foreach other [dict get $buckets $key] {
          lassign [lindex $points $other] ox oy
          if {hypot($ox - $cx, $oy - $cy) <= $reach} { lappend near $other }
        }
      }
    }
    dict set reached $candidate $near
  }
  # The rows outside the channels are covered first, from clusters outside the channels, and the channels' rows
  # then, from clusters in them where none outside reaches. In each round the point that the fewest clusters can
  # reach goes first and gets, among those, the cluster that brings the most points into reach; a cluster whose
  # points all lie within reach of another is then taken out again, the last chosen first.
  set near_points {}
  dict for {candidate near} $reached {
    foreach point $near { dict lappend near_points $point $candidate }
  }
  set covered [lrepeat [llength $points] 0]
  set left [llength $points]
  set chosen {}
  foreach round {open channel} {
    set keys {}
    set index 0
    foreach point $points {
      set allowed {}
      if {[dict exists $near_points $index] && ($round eq "channel" || ![dict exists $channel_points $index])} {
        foreach candidate [dict get $near_points $index] {
          if {$round eq "channel" || [dict exists $open_candidates $candidate]} { lappend allowed $candidate }
        }
      }
      if {[llength $allowed]} { lappend keys [list [llength $allowed] {*}$point $index $allowed] }
      incr index
    }
    foreach key [lsort -integer -index 0 [lsort -integer -index 2 [lsort -integer -index 1 $keys]]] {
      set point [lindex $key 3]
      if {[lindex $covered $point]} continue
      set best {}
      set best_gain 0
      foreach candidate [lindex $key 4] {
        set gain 0
        foreach other [dict get $reached $candidate] { if {![lindex $covered $other]} { incr gain } }
        if {$gain > $best_gain} { set best $candidate; set best_gain $gain }
      }
      foreach other [dict get $reached $best] {
        if {![lindex $covered $other]} { lset covered $other 1; incr left -1 }
      }
      lappend chosen $best
    }
  }
  set times [lrepeat [llength $points] 0]
  foreach candidate $chosen {
    foreach point [dict get $reached $candidate] { lset times $point [expr {[lindex $times $point] + 1}] }
  }
  foreach candidate [lreverse $chosen] {
    set needed 0
    foreach point [dict get $reached $candidate] { if {[lindex $times $point] < 2} { set needed 1; break } }
    if {$needed} continue
    foreach point [dict get $reached $candidate] { lset times $point [expr {[lindex $times $point] - 1}] }
    set chosen [lsearch -all -inline -not -exact $chosen $candidate]
  }
  if {$left > 0} {
    set far {}
    foreach point $points flag $covered {
      if {!$flag} { lappend far [format "(%.0f, %.0f)" [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]] }
    }
    error "spare cells: $left of [llength $points] row points out of reach of any cluster: [lrange $far 0 19]"
  }

  # A trial may keep only the first clusters.
  if {[info exists spare_cluster_limit]} { set chosen [lrange $chosen 0 [expr {$spare_cluster_limit - 1}]] }

  # Each cluster packs its cells eastward from its anchor, row after row, the flip-flops last.
  set db_tie [$db findMaster $spare_tie]
  set clock_net [[$block findBTerm clk] getNet]
  set spare_log [open $build_dir/spares.txt w]
  set cluster 0
  foreach anchor [lsort -command {apply {{a b} {
    expr {[lindex $a 1] != [lindex $b 1] ? ([lindex $a 1] < [lindex $b 1] ? -1 : 1) : ([lindex $a 0] < [lindex $b 0] ? -1 : ([lindex $a 0] > [lindex $b 0] ? 1 : 0))} }}} \
    [lmap candidate $chosen { lindex $candidates $candidate }]] {
    lassign $anchor x y
    set prefix [format "%sc%02d_" $spare_prefix $cluster]
    set tie_net [odb::dbNet_create $block ${prefix}tie_lo]
    set cells {}
    set row $y
    set cursor $x
    foreach {role master_name} [concat [list tie $spare_tie] $spare_row_cells $spare_flop_cells] {
      set master [$db findMaster $master_name]
      set cell_width [$master getWidth]
      while {[overlaps $occupied [expr {$cursor - 2 * $padding_sites * $site_dbu}] $row [expr {$cell_width + 4 * $padding_sites * $site_dbu}]]
             || ![in_row $row_spans $cursor $row $cell_width]} {
        incr cursor $site_dbu
        if {$cursor + $cell_width > [span_end $x $row]} {
          set row [expr {$row + $row_dbu}]
          set cursor $x
          if {$row > $y + 2 * $row_dbu} { error "spare cluster $cluster does not fit at [expr {$x / double($dbu)}] um" }
        }
      }
      set inst [odb::dbInst_create $block $master $prefix$role]
      $inst setOrient [dict get $row_orient $row]
      $inst setLocation $cursor $row
      $inst setPlacementStatus FIRM
      dict lappend occupied $row [list $cursor [expr {$cursor + $cell_width}]]
      lappend cells $inst
      set cursor [expr {$cursor + $cell_width + 2 * $padding_sites * $site_dbu}]
    }

    # The legalizer does not keep a fixed cell's padding free, so the padding sites of each cell are placement
    # blockages.
    foreach inst $cells {
      set box [$inst getBBox]
      set pad [expr {$padding_sites * $site_dbu}]
      odb::dbBlockage_create $block [expr {[$box xMin] - $pad}] [$box yMin] [$box xMin] [$box yMax]
      odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax]
    }
    foreach inst $cells {
      if {[$inst getMaster] eq $db_tie} {
        [$inst findITerm LO] connect $tie_net
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock_net
        } else {
          $iterm connect $tie_net
        }
      }
    }
    foreach inst $cells { $inst setDoNotTouch 1 }
    $tie_net setDoNotTouch 1
    puts $spare_log [format "%s %9.2f %9.2f %d" [string trimright $prefix _] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $cells]]
    incr cluster
  }
  close $spare_log
  global_connect
  puts "spare cells: $cluster clusters of [expr {[llength $spare_row_cells] / 2 + [llength $spare_flop_cells] / 2 + 1}] cells over [llength $points] row points"
}

save_checkpoint 1_floorplan
