Trial placement of release 1.4
==============================

Runs: ``make lp-place lp-timing`` and then ``make lp-finish lp-routed-timing lp-copy-views lp-gate-checks
lp-input-pins`` on the sources of commit 6d519d5, six threads, with ``make lp-clocks`` on the final database
afterwards. The release's flow is the 83 MHz grade's, run in ``build/83mhz_low_power`` at a 12.0 ns core clock
with the grade's constraints and ``flow/settings_83mhz_low_power.tcl``, on release 1.3's die and pins. The trial
timing is at ss with scan flops, clock gates, 5% OCV (10% on the SRAMs), 0.4 ns setup uncertainty, ideal clocks
and placement parasitics, as in the run record "Trial placement of the 83 MHz grade". ``make
lp-input-pins-before`` ran the input-pin check on release 1.3's final database. The power and the sign-off figures
come from ``signoff run signoff/millau_t1_83mhz_low_power.toml --only`` on this final database.

Synthesis gives 51,781 cells (10,293 registers), against 55,884 (10,275) for release 1.3. The 18 new registers are
the SRAM ports' ``*_selected_before`` flops, and the gated registers load without a hold multiplexer. The 117
clock gates are release 1.3's 12, less the coder's three row-0 gates, plus the 18 SRAM port gates and 90 register
gates.

Packed register arrays
----------------------

The first database of the release was built from RTL in which the eight gated register arrays were unpacked: the
coder's ``row0_file``, ``slot_magnitude``, ``slot_sign`` and column ``queue``, the byte-out ``queue``, the output
stage's ``buffer`` and ``descriptor``, and the merger's ``hold_beat``. The sign-off RTL reader turned each of them
into one memory with a write clock for every gated entry and could not map it, so the sign-off rtl check failed.

The arrays are now declared packed (commit 6d519d5), so each entry on its own gated clock is a plain register.
The logic is unchanged. The locked bench passes, ``make lp-mutants`` catches 19 of 19 mutants, and ``make
lp-rtl-equiv`` proves every point outside the expected classes equal to release 1.3. Before the proofs,
``scripts/equiv_points.py rename`` gives 2,853 flip-flops of the 8 packed arrays release 1.3's entry-and-bit
names:

====================================== ==========
class                                  count
====================================== ==========
SRAM clock pins                        18
edge-before registers                  18
SRAM port gates                        18
register gates                         90
row-0 gates, release 1.3 only          3
gated flip-flops                       3,240
compare points, cut proof              21,184
compare points without the cut pins    21,166
====================================== ==========

The cut proof ends EQUIVALENT. Synthesis gives the same cell and register counts as before but a different
netlist, so the layout and every figure below come from the new database.

Scan stitching
--------------

On the new placement the scan stitcher made ``u_ring_node.u_status_req_sync.stage1`` the last ``ring_clk`` flop
ahead of the lockup latch, and the sign-off crossings check failed on that synchronizer. The stitcher now moves a
synchronizer's first stage away from that place, as it already did at the end of each chain (commit 317d9d0).
Chain 0 holds the 189 ring flops and the one lockup latch, and the crossings check passes on the final database.

Worst paths by class
--------------------

Release 1.3's trial figures are those of its placed database in the run record "Trial placement of the 83 MHz
grade", and its routed figures those of the run record "Release 1.3, the 83 MHz grade". The two routed columns
come from the flow's own extraction at ss with the clock tree (``make lp-routed-timing``).

=========================== =========================================================== ======== ======== ======== ========
path class                  worst endpoint, release 1.4 trial                           1.3      1.4      1.3      1.4
                                                                                        trial    trial    routed   routed
=========================== =========================================================== ======== ======== ======== ========
worst register path         ``u_byte_out.ct[1]`` to ``ct[3]``                           +1.157   +1.045   +0.827   +0.146
MQ two-symbol loop          ``u_mq.loop_index1[3]`` to ``loop_index1[5]``               +1.276   +1.120   +0.827   +0.146
stripe-column state loop    ``u_coder.last_column`` to ``ctx_count[3]``                 +1.528   +1.390   +1.228   +0.607
SRAM read data              ``u_macro`` to ``u_buffer.rd_data[6]``                      +3.605   +4.076   +3.855   +4.074
SRAM inputs                 ``u_buffer.wr_data_q[19]`` to ``u_macro``                   +8.904   +9.062   +8.766   +8.804
``in_*`` (6.3 ns)           ``in_first`` to ``u_distributor.main_first``                +2.429   +2.814   +1.729   +2.552
``out_*`` (5.6 ns)          ``u_merger.out_pass_length[7]`` to ``out_pass_length[7]``   +2.732   +2.685   +2.151   +2.114
``in_ready`` (5.6 ns)       ``u_distributor.in_ready`` to ``in_ready``                  +3.245   +3.308   +3.131   +3.086
``out_ready`` (5.6 ns)      ``out_ready`` to ``u_merger.out_pass_length[8]``            +1.583   +1.551   +1.456   +1.044
``scan_out``, 6.0 ns        ``u_fifo.tail[10][5]`` to ``scan_out[4]``                   +3.367   +3.195   +3.230   +3.026
hold, worst                                                                             +0.573   +0.574   +0.131   +0.052
=========================== =========================================================== ======== ======== ======== ========

