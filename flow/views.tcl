source flow/settings.tcl
source flow/stage.tcl
set_thread_count $threads
set views_dir $build_dir/views
set work_dir $views_dir/work
file mkdir $work_dir

# CORNER
# One corner a session: with both loaded, the fast model takes the slow clock-to-output and hides hold misses at
# the level above.
set corner $::env(CORNER)
set libraries [dict create ss $slow_lib ff $kit/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib]
set cell_lib [dict get $libraries $corner]
set liberty [list $cell_lib {*}$sram_libs]
foreach lib $liberty { read_liberty $lib }
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_db $build_dir/final/millau_t1.odb
set ::clock_tree_built 1

# CONSTRAINTS
# Each mode's model is written under a copy of its constraints without set_driving_cell, since the timing
# model would count the clock port's driver into every arc.
proc model_constraints {sdc copy_path} {
  set source [open $sdc]
  set lines [split [read $source] \n]
  close $source
  if {[llength [lsearch -all -regexp $lines {^\s*set_driving_cell.*\\\s*$}]]} {
    error "$sdc continues a set_driving_cell command on the next line, which the model's copy cannot drop"
  }
  set copy [open $copy_path w]
  puts $copy [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}] \n]
  close $copy
}
set model_sdc $work_dir/model_$corner.sdc
model_constraints $func_sdc $model_sdc
set model_shift_sdc $work_dir/model_shift_$corner.sdc
model_constraints $shift_sdc $model_shift_sdc

# Each mode has its scene before its constraints are read, since the port budgets are placed against the
# mean clock arrival that the timer finds while the file is read.
read_spef -name extracted $build_dir/final/millau_t1_$corner.spef
foreach {mode sdc} [list func $func_sdc shift $shift_sdc model $model_sdc model_shift $model_shift_sdc] {
  set_mode $mode
  define_scene ${mode}_$corner -mode $mode -liberty $liberty -spef extracted
  read_sdc -mode $mode $sdc
}

