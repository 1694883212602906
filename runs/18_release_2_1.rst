Release 2.1, input ready and status snapshot
============================================

Runs: the third clean checkout, of commit a28a1c6 with an empty build folder, ran ``make cp-views`` (405 s) and
built release 2.1 from synthesis to GDS and views (DEF ``edf1eb2d…``, GDS ``19631254…``, equal to the working
tree's build). ``signoff run signoff/millau_t1_compact.toml -j 8 --record`` then passed 30 checks and wrote 15
figures to ``runs/signoff.csv`` in 2,289 s. Its faults check failed on one of 14 items: the floorplan check of the
die-over-goal copy stopped with an error before it could judge the die (``the command fails without the fault:
Error: check_floorplan.tcl, 189 invalid command name "NULL"``). The cause was a ``bufinv`` on a scan flop's output
net, which has no X pin; CI at a28a1c6 had failed on the same error (below). The check was mended (commit 14ad75c),
the figures committed (commit 5112059), and the checkout moved to 5112059, which changes no input of the layout:
``make cp-views`` rebuilt nothing. ``signoff run signoff/millau_t1_compact.toml --release -j 8`` gave SIGNOFF PASS
with the release bars, 32 checks passed (frozen and levels not applicable), faults 14 of 14, record 17 of 17 within
2% of the recorded figures, exit status 0, in 2,341 s::

  PASS  drc          3 of 3 items passed, 1810 s
  PASS  faults       14 of 14 items passed, 519 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS millau_t1_compact: 32 passed; not applicable: frozen, levels

The release's own checks ran in the same checkout on the same database beside the release run, and the power
breakdown and the table of own targets once the release run had written its report.

Release 2.0 rebuilds from the same repository with ``make cp-views CP_SOURCES=rtl_83mhz_low_power
CP_DIR=build/compact_2_0``. At commit a28a1c6, whose flow has both new clock-stage settings, it came out with the
DEF, GDS, netlists, SPEF and seven views of its release notes, since its tree had no row-end tap and its
``ring_clk`` root lay within 25 um of the pin.

CI (``.ci/run`` in a clean clone with an empty HOME) failed at commit a28a1c6 in 472 s on the floorplan check's
error, in the new group ci-2.1-flow, and passed at commit 14ad75c in 477 s while the release's record run took
eight cores, and at commit 7546a95 in 577 s on an otherwise idle machine (release 2.0: 638 s).

What was built
--------------

The release's RTL is release 1.4's with two repairs (``rtl_compact``, Millau-T1 specification, Release 2.1, input
ready and status snapshot): the distributor's ready term also looks at the beat that its main register will hold,
and the core's first status snapshot after a core reset waits for the 16-cycle wait. ``diff -r
rtl_83mhz_low_power rtl_compact`` shows only ``t1_distributor.sv`` and ``t1_ring_core.sv``. The flow is release
2.0's, with two clock-stage settings that the first two layouts of the new RTL asked for (below).

Tests of the repairs
--------------------

``t1_distributor_ready_tb`` checks in every cycle that ``in_ready`` stays low from the cycle after a beat that ends
a block early until the block's 256th beat is on the engine bus, and whenever no engine is enabled and no block
is open, besides the data, engine, tag and flags of every block. It runs 44 cases: early ends at beats 1, 2, 100,
228 and 255 behind a loader-like engine (eight beats, then 16 cycles of write) and behind random ready, four
masks, the mask going to zero in a slow block that ends at its 256th beat or early, and both followed by a core
reset after which the next block must be taken whole. ``t1_crossing_timing_tb`` runs the ring node and the core
side with both reset synchronizers at real clock periods and checks that every capture in either direction takes
a word unchanged for at least 12.0 ns, the crossing bound. On release 1.4's sources (``make cp-unit-before``):

::

  FAIL case early_last_mask111_length228_loader: cycle 706: in_ready high 1 cycles after the in_last beat of
    block 0, before its zero beats, beat taken
  FAIL case mask_zero_block_end: cycle 53421: in_ready high with no engine enabled and no block open, beat taken
  FAIL case mask_zero_reset: cycle 57290: next block: beats taken before the reset 1, expected 0
  ERROR 201800.889 ns [clk 12.000 ns, ring_clk 50.000 ns]: ring edge at 201775.889 ns captures
    status_blocks_in, which changed 1.889 ns before it

The crossing bench, status captures under 12.0 ns and the nearest, on the sources of releases 1.2 and 1.4 against
release 2.1's (2,000 core resets of eight cycles in each, also 2,000 of 16 cycles at 10 MHz, and 100 ring and 100
overlapping resets):

