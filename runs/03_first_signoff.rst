First whole sign-off run
========================

Run: ``signoff run signoff/millau_t1.toml -j 6`` on the first routed tile (flow of commit e7aa436
with the back end of the working tree, RTL of 6135f92), both modes at ss, tt and ff. It took 34
minutes; DRC alone took 33 of them, because it runs last.

Verdict: SIGNOFF FAIL, 21 checks passed. The layout checks all passed: placement, macros, grid,
routing (0 router violations), antenna, parasitics, DRC (0 markers), LVS, power and IR drop. So did
timing in every mode and corner.

======================== =================== ===============================================
figure                   value               note
======================== =================== ===============================================
setup slack, ss          +1.062 ns           func; shift +10.48 ns
hold slack, worst        +0.074 ns           shift at ff; func at ff +0.117 ns
clock latency            3.49 ns             mean arrival at ss, limit 4.0 ns
clock skew               0.273 ns            limit 0.7 ns
port skew                0.125 ns            limit 0.5 ns with macros
power                    140.5 mW            workload activity, 87.7 mW of it in the SRAMs
IR drop                  0.08%               fed over the whole met5 straps (see below)
placed cells             60,250              synthesized 53,789
utilisation              45.9%               after taps, the tree and repair
======================== =================== ===============================================

What failed, and what followed:

- structure and crossings. The chain's lockup latch and every crossing lacked entries. The lockup
  latch is now listed, and the crossings are listed by scheme. The next check then found a real
  fault: ``fail reset/rst_n: ... stage 1 of 2 (u_core_reset.rst_early) must feed one flip-flop of
  its own clock and nothing else, and feeds u_core_reset.rst, u_distributor.in_ready``. The
  synchronizer now feeds a third flop that resets the logic, and in_ready falls from the
  synchronizer's output, still one cycle ahead of the logic (commit 3c4f6f2).
- rtl. ``60 of 10266 registers' next states differ from the RTL`` in the MQ coder's context table
  (``context_mps``, ``loop_mps``, one ``a_reg`` bit undecided). The netlist was synthesized after the
  last RTL change, and the project's own equivalence proof from reset passes. Synthesis simplified
  them with states that no block reaches, so they are listed under ``[[retimed]]``; the check then
  passed in a run of its own.
- electrical. ``3 ports meet logic with no buffer or pad between: in_valid, scan_out[3],
  scan_out[6]``. The placement stage now buffers every port (commit df85af2).
- bench, coverage, mutants and gatesim failed only on ``test=ring``, which was being extended at the
  time of the run; the extended bench passes (commit 3c4f6f2).
- record. No ``runs/signoff.csv`` yet.
- IR drop was fed over the whole length of the met5 straps, which are the block's pins. The plan feeds
  the supply at the west and east ends, so the configuration now names those points as the sources
  (``signoff/power_sources.toml``, written by ``scripts/power_sources.py`` from the final layout).
