Scan enable and capture timed in shift mode, release 1.1
========================================================

Run: ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit c2eba09 with an empty build
folder, then ``signoff run signoff/millau_t1.toml --release`` in the same checkout. The first is the
whole flow from synthesis to GDS and views, the whole sign-off run in both modes at ss, tt and ff, and
the project's own checks on the same final database, 2,813 s (47 minutes) in all. The layout is that of
commit ea4194d; later commits up to c2eba09 change no layout input. Verdict: SIGNOFF PASS, 31 checks
passed, with frozen, levels and record having nothing to judge. The release run: SIGNOFF PASS with the
release bars, 32 checks passed (frozen and levels had nothing to judge), exit status 0, in 2,364 s (39
minutes); its record check found all 17 main figures within 2% of ``runs/signoff.csv``.
``runs/signoff.csv`` holds the run's main figures.

What the shift constraints left out
-----------------------------------

Up to release 1.0 the shift constraints held ``scan_en`` at 1 by case analysis. They now give it 10 ns
at the mean clock arrival and a minimum of 0 ns, like ``scan_in`` and ``scan_out``, so that the port,
its buffer tree, the SE pin of every scan flop and the test enable (SCE) of every clock gate are timed
in shift mode, and the capture edge with ``scan_en`` low is timed across ``clk`` and ``ring_clk``. No
exception was added: both clocks keep one 40 ns period from the same edge, with no false path or
clock group between them.

Both sets of constraints were timed by ``signoff run --only slack`` on the layout of release 1.0
(commit 55e94b0):

================================= ==================== ====================
shift mode, layout of release 1.0 release 1.0 SDC      new SDC
================================= ==================== ====================
timed endpoints, both modes       42,016               52,296
hold, ``ring_clk`` to ``clk``, ss +1.698 ns            +1.698 ns
hold, ``ring_clk`` to ``clk``, ff +0.488 ns            +0.488 ns
hold, whole shift mode, ss / ff   +0.316 / +0.066 ns   +0.316 / +0.066 ns
setup, whole shift mode, ss / ff  +10.719 / +12.816 ns +10.719 / +12.816 ns
================================= ==================== ====================

