Trial placement at ss
=====================

Run: ``make place timing`` on commit e7aa436 (RTL of 6135f92), six threads. Scan flops, clock
gates, 5% OCV (10% on the SRAMs), 0.4 ns setup uncertainty, ideal clocks and placement parasitics.

Floorplan
---------

The three-engine netlist gives a die of 4417.6 x 1483.4 um (6.55 mm2, 2.98 to 1) and a core of
4397.1 x 1460.6 um. Starting utilization, counted as the plan defines it, is 44.09%; the remainder
over 44% is row and site rounding. The nine macros sit at the offsets with the fewest used met4 pins
on a reserved track (17 for a data buffer, 18 for the state store).

Timing
------

======================================= ============ ==================================
path                                    slack (ns)   notes
======================================= ============ ==================================
worst endpoint (MQ byte-out to port)    +0.628       ``ct[1]`` to ``out_pass_length[10]``
MQ two-symbol loop                      +0.760       ``loop_index1`` to ``c_reg``, 11.70 ns
stripe-column state loop                +1.999       ``last_column`` to ``ctx_count``
hold, worst                             +0.576
======================================= ============ ==================================

The MQ loop is the critical path, as planned. It runs through 37 cells from the registered state
index through the Qe lookup, the first symbol's class, the second symbol's adders and the late
select into ``c_reg``. Setup at ss meets the 5% bound of the trial netlist (WNS no worse than
-0.67 ns) with margin, so no RTL change was needed for timing.

SRAM address slew (review R9)
-----------------------------

Driving each inv_16 straight from its flop gave 140 to 190 ps at the address pins, because the
inverter's 34 fF input edge is slow. The floorplan now places a bufbuf_16 in front of each inv_16,
both at the pin. All 156 address pins then measure 44.0 to 47.7 ps against the view's 40 ps, and the
Liberty tables put the floor near 38 to 40 ps even with no wire. The pins are therefore listed under
``[[timing.macro_pin]]`` with this measurement as the reason. The write masks are tied and do not
switch.

Stage times
-----------

========================== =========
stage                      seconds
========================== =========
synthesis                  12 to 15
floorplan and power grid   2 to 3
scan swap                  1
global placement           7 to 9
scan stitch                1 to 2
detailed placement         4 to 7
========================== =========
