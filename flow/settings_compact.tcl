# COMPACT OUTLINE WITH SPARE CELLS (RELEASE 2.0)
# Read after flow/settings.tcl where GRADE_SETTINGS names this file: release 1.4's settings, with an outline derived
# from the die-area goal, the pins of release 1.4's abstract in their order at new positions, and spare cells.
source flow/settings_83mhz_low_power.tcl
unset die_size pin_source

# OUTLINE
# The die is the tallest one of whole rows, three times as wide as it is high and cut down to whole sites, whose
# area stays within the goal (Millau-T1 specification, release 2.0, compact outline).
set die_area_max 5250000.0
set aspect_tolerance 0.02

# The starting utilization is a recorded figure; its ceiling comes from the trial global route of this floorplan
# with the spare cells and the padding in.
set utilization_ceiling 0.56

# PINS
# Every signal pin keeps the side, layer, shape and order that release 1.4's abstract gives it. On each side the
# pins stand on the pin layer's tracks, the clock pin and the east pin nearest its height at the band's middle,
# and the gaps beyond the two-track pitch shrink by one factor until the pins fit the band with pin_band_margin.
set pin_order_source views/83mhz_low_power/millau_t1.lef
set pin_pitch_tracks 2
set pin_band_margin 5.0

# SPARE CELLS
# Clusters of one mix, placed fixed and kept from repair, so that every row site lies within spare_reach of a
# cluster. A cluster's cells fill up to three rows of at least spare_width from its anchor, the flip-flops last. Every input is tied low by the cluster's
# tie cell; the flip-flops' clock pins join the core clock before the tree is built, so that each is clocked from
# a nearby leaf net, and their scan enable is tied low. The scan stitcher and the chain count leave them out by name.
set spare_prefix spare_
set spare_reach 138.0
set spare_width 30.0
set spare_tie sky130_fd_sc_hd__conb_1
set spare_row_cells {
  nand2 sky130_fd_sc_hd__nand2_2 nor2 sky130_fd_sc_hd__nor2_2 inv0 sky130_fd_sc_hd__inv_2
  inv1 sky130_fd_sc_hd__inv_2 mux2 sky130_fd_sc_hd__mux2_2 xor2 sky130_fd_sc_hd__xor2_2
  a21oi sky130_fd_sc_hd__a21oi_2 clkbuf sky130_fd_sc_hd__clkbuf_4
}
set spare_flop_cells { flop0 sky130_fd_sc_hd__sdfxtp_1 flop1 sky130_fd_sc_hd__sdfxtp_1 }

# REPAIR
# The SRAM views are typical only, so hold repair in the flow's stages sees 0.15 ns of hold uncertainty at the
# macros' clock pins, against the constraints' 0.05 ns, and leaves at least 0.10 ns at their inputs.
set sram_hold_uncertainty 0.15

# CLOCK TREE
# The trees behind the clock gates and below the taps are built of clkbuf_16 cells. With the tool's own choice the
# taps' means spread over 0.5 ns and the tap balance lifted the mean insertion to about 3.9 ns at ss.
set gated_tree_options {-tree_buf sky130_fd_sc_hd__clkbuf_16}
set tap_tree_options {-tree_buf sky130_fd_sc_hd__clkbuf_16}
# The tap balance adds a buffer only where a tap's mean is 0.15 ns early. At 0.1 ns the smallest buffer that fit
# overshot the latest tap by more than the gap it closed.
set tap_balance_ns 0.15
# The row ends are 90 and 76 um wide, beside an engine slice. With 253 sinks at the east row end, a tap of its own
# moved the branch point 307 um east and lifted the mean insertion from about 3.5 to 3.77 ns at ss, so the row
# ends join their neighbouring slice's tap.
set row_end_taps 0
# On release 2.1's placement the tree builder put the ring_clk root 75 um from the pin, where the pin saw 16.9 fF.
set ring_root_at_pin 1

# GLOBAL ROUTE
# The band is a third lower than in the earlier releases. With release 1.4's 0.05 on met3, one gcell edge of
# engine 1's slice of the band stayed one track over after the router's extra iterations.
set global_route_adjustments {met1 0.2 met2 0.1 met3 0.0 met4 0.05}

# PARASITICS
# The timing ECO stage and the final views take the open extractor's parasitics, with the kit's via resistances,
# from this command. The flow's own extraction left the MQ loop 0.375 ns below sign-off on release 1.4.
set signoff_parasitics openroad

# TIMING ECO
# Hold repair may buffer the scan enable tree's nets. A scan flop near engine 0's south data SRAM missed hold from
# scan_en by 0.02 ns at ff in shift mode, where the tree's kept nets left repair no place to act.
set scan_enable_hold_repair 1