The 10,280 new endpoints are the SE and SCE pins that ``scan_en`` reaches. The capture paths through
D were already timed in release 1.0: the kit's scan flop (``sky130_fd_sc_hd__sdfxtp_1``) gives its D
pin setup and hold checks with no condition on SCE, so holding SCE at 1 removed no check, and the
layout flow's hold repair, which times the shift mode at ss and ff, had padded the six paths from the
ring node into the core with four delay cells each. The expected miss of a ring register launching
1.5 to 2.0 ns before the core register that captures it therefore did not occur; the hold slack of
those six paths was +1.698 ns at ss and +0.488 ns at ff (sign-off's ``timing/shift/CORNER/sta.tsv``).

Before and after
----------------

``make shift-timing`` (``scripts/shift_timing.tcl``) times the shift mode on the final DEF and its
extracted SPEF at ss and ff and reports each class: the capture paths in each direction between the
domains with the delay cells on each, the ``scan_en`` paths, the network's latency and slew, and the
clock gates' enables. It fails on a miss or on a class with no timed path; the planted fault
``scan_en_constant`` puts the case analysis back and is caught (sign-off faults, 7 of 7). The "before"
column is the new constraints on the layout of release 1.0, the "after" column the layout of this run,
built with them.

============================================ ========================= =============================
figure                                       before (55e94b0)          after (this run)
============================================ ========================= =============================
sign-off setup, shift, ss / ff               +10.719 / +12.816 ns      +10.841 / +12.816 ns
sign-off hold, shift, ss / ff                +0.316 / +0.066 ns        +0.486 / +0.125 ns
sign-off hold, ring_clk to clk, ss / ff      +1.698 / +0.488 ns        +1.416 / +0.441 ns
sign-off hold, scan_en paths, ss / ff        +1.021 / +0.320 ns        +1.023 / +0.311 ns
sign-off setup, func, ss                     +0.911 ns                 +0.935 ns
sign-off hold, func, ff                      +0.129 ns                 +0.125 ns
own: hold, ring_clk to clk, ss / ff          +1.755 / +0.562 ns        +1.450 / +0.498 ns
own: delay cells on those six paths          24, 2.78 to 3.11 ns at ss 23, 2.21 to 2.58 ns at ss
own: hold, clk to ring_clk, ss / ff          +2.189 / +0.759 ns        +1.991 / +0.670 ns
own: scan_en paths, setup ss / ff            +20.641 / +26.480 ns      +20.710 / +26.489 ns
own: scan_en paths, hold ss / ff             +1.093 / +0.345 ns        +1.073 / +0.324 ns
own: clock gate enables, hold ss / ff        +2.186 / +0.691 ns        +2.157 / +0.686 ns
own: scan_en latency, ss                     0.363 to 7.905 ns         0.360 to 7.949 ns
own: scan_en latency, ff                     0.123 to 2.806 ns         0.123 to 2.834 ns
own: scan_en slew at the pins, ss / ff       1.067 / 0.501 ns          1.028 / 0.492 ns
clock insertion, clk, ss (make clocks)       2.930 to 3.357 ns         2.916 to 3.246 ns
clock skew, clk, ss (make clocks / sign-off) 0.427 / 0.450 ns          0.329 / 0.351 ns
clock insertion, ring_clk, ss (make clocks)  1.346 to 1.392 ns         1.433 to 1.495 ns
mean clock arrival, sign-off, ss             3.222 ns                  3.108 ns
port register spread, sign-off               0.242 ns                  0.140 ns func, 0.202 ns shift
placed cells                                 62,076                    62,228
IR drop, worst rail                          0.97% (17.5 mV)           0.98% (17.6 mV)
power                                        140.5 mW                  141.0 mW
============================================ ========================= =============================

Rows marked "own" come from ``make shift-timing``, which reads the flow's own extraction; sign-off
extracts afresh and reads a little less hold on the crossings (+1.416 against +1.450 ns at ss). The
"before" rows of ``make shift-timing`` are the same script on the release 1.0 database. In shift mode
``scan_en`` makes every register a port register, so sign-off's port register spread (0.202 ns, limit
1.2 ns in that mode) now comes from the shift mode; the functional figure is 0.140 ns.

Nothing missed before or after, so there was no class to mend: the hold across the domains, the
``scan_en`` network's hold, slew and latency and the gating checks all pass at ss and ff with the
margins above.

The layout changed all the same, because the flow's stages now time ``scan_en`` in shift mode. The
tree builder, which weighs both modes, built the trees below the taps with 88 more buffers (885 in
all) and a lower skew, and hold repair and antenna repair placed 6 more delay cells and 48 more
diodes; the placed cells rose by 152.

Capture across the domains: padding against a matched ring tree
---------------------------------------------------------------

The six paths from ``ring_clk`` registers into ``clk`` registers launch 1.4 to 1.5 ns after the tester
edge at ss and are captured 2.9 to 3.2 ns after it. Two ways hold them apart:

===================================== ============================== ===============================
figure                                padding (as built)             ring tree matched to the core
===================================== ============================== ===============================
paths changed                         6                              185 ring registers, the ring
                                                                     ports and 292 paths into them
delay added at ss / ff                2.21 to 2.58 / 0.82 to 0.96 ns about 1.6 / 0.6 ns on every
                                      on each of the six paths       ring register
cells                                 23 delay cells                 a delay chain at the root
functional crossing bound (13.3 ns)   slack at least +8.958 ns       unchanged
ring port registers against the mean  unchanged                      unchanged (their budgets follow
                                                                     the mean), but all move
