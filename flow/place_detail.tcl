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

# REPAIR
apply_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
repair_design
repair_timing -setup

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
