# 83 MHZ SPEED GRADE
# Read after flow/settings.tcl where GRADE_SETTINGS names this file. The grade is a drop-in part: the outline of
# the 75 MHz grade is set directly rather than derived from the cell area, and every signal pin takes its layer
# and shape from the 75 MHz grade's abstract.
set die_size {4416.22 1486.08}
set pin_source views/millau_t1.lef

# The starting utilization may not exceed the 75 MHz grade's upper bound, for which the placement density and the
# channels were set (Millau-T1 specification, 83 MHz speed grade).
set utilization_ceiling 0.445

# CLOCK TREE
# Taps whose registers arrive more than 0.1 ns before the latest tap's on average get a clock buffer in front of
# their driver, of the first kind below and then of the one that balances best.
set tap_balance_ns 0.1
set tap_balance_cells {
  sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2 sky130_fd_sc_hd__clkdlybuf4s25_2
  sky130_fd_sc_hd__clkdlybuf4s50_2
}
