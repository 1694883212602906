==========================
Millau-T1 release notes
==========================

Releases offered
================

Release 2.1 is the release for the chip. Releases 1.0 to 2.0 are withdrawn
because of two defects that release 2.1 repairs, and release 2.1 takes their
place, the 75 MHz grade's included.

- ``in_ready`` can rise for one cycle while a beat that ends a block still waits
  in the distributor's input slice. A beat is then taken before the zero beats
  of a block that ended early, or after the open block's last beat while no
  engine is enabled, and a ring master that stops the input and resets the core
  loses the next block.
- Right after a core reset the core reloads its status snapshot while the ring
  node can still capture on the request from before the reset, so that a read
  can return a word that the core never had and error events can be lost.

======= ================================ =========================================
release grade                            status
======= ================================ =========================================
1.0     75 MHz                           withdrawn, release 2.1 in its place
1.1     75 MHz                           withdrawn, release 2.1 in its place
1.2     75 MHz, functional ECO on 1.1    withdrawn, release 2.1 in its place
1.2.1   75 MHz, release 1.2's layout     withdrawn, release 2.1 in its place
1.3     83 MHz                           withdrawn, release 2.1 in its place
1.4     83 MHz, lower power              withdrawn, release 2.1 in its place
2.0     83 MHz, compact outline          withdrawn, release 2.1 in its place
2.1     2.0 with both repairs            offered
======= ================================ =========================================

A chip that runs the core clock at 75 MHz takes release 2.1, whose limits are the
75 MHz grade's or tighter ones (Millau-T1 specification). Release 2.1 is signed
off at 12.0 ns. At 13.333 ns the workload takes the same 45,898 cycles
(26.42 Msample/s), and the crossing and first-mask benches pass with the listed
miss of ``STATUS[8]`` at a 10 MHz ``ring_clk`` (``make cp-unit``, ``make
cp-first-mask``). Its outline, pins and views are not the 75 MHz grade's.

The withdrawn releases' sources, flows, sign-off configurations and views stay in
the repository for their records, and their sections below keep the figures with
which they were released.

Release 2.1
===========

Release 2.1 is release 2.0 with two repairs of the RTL (Millau-T1
specification, Release 2.1, input ready and status snapshot), laid out again
by release 2.0's flow on the same outline and pins. Its abstract has release
2.0's pins, so it takes release 2.0's slot in the chip, with its own timing
models. The locked bench passes unchanged, and the revision in ``ID[11:8]``
stays 2. ``make cp-views CP_SOURCES=rtl_83mhz_low_power
CP_DIR=build/compact_2_0`` rebuilds the withdrawn release 2.0 to the sums of its
notes.

What changed and why:

- ``in_ready`` stays low from the cycle after a beat that ends a block early
  until the zero beats have been added, and while no engine is enabled and no
  block is open. Before, it could rise for one cycle while the ending beat
  still waited in the input slice (release 2.0's open items).
- The core takes its first status snapshot after a core reset only once its
  16-cycle wait has run, so that the ring node never captures a word reloaded
  under a request from before the reset.
- Two unit benches test the repairs and fail on release 2.0's sources
  (``make cp-unit``, ``make cp-unit-before``), and two planted faults undo
  them. Release 1.4's faults are planted on the new sources.
- The flow joins the row ends' clock sinks to the neighbouring slice's tap and
  moves the ``ring_clk`` root buffer to its pin where the tree builder placed
  it farther than 25 um. On release 2.1's placement the east row end held 253
  sinks and got a tap of its own, which lifted the mean insertion to 3.773 ns
  at ss, and the ``ring_clk`` root stood 75 um inside. Neither setting changes
  release 2.0's layout.
- Every sign-off configuration lists under ``[[retimed]]`` only the MQ coder's
  registers whose next states differ from the RTL's: 18 ``context_mps`` bits
  and the two loop MPS registers of each engine. The rtl check proves every
  other register, the interval register ``a_reg`` among them.

In a clean checkout of commit a28a1c6 with an empty build folder, ``make
cp-views`` built the release from synthesis to GDS and views (DEF
``edf1eb2d…``, GDS ``19631254…``, equal to the working tree's build), and
``signoff run signoff/millau_t1_compact.toml --record`` passed 30 checks. Its
faults check failed on the die-over-goal copy alone, whose floorplan check
stopped on a ``bufinv`` that hangs on a scan flop's output (mended in commit
14ad75c). The checkout then moved to commit 5112059, which changes no input of
the layout, and ``signoff run signoff/millau_t1_compact.toml --release`` gave
SIGNOFF PASS with the release bars (32 checks passed, faults 14 of 14, record 17
of 17, in 2,341 s). Every own check of the release passed on the same database,
with the mean insertion a listed miss of the project's own target (run record
"Release 2.1, input ready and status snapshot"). Releases 1.1 to 1.4 were signed
off again from a clean checkout of commit 3c8ec7f, with the narrowed
``[[retimed]]`` entries (SIGNOFF PASS, 32, 33, 33 and 33 checks, every own check
passing, the DEF and GDS sums of their notes).

Results of release 2.1
----------------------

