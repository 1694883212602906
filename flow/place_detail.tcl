source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_checkpoint 5_scan_stitch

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

# LEGALIZATION
apply_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_checkpoint 6_place_detail