# The writers open each file with a comment line that gives their name and version, which would make the
# views differ between releases of the tool for the same layout.
proc copy_without_stamp {from to} {
  set source [open $from]
  set text [read $source]
  close $source
  regsub {^(/\*|#)[^\n]*\n} $text {} text
  set out [open $to w]
  puts -nonewline $out $text
  close $out
  file delete $from
}

# TIMING MODELS
# The writer gives a model a nominal 1.8 V and 25 C, whatever the corner, so the library takes the
# operating conditions of the cell library it was timed with.
set condition [string range [file rootname [file tail $cell_lib]] [string length sky130_fd_sc_hd__] end]
set source [open $cell_lib]
set header {}
while {[gets $source line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} { append header $line \n }
close $source
foreach key {nom_process nom_temperature nom_voltage} {
  if {![regexp "\\m$key\\s*:\\s*(\[-0-9.\]+)" $header -> nominal($key)]} { error "$cell_lib gives no $key" }
}
if {![regexp {operating_conditions\s*\(\s*"?([^")]+)"?\s*\)\s*\{([^\}]*)\}} $header -> name body]} {
  error "$cell_lib gives no operating conditions"
}
set conditions "operating_conditions (\"$name\") \{\n"
foreach key {process temperature voltage tree_type} {
  if {![regexp "\\m$key\\s*:\\s*(\[^;\]+);" $body -> value]} { error "$cell_lib gives no $key for $name" }
  append conditions "    $key : [string trim $value];\n"
}
append conditions "  \}"

proc write_model {scene library note path} {
  global work_dir nominal conditions name
  set raw_model $work_dir/raw_[file tail $path]
  write_timing_model -scene $scene -library_name $library -cell_name millau_t1 $raw_model
  set source [open $raw_model]
  set text [read $source]
  close $source
  regsub {^/\*[^\n]*\n} $text {} text
  foreach {pattern replacement} [list \
      {comment : "";} "comment : \"$note\";" \
      {nom_process : [-0-9.]+;} "nom_process : $nominal(nom_process);" \
      {nom_temperature : [-0-9.]+;} "nom_temperature : $nominal(nom_temperature);" \
      {nom_voltage : [-0-9.]+;} "nom_voltage : $nominal(nom_voltage);" \
      {voltage_map\("VDD", [-0-9.]+\);} "voltage_map(\"VDD\", $nominal(nom_voltage));" \
      {(voltage_map\("VSS", [-0-9.]+\);)} "\\1\n  $conditions\n  default_operating_conditions : \"$name\";"] {
    if {![regsub $pattern $text $replacement text]} { error "the timing model has no line like $pattern" }
  }
  set out [open $path w]
  puts -nonewline $out $text
  close $out
  file delete $raw_model
}

# Release 1.1's model keeps its form, so that its committed view can still be compared.
set source_note "routed layout with its $corner parasitics, cells from [file tail $cell_lib], SRAMs from their typical views"
write_model model_$corner millau_t1__$condition "millau_t1 at $condition: $source_note" $views_dir/millau_t1_$corner.lib

# MODELS BY MODE
# The reset pins are bounded by set_max_delay -ignore_clock_latency, which the writer turns into a setup check
# against the clock pin that subtracts the clock's insertion delay. Each bounded input's check at zero slews goes
# to a table, from which scripts/model_bounds.py rewrites those arcs.
proc bounded_inputs {scene path} {
  set table [open $path w]
  puts $table "# port transition constraint_ns clock"
  foreach port [lsort [lmap input [all_inputs -no_clocks] { get_full_name $input }]] {
    foreach transition {rise fall} {
      set ends [find_timing_paths -scenes $scene -${transition}_from [get_ports $port] -path_delay max \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
      set end [lindex $ends 0]
      if {$end eq "" || [$end is_unconstrained] || ![$end is_path_delay]} continue
      set start [lindex [$end points] 0]
      set constraint [expr {([$end data_arrival_time] - [$start arrival] + [$end margin]) * 1e9}]
      puts $table "$port $transition [format %.5f $constraint] [get_name [$end target_clk]]"
    }
  }
  close $table
}
foreach {mode scene description} [list func model_$corner "functional mode" shift model_shift_$corner "shift mode"] {
  write_model $scene millau_t1_${mode}__$condition "millau_t1 in $description at $condition: $source_note" \
    $work_dir/model_${mode}_$corner.lib
  bounded_inputs $scene $work_dir/bounds_${mode}_$corner.txt
}

# SLOW CORNER ONLY
if {$corner eq "ss"} {
  # CONSTRAINTS AS WRITTEN
  foreach mode {func shift} {
    write_sdc -mode $mode $work_dir/millau_t1_$mode.sdc
    copy_without_stamp $work_dir/millau_t1_$mode.sdc $views_dir/millau_t1_$mode.sdc
  }

  # ABSTRACT
  # The writer gives the outline and the pins. Its obstructions close every layer, so a second, exact abstract
  # gives the met4 and met5 shapes, from which scripts/abstract_lef.py opens the reserved tracks. The routing
  # blockages that keep the tracks empty are taken out of the session first, since they are no metal.
  write_abstract_lef -bloat_occupied_layers $work_dir/abstract_pins.lef
  set block [ord::get_db_block]
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq $reserved_layer} { odb::dbObstruction_destroy $obstruction }
  }
  write_abstract_lef -bloat_factor 0 $work_dir/abstract_shapes.lef

  # Track grid, clearance and SRAM outlines for the script, in database units.
  set tech [[ord::get_db] getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer $reserved_layer]
  lassign [reserved_tracks] reserved_offset reserved_pitch
  set die [$block getDieArea]
  set plan [open $work_dir/abstract_plan.txt w]
  puts $plan "units $dbu"
  puts $plan "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  puts $plan "tracks $reserved_layer [expr {round($reserved_offset * $dbu)}] [expr {round($reserved_pitch * $dbu)}]\
    [expr {round($reserved_width * $dbu)}] [$layer getSpacing]"
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    puts $plan "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  close $plan
}