=========================== ==================== ==================
clk, ring_clk               release 1.2 and 1.4  release 2.1
=========================== ==================== ==================
12.0 ns, 20 MHz             31, 0.029 ns         0, 100.039 ns
12.0 ns, 16 MHz             92, 0.048 ns         0, 125.037 ns
12.0 ns, 10 MHz             80, 0.325 ns         0, 194.986 ns
13.333 ns, 20 MHz           0, 100.062 ns        0, 100.002 ns
13.333 ns, 16 MHz           76, 0.015 ns         0, 125.029 ns
=========================== ==================== ==================

Every status violation followed a core reset or an overlapping reset, none a ring reset alone. Control captures
never came closer than 24.0 ns (26.7 ns at 13.333 ns), two core periods through the synchronizer, on every copy.
The bench cannot show the margin of the repair itself, since the stale capture then falls before the first new
snapshot and is not a violation; the specification derives it (52 ns at 10 MHz and 12.0 ns). Both benches fail
with one wrong expectation (``run.sh --negative``), and the two planted faults that undo the repairs fail them.

Registers under [[retimed]]
---------------------------

With no ``[[retimed]]`` entry the rtl check on release 2.1's final netlist (``signoff run
signoff/millau_t1_compact.toml --only rtl`` on a copy of the configuration) failed on 60 of 10,311 registers whose
next states differ: ``context_mps[0]`` to ``[8]`` and ``[10]`` to ``[18]`` and ``loop_mps1`` and ``loop_mps2`` in
each engine. It left undecided, and rested on random runs, a few bits of ``a_reg``, ``c_reg``, ``flush_a``,
``flush_c`` and ``bits_s2`` (``points.txt``). With those 60 registers named, the check proved all 10,311 in 82 s,
``a_reg`` included, so no ``a_reg`` bit needs the entry. The same narrowed entry stands in the configurations of
releases 1.1 to 1.4. On their databases, rebuilt from this commit's files (``make finish views eco1-views
eco1-synth 83mhz-views 83mhz-synth lp-views lp-synth``), ``--only rtl`` passed for each (88, 93, 86 and 80 s).
A clean checkout of commit 3c8ec7f then rebuilt the four databases to the DEF and GDS sums of their release notes
(1.1 ``78e613ad…`` and ``e0ab11b0…``, 1.2 ``0e2f670a…`` and ``839dfef7…``, 1.3 ``035935cd…`` and ``7f06112e…``,
1.4 ``8034df22…`` and ``c7f36821…``). ``make signoff-1.3`` and ``make signoff-1.4`` side by side gave SIGNOFF PASS
(33 checks each, 3,240 s together) and ``make signoff-1.1`` and ``make signoff-1.2`` side by side SIGNOFF PASS (32
and 33 checks, 2,815 s), the rtl check among them, every own check passing.

Clock stage
-----------

The first layout of the new RTL with release 2.0's flow put 253 clock sinks in the east row end, beyond engine 2's
slice. The region got a tap of its own, the branch point moved from 1,996 to 2,303 um, and the mean insertion at
ss rose to 3.773 ns; twelve spare flip-flops hung on that tap's ``bufbuf_8`` leaves, which the spare check does not
take as clock drivers. With the row ends joined to their neighbouring slice's tap (``row_end_taps 0``) the second
layout had no east tap, but the tree builder put the ``ring_clk`` root 75 um from its pin, which presented
16.9 fF against 12.5 fF. The third layout moves a root that lies beyond the port buffers' 25 um reach to the
pin (``ring_root_at_pin``). Release 2.0's layout had neither an east tap nor a far root, and rebuilds unchanged.

====================================== ============ ============ ============ ============
flow figure (ss unless named)          release 2.0  first        second       release 2.1
====================================== ============ ============ ============ ============
clk mean insertion (ns)                3.496        3.773        3.550        3.540
clk latest, skew (ns)                  3.720, 0.441 3.880, 0.252 3.686, 0.357 3.689, 0.361
ring_clk mean (ns)                     2.184        2.142        2.330        2.374
worst setup, routed (ns)               +0.674       +0.795       +1.106       +0.801
spare check                            PASS         FAIL (12)    PASS         PASS
input pins                             92 of 92     92 of 92     91 of 92     92 of 92
====================================== ============ ============ ============ ============

The mean of 3.540 ns misses the project's target of 3.5 ns by 0.040 ns. The latest register at 3.689 ns and the
skew of 0.361 ns meet the limits of 4.0 and 0.7 ns.

Sign-off figures
----------------

