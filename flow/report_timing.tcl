source flow/settings.tcl
set_thread_count $threads
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build_dir/reports"}]
file mkdir $reports

# SIGN-OFF VIEWS
# The SRAMs are read through the kit's own views here, with their 40 ps pin limit, at the slow corner.
foreach lib [list $slow_lib {*}$sram_views] { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
# ROUTED names the final database instead, read with its slow corner's parasitics and the clocks propagated.
if {[info exists ::env(ROUTED)] && $::env(ROUTED) ne ""} {
  read_db $build_dir/final/millau_t1.odb
  set ::clock_tree_built 1
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
  read_spef $build_dir/final/millau_t1_ss.spef
} else {
  read_db $build_dir/6_place_detail.odb
  read_sdc $func_sdc
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# SLACK
report_wns -digits 3 > $reports/wns.txt
report_tns -digits 3 >> $reports/wns.txt
report_worst_slack -max -digits 3 >> $reports/wns.txt
report_worst_slack -min -digits 3 >> $reports/wns.txt
report_checks -path_delay max -group_path_count $report_paths -format end > $reports/setup_ends.txt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $reports/setup_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# LOOPS
foreach {name pattern} $loop_units {
  set registers [get_cells -filter "is_sequential == 1" $pattern]
  report_checks -path_delay max -from $registers -to $registers -group_path_count 3 -digits 3 > $reports/$name.txt
}

# PORT PATHS
# The paths from each input of the core interface and to each output, at their budgets, and the scan outputs.
set coefficient_inputs [get_ports {in_valid in_data[*] in_first in_last in_band[*]}]
set codeword_outputs [get_ports {out_valid out_data[*] out_keep[*] out_tag[*] out_first out_last out_pass_valid out_pass_length[*]}]
report_checks -path_delay max -from $coefficient_inputs -group_path_count 3 -digits 3 > $reports/ports_in.txt
report_checks -path_delay max -from [get_ports out_ready] -group_path_count 3 -digits 3 > $reports/port_out_ready.txt
report_checks -path_delay max -to $codeword_outputs -group_path_count 3 -digits 3 > $reports/ports_out.txt
report_checks -path_delay max -to [get_ports in_ready] -group_path_count 3 -digits 3 > $reports/port_in_ready.txt
report_checks -path_delay max -to [get_ports {scan_out[*]}] -group_path_count 3 -digits 3 > $reports/scan_out.txt

# SRAM PATHS
# The macros' views are typical only, so their read paths and the paths into their pins are read at every trial.
set srams [get_cells -filter "ref_name =~ sky130_sram_*" *]
report_checks -path_delay max -from $srams -group_path_count 3 -digits 3 > $reports/sram_read.txt
report_checks -path_delay max -to $srams -group_path_count 3 -digits 3 > $reports/sram_write.txt

# SRAM PIN SLEW
set out [open $reports/sram_pin_slew.txt w]
puts $out [format "%-60s %8s %8s %s" pin slew_ns limit_ns status]
set worst 0.0
foreach macro [get_cells -filter "ref_name =~ sky130_sram_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {![regexp {/(addr|wmask)} [get_full_name $pin]]} continue
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    set worst [expr {max($worst, $slew)}]
    puts $out [format "%-60s %8.4f %8.3f %s" [get_full_name $pin] $slew $sram_slew_limit [expr {$slew <= $sram_slew_limit ? "met" : "MISSED"}]]
  }
}
puts $out [format "worst %.4f ns against %.3f ns" $worst $sram_slew_limit]
close $out
