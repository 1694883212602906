source flow/settings.tcl
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_def $build_dir/6_place_detail.def

# PICTURE
# Cells and macros only: the rails, stripes and reserved-track blockages would cover everything at this scale.
set options {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  lappend options -display_option [list "Layers/[$layer getName]" false] }
foreach control {Misc/Instances/Names} {
  lappend options -display_option [list $control false]
}
save_image -resolution 2.0 {*}$options $build_dir/millau_t1_placed.png