Slack is in ns in functional mode, and the routed hold is the flow's final figure over both modes and corners. The
trial's worst register path lies in engine 2's MQ byte-out, its MQ loop in engine 0 and its stripe-column loop in
engine 1. Routed, the worst path of the tile is engine 2's MQ loop from ``loop_index2[1]`` to ``a_reg[11]``, and
the stripe-column loop stays in engine 1. The worst SRAM read ends at engine 1's ``g_data[0]`` buffer placed and
at engine 2's ``g_data[1]`` buffer (``rd_data[0]``) routed, and the worst routed write starts at engine 1's
``g_data[0]`` ``wr_data_q[24]``.

The placed tile has 0.112 ns less than release 1.3 on its worst path. The register loops lost 0.14 to 0.16 ns
and ``scan_out`` 0.17 ns, while the SRAM paths and the inputs gained. The worst input now starts at ``in_first``,
whose ``buf_4`` at the pin drives a repair buffer on the way to the distributor. Routed, the MQ loop keeps only
0.146 ns, 0.681 ns less than release 1.3. Its launch flop sees the clock at 3.750 ns and its capture flop at
3.387 ns, with 0.213 ns of common path given back, so the tree takes 0.150 ns of the cycle from the loop. The data
path takes 11.05 ns through mostly ``_1`` cells and a ``clkbuf_1`` repair buffer. The sign-off slack check on the
same database gives +0.521 ns over every mode and corner (below), so both loops remain one-cycle loops. The
flow's estimate had been +0.549 ns on the release's first database, before the arrays were packed.

The flow's worst routed hold of +0.052 ns lies at ff in shift mode on the scan enable of engine 0's ``g_data[1]``
``wr_addr_n_q[0]``. In functional mode the worst is +0.09 ns at ff on the write data of engine 2's state SRAM
(``din0[23]``). The port gate delays the macro's clock pin, and with it the hold check of every macro input, while
the data flops stay on the free clock. The timing ECO stage started from +0.145 ns setup and +0.068 ns hold and
put in 38 hold buffers. Global routing cleared its overflow in two extra iterations (4 tracks on 4 gcell edges
after the first), and detailed routing reported no violation.

Sign-off checks on the final database
-------------------------------------

=================== ================================================================
check               result
=================== ================================================================
slack               PASS, setup +0.521 ns and hold +0.042 ns, every mode and corner
clocks              PASS
rtl                 PASS
crossings           PASS
equiv               PASS
frozen              PASS
rebuilt             PASS
power               PASS, 114.965 mW total, standard cells 45.069 mW
=================== ================================================================

SRAM port gates
---------------

``make lp-gate-checks`` times the enable of every clock gate on the final netlist with its extracted parasitics,
in functional mode at the ``GATE`` pin and in shift mode at ``SCE``. It found the 18 gates that reach a macro
clock pin and 99 register gates, and passed in all four runs. The table gives the worst over the 18 SRAM gates and
over the register gates:

=========== ============== ============ ========================================== ============== ============
mode and    SRAM gates,    SRAM gates,  worst SRAM gate (setup)                    register gates register gates
corner      setup (ns)     hold (ns)                                               setup (ns)     hold (ns)
=========== ============== ============ ========================================== ============== ============
func, ss    +3.573         +1.165       engine 2, state SRAM, ``u_rd_gate``        +2.238         +1.520
func, ff    +9.091         +0.351       engine 2, state SRAM, ``u_rd_gate``        +5.225         +0.468
shift, ss   +21.813        +3.414       engine 2, ``g_data[1]``, ``u_wr_gate``     +20.869        +2.941
shift, ff   +26.833        +1.126       engine 2, ``g_data[1]``, ``u_wr_gate``     +26.421        +0.957
=========== ============== ============ ========================================== ============== ============

The worst hold among the SRAM gates is engine 1's state SRAM read gate in functional mode and engine 1's
``g_data[0]`` read gate in shift mode. Each SRAM enable is a register-to-latch path within the cycle and keeps
over 3.5 ns at ss.

