Reserved tracks closed, shorter clock trunk, release 1.0
========================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit 1898f81 with an empty build
folder, then ``signoff run signoff/millau_t1.toml --release`` in the same checkout. The first is the
whole flow from synthesis to GDS and views, the whole sign-off run in both modes at ss, tt and ff, and
the project's own checks on the same final database. The layout is that of commit ce3f934; later
commits up to 1898f81 change no layout input. Verdict: SIGNOFF PASS, 31 checks passed, with frozen,
levels and record having nothing to judge. ``runs/signoff.csv`` holds the run's main figures.

Reserved tracks
---------------

Run 05 left 192 met4 shapes on reserved tracks within 5 um of the SRAM outlines. The route stage had
opened the track blockage 1.2 um in front of every SRAM pin on or within 0.3 um of a track, because the
kit's SRAM abstract obstructs met3 from 0.62 um inside the north and south edges and so leaves no room
for a via3 on the pin.

``flow/sram_abstract.py`` reads both macros' own layout (the kit's GDS). On every north and south edge
the nearest met3 is the ground ring, 1.36 um inside the edge, and the met4 over each edge pin runs
14.47 to 65.47 um straight into the macro, where the abstract gives 1.06 um. The flow now builds the
SRAM abstracts at run time from the kit's LEF, with the layout's met3 within 2 um of those edges and
every other shape kept (``build/flow/lef/*.txt`` holds these figures). The floorplan keeps every track
blockage whole up to the SRAM outlines, and in front of each used pin on or beside a track it widens
the last 0.3 um of the blockage over the pin. The router then reaches each of those pins by a via3 on
the pin inside the outline and leaves on met3.

We tried three forms of the blockage end before this one, each judged at detailed routing:

================================== ================= ==================== ==============================
blockage end at the SRAM edge       router markers    antenna nets left    pins reached by via3 (of 159)
================================== ================= ==================== ==============================
opened 1.2 um (run 05)              0                 0                    . (192 shapes on tracks)
whole, track width                  18 met4 spacing   475                  .
whole, last 0.3 um without spacing  0                 0                    132, 27 by met4 off the track
same, widened over the pin          0                 0                    152, 7 by met4 off the track
same, widened, with spacing         0                 0                    159
================================== ================= ==================== ==============================

With the blockage whole at track width, each fixed pin's corner stood closer to the blockage than the
met4 spacing, which no route can mend; the router stopped with 18 such markers and skipped its own
antenna repair. An end without spacing routed clean, but the sign-off routing check holds every
obstruction to the layer's spacing and counted 7 spacing markers and 4 shorts against the met4 of the
pins that left on met4 (a whole sign-off run of the layout of commit ad3b7c7, which passed every other
check). Widened over the pin and with the layer's spacing, the end abuts the pin along its front edge,
the router has no marker, and every pin is reached by a via3.

.. image:: ../doc/millau_t1_sram_edge.png

The picture (``make edge-picture``) shows the south edge of the westmost SRAM of the south row in the
final GDS, with the macro's own layout merged in: met3 in blue, met4 in green, via3 in black, the SRAM
outline as a black line and the reserved tracks outside the outline in red. The pin at x = 538.7 um
stands on a track and is reached by a via3 above the outline with a met3 stub leaving south.

Clock insertion
---------------

At ss the latest register saw 3.880 ns. ``make clock-segments`` cuts each register's latency into the
pin, the trunk, the arm, the tap driver, the tree below the tap, the clock gate and the leaf. The
largest part was the trunk and its arms: five clkinv_16 stages to the branch point, a branch stage
driving both arms' wire, and an inverter beside each outer tap only to set the count of inversions.
A clkinv_16's own delay outweighs that of the wire it drives, so the stages now stand up to 1.2 mm
apart (two to the branch point), each arm starts with its own stage at the branch point, and the outer
taps need no extra inverter.

========================== ======= ======= ======= ======= ======= ======= ======= ==========
latest register at ss (ns)  pin     trunk   arm     tap     tree    gate    leaf    latency
========================== ======= ======= ======= ======= ======= ======= ======= ==========
before (run 05)             0.243   1.287   0       0.332   1.149   0.487   0.381   3.880
after                       0.243   0.785   0.388   0.266   0.844   0.480   0.350   3.356
========================== ======= ======= ======= ======= ======= ======= ======= ==========

``make clocks`` gives 2.930 to 3.357 ns at ss (skew 0.427 ns), 1.648 to 1.868 ns at tt and 1.115 to
1.274 ns at ff, and the sign-off clocks check a mean latency of 3.222 ns and a skew of 0.450 ns. Both
meet our own targets of 3.5 ns and 0.5 ns.

SRAM address slew
-----------------

``make sram-slew`` reads the 40 ps limit from the macro views and reports every limited pin. The views
are characterized at tt only.

========== ====== ============== ==============
pins        count  tt (ps)        ss (ps)
========== ====== ============== ==============
addr0       78     28.9 to 31.1   43.4 to 46.9
addr1       78     28.8 to 32.1   43.2 to 48.4
wmask0      36     tied           tied
========== ====== ============== ==============

No pin is over 40 ps at tt, so the inv_16 drivers with their bufbuf_16 predrivers stay as they are,
and the ``[[timing.macro_pin]]`` entry stands for the ss figures.

Violations by class
-------------------

======================================== =================== ==================
class                                    run 05 (cae8aa6)    this run
======================================== =================== ==================
met4 shapes on reserved tracks           192                 0
router markers after detailed routing    0                   0
sign-off routing markers                 0                   0
antenna violations                       0                   0
DRC markers                              0                   0
setup slack, func, ss                    +1.198 ns           +0.911 ns
hold slack, worst                        +0.107 ns           +0.066 ns (shift, ff)
clock latency, latest at ss              3.880 ns            3.357 ns
clock skew (sign-off)                    0.319 ns            0.450 ns
port skew                                0.112 ns            0.242 ns
IR drop                                  0.98%               0.97%
power                                    140.9 mW            140.5 mW
placed cells                             61,588              62,076
======================================== =================== ==================

The shorter trunk moved slack and skew within their limits and brought no new class of violation.

Sign-off
--------

DRC and LVS ran on the merged GDS, which holds the macros' own layout from the kit's GDS, not an
abstract; both checks treat the SRAM cells as black boxes. The verdict table:

::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 17 s
   PASS  structure    7 of 7 items passed, 48 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  crossings    7 of 7 items passed, 260 s
   PASS  bench        15 of 15 items passed, 368 s
   PASS  antenna      1 of 1 items passed, 529 s
   PASS  placement    4 of 4 items passed, 570 s
   PASS  grid         7 of 7 items passed, 582 s
   PASS  coverage     3 of 3 items passed, 596 s
   PASS  parasitics   3 of 3 items passed, 666 s
   PASS  electrical   19 of 19 items passed, 667 s
   PASS  corners      12 of 12 items passed, 668 s
   PASS  slack        36 of 36 items passed, 668 s
   PASS  rtl          6 of 6 items passed, 823 s
   PASS  exceptions   3 of 3 items passed, 989 s
   PASS  constrained  19 of 19 items passed, 989 s
   PASS  clocks       16 of 16 items passed, 990 s
   PASS  sdc          23 of 23 items passed, 990 s
   PASS  routing      6 of 6 items passed, 1019 s
   PASS  power        4 of 4 items passed, 1024 s
   PASS  gatesim      22 of 22 items passed, 1051 s
   PASS  macros       11 of 11 items passed, 1051 s
   PASS  ir           2 of 2 items passed, 1145 s
   PASS  mutants      2 of 2 items passed, 1228 s
   PASS  lvs          11 of 11 items passed, 1335 s
   PASS  drc          3 of 3 items passed, 2422 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 82 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS millau_t1: 31 passed; not applicable: frozen, levels, record

The worst paths, from the sign-off timing reports (``scripts/worst_paths.py`` on
``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``):

::

   setup, func, ss
      0.9111  clk   ...g_data[0].u_buffer.wr_addr_n_q[0] -> scan_out[5]
      1.0435  clk   ...g_data[1].u_buffer.wr_addr_n_q[1] -> scan_out[6]
      1.0991  clk   g_engine[2].u_engine.u_mq.loop_index1[2] -> u_mq.c_reg[8]
      1.1064  clk   g_engine[2].u_engine.u_mq.loop_index1[2] -> u_mq.loop_index2[3]
      1.1228  clk   g_engine[2].u_engine.u_mq.loop_index1[2] -> u_mq.flush_c[9]
   setup, shift, ss
     10.7188  ring_clk  u_ring_node.ring_out_data[5] -> ring_out_data[5]
     10.8827  ring_clk  u_ring_node.ring_out_data[0] -> ring_out_data[0]
     10.9567  ring_clk  u_ring_node.ring_out_data[1] -> ring_out_data[1]
     11.1441  ring_clk  u_ring_node.ring_out_data[2] -> ring_out_data[2]
     11.1612  ring_clk  u_ring_node.ring_out_data[7] -> ring_out_data[7]
   hold, func, ff
      0.1291  clk   g_engine[0].u_engine.u_coder.return_slot[1] -> return_slot[2]
      0.1319  clk   g_engine[1].u_engine.u_output.buffer[1][8] -> packed_bytes[8]
      0.1342  clk   g_engine[1].u_engine.u_state.rd_data[8] -> rd_data[17]
      0.1397  clk   g_engine[0].u_engine.u_loader.ready_q -> columns[1][1]
      0.1397  clk   g_engine[1].u_engine.u_coder.align_valid[0] -> row0_file[7][31]
   hold, shift, ff
      0.0656  clk   scan_in[6] -> g_engine[0]...g_data[1].u_buffer.wr_data_q[4]
      0.0689  clk   scan_in[1] -> g_engine[0].u_engine.u_coder.row0_file[3][10]
      0.0735  clk   scan_in[3] -> g_engine[0].u_engine.u_coder.slot_magnitude[0][4]
      0.0749  clk   scan_in[7] -> g_engine[0].u_engine.u_fifo.head[12][2]
      0.0778  clk   scan_in[5] -> g_engine[0]...g_data[0].u_buffer.wr_addr_n_q[1]

Own checks
----------

``make signoff`` ran the project's own checks on the same final database after the sign-off run, and
all passed; the whole command took 3,051 s (51 minutes) from the empty build folder.

- ``make check-rules``: padding PASS (26,256 cells), clock layers PASS (1,057 accepted jogs inside pin
  via stacks, 223.1 um in all, the longest 1.53 um), reserved tracks PASS (0 shapes on 960 tracks). The
  report is committed as ``runs/06_rule_report.txt``.
- ``make escapes``: 159 SRAM pins on or within 0.3 um of a reserved track, 65 on a track and 94 beside
  one, each reached by a via3 on the pin.
- ``make clocks``: limits met at ss, tt and ff (figures under Clock insertion).
- ``make utilization``: 44.09% (instances 2,835,956 um2 in a core of 4,395.76 x 1,463.36 um).
- ``make check-scan``: SCAN PASS on the final netlist, eight chains of 1,283 to 1,284 flops.
- ``make check-reset``: RESET PASS on the RTL and on the synthesized netlist; ``make check-reset-netlist
  RESET_NETLIST=build/flow/final/millau_t1.v``, run after it on the final netlist, RESET PASS too.
- ``make check-abstract``: ABSTRACT PASS, 174 signal pins and 49 supply straps equal to the layout, and all
  960 reserved tracks open outside the SRAM outlines.
- ``make check-model``: MODEL PASS, the largest difference against flat timing 0.0069 ns at ss and 0.0511
  ns (pessimistic) at ff; the reset pins are not judged and are 0.4 to 2.9 ns optimistic in the models.
- ``make sram-slew`` and ``make clock-segments``: figures above.

Release
-------

``signoff run signoff/millau_t1.toml --release`` ran after ``make signoff`` in the same checkout, with the
release bars applied, and took 2,626 s (44 minutes). It ended with SIGNOFF PASS (32 checks passed; frozen
and levels had nothing to judge), exit status 0. Its record check compared the run's 17 main figures with
``runs/signoff.csv`` as the first run had written it, and all lay within 2%. The pending list holds only
the project's own FIFO row, which the command does not judge. Its last lines:

::

   PASS  drc          3 of 3 items passed, 2544 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       6 of 6 items passed, 69 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS millau_t1: 32 passed; not applicable: frozen, levels

Not run or not checked: DRC density; the SRAM cells inside (DRC and LVS take them as black boxes); the
reset run of the final netlist is not part of ``make signoff`` and was run after it by hand.