ring clock insertion for the chip, ss 1.43 to 1.50 ns                about 3.1 ns
hold, clk to ring_clk, ss             +1.991 ns                      about that of one tree
===================================== ============================== ===============================

Matching the trees would not make the padding unneeded: the six paths would still face the core
tree's 0.33 ns of skew and the 5% derates on 3.1 ns of insertion, and the 292 paths the other way
would lose their margin. Padding touches only the six paths, keeps at least 8.958 ns of the
13.3 ns functional bound (``path delay`` group of sign-off's ``timing/func/ss_100C_1v60/setup.rpt``),
and leaves the ring clock's insertion delay, which the chip budgets for, as it was. The ring tree
therefore stays as built and the clocking plan is unchanged.

Excerpts
--------

From the sign-off run's shift-mode timing facts (``timing/shift/CORNER/sta.tsv``, the worst path to
each end point, slack in ns), the capture paths from ``ring_clk`` registers into ``clk`` registers and
the ``scan_en`` paths:

::

   corner        check    slack  end point <- start point
   ss_100C_1v60  hold     1.416  u_ring_core.u_control_pending_sync.stage1$_DFF_P_/D <- u_ring_node.control_pending$_DFF_P_/Q
   ss_100C_1v60  hold     1.480  u_ring_core.u_status_ack_sync.stage1$_DFF_P_/D <- u_ring_node.status_ack$_SDFF_PP0_/Q
   ss_100C_1v60  hold     1.494  u_ring_core.u_control_req_sync.stage1$_DFF_P_/D <- u_ring_node.control_req$_DFFE_PP_/Q
   ss_100C_1v60  hold     1.709  u_ring_core.engine_mask[2]$_SDFFE_PP1P_/D <- u_ring_node.control_mask[2]$_DFFE_PP_/Q
   ss_100C_1v60  hold     1.721  u_ring_core.engine_mask[0]$_SDFFE_PP1P_/D <- u_ring_node.control_mask[0]$_DFFE_PP_/Q
   ss_100C_1v60  hold     1.776  u_ring_core.engine_mask[1]$_SDFFE_PP1P_/D <- u_ring_node.control_mask[1]$_DFFE_PP_/Q
   ss_100C_1v60  setup   36.865  u_ring_core.u_control_req_sync.stage1$_DFF_P_/D <- u_ring_node.control_req$_DFFE_PP_/Q
   ss_100C_1v60  setup   36.871  u_ring_core.u_status_ack_sync.stage1$_DFF_P_/D <- u_ring_node.status_ack$_SDFF_PP0_/Q
   ss_100C_1v60  setup   36.918  u_ring_core.u_control_pending_sync.stage1$_DFF_P_/D <- u_ring_node.control_pending$_DFF_P_/Q
   ss_100C_1v60  hold     1.023  u_distributor.eng_data[48]$_DFFE_PP_/SCE <- scan_en
   ss_100C_1v60  hold     1.028  u_distributor.main_data[5]$_DFFE_PP_/SCE <- scan_en
   ss_100C_1v60  hold     1.477  g_engine[0].u_engine.g_data[0].u_buffer.wr_addr_n_q[5]$_DFF_P_/SCE <- scan_en
   ss_100C_1v60  setup   21.019  g_engine[2].u_engine.g_data[0].u_buffer.rd_data[31]$_DFF_P_/SCE <- scan_en
   ss_100C_1v60  setup   21.041  g_engine[2].u_engine.u_fifo.tail[1][5]$_DFFE_PP_/SCE <- scan_en
   ss_100C_1v60  setup   21.041  g_engine[2].u_engine.u_fifo.tail[7][2]$_DFFE_PP_/SCE <- scan_en
   ff_n40C_1v95  hold     0.441  u_ring_core.engine_mask[0]$_SDFFE_PP1P_/D <- u_ring_node.control_mask[0]$_DFFE_PP_/Q
   ff_n40C_1v95  hold     0.443  u_ring_core.u_control_pending_sync.stage1$_DFF_P_/D <- u_ring_node.control_pending$_DFF_P_/Q
   ff_n40C_1v95  hold     0.448  u_ring_core.u_control_req_sync.stage1$_DFF_P_/D <- u_ring_node.control_req$_DFFE_PP_/Q
   ff_n40C_1v95  hold     0.459  u_ring_core.u_status_ack_sync.stage1$_DFF_P_/D <- u_ring_node.status_ack$_SDFF_PP0_/Q
   ff_n40C_1v95  hold     0.493  u_ring_core.engine_mask[2]$_SDFFE_PP1P_/D <- u_ring_node.control_mask[2]$_DFFE_PP_/Q
   ff_n40C_1v95  hold     0.504  u_ring_core.engine_mask[1]$_SDFFE_PP1P_/D <- u_ring_node.control_mask[1]$_DFFE_PP_/Q
   ff_n40C_1v95  setup   38.664  u_ring_core.u_status_ack_sync.stage1$_DFF_P_/D <- u_ring_node.status_ack$_SDFF_PP0_/Q
   ff_n40C_1v95  setup   38.672  u_ring_core.u_control_pending_sync.stage1$_DFF_P_/D <- u_ring_node.control_pending$_DFF_P_/Q
   ff_n40C_1v95  setup   38.680  u_ring_core.u_control_req_sync.stage1$_DFF_P_/D <- u_ring_node.control_req$_DFFE_PP_/Q
   ff_n40C_1v95  hold     0.311  u_distributor.main_data[5]$_DFFE_PP_/SCE <- scan_en
   ff_n40C_1v95  hold     0.324  u_distributor.eng_data[48]$_DFFE_PP_/SCE <- scan_en
   ff_n40C_1v95  hold     0.483  g_engine[0].u_engine.g_data[0].u_buffer.wr_addr_n_q[5]$_DFF_P_/SCE <- scan_en
   ff_n40C_1v95  setup   26.528  g_engine[2].u_engine.g_data[0].u_buffer.rd_data[31]$_DFF_P_/SCE <- scan_en
   ff_n40C_1v95  setup   26.541  g_engine[2].u_engine.g_data[0].u_buffer.rd_data[30]$_DFF_P_/SCE <- scan_en
   ff_n40C_1v95  setup   26.547  g_engine[2].u_engine.u_fifo.tail[1][5]$_DFFE_PP_/SCE <- scan_en