Clock tree
----------

The gate checks' last line gives the clock arrival at the 18 SRAM clock pins beside that at the registers, and
``make lp-clocks`` the registers alone. The registers number 10,104, release 1.3's 10,086 and the 18 new flops.

====== =============================== =============================== ===================================
corner registers, release 1.3          registers, release 1.4          release 1.4 with the SRAM clock pins
====== =============================== =============================== ===================================
ss     3.138 to 3.394, skew 0.256 ns   3.415 to 3.614, skew 0.199 ns   3.415 to 3.742, skew 0.327 ns
tt     1.755 to 1.907, skew 0.151 ns   1.889 to 2.026, skew 0.137 ns   not measured
ff     1.193 to 1.291, skew 0.098 ns   1.268 to 1.372, skew 0.105 ns   1.254 to 1.404, skew 0.150 ns
====== =============================== =============================== ===================================

By the tree stage's own estimate before routing, the tap balance found engine 1's tap latest (mean register
arrival 3.726 ns against 3.400 and 3.362 ns) and put a ``clkbuf_4`` ahead of each other tap, which brought them
to 3.735 and 3.694 ns. Engine 1's tap drives 5,004 sinks against 2,470 and 2,648, with a tree ten levels deep.
The mean register arrival at ss is 3.534 ns, 0.234 ns later than release 1.3's 3.300 ns and over the clock
report's target of 3.5 ns, which is a note and not a limit. The port registers lie within 0.045 ns of each other
(0.107 ns in release 1.3). The SRAM clock pins arrive at 3.424 to 3.742 ns at ss, up to 0.128 ns after the latest
register, since each comes through its port gate. Counted with them, the skew of 0.327 ns stays within the limit
of 0.7 ns and the project's 0.5 ns. Release 1.3 has no figure with its SRAM pins, whose clock came straight from
the engine taps.

``ring_clk`` reaches its 189 registers at 1.974 to 2.002 ns at ss (skew 0.028 ns), 0.494 ns later on the mean
than release 1.3's 1.501 ns. Its tree is seven levels deep with 27 buffers.

South row gaps
--------------

In release 1.3 the placer put 6,504 cells of engine 1's MQ coder, its byte-out included, and 479 repair buffers
into the rows below engine 1's state SRAM, between the south row's middle and east data SRAMs (x = 2,335 to 2,819
um, y below 470 um). Engine 0's gap held 2,888 cells, 2,726 of them its MQ coder. Release 1.2's layout holds 222
and 628 cells there. The central band is densest in engine 1's slice (20,104 cells between y = 500 and 990 um,
against 14,027 and 14,958 in engines 0 and 2), because that slice also carries the distributor's bus, the merger
and the ring. The MQ coder has few nets to the rest of its engine, only its FIFO in and its output stage out, so
the global placer moved it into the nearest free rows. Only the 40 um channels around the macros carry soft
blockages.

``flow/floorplan.tcl`` can put soft blockages over those gaps (``south_gap_blockage``). The experiment ran on the
release's RTL before the arrays were declared packed, which is the same logic with another synthesis result. Both
layouts were built by the release's flow from the same sources, each in a build folder of its own, and their power
read by ``signoff run signoff/millau_t1_83mhz_low_power.toml --only power`` and the power breakdown, on the
workload at tt and 12.0 ns:

====================================== ===================== ==========================
figure                                 gaps open (release)   soft blockages over gaps
====================================== ===================== ==========================
engine 1's MQ coder cells in its gap   4,636, with 1,267     5
                                       top-level cells
total power (mW)                       115.260               115.644
standard cells (mW)                    45.361                45.744
clock tree, cells (mW)                 5.046, 1,206 cells    5.415, 1,222 cells
clock nets (mW)                        8.555                 8.476
data nets (mW)                         10.217                10.232
engine 1's MQ coder (mW)               3.636                 3.572
repair buffers, ``rebuffer*`` (mW)     2.688, 3,997 cells    2.880, 4,428 cells
trial placement, worst setup (ns)      +1.349                +1.334
====================================== ===================== ==========================

The longer nets of the coder in its gap cost about 0.06 mW. Kept in the band, it costs 0.38 mW more in all,
because the denser band needs a larger clock tree and more repair buffers. The floorplan therefore leaves the gaps
open, and ``flow/settings_83mhz_low_power.tcl`` sets ``south_gap_blockage`` to 0.

The final database leaves the gaps open too, and the placer filled them less. Counted in its DEF, without taps,
fill, decap and diodes:

============================= ========================== ==========================
unit                          engine 1's gap             engine 0's gap
                              (x = 2,335 to 2,819 um)    (x = 1,089 to 1,572 um)
