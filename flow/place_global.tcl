source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_checkpoint 3_scan_swap

# GLOBAL PLACEMENT
apply_padding
set_routing_layers -signal $signal_layers -clock $clock_layers
global_placement -timing_driven -density $place_density

save_checkpoint 4_place_global
