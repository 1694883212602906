# Millau-T1

Millau-T1 is the JPEG 2000 tier-1 block-coder tile of a digital radiography encoder. It takes
32x32 code-blocks of 16-bit sign-magnitude wavelet coefficients on its west edge, codes them with
three column-parallel bit-plane coders and two-symbol MQ coders, and sends the codewords, tagged by
block and with their pass lengths, to rate control on its east edge. It is one flat level,
`millau_t1`, in sky130hd at 75 MHz, with nine OpenRAM SRAMs and about 62,000 placed cells.

![The routed tile: logic cells in the central band between the two macro rows](doc/millau_t1_layout.png)

## Targets and results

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

**Signed off at release 1.2.1.** From a clean checkout of commit 2229cd8 with an empty build folder,
`make signoff SIGNOFF_FLAGS=--record` rebuilt release 1.1's database, whose DEF and GDS equal the sums of its
release notes, and gave SIGNOFF PASS for `signoff/millau_t1.toml` (31 checks passed); it then rebuilt the ECO,
whose DEF and GDS equal release 1.2's sums, and gave SIGNOFF PASS for `signoff/millau_t1_eco1.toml` (32
checks passed, with `frozen`, the ECO's own targets and all seven committed views among them). The project's
own checks pass on both final databases: the three layout rules, the scan shift and four-state reset runs, the
shift-mode timing of the scan test, the clock limits at ss, tt and ff, the abstract against the layout, the four
timing models against flat timing, and for the ECO the equivalence of its netlist with the patched RTL's, the
first-mask bench (with its listed miss), the fifteen hand-made mutants and the model check failing on release
1.2's models. The release run of the ECO's configuration (`signoff run --release`) in the same checkout gave
SIGNOFF PASS with the release bars, 33 checks passed and its record 17 of 17 within 2%. Release 1.1 (commit
c2eba09, layout of commit ea4194d) stays buildable and is signed off by its own configuration.

Release 1.2 fixes the mask of the first block after a core reset at one `ring_clk` edge, at which `STATUS[8]`
falls: a `CONTROL` write that completes while `STATUS[8]` reads 1 reaches the first block (Millau-T1
interface, First block after a core reset), and `ID[11:8]` reads 2. The RTL and bench changes stand as
patches in `eco/`, applied by make to a copy, so `rtl/` and `tb/` keep release 1.1's content. The ECO is a
scripted stage on release 1.1's final database (`make eco1`). Release 1.2.1 keeps that layout. Its bench
powers up in the interface's order, a white-box bench (`tests/first_mask`) and the patched ring node's unit
bench judge the ECO's logic from inside, and the hand-off timing models cover both modes and hold the reset
pins' bound.

Open items, with their figures:

- At a 10 MHz `ring_clk`, `STATUS[8]` first reads 1 up to 397.7 ns after E4 of a core reset, against the
  interface's 250 ns, which holds for a `ring_clk` of 16 MHz or faster; at 20 MHz it reads 1 within 200 ns.
  The first-mask bench's 10 MHz run fails on that check alone and stands in `tests/first_mask/misses`. The
  core's 16-cycle wait holds there: the latest stale mark reached the core in cycle 8 of the wait and was
  ignored (`make eco1-first-mask`, run slow_ring).
- Four of the fifteen hand-made mutants of the ECO's logic (the core ready with a request up, the two
  `STATUS[8]` mutants and a pending mark kept at the fixing edge) are caught only by the white-box benches,
  which are the project's own checks, and not by the sign-off bench (`make eco1-mutants`).
- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%: 728 of 69,632 coding cycles (1.05%) at the
  unit bench's seed, 0.97% to 1.39% over seeds 1 to 8 (`make -C tests/unit/coder stalls`). The workload at
  mean 400 meets its throughput target. It stands in `signoff/pending`, and the RTL is frozen.
- The SRAM address pins are listed under `[[timing.macro_pin]]`: the macro views limit their slew to 40 ps and
  are characterized at tt only. They see 28.8 to 31.5 ps at tt, within that limit, and 43.2 to 47.5 ps at ss,
  which no kit cell betters (`make sram-slew` in the run above).
- SRAM timing, power and IR drop are estimates, because the macro views are typical-only and carry no power.
- DRC did not check density, and DRC and LVS treat the SRAMs as black boxes.

Closed in release 1.2.1: the five mutants that survived release 1.2's bench are caught or, for one, proved
equivalent; the bench's runs follow the power-on order; the 10 MHz bound of the core's wait is simulated; the
patched ring node has its unit bench; the timing models cover shift mode and are no longer optimistic on the
reset pins (up to 2.82 ns at release 1.2).

Closed in release 1.2: a `CONTROL` write close to the mask capture after a core reset could let `in_ready`
rise with the previous mask. The bench run `first_mask` sweeps the write across the fixing edge at 14
`ring_clk` phases (90 points) and finds no first block with a mask other than the one that `STATUS[8]`
promised.

**RTL freeze.** The RTL is frozen at commit 3c4f6f2, the last RTL change (the reset synchronizer's
third flop, called for by the crossings check). At 44% starting utilization its netlist gives a die of
4,416.22 x 1,486.08 um (6.563 mm2) and a core of 4,395.76 x 1,463.36 um (6.433 mm2). From now on
an RTL change needs a reason from a report, a review or a failing test.

## Building and checking

The test command, which CI runs, is `make test`. It runs the model's tests, regenerates and compares
the bench cases, runs the unit benches and the four-state reset simulation of the RTL, runs the
testbench with coverage and mutants under the sign-off command, takes the
layout flow through global placement and scan stitching, proves that netlist equal to the RTL, runs
the early sign-off on the placed database and checks the placed design against the floorplan and scan
targets. For release 1.2 on it also applies the patches in `eco/` to a copy, which fails if a patch does not
apply, and runs on that copy the patched bench under the sign-off command, the four-state reset simulation,
the unit bench of the patched ring node, the white-box bench of the first block's mask and the fifteen
hand-made mutants of the ECO's logic.

| target | what it does |
|---|---|
| `make test` | the CI checks above |
| `make signoff` | both releases: release 1.1's flow to GDS and views and the ECO of release 1.2 on it, then the sign-off run and the project's own checks of each (`SIGNOFF_FLAGS=--record` records the figures) |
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
| `rtl/` | the SystemVerilog RTL, one module a file |
| `tb/` | the self-checking testbench `millau_t1_tb` and the SRAM models for simulation |
| `model/` | the Python reference model, its own decoder and the case generator |
| `tests/` | generated cases, model tests, unit benches, the reset and scan simulations, the first-mask bench and its listed misses, planted faults |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | one Tcl script for each layout stage, with the flow's settings |
| `scripts/` | the project's own checks and small utilities |
| `signoff/` | the sign-off configurations of release 1.1 and of the ECO, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `views/` | the committed small views of release 1.2.1: abstract LEF, Liberty of each mode at ss and ff, SDC of each mode; release 1.1's under `views/release_1_1`, release 1.2's models under `views/release_1_2` |
| `eco/` | the RTL and bench patches of release 1.2 on, the ECO's design file and the hand-made mutants of its logic (`eco/mutants`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
