source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
open_checkpoint 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
# The SRAM supplies vccd1 and vssd1 join the core's VDD and VSS.
add_global_connection -net VDD -power -pin_pattern {^(VPWR|VPB|vccd1)$}
add_global_connection -net VSS -ground -pin_pattern {^(VGND|VNB|vssd1)$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# met4 stripes stand midway between two reserved tracks, and VDD and VSS stripes are a whole number of track
# periods apart, so no stripe comes near a reserved track.
lassign [reserved_tracks] reserved_offset reserved_pitch
set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set first_track [expr {$reserved_offset + ceil(($core_x0 - $reserved_offset) / $reserved_pitch) * $reserved_pitch}]
set stripe_offset [expr {$first_track + $reserved_pitch / 2 - $stripe_width / 2 - $core_x0}]
set stripe_spacing [expr {$stripe_pitch / 2 - $stripe_width}]
define_pdn_grid -name core -starts_with POWER -pins $strap_layer
add_pdn_stripe -grid core -layer $rail_layer -width 0.48 -followpins
add_pdn_stripe -grid core -layer $stripe_layer -width $stripe_width -pitch $stripe_pitch -spacing $stripe_spacing -offset $stripe_offset
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset [expr {$strap_pitch / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers [list $rail_layer $stripe_layer]
add_pdn_connect -grid core -layers [list $stripe_layer $strap_layer]

# MACRO GRID
# The met5 straps pass over the SRAMs and land on the met4 sides of their rings.
define_pdn_grid -name sram -macro -cells $sram_masters -starts_with POWER -halo $macro_row_halo
add_pdn_connect -grid sram -layers [list $stripe_layer $strap_layer]

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_checkpoint 2_pdn
