# Millau-T1

Millau-T1 is the JPEG 2000 tier-1 block-coder tile of a digital radiography encoder. It takes
32x32 code-blocks of 16-bit sign-magnitude wavelet coefficients on its west edge, codes them with
three column-parallel bit-plane coders and two-symbol MQ coders, and sends the codewords, tagged by
block and with their pass lengths, to rate control on its east edge. It is one flat level,
`millau_t1`, in sky130hd at 75 MHz, with nine OpenRAM SRAMs and about 61,000 placed cells.

![The routed tile: logic cells in the central band between the two macro rows](doc/millau_t1_layout.png)

## Targets and results

The figures come from the whole sign-off run of commit cae8aa6 (run record
`runs/05_signoff_pass.rst`), in both modes at ss, tt and ff, and from the project's own scripts on the
same final database. The level is flat, so the sign-off command's timing is the flat timing of the tile.

| target | specification | measured | from |
|---|---|---|---|
| Core clock, setup | 75 MHz (13.333 ns) at ss 1.60 V 100 C, 5% OCV, 0.4 ns uncertainty | slack +1.198 ns (func), +11.79 ns (shift) | sign-off slack |
| Hold | 50 ps uncertainty, every mode and corner | slack +0.107 ns at ff in both modes, +0.471 ns at ss | sign-off slack |
| Ring clock and crossings | 20 MHz, asynchronous; crossings bounded by one core period | every crossing listed by scheme and bounded at 13.3 ns | sign-off crossings, constrained |
| Scan shift | 25 MHz on eight chains, full scan | eight chains of 1,283 to 1,284 flops; a pattern shifts through every chain of the final netlist | `make check-scan` |
| Port budgets | in 5.3 ns, out 6.0 ns, ring 25 ns each way | met in both modes at ss, tt and ff; port registers within 0.112 ns of the mean (limit 0.5) | sign-off sdc, slack, clocks |
| Clock skew | at most 0.7 ns | 0.319 ns at ss | sign-off clocks; `make clocks` gives 0.386 ns from earliest to latest |
| Insertion delay | at most 4.0 ns | 3.700 ns mean at ss; 3.88 ns to the latest register (our own target of 3.5 ns is missed) | sign-off clocks, `make clocks` |
| Static IR drop | at most 3% per rail | 0.98% (17.6 mV), fed at the west and east ends of the met5 straps, 6 mW in each SRAM | sign-off ir |
| Starting utilization | 44% | 44.09%, core 4395.76 x 1463.36 um | `make utilization` |
| Padding rule | every cell with five or more signal pins padded one site each side | 26,356 cells checked, 0 violations | `make check-rules` |
| Clock layers | no clock net above the leaf buffers off met3 and met4 | 0 violations; 888 jogs of at most 2 um inside pin via stacks | `make check-rules` |
| Reserved met4 tracks | no shape on one met4 track in five outside the SRAMs | **192 shapes** within 5 um of the SRAM outlines (open) | `make check-rules` |
| Throughput | at least 26.0 Msample/s, sustained | 26.42 Msample/s over 15 blocks of 12 planes | bench run workload |
| Size | about 37,000 cells, ceiling 74,000 | 54,728 synthesized, 61,588 placed, three engines | sign-off size, placement |
| DRC, LVS, routing, antennas | clean | 0 DRC markers, LVS clean, 0 router violations, no antenna violation | sign-off drc, lvs, routing, antenna |
| Function | bench, gate simulation, coverage, mutants, equivalence | all runs pass on RTL and netlists; 30 of 30 and 20 of 20 mutants caught | sign-off function and logic checks |
| Power | workload activity | 140.9 mW, 87.6 mW of it in the SRAMs (estimate: typical-only SRAM views) | sign-off power |

## Status

The sign-off command gives SIGNOFF PASS on the routed tile (29 checks passed; frozen, rebuilt,
levels and faults have nothing to judge). The tile is **not signed off** yet, because the project's
own rule script fails, and one aim is only just met:

- Reserved met4 tracks: 192 met4 shapes lie on reserved tracks within 5 um of the SRAM outlines. The
  macros' met4 edge pins sit on those tracks, the planned via3 escape on the pin is blocked by the
  macro's met3 obstruction, and the route stage opens the blockage 1.2 um in front of those pins.
- The FIFO's stall share at Laplacian mean 1000 is about 1.0%, at its aim of under 1% (unit bench);
  the workload at mean 400 loses almost nothing and gives 26.42 Msample/s.

Both stand in `signoff/pending`. Also open, and not judged by any check yet:

- The abstract LEF obstructs all of met4, so it does not yet show the reserved tracks as open to the
  chip's routes.
- The clock's insertion delay (3.88 ns to the latest register at ss) meets the specification's
  4.0 ns but not our own target of 3.5 ns.
- The logic sits in the central band only; the pockets beside the south SRAMs stay empty.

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
targets.

| target | what it does |
|---|---|
| `make test` | the CI checks above |
| `make signoff` | the whole flow to GDS and views, then the whole sign-off run and the project's own checks |
| `make finish views` | the flow to the final DEF, GDS, netlist, SPEF, LEF, Liberty at ss and ff, and SDC |
| `make checks` | the four-state reset simulation, the scan shift simulation and the three layout rules |
| `make clocks`, `make utilization` | insertion delay and skew at ss, tt and ff, and the starting utilization |
| `make unit` | the unit benches of the MQ coder, the bit-plane coder and the top-level units |
| `make picture` | the layout picture above |

The project needs the sign-off command `signoff`, OpenROAD, KLayout, Verilator, Python 3 with NumPy
and pytest, the OpenJPEG tools (`opj_decompress`, Debian's libopenjp2-tools) and the sky130A PDK
with its SRAM macros under `$PDK_ROOT`. The tools that synthesize, place and route, simulate and
prove equivalence are named in `tools/`, whose README gives their versions and the step each one
runs. `build/` holds every generated file and is never committed.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module a file |
| `tb/` | the self-checking testbench `millau_t1_tb` and the SRAM models for simulation |
| `model/` | the Python reference model, its own decoder and the case generator |
| `tests/` | generated cases, model tests, unit benches, the reset and scan simulations |
| `constraints/` | one SDC for each mode, `func` and `shift` |
| `flow/` | one Tcl script for each layout stage, with the flow's settings |
| `scripts/` | the project's own checks and small utilities |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
