Release 1.3, the 83 MHz grade
=============================

Runs: from a clean checkout of commit 359e914 with an empty build folder, ``make signoff-1.3
SIGNOFF_FLAGS=--record`` built release 1.1's database and release 1.2's ECO on it, whose DEF and GDS have the
sums of their release notes (``78e613ad…`` and ``e0ab11b0…``, ``0e2f670a…`` and ``839dfef7…``), as the start
that ``[frozen]`` compares with. It then built the 83 MHz grade from synthesis to GDS and views and gave SIGNOFF
PASS for ``signoff/millau_t1_83mhz.toml``: 32 checks passed, frozen and rebuilt (7 of 7) among them, levels had
nothing to judge, and record wrote the grade's figures to ``runs/signoff.csv``. Every own check of the grade
passed (``make 83mhz-signoff-checks``). Exit status 0, 4,608 s. An earlier attempt in the same checkout was
stopped by a full disk 40 minutes into its sign-off run; the build folder was emptied and the target run
again. The grade's DEF (``035935cd…``) and every hand-off file equal those of the working tree's build.

Releases 1.1 and 1.2 were signed off again from a second clean checkout, of commit 973de57, whose flow, scripts
and configurations equal those of 359e914 (the later commits add the grade's views, its configuration's fault
entry and pictures). ``make signoff-1.1 SIGNOFF_FLAGS=--record`` from an empty build folder gave SIGNOFF PASS
for ``signoff/millau_t1.toml`` (31 checks passed) with every own check passing, in 3,350 s. The ECO's sign-off
run in that checkout was stopped by the same full disk; with the ECO's build folder emptied, ``make signoff-1.2
SIGNOFF_FLAGS=--record`` in the same checkout gave SIGNOFF PASS for ``signoff/millau_t1_eco1.toml`` (32 checks
passed) with every own check passing, the mutants (14 caught, 1 proved equivalent) and the listed miss of the
first-mask bench among them, in 4,626 s. Both wrote the same figures as before, so ``runs/signoff.csv`` kept
their rows. The three runs shared the machine, so their times are longer than a run alone.

In the checkout of 359e914, once the grade was signed off, ``signoff run signoff/millau_t1_83mhz.toml --release``
gave SIGNOFF PASS with the release bars: 33 checks passed (levels had nothing to judge), record 17 of 17 within
2% of the figures just recorded, exit status 0, 2,856 s::

  PASS  faults       9 of 9 items passed, 661 s
  PASS  record       17 of 17 items passed, 0 s
  figures: bench_cycles=45898 bench_msamples_per_s=29.36 synth_cells=55875 ... power_mw=150.89 period_ns=12
    setup_slack_ns=1.0884 hold_slack_ns=0.11493 ...
  SIGNOFF PASS millau_t1_83mhz: 33 passed; not applicable: levels

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 359e914 in 1,823 s, with the grade's
bench, first-mask, unit, reset, equivalence, early sign-off and floorplan checks, and again at commit 8e312bd in
1,652 s.

What was built
--------------

The grade's RTL (``rtl_83mhz``) equals release 1.2's patched RTL file for file, so the grade needed no RTL
change. Its flow is the 75 MHz grade's, run in ``build/83mhz`` with the grade's constraints
(``constraints/83mhz``) and settings (``flow/settings_83mhz.tcl``): the die set to the 75 MHz outline, every
signal pin placed from the 75 MHz abstract, and the clock tree's taps balanced. The trial placement and the two
layout attempts are in the run record "Trial placement of the 83 MHz grade". The sign-off bench, its ECO patch
and its cases are release 1.2.1's and run unchanged at ``+period_ns=12.0``. The bench check reports the ring
periods that the runs applied as 45.0 and 50.0 ns: the framing run takes ``ring_clk`` from the core period.

Sign-off figures
----------------

============================ ================================== =============================================
figure                       limit                              release 1.3 (func unless named)
============================ ================================== =============================================
setup, ss                    0                                  +1.088 ns, MQ byte-out of engine 0,
                                                                ``phase[1]`` to ``hold[0]``; shift +10.561 ns
output setup, ss             0                                  +2.302 ns, ``out_data[11]``
hold                         0                                  +0.115 ns (shift, ff, ``scan_in[7]``);
                                                                func +0.121 ns at ff
clock latency, skew, ss      4.0 ns, 0.7 ns                     mean 3.302 ns, skew 0.267 ns
port registers from mean     0.5 ns (func), 1.2 ns (shift)      0.104 ns, 0.165 ns
crossings                    every one listed, 12.0 ns          115 listed; the exceptions match 240 endpoints
IR drop                      3%                                 1.02% on VSS (18.4 mV), 0.91% on VDD
power, workload at tt        (estimate)                         150.9 mW, 91.4 mW of it counted in the SRAMs
cells                        74,000                             55,875 synthesized, 63,998 placed
throughput                   28.9 Msample/s                     29.36 Msample/s (45,898 cycles)
die area                     6,563,000 um2                      6,562,856 um2
frozen                       outline, ports, pins, pin order    0 changes against release 1.2's database
DRC, LVS, routing, antenna   clean                              0 markers, clean, 0 violations, 0
function                     bench, coverage, mutants, gates    12 runs pass; 100% lines, 99.8% branches;
                                                                30 of 30 and 20 of 20 mutants; gate runs pass
faults                       each caught                        9 of 9
============================ ================================== =============================================