=========================== ============================================== ==============================================================
target                      specification                                  release 2.1
=========================== ============================================== ==============================================================
power on the workload, tt   at most 128.3 mW                               118.82 mW (release 2.0: 119.31 mW)
standard cells' power       at most 53.5 mW                                48.921 mW (release 2.0: 49.416 mW)
core clock, setup at ss     12.0 ns, 5% OCV, 0.4 ns uncertainty            +0.801 ns (func, MQ loop), +9.217 ns (shift)
one-cycle loops             +0.52 ns or more (project's own)               MQ loop +0.801 ns, stripe-column loop +1.258 ns
hold                        every mode and corner                          +0.114 ns (ff, func and shift)
SRAM input pins, hold at ff 0.10 ns or more (project's own)                +0.184 ns (func)
clock tree at ss            4.0 ns insertion, 0.7 ns skew; 3.5 ns mean and 3.540 ns mean (missed), 3.689 ns latest, 0.361 ns skew
                            0.5 ns skew (project's own)
input pins                  one buffer at each pin                         92 of 92
outline                     at most 5,250,000 um2, 3:1 within 2%           3,965.66 x 1,321.92 um, 5,242,285 um2, 2.9999:1
utilization                 44% starting; under the project's ceiling of   55.12% starting, a miss of the 44%; under the ceiling
                            56% on the compact outline
pins                        release 2.0's                                  176 of 176, equal to release 2.0's abstract
spare cells                 about 1%, every logic cell within 150 um       123 clusters, 1,353 cells (2.2%); 0 of 58,450 beyond
flow against sign-off       0.1 ns on each path class                      9 classes, largest difference 0.001 ns
IR drop                     3%                                             0.71%
throughput                  28.9 Msample/s                                 29.36 Msample/s
cells                       about 37,000 placed (an estimate), 74,000      51,705 synthesized, 61,773 placed (1,353 spares)
DRC, LVS, routing, antennas clean                                          clean
function                    bench, coverage, mutants, equivalence          locked bench at 12.0 ns on both netlists, coverage, mutants;
                                                                           unit benches of both repairs
=========================== ============================================== ==============================================================

Views of release 2.1
--------------------

The release's small views stand under ``views/compact`` and equal those of the
clean build (``rebuilt``, 7 of 7). The ``final/`` files stand under
``build/compact/flow``.

==================================== ================================================================
file                                 SHA-256
==================================== ================================================================
views/compact/millau_t1.lef          a59bff4e15a8d619c401ff4d5464428ab32f8122d57f033871fbf4b1eceef848
views/compact/millau_t1_func_ss.lib  4bcb80991bda968610154649b23ed743ba345d24a15be725f3df49fedd0a15e5
views/compact/millau_t1_func_ff.lib  2126cc0c286cccf6261c12960b8e839da69a617f6b27a52e5f6617a6c2cf6f8e
views/compact/millau_t1_shift_ss.lib 22df038f85855a8e6cf5b4bf44088f5accccd219c88e29cbafba2e9a14cfc4de
views/compact/millau_t1_shift_ff.lib 7ecdef48beb9e8a3a4d0f8734217d02d18f1529afa0d06d3208dc48aa828fef5
views/compact/millau_t1_func.sdc     00d23fad9efb85580cae4f1c6790184ad5c2ecc9be3e9a4c8ff38eeb53f40828
views/compact/millau_t1_shift.sdc    82c2e25c42e4bdc041856b35227c437cb6bc6f55ac5f543f3b843c56421e3ef3
final/millau_t1.gds                  19631254327b01feeee5f6a3909578d9fd29fcfa94064069a8532faab6037d3e
final/millau_t1.v                    24bad0b948869dc13530a60c14726d13ffceaee4289e592e5125775becff0373
final/millau_t1_power.v              c0eb09ba85648f92bf275057768cd9ffcb0b3c15550111808ecb617ce737c0ad
final/millau_t1_ss.spef              a6e3fdcfffb3a9e12a13f4f498a44a3dd19127c3ba5c7d7f83a2fb1163ebe921
final/millau_t1_ff.spef              64fb463df2d076230006ba62d6732ddbcbbebe7763d4b05ddd6a3c691af038d1
final/millau_t1.def                  edf1eb2d1fbc6a088a6ce85b261175f08b47cf1baba24273be6d610c0e913d6e
==================================== ================================================================

Open items of release 2.1
-------------------------

- The mean clock insertion at ss is 3.540 ns, over the project's own target
  of 3.5 ns and under the 4.0 ns limit.
- The spare cells are 2.2% of the placed cells, twice the plan's estimate,
  because the outer strips and channels of the compact outline hold logic far
  from the band and every logic cell is kept within 150 um of a cluster. 23 of
  the 246 spare flip-flops hang on a clock leaf whose nearest register is
  farther than another leaf's, by up to 190 um.
- The starting utilization of 55.12% misses the requirement's 44%, and the
  ceiling of 56% rests on one trial route at 55.16%.
- ``ID[11:8]`` reads 2, so software cannot tell the release from releases 1.2 to
  2.0 by the ID.
- The abstract's met4 obstruction reaches the east die edge, on which reserved
  track k = 862 lies (x = 3,965.66 um), and covers the inner 0.15 um of a chip
  wire on it. The layout keeps the track empty.
- The repair benches drive the distributor and the ring's two sides alone, and
  the locked bench passes before and after the repairs. The snapshot repair's
  margin, 52 ns at 10 MHz and 12.0 ns, is derived, not measured.
- At a 10 MHz ``ring_clk``, ``STATUS[8]`` first reads 1 up to 399.9 ns after E4
  at 12.0 ns and 397.7 ns at 13.333 ns, against the interface's 250 ns, which
  holds for 16 MHz or faster. The first-mask bench's run slow_ring is a listed
  miss.
- At 12.0 ns the sign-off bench's first_mask run does not catch the planted
  fault that drops a write at the fixing edge, and the first-mask bench does.
  Four of the fifteen mutants of the first-mask logic are caught only by the
  white-box benches.
- The place-and-route tool's timer stays 0.27 ns pessimistic on output setup in
  the repair stages.
- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%: 728 of 69,632
  coding cycles (1.05%) at the unit bench's seed, 0.97% to 1.39% over seeds 1
  to 8. The item stands in the pending list.
- The SRAM address pins see 28.7 to 32.0 ps at tt and 43.1 to 48.1 ps at ss
  and are listed under ``[[timing.macro_pin]]``. SRAM timing, power and IR drop
  are estimates on typical-only views, DRC did not check density, and DRC and
  LVS treat the SRAMs as black boxes.

Release 2.0
===========

Withdrawn because of the input-ready and status-snapshot defects, with release
2.1 in its place (Releases offered).

Release 2.0 is release 1.4 on a compact outline of 3,965.66 by 1,321.92 um
(5,242,285 um2, 20% below the 6.563 mm2 of every earlier release), with spare
cells for later metal-only changes (Millau-T1 specification, Release 2.0,
compact outline). The RTL, function, clocks, port budgets, power goal and
manufacturability rules are release 1.4's, and the locked bench passes
unchanged. The pins keep their sides, layers, shapes and order at new
positions, so the release ships a new abstract and is not a drop-in part for
release 1.4.

What changed and why:

- The outline comes from the macro span and the die-area goal: 478 rows of
  8,577 sites at 3:1, with the central band 305.48 um high (release 1.4:
  471.40 um). The starting utilization is 55.16%, under a ceiling of 56% set
  by a trial global route of this floorplan with the spares in.
- Every pin keeps release 1.4's side, layer, shape and order. On each side the
  pins stand on met3 tracks in the band, the gaps beyond the minimum pitch
  shrunk by one factor (0.45 on the west edge, 0.75 on the east edge).
- 123 clusters of 11 spare cells (1,353 cells, 2.2% of the placed cells) keep
  every logic cell within 150 um of one. They are fixed, tied low, with their
  outputs open, and their flip-flops hang on leaves of the clock tree outside
  the scan chains.
- The trees behind the clock gates and below the taps are built of
  ``clkbuf_16`` cells, which brings the mean insertion from about 3.9 ns with
  release 1.4's settings on this floorplan to 3.496 ns at ss.
- The global route's met3 adjustment is 0, since with release 1.4's 0.05 one
  gcell edge of the band stayed over.
- Hold repair sees 0.15 ns of hold uncertainty at the SRAM clock pins, and may
  buffer the scan enable tree's nets in the timing ECO stage.
- The timing ECO stage and the final SPEF take the open extractor's
  parasitics, with the kit's via resistances, as sign-off does, and the
  flow's routed timing report equals sign-off's on every path class (run
  record "Timing correlation").

In a clean checkout of commit 60d4aa8 with an empty build folder, ``make
cp-views`` built the release from synthesis to GDS and views (DEF ``d6c0ed15…``,
GDS ``0c4d1dd0…``, equal to the working tree's build), and ``signoff run
signoff/millau_t1_compact.toml --record`` passed every check but ``ir`` (30
checks, faults 12 of 12 and the goals among them), whose supply points lay on
the earlier outline. The checkout then moved to commit cd65841, which changes
only the sign-off configuration's supply points, ``ir`` was recorded again, and
``signoff run signoff/millau_t1_compact.toml --release`` gave SIGNOFF PASS with the release bars (32 checks passed, faults 12 of 12,
record 17 of 17, in 3,181 s).
Every own check of the release passed on the same database (run record
"Release 2.0, compact outline"). Releases 1.1 to 1.4 were signed off again from
a clean checkout of commit 3ccd862 (SIGNOFF PASS, 32, 33, 33 and 33 checks,
every own check passing, the DEF and GDS sums of their notes).

Results of release 2.0
----------------------

=========================== ============================================== ==============================================================
target                      specification                                  release 2.0
=========================== ============================================== ==============================================================
power on the workload, tt   at most 128.3 mW                               119.31 mW (release 1.4: 114.96 mW)
standard cells' power       at most 53.5 mW                                49.416 mW (release 1.4: 45.069 mW)
core clock, setup at ss     12.0 ns, 5% OCV, 0.4 ns uncertainty            +0.674 ns (func, MQ loop), +9.810 ns (shift)
one-cycle loops             +0.52 ns or more (project's own)               MQ loop +0.674 ns, stripe-column loop +1.204 ns
hold                        every mode and corner                          +0.093 ns (shift, ff)
SRAM input pins, hold at ff 0.10 ns or more (project's own)                +0.219 ns (func)
clock tree at ss            4.0 ns insertion, 0.7 ns skew; 3.5 ns mean and 3.496 ns mean, 3.720 ns latest, 0.441 ns skew
                            0.5 ns skew (project's own)
input pins                  one buffer at each pin                         92 of 92
outline                     at most 5,250,000 um2, 3:1 within 2%           3,965.66 x 1,321.92 um, 5,242,285 um2, 2.9999:1
utilization                 under the ceiling of 56%                       55.16% starting
pins                        release 1.4's sides, layers and order          176 of 176 (``make cp-pin-order``)
spare cells                 about 1%, every logic cell within 150 um       123 clusters, 1,353 cells (2.2%); 0 of 57,607 beyond
flow against sign-off       0.1 ns on each path class                      9 classes, largest difference 0.001 ns
IR drop                     3%                                             0.71%
throughput                  28.9 Msample/s                                 29.36 Msample/s
cells                       74,000                                         51,772 synthesized, 61,123 placed (1,353 spares)
DRC, LVS, routing, antennas clean                                          clean
function                    bench, coverage, mutants, equivalence          release 1.4's bench at 12.0 ns on both netlists, coverage and mutants
=========================== ============================================== ==============================================================

Views of release 2.0
--------------------

The release's small views stand under ``views/release_2_0`` since release 2.1
and equal those of the clean build (``rebuilt``, 7 of 7 at release). ``make
cp-views CP_SOURCES=rtl_83mhz_low_power CP_DIR=build/compact_2_0`` builds the
``final/`` files under ``build/compact_2_0/flow``. The SPEF sums are those of
the final stage from commit fa69654 on, which writes the open extractor's date
line empty; the same clean checkout, moved to 31e2bd1, rebuilt the final stage
to these sums and to the same DEF, GDS and netlists.

======================================== ================================================================
file                                     SHA-256
======================================== ================================================================
views/release_2_0/millau_t1.lef          c572b4ad9673ed1593d44335a834d22ebc708ca84998b555684123442fb6512f
views/release_2_0/millau_t1_func_ss.lib  9874803472905ff106257148bd9047c1993c3064760de246a6f85df5cd3c2599
views/release_2_0/millau_t1_func_ff.lib  44f2170af225b24a02488e9cb1a4b7aa56f52de7a67e5f304c7fcaf2334e96f5
views/release_2_0/millau_t1_shift_ss.lib 4cb8997d04b2dd22573df19f74e70bf63db552be5aa63c1a5329a13e383e7bd4
views/release_2_0/millau_t1_shift_ff.lib a63192c749645b65c89cd68cd7e5531b7a4c8db4d4abda4dc950d1397f2babaa
views/release_2_0/millau_t1_func.sdc     e0fe48d6e8317dd29b991076664922c325c080967f70dd5c9e52a1fc2490aa0d
views/release_2_0/millau_t1_shift.sdc    cc8a109d97a52e49343cb09794a6d8b22b9d93f993e4e4eb1795162af3378955
final/millau_t1.gds                      0c4d1dd0721addc0908dfc0330912954f0fa5396ff3437e9e5789bbc3cec759a
final/millau_t1.v                        60ea34b2b1ae71b2f5ac442e57e29422450d51645d37007bac50fc266cc9c329
final/millau_t1_power.v                  6a4b6881a28dd70468db278c82f166faf84c8682faabe9a92bbf9d356e46ed83
final/millau_t1_ss.spef                  e34490196fd248ad0c98859ae41a678d1a0799add740b3bcd9481faeb00f2609
final/millau_t1_ff.spef                  b6a79c687984856df2dc585c10e7dc8162a237edf4e834ad936fad363297ab1e
final/millau_t1.def                      d6c0ed15d953098f7e13c0c1f3809b9c7d1ccb15b2d9422a99b1f536ccdf0c4a
======================================== ================================================================

Open items of release 2.0
-------------------------

- The spare cells are 2.2% of the placed cells (123 clusters), twice the plan's
  estimate, because the outer strips and channels of the compact outline hold
  logic far from the band and every logic cell is kept within 150 um of a
  cluster.
- 18 of the 246 spare flip-flops hang on a clock leaf whose nearest register is
  farther than another leaf's, by up to 131 um, where the tree builder grouped
  them.
- The mean insertion of 3.496 ns meets the 3.5 ns target by 4 ps. The
  utilization ceiling of 56% rests on one trial route at 55.16%.
- The place-and-route tool's timer stays 0.27 ns pessimistic on output setup in
  the repair stages.
- The open items of release 1.4 apply, but the hold of +0.042 ns, the insertion
  over 3.5 ns and the unexplained flow timing, which are closed here.
- ``in_ready`` rises for one cycle while a beat that ends a block still waits in
  the distributor's input slice, for example behind the loader's 16-cycle write.
  The next block's first beat is then taken before the zero beats of a block
  that ended early, or, with no engine enabled, after the open block's last
  beat. A ring master that stops the input with ``CONTROL`` = 0, waits for the
  open block to be sent and then resets the core loses the next block, whose
  first beat was taken before the reset. Repaired in release 2.1
  (``t1_distributor_ready_tb``).
- Right after the release of a core reset the core loads a new status snapshot,
  while the ring node can still capture on the request from before the reset.
  With a reset of eight cycles and ``ring_clk`` at 20 MHz or slower at 12.0 ns,
  or 16 MHz or slower at 13.333 ns, a capture can fall within 12 ns of the
  reload, inside the words' crossing bound, so that a read of ``STATUS``,
  ``BLOCKS_IN``, ``BLOCKS_OUT`` or ``BYTES_OUT`` can return a value that the core
  never had, and error events can be lost. Repaired in release 2.1
  (``t1_crossing_timing_tb``, which fails on the sources of releases 1.2 to 2.0).

Release 1.4
===========

Withdrawn because of the input-ready and status-snapshot defects, with release
2.1 in its place (Releases offered).

Release 1.4 is the 83 MHz grade of release 1.3 with its power recovered, a
drop-in replacement for it: the same function under the locked bench, the same
outline, pins and pin order, the same 12.0 ns core clock and every limit of the
grade (Millau-T1 specification, Release 1.4, lower power at 83 MHz).

What changed and why:

- Each SRAM port's clock pin is driven by a clock gate in its wrapper, eighteen
  in all. The views charge every clock edge, selected or not, and the data SRAM
  ports idle on 79 to 89% of the workload's cycles (run record "Power analysis
  of release 1.3"). The enable is the port's select for the coming edge, its
  select on the edge before, or the synchronized reset, so every access is
  followed by one deselecting edge and every edge passes during reset; the test
  enable is ``scan_en``. The wrappers hold assertions on what each macro
  sampled, which the locked bench runs in every run.
- 87 register groups that load on few cycles sit on clock gates in place of
  their hold multiplexers: the MQ byte-out queue, the coder's row-0 file (one
  gate for each stripe in place of one for the file), slots and column queue,
  the output stage's buffers, descriptors and data register, the merger's hold
  registers and the distributor's bus and skid registers. Each gate has an
  assertion that the register would have kept its value on every blocked
  cycle. The gated arrays are declared packed, so that each entry is a register
  of its own.
- Every input's buffer is a ``sky130_fd_sc_hd__buf_4`` in the rows at its pin,
  kept from timing repair, so every input presents one buffer's pin capacitance
  (release 1.3's ``ring_in_data[6]`` presented 33.9 fF, and thirteen ``in_*``
  inputs up to 66.9 fF).
- Scan stitching no longer lets a synchronizer's first stage be the last
  ``ring_clk`` flop ahead of the lockup latch. Releases 1.1 to 1.3 are
  unchanged by it.
- The constraints are the grade's; the timer traces the gated clocks through
  the gates, and no generated clock is added.

In a clean checkout of commit d7076f3 with an empty build folder, ``make
signoff-1.4 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
``signoff/millau_t1_83mhz_low_power.toml`` (32 checks passed; ``frozen`` against
release 1.3's database, ``rebuilt`` 7 of 7, faults 10 of 10 and the power goal
among them) with every own check of the release passing, in 4,786 s. It
rebuilt release 1.3's database on the way, to the DEF and GDS sums of its notes
below. In the same checkout ``signoff run
signoff/millau_t1_83mhz_low_power.toml --release`` gave SIGNOFF PASS with the
release bars: 33 checks passed (levels had nothing to judge), record 17 of 17 within 2% of the recorded figures, exit status 0, in 3,050 s. Releases 1.1, 1.2 and 1.3 were signed off again from a
clean checkout of commit 317d9d0 (SIGNOFF PASS, 31, 32 and 33 checks, every own
check passing, the DEF and GDS sums of their notes). The commits after d7076f3
change documents, planted faults, the equivalence log excerpt and the records
of these runs (run record "Release 1.4, lower power at 83 MHz").

Results of release 1.4
----------------------

================================ ======================================= ===============================================
target                           specification                           release 1.4
================================ ======================================= ===============================================
power on the workload, tt        at most 128.3 mW                        114.96 mW (release 1.3: 150.9 mW)
standard cells' power            at most 53.5 mW                         45.069 mW (release 1.3: 59.513 mW)
SRAM clock pins' power           estimate                                15.735 mW (release 1.3: 37.206 mW)
core clock, setup at ss          12.0 ns, 5% OCV, 0.4 ns uncertainty     +0.521 ns (func), +10.069 ns (shift)
hold                             every mode and corner                   +0.042 ns (shift, ff)
clock tree at ss                 4.0 ns insertion, 0.7 ns skew           3.590 ns mean, 0.186 ns skew
input pins                       one buffer at each pin                  92 of 92
outline and pins                 release 1.3's                           unchanged (frozen, abstract pins equal)
IR drop                          3%                                      0.83%
throughput                       28.9 Msample/s                          29.36 Msample/s
cells                            74,000                                  51,772 synthesized, 60,123 placed
DRC, LVS, routing, antennas      clean                                   clean
function                         bench, coverage, mutants, equivalence   12 runs at 12.0 ns with the assertions, and
                                                                         on both netlists; 100% lines, 99.8% branches;
                                                                         30 of 30 and 20 of 20 mutants; hand-made
                                                                         mutants 19 of 19
equivalence with release 1.3     every register left alone               21,166 compare points proved equal
timing models                    no optimism on any pin                  within 0.0079 ns, at most 0.0023 ns optimistic;
                                                                         reset pins within 0.0010 ns, pessimistic side
================================ ======================================= ===============================================

Views of release 1.4
--------------------

The release's small views stand under ``views/83mhz_low_power`` and equal
those of the clean build (``rebuilt``, 7 of 7). The ``final/`` files stand
under ``build/83mhz_low_power/flow``.

=============================================== =========================================================================
file                                            SHA-256
=============================================== =========================================================================
views/83mhz_low_power/millau_t1.lef             be9a26df52dc0ead51d6e1a81c99f81b564e576098e2bae71538f9a4970ada3f
views/83mhz_low_power/millau_t1_func_ss.lib     1a45452cb119382103de0390b80cf38cce10267704f929a4030f553040a80447
views/83mhz_low_power/millau_t1_func_ff.lib     816072aa348803af921ee9d7b627e26934d35221631a108af000e7f318c7d446
views/83mhz_low_power/millau_t1_shift_ss.lib    941427fff8b05a417227e984b15539f63e00bb7af60495a0577310c7899f8d1c
views/83mhz_low_power/millau_t1_shift_ff.lib    d666445995c5f4f8a73d7a364d8acb3546c2589ced94762239a590ad5ca509c2
views/83mhz_low_power/millau_t1_func.sdc        5411431c9558e70eb42ab63b45a0046c581c1e92cb707f5453cd2444825fcce6
views/83mhz_low_power/millau_t1_shift.sdc       6c4841111dc0b51d55dbd9ed99e6317166e3c64b46295cd8599bee388abc3a3a
final/millau_t1.gds                             c7f3682104ff980739d17aad6d9c9c164ffee987a24e47bfd702b0e56c292afa
final/millau_t1.v                               be3dd542efb5f9ee8a17a8621b2e875cfd87829dbd8a1ff55b50e59bbe3076ec
final/millau_t1_power.v                         636779d5529dbcb8c5ef4a5d99301a116cd09ea5d538162041faf6685be6e6ec
final/millau_t1_ss.spef                         6a63e5cdb52155d13fa49c1a01afd21c8579b3494d1a0daa6631202b123a07c5
final/millau_t1_ff.spef                         cc8ef9be7f501356a1d66c0df02124178b8b630619c32e3aea1ec685bd5f32eb
final/millau_t1.def                             8034df224dc0ed03b11c97ae4c0c09f24ed6a0d236ae6bce3202cb4408b13d09
=============================================== =========================================================================

Open items of release 1.4
-------------------------

- The SRAMs' clock-pin saving, 21.5 mW, rests on the views' flat clock-pin
  energy and is an estimate; the cells' saving, 14.4 mW, is characterized.
- Hold has +0.042 ns at ff in shift mode, and the clock tree is 3.590 ns deep
  at ss, over the project's own target of 3.5 ns and under the limit of 4.0 ns.
- The open items of release 1.3 below apply, except the input pin of
  ``ring_in_data[6]``, which is closed.

Release 1.3
===========

Withdrawn because of the input-ready and status-snapshot defects, with release
2.1 in its place (Releases offered).

Release 1.3 is the 83 MHz speed grade of the tile: release 1.2's function built
anew from synthesis to GDS at a 12.0 ns core clock, on release 1.2's outline and
pins (Millau-T1 specification, 83 MHz speed grade).

What changed and why:

- The grade's RTL stands as plain sources in ``rtl_83mhz``. It equals release
  1.2's patched RTL file for file (``make 83mhz-rtl-equiv`` lists the files
  that differ, none, and proves the grade's synthesized netlist equal to release
  1.2's register by register). No timing change to the RTL was needed, so no
  module changed and the fifteen mutants of the ECO's logic still cover it.
- Constraints for 12.0 ns in ``constraints/83mhz``. The port budgets keep their
  nanoseconds, and the crossings and reset inputs are bounded at 12.0 ns. In
  functional mode the scan outputs carry the functional outputs' 6.0 ns, since
  the 75 MHz grade's 10 ns would leave 1.6 ns inside the tile; the tester reads
  them only in shift mode, where 10 ns stays.
- The floorplan sets the 75 MHz die directly and places every signal pin from
  the 75 MHz abstract, so the grade is a drop-in part. Its starting
  utilization, 44.21%, is held under a ceiling of 44.5%.
- The clock tree stage can balance the taps: a tap whose registers arrive early
  on average gets a clock buffer ahead of its driver. The grade asks for it,
  which took the skew at ss from 0.515 to 0.256 ns. The 75 MHz grade's tree is
  unchanged.
- At 12.0 ns the sign-off bench's first_mask run no longer catches the planted
  fault that drops a ``CONTROL`` write at the fixing edge, since none of its
  points then has the write complete at that edge. The grade's configuration
  plants it against the first-mask bench at 12.0 ns, which catches it in every
  run.

In a clean checkout of commit 359e914 with an empty build folder, ``make
signoff-1.3 SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for
``signoff/millau_t1_83mhz.toml`` (32 checks passed, ``frozen`` and ``rebuilt`` 7
of 7 among them) with every own check of the grade passing, in 4,608 s. It
rebuilt releases 1.1 and 1.2 on the way, to the DEF and GDS sums of their notes
below. In the same checkout ``signoff run signoff/millau_t1_83mhz.toml
--release`` gave SIGNOFF PASS with the release bars: 33 checks passed (levels
had nothing to judge), record 17 of 17 within 2%, exit status 0, in 2,856 s.
Releases 1.1 and 1.2 were signed off again from a clean
checkout of commit 973de57 (SIGNOFF PASS, 31 and 32 checks, every own check
passing). The commits after 359e914 change documents, the timing report and the
records of these runs (run record "Release 1.3, the 83 MHz grade").

Results of release 1.3
----------------------

================================ ======================================= ===============================================
target                           specification                           release 1.3
================================ ======================================= ===============================================
core clock, setup at ss          12.0 ns, 5% OCV, 0.4 ns uncertainty     +1.088 ns (func), +10.561 ns (shift)
hold                             every mode and corner                   +0.115 ns (shift, ff)
clock tree at ss                 4.0 ns insertion, 0.7 ns skew           3.302 ns mean, 0.267 ns skew
IR drop                          3%                                      1.02%
throughput                       28.9 Msample/s                          29.36 Msample/s
cells                            74,000                                  55,875 synthesized, 63,998 placed
outline and pins                 release 1.2's                           unchanged (frozen, abstract pins equal)
starting utilization             at most 44.5%                           44.21%
DRC, LVS, routing, antennas      clean                                   clean
function                         bench, coverage, mutants, equivalence   12 runs at 12.0 ns; 100% lines, 99.8% branches;
                                                                         30 of 30; RTL equal to release 1.2's
timing models                    no optimism on any pin                  within 0.0038 ns; reset pins within 0.0009 ns
power                            workload activity                       150.9 mW (estimate)
================================ ======================================= ===============================================

Views of release 1.3
--------------------

The grade's small views stand under ``views/83mhz`` and equal those of the clean
build (``rebuilt``, 7 of 7). The ``final/`` files stand under
``build/83mhz/flow``.

=================================== =========================================================================
file                                SHA-256
=================================== =========================================================================
views/83mhz/millau_t1.lef           c45ce7ee3aa1142a1488b7baa1a27c3200c0aeabcd8c46179a04b77018628475
views/83mhz/millau_t1_func_ss.lib   508880ecdae89c4ebbc22a858df0e03769dd75eb44ee38af02f3ff7fbf27721e
views/83mhz/millau_t1_func_ff.lib   25ec7ddb70d0208e4cc03ccd1138f30e7bec662df60f587e884d2b9d6a5d521f
views/83mhz/millau_t1_shift_ss.lib  97061cd6cfb97f0531d20dcbcf0c5dc743b8c8d401b26caf6676c034daaeec1e
views/83mhz/millau_t1_shift_ff.lib  2867311e03db5cf1ba14e9551f9ac52b84cbcfa6f2a20fb9026e017a9d3c1926
views/83mhz/millau_t1_func.sdc      8550eca814d5000909c514820c93e2c471dbb9423105ed333a06c482e392b16e
views/83mhz/millau_t1_shift.sdc     fda8362dbd4e4dec742cc2522c05b70c4a33ac9538050b2efa4194fe4962f6f1
final/millau_t1.gds                 7f06112e0d0cf4977073c9950acd2f38bc6139e9994e3b643abbee05fcfe85cd
final/millau_t1.v                   1f515c51461d3dba7bbbd9b8b6b31d633dcdb4314438d52ccef336cb0fdc4101
final/millau_t1_power.v             e46ee7c2a408a4b539f608da2209d257f43fffa30b04c28d6e899b0e4e5087ad
final/millau_t1_ss.spef             ed5bfee6e9530cf4582caca49841ea65dcccefbc4191bb82d57adb6d736f80bb
final/millau_t1_ff.spef             a85e9f690407c064b51fd4bae2ac48595b0d40ba085f4f6573cc51cd478095ed
final/millau_t1.def                 035935cdd4ce6ede45cd69c714d6e9674a9a019f8c31eabe679deada0cc33205
=================================== =========================================================================

Open items of release 1.3
-------------------------

- At a 10 MHz ``ring_clk``, ``STATUS[8]`` first reads 1 up to 399.9 ns after E4,
  against the interface's 250 ns, which holds for 16 MHz or faster. The
  first-mask bench's run slow_ring fails on that check alone at 12.0 ns too, and
  is listed as a miss. The core's 16-cycle wait, 192 ns here, holds at 10 MHz
  with less margin than at 75 MHz.
- At 12.0 ns the sign-off bench's first_mask run does not catch the planted
  fault that drops a write at the fixing edge; the first-mask bench does.
- Timing repair left ``ring_in_data[6]`` with its input buffer 240 um from the
  pin, which presents 33.9 fF.
- The open items of release 1.2.1 below apply to the grade too, with the
  grade's SRAM address slew of 28.8 to 31.8 ps at tt and 43.2 to 48.1 ps at ss.

Release 1.2.1
=============

Withdrawn because of the input-ready and status-snapshot defects, with release
2.1 in its place (Releases offered).

Release 1.2.1 adds tests of the ECO's logic and hand-off timing models for both
modes. The layout is that of release 1.2: the ECO's DEF and GDS keep their sums,
``0e2f670a…`` and ``839dfef7…``. Neither the RTL nor the sign-off bench's checks
change.

What changed and why:

- Power-on order. The bench's eleven runs of release 1.1 released ``rst_n``
  before ``ring_rst_n``, which the interface forbids at power-on (Millau-T1
  interface, Resets), so they started from a state that the tile never sees.
  The stimulus that starts each run (``start_run`` in ``eco/tb.patch``) now
  holds the core in reset until the ring's reset has been released. The runs'
  checks are unchanged, and all twelve runs pass; the workload gives the same
  45,898 cycles.
- A white-box bench of the first block's mask (``tests/first_mask``, ``make
  eco1-first-mask``) judges ``STATUS[8]`` at every ``ring_clk`` edge, counts the
  ``CONTROL`` transfers against the writes and fixing edges that allow them, and
  checks the mark, the core's readiness and valid flag and the first block's
  engine directly. It runs at 20 MHz and, as the interface's bound for the
  core's 16-cycle wait, at 10 MHz.
- The unit bench of the patched ring node runs in ``make unit`` beside that of
  release 1.1, with the cases of First block after a core reset.
- The fifteen hand-made mutants of the ECO's logic stand in ``eco/mutants``, and
  ``make eco1-mutants`` (in CI) runs them: 14 caught, 1 proved equivalent.
- Timing models for functional and shift mode at ss and ff. Their arcs on
  ``rst_n`` and ``ring_rst_n`` hold the tile's ``set_max_delay`` bound, where
  release 1.2's models promised up to 2.8 ns more, and ``make check-model`` judges
  every pin of the four models.

In a clean checkout of commit 2229cd8 with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` gave SIGNOFF PASS for release 1.1's configuration (31
checks passed) and for ``signoff/millau_t1_eco1.toml`` (32 checks passed), with
every own check passing on both final databases, in 6,659 s. The ECO's DEF and
GDS have release 1.2's sums, and release 1.1's DEF and GDS its own. ``signoff run
signoff/millau_t1_eco1.toml --release`` in the same checkout ended with SIGNOFF
PASS with the release bars, 33 checks passed (levels had nothing to judge),
record 17 of 17 within 2%, exit status 0, in 3,062 s (run record "Tests of the
ECO's logic, power-on order and models of both modes, release 1.2.1"). The
commits after 2229cd8 change documents and the records of these runs.

Results of release 1.2.1
------------------------

The sign-off figures of the layout are those of release 1.2, whose table
follows below. The bench gives the same figures (45,898 cycles at the workload,
26.42 Msample/s). Power from the workload's activity is
140.99 mW (140.98 mW at release 1.2), since the workload now powers up in the
interface's order.

================================ ======================================= ===============================================
target                           specification                           release 1.2.1
================================ ======================================= ===============================================
function, sign-off               bench, coverage, mutants, equivalence   12 runs pass; 100% lines, 99.8% branches; 30 of 30
hand-made mutants of the ECO     each caught or proved equivalent        14 caught, 1 proved equivalent, 0 survived
first block's mask, 20 MHz       interface, First block after a reset    runs resets and early pass
first block's mask, 10 MHz       the wait covers 10 MHz                  wait holds (cycle 8); STATUS[8] 397.7 ns, miss
patched ring node, unit          cases of First block after a reset      21 cases, 44,582 checks pass
timing models                    no optimism on any pin                  within 0.0066 ns; reset pins within 0.0009 ns
================================ ======================================= ===============================================

Views of release 1.2.1
----------------------

The small views under ``views/`` equal those of the clean build (``rebuilt``,
7 of 7). Release 1.2's functional models stand under ``views/release_1_2``,
where ``make eco1-model-before`` holds them against the new check. The abstract,
both SDC files and every large view are those of release 1.2.

=============================== =========================================================================
file                            SHA-256
=============================== =========================================================================
views/millau_t1.lef             af686e654157950ec6d2c74c8317a5cf44548efa5053d2466b0c95c63bf07d4a
views/millau_t1_func_ss.lib     b93241ae163f031020c8fdbe7e8c0abb8c3c941097be5e64caf8bfd1b5c64cac
views/millau_t1_func_ff.lib     47b0661ff3e79e3c4caa7cd03132bf681fd3bfdbe4dee8c866384d0b41d62db1
views/millau_t1_shift_ss.lib    bc29861ca0a9f460130f33ca5655c1591d3c265a8ab70da398a0e58a8fbbc337
views/millau_t1_shift_ff.lib    0bea0c3d5419eb7448dbf2fa700de2445581c20f885379cadea01a30cadf011d
views/millau_t1_func.sdc        45ca329fcc62a5262cfe7b278fa78a2e236211fae9a3802c5f0e1db702511924
views/millau_t1_shift.sdc       c6bdfec7dfeccb6e8e3026a18321f296ccc01add0e92dd6dc81a3c46a7862a34
final/millau_t1.gds             839dfef79a8712cc3534c46c3aaba2f0be05946362072fe6e3ce18528451d9d4
final/millau_t1.v               0943cb593b56b909c06d81e4ed4c264232d729110031e9dcb1670a3122b8d5cc
final/millau_t1_power.v         13c41adf0df93bbbe10d9d101fad00ab03209e7c8b6d4d913f0978d4559901a2
final/millau_t1_ss.spef         566315644b4767253ec5c8bb55b69fd7d07ece0f3051eb109a62bc68bc5b0b9a
final/millau_t1_ff.spef         efb04df96a5d5896cfa14b51bc60dc6f4c0105ec91a453b5f6ad5883a36c6624
final/millau_t1.def             0e2f670a1fc38557daa40196a0e3a25d23955ba04a0762e33645d855ce4909fe
=============================== =========================================================================

The ``final/`` files stand under ``build/eco1/flow``.

Open items of release 1.2.1
---------------------------

- At a 10 MHz ``ring_clk``, ``STATUS[8]`` first reads 1 up to 397.7 ns after E4,
  against the interface's 250 ns, which holds for 16 MHz or faster. The
  first-mask bench's run slow_ring fails on that check alone and is listed as a
  miss. The core's 16-cycle wait holds at 10 MHz.
- Four of the fifteen mutants are caught only by the white-box benches, which are
  own checks, and not by the sign-off bench.
- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%: 728 of 69,632
  coding cycles (1.05%) at the unit bench's seed, 0.97% to 1.39% over seeds 1
  to 8. The RTL is frozen, and the item stands in the pending list.
- The SRAM address pins are listed under ``[[timing.macro_pin]]``: 28.8 to
  31.5 ps at tt and 43.2 to 47.5 ps at ss (``make sram-slew`` on the ECO).
- SRAM timing, power and IR drop are estimates, DRC did not check density, and
  DRC and LVS treat the SRAMs as black boxes.
- The input-ready and status-snapshot defects (Releases offered).

Release 1.2
===========

Withdrawn because of the input-ready and status-snapshot defects, with release
2.1 in its place (Releases offered).

Release 1.2 is a functional ECO on the signed-off layout of release 1.1. After a
core reset the ring node now fixes the engine mask of the first block at one
``ring_clk`` edge, ``STATUS[8]`` falls at that edge, and a ``CONTROL`` write that
completes while ``STATUS[8]`` reads 1 applies from the first block (Millau-T1
interface, First block after a core reset). ``ID`` reads 0x4D543203, and
``ID[11:8]`` = 2 tells software that it may rely on that rule. The open item on a
``CONTROL`` write close to the mask capture after a core reset is closed.

What changed and why:

- In release 1.1 the core counted its mask as delivered when its synchronized
  copy of the ring side's pending flag was low. A write that completed within
  that synchronizer's delay of the capture let ``in_ready`` rise with the
  previous mask, and no status bit told the ring master whether its write was in
  time.
- The RTL and bench changes stand as ``eco/rtl.patch`` and ``eco/tb.patch``,
  which make applies to a copy. ``rtl/`` and ``tb/`` keep release 1.1's content,
  and make still rebuilds release 1.1's database, whose DEF and GDS have the
  sums listed under release 1.1.
- The ring node gains ``first_mask_open``, the held flag ``control_first`` and a
  synchronizer for the core's ``core_ready``. A transfer carries a write that
  completes at its starting edge. The core loses the ``control_pending``
  synchronizer, waits 16 cycles after a release before it counts itself ready,
  and sets ``control_valid`` only on a marked transfer taken while ready.
- The layout change is a scripted stage on release 1.1's final database
  (``make eco1``): 99 cells added, 28 removed and none
  moved, 234 nets rerouted (sign-off frozen figures). The new flops are
  scan flops in the nearest chains, which hold 1,284 or 1,285 flops.
- The design review gained rows E1 to E6. E1 was a fault: a fixing edge taken
  before the ring node saw a short core reset could release ``in_ready`` with an
  old mask. The 16-cycle wait is its fix.

The layout is that of commit 358d601 (the ECO stage's last change is commit
b88a372). In a clean checkout with an empty build folder, ``make signoff
SIGNOFF_FLAGS=--record`` at commit ce7309f rebuilt release 1.1 and gave SIGNOFF
PASS for its configuration (31 checks passed), with every own check passing and
with the DEF and GDS sums of release 1.1. Two faults of the ECO stage, found by
sign-off's electrical check in parallel runs, were fixed (run record "First
block's mask fixed at one edge, functional ECO, release 1.2"), and the ECO half
of ``make signoff`` was run again in the same checkout at commit 358d601:
SIGNOFF PASS for ``signoff/millau_t1_eco1.toml``, 32 checks passed (levels had
nothing to judge, and record wrote its figures), with every own check of the ECO
passing, in 3,562 s. ``signoff run signoff/millau_t1_eco1.toml --release`` at
commit 9f1d622 ended with SIGNOFF PASS with the release bars, 33 checks passed
(levels had nothing to judge), record 17 of 17 within 2%, exit status 0, in
2,833 s. The commits after 9f1d622 change documents, a comment of the bench
patch and the records of these runs.

Results of release 1.2
----------------------

================================ ======================================= ===============================================
target                           specification                           release 1.2
================================ ======================================= ===============================================
core clock, setup                75 MHz at ss, 5% OCV, 0.4 ns            +0.935 ns (func, ``scan_out[5]``), +1.099 ns (MQ coder), +10.844 ns (shift)
hold                             50 ps uncertainty                       +0.125 ns (func and shift, ff)
new crossing                     bounded at 13.3 ns                      ``control_first`` to ``control_valid`` +8.554 ns (func, ss)
scan test, capture across clocks 25 MHz, both pins on the tester's edge  hold +1.505 ns (ss), +0.501 ns (ff), own shift-mode timing
scan shift                       25 MHz, eight chains                    1,284 to 1,285 flops a chain, shift PASS
port budgets                     in 5.3 ns, out 6.0 ns, ring 25 ns       met; port registers within 0.140 ns of the mean (func)
clock skew                       at most 0.7 ns                          0.351 ns at ss
insertion delay                  at most 4.0 ns                          3.108 ns mean, 3.246 ns latest, at ss
static IR drop                   at most 3% per rail                     0.98% (17.6 mV)
padding rule                     five-pin cells padded                   26,268 cells, 0 violations
clock layers                     met3 and met4 above the leaves          0 violations, 1,143 jogs of at most 1.53 um
reserved met4 tracks             no shape outside the SRAMs              0 shapes on 960 tracks
throughput                       at least 26.0 Msample/s                 26.42 Msample/s
size                             about 37,000 cells, ceiling 74,000      53,394 synthesized (patched RTL), 62,299 placed
ECO                              no start cell moved                     99 added, 28 removed, 0 moved, 234 nets rerouted
DRC, LVS, routing, antennas      clean                                   0, clean, 0, 0
function                         bench, coverage, mutants, equivalence   12 runs pass; 100% lines, 99.8% branches; 30 of 30
power                            workload activity                       141.0 mW (87.7 mW in the SRAMs, estimated)
================================ ======================================= ===============================================

Views of release 1.2
--------------------

The small views under ``views/`` are those of the ECO's final database and equal
those of the clean build (``rebuilt``, 5 of 5). Release 1.1's small views now
stand under ``views/release_1_1``, where its own configuration still compares
them with its rebuilt views.

=============================== =========================================================================
file                            SHA-256
=============================== =========================================================================
views/millau_t1.lef             af686e654157950ec6d2c74c8317a5cf44548efa5053d2466b0c95c63bf07d4a
views/millau_t1_ss.lib          3250c6cfeae6537258ced1f4be623576df73460f9cedc8f9c46b26a834aded25
views/millau_t1_ff.lib          d32afdeb7ef785738d2b4bbdfac5ebeb7177bfcfbd78360fc0ea2e3506790d44
views/millau_t1_func.sdc        45ca329fcc62a5262cfe7b278fa78a2e236211fae9a3802c5f0e1db702511924
views/millau_t1_shift.sdc       c6bdfec7dfeccb6e8e3026a18321f296ccc01add0e92dd6dc81a3c46a7862a34
final/millau_t1.gds             839dfef79a8712cc3534c46c3aaba2f0be05946362072fe6e3ce18528451d9d4
final/millau_t1.v               0943cb593b56b909c06d81e4ed4c264232d729110031e9dcb1670a3122b8d5cc
final/millau_t1_power.v         13c41adf0df93bbbe10d9d101fad00ab03209e7c8b6d4d913f0978d4559901a2
final/millau_t1_ss.spef         566315644b4767253ec5c8bb55b69fd7d07ece0f3051eb109a62bc68bc5b0b9a
final/millau_t1_ff.spef         efb04df96a5d5896cfa14b51bc60dc6f4c0105ec91a453b5f6ad5883a36c6624
final/millau_t1.def             0e2f670a1fc38557daa40196a0e3a25d23955ba04a0762e33645d855ce4909fe
=============================== =========================================================================

The abstract LEF is the same file as release 1.1's, because the ECO changed no
pin, outline or layer that it shows.

The ``final/`` files stand under ``build/eco1/flow``. Two builds of the ECO, in
the working tree and in the clean checkout, gave the same DEF and GDS.

Open items of release 1.2
-------------------------

- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%: 728 of 69,632
  coding cycles (1.05%) at the unit bench's seed, 0.97% to 1.39% over seeds 1
  to 8. The RTL is frozen, and the item stands in the pending list.
- The SRAM address pins are listed under ``[[timing.macro_pin]]``: 28.8 to
  31.5 ps at tt and 43.2 to 47.5 ps at ss (``make sram-slew`` on the ECO).
- Five hand-made mutants of the ECO's logic survive the bench: one equivalent,
  two that change ``STATUS[8]`` only where no ring read can reach, one that
  matters only at a slower ring clock, and one that sends one more transfer of
  the same value. The 10 MHz bound on ``ring_clk`` for the core's wait is
  derived, not simulated.
- SRAM timing, power and IR drop are estimates, the timing models are 0.4 to
  2.8 ns optimistic on the reset pins, DRC did not check density, and DRC and
  LVS treat the SRAMs as black boxes.
- The input-ready and status-snapshot defects (Releases offered).

Release 1.1
===========

Withdrawn because of the input-ready and status-snapshot defects, with release
2.1 in its place (Releases offered).

Release 1.1 times the whole scan test. Up to release 1.0 the shift constraints
held ``scan_en`` high by case analysis, so the scan enable network, the test
enables of the clock gates and the capture edge, for which ``scan_en`` is low,
were not timed in shift mode. The shift constraints now give ``scan_en`` 10 ns at
the mean clock arrival and a minimum of 0 ns, and every path between ``clk`` and
``ring_clk`` is timed at setup and hold with both clocks on the tester's 25 MHz
edge. No exception was added. The RTL is unchanged (RTL freeze, commit 3c4f6f2).

What changed and why:

- ``constraints/shift.sdc``: ``scan_en`` is a timed input, not a constant. The
  shift mode times 52,304 end points where release 1.0 timed 42,016; the new
  ones are the 10,280 SE and SCE pins that ``scan_en`` reaches.
- ``make shift-timing`` (``scripts/shift_timing.tcl``) reports the shift mode at
  ss and ff by class: the capture paths in both directions between the domains
  with the delay cells on each, the ``scan_en`` paths with the network's latency
  and slew, and the clock gates' enables. A planted fault
  (``scan_en_constant``) shows it failing.
- The capture paths through D were already timed in release 1.0, because the
  kit's scan flop checks D with no condition on SCE, and the flow's hold repair
  had padded the six paths from the ring node into the core. Nothing missed
  with the new constraints on the release 1.0 layout, and nothing misses on the
  new one. The padding is kept and the ring tree stays as built (Millau-T1
  specification, Capture across the clock domains): matching the ring tree to
  the core tree would move the ring clock's insertion delay from about 1.5 to
  3.1 ns at ss for the chip, and would still leave the six paths to the core
  tree's skew.
- The flow's stages time ``scan_en`` in shift mode too, so the layout changed:
  88 more clock buffers below the taps, 6 more delay cells and 48 more diodes,
  62,228 placed cells in all.
- The reset crossings are listed in both modes, since the crossings check
  follows each reset pin into its synchronizer in shift mode as well.

The layout is that of commit ea4194d. The sign-off run was made at commit
c2eba09, which changes no layout input after ea4194d, from a clean checkout with
an empty build folder: ``make signoff SIGNOFF_FLAGS=--record`` took 2,813 s for
the flow, the whole sign-off run and the project's own checks, and ended with
SIGNOFF PASS (31 checks passed; frozen, levels and record had nothing to judge).
``signoff run signoff/millau_t1.toml --release`` in the same checkout ended with
SIGNOFF PASS with the release bars, 32 checks passed (frozen and levels had
nothing to judge), exit status 0, in 2,364 s (39 minutes); its record check
found all 17 main figures within 2% of ``runs/signoff.csv``. The run record is
"Scan enable and capture timed in shift mode, release 1.1". The commits after
c2eba09 change documents, the records of this run and a filter option of
``scripts/worst_paths.py``; none changes the layout or the sign-off
configuration.

Release 1.0 stays buildable from its commits: ``make finish views`` in a checkout
of commit 55e94b0, the last commit of release 1.0, gave the GDS, both netlists and
both SPEF files with the SHA-256 sums listed under release 1.0 below, in a build
made at the start of this release.

Results of release 1.1
----------------------

================================ ======================================= ===============================================
target                           specification                           release 1.1
================================ ======================================= ===============================================
core clock, setup                75 MHz at ss, 5% OCV, 0.4 ns            +0.935 ns (func, ``scan_out[5]``), +1.099 ns (MQ coder), +10.841 ns (shift)
hold                             50 ps uncertainty                       +0.125 ns (func and shift, ff)
scan test, capture across clocks 25 MHz, both pins on the tester's edge  hold +1.416 ns (ss), +0.441 ns (ff)
scan enable                      10 ns at the mean arrival               hold +1.023 ns (ss), +0.311 ns (ff); slew 1.028 ns at ss
ring clock and crossings         20 MHz, asynchronous                    every crossing listed and bounded at 13.3 ns
scan shift                       25 MHz, eight chains                    1,283 to 1,284 flops a chain, shift PASS
port budgets                     in 5.3 ns, out 6.0 ns, ring 25 ns       met; port registers within 0.140 ns of the mean (func)
clock skew                       at most 0.7 ns                          0.351 ns at ss
insertion delay                  at most 4.0 ns                          3.108 ns mean, 3.246 ns latest, at ss
static IR drop                   at most 3% per rail                     0.98% (17.6 mV)
starting utilization             44%                                     44.09%, die 6,562,856 um2
padding rule                     five-pin cells padded                   26,253 cells, 0 violations
clock layers                     met3 and met4 above the leaves          0 violations, 1,143 jogs of at most 1.53 um
reserved met4 tracks             no shape outside the SRAMs              0 shapes on 960 tracks
throughput                       at least 26.0 Msample/s                 26.42 Msample/s
size                             about 37,000 cells, ceiling 74,000      54,728 synthesized, 62,228 placed
DRC, LVS, routing, antennas      clean                                   0, clean, 0, 0
function                         bench, coverage, mutants, equivalence   all pass; 100% lines, 99.8% branches
power                            workload activity                       141.0 mW (87.7 mW in the SRAMs, estimated)
================================ ======================================= ===============================================

Views of release 1.1
--------------------

The small views, which stand under ``views/release_1_1`` since release 1.2,
equal those of the clean build (``rebuilt``, 5 of 5). The large views are rebuilt by ``make finish`` and ``make views``.

=============================== =========================================================================
file                            SHA-256
=============================== =========================================================================
views/millau_t1.lef             af686e654157950ec6d2c74c8317a5cf44548efa5053d2466b0c95c63bf07d4a
views/millau_t1_ss.lib          f1a73900291eee544c94755cfda9152784349c905a003da976f41935086ae483
views/millau_t1_ff.lib          027a125683187f93e595d8847069ac2c5f667e427867ea5d48bcad62cb2d7583
views/millau_t1_func.sdc        03e4bf95e2373ed4ce7056927336a70819bd706b1265f61e414503f04134d11c
views/millau_t1_shift.sdc       aee1f5b8fd9889fc76170f6d1161270888fea06051a194ea80b4494645acb924
final/millau_t1.gds             e0ab11b050ffa485d65df59f77e6d7655c163be290da9634c8cf27ede9c0c1ee
final/millau_t1.v               a9157ae159a8f9e643a8611f50cb2b64ef16bdfb93e10a559e824a7c667b08ed
final/millau_t1_power.v         9e2221b77e4143b377549863f4018c0b27ef73a64ae954b002010ffbba815d6e
final/millau_t1_ss.spef         409817b61191d2ea13ebf181849c1221cb919a16801a96d4f4323516137842b5
final/millau_t1_ff.spef         50df340a38aac5f47a14f3e18d5743528978b60eb9e04fdb4287c83e88b14235
final/millau_t1.def             78e613ad202215c593c18a2f8b1efbc62e2bcdcaa72744c367fd65a1bc3a101d
=============================== =========================================================================

The ``final/`` files stand under ``build/flow``; the sums are those of the clean
build of the sign-off run, and a second build of the same commits gave the same
DEF, GDS, netlists and SPEF.

Open items of release 1.1
-------------------------

- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%: 728 of 69,632
  coding cycles (1.05%) at the unit bench's seed, 0.97% to 1.39% over seeds 1
  to 8 (``make -C tests/unit/coder stalls``). The workload at mean 400 gives
  26.42 Msample/s. The RTL is frozen, and the item stands in the pending list.
- The SRAM address pins are listed under ``[[timing.macro_pin]]``. The pins see
  28.8 to 31.5 ps at tt, where the views are characterized, and 43.2 to 47.5 ps
  at ss (``make sram-slew``).
- A ``CONTROL`` write that lands within about two core cycles of the mask
  capture after a core reset lets ``in_ready`` rise with the previous mask.
- SRAM timing, power and IR drop are estimates: the macro views are typical-only
  and carry no power, and each macro is counted at 6 mW.
- The timing models describe the functional mode and are 0.4 to 2.8 ns
  optimistic on the reset pins, which must be budgeted from flat timing.
- DRC did not check density, and DRC and LVS treat the SRAMs as black boxes.
- The input-ready and status-snapshot defects (Releases offered).

Closed: the capture cycle across ``clk`` and ``ring_clk``, open at release 1.0,
is timed at setup and hold, with the figures above.

Release 1.0
===========

Withdrawn because of the input-ready and status-snapshot defects, with release
2.1 in its place (Releases offered).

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

Results of release 1.0
----------------------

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

Views of release 1.0
--------------------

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

Open items of release 1.0
-------------------------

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
- The input-ready and status-snapshot defects (Releases offered).

Targets tables of the withdrawn releases
========================================

For the withdrawn releases 1.4, 1.3 and 1.2.1 the tables below give every target with its
specification, the measured figure and the check that gave it.

83 MHz grade with lower power, release 1.4
------------------------------------------

Release 1.3 with clock gates on the eighteen SRAM ports and on 87 register
groups that load rarely, the same function, outline, pins and timing, against
its own limits (``signoff/millau_t1_83mhz_low_power.limits.toml``: the grade's
limits and a goal of at most 128.3 mW on the workload). The figures come from
``make signoff-1.4 SIGNOFF_FLAGS=--record`` at commit d7076f3 in a clean
checkout with an empty build folder, which built release 1.3's database as the
frozen start and release 1.4 from synthesis, and gave SIGNOFF PASS for
``signoff/millau_t1_83mhz_low_power.toml``, and from the project's own checks
that it ran on the same final database (run record "Release 1.4, lower power at
83 MHz"; the analysis of release 1.3's power in run record "Power analysis of
release 1.3"; placement, clock tree and gate checks in run record "Trial
placement of release 1.4").

============================== ================================ ========================================== ==================================
target                         specification                    measured                                   from
============================== ================================ ========================================== ==================================
Power                          at most 128.3 mW on the workload 114.96 mW; the SRAMs' clock pins 15.7 mW   sign-off power, goals
                               at tt and 12.0 ns (release 1.3:  against 37.2 mW (an estimate on the views'
                               150.9 mW)                        flat clock-pin energy)
Standard cells' power          at most 53.5 mW (release 1.3:    45.069 mW: registers 18.3, clock tree 4.9, ``make lp-power``
                               59.5 mW)                         combinational 3.4, wires 18.5
Core clock, setup              83.3 MHz (12.0 ns) at ss 1.60 V  slack +0.521 ns (func, the MQ loop in      sign-off slack
                               100 C, 5% OCV, 0.4 ns            engine 2, ``loop_index2[1]`` to
                               uncertainty                      ``a_reg[11]``); outputs +2.426 ns;
                                                                +10.069 ns (shift)
Hold                           50 ps uncertainty, every mode    slack +0.042 ns (shift, ff, ``scan_en`` to sign-off slack
                               and corner                       a scan flop); +0.087 ns (func, ff, a state
                                                                SRAM's write data)
Clock gates                    every gate's enable timed in     18 SRAM gates and 99 register gates met at ``make lp-gate-checks``
                               both modes                       ss and ff in func and shift; SRAM clock
                                                                pins within the registers' spread
Clock skew, insertion          at most 0.7 ns and 4.0 ns        0.186 ns skew, 3.590 ns mean insertion at  sign-off clocks
                               (project's targets 0.5 and       ss
                               3.5 ns)
Outline and pins               release 1.3's                    unchanged (ports, pins, pin order, outline sign-off frozen,
                                                                frozen against release 1.3's database);    ``scripts/compare_pins.py``
                                                                abstract pins equal to release 1.3's
Input pins                     one buffer's pin capacitance at  92 of 92 inputs meet one buffer within     ``make lp-input-pins``,
                               every input                      25 um, at most its pin plus 5 fF (release  ``make lp-input-pins-before``
                                                                1.3: 14 fail, ``ring_in_data[6]`` at
                                                                33.9 fF)
Function                       the locked bench, unchanged      all 12 runs pass at 12.0 ns with the       sign-off function and logic checks
                                                                gates' assertions, and on both netlists;
                                                                coverage 100% lines, 99.8% branches; 30 of
                                                                30 and 20 of 20 sign-off mutants caught;
                                                                the final netlist proved equal to the RTL
Equivalence with release 1.3   every register that the release  21,166 compare points proved equal; the    ``make lp-rtl-equiv``
                               leaves alone                     differing points listed by class (18 SRAM
                                                                clock pins, 18 new registers, 3,240
                                                                flip-flops behind the new gates)
Gates' assertions and mutants  each assertion seen to fail on a 4 port-gate and 13 register-gate planted   ``tests/faults/83mhz_low_power``,
                               planted fault; hand-made mutants faults fail the locked bench through their ``make lp-mutants``
                               caught or proved equivalent      assertions, and every assertion kind is
                                                                seen to fail; 19 of 19 mutants caught
Throughput                     at least 28.9 Msample/s          29.36 Msample/s (45,898 cycles)            bench run workload
Size, IR drop, DRC, LVS        as the grade                     51,772 synthesized and 60,123 placed cells sign-off size, placement, ir, drc,
                                                                (ceiling 74,000); IR drop 0.83% (14.9 mV); lvs, routing, antenna
                                                                0 DRC markers, LVS clean, 0 router
                                                                violations, no antenna violation
============================== ================================ ========================================== ==================================

83 MHz grade, release 1.3
-------------------------

Release 1.2's function built anew at a 12.0 ns core clock on release 1.2's
outline and pins, against its own limits
(``signoff/millau_t1_83mhz.limits.toml``). The figures come from
``make signoff-1.3 SIGNOFF_FLAGS=--record`` at commit 359e914 in a clean
checkout with an empty build folder, which built the grade from synthesis and
gave SIGNOFF PASS for ``signoff/millau_t1_83mhz.toml``, and from the project's
own checks that it ran on the same final database (run record "Release 1.3, the
83 MHz grade"; placement and the clock tree in run record "Trial placement of
the 83 MHz grade").

============================== ================================ ========================================== ==================================
target                         specification                    measured                                   from
============================== ================================ ========================================== ==================================
Core clock, setup              83.3 MHz (12.0 ns) at ss 1.60 V  slack +1.088 ns (func, the MQ coder's      sign-off slack
                               100 C, 5% OCV, 0.4 ns            byte-out in engine 0, ``phase[1]`` to
                               uncertainty                      ``hold[0]``); outputs +2.302 ns;
                                                                +10.561 ns (shift)
Hold                           50 ps uncertainty, every mode    slack +0.115 ns (shift, ff); +0.121 ns     sign-off slack
                               and corner                       (func, ff)
Ring clock and crossings       20 MHz, asynchronous; crossings  115 crossings listed by scheme and bounded sign-off crossings, constrained,
                               and reset inputs bounded by one  at 12.0 ns                                 slack
                               core period
Port budgets                   outside delays as the 75 MHz     met in both modes at ss, tt and ff; port   sign-off sdc, slack, clocks
                               grade's: 6.3 ns inside after     registers within 0.104 ns of the mean at
                               ``in_*``, 5.6 ns before          ss (limit 0.5)
                               ``out_*`` and ``in_ready`` and
                               after ``out_ready``;
                               ``scan_out`` 6.0 ns in func,
                               10 ns in shift
Clock skew                     at most 0.7 ns (project's target 0.267 ns at ss; 0.256 ns from earliest to  sign-off clocks, ``make clocks``
                               0.5 ns)                          latest register
Insertion delay                at most 4.0 ns (project's target 3.302 ns mean at ss, 3.394 ns to the       sign-off clocks, ``make clocks``
                               3.5 ns)                          latest register
Static IR drop                 at most 3% per rail              1.02% (18.4 mV)                            sign-off ir
Outline and pins               release 1.2's                    4,416.22 x 1,486.08 um, die 6,562,856 um2  sign-off frozen and goals,
                                                                (goal at most 6,563,000); ports, pins and  ``scripts/compare_pins.py``
                                                                pin order unchanged; abstract pins equal
                                                                to the 75 MHz abstract's
Starting utilization           at most 44.5%                    44.21%                                     ``make 83mhz-check-floorplan``
Manufacturability rules        as the 75 MHz grade              25,874 padded cells and 0 violations; 0    ``make check-rules``,
                                                                clock wires off met3 and met4; 0 shapes on ``make escapes`` on the grade
                                                                the 960 reserved tracks; every SRAM edge
                                                                pin reached
Throughput                     at least 28.9 Msample/s          29.36 Msample/s (45,898 cycles, as at      bench run workload at 12.0 ns
                                                                75 MHz)
Size                           ceiling 74,000 cells             55,875 synthesized, 63,998 placed          sign-off size, placement
DRC, LVS, routing, antennas    clean                            0 DRC markers, LVS clean, 0 router         sign-off drc, lvs, routing,
                                                                violations, no antenna violation           antenna
Function                       bench, gate simulation,          all 12 runs pass at 12.0 ns, and on both   sign-off function and logic
                               coverage, mutants, equivalence   netlists; coverage 100% lines, 99.8%       checks, ``make 83mhz-rtl-equiv``,
                                                                branches; 30 of 30 and 20 of 20 sign-off   ``make 83mhz-equiv``
                                                                mutants caught; the RTL equal to release
                                                                1.2's patched RTL file for file and proved
                                                                so register by register; the final netlist
                                                                proved equal to the RTL
Hand-off timing models         not optimistic on any pin        four models within 0.0038 ns of flat       ``make check-model`` on the grade
                                                                timing, at most 0.0013 ns optimistic;
                                                                reset pins within 0.0009 ns, pessimistic
                                                                side
Power                          workload activity                150.9 mW, 91.4 mW of it in the SRAMs       sign-off power
                                                                (estimate)
============================== ================================ ========================================== ==================================

75 MHz grade, release 1.2.1
---------------------------

Release 1.2.1: release 1.2's layout, a functional ECO on release 1.1's, with
tests of the ECO's logic and timing models of both modes. The figures come from
``make signoff SIGNOFF_FLAGS=--record`` at commit 2229cd8 in a clean checkout
with an empty build folder, which rebuilt and signed off release 1.1 and then
the ECO with its own configuration (``signoff/millau_t1_eco1.toml``), in both
modes at ss, tt and ff, and from the project's own checks that it runs on the
same final databases (run record "Tests of the ECO's logic, power-on order and
models of both modes, release 1.2.1"). The layout's figures equal those of
release 1.2. The level is flat, so the sign-off command's timing is the flat
timing of the tile.

============================== ================================ ========================================== ==================================
target                         specification                    measured                                   from
============================== ================================ ========================================== ==================================
Core clock, setup              75 MHz (13.333 ns) at ss 1.60 V  slack +0.935 ns (func, at ``scan_out[5]``  sign-off slack,
                               100 C, 5% OCV, 0.4 ns            on its 10 ns output budget); +1.099 ns on  ``scripts/worst_paths.py`` on its
                               uncertainty                      the worst path among the functional ports  setup reports
                                                                and registers (the MQ coder's byte-out in
                                                                engine 2, ``ct[1]`` to ``pending[2]``);
                                                                +10.844 ns (shift)
Hold                           50 ps uncertainty, every mode    slack +0.125 ns (func and shift, ff)       sign-off slack
                               and corner
Ring clock and crossings       20 MHz, asynchronous; crossings  every crossing listed by scheme (115) and  sign-off crossings, constrained,
                               bounded by one core period       bounded at 13.3 ns; the new                slack
                                                                ``control_first`` to ``control_valid``
                                                                path has +8.554 ns at ss
Scan test                      25 MHz on eight chains, full     eight chains of 1,284 to 1,285 flops; a    ``make check-scan``, sign-off
                               scan                             pattern shifts through every chain of the  slack, ``make shift-timing``
                                                                final netlist; in shift mode ``scan_en``
                                                                (10,287 pins), the clock gates' test
                                                                enables and the capture paths across
                                                                ``clk`` and ``ring_clk`` are timed; hold
                                                                +0.324 ns on ``scan_en`` and +0.501 ns on
                                                                the capture paths from ``ring_clk`` into
                                                                ``clk``, at ff
Port budgets                   in 5.3 ns, out 6.0 ns, ring      met in both modes at ss, tt and ff; port   sign-off sdc, slack, clocks
                               25 ns each way                   registers within 0.140 ns of the mean at
                                                                ss in func (limit 0.5), and all registers
                                                                within 0.203 ns in shift, where
                                                                ``scan_en`` reaches every one (limit 1.2)
Clock skew                     at most 0.7 ns                   0.351 ns at ss (the project's own target   sign-off clocks; ``make clocks``
                                                                0.5 ns)                                    gives 0.330 ns from earliest to
                                                                                                           latest
Insertion delay                at most 4.0 ns                   3.108 ns mean at ss; 3.246 ns to the       sign-off clocks, ``make clocks``,
                                                                latest register (the project's own target  ``make clock-segments``
                                                                3.5 ns)
Static IR drop                 at most 3% per rail              0.98% (17.6 mV), fed at the west and east  sign-off ir
                                                                ends of the met5 straps, 6 mW in each SRAM
Starting utilization           44%                              44.09%, core 4395.76 x 1463.36 um; die     ``make utilization``, sign-off
                                                                6,562,856 um2 (goal at most 6,563,000)     goals
Padding rule                   every cell with five or more     26,268 cells checked, 0 violations         ``make check-rules``
                               signal pins padded one site each
                               side
Clock layers                   no clock net above the leaf      0 violations; 1,143 jogs of at most 2 um   ``make check-rules``
                               buffers off met3 and met4        inside pin via stacks, the longest 1.53 um
Reserved met4 tracks           no shape on one met4 track in    0 shapes on 960 tracks; all 159 SRAM pins  ``make check-rules``,
                               five outside the SRAMs           on or beside a track reached by a via3 on  ``make escapes``
                                                                the pin
Throughput                     at least 26.0 Msample/s,         26.42 Msample/s over 15 blocks of 12       bench run workload
                               sustained                        planes
Size                           about 37,000 cells, ceiling      53,394 synthesized from the patched RTL    sign-off size, placement
                               74,000                           (54,728 at release 1.1, whose netlist the
                                                                layout keeps outside the ECO's cones),
                                                                62,299 placed, three engines
DRC, LVS, routing, antennas    clean                            0 DRC markers, LVS clean, 0 router         sign-off drc, lvs, routing,
                                                                violations, no antenna violation           antenna
Function                       bench, gate simulation,          all 12 runs pass on the patched RTL and on sign-off function and logic
                               coverage, mutants, equivalence   both netlists, every run powering up in    checks, ``make eco1-mutants``,
                                                                the interface's order; coverage 100%       ``make eco1-first-mask``,
                                                                lines, 99.8% branches; 100% of sign-off's  ``make unit``, ``make eco1-equiv``
                                                                mutants caught; of 15 hand-made mutants of
                                                                the ECO's logic 14 caught and 1 proved
                                                                equivalent; the ECO netlist proved equal
                                                                to the patched RTL's
Hand-off timing models         not optimistic on any pin        four models (functional and shift mode, ss ``make check-model``,
                                                                and ff) within 0.0066 ns of flat timing on ``make eco1-model-before``
                                                                every clocked port, at most 0.0024 ns
                                                                optimistic (limit 0.020), and within
                                                                0.0009 ns on the reset pins, on the
                                                                pessimistic side; release 1.2's models
                                                                fail the same check by up to 2.82 ns on
                                                                ``rst_n``
Power                          workload activity                141.0 mW, 87.7 mW of it in the SRAMs       sign-off power
                                                                (estimate: typical-only SRAM views)
ECO                            start from release 1.1's final   99 cells added, 28 removed, 0 moved, 0     sign-off frozen and goals
                               database; no start cell moved    resized, 234 nets rerouted (targets at
                                                                most 120, 40, 0 and 300); ports, pins, pin
                                                                order, outline and placement frozen
============================== ================================ ========================================== ==================================
