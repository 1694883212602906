source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set final_dir $build_dir/final
file mkdir $final_dir/reports

# DESIGN
set fast_lib $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach lib [list $slow_lib $fast_lib {*}$sram_libs] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build_dir/eco/10_eco.odb
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc

# FINAL VIEWS
# Written before extraction, which drops the router's patches from the database.
write_db $final_dir/millau_t1.odb
write_def $final_dir/millau_t1.def
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_*} $final_dir/millau_t1.v
write_verilog -include_pwr_gnd -remove_cells {sky130_fd_sc_hd__fill_*} $final_dir/millau_t1_power.v

# PARASITICS
# The kit's rules: maximum for the slow corner, minimum for the fast one. A grade that sets signoff_parasitics takes
# them from the open extractor with the kit's via resistances, as in the timing ECO stage.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
if {[info exists signoff_parasitics]} {
  foreach step {layout extract_ss extract_tt extract_ff} {
    exec env ROUTED_STEP=$step ROUTED_DEF=$final_dir/millau_t1.def REPORTS=$final_dir/open \
      $signoff_parasitics -exit -no_splash -threads $threads flow/report_timing.tcl >& $final_dir/open_$step.log
  }
  # The open extractor stamps the hour into the SPEF header, which would give every build new sums.
  foreach corner {ss tt ff} {
    set source [open $final_dir/open/sessions/millau_t1_$corner.spef]
    set target [open $final_dir/millau_t1_$corner.spef w]
    while {[gets $source line] >= 0} {
      if {[string match {\*DATE *} $line]} { set line {*DATE ""} }
      puts $target $line
    }
    close $source
    close $target
  }
  file delete -force $final_dir/open
} else {
  foreach {corner model} {ss max tt nom ff min} {
    extract_parasitics -ext_model_file $rules.$model.calibre
    write_spef $final_dir/millau_t1_$corner.spef
  }
}

# TIMING
read_spef -name ss $final_dir/millau_t1_ss.spef
read_spef -name ff $final_dir/millau_t1_ff.spef
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [list $slow_lib {*}$sram_libs] -spef ss
  define_scene ${mode}_ff -mode $mode -liberty [list $fast_lib {*}$sram_libs] -spef ff
}
if {[info exists signoff_parasitics]} {
  read_sdc -mode func $func_sdc
  read_sdc -mode shift $shift_sdc
}
foreach scene {func_ss func_ff shift_ss shift_ff} {
  report_checks -scenes $scene -path_delay max -group_path_count 5 -format end > $final_dir/reports/setup_$scene.txt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -format end > $final_dir/reports/hold_$scene.txt
  report_checks -scenes $scene -path_delay max -fields {slew cap fanout} -digits 3 > $final_dir/reports/setup_path_$scene.txt
}
report_worst_slack -max -digits 3 > $final_dir/reports/slack.txt
report_tns -max -digits 3 >> $final_dir/reports/slack.txt
report_worst_slack -min -digits 3 >> $final_dir/reports/slack.txt
report_tns -min -digits 3 >> $final_dir/reports/slack.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $final_dir/reports/electrical.txt
