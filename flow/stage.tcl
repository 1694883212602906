proc read_libraries {} {
  foreach lib [list $::slow_lib {*}$::sram_libs] { read_liberty $lib }
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
}

proc open_checkpoint {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  read_sdc $::func_sdc
  set_dont_use $::dont_use
  source $::platform/setRC.tcl
}

# The reserved tracks follow the kit's met4 track grid: every fifth track from the first at the die's west edge
# (x = 0.46 + 4.6 k um).
proc reserved_tracks {} {
  set layer [[[ord::get_db] getTech] findLayer $::reserved_layer]
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  list [expr {[$layer getOffsetX] / double($dbu)}] [expr {$::reserved_every * [$layer getPitchX] / double($dbu)}]
}

proc save_checkpoint {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# Every master whose Liberty cell has five or more signal pins gets one free site on each side. conb_1 is padded
# too, since it breaks npc.2 beside some cells.
proc apply_padding {} {
  set masters {}
  foreach cell [get_lib_cells *] {
    if {[llength [get_lib_pins -of_objects $cell]] >= $::padding_min_signal_pins} {
      lappend masters [get_name $cell]
    }
  }
  lappend masters sky130_fd_sc_hd__conb_1
  set_placement_padding -masters [lsort -unique $masters] -left $::padding_sites -right $::padding_sites
}

# A grade that sets sram_hold_uncertainty gives the SRAM clock pins that hold uncertainty in both modes, in the
# repair stages only, so that hold repair leaves a margin at the macro inputs whose views are typical only.
proc apply_sram_hold_uncertainty {} {
  if {![info exists ::sram_hold_uncertainty]} return
  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_sram_*" *] -filter "name =~ clk*"]
  foreach mode {shift func} {
    set_mode $mode
    set_clock_uncertainty -hold $::sram_hold_uncertainty $clock_pins
  }
}