From ``make shift-timing`` on the same database (``build/flow/final/reports/shift_timing_ss.txt`` and
``_ff.txt``):

::

   shift-mode timing at ss (ss_100C_1v60), build/flow/final/millau_t1.def

   class                            endpoints     setup misses      hold misses
   whole mode                               .    10.681      .     0.509      .
   ring_clk to clk                          7    18.837      0     1.450      0
   clk to ring_clk                        292    21.279      0     1.991      0
   scan_en, all endpoints               10280    20.710      0     1.073      0
   scan_en to clock gates (SCE)            12    20.963      0     3.209      0
   clock gate enables (GATE, SCE)          24    20.963      0     2.157      0

   scan_en network: 10268 scan flop SE pins, 12 clock gate SCE pins, 707 buffers and inverters
   scan_en latency from the port: 0.360 to 7.949 ns; worst slew at the pins 1.028 ns

   hold paths, ring_clk to clk (buffers and delay cells on each)
         slack  cells     delay  path
         1.450      4     2.491  u_ring_node.control_pending$_DFF_P_/Q -> u_ring_core.u_control_pending_sync.stage1$_DFF_P_/D
         1.504      4     2.584  u_ring_node.status_ack$_SDFF_PP0_/Q -> u_ring_core.u_status_ack_sync.stage1$_DFF_P_/D
         1.513      4     2.507  u_ring_node.control_req$_DFFE_PP_/Q -> u_ring_core.u_control_req_sync.stage1$_DFF_P_/D
         1.738      3     2.214  u_ring_node.control_mask[2]$_DFFE_PP_/Q -> u_ring_core.engine_mask[2]$_SDFFE_PP1P_/D
         1.757      5     2.391  u_ring_node.control_mask[0]$_DFFE_PP_/Q -> u_ring_core.engine_mask[0]$_SDFFE_PP1P_/D
         1.794      3     2.343  u_ring_node.control_mask[1]$_DFFE_PP_/Q -> u_ring_core.engine_mask[1]$_SDFFE_PP1P_/D
        19.517      1     0.402  scan_lockup_0/Q -> g_engine[0].u_engine.u_coder.row0_file[7][9]$_DFFE_PP_/SCD

   shift-mode timing at ff (ff_n40C_1v95), build/flow/final/millau_t1.def

   class                            endpoints     setup misses      hold misses
   whole mode                               .    12.818      .     0.127      .
   ring_clk to clk                          7    19.477      0     0.498      0
   clk to ring_clk                        292    26.693      0     0.670      0
   scan_en, all endpoints               10280    26.489      0     0.324      0
   scan_en to clock gates (SCE)            12    26.523      0     1.067      0
   clock gate enables (GATE, SCE)          24    26.523      0     0.686      0

   scan_en network: 10268 scan flop SE pins, 12 clock gate SCE pins, 707 buffers and inverters
   scan_en latency from the port: 0.123 to 2.834 ns; worst slew at the pins 0.492 ns

   hold paths, ring_clk to clk (buffers and delay cells on each)
         slack  cells     delay  path
         0.498      5     0.862  u_ring_node.control_mask[0]$_DFFE_PP_/Q -> u_ring_core.engine_mask[0]$_SDFFE_PP1P_/D
         0.500      4     0.936  u_ring_node.control_pending$_DFF_P_/Q -> u_ring_core.u_control_pending_sync.stage1$_DFF_P_/D
         0.500      4     0.921  u_ring_node.control_req$_DFFE_PP_/Q -> u_ring_core.u_control_req_sync.stage1$_DFF_P_/D
         0.514      4     0.962  u_ring_node.status_ack$_SDFF_PP0_/Q -> u_ring_core.u_status_ack_sync.stage1$_DFF_P_/D
         0.547      3     0.821  u_ring_node.control_mask[2]$_DFFE_PP_/Q -> u_ring_core.engine_mask[2]$_SDFFE_PP1P_/D
         0.554      3     0.847  u_ring_node.control_mask[1]$_DFFE_PP_/Q -> u_ring_core.engine_mask[1]$_SDFFE_PP1P_/D
        19.746      1     0.128  scan_lockup_0/Q -> g_engine[0].u_engine.u_coder.row0_file[7][9]$_DFFE_PP_/SCD

