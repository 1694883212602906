# 83 MHZ SPEED GRADE
# Read after flow/settings.tcl where GRADE_SETTINGS names this file. The grade is a drop-in part: the outline of
# the 75 MHz grade is set directly rather than derived from the cell area, and every signal pin takes its layer
# and shape from the 75 MHz grade's abstract.
set die_size {4416.22 1486.08}
set pin_source views/millau_t1.lef

# The starting utilization may not exceed the 75 MHz grade's upper bound, for which the placement density and the
# channels were set (Millau-T1 specification, 83 MHz speed grade).
set utilization_ceiling 0.445
