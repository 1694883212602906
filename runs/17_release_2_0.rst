Release 2.0, compact outline
============================

Runs: from a clean checkout of commit 60d4aa8 with an empty build folder, ``make cp-views cp-synth`` built
release 2.0 from synthesis to GDS and views (DEF ``d6c0ed15…``, GDS ``0c4d1dd0…``, equal to those of the working
tree's build). ``signoff run signoff/millau_t1_compact.toml -j 6 --record`` then gave SIGNOFF FAIL with 30 checks
passed and one failed: ``ir`` stopped because the configuration still fed the supplies at the earlier outline's
strap ends (``power.sources: ['met5', 4414.62, 25.88] lies on no wire of VDD``). Every other check passed, faults
12 of 12 and the goals among them (power 119.31 mW, die 5,242,285 um2, 29.36 Msample/s), and record wrote 15
figures to ``runs/signoff.csv``. The supply points of the compact outline were generated from its final DEF
(``make cp-power-sources``, commit cd65841, which changes only the sign-off configuration), a partial run on the
working tree's identical database passed ``ir``, and the checkout moved to cd65841. ``ir`` then passed there
(``--only ir --record``, which records no figure for it), and ``signoff run signoff/millau_t1_compact.toml
--release -j 6`` gave SIGNOFF PASS with the release bars: 32 checks passed (frozen and levels not applicable), faults 12 of 12, record 17 of 17 within 2% of the recorded figures, exit status 0, in 3,181 s::

  PASS  drc          3 of 3 items passed, 2520 s
  PASS  faults       12 of 12 items passed, 652 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS millau_t1_compact: 32 passed; not applicable: frozen, levels

The open extractor had written the hour into the SPEF header, so the release's SPEF would give new sums at every
build. The final stage now writes that line empty (commit fa69654). The same checkout, moved to 31e2bd1, ran
``make cp-views`` again: the final stage, GDS and views came out with the same DEF, GDS and netlist sums, and SPEF
sums that equal the working tree's (release notes, Views of release 2.0).

Releases 1.1 to 1.4 were signed off again from a second clean checkout, of commit 3ccd862, whose flow, scripts and
configurations for those releases behave as the head's: every later change to a shared file acts only where
``flow/settings_compact.tcl`` sets a new variable, or, in the scan check, counts flops that no earlier release has.
Its databases came out with the DEF and GDS sums of their release notes (1.1 ``78e613ad…`` and ``e0ab11b0…``,
1.2 ``0e2f670a…`` and ``839dfef7…``, 1.3 ``035935cd…`` and ``7f06112e…``, 1.4 ``8034df22…`` and ``c7f36821…``).
``make signoff-1.3`` and ``make signoff-1.4`` side by side gave SIGNOFF PASS for ``signoff/millau_t1_83mhz.toml``
and ``signoff/millau_t1_83mhz_low_power.toml`` (33 checks each), and ``make signoff-1.1`` and ``make signoff-1.2``
side by side SIGNOFF PASS for ``signoff/millau_t1.toml`` (32 checks) and ``signoff/millau_t1_eco1.toml`` (33
checks), every own check of the four passing. The runs shared the machine with release 2.0's and were paused
whenever memory ran short, so their times say little. A third clean checkout, of commit fa69654, the
flow's last change, rebuilt the four databases (``make finish eco1-views 83mhz-finish lp-finish``, 1,020 s) to the
same DEF and GDS sums.

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 60556e7 in 721 s, with its jobs in seven
groups side by side while three sign-off streams and a layout flow shared the machine, and at commit 60d4aa8 in
646 s while two sign-off runs did. At commit 68fb953 it passed in 638 s on an otherwise idle machine, against release
1.4's 383 s: the release 2.0 group (synthesis, the flow to scan stitching, the early run, the equivalence proof and
the floorplan check) shares the cores with the mutant groups, which stay the longest.

What was built
--------------

The release's RTL is release 1.4's (``rtl_83mhz_low_power``, unchanged), under the grade's constraints. The flow
runs in ``build/compact`` with ``flow/settings_compact.tcl``: the outline from the die-area goal, release 1.4's
pins in their order on the new band, 123 spare clusters, ``clkbuf_16`` trees below the taps and the gates, the
tap balance at 0.15 ns, met3's global-route adjustment at 0, 0.15 ns of hold uncertainty at the SRAM clock pins in
the repair stages, hold repair on the scan enable tree's nets, and the open extractor's parasitics in the timing
ECO stage and the final SPEF. The trial placement, global route, clock attempts and gate checks are in the run
record "Trial placement of release 2.0", and the parasitics in the run record "Timing correlation".

Sign-off figures
----------------

