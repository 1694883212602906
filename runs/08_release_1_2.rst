First block's mask fixed at one edge, functional ECO, release 1.2
=================================================================

Runs: from a clean checkout with an empty build folder, ``make signoff SIGNOFF_FLAGS=--record`` at commit
ce7309f built release 1.1 from synthesis to views and gave SIGNOFF PASS for ``signoff/millau_t1.toml``
(31 checks passed, frozen, levels and record with nothing to judge), with every own check passing on its
final database, whose DEF and GDS have the SHA-256 sums of release 1.1's notes. Its ECO step was then
stopped on a fault found in a parallel run (below), and the same checkout, brought to commit 358d601,
ran the ECO half of ``make signoff``: ``make eco1-views``, ``signoff run signoff/millau_t1_eco1.toml
--record`` and ``make eco1-signoff-checks``. Verdict: SIGNOFF PASS, 32 checks passed (levels had nothing to judge, and record wrote its 15 figures), and every own check of the ECO passed on its final database: ``make eco1-equiv`` EQUIVALENT, four-state reset on the patched RTL and the ECO netlist, scan shift, the three rules, escapes, clocks at ss, tt and ff, abstract, models and shift-mode timing. The ECO half took 3,562 s with the ECO build and views. The release run,
``signoff run signoff/millau_t1_eco1.toml --release`` in the working tree at commit 9f1d622 (the ECO's
figures just recorded; later commits change documents and a comment of the bench patch only), gave SIGNOFF
PASS with the release bars: 33 checks passed (levels had nothing to judge), record 17 of 17 within 2% of
``runs/signoff.csv``, exit status 0, in 2,833 s.

What changed and why
--------------------

After a core reset the core counted its mask as delivered when no newer value waited on the ring side
as its synchronizer saw it. A ``CONTROL`` write within that synchronizer's delay of the capture let
``in_ready`` rise with the previous mask, and ``STATUS[8]`` did not tell the ring master whether its
write was in time. Release 1.2 fixes the first block's mask on the ring side at one ``ring_clk`` edge
(Millau-T1 interface, First block after a core reset). ``STATUS[8]`` falls at that edge, the transfer
started there is marked, and the core raises ``in_ready`` only on a marked transfer taken while it is
ready. ``ID[11:8]`` reads 2. The RTL and bench changes stand as ``eco/rtl.patch`` and ``eco/tb.patch``;
``rtl/`` and ``tb/`` keep release 1.1's content.

The netlist change follows the patch. ``scripts/eco1_patch.py`` joins release 1.1's synthesized netlist
and that of the patched RTL in one miter, with register outputs, ports and macro outputs as shared
inputs, and SAT sweeping in ABC proves 10,865 of the 10,873 common endpoints equal. The 8 others (the
control mask, request, pending flag and valid flag, and ``frame_word[8]`` and ``[9]`` of the register
read) are proved different, with none undecided. Their cones, 85 gates, and 9 new registers are copied
into release 1.1's final database; 2 registers (the ``control_pending`` synchronizer) are removed, and
the 22 gates and 4 hold delay cells that then drive nothing are swept. ``make eco1-equiv`` proves the
ECO's final netlist equal to the patched RTL's synthesized netlist (scan_en held low, scan outputs off),
and sign-off's equiv and rtl checks compare it with that netlist and with the patched RTL.

The ECO stage (``make eco1``, about two minutes) places new cells in free sites with every start cell
locked, stitches the ring flops into chain 0 ahead of its lockup latch and the core flops into chains 5
to 7, and rebalances by passing one flop from chain to chain at the west edge (7 passes), so the chains
hold 1,284 or 1,285 flops. New flops take the clock and scan-enable nets of the nearest flop of their
module and clock. Only touched nets are rerouted. Design-rule and timing repair at ss and ff in both modes,
antenna repair on the touched nets and fill follow, and the frozen flow's finish and GDS steps write the
final views.

Two faults were found by sign-off runs before this one and fixed at their cause:

