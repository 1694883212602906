Release 1.4, lower power at 83 MHz
==================================

Runs: from a clean checkout of commit d7076f3 with an empty build folder, ``make signoff-1.4
SIGNOFF_FLAGS=--record`` built release 1.3's database from synthesis as the start that ``[frozen]`` compares with
(DEF ``035935cd…`` and GDS ``7f06112e…``, the sums of its release notes), built release 1.4 from synthesis to GDS
and views, and gave SIGNOFF PASS for ``signoff/millau_t1_83mhz_low_power.toml``: 32 checks passed, frozen (4 of
4), rebuilt (7 of 7), faults (10 of 10) and the power goal among them, levels had nothing to judge, and record
wrote the release's figures to ``runs/signoff.csv``. Every own check of the release passed (``make
lp-signoff-checks``), the standard cells' 45.069 mW under the 53.5 mW bound among them. Exit status 0, 4,786 s. The release's
DEF (``8034df22…``), GDS (``c7f36821…``) and every hand-off file equal those of the working tree's build.

In the same checkout, once the release was signed off, ``signoff run signoff/millau_t1_83mhz_low_power.toml
--release`` gave SIGNOFF PASS with the release bars: 33 checks passed (levels had nothing to judge), record 17 of
17 within 2% of the figures just recorded, exit status 0, 3,050 s::

  PASS  faults       10 of 10 items passed, 577 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS millau_t1_83mhz_low_power: 33 passed; not applicable: levels

Releases 1.1, 1.2 and 1.3 were signed off again from a second clean checkout, of commit 317d9d0, whose flow,
scripts and configurations for those releases equal those of d7076f3 (the later commits change release 1.4's
RTL, views, equivalence job and documents). Its databases came out with the DEF and GDS sums of their release
notes (1.1 ``78e613ad…`` and ``e0ab11b0…``, 1.2 ``0e2f670a…`` and ``839dfef7…``, 1.3 ``035935cd…`` and
``7f06112e…``) in 1,032 s. ``make signoff-1.1`` and ``make signoff-1.2`` then ran side by side with
``SIGNOFF_FLAGS=--record``: SIGNOFF PASS for ``signoff/millau_t1.toml`` (31 checks) and for
``signoff/millau_t1_eco1.toml`` (32 checks), every own check of both passing, in 4,142 s for the pair; both
recorded the figures that ``runs/signoff.csv`` already held. ``make signoff-1.3`` then gave SIGNOFF PASS for ``signoff/millau_t1_83mhz.toml`` (33 checks passed, record 17 of 17 against its recorded figures) with every own check passing, in 3,859 s. The runs shared the machine with each
other and with CI, so their times are longer than a run alone.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 410636b in 697 s, with its jobs in six
groups side by side, while two sign-off runs shared the machine, and again at commit 2aeb972 in 383 s on an idle
machine.

What was built
--------------

The release's RTL (``rtl_83mhz_low_power``) is release 1.3's with clock gates on the eighteen SRAM ports and on
87 register groups, each with its assertions, and the gated register arrays declared packed; ``make
lp-rtl-equiv`` lists the files that differ from release 1.3's and proves the rest equal register by register
(21,166 compare points), with the differing points in their classes. The flow is the 83 MHz grade's, run in
``build/83mhz_low_power`` with the grade's constraints and the release's settings (``flow/settings_83mhz_low_power.tcl``):
every input's buffer at its pin, and the south row's gaps open. The sign-off bench runs unchanged at
``+period_ns=12.0`` and runs the gates' assertions in every run. The trial placement, clock tree, gate checks,
input pins and the south row's gaps are in the run record "Trial placement of release 1.4", and the power
analysis that the changes rest on in the run record "Power analysis of release 1.3".

Sign-off figures
----------------

============================ ================================== =============================================
figure                       limit                              release 1.4 (func unless named)
============================ ================================== =============================================
power, workload at tt        128.3 mW (goal)                    114.96 mW, 69.90 mW of it in the SRAMs
standard cells' power        53.5 mW (project's own)            45.069 mW (``make lp-power``)
setup, ss                    0                                  +0.521 ns, MQ loop of engine 2,
                                                                ``loop_index2[1]`` to ``a_reg[11]``; shift
                                                                +10.069 ns