The worst setup paths at ss and hold paths at ff from the sign-off reports (``scripts/worst_paths.py``
on ``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), with the worst functional path beside the
``scan_out`` ports, which carry no function in the functional mode:

::

   func/ss_100C_1v60/setup.rpt
        0.9348  clk          g_engine[0].u_engine.g_data[0].u_buffer.wr_addr_n_q[0]$_DFF_P_ -> scan_out[5]
        0.9726  clk          g_engine[0].u_engine.g_data[1].u_buffer.wr_addr_n_q[1]$_DFF_P_ -> scan_out[6]
        1.0985  clk          g_engine[2].u_engine.u_mq.u_byte_out.ct[1]$_SDFFE_PP0P_ -> g_engine[2].u_engine.u_mq.u_byte_out.pending[2]$_SDFFE_PP0P_
        1.1357  clk          g_engine[2].u_engine.u_mq.loop_index1[2]$_SDFFE_PP0P_ -> g_engine[2].u_engine.u_mq.flush_c[13]$_DFF_P_
        1.1397  clk          g_engine[2].u_engine.u_mq.loop_index1[2]$_SDFFE_PP0P_ -> g_engine[2].u_engine.u_mq.loop_index2[3]$_SDFF_PP0_
   shift/ss_100C_1v60/setup.rpt
       10.8413  ring_clk     u_ring_node.ring_out_data[5]$_DFF_P_ -> ring_out_data[5]
       10.8979  ring_clk     u_ring_node.ring_out_data[1]$_DFF_P_ -> ring_out_data[1]
       10.9685  ring_clk     u_ring_node.ring_out_data[0]$_DFF_P_ -> ring_out_data[0]
       11.1189  ring_clk     u_ring_node.ring_out_data[6]$_DFF_P_ -> ring_out_data[6]
       11.1818  ring_clk     u_ring_node.ring_out_data[7]$_DFF_P_ -> ring_out_data[7]
   func/ff_n40C_1v95/hold.rpt
        0.1247  clk          g_engine[1].u_engine.u_fifo.tail[25][1]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[28]$_DFF_P_
        0.1255  clk          g_engine[1].u_engine.u_fifo.tail[26][4]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[19]$_DFF_P_
        0.1256  clk          g_engine[0].u_engine.u_coder.return_slot[1]$_DFF_P_ -> g_engine[0].u_engine.u_coder.return_slot[2]$_DFF_P_
        0.1262  clk          g_engine[1].u_engine.u_fifo.tail[26][5]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[31]$_DFF_P_
        0.1300  clk          g_engine[1].u_engine.u_fifo.tail[9][3]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[22]$_DFF_P_
   shift/ff_n40C_1v95/hold.rpt
        0.1247  clk          g_engine[1].u_engine.u_fifo.tail[25][1]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[28]$_DFF_P_
        0.1255  clk          g_engine[1].u_engine.u_fifo.tail[26][4]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[19]$_DFF_P_
        0.1256  clk          g_engine[0].u_engine.u_coder.return_slot[1]$_DFF_P_ -> g_engine[0].u_engine.u_coder.return_slot[2]$_DFF_P_
        0.1262  clk          g_engine[1].u_engine.u_fifo.tail[26][5]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[31]$_DFF_P_
        0.1300  clk          g_engine[1].u_engine.u_fifo.tail[9][3]$_DFFE_PP_ -> g_engine[1].u_engine.g_data[0].u_buffer.wr_data_q[22]$_DFF_P_
   func/ss_100C_1v60/setup.rpt (end points scan_out* left out)
        1.0985  clk          g_engine[2].u_engine.u_mq.u_byte_out.ct[1]$_SDFFE_PP0P_ -> g_engine[2].u_engine.u_mq.u_byte_out.pending[2]$_SDFFE_PP0P_
        1.1357  clk          g_engine[2].u_engine.u_mq.loop_index1[2]$_SDFFE_PP0P_ -> g_engine[2].u_engine.u_mq.flush_c[13]$_DFF_P_
        1.1397  clk          g_engine[2].u_engine.u_mq.loop_index1[2]$_SDFFE_PP0P_ -> g_engine[2].u_engine.u_mq.loop_index2[3]$_SDFF_PP0_

