# Millau-T1

Millau-T1 is the JPEG 2000 tier-1 block-coder tile of a digital radiography encoder. It takes
32x32 code-blocks of 16-bit sign-magnitude wavelet coefficients on its west edge, codes them with
three column-parallel bit-plane coders and two-symbol MQ coders, and sends the codewords, tagged by
block and with their pass lengths, to rate control on its east edge. It is one flat level,
`millau_t1`, in sky130hd, with nine OpenRAM SRAMs and about 60,000 to 64,000 placed cells. It comes in two
speed grades with the same outline and pins: the 75 MHz grade (release 1.2.1) and the 83 MHz grade, at a 12.0 ns
core clock, as release 1.3 and as release 1.4, which gates the clocks of the SRAM ports and of rarely loaded
registers and takes 24% less power on the workload.

![The routed 75 MHz tile: logic cells in the central band between the two macro rows](doc/millau_t1_layout.png)

![The routed 83 MHz tile, on the same outline](doc/millau_t1_83mhz_layout.png)

![The routed 83 MHz tile of release 1.4, with clock gates on the SRAM ports and rarely loaded registers](doc/millau_t1_83mhz_low_power_layout.png)

## Targets and results

### 83 MHz grade with lower power, release 1.4

Release 1.3 with clock gates on the eighteen SRAM ports and on 87 register groups that load rarely, the same
function, outline, pins and timing, against its own limits (`signoff/millau_t1_83mhz_low_power.limits.toml`:
the grade's limits and a goal of at most 128.3 mW on the workload). The figures come from `make signoff-1.4
SIGNOFF_FLAGS=--record` at commit d7076f3 in a clean checkout with an empty build folder, which built release 1.3's
database as the frozen start and release 1.4 from synthesis, and gave SIGNOFF PASS for
`signoff/millau_t1_83mhz_low_power.toml`, and from the project's own checks that it ran on the same final
database (run record "Release 1.4, lower power at 83 MHz"; the analysis of release 1.3's power in run record
"Power analysis of release 1.3"; placement, clock tree and gate checks in run record "Trial placement of
release 1.4").

| target | specification | measured | from |
|---|---|---|---|
| Power | at most 128.3 mW on the workload at tt and 12.0 ns (release 1.3: 150.9 mW) | 114.96 mW; the SRAMs' clock pins 15.7 mW against 37.2 mW (an estimate on the views' flat clock-pin energy) | sign-off power, goals |
| Standard cells' power | at most 53.5 mW (release 1.3: 59.5 mW) | 45.069 mW: registers 18.3, clock tree 4.9, combinational 3.4, wires 18.5 | `make lp-power` |
| Core clock, setup | 83.3 MHz (12.0 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack +0.521 ns (func, the MQ loop in engine 2, `loop_index2[1]` to `a_reg[11]`); outputs +2.426 ns; +10.069 ns (shift) | sign-off slack |
| Hold | 50 ps uncertainty, every mode and corner | slack +0.042 ns (shift, ff, `scan_en` to a scan flop); +0.087 ns (func, ff, a state SRAM's write data) | sign-off slack |
| Clock gates | every gate's enable timed in both modes | 18 SRAM gates and 99 register gates met at ss and ff in func and shift; SRAM clock pins within the registers' spread | `make lp-gate-checks` |
| Clock skew, insertion | at most 0.7 ns and 4.0 ns (project's targets 0.5 and 3.5 ns) | 0.186 ns skew, 3.590 ns mean insertion at ss | sign-off clocks |
| Outline and pins | release 1.3's | unchanged (ports, pins, pin order, outline frozen against release 1.3's database); abstract pins equal to release 1.3's | sign-off frozen, `scripts/compare_pins.py` |
| Input pins | one buffer's pin capacitance at every input | 92 of 92 inputs meet one buffer within 25 um, at most its pin plus 5 fF (release 1.3: 14 fail, `ring_in_data[6]` at 33.9 fF) | `make lp-input-pins`, `make lp-input-pins-before` |
| Function | the locked bench, unchanged | all 12 runs pass at 12.0 ns with the gates' assertions, and on both netlists; coverage 100% lines, 99.8% branches; 30 of 30 and 20 of 20 sign-off mutants caught; the final netlist proved equal to the RTL | sign-off function and logic checks |
| Equivalence with release 1.3 | every register that the release leaves alone | 21,166 compare points proved equal; the differing points listed by class (18 SRAM clock pins, 18 new registers, 3,240 flip-flops behind the new gates) | `make lp-rtl-equiv` |
| Gates' assertions and mutants | each assertion seen to fail on a planted fault; hand-made mutants caught or proved equivalent | 4 port-gate and 13 register-gate planted faults fail the locked bench through their assertions, and every assertion kind is seen to fail; 19 of 19 mutants caught | `tests/faults/83mhz_low_power`, `make lp-mutants` |
| Throughput | at least 28.9 Msample/s | 29.36 Msample/s (45,898 cycles) | bench run workload |
| Size, IR drop, DRC, LVS | as the grade | 51,772 synthesized and 60,123 placed cells (ceiling 74,000); IR drop 0.83% (14.9 mV); 0 DRC markers, LVS clean, 0 router violations, no antenna violation | sign-off size, placement, ir, drc, lvs, routing, antenna |

### 83 MHz grade, release 1.3

Release 1.2's function built anew at a 12.0 ns core clock on release 1.2's outline and pins, against its own
limits (`signoff/millau_t1_83mhz.limits.toml`). The figures come from `make signoff-1.3 SIGNOFF_FLAGS=--record`
at commit 359e914 in a clean checkout with an empty build folder, which built the grade from synthesis and gave
SIGNOFF PASS for `signoff/millau_t1_83mhz.toml`, and from the project's own checks that it ran on the same final
database (run record "Release 1.3, the 83 MHz grade"; placement and the clock tree in run record "Trial
placement of the 83 MHz grade").

| target | specification | measured | from |
|---|---|---|---|
| Core clock, setup | 83.3 MHz (12.0 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack +1.088 ns (func, the MQ coder's byte-out in engine 0, `phase[1]` to `hold[0]`); outputs +2.302 ns; +10.561 ns (shift) | sign-off slack |
| Hold | 50 ps uncertainty, every mode and corner | slack +0.115 ns (shift, ff); +0.121 ns (func, ff) | sign-off slack |
| Ring clock and crossings | 20 MHz, asynchronous; crossings and reset inputs bounded by one core period | 115 crossings listed by scheme and bounded at 12.0 ns | sign-off crossings, constrained, slack |
| Port budgets | outside delays as the 75 MHz grade's: 6.3 ns inside after `in_*`, 5.6 ns before `out_*` and `in_ready` and after `out_ready`; `scan_out` 6.0 ns in func, 10 ns in shift | met in both modes at ss, tt and ff; port registers within 0.104 ns of the mean at ss (limit 0.5) | sign-off sdc, slack, clocks |
| Clock skew | at most 0.7 ns (project's target 0.5 ns) | 0.267 ns at ss; 0.256 ns from earliest to latest register | sign-off clocks, `make clocks` |
| Insertion delay | at most 4.0 ns (project's target 3.5 ns) | 3.302 ns mean at ss, 3.394 ns to the latest register | sign-off clocks, `make clocks` |
| Static IR drop | at most 3% per rail | 1.02% (18.4 mV) | sign-off ir |
| Outline and pins | release 1.2's | 4,416.22 x 1,486.08 um, die 6,562,856 um2 (goal at most 6,563,000); ports, pins and pin order unchanged; abstract pins equal to the 75 MHz abstract's | sign-off frozen and goals, `scripts/compare_pins.py` |
| Starting utilization | at most 44.5% | 44.21% | `make 83mhz-check-floorplan` |
| Manufacturability rules | as the 75 MHz grade | 25,874 padded cells and 0 violations; 0 clock wires off met3 and met4; 0 shapes on the 960 reserved tracks; every SRAM edge pin reached | `make check-rules`, `make escapes` on the grade |
| Throughput | at least 28.9 Msample/s | 29.36 Msample/s (45,898 cycles, as at 75 MHz) | bench run workload at 12.0 ns |
| Size | ceiling 74,000 cells | 55,875 synthesized, 63,998 placed | sign-off size, placement |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean, 0 router violations, no antenna violation | sign-off drc, lvs, routing, antenna |
| Function | bench, gate simulation, coverage, mutants, equivalence | all 12 runs pass at 12.0 ns, and on both netlists; coverage 100% lines, 99.8% branches; 30 of 30 and 20 of 20 sign-off mutants caught; the RTL equal to release 1.2's patched RTL file for file and proved so register by register; the final netlist proved equal to the RTL | sign-off function and logic checks, `make 83mhz-rtl-equiv`, `make 83mhz-equiv` |
| Hand-off timing models | not optimistic on any pin | four models within 0.0038 ns of flat timing, at most 0.0013 ns optimistic; reset pins within 0.0009 ns, pessimistic side | `make check-model` on the grade |
| Power | workload activity | 150.9 mW, 91.4 mW of it in the SRAMs (estimate) | sign-off power |

### 75 MHz grade, release 1.2.1

Release 1.2.1: release 1.2's layout, a functional ECO on release 1.1's, with tests of the ECO's logic and
timing models of both modes. The figures come from `make signoff SIGNOFF_FLAGS=--record` at commit 2229cd8 in a
clean checkout with an empty build folder, which rebuilt and signed off release 1.1 and then the ECO with its
own configuration (`signoff/millau_t1_eco1.toml`), in both modes at ss, tt and ff, and from the project's own
checks that it runs on the same final databases (run record "Tests of the ECO's logic, power-on order and
models of both modes, release 1.2.1"). The layout's figures equal those of release 1.2. The level is flat, so
the sign-off command's timing is the flat timing of the tile.

| target | specification | measured | from |
|---|---|---|---|
| Core clock, setup | 75 MHz (13.333 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack +0.935 ns (func, at `scan_out[5]` on its 10 ns output budget); +1.099 ns on the worst path among the functional ports and registers (the MQ coder's byte-out in engine 2, `ct[1]` to `pending[2]`); +10.844 ns (shift) | sign-off slack, `scripts/worst_paths.py` on its setup reports |
| Hold | 50 ps uncertainty, every mode and corner | slack +0.125 ns (func and shift, ff) | sign-off slack |
| Ring clock and crossings | 20 MHz, asynchronous; crossings bounded by one core period | every crossing listed by scheme (115) and bounded at 13.3 ns; the new `control_first` to `control_valid` path has +8.554 ns at ss | sign-off crossings, constrained, slack |
| Scan test | 25 MHz on eight chains, full scan | eight chains of 1,284 to 1,285 flops; a pattern shifts through every chain of the final netlist; in shift mode `scan_en` (10,287 pins), the clock gates' test enables and the capture paths across `clk` and `ring_clk` are timed; hold +0.324 ns on `scan_en` and +0.501 ns on the capture paths from `ring_clk` into `clk`, at ff | `make check-scan`, sign-off slack, `make shift-timing` |
| Port budgets | in 5.3 ns, out 6.0 ns, ring 25 ns each way | met in both modes at ss, tt and ff; port registers within 0.140 ns of the mean at ss in func (limit 0.5), and all registers within 0.203 ns in shift, where `scan_en` reaches every one (limit 1.2) | sign-off sdc, slack, clocks |
| Clock skew | at most 0.7 ns | 0.351 ns at ss (the project's own target 0.5 ns) | sign-off clocks; `make clocks` gives 0.330 ns from earliest to latest |
| Insertion delay | at most 4.0 ns | 3.108 ns mean at ss; 3.246 ns to the latest register (the project's own target 3.5 ns) | sign-off clocks, `make clocks`, `make clock-segments` |
| Static IR drop | at most 3% per rail | 0.98% (17.6 mV), fed at the west and east ends of the met5 straps, 6 mW in each SRAM | sign-off ir |
| Starting utilization | 44% | 44.09%, core 4395.76 x 1463.36 um; die 6,562,856 um2 (goal at most 6,563,000) | `make utilization`, sign-off goals |
| Padding rule | every cell with five or more signal pins padded one site each side | 26,268 cells checked, 0 violations | `make check-rules` |
| Clock layers | no clock net above the leaf buffers off met3 and met4 | 0 violations; 1,143 jogs of at most 2 um inside pin via stacks, the longest 1.53 um | `make check-rules` |
| Reserved met4 tracks | no shape on one met4 track in five outside the SRAMs | 0 shapes on 960 tracks; all 159 SRAM pins on or beside a track reached by a via3 on the pin | `make check-rules`, `make escapes` |
| Throughput | at least 26.0 Msample/s, sustained | 26.42 Msample/s over 15 blocks of 12 planes | bench run workload |
| Size | about 37,000 cells, ceiling 74,000 | 53,394 synthesized from the patched RTL (54,728 at release 1.1, whose netlist the layout keeps outside the ECO's cones), 62,299 placed, three engines | sign-off size, placement |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean, 0 router violations, no antenna violation | sign-off drc, lvs, routing, antenna |
| Function | bench, gate simulation, coverage, mutants, equivalence | all 12 runs pass on the patched RTL and on both netlists, every run powering up in the interface's order; coverage 100% lines, 99.8% branches; 100% of sign-off's mutants caught; of 15 hand-made mutants of the ECO's logic 14 caught and 1 proved equivalent; the ECO netlist proved equal to the patched RTL's | sign-off function and logic checks, `make eco1-mutants`, `make eco1-first-mask`, `make unit`, `make eco1-equiv` |
| Hand-off timing models | not optimistic on any pin | four models (functional and shift mode, ss and ff) within 0.0066 ns of flat timing on every clocked port, at most 0.0024 ns optimistic (limit 0.020), and within 0.0009 ns on the reset pins, on the pessimistic side; release 1.2's models fail the same check by up to 2.82 ns on `rst_n` | `make check-model`, `make eco1-model-before` |
| Power | workload activity | 141.0 mW, 87.7 mW of it in the SRAMs (estimate: typical-only SRAM views) | sign-off power |
| ECO | start from release 1.1's final database; no start cell moved | 99 cells added, 28 removed, 0 moved, 0 resized, 234 nets rerouted (targets at most 120, 40, 0 and 300); ports, pins, pin order, outline and placement frozen | sign-off frozen and goals |

## Status

**Signed off at release 1.4 (83 MHz grade with lower power), release 1.3 (83 MHz grade) and release 1.2.1 (75 MHz
grade).** From a clean checkout of commit d7076f3 with an empty build folder, `make signoff-1.4
SIGNOFF_FLAGS=--record` built release 1.3's database as the frozen start and release 1.4 from synthesis, and gave
SIGNOFF PASS for `signoff/millau_t1_83mhz_low_power.toml` (32 checks passed; frozen, rebuilt 7 of 7, faults 10 of
10 and the power goal among them) with every own check passing, the cells' 45.069 mW among them, in 4,786 s. In
the same checkout `signoff run signoff/millau_t1_83mhz_low_power.toml --release` gave SIGNOFF PASS with the
release bars: 33 checks passed (levels had nothing to judge), record 17 of 17 within 2% of the recorded figures, exit status 0, in 3,050 s. From a second clean checkout, of commit 317d9d0, whose files for releases 1.1 to 1.3
equal the head's, the databases of releases 1.1, 1.2 and 1.3 came out with the DEF and GDS sums of their release
notes in 1,032 s; `make signoff-1.1` and `make signoff-1.2` side by side then gave SIGNOFF PASS for
`signoff/millau_t1.toml` (31 checks) and `signoff/millau_t1_eco1.toml` (32 checks) in 4,142 s, and `make
signoff-1.3` gave SIGNOFF PASS for `signoff/millau_t1_83mhz.toml` (33 checks) in 3,859 s, every own check of the
three passing. `make signoff` runs the same parts, the databases first and then two sign-offs at a time. It was
not run in one piece for this release; from the parts above, which shared the machine with each other and with
CI, it comes to about 2.8 hours. CI passed at commit 2aeb972 in 383 s on an idle machine, and at 410636b in 697 s
while two sign-off runs shared the machine.

Release 1.4 keeps release 1.3's function and timing and recovers its power at the cause (run record "Power
analysis of release 1.3"): a clock gate on each SRAM port, enabled by the coming edge's select, the edge
before's and the synchronized reset, so that every access is followed by one deselecting edge; and clock gates
on the register groups that load on few cycles, in place of their hold multiplexers (Millau-T1 specification,
Release 1.4, lower power at 83 MHz). The wrappers and gated modules hold assertions that the locked bench runs
in every run. Every input now meets one buffer at its pin. Release 1.3 needed no RTL change from release 1.2:
`rtl_83mhz` holds release 1.2's patched RTL as plain sources, met at 12.0 ns on the die and pins of the 75 MHz
grade. Release 1.2 fixes the mask of the first block after a core reset at one `ring_clk` edge (Millau-T1
interface, First block after a core reset); its RTL and bench changes stand as patches in `eco/` on release
1.1, and its layout is a scripted ECO on release 1.1's database (`make eco1`). Release 1.2.1 keeps that layout
and adds tests of the ECO's logic and timing models of both modes.

Open items, with their figures:

- The SRAMs' share of the saving, 37.2 to 15.7 mW of clock-pin power, is an estimate: the views charge the same
  energy to every clock edge in every state, and the kit has no characterized SRAM power. Without it the tile
  would take 136.4 mW, over the 128.3 mW goal; the cells' own saving, 59.5 to 45.1 mW, is characterized.
- Hold in release 1.4 has +0.042 ns at ff in shift mode, from `scan_en` to a scan flop, and +0.087 ns in
  functional mode, at a state SRAM's write data, which the port gate's delay on the macro's clock pin shortens and
  whose view is typical-only (release 1.3: +0.115 and +0.121 ns).
- The clock tree of release 1.4 is 3.590 ns deep on average at ss, over the project's own target of 3.5 ns and
  under the limit of 4.0 ns, since the gated registers sit one gate deeper (release 1.3: 3.302 ns).
- The assertions have no disable before the first reset, and the first_mask run performs no reads, so the
  read ports' assertions judge nothing in that run.
- The placer still puts part of engine 1's MQ coder into the rows below engine 1's state SRAM, as in release
  1.3. Blockages there cost 0.38 mW against 0.06 mW that the coder's longer nets cost, so the rows stay open
  (run record "Trial placement of release 1.4").
- At a 10 MHz `ring_clk`, `STATUS[8]` first reads 1 up to 397.7 ns (75 MHz grade) and 399.9 ns (83 MHz grade,
  both releases) after E4 of a core reset, against the interface's 250 ns, which holds for a `ring_clk` of
  16 MHz or faster. The first-mask bench's 10 MHz run fails on that check alone and stands in
  `tests/first_mask/misses` (`make eco1-first-mask`, `make 83mhz-first-mask`, `make lp-first-mask`).
- In the 83 MHz grade the core's 16-cycle wait is 192 ns. It still covers a 10 MHz `ring_clk`, with less
  margin (worst case 9.3 MHz by the specification's derivation, against 8.3 MHz at 75 MHz); the 10 MHz run's
  latest stale mark came in cycle 9 of the wait, short of that worst case.
- At 12.0 ns the sign-off bench's first_mask run no longer catches the planted fault that drops a `CONTROL`
  write at the fixing edge, since no point of its sweep then has the write complete at that edge. Both 83 MHz
  configurations have the first-mask bench at 12.0 ns judge that fault, and the bench cannot change.
- Four of the fifteen hand-made mutants of the ECO's logic are caught only by the white-box benches, which are
  the project's own checks, and not by the sign-off bench (`make eco1-mutants`).
- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%: 728 of 69,632 coding cycles (1.05%) at the
  unit bench's seed, 0.97% to 1.39% over seeds 1 to 8 (`make -C tests/unit/coder stalls`). The workload at
  mean 400 meets its throughput target in every release. It stands in `signoff/pending`.
- The SRAM address pins are listed under `[[timing.macro_pin]]`: the macro views limit their slew to 40 ps and
  are characterized at tt only. They see 28.8 to 31.8 ps at tt and 43.2 to 48.1 ps at ss (`make sram-slew` in
  both grades), which no kit cell betters at ss.
- SRAM timing, power and IR drop are estimates, because the macro views are typical-only and carry no power.
- DRC did not check density, and DRC and LVS treat the SRAMs as black boxes.
- CI runs each release's jobs as a group and the groups side by side. It leaves out the runs of the frozen
  releases' sources against the locked bench, which no shared file can change: release 1.1's bench, coverage
  and mutants (`make mutants`), release 1.2's bench (`make eco1-bench`) and release 1.3's bench
  (`make 83mhz-bench`). `make signoff` runs them all.

Closed in release 1.4: the power goal (at most 128.3 mW) and the cells' own target (at most 53.5 mW) are met
with the same function and timing; every input presents one buffer's pin capacitance (release 1.3's
`ring_in_data[6]` had 33.9 fF and thirteen `in_*` pins up to 66.9 fF); the logic that release 1.3 placed in
the south row's gaps is named and measured; the review findings P1 to P3 are covered (Millau-T1 design review).

Closed in release 1.3: the 83 MHz grade (12.0 ns) is signed off on the 75 MHz grade's outline and pins, with
its scan outputs' functional budget, its interface bounds at 12.0 ns and its floorplan ceiling stated in the
specification (83 MHz speed grade), and the review findings S1 to S4 covered (Millau-T1 design review).

Closed in release 1.2.1: the five mutants that survived release 1.2's bench are caught or, for one, proved
equivalent; the bench's runs follow the power-on order; the 10 MHz bound of the core's wait is simulated; the
patched ring node has its unit bench; the timing models cover shift mode and are no longer optimistic on the
reset pins (up to 2.82 ns at release 1.2).

**RTL freeze.** The RTL is frozen at commit 3c4f6f2, the last RTL change (the reset synchronizer's
third flop, called for by the crossings check). At 44% starting utilization its netlist gives a die of
4,416.22 x 1,486.08 um (6.563 mm2) and a core of 4,395.76 x 1,463.36 um (6.433 mm2). From now on
an RTL change needs a reason from a report, a review or a failing test.

## Building and checking

The test command, which CI runs, is `make test`. It first runs the model's tests, regenerates and compares
the bench cases, and builds the source copies and netlists that several releases read; it then runs one group
of jobs for each release, the groups side by side (`make -j` over `ci-1.1`, `ci-1.2`, `ci-1.3`, `ci-1.4-bench`,
`ci-1.4-proof`, `ci-1.4-flow`), each group's jobs one after the other. For release 1.1 it runs the unit benches
and the four-state reset simulation of the RTL, takes the layout flow through global placement and scan
stitching, proves that netlist equal to the RTL, runs the early sign-off on the placed database and checks the
floorplan. For release 1.2 it applies the patches in `eco/` to a copy, which fails if a patch does not apply,
and runs on it the four-state reset simulation, the white-box bench of the first block's mask and the fifteen
hand-made mutants of the ECO's logic. For release 1.3 it runs the four-state reset simulation, the patched ring
node's unit bench and the first-mask bench on the grade's sources, proves the grade's RTL equal to release
1.2's, takes the grade's flow through scan stitching, proves that netlist equal to the RTL, runs the early
sign-off and checks the floorplan. For release 1.4 it runs the sign-off bench at 12.0 ns with the gates'
assertions, the reset simulation, the unit and first-mask benches, lists the source files that differ from
release 1.3's and proves the rest of the RTL equal to release 1.3's, runs the nineteen hand-made mutants of
the gates, and takes the release's flow through scan stitching with its equivalence, early sign-off and
floorplan check. The runs of the frozen releases' sources against the locked bench are left to `make
mutants`, `make eco1-bench` and `make 83mhz-bench`.

| target | what it does |
|---|---|
| `make test` | the CI checks above |
| `make signoff` | all four releases: the databases first, then `make signoff-1.3` and `make signoff-1.4` side by side, then `make signoff-1.1` and `make signoff-1.2` side by side; each runs its sign-off configuration and its own checks, and `SIGNOFF_FLAGS=--record` records the figures |
| `make lp-finish`, `make lp-views`, `make lp-copy-views` | release 1.4's flow from synthesis to GDS in `build/83mhz_low_power/flow`, its views, and their copy to `views/83mhz_low_power` |
| `make lp-place`, `make lp-timing`, `make lp-routed-timing` | release 1.4's flow to detailed placement, its placed timing at ss by path class, and the same on the routed database |
| `make lp-bench`, `make lp-first-mask`, `make lp-unit`, `make lp-mutants` | the sign-off bench at 12.0 ns with the gates' assertions, the first-mask and ring node unit benches on release 1.4's sources, and the nineteen hand-made mutants of its gates |
| `make lp-rtl-equiv`, `make lp-equiv` | release 1.4's RTL against release 1.3's, with the differing compare points listed by class, and its netlists against its RTL |
| `make lp-power`, `make lp-power-before` | the power breakdown of release 1.4's sign-off power run, which fails over 53.5 mW of standard cells, and that of release 1.3 |
| `make lp-gate-checks`, `make lp-input-pins`, `make lp-input-pins-before`, `make lp-clocks` | the clock gates' enable checks in both modes at ss and ff, the input pins on release 1.4 and on release 1.3 (which must fail), and insertion and skew |
| `make lp-signoff-checks` | the project's own checks on release 1.4's final database |
| `make 83mhz-finish`, `make 83mhz-views`, `make 83mhz-copy-views` | the 83 MHz grade's flow from synthesis to GDS in `build/83mhz/flow`, its views, and their copy to `views/83mhz` |
| `make 83mhz-place`, `make 83mhz-timing` | the grade's flow to detailed placement, and its placed timing at ss with the port, loop, scan-output and SRAM paths |
| `make 83mhz-bench`, `make 83mhz-first-mask`, `make 83mhz-unit` | the sign-off bench at 12.0 ns, and the first-mask and ring node unit benches on the grade's sources |
| `make 83mhz-rtl-equiv`, `make 83mhz-equiv` | the grade's RTL against release 1.2's patched RTL, and the grade's netlists against its RTL |
| `make 83mhz-signoff-checks` | the project's own checks on the grade's final database |
| `make eco1`, `make eco1-views` | the ECO of release 1.2 on release 1.1's final database, and its views |
| `make eco1-bench`, `make eco1-equiv` | the patched bench under the sign-off command, and the ECO netlist's equivalence with the patched RTL |
| `make eco1-first-mask` | the white-box bench of the first block's mask on the patched RTL, at 20 and 10 MHz `ring_clk` (listed misses in `tests/first_mask/misses`) |
| `make eco1-mutants`, `make eco1-mutant-equiv` | the fifteen mutants of `eco/mutants`, each against the sign-off bench, the first-mask bench and the unit bench, with the table in `build/eco1/mutants/table.txt`; the proof of a mutant's equivalence |
| `make eco1-model-before` | the model check on release 1.2's models, which must fail |
| `make finish views` | the flow to the final DEF, GDS, netlists, SPEF, abstract LEF, Liberty of both modes at ss and ff, SDC and SHA-256 sums |
| `make eco1-copy-views` | copies the ECO's small views to `views/`, which sign-off compares with fresh builds |
| `make checks` | the four-state reset simulation, the scan shift simulation and the three layout rules |
| `make clocks`, `make clock-segments`, `make utilization` | insertion delay and skew at ss, tt and ff, the latency by segment, and the starting utilization |
| `make escapes`, `make sram-slew`, `make check-abstract`, `make check-model`, `make shift-timing` | SRAM pin escapes, SRAM pin slew at tt and ss, the abstract against the layout, the timing models against flat timing, the shift-mode timing of the scan test at ss and ff |
| `make unit` | the unit benches of the MQ coder, the bit-plane coder and the top-level units, and that of the patched ring node |
| `make picture`, `make edge-picture` | the layout picture above, and one SRAM edge with its pin escapes and the reserved tracks |

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3 with NumPy
and pytest, the OpenJPEG tools (`opj_decompress`, Debian's libopenjp2-tools), the sky130A PDK with its
SRAM macros under `$PDK_ROOT`, and the sky130hd platform of the OpenROAD flow scripts under
`$FLOW_HOME/platforms/sky130hd`. The constraints take `at_mean_arrival` from the sign-off command's
`/opt/signoff/sdc.tcl`. The tools that synthesize, place and route, simulate and prove equivalence
are named in `tools/`, whose README gives their versions and the step each one runs. `build/` holds
every generated file and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL of release 1.1, one module a file |
| `rtl_83mhz/` | the RTL of the 83 MHz grade (release 1.3): release 1.2's patched RTL as plain sources |
| `rtl_83mhz_low_power/` | the RTL of release 1.4: release 1.3's with the clock gates and their assertions |
| `tb/` | the self-checking testbench `millau_t1_tb` and the SRAM models for simulation |
| `model/` | the Python reference model, its own decoder and the case generator |
| `tests/` | generated cases, model tests, unit benches, the reset and scan simulations, the first-mask bench and its listed misses, planted faults, and release 1.4's hand-made mutants (`tests/mutants_low_power`) |
| `constraints/` | one SDC for each mode, `func` and `shift`, and the 83 MHz grade's pair in `constraints/83mhz`, which release 1.4 uses too |
| `flow/` | one Tcl script for each layout stage, with the flow's settings, the 83 MHz grade's (`settings_83mhz.tcl`, `grade_83mhz.mk`) and release 1.4's (`settings_83mhz_low_power.tcl`, `low_power.mk`) |
| `scripts/` | the project's own checks and small utilities |
| `design.json`, `design_83mhz.json`, `design_83mhz_low_power.json` | the design descriptions of release 1.1, of release 1.3 and of release 1.4 (release 1.2's is `eco/design.json`) |
| `signoff/` | the sign-off configurations of release 1.1, of the ECO, of the 83 MHz grade and of release 1.4, their locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `views/` | the committed small views of release 1.2.1: abstract LEF, Liberty of each mode at ss and ff, SDC of each mode; release 1.1's under `views/release_1_1`, release 1.2's models under `views/release_1_2`, the 83 MHz grade's under `views/83mhz`, release 1.4's under `views/83mhz_low_power` |
| `eco/` | the RTL and bench patches of release 1.2 on, the ECO's design file and the hand-made mutants of its logic (`eco/mutants`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