========================== ========================== ====================================================================================
figure                     limit                      release 2.1 (func unless named)
========================== ========================== ====================================================================================
power, workload at tt      128.3 mW (goal)            118.82 mW (release 2.0: 119.31 mW)
standard cells' power      53.5 mW (project's own)    48.921 mW (``make cp-power``)
setup, ss                  0                          +0.801 ns, MQ loop of engine 0 (``loop_index2[3]`` to ``a_reg[14]``); shift +9.217 ns
output setup, ss           0                          +2.542 ns, ``out_tag[5]``
hold                       0                          +0.114 ns (ff, func and shift, engine 0 ``u_byte_out.queue[84]`` SCD); SRAM inputs +0.184 ns
clock latency, skew, ss    4.0 ns, 0.7 ns             mean 3.540 ns, latest 3.689 ns, skew 0.361 ns (``make cp-clocks``)
die area                   5,250,000 um2 (goal)       5,242,285 um2 (3,965.66 x 1,321.92 um)
IR drop                    3%                         0.71% (12.7 mV at engine 1's state SRAM)
cells                      74,000                     51,705 synthesized, 61,773 placed, 1,353 of them spares
DRC, LVS, routing, antenna clean                      0 markers (drc 3 of 3), LVS 11 of 11, routing 6 of 6, antenna clean
bench                      12 runs                    all pass at 12.0 ns; 45,898 cycles, 29.36 Msample/s; on both netlists
coverage, mutants          90%, 26 of 30, 14 of 20    lines 100%, branches 99.8%; mutants 30 of 30 and 20 of 20; gatesim 24 of 24
faults                     every planted fault caught 14 of 14, both repairs undone among them
========================== ========================== ====================================================================================

Own checks
----------

``make cp-own-targets`` on the final database:

::

  target               aim                                measured       verdict
  mq_loop              setup slack >= +0.52 ns            +0.801 ns      met
  stripe_column_loop   setup slack >= +0.52 ns            +1.258 ns      met
  sram_pin_hold        hold slack >= 0.10 ns at ff        +0.184 ns      met
  insertion            mean <= 3.50 ns at ss              3.540 ns       MISSED, listed
  skew                 <= 0.50 ns at ss                   0.361 ns       met
  input_pins           one buffer at each input pin       92 of 92       met
  cells_power          <= 53.5 mW                         48.921 mW      met
  OWN TARGETS PASS: 6 of 7 met

Every own check passed: ``make cp-reset-rtl``, ``cp-first-mask`` (with its listed miss on slow_ring),
``cp-unit`` (3 of 3) and ``cp-unit-before`` (both repair benches fail on release 1.4's sources); the floorplan
check (chains of 1,287 and 1,286 flops, starting utilization 55.12% under the 56% ceiling), the clocks at ss, tt
and ff, the clock segments, the SRAM pin slew, the four-state reset on the RTL and the netlist, the scan shift
(SCAN PASS), the three rules (RULES PASS), the SRAM pin escapes, the abstract (ABSTRACT PASS), the models against
flat timing (MODEL PASS), shift timing at ss and ff and the routed timing report; SPARES PASS, SRAM PIN HOLD PASS,
GATE CHECKS PASS in both modes at ss and ff, INPUT PINS PASS (92 of 92), PIN ORDER PASS (176 pins against release
1.4's abstract), the final netlist proved equal to the RTL in both steps (EQUIVALENT), and ``POWER PASS: standard
cells 48.921 mW <= 53.5``. ``scripts/timing_correlation.py`` found the flow's routed report within 0.001 ns of
sign-off on all nine path classes.

What failed or went unchecked
-----------------------------

- The first clean checkout, of commit 6d3f1d2, was stopped as its sign-off run began, when the first layout's
  clock figures and spare check came in (above). The second, of ad3ccf4, was stopped 16 minutes in, when the input-pin
  check failed on the ``ring_clk`` root; its checks that had finished passed but ``rebuilt``, whose committed views
  were still release 2.0's, and so did the rtl check with the narrowed ``[[retimed]]`` entry.
- The floorplan check stopped with an error on release 2.1's stitched netlist, on a ``bufinv`` that hangs on a scan
  flop's output and has no X pin (CI at a28a1c6, exit 2). It follows a chain now only through cells with an X
  output (commit 14ad75c); the record run's copy of the die-over-goal fault still had the old script.
- The repair benches run on the repaired modules alone, and the locked top-level bench, which must stay as it is,
  passes on both the old and the new sources. The stop-then-reset sequence is tested at the distributor, not through
  the ring.
- Density is not checked by DRC, and DRC and LVS treat the SRAMs as black boxes. The SRAMs' timing, power and IR
  drop are estimates on typical-only views, as in every release.
