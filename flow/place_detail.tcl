source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_checkpoint 5_scan_stitch

# SCAN NETS
# Functional mode holds scan_en and the chain inputs constant, which hides their nets from buffering and slew
# repair. They are left free here, so that the scan enable tree and the chain inputs are repaired like any net.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports {scan_in[*]}]

# PORT BUFFERS
# Every switching port gets its own buffer, so that the outside load and driver meet one known cell. The
# scan outputs come straight from the last flop of each chain after stitching.
buffer_ports -inputs -outputs

# INPUT BUFFERS AT THE PINS
# A grade that names a port buffer gives every buffered input that cell, moves it into the rows at its pin and
# keeps it and the port's net from repair, so that each input presents one buffer's pin capacitance to the chip.
# Repair then works behind the buffer; left free, it replaced one input's buffer by a larger one far from the pin.
if {[info exists port_buffer_master]} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_master [[ord::get_db] findMaster $port_buffer_master]
  set kept 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set loads [[$bterm getNet] getITerms]
    if {[llength $loads] != 1} continue
    set buffer [[lindex $loads 0] getInst]
    if {![string match *__buf_* [[$buffer getMaster] getName]]} continue
    $buffer swapMaster $port_master
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xCenter], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_master getWidth])}]
    $buffer setLocation $x [expr {[$pin yCenter] - [$port_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    [$bterm getNet] setDoNotTouch 1
    incr kept
  }
  puts "input buffers at their pins: $kept"
}

# REPAIR
apply_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
repair_timing -setup

# Timing repair may still replace an input's buffer by one far from the pin, and an input that reaches one register
# gets no buffer from buffer_ports. Each such input gets a new buffer at its pin, in front of its load.
if {[info exists port_buffer_master]} {
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set pin [$bterm getBBox]
    set far [expr {hypot([[[$load getInst] getBBox] xMin] - [$pin xCenter], [[[$load getInst] getBBox] yMin] - [$pin yCenter])}]
    if {[string match *__buf_* [[[$load getInst] getMaster] getName]] && $far <= $port_buffer_reach * $dbu} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$name]
    set inner [odb::dbNet_create $block port_net_$name]
    $load disconnect
    $load connect $inner
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm X] connect $inner
    set x [expr {min(max([$pin xCenter], [[$block getCoreArea] xMin]), [[$block getCoreArea] xMax] - [$port_master getWidth])}]
    $buffer setLocation $x [expr {[$pin yCenter] - [$port_master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    $port_net setDoNotTouch 1
    incr added
  }
  global_connect
  puts "input buffers added at their pins after repair: $added"
}

# SCAN ENABLE TREE
# The later stages time the functional mode with scan_en held low, in which repair sees no slew on the tree and
# would shrink its buffers to the smallest size. The tree is kept as repaired here; the shift mode times it as a
# path from the port to every SE and SCE pin.
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set kept 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {__(buf|inv|clkbuf|clkinv)_} [[$inst getMaster] getName]]} continue
    $inst setDoNotTouch 1
    incr kept
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
    }
  }
}
puts "scan enable tree: $kept buffers kept"

# LEGALIZATION
apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_checkpoint 6_place_detail