- The insertion took chain 0's lockup latch for a ``ring_clk`` element, so the four ring flops went
  between the latch and the first core flop. The first of them drove a 900 um scan wire to engine 0:
  electrical, ``u_ring_node.first_mask_open/Q`` 164.2 fF against 102.5 fF, slew 2.4 ns against 1.5 ns at
  ss. The insertion now needs both neighbours in the flop's own domain and never follows the latch.
- The copied gates keep their synthesized sizes, and one (``eco1_39``, ``nor3_1``) drove 30.17 fF
  against 29.31 fF, with a 1.481 ns slew against 1.473 ns. The repair step now runs design-rule repair
  before timing repair, as the frozen route stage does; it put one buffer on that net.

ECO figures
-----------

Targets, set in the ECO's configuration before the run, against the sign-off frozen check:

=================== =========== ========
figure              target      this run
=================== =========== ========
cells added         at most 120 99
cells removed       at most 40  28
cells moved         0           0
cells resized       .           0
nets rerouted       at most 300 234
=================== =========== ========

The 99 cells added are 85 cone gates, 9 scan flops (``sky130_fd_sc_hd__sdfxtp_1``), 4 hold delay cells
(three ``clkdlybuf4s50_1`` and one ``clkdlybuf4s15_1``, all on ``control_first`` into ``control_valid``) and
1 ``buf_1`` from design-rule repair. The 28 removed are the 2 flops of the ``control_pending``
synchronizer, 22 gates of the old cones and the 4 delay cells of the pending flag's crossing, each listed
under ``[frozen]`` ``except``. Sign-off counts 234 nets rerouted; the stage's own count of nets that it
touched is 206, and the rest are neighbours whose wiring the router changed. The chains hold 1,285 flops
(chains 0 to 2) and 1,284 (chains 3 to 7), 10,275 in all, with 189 ring flops in chain 0 ahead of its
lockup latch.

Before and after
----------------

"Before" is release 1.1's sign-off in the clean run above, "after" the ECO's.

================================================ ===================== =====================
figure (sign-off unless marked own)              release 1.1           release 1.2 (ECO)
================================================ ===================== =====================
setup, func, ss / ff                             +0.935 / +2.303 ns    +0.935 / +2.303 ns
setup, shift, ss / ff                            +10.841 / +12.816 ns  +10.844 / +12.816 ns
hold, func and shift, ss / ff                    +0.486 / +0.125 ns    +0.486 / +0.125 ns
worst functional path, func, ss                  +1.099 ns             +1.099 ns
``control_first`` to ``control_valid``, func ss  .                     +8.554 ns (13.3 ns bound)
own: hold, ring_clk to clk in shift, ss / ff     +1.450 / +0.498 ns    +1.505 / +0.501 ns
own: ``control_first`` to ``control_valid``, ss  .                     +2.001 ns, 4 delay cells
clock skew, clk, ss                              0.351 ns              0.351 ns
mean clock arrival, clk / ring_clk, ss           3.108 / 1.488 ns      3.108 / 1.494 ns
own: clk insertion at ss (make clocks)           2.916 to 3.246 ns     2.916 to 3.246 ns
own: ring_clk insertion at ss (make clocks)      1.433 to 1.495 ns     1.434 to 1.512 ns
port register spread, func / shift, ss           0.140 / 0.202 ns      0.140 / 0.203 ns
clock slew at the pins, tt                       108.6 ps              114.0 ps
IR drop, worst rail                              0.98% (17.6 mV)       0.98% (17.6 mV)
power, workload                                  140.95 mW             140.98 mW
placed cells / registers                         62,228 / 10,268       62,299 / 10,275
timed endpoints / crossings                      52,304 / 114          52,339 / 115
synthesized cells (``files.synth``)              54,728                53,394
DRC markers, router violations, LVS              0, 0, clean           0, 0, clean
own: SRAM address slew, tt / ss                  28.8-31.5 / 43.2-47.5 28.8-31.5 / 43.2-47.5 ps
own: padding rule cells checked                  26,253                26,268
================================================ ===================== =====================

The synthesized netlist of the patched RTL has 1,334 fewer cells than release 1.1's. Synthesis arranged
the logic of about 6,800 unrelated registers differently, which is why the layout takes only the changed
cones and not the new netlist. The ring tree gained four sinks, which moved its latest register from
1.495 to 1.512 ns at ss.

