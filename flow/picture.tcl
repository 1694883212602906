source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$build_dir/final/millau_t1.def"}]
set image [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$build_dir/millau_t1.png"}]
read_def $layout

# PICTURE
# Logic cells and macros only: fill, taps, rails, stripes, wires and reserved-track blockages would cover
# everything at this scale. Two microns a pixel is the coarsest at which cells are still drawn.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend options -display_option [list "Layers/[$layer getName]" false] }
foreach control {Misc/Instances/Names "Instances/Physical/Fill cell" "Instances/Physical/Welltap"} {
  lappend options -display_option [list $control false]
}
save_image -resolution 2.0 {*}$options $image
