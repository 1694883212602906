set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref
set platform $::env(FLOW_HOME)/platforms/sky130hd
file mkdir $out_dir

# LIBRARIES
set_thread_count 6
read_liberty $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_liberty $kit/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_lef $kit/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef

# Flops stay plain D flops without enable or reset pins, so that the scan swap after the floorplan has exactly
# one twin for each. Scan cells, latches and the kit's special-purpose cells are never mapped.
set_dont_use {
  *probe_p_8 *probec_p_8 *lpflow_* *__sdf* *__sedf* *__edf* *__dfb* *__dfr* *__dfs* *__dfxbp*
  *__dlx* *__dlr* *__dlclkp* *__dlygate* *__dlymetal*
}

# SOURCES
# ENGINES in the environment overrides the top's default.
if {[info exists ::env(ENGINES)] && $::env(ENGINES) ne ""} { read_rtl -parameter ENGINES=$::env(ENGINES) }
read_rtl -top millau_t1 {*}$sources

# REGISTERS
# Registers keep their names and polarity, and equal or constant ones stay, so that the sign-off RTL check and
# the equivalence check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_keep_hierarchy -all -across

# CONSTRAINTS
set sdc [expr {[info exists ::env(FUNC_SDC)] && $::env(FUNC_SDC) ne "" ? $::env(FUNC_SDC) : "constraints/func.sdc"}]
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
synthesize -effort medium -stages $out_dir/stages
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells_by_unit.txt
report_checks -path_count 10 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat -paths $out_dir/millau_t1.v