Rule reports
------------

``make check-rules`` on the ECO's final DEF (``runs/08_rule_report.txt``): padding PASS on 26,268
cells, clock layers PASS with the same 1,143 jogs of at most 1.53 um, reserved tracks PASS with 0 shapes
on 960 tracks. ``make escapes``: all 159 SRAM edge pins reached (65 by a via3 on a track, 94 beside).
``make check-abstract``: 960 of 960 tracks open, pins equal. ``make check-model``: largest model against
flat difference 6.6 ps (ss) and 2.6 ps (ff).

Verdict lines
-------------

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 0 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 13 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 308 s
    PASS  frozen       6 of 6 items passed, 446 s
    PASS  antenna      1 of 1 items passed, 688 s
    PASS  crossings    9 of 9 items passed, 988 s
    PASS  parasitics   3 of 3 items passed, 1071 s
    PASS  electrical   19 of 19 items passed, 1071 s
    PASS  corners      12 of 12 items passed, 1073 s
    PASS  slack        36 of 36 items passed, 1073 s
    PASS  coverage     3 of 3 items passed, 1242 s
    PASS  bench        16 of 16 items passed, 1249 s
    PASS  placement    4 of 4 items passed, 1265 s
    PASS  lvs          11 of 11 items passed, 1340 s
    PASS  rtl          6 of 6 items passed, 1350 s
    PASS  grid         7 of 7 items passed, 1353 s
    PASS  power        4 of 4 items passed, 1405 s
    PASS  exceptions   3 of 3 items passed, 1430 s
    PASS  constrained  19 of 19 items passed, 1430 s
    PASS  clocks       16 of 16 items passed, 1431 s
    PASS  sdc          23 of 23 items passed, 1431 s
    PASS  routing      6 of 6 items passed, 1659 s
    PASS  gatesim      24 of 24 items passed, 1678 s
    PASS  macros       11 of 11 items passed, 1710 s
    PASS  ir           2 of 2 items passed, 1726 s
    PASS  mutants      2 of 2 items passed, 1844 s
    PASS  drc          3 of 3 items passed, 2597 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       6 of 6 items passed, 616 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS millau_t1_eco1: 32 passed; not applicable: levels, record

  the release run of the ECO's configuration:

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS millau_t1_eco1: 33 passed; not applicable: levels

  and, for release 1.1 in the same checkout:

    SIGNOFF PASS millau_t1: 31 passed; not applicable: frozen, levels, record

What was not run or stays open
------------------------------

- Hand-made mutants of the patched logic: the bench catches 10 of 15. Of the other five, one is
  equivalent (the open flag cleared by any start), two change ``STATUS[8]`` only in windows that no ring
  read can reach at 20 and 75 MHz, one matters only at a slower ring clock (the core's readiness ignoring
  the request), and one sends one more transfer of the same value (the pending mark kept at the fixing
  edge). Two caught ones (every transfer marked, the valid flag ignoring the mark) are caught only by the
  290 ns bound on ``in_ready`` after the release, at two points of the sweep. Sign-off's own draw caught
  30 of 30 and 20 of 20.
- The bench's eleven release 1.1 runs release ``rst_n`` before ``ring_rst_n`` at their start, against
  the power-on order of the interface; the new run powers up in the stated order.
- The unit bench of the ring node (``tests/unit/top``) tests release 1.1's RTL, which ``rtl/`` keeps, and
  expects its ID; the patched ring node is tested by the top-level bench only.
- The bound of a ``ring_clk`` of 10 MHz or faster is derived, not simulated.
- The first ``make signoff`` of the clean checkout built the ECO with the two faults above; the ECO half
  was then run again in that checkout at the fixed commit, without a second run of release 1.1's half.
- Open items of release 1.1 that the ECO does not touch stand: FIFO stalls at mean 1000, the SRAM
  address slew at ss, typical-only SRAM views and power, the models' reset pins, DRC density and the
  SRAMs as black boxes in DRC and LVS.