Verdict table
-------------

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    7 of 7 items passed, 40 s
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  crossings    9 of 9 items passed, 306 s
   PASS  bench        15 of 15 items passed, 307 s
   PASS  parasitics   3 of 3 items passed, 473 s
   PASS  electrical   19 of 19 items passed, 474 s
   PASS  slack        36 of 36 items passed, 484 s
   PASS  corners      12 of 12 items passed, 486 s
   PASS  coverage     3 of 3 items passed, 532 s
   PASS  placement    4 of 4 items passed, 534 s
   PASS  grid         7 of 7 items passed, 535 s
   PASS  antenna      1 of 1 items passed, 546 s
   PASS  power        4 of 4 items passed, 612 s
   PASS  clocks       16 of 16 items passed, 636 s
   PASS  exceptions   3 of 3 items passed, 636 s
   PASS  constrained  19 of 19 items passed, 636 s
   PASS  sdc          23 of 23 items passed, 636 s
   PASS  rtl          6 of 6 items passed, 737 s
   PASS  ir           2 of 2 items passed, 805 s
   PASS  routing      6 of 6 items passed, 876 s
   PASS  gatesim      22 of 22 items passed, 882 s
   PASS  macros       11 of 11 items passed, 899 s
   PASS  mutants      2 of 2 items passed, 1007 s
   PASS  lvs          11 of 11 items passed, 1168 s
   PASS  drc          3 of 3 items passed, 2189 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 85 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS millau_t1: 31 passed; not applicable: frozen, levels, record

