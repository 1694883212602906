Trial placement of the 83 MHz grade
===================================

Runs: ``make 83mhz-place 83mhz-timing`` on commit ce4b233, six threads, for the grade; the same timing
script (``flow/report_timing.tcl``, ``REPORTS`` set to a folder of its own) on release 1.1's placed
database under the grade's constraints, for the figures before. Both at ss with scan flops, clock
gates, 5% OCV (10% on the SRAMs), 0.4 ns setup uncertainty, ideal clocks and placement parasitics,
at a 12.0 ns core clock.

Attempt 1: release 1.2's RTL synthesized and placed at 12.0 ns
--------------------------------------------------------------

The grade's RTL is release 1.2's patched RTL, file for file. Synthesis at 12.0 ns gives 55,884 cells
(10,275 registers) against 53,403 at 13.333 ns, and estimates the clock met with 0.26 ns to spare once
placed and repaired. The floorplan sets the 75 MHz die (4,416.22 x 1,486.08 um) and places every
signal pin from the 75 MHz abstract; the macros, channels, reserved tracks and address drivers come
from the same script as in the 75 MHz grade, at the same offsets. Starting utilization is 44.21%,
under the grade's ceiling of 44.5% (``make 83mhz-check-floorplan``).

The 75 MHz netlist and placement, timed at 12.0 ns, misses by 0.346 ns in the MQ byte-out's carry
merge and by 0.230 ns in the MQ two-symbol loop. With the functional scan budget of the 75 MHz grade
(10 ns), its worst scan output would miss by 0.374 ns too. Synthesis and placement repair at the
new period recover every path, so no RTL or floorplan change was needed, and no second attempt was
made. The MQ loop and the stripe-column loop keep their single cycle.

=========================== =============================================================== ========== ==========
path                        worst endpoint at 12.0 ns (grade)                               before     after
=========================== =============================================================== ========== ==========
worst register path         ``u_byte_out.entry_s1[0]`` to ``u_byte_out.hold[1]``            -0.346     +1.157
MQ two-symbol loop          ``u_mq.loop_index2[0]`` to ``u_mq.loop_index2[1]``              -0.230     +1.276
stripe-column state loop    ``u_coder.last_column`` to ``u_coder.ctx_count[2]``             +0.769     +1.528
``out_ready`` (5.6 ns)      ``out_ready`` to ``u_merger.out_data[4]``                       +1.093     +1.583
``in_*`` (6.3 ns)           ``in_valid`` to ``u_distributor.in_ready``                      +1.679     +2.429
``out_*`` (5.6 ns)          ``u_merger.out_first`` to ``out_first``                         +2.561     +2.732
``in_ready`` (5.6 ns)       ``u_distributor.in_ready`` to ``in_ready``                      +3.513     +3.245
``scan_out``, 6.0 ns        ``u_buffer.rd_data[1]`` to ``scan_out[2]``                      +3.626     +3.367
``scan_out``, 10 ns         the same paths with the 75 MHz grade's functional budget        -0.374     -0.633
SRAM read data              ``u_macro`` to ``u_buffer.rd_data[2]``                          +3.834     +3.605
SRAM inputs                 ``u_buffer.wr_data_q[4]`` to ``u_macro``                        +8.973     +8.904
hold, worst                                                                                 +0.573     +0.573
=========================== =============================================================== ========== ==========

Slack is in ns at ss in functional mode. The endpoints named are the grade's; before, the MQ loop's
worst path ran from ``loop_index1[5]`` to ``c_reg[15]`` and the register path from the byte-out's
``read_pointer[0]`` to ``entry_merged_carry[0]``, both in engine 0. The placed tile meets 12.0 ns
with 1.157 ns to spare, well inside the 5% bound (-0.6 ns), so routing followed.

``out_ready`` remains the tightest port, as the plan expected. It fans out into the merger's output
slice and keeps 1.583 ns of its 5.6 ns inside. The scan outputs would fail under the 10 ns budget in
functional mode, whatever the netlist, because the outside delay keeps its nanoseconds while the
period shrinks. The grade gives them the functional outputs' 6.0 ns (Millau-T1 specification,
83 MHz speed grade), which they meet by 3.367 ns.

Routing
-------

The placed database was routed, repaired and finished by the 75 MHz grade's stages (commit ce4b233). Global
routing ended with one track of overflow on one gcell edge (three at 75 MHz), and detailed routing reported no
violation. The timing ECO stage started from +0.497 ns setup and +0.078 ns hold in its own extraction and resized
one cell, and the flow's final report gave +0.493 ns setup and +0.050 ns hold over both modes and corners.
Sign-off's slack check on that database gave +0.823 ns setup (func ss, MQ loop of engine 0, ``loop_index2[2]`` to
``loop_index1[0]``) and +0.016 ns hold (shift ff, ``scan_in[5]`` to its chain's first flop).

Attempt 2: the taps of the clock tree balanced
----------------------------------------------

The project's clock report on that database gave 0.515 ns of skew at ss, within the 0.7 ns limit but over the
project's 0.5 ns target. The clock segments show the cause: the trunk delivers the edge to the three engine taps
within 0.02 ns, but the trees below the taps, which the tree builder makes one by one, differ in depth. The
registers under engine 2's tap arrived 0.30 ns earlier on average than those under engine 0's.

Since commit 9dff098 the clock tree stage measures each tap's mean register arrival after the trees are built and,
where the grade's settings ask for it (``tap_balance_ns`` of 0.1 ns), puts one clock buffer ahead of an early tap's
driver, of the kind that brings its mean closest to the latest tap's. The stage chose a ``clkbuf_16`` for engine 1
and a ``clkbuf_2`` for engine 2. The smallest delay available overshoots by 0.03 to 0.07 ns, so engine 0's tap is
now the earliest. The 75 MHz grade does not set ``tap_balance_ns`` and keeps its tree.

=========================================== ================ ================
at ss, routed (``make clocks``,             attempt 1        attempt 2
``make clock-segments``)
=========================================== ================ ================
tap means, engine 0 / 1 / 2 (ns)            3.240 / 3.091 /  3.239 / 3.327 /
                                            2.938            3.323
``clk`` skew (ns)                           0.515            0.256
``clk`` insertion, latest register (ns)     3.357            3.394
flow's final setup / hold (ns)              +0.493 / +0.050  +0.827 / +0.131
=========================================== ================ ================

Setup and hold in the flow's own report improved too. The sign-off figures of the balanced layout are in the release record. Global routing ended with
four tracks of overflow on four gcell edges, and detailed routing again reported no violation.

Stage times
-----------

From ``build/83mhz/flow/times.txt`` of both attempts.

========================== =========
stage                      seconds
========================== =========
synthesis                  16
floorplan and power grid   2
scan swap and stitch       2 to 3
global placement           8
detailed placement         6
clock tree                 93 to 155
routing                    23 to 31
timing ECO                 17 to 19
finish and GDS             29 to 32
========================== =========