========================== ========================== ====================================================================================
figure                     limit                      release 2.0 (func unless named)
========================== ========================== ====================================================================================
power, workload at tt      128.3 mW (goal)            119.31 mW
standard cells' power      53.5 mW (project's own)    49.416 mW (``make cp-power``)
setup, ss                  0                          +0.674 ns, MQ loop of engine 0 (``c_reg[3]``); shift +9.810 ns
output setup, ss           0                          +2.217 ns, ``out_tag[7]``
hold                       0                          +0.093 ns (shift, ff, engine 1 ``u_byte_out.queue[131]`` SCD); SRAM inputs +0.219 ns
clock latency, skew, ss    4.0 ns, 0.7 ns             mean 3.496 ns, latest 3.720 ns, skew 0.441 ns (``make cp-clocks``)
die area                   5,250,000 um2 (goal)       5,242,285 um2 (3,965.66 x 1,321.92 um)
IR drop                    3%                         0.71% (12.8 mV at engine 1's state SRAM)
cells                      74,000                     51,772 synthesized, 61,123 placed, 1,353 of them spares
DRC, LVS, routing, antenna clean                      0 markers (drc 3 of 3), LVS 11 of 11, routing 6 of 6, antenna clean
bench                      12 runs                    all pass at 12.0 ns; 45,898 cycles, 29.36 Msample/s; on both netlists
coverage, mutants          as release 1.4             coverage 3 of 3 items, mutants 2 of 2 items, gatesim 24 of 24
faults                     every planted fault caught 12 of 12, the spare on a chain and the die over the goal among them
========================== ========================== ====================================================================================

Own targets
-----------

``make cp-own-targets`` on the final database:

::

  target               aim                                measured       verdict
  mq_loop              setup slack >= +0.52 ns            +0.674 ns      met
  stripe_column_loop   setup slack >= +0.52 ns            +1.204 ns      met
  sram_pin_hold        hold slack >= 0.10 ns at ff        +0.219 ns      met
  insertion            mean <= 3.50 ns at ss              3.496 ns       met
  skew                 <= 0.50 ns at ss                   0.441 ns       met
  input_pins           one buffer at each input pin       92 of 92       met
  cells_power          <= 53.5 mW                         49.416 mW      met
  OWN TARGETS PASS: 7 of 7 met

The table fails on a missed target and on a missing report: with ``--insertion-max 3.4`` it gave ``OWN TARGETS
FAIL: 6 of 7 met, missed: insertion``, and with a missing folder of routed reports ``OWN TARGETS FAIL:
/nonexistent/mq_loop.txt: No such file or directory``, exit status 1.

Power against release 1.4, from the project's breakdown of each sign-off power run (mW):

=================================== ============ ============
group                               release 1.4  release 2.0
=================================== ============ ============
clock tree                          4.924        6.694
registers                           18.291       19.117
combinational logic                 3.353        3.365
wires                               18.501       20.240
standard cells                      45.069       49.416
total                               114.965      119.313
=================================== ============ ============

The ``clkbuf_16`` trees take 1.8 mW more than release 1.4's tree, the 246 spare flip-flops' clock pins add to the
registers, and the band's longer wires add 1.7 mW. The SRAMs take the same 69.9 mW as in release 1.4, an estimate
as in every release.

Own checks
----------

The release's own checks ran in the same checkout on the same database, beside the release run: the pieces
of ``make cp-signoff-checks`` (``make cp-views lp-reset-rtl lp-first-mask lp-unit``, the shared checks through
``make cp-generic``, ``make cp-spares cp-sram-hold cp-gate-checks cp-input-pins cp-pin-order``, the equivalence
of the final netlist), and ``make cp-power cp-own-targets`` once the release run had written its power report.
Every check passed:

- the floorplan check with the outline (3,965.66 x 1,321.92 um, 2.9999:1) and the starting utilization of
  55.16% under the 56% ceiling, and the chains of 1,287 and 1,286 flops with no spare on them;
- the clocks at ss, tt and ff within the limits, the clock segments, the SRAM pin slew, the four-state reset on
  the RTL and the netlist, the scan shift through every chain, the three manufacturability rules, the SRAM pin
  escapes and the abstract against the layout (ABSTRACT PASS);
- the four models against flat timing (MODEL PASS) and shift-mode timing at ss and ff;
- the routed timing report, equal to sign-off on every class (run record "Timing correlation");
- SPARES PASS (123 complete clusters, 1,353 cells, 0 of 57,607 logic cells beyond 150 um), SRAM PIN HOLD PASS
  (+0.219 ns at ff), GATE CHECKS PASS four times (18 SRAM gates and 99 register gates), INPUT PINS PASS (92 of
  92), PIN ORDER PASS (176 pins against release 1.4's abstract);
- the final netlist proved equal to the RTL in both steps (EQUIVALENT);
- the first-mask bench at 12.0 ns with its listed miss, and the ring node's unit bench on release 1.4's sources;
- the power breakdown: ``POWER PASS: standard cells 49.416 mW <= 53.5``, after the breakdown was mended for the spare flip-flops' open outputs (commit 31e2bd1, run again in the same checkout).

What failed or went unchecked
-----------------------------

- Two earlier clean checkouts were stopped. The first, of commit 5096ac6, was stopped 20 minutes into its
  sign-off run: a copy of the project with only a fault's listed files showed that the floorplan check of the
  die-over-goal fault could not read the SRAM abstracts, which were not among the fault's files. They were added
  (commit 2488849). The second, of that commit, was stopped 45 minutes into its sign-off run, when a partial run
  on the working tree's identical database failed ``drc`` on 1,934 markers (nwell.2a, nwell.1, hvtp.1 and hvtp.2)
  beside the spare cells. The placement blockages that keep a spare's padding sites from the legalizer had also
  kept the filler cells out of them, so the wells and implants stopped short. The timing ECO stage now frees those
  sites before the fill (commit 60d4aa8). The checks that run had finished by then passed, coverage, power, clocks,
  gatesim and mutants among them.
- The RTL checks of release 1.4 (``make lp-rtl-equiv``, ``make lp-mutants``, the sign-off bench at 12.0 ns) are
  not repeated in ``make cp-signoff-checks``, since the RTL is the same. The sign-off run's bench, coverage and
  mutants checks ran on this release's netlists.
- Density is not checked by DRC, and DRC and LVS treat the SRAMs as black boxes. The SRAMs' timing, power and IR
  drop are estimates on typical-only views, as in every release.