Release
-------

``signoff run signoff/millau_t1.toml --release`` ran after ``make signoff`` in the same checkout, with the
release bars applied, and took 2,364 s (39 minutes). It ended with SIGNOFF PASS (32 checks passed; frozen
and levels had nothing to judge), exit status 0. Its record check compared the run's 17 main figures with
``runs/signoff.csv`` as the first run had written it, and all lay within 2%. The pending list holds only
the project's own FIFO row, which the command does not judge. Its last lines:

::

   PASS  drc          3 of 3 items passed, 2250 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       7 of 7 items passed, 96 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS millau_t1: 32 passed; not applicable: frozen, levels

Own checks
----------

``make signoff`` ran the project's own checks on the same final database after the sign-off run, and
all passed:

- ``make check-rules``: padding PASS (26,253 cells), clock layers PASS (1,143 accepted jogs inside pin
  via stacks, 240.8 um in all, the longest 1.53 um), reserved tracks PASS (0 shapes on 960 tracks). The
  report is committed as ``runs/07_rule_report.txt``.
- ``make escapes``: 159 SRAM pins on or within 0.3 um of a reserved track, 65 on a track and 94 beside
  one, each reached by a via3 on the pin.
- ``make clocks``: limits met at ss, tt and ff; ``clk`` 2.916 to 3.246 ns at ss, 1.649 to 1.811 ns at tt,
  1.111 to 1.223 ns at ff; ``ring_clk`` 1.433 to 1.495, 0.814 to 0.857 and 0.555 to 0.591 ns.
- ``make utilization``: 44.09% (instances 2,835,956 um2 in a core of 4,395.76 x 1,463.36 um).
- ``make sram-slew``: address pins 28.8 to 31.5 ps at tt and 43.2 to 47.5 ps at ss.
- ``make check-scan``: SCAN PASS on the final netlist, eight chains of 1,283 to 1,284 flops.
- ``make check-reset``: RESET PASS on the RTL and on the final netlist.
- ``make check-abstract``: ABSTRACT PASS: outline, signal and supply pins, lower layers, met5 and all
  960 reserved tracks.
- ``make check-model``: MODEL PASS, the largest difference against flat timing 0.0067 ns at ss and
  0.0025 ns at ff; the reset pins are not judged and are 0.4 to 2.8 ns optimistic in the models.
- ``make shift-timing``: SHIFT TIMING PASS at ss and ff (excerpts above).
- ``make clock-segments``: run, with its table in ``build/flow/final/reports``.

A first clean run at commit 4b5461a ended with SIGNOFF FAIL on one check: with ``scan_en`` timed in
shift mode, the crossings check followed both reset pins into their synchronizers in that mode too and
found them unlisted (``unlisted/shift``). The two reset ``[[crossing]]`` entries named the functional
mode only; they now name both modes (commit 9b61d37), since each reset pin enters through its own
two-flop synchronizer in the scan test as well. Every other check of that run passed, on the same
layout as this one (the same DEF and GDS sums). A second clean run, at commit 9b61d37, was stopped
after a few minutes so that the SRAM pin waiver could carry the new slew figures (commit c2eba09).
