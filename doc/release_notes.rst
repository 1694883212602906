==========================
Millau-T1 release notes
==========================

Release 1.0
===========

Release 1.0 is the routed Millau-T1 tile with three engines (``ENGINES = 3``)
in sky130hd at 75 MHz, signed off in both modes at ss, tt and ff. The RTL is
that of the RTL freeze (commit 3c4f6f2), the layout that of commit ce3f934,
and the sign-off run was made at commit 1898f81, which changes no layout
input after ce3f934.

The run was made from a clean checkout of commit 1898f81 with an empty build
folder. ``make signoff SIGNOFF_FLAGS=--record`` took 3,051 s (51 minutes) for
the whole flow from synthesis to GDS and views, the whole sign-off run and the
project's own checks, and ended with SIGNOFF PASS (31 checks passed; frozen,
levels and record had nothing to judge). It gave the figures of the Results
table below, and its main figures are recorded in
``runs/signoff.csv``. ``signoff run signoff/millau_t1.toml --release`` was run
after it in the same checkout: with the release bars applied it
ended with SIGNOFF PASS (32 checks passed, the record check comparing its figures
with those of the first run) in 44 minutes. The run record is
"Reserved tracks closed, shorter clock trunk, release 1.0".

The commits after 1898f81 change documents, the records of this run, the GDS
writer's time stamp, the default netlist of the netlist reset run and comments in
the constraints. None of them changes the layout.

Results
=======

================================ ======================================= ===============================================
target                           specification                           release 1.0
================================ ======================================= ===============================================
core clock, setup                75 MHz at ss, 5% OCV, 0.4 ns            +0.911 ns (func), +10.719 ns (shift)
hold                             50 ps uncertainty                       +0.066 ns (shift, ff), +0.129 ns (func, ff)
ring clock and crossings         20 MHz, asynchronous                    every crossing listed and bounded at 13.3 ns
scan shift                       25 MHz, eight chains                    1,283 to 1,284 flops a chain, shift PASS
port budgets                     in 5.3 ns, out 6.0 ns, ring 25 ns       met; port registers within 0.242 ns of the mean
clock skew                       at most 0.7 ns                          0.450 ns at ss
insertion delay                  at most 4.0 ns                          3.222 ns mean, 3.357 ns latest, at ss
static IR drop                   at most 3% per rail                     0.97% (17.5 mV)
starting utilization             44%                                     44.09%, die 6,562,856 um2
padding rule                     five-pin cells padded                   26,256 cells, 0 violations
clock layers                     met3 and met4 above the leaves          0 violations, 1,057 jogs of at most 1.53 um
reserved met4 tracks             no shape outside the SRAMs              0 shapes on 960 tracks
throughput                       at least 26.0 Msample/s                 26.42 Msample/s
size                             about 37,000 cells, ceiling 74,000      54,728 synthesized, 62,076 placed
DRC, LVS, routing, antennas      clean                                   0, clean, 0, 0
function                         bench, coverage, mutants, equivalence   all pass; 100% lines, 99.8% branches
power                            workload activity                       140.5 mW (87.7 mW in the SRAMs, estimated)
================================ ======================================= ===============================================

Views
=====

The small views are committed under ``views/`` and compared by the sign-off run
with those of the clean build (``rebuilt``, 5 of 5 equal). The large views are
rebuilt by ``make finish`` and ``make views``, which also writes the sums of the
GDS, both netlists and both SPEF files to ``build/flow/views/SHA256SUMS``.

=============================== =========================================================================
file                            SHA-256
=============================== =========================================================================
views/millau_t1.lef             3f27b93b4ea0b9b99a7ee1611fe9ca3df4e3dbd9ce80ee35c5fa0506fa3173ba
views/millau_t1_ss.lib          a450d30e2d1709ae5fb75e465037f4d2fd8d466a0930b6238dabad746269a044
views/millau_t1_ff.lib          30c8affde054c5d570704548b4e41f026dc804a1737efda380f45556a0b3d4c2
views/millau_t1_func.sdc        ed9286d7365fdd6dff162cf1b857e6e94de91d37f4534dcd704889d417c22608
views/millau_t1_shift.sdc       558442bfbc6b64bd9a56d50a29b50fe5db076d727f770cfb57e95180fb02fa6f
final/millau_t1.gds             ffb8f6355c05b23f2271be0a0a180fc9ad6bd2452ac7f4daa361c8d8656ae943
final/millau_t1.v               545efbf869a8e4153c9e6eb05719934e30d0ae49ddc6dd56d2d2204860678283
final/millau_t1_power.v         42919381652d72b34e22b481fd30b06f01fa32068724f20460cc8a8d890b6f99
final/millau_t1_ss.spef         1d17115e8cc560958475644c244c553dcb61a4d88cc1c4f860867acd762bb341
final/millau_t1_ff.spef         3cfd5cd77ba27084f79f94dc4256c2921bd49799e31d460fe32cf75d296b9684
final/millau_t1.def             577a0455f4a0b96143b5f279b6799ffc5a44496d8c6393d8955fb1c6a705fa98
=============================== =========================================================================

The ``final/`` files stand under ``build/flow``. The GDS sum is that of
``make finish`` from commit 088fdd4 on, which writes the GDS without a time
stamp. The GDS of the sign-off run still carried its write time in the header;
``strmcmp`` finds no difference between the two layouts. The netlists, SPEF
files and DEF of the sign-off run have the sums above.

Open items
==========

- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%: 728 of 69,632
  coding cycles (1.05%) at the unit bench's seed, 0.97% to 1.39% over seeds 1
  to 8 (``make -C tests/unit/coder stalls``). The workload at mean 400 gives
  26.42 Msample/s. The RTL is frozen, and the item stands in the pending list.
- The SRAM address pins are listed under ``[[timing.macro_pin]]``. The macro
  views limit their slew to 40 ps and are characterized at tt only. The pins see
  28.8 to 32.1 ps at tt and 43.2 to 48.4 ps at ss (``make sram-slew``).
- A ``CONTROL`` write that lands within about two core cycles of the mask
  capture after a core reset lets ``in_ready`` rise with the previous mask. The
  written mask applies from the next block.
- SRAM timing, power and IR drop are estimates: the macro views are typical-only
  and carry no power, and each macro is counted at 6 mW.
- The timing models describe the functional mode and are 0.4 to 2.9 ns
  optimistic on the reset pins, which must be budgeted from flat timing
  (Millau-T1 integration notes, Port timing).
- A capture cycle across the ``clk`` and ``ring_clk`` domains with both clock
  pins on the tester's clock is not timed for hold.
- DRC did not check density, and DRC and LVS treat the SRAMs as black boxes.
