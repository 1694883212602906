Tests of the ECO's logic, power-on order and models of both modes, release 1.2.1
=================================================================================

Runs: from a clean checkout of commit 2229cd8 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` rebuilt release 1.1 from synthesis to views and gave SIGNOFF PASS for
``signoff/millau_t1.toml`` (31 checks passed; frozen, levels and record had nothing to judge), with every own
check passing on its final database, whose DEF and GDS have release 1.1's sums (``78e613ad…``,
``e0ab11b0…``). It then rebuilt the ECO, whose DEF and GDS have release 1.2's sums (``0e2f670a…``,
``839dfef7…``), and gave SIGNOFF PASS for ``signoff/millau_t1_eco1.toml`` (32 checks passed, rebuilt 7 of 7;
levels had nothing to judge, and record wrote its figures), with every own check of the ECO passing,
``make eco1-first-mask`` with its listed miss, ``make eco1-mutants`` and ``make eco1-model-before`` among
them. Exit status 0, 6,659 s. In the same checkout, once the ECO's views were built, ``signoff run
signoff/millau_t1_eco1.toml --release`` ran beside it and gave SIGNOFF PASS with the release bars: 33 checks
passed (levels had nothing to judge), record 17 of 17 within 2% of the figures of release 1.2, exit status
0, 3,062 s. CI (``.ci/run`` in a clean clone with an empty HOME) passed at the same commit in 1,052 s, the
new unit, first-mask and mutant runs included.

What changed and why
--------------------

Release 1.2 left five hand-made mutants of the ECO's logic uncaught by the bench, and two more were caught
only by the 290 ns bound on ``in_ready`` after a core release. The bench's eleven runs of release 1.1
released ``rst_n`` before ``ring_rst_n``, which the interface forbids at power-on. The timing models
described functional mode only and promised up to 2.8 ns more than the tile has on the reset pins. The
layout does not change: the ECO's DEF and GDS keep release 1.2's sums.

- Power-on order. ``start_run`` of the bench now holds the core in reset until the ring's reset has been
  released, so every run starts from a state that the tile sees in use. The runs' checks are unchanged,
  and all twelve runs pass, with the same ``FIGURE cycles`` to within 6 cycles (stress seed 2 and
  framing) and ``bench_cycles`` 45,898 as before.
- A white-box bench of the first block's mask (``tests/first_mask``, ``make eco1-first-mask``). It drives
  the whole tile and judges the ring node and the ring core from inside, because the sign-off bench may not
  reach inside the design and already has its twelve runs. Idle ring bytes carry the STATUS address, so the
  node's read value at every idle ``ring_clk`` edge is what a read there would return, and ``STATUS[8]`` is
  judged at every edge without a read. Its checks are listed in ``tests/first_mask/README.rst``: the
  ``STATUS[8]`` rule (status8_rise, status8_open, status8_fixed, status8_held), the fixing edge and its mark
  (fix, mark), the value carried (carry), the held word (hold), the transfer count (count, wait), the core's
  readiness and valid flag (ready, valid), ``in_ready`` and the first block's engine (in_ready,
  first_block). Runs resets and early at 20 MHz, slow_ring at 10 MHz.
- The patched ring node's unit bench (``tests/unit/top/t1_ring_node_eco1_tb.sv``), run by ``make unit``
  on the ECO's copy beside release 1.1's bench on ``rtl/``: 21 cases, among them every case of the
  interface's section First block after a core reset, 44,582 checks.
- The fifteen hand-made mutants stand as patches in ``eco/mutants``, and ``make eco1-mutants`` runs each
  with the twelve sign-off bench runs, the first-mask bench and the unit bench (below).
- Timing models by mode and corner, ``views/millau_t1_func_ss.lib``, ``_func_ff``, ``_shift_ss`` and
  ``_shift_ff``. The model writer turns the reset pins' ``set_max_delay -ignore_clock_latency`` into a
  setup check that subtracts the clock's insertion delay. ``scripts/model_bounds.py`` rewrites those arcs
  from the routed tile's own check at zero slews, and ``make check-model`` now compares all four models
  with flat timing in their own mode and judges every pin.

The 10 MHz run
--------------

slow_ring sweeps short second core resets (8 to 12 cycles) across the fixing edge of the first release at a
100 ns ``ring_clk``, with the early writes, the write sweep and ring resets: 321 points, 463 core resets,
663 transfers, ``STATUS[8]`` judged at 10,606 ring edges, fixing edges in all 14 one-ns bins after ``clk``.
The 16-cycle wait holds: 48 stale fixing edges, all within 250 ns of E4, and 89 marked transfers taken while
the core was not ready, the latest in cycle 8 of the wait, all ignored. Every one of 358 first blocks took
the mask fixed after its release.

The run fails on one check. The node learns of a core reset through two ``ring_clk`` flops, so
``STATUS[8]`` first reads 1 up to four ring cycles after E4. At 10 MHz it still read 0 at 250 ns after 267
of the 463 resets, and read 1 by 397.7 ns at the latest, against the interface's "at most 250 ns after E4".
That bound holds for a ``ring_clk`` of 16 MHz or faster (200 ns at 20 MHz, where runs resets and early
pass). The run stays in, failing, and ``tests/first_mask/misses`` lists it. ``make eco1-first-mask``
reports it as a listed miss, and fails if the run passes or fails on any other check::

  first_mask slow_ring: STATUS[8] read 1 at most 397.7 ns after E4 (still 0 at 250 ns after 267 resets),
    latest marked transfer taken unready in cycle 8 after a release
  FIRST_MASK FAIL slow_ring: status8_rise=267
    listed miss:  status8_rise at a 10 MHz ring_clk STATUS[8] first reads 1 up to 397.7 ns after E4 ...

As a bad input, the same sweep at a 200 ns ring period (5 MHz) makes the correct design take a stale mark
as the first block's (caught by valid, in_ready and first_block), and at 150 ns it still passes.

The fifteen mutants
-------------------

``make eco1-mutants`` (4 min 48 s) runs the unmutated copy first, which passes every run but the listed
miss, then each mutant. The table gives the first catching run of the sign-off bench, where one catches it,
and the checks of the first-mask bench and the unit case that catch it. ``make eco1-mutant-equiv`` proves
open_cleared_by_any_start equivalent to the patched RTL, register by register (verdict line in
``tools/logs/eco1_mutant_equiv.txt``); the same job finds every_transfer_marked and ready_ignores_request
not equivalent.

========================= =============================================== ============== ======================================= ===================================
mutant                    change                                          sign-off bench first-mask bench                        unit case
========================= =============================================== ============== ======================================= ===================================
short_wait                the core waits 3 cycles after a release, not 16 framing        ready (all runs)                        power-on
ready_ignores_request     the core becomes ready with a request still up  survives       ready (all runs)                        power-on; 10 MHz marked request
ready_stuck_low           the core never becomes ready                    bands          ready, first_block                      power-on
valid_ignores_mark        control_valid set by any transfer taken ready   first_mask (1) valid, in_ready, first_block            fixing edge delayed by a transfer
status8_without_valid     STATUS[8] is the open flag alone                survives       status8_held (resets, slow_ring)        ring reset alone, core holding mask
status8_valid_only        STATUS[8] is the inverted valid flag alone      survives       status8_fixed (all runs)                power-on
fix_without_ready         fixing edge without the core ready              first_mask     mark, count, valid, in_ready            power-on
fix_while_busy            fixing edge with a transfer in flight           first_mask     status8_open, fix, hold, first_block    fixing edge delayed by a transfer
pending_kept_at_fix       a write at a start edge stays pending           survives       count (all runs)                        write completing at the fixing edge
open_not_on_core_reset    a core reset does not reopen the mask           framing        status8_open, fix, mark, first_block    power-on
open_cleared_by_any_start any start clears the open flag                  survives       pass                                    pass
every_transfer_marked     every transfer is marked                        first_mask (1) mark, valid, in_ready, first_block      power-on
no_transfer_marked        no transfer is marked                           bands          mark, first_block                       power-on
fix_drops_write           a transfer loads CONTROL from before its edge   core_reset     carry (all runs)                        write completing at the fixing edge
stale_first_mark          control_valid set whether or not ready          first_mask     valid, in_ready, first_block (resets,   fixing edge in the first 250 ns
                                                                                         slow_ring)
========================= =============================================== ============== ======================================= ===================================

(1) Caught in release 1.2 only by the 290 ns bound on ``in_ready``. The first-mask bench catches both
directly: every_transfer_marked by mark (a transfer that does not start at a fixing edge is marked) and
valid_ignores_mark by valid (``control_valid`` rises on an unmarked transfer that reaches a ready core
before the marked one, 60 times in run early), each with first_block.

The summary line of ``build/eco1/mutants/table.txt``::

  MUTANTS 14 of 15 caught, 1 proved equivalent, 0 survived

open_cleared_by_any_start is equivalent because ``first_mask_open`` is cleared only while ``core_ready_sync``
is 1, and with the flag set and the core ready a transfer starts exactly when none is in flight, which is
the fixing edge, so its next state is the same function. The four mutants that survive the sign-off bench
are caught only by the white-box benches: ready_ignores_request, the two ``STATUS[8]`` mutants and
pending_kept_at_fix change nothing at the ports that the sign-off bench can tell apart at 75 and 20 MHz.

Models against flat timing
--------------------------

Release 1.2's models (``views/release_1_2``) fail the new check (``make eco1-model-before``): the reset
pins are optimistic by up to 2.82 ns, and there is no shift model::

  MODE func CORNER ss (millau_t1_func_ss.lib)
    ports under set_max_delay -ignore_clock_latency, held to the same limits:
      ring_rst_n: flat 12.6312, model 13.7954, optimism +1.1642 ns
      rst_n: flat 11.8037, model 14.6251, optimism +2.8214 ns
  func ss: rst_n setup (bound) differs by +2.8214 ns, optimistic
  func ff: rst_n setup (bound) differs by +1.0468 ns, optimistic
  shift ss: the comparison could not run (FileNotFoundError: ... ports_model_shift_ss.txt)
  MODEL FAIL

The models of release 1.2.1 pass (``make check-model`` on the ECO's database)::

  MODE func CORNER ss (millau_t1_func_ss.lib)
    latest    82 ports (latest arrival at an output (clock to output, max))
             largest difference 0.0066 ns at scan_out[5] (flat 5.1595, model 5.1661)
    ports under set_max_delay -ignore_clock_latency, held to the same limits:
      ring_rst_n: flat 12.6312, model 12.6303, optimism -0.0009 ns
      rst_n: flat 11.8037, model 11.8029, optimism -0.0008 ns
  MODE shift CORNER ss (millau_t1_shift_ss.lib)
    setup     88 ports (latest arrival an input may have)
             largest difference 0.0024 ns at in_data[54] (flat 39.8748, model 39.8772)
  MODEL PASS

========== ====== ================================ ============================
pin        corner optimism, release 1.2 (ns)       optimism, release 1.2.1 (ns)
========== ====== ================================ ============================
rst_n      ss     +2.821                            -0.001
rst_n      ff     +1.047                            -0.000
ring_rst_n ss     +1.164                            -0.001
ring_rst_n ff     +0.438                            -0.000
========== ====== ================================ ============================

The largest difference of any clocked port is 0.0066 ns at ss and 0.0025 ns at ff in both modes, against
limits of 0.020 ns of optimism and 0.100 ns of pessimism. The shift models add ``scan_en`` (against both
clocks) and ``scan_in`` (88 inputs timed against 79 in functional mode). Release 1.1's functional models keep
their form, so its configuration still compares its committed views, and its own ``make check-model`` judges
the new models built from its database (MODEL PASS).

Sign-off
--------

The verdict table of the release run::

  PASS  rebuilt      7 of 7 items passed, 1 s
  PASS  frozen       6 of 6 items passed, 494 s
  PASS  bench        16 of 16 items passed, 521 s
  PASS  slack        36 of 36 items passed, 1213 s
  PASS  gatesim      24 of 24 items passed, 1767 s
  PASS  mutants      2 of 2 items passed, 1899 s
  PASS  drc          3 of 3 items passed, 2356 s
  PASS  faults       6 of 6 items passed, 691 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS millau_t1_eco1: 33 passed; not applicable: levels

The layout's figures are those of release 1.2: setup +0.935 ns (func, ss), hold +0.125 ns (ff), shift setup
+10.844 ns, skew 0.351 ns, mean insertion 3.108 ns at ss, IR drop 0.98%, 0 DRC markers, LVS clean, 62,299
placed cells. The bench's figures did not move (``bench_cycles`` 45,898, 26.42 Msample/s), and power from the
workload's activity moved from 140.978 to 140.990 mW with the new power-on sequence, which the record run
wrote to ``runs/signoff.csv``.

What was not run or stays open
------------------------------

- The 10 MHz run fails on ``STATUS[8]``'s 250 ns bound, a listed miss (above).
- The first-mask bench takes E4 from the design's reset synchronizer and its reference from the node's own
  synchronizer outputs and write decode, so a fault there is not judged independently. It is not run in
  Verilator, the sign-off bench's simulator.
- The unit bench forces two cases (a ring reset during a transfer, with the core clock stopped) and covers
  each timing case at one phase of the two clocks.
- The sign-off bench alone still misses four of the mutants; only the white-box benches, which are own
  checks, catch them.
- Open items that this release does not touch stand: FIFO stalls at mean 1000, the SRAM address slew at ss,
  typical-only SRAM views and power, DRC density and the SRAMs as black boxes in DRC and LVS.