============================= ========================== ==========================
engine 2's MQ coder           1,182                      0
engine 0's MQ coder           0                          227
ring core                     419                        0
ring node                     243                        0
engine 2's output stage       200                        0
engine 2, other               2                          0
top-level cells               195                        38
total                         2,241                      265
============================= ========================== ==========================

The top-level cells in engine 1's gap are 158 repair buffers, 26 clock buffers and 11 fan-out buffers. Engine 1's
MQ coder now stays in its slice, and engine 2's coder spills into the gap from the east.

Input pins
----------

``make lp-input-pins-before`` fails release 1.3, as it must: 78 of 92 inputs pass. Timing repair had removed the
buffer of 14 inputs and driven each from a new one 232 to 386 um inside, so those pins present 31.8 to 66.9 fF at
ss::

  in_data[63]          rebuffer742    clkbuf_4    386.1    66.9     7.1  FAIL rebuffer742 stands 386 um from the pin
  ring_in_data[6]      rebuffer768    buf_6       240.7    33.9     9.6  FAIL rebuffer768 stands 241 um from the pin
  INPUT PINS FAIL: 78 of 92 inputs meet one buffer within 25 um and present at most its pin plus 5 fF

The failing pins are ``in_band[0]``, ``in_band[1]``, ``in_first``, ``in_data`` bits 2, 7, 10, 15, 23, 42, 55, 61,
62 and 63 (``clkbuf_4``) and ``ring_in_data[6]`` (``buf_6``).

In release 1.4 the flow moved the buffers of 90 inputs to their pins and kept them from repair, and none needed a
buffer added after repair. ``make lp-input-pins`` passes all 92 inputs. Every input but the two clocks meets a
``buf_4`` 9.7 to 16.3 um from its pin and presents 3.7 to 5.7 fF at ss, the most at ``in_data[28]``::

  in_data[28]          input5735                                buf_4                             16.3       5.7       7.4  ok
  INPUT PINS PASS: 92 of 92 inputs meet one buffer within 25 um and present at most its pin plus 5 fF

Power
-----

The sign-off power check on the final database, split by ``make lp-power``, on the workload at tt and 12.0 ns:

================================== =========== =========== =================
group                              release 1.3 release 1.4 change
                                   (mW)        (mW)        (mW)
================================== =========== =========== =================
macros, fixed (6 mW each)          54.000      54.000      0.000
macros, clock-pin internal         37.206      15.735      -21.471, estimate
macros, leakage and pin switching  0.172       0.161       -0.011
clock buffers, inverters and gates 5.494       4.924       -0.570
registers                          27.976      18.291      -9.685
combinational logic                3.763       3.353       -0.410
clock nets                         11.274      8.374       -2.900
data nets                          11.007      10.127      -0.880
macros                             91.378      69.896      -21.482
standard cells                     59.513      45.069      -14.444
total                              150.891     114.965     -35.926
================================== =========== =========== =================

``make lp-power`` ends with ``POWER PASS: standard cells 45.069 mW <= 53.5``. The macro-pin saving is an estimate
from the views' flat clock-pin energy. The standard cells saved 14.444 mW (24.3%) on characterized views, and
without the macro-pin saving the tile would take 136.4 mW, over the goal of 128.3 mW.

Not checked, and weaknesses
---------------------------

No run of the final database failed. These points stay open:

- The flow's routed estimate leaves the MQ loop +0.146 ns, and the ss model's minimum period of 11.854 ns says
  the same, where the sign-off slack check gives +0.521 ns. The difference between the two was not traced.
- The mean ``clk`` arrival of 3.534 ns at ss is over the clock report's 3.5 ns target. Engine 1's tap carries
  nearly twice the sinks of the others, and a smaller tap buffer or a split of that tap was not tried.
- ``ring_clk`` arrives 0.494 ns later than in release 1.3, and the cause was not analyzed.
- The gaps experiment's figures come from the RTL before the arrays were packed, in build folders of their own,
  not from the final database.
- Release 1.3's clock tree was never measured with its SRAM clock pins, and the gate checks give no tt figure.
- The hold at the SRAM write inputs (+0.09 ns at ff) rests on typical-only macro views with a 10% derate.
- Only the sign-off checks in the table above ran on this database, each with ``--only``.

Stage times
-----------

From the last run in ``build/83mhz_low_power/flow/times.txt``.

========================== =========
stage                      seconds
========================== =========
synthesis                  29
floorplan and power grid   3
scan swap and stitch       3
global placement           14
detailed placement         10
clock tree                 129
routing                    24
timing ECO                 17
finish and GDS             30
views                      83
========================== =========