output setup, ss             0                                  +2.426 ns, ``out_data[30]``
hold                         0                                  +0.042 ns (shift, ff, ``scan_en`` to
                                                                ``g_data[1]`` ``wr_addr_n_q[0]``); func
                                                                +0.087 ns at ff, state SRAM ``din0[23]``
clock latency, skew, ss      4.0 ns, 0.7 ns                     mean 3.590 ns, skew 0.186 ns; port registers
                                                                within 0.105 ns
minimum period, ss           12.0 ns                            10.044 ns, the SRAM clock pins
IR drop                      3%                                 0.83% (14.9 mV)
cells                        74,000                             51,772 synthesized, 60,123 placed
DRC, LVS, routing, antenna   clean                              0 markers, clean, 0 violations, clean
bench                        12 runs                            all pass at 12.0 ns; 45,898 cycles,
                                                                29.36 Msample/s; on both netlists
coverage, mutants            90%, 26 of 30 and 14 of 20         100% lines, 99.8% branches; 30 of 30 and
                                                                20 of 20
faults                       every planted fault caught         10 of 10, the port gate without its trailing
                                                                edge among them
============================ ================================== =============================================

Power against release 1.3, from the project's breakdown of each sign-off power run:

=================================== ============ ============
group                               release 1.3  release 1.4
=================================== ============ ============
SRAMs, fixed (6 mW each)            54.000       54.000
SRAMs, clock-pin internal           37.206       15.735
SRAMs, leakage and pin switching    0.172        0.161
registers                           27.976       18.291
clock buffers, inverters and gates  5.494        4.924
combinational logic                 3.763        3.353
wires                               22.281       18.501
standard cells                      59.513       45.069
total                               150.891      114.965
=================================== ============ ============

The SRAM row is an estimate: the views charge the same energy to every clock edge in every state, and the kit
has no characterized SRAM power. Without it the tile would take 136.4 mW. The cells' saving, 14.4 mW, comes from
characterized views.

Own checks
----------

``make lp-signoff-checks`` ran on the release's final database in the same checkout, and every check passed:

- the floorplan and its ceiling, the clocks at ss, tt and ff (insertion over the project's own 3.5 ns target at
  ss, under the limit), the SRAM pin slew, the four-state reset on the RTL and the netlist, the scan shift through
  every chain, the three manufacturability rules, the SRAM pin escapes and the abstract against the layout;
- the four models against flat timing: MODEL PASS, every port within 0.0079 ns (``in_ready``), at most 0.0023 ns
  optimistic, and the reset pins within 0.0010 ns on the pessimistic side;
- shift-mode timing at ss and ff; the gate checks of the 18 SRAM gates and 99 register gates in both modes at ss
  and ff (``GATE CHECKS PASS`` four times);
- the input pins: INPUT PINS PASS, 92 of 92, while release 1.3's database fails the same check on 14 inputs,
  ``ring_in_data[6]`` among them (``make lp-input-pins-before``);
- the power breakdown: ``POWER PASS: standard cells 45.069 mW <= 53.5``;
- the abstract's 176 pins equal release 1.3's (``PINS PASS``), and the final netlist proved equal to the RTL
  in both steps (EQUIVALENT);
- the release's RTL against release 1.3's (``make lp-rtl-equiv``: the proof with the differing points cut,
  EQUIVALENT, 21,166 compare points), the first-mask bench at 12.0 ns with its listed miss, the ring node's unit
  bench, and the nineteen hand-made mutants of the gates (``MUTANTS 19 of 19 caught``).

What failed or went unchecked
-----------------------------

- Two earlier clean checkouts were stopped. The first, of commit 9aa474c, was stopped while it built the
  databases, when a partial sign-off run on the working tree failed the two checks below. The second, of commit
  aef170b, was stopped 20 minutes into its sign-off run: its committed views were those of the database before
  the register arrays were packed, and ``rebuilt`` failed on all seven. The views were committed again from the
  packed database (d7076f3) and the run repeated in a new checkout.
- An earlier partial sign-off run on the working tree failed ``rtl`` (the RTL reader made memories with several
  write clocks of the unpacked gated arrays and could not map them) and ``crossings`` (scan stitching had put a
  synchronizer's first stage ahead of the lockup latch). Both were fixed before these runs (commits 6d519d5 and
  317d9d0).
- Density is not checked by DRC, and DRC and LVS treat the SRAMs as black boxes.
- The SRAM saving and the SRAMs' timing and IR drop are estimates, as in every release.