The worst functional paths of the routed tile by class, against release 1.2's routed tile timed under the
grade's constraints (``make 83mhz-routed-timing``; the same script with ``BUILD_DIR=build/eco1/flow`` for the
figures before). Both use the flow's own extraction at ss, which reads more pessimistic than sign-off: its
worst path of the grade has +0.827 ns, where sign-off's worst has +1.088 ns.

=========================== ================================================ ========== ==========
path class                  worst endpoint, grade                            release    release
                                                                             1.2        1.3
=========================== ================================================ ========== ==========
register paths              ``u_mq.loop_index2[0]`` to ``loop_index1[0]``    -0.561     +0.827
MQ two-symbol loop          the same                                         -0.556     +0.827
stripe-column state loop    ``u_coder.last_column`` to ``ctx_count[2]``      +0.197     +1.228
``out_ready`` (5.6 ns)      ``out_ready`` to ``u_merger.out_data[0]``        +0.590     +1.456
``in_*`` (6.3 ns)           ``in_valid`` to ``u_distributor.in_ready``       +1.238     +1.729
``out_*`` (5.6 ns)          ``u_merger.out_data[11]`` to ``out_data[11]``    +2.351     +2.151
``in_ready`` (5.6 ns)       ``u_distributor.in_ready`` to ``in_ready``       +3.128     +3.131
``scan_out``, 6.0 ns        ``u_buffer.rd_data[1]`` to ``scan_out[2]``       +3.469     +3.230
``scan_out``, 10 ns         the same paths at the 75 MHz functional budget   -0.531     -0.770
SRAM read data              ``u_macro`` to ``u_buffer.rd_data[6]``           +3.880     +3.855
SRAM inputs                 ``u_buffer.wr_data_q[24]`` to ``u_macro``        +8.787     +8.766
=========================== ================================================ ========== ==========

Own checks of the grade
-----------------------

All on the grade's final database in the clean checkout:

- Floorplan (``make 83mhz-check-floorplan``): starting utilization 44.21% under the ceiling of 44.5%, the
  outline, macros, channels and chains (1,284 or 1,285 flops) as specified.
- Manufacturability rules (``check-rules``): 25,874 padded cells and 0 violations; 0 clock wires off met3 and
  met4 above the leaf buffers (1,036 jogs of at most 2 um inside pin via stacks); 0 shapes on the 960 reserved
  tracks. SRAM escapes: every edge pin reached.
- Clocks at ss, tt and ff (``clocks``): skew 0.256, 0.151 and 0.098 ns, latest register 3.394, 1.907 and
  1.291 ns, all within the project's 0.5 ns and 3.5 ns targets. The tap means at ss lie at 3.239, 3.327 and
  3.323 ns (``clock-segments``).
- SRAM address slew (``sram-slew``): 28.8 to 31.8 ps at tt, 43.2 to 48.1 ps at ss.
- Scan shift and four-state reset on the final netlist, and the reset run on the grade's RTL: pass.
- Shift-mode timing (``shift-timing``): hold +0.514 ns at ss and +0.131 ns at ff over the whole mode; the six
  padded paths from ``ring_clk`` into ``clk`` keep +0.456 ns at ff.
- Abstract against the layout: pass; its 176 pins equal those of the 75 MHz abstract (``compare_pins.py``).
- The four timing models against flat timing: MODEL PASS, within 0.0038 ns on every clocked port and at most
  0.0013 ns optimistic; the reset pins within 0.0009 ns, on the pessimistic side.
- Equivalence: the final netlist against the synthesized one, and that against the grade's RTL, EQUIVALENT;
  the grade's synthesized netlist against release 1.2's, register by register, EQUIVALENT, with no source
  file differing.
- First-mask bench at 12.0 ns (``make 83mhz-first-mask``): resets and early pass; slow_ring fails on
  ``status8_rise`` alone (362 of 463 resets still read 0 at 250 ns, 399.9 ns at the latest), the listed miss.
  The 16-cycle wait, 192 ns here, holds at 10 MHz: the latest stale mark came in cycle 9 of the wait.
- The patched ring node's unit bench on the grade's sources: pass.

Faults
------

The nine faults of the 75 MHz configurations are planted in the grade's database, constraints and sources,
and each is caught. One needed another judge. With the write-dropping fault planted, the sign-off bench's
first_mask run passes at 12.0 ns. Its fine pass ends at the first coarse point at which the write misses the
first block, which the fault moves to 275 ns after the release, and no point before it has the write complete
at the fixing edge. At 13.333 ns two points did (leads of 308.33 and 316.67 ns), and both failed. The grade's
configuration plants the fault against the first-mask bench at 12.0 ns, which fails on it in every run on
its ``carry`` check. The sign-off bench cannot change, so its weaker reach at this period stays
as a finding.

Not checked, and weaknesses
---------------------------

- The 10 MHz bound of the core's wait has less margin at 12.0 ns (the specification's derivation gives a
  worst case of 9.3 MHz, against 8.3 MHz at 13.333 ns), and slow_ring's latest stale mark, in cycle 9, is
  short of that worst case.
- Timing repair replaced the input buffer of ``ring_in_data[6]`` by one 240 um from its pin, so that pin
  presents 33.9 fF.
- SRAM timing, power and IR drop are estimates from typical-only views, DRC did not check density, and DRC and
  LVS treat the SRAMs as black boxes, as in the 75 MHz grade.
