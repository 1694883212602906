Power analysis of release 1.3
=============================

Run: ``make lp-power-before``, which runs scripts/power_breakdown.py on the power run and final netlist of
release 1.3's clean sign-off at commit 359e914 (run record "Release 1.3, the 83 MHz grade"). The script reads the
sign-off power report with the workload's activity (tt, 12.0 ns), the netlist and the limits' fixed SRAM power,
and splits the total by group, by unit, by macro port and by register group. Its total, 150.891 mW, equals
sign-off's ``power_mw`` (difference +0.000%). The breakdown sets the lines that release 1.4 works on (Millau-T1
specification, Release 1.4, lower power at 83 MHz).

By group
--------

::

  group                                             cells       mW   share
  macros, fixed                                         9   54.000   35.8%
  macros, clock-pin internal                                37.206   24.7%
  macros, leakage                                            0.135    0.1%
  macros, pin switching                                      0.037    0.0%
  macros                                                    91.378   60.6%
  clock tree                                         1047    5.494    3.6%
    clock buffers and inverters                      1035    5.440    3.6%
    clock gates                                        12    0.054    0.0%
  registers                                         10276   27.976   18.5%
  combinational logic                               50043    3.763    2.5%
  wires                                             63998   22.280   14.8%
    clock nets                                       1047   11.274    7.5%
    data nets                                       62951   11.007    7.3%
  standard cells                                            59.513   39.4%
  total                                                    150.891  100.0%

The macros take 60.6% of the total, and 54.0 mW of that is the limits' fixed 6 mW a macro, which no change can
reach. The 37.2 mW on the macros' clock pins is the release's first target. The standard cells take 59.5 mW, the
figure that the project's 10% target (53.5 mW) is taken from.

By unit
-------

::

  unit                engine 0  engine 1  engine 2      sum
  loader                 0.303     0.304     0.304    0.910
  coder                  3.407     3.392     3.369   10.169
  FIFO                   1.483     1.483     1.470    4.436
  MQ coder               4.793     4.717     4.712   14.222
  output                 0.841     0.819     0.824    2.484
  SRAM wrapper cells     1.167     1.157     1.130    3.453
  engine glue            0.178     0.171     0.200    0.549
  macros                30.460    30.458    30.460   91.378
  engine                42.633    42.499    42.469  127.601

The engines differ by 0.16 mW, so the workload loads them evenly. Among the logic the MQ coders (14.2 mW) and the
bit-plane coders (10.2 mW) lead. The clock tree's buffers and inverters take 16.656 mW with the nets that they
drive, and the top-level cells 3.669 mW, 2.902 mW of it in 4,065 repair buffers.

Macro ports
-----------

Engine 0's ports (engines 1 and 2 are within 0.002 of these rates):

::

  macro                                             pin  select  edges     pJ     mW
  g_engine[0].u_engine.g_data[0].u_buffer.u_macro  clk0   0.170  1.000  13.81  2.301
  g_engine[0].u_engine.g_data[0].u_buffer.u_macro  clk1   0.214  1.000  13.81  2.301
  g_engine[0].u_engine.g_data[1].u_buffer.u_macro  clk0   0.112  1.000  13.81  2.301
  g_engine[0].u_engine.g_data[1].u_buffer.u_macro  clk1   0.141  1.000  13.81  2.301
  g_engine[0].u_engine.u_state.u_macro             clk0   0.943  1.000   9.59  1.598
  g_engine[0].u_engine.u_state.u_macro             clk1   0.915  1.000   9.59  1.598

Every pin sees one rising edge a cycle, and the views charge 13.81 pJ (9.59 pJ on the 256x32) on every rising and
falling edge in every ``when`` condition, so each pin costs the same whether its port is selected or not. The
data SRAM ports are selected on 11 to 21% of the cycles and the state SRAM's on 92 to 94%. Gating the data ports
acts on 12 x 2.301 = 27.6 mW, and the state SRAM's pins save little. This saving is an estimate, because the
views' clock-pin energy is flat and the kit has no characterized SRAM power. The release's records give it apart
from the cells' saving.

Registers
---------

::

  REGISTERS BY ENABLE
  enable      ungated      mW  gated     mW
  1.0            2329   8.360   1536  0.179
  0.5-1          1047   3.678      0  0.000
  0.1-0.5        1265   4.060      1  0.001
  <0.1           2455   8.049   1631  3.606
  unresolved       12   0.043      0  0.000
  all            7108  24.190   3168  3.786

  UNGATED REGISTERS WITH ENABLE BELOW 0.1 (the 20 of most power), first ten
  register                                     flops     mW  enable  Q/cycle
  g_engine[*].u_engine.u_mq.context_index        342  1.141   0.068    0.006
  g_engine[*].u_engine.u_output.buffer           282  0.935   0.000    0.000
  g_engine[*].u_engine.u_coder.slot_magnitude    192  0.646   0.059    0.013
  g_engine[*].u_engine.u_coder.slot_sign         192  0.637   0.002    0.000
  u_merger.hold_beat                             189  0.631   0.044    0.006
  g_engine[*].u_engine.u_output.descriptor       108  0.358   0.000    0.000
  g_engine[*].u_engine.u_output.o_data            96  0.323   0.047    0.011
  g_engine[*].u_engine.u_output.packed_bytes      72  0.245   0.028    0.020
  u_distributor.eng_data                          64  0.216   0.084    0.014
  u_distributor.skid_data                         64  0.213   0.010    0.002

The enable is the share of cycles on which the logic before D does not pass Q straight back, from the duties of
the nets on the path from Q to D taken as independent. The 2,455 ungated flops with an enable under 0.1 take
8.0 mW while they load on few cycles, which makes them the cells' first target. Every group of the top ten but
the MQ context table gains a clock gate in release 1.4. The context table lies inside the MQ loop, where its
enable would come from the cycle's own arithmetic, and it is left alone.

Two more lines of the register table set changes. The MQ byte-out queue (792 flops, 2.692 mW) has an enable of
0.106, just above the band, and gets one gate per entry. The coder's row-0 file (768 flops, 2.401 mW) already
stands behind ``u_row0_gate``, but the gate passes 94.4% of the edges, because it opens whenever the window
advances while each flop loads on 0.4% of the cycles. It gets one gate per stripe.

The clock nets switch 11.3 mW. That figure falls behind every new gate, because a gated net toggles only on the
edges that pass.

What each change acts on
------------------------

================================= =========================================== ============
change in release 1.4             line of the breakdown                       mW in 1.3
================================= =========================================== ============
SRAM port gates                   macros, clock-pin internal                  37.206
register gates                    ungated registers with enable under 0.1     8.049
per-entry gates of the queue      ``u_mq.u_byte_out.queue``                   2.692
per-stripe gates of the file      ``u_coder.row0_file``                       2.401
every new gate                    clock nets                                  11.274
================================= =========================================== ============

Not checked, and weaknesses
---------------------------

- The macro-pin figures rest on the views' flat clock-pin energy and are estimates. Their fixed 54.0 mW is a
  limit, not a measurement.
- The enable of each flop is derived from net duties taken as independent. 27 flops have an enable below their Q
  toggle rate, where that does not hold, and 12 flops had a path from Q to D too deep or too wide to resolve.
- The breakdown is of one workload run at tt. No other activity or corner was analysed.
- ``make lp-power-before`` reads whichever run the grade's sign-off folder holds. The figures here are those of
  the clean run, whose total equals the ``power_mw`` of the release record.
