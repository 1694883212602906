source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_checkpoint 2_pdn
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN SWAP
# Each plain D flop becomes its scan twin of the same drive (dfxtp_2 to sdfxtp_2). The scan enable goes on at
# once; the scan data pins stay open until the chains are stitched by location after global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^sky130_fd_sc_hd__(dfxtp_[0-9]+)$} [$master getName] -> plain]} continue
  set twin [$db findMaster $scan_twin_prefix$plain]
  set name [$inst getName]
  set nets [lmap pin {D CLK Q} { [$inst findITerm $pin] getNet }]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach pin {D CLK Q} net $nets { [$scan_flop findITerm $pin] connect $net }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"
global_connect

save_checkpoint 3_scan_swap
