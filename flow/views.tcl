source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set views_dir $build_dir/views
file mkdir $views_dir

# CORNER
# One corner a session: with both loaded, the fast model takes the slow clock-to-output and hides hold misses at
# the level above.
set corner $::env(CORNER)
set libraries [dict create ss $slow_lib ff $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set liberty [list [dict get $libraries $corner] {*}$sram_libs]
foreach lib $liberty { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build_dir/final/millau_t1.odb
set ::clock_tree_built 1

# CONSTRAINTS
# The model is written under a copy of the functional constraints without set_driving_cell, since the timing
# model would count the clock port's driver into every arc.
set source [open $func_sdc]
set text [read $source]
close $source
set model_sdc $views_dir/model_$corner.sdc
set copy [open $model_sdc w]
puts $copy [join [lsearch -all -inline -not -glob [split $text \n] set_driving_cell*] \n]
close $copy
read_spef -name extracted $build_dir/final/millau_t1_$corner.spef
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
read_sdc -mode model $model_sdc
foreach mode {func shift model} {
  define_scene ${mode}_$corner -mode $mode -liberty $liberty -spef extracted
}

# TIMING MODEL
write_timing_model -scene model_$corner -library_name millau_t1_$corner -cell_name millau_t1 $views_dir/millau_t1_$corner.lib

# ABSTRACT AND CONSTRAINTS
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/millau_t1.lef
  write_sdc -mode func $views_dir/millau_t1_func.sdc
  write_sdc -mode shift $views_dir/millau_t1_shift.sdc
}
