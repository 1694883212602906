# Millau-T1

Millau-T1 is the JPEG 2000 tier-1 block-coder tile of a digital radiography encoder, one flat level, `millau_t1`,
in sky130hd with nine OpenRAM SRAMs. It takes 32x32 code-blocks of 16-bit sign-magnitude wavelet coefficients on
its west edge, codes them with three column-parallel bit-plane coders and two-symbol MQ coders, and sends the
codewords, tagged by block and with their pass lengths, to rate control on its east edge. Release 2.1 is the
release for the chip. It runs the core clock at up to 83.3 MHz, with gated clocks, on a compact outline with spare
cells. Releases 1.0 to 2.0, the 75 MHz grade among them, are withdrawn because of two defects that release 2.1
repairs, and release 2.1 takes their place.

<img src="doc/millau_t1_compact_layout.png" width="640" alt="The routed tile of release 2.1 on its compact outline">

## Targets of release 2.1

The specification's limits stand in `signoff/millau_t1_compact.limits.toml`, and the project's own targets are
marked as such. The results come from the sign-off run of release 2.1 with the release bars in a clean checkout of
5112059 and its own checks on the same database (run record "Release 2.1, input ready and status snapshot").

A chip that runs the core clock at the requirement's 75 MHz takes release 2.1. Each of its limits is the 75 MHz
grade's or a tighter one (Millau-T1 specification), the workload takes the same 45,898 cycles (26.42 Msample/s at
75 MHz against the 75 MHz grade's 26.0), and the crossing and first-mask benches also run at 13.333 ns. Release
2.1 is signed off at 12.0 ns, not at 13.333 ns.

| target | specification | release 2.1 result |
|---|---|---|
| Core clock, setup | 83.3 MHz (12.0 ns) at ss with 0.4 ns uncertainty, and the project's target of at least +0.52 ns on the MQ coder's loop and the coder's stripe-column loop | +0.801 ns (MQ loop, engine 0); stripe-column loop +1.258 ns |
| Hold | 50 ps uncertainty in every mode and corner, and the project's target of at least 0.10 ns at the SRAM input pins at ff in func | +0.114 ns (ff, func and shift); SRAM inputs +0.184 ns at ff in func (`make cp-sram-hold`) |
| Ring clock and crossings | `ring_clk` at 20 MHz, asynchronous, with crossings and asynchronous inputs bounded at 12.0 ns | met (crossings, constrained); every capture takes a word held at least 12.0 ns (`make cp-unit`) |
| Scan test | 25 MHz on both clock pins, with 10 ns outside the tile on `scan_*` each way | +9.217 ns setup at ss in shift |
| Port budgets | outside delays of 5.3 ns on `in_*`, 6.0 ns on `out_*` and `in_ready`, 25 ns on the ring | `in_*` +1.277 ns, outputs +2.542 ns |
| Clock tree | 4.0 ns insertion and 0.7 ns skew, and the project's targets of at most 3.5 ns mean insertion at ss and 0.5 ns skew | 3.540 ns mean, a miss of the 3.5 ns target by 0.040 ns; 3.689 ns latest, 0.361 ns skew at ss (`make cp-clocks`) |
| Input pins | project's target of one buffer at every input pin | 92 of 92 (`make cp-input-pins`) |
| Power | at most 128.3 mW on the workload at tt and 12.0 ns | 118.82 mW |
| Standard cells' power | project's target of at most 53.5 mW | 48.921 mW (`make cp-power`) |
| Die area and outline | at most 5,250,000 um2, and the project's target of 3:1 within 2% | 3,965.66 x 1,321.92 um, 5,242,285 um2, 2.9999:1 |
| Starting utilization | 44%, which fixes the outline at RTL freeze; on the compact outline the project's ceiling of 56% | 55.12%, a miss of the 44%, because the compact outline is set from the die-area goal; under the 56% ceiling (`make cp-utilization`) |
| Spare cells | project's target of about 1% of placed cells, with every logic cell within about 150 um of a cluster | 123 clusters, 1,353 cells, 2.2% of placed cells; 0 of 58,450 logic cells beyond 150 um (`make cp-spares`) |
| Flow against sign-off | project's target of the flow's routed timing within 0.1 ns of sign-off's in each path class | 9 classes, largest difference 0.001 ns (run record "Release 2.1, input ready and status snapshot") |
| Static IR drop | at most 3% per rail, with each SRAM counted at 6 mW | 0.71% |
| Throughput | at least 28.9 Msample/s | 29.36 Msample/s |
| Size | about 37,000 placed cells (an estimate), ceiling 74,000 cells | 51,705 synthesized, 61,773 placed (1,353 spares), 67% over the estimate and under the ceiling |
| DRC, LVS, routing, antennas | signals up to met4, supplies up to met5 | clean |
| Function | release 1.4's with the two repairs, under the locked bench | locked bench at 12.0 ns on both netlists, coverage, mutants, equivalence; unit benches of both repairs, which fail on release 2.0's sources (`make cp-unit`, `make cp-unit-before`) |

The targets tables of the withdrawn releases 2.0, 1.4, 1.3 and 1.2.1 stand in the Millau-T1 release notes.

## Releases

| release | grade | outline | status | last signed off or rebuilt |
|---|---|---|---|---|
| 1.0 | 75 MHz | 4,416.22 x 1,486.08 um | withdrawn because of the two defects; release 2.1 takes its place | `make finish views` at 55e94b0 |
| 1.1 | 75 MHz | 4,416.22 x 1,486.08 um | withdrawn because of the two defects; release 2.1 takes its place | `make signoff-1.1` at 3c8ec7f |
| 1.2 | 75 MHz, functional ECO on 1.1 | 4,416.22 x 1,486.08 um | withdrawn because of the two defects; release 2.1 takes its place | `make signoff-1.2` at 3c8ec7f |
| 1.2.1 | 75 MHz, 1.2's layout | 4,416.22 x 1,486.08 um | withdrawn because of the two defects; release 2.1 takes its place | `make signoff-1.2` at 3c8ec7f |
| 1.3 | 83 MHz | 4,416.22 x 1,486.08 um | withdrawn because of the two defects; release 2.1 takes its place | `make signoff-1.3` at 3c8ec7f |
| 1.4 | 83 MHz, lower power | 4,416.22 x 1,486.08 um | withdrawn because of the two defects; release 2.1 takes its place | `make signoff-1.4` at 3c8ec7f |
| 2.0 | 83 MHz, lower power, spare cells | 3,965.66 x 1,321.92 um | withdrawn because of the two defects; release 2.1 takes its place | `make cp-views CP_SOURCES=rtl_83mhz_low_power CP_DIR=build/compact_2_0` at a28a1c6 |
| 2.1 | 2.0 with the input-ready and status-snapshot repairs | 3,965.66 x 1,321.92 um | signed off, offered | `signoff run signoff/millau_t1_compact.toml --release` at 5112059 |

The two defects are these. In releases 1.0 to 2.0 `in_ready` can rise for one cycle while a beat that ends a block
still waits in the distributor's input slice, so that a beat is taken before the zero beats of a block that ended
early, or after the open block's last beat while no engine is enabled. A ring master that stops the input, waits
for the open block and resets the core then loses the next block. After a core reset the core also reloads its
status snapshot at once, while the ring node can still capture on the request from before the reset, so that a
read of `STATUS` or a counter can return a word that the core never had.

## Status

**Release 2.1** is release 2.0 with two repairs of the RTL in `rtl_compact/` (Millau-T1 specification, Release
2.1, input ready and status snapshot). `in_ready` stays low from the cycle after a beat that ends a block early
until the zero beats have been added, and while no engine is enabled and no block is open, and the core takes its
first status snapshot after a core reset only once its 16-cycle wait has run. It is laid out by release 2.0's flow
on the same outline and pins. In a clean checkout of commit 5112059, `signoff run signoff/millau_t1_compact.toml
--release` gave SIGNOFF PASS (32 checks passed, faults 14 of 14, record 17 of 17) in 2,341 s, and every own check
passed on the same database, six of the seven own targets met and the mean insertion a listed miss (`make
cp-own-targets`). A clean checkout of commit 630371e rebuilt the release to the same DEF, GDS, SPEF, netlists and
views (sums in the release notes) and gave SIGNOFF PASS with the release bars again, every own check passing (run
record "Releases 1.0 to 2.0 withdrawn, release 2.1 for the 75 MHz chip").

**Withdrawn releases.** Releases 1.0 to 2.0 are withdrawn because of the two defects above, and release 2.1 takes
their place, the 75 MHz grade included. Their sources, flows, sign-off configurations and views stay in the tree
for their records, and no chip should take them. `make signoff-withdrawn` rebuilds and signs off releases 1.1 to
1.4, which last gave SIGNOFF PASS from a clean checkout of commit 3c8ec7f, and release 2.0 last rebuilt to the sums
of its notes at commit a28a1c6. CI still takes their flows and benches through the checks that a shared script can
break (Building and checking).

The RTL of release 1.1 is frozen at commit 3c4f6f2, and an RTL change needs a reason from a report, a review or
a failing test.

## Open items

All items are release 2.1's.

- The mean clock insertion of 3.540 ns at ss misses the project's target of 3.5 ns by 0.040 ns, and the latest
  register sees 3.689 ns, under the 4.0 ns limit (`make cp-clocks`).
- The spare cells are 2.2% of the placed cells (123 clusters), against the plan's estimate of about 1%. The compact
  outline's outer strips and channels hold address drivers and write-data logic far from the band, and keeping
  every logic cell within 150 um of a cluster takes that count (`make cp-spares`).
- 23 of the 246 spare flip-flops hang on a clock leaf whose nearest register is farther than another leaf's, by up
  to 190 um, where the tree builder grouped them (`make cp-spares`).
- `ID[11:8]` reads revision 2, as in releases 1.2 to 2.0, since the locked bench expects it, so software cannot
  tell release 2.1 from the withdrawn releases by the ID.
- The starting utilization of 55.12% misses the requirement's 44%, since the compact outline is set from the
  die-area goal, and the project's ceiling of 56% rests on one trial route at 55.16%.
- The reserved met4 track k = 862 lies on the east die edge, x = 3,965.66 um. The layout keeps it empty, but the
  abstract's met4 obstruction reaches the edge and covers the inner 0.15 um of a chip wire on that track
  (Millau-T1 integration notes, Placement and reserved tracks).
- CI took 402 s at commit 630371e, with a build of release 2.1 running beside it, and 577 s on an idle machine at
  commit 7546a95, since release 2.1's two groups share the cores with the groups of the withdrawn releases and the
  mutant groups.
- The place-and-route tool's timer counts an output's budget from the early clock arrival, which leaves its repair
  stages about 0.27 ns pessimistic on output setup. The routed report and the release's SPEF use the open tools
  (run record "Timing correlation").
- The repair benches drive the distributor and the ring's two sides alone. The locked top-level bench, which stays
  as it is, passes on the sources before and after the repairs. The snapshot repair's own margin, 52 ns at 10 MHz
  and 12.0 ns, is derived in the specification, not measured.
- At a 10 MHz `ring_clk`, `STATUS[8]` first reads 1 up to 399.9 ns after E4 of a core reset at 12.0 ns and 397.7 ns
  at 13.333 ns, against the interface's 250 ns. The run stands as a listed miss in `tests/first_mask/misses` (`make
  cp-first-mask`).
- At 12.0 ns the sign-off bench's first_mask run does not catch the planted fault that drops a `CONTROL` write at
  the fixing edge, and the first-mask bench judges it instead. Four of the fifteen mutants of the ring node's
  first-mask logic, which release 2.1 carries unchanged from release 1.2, are caught only by the white-box benches
  (`make eco1-mutants`).
- FIFO stalls at Laplacian mean 1000 miss the aim of under 1%, with 728 of 69,632 coding cycles (1.05%) at the
  unit bench's seed and 0.97% to 1.39% over seeds 1 to 8 (`make -C tests/unit/coder stalls`). The item stands in
  `signoff/pending`.
- The SRAM address pins see 43.1 to 48.1 ps at ss against the views' 40 ps (`make cp-generic
  CP_TARGET=sram-slew`). SRAM timing, power and IR drop are estimates on typical-only views, DRC does not check
  density, and DRC and LVS treat the SRAMs as black boxes.

## Building and checking

The test command, which CI runs, is `make test`. It runs the model's tests, regenerates and compares the bench
cases and builds the source copies and netlists that several releases read. It then runs one group of jobs for each
release, the groups side by side and each group's jobs one after the other. The groups run the unit benches, the
reset simulations and the first-mask benches on the releases' sources, the sign-off bench of releases 1.4 and
2.1, the hand-made mutants of releases 1.2 and 1.4 and the RTL proofs of releases 1.3 and 1.4. Release 2.1's
repair benches also run on release 1.4's sources, where they must fail. The groups take the flows of releases
1.1, 1.3, 1.4 and 2.1 through scan stitching with the equivalence proof, the early sign-off and the floorplan
check. The groups of the withdrawn releases keep the jobs that a change to a script or bench that release 2.1
shares with them can break. The runs of the frozen releases' sources against the locked bench are left to `make
mutants`, `make eco1-bench` and `make 83mhz-bench`, whose checks each release's sign-off run also makes.

| target | what it does |
|---|---|
| `make test` | the CI checks above |
| `make signoff` | release 2.1 from synthesis to GDS and views, its sign-off run and its own checks (`make signoff-2.1`); `SIGNOFF_FLAGS=--record` records the figures |
| `make signoff-withdrawn` | the withdrawn releases 1.1 to 1.4, their databases first and then two sign-off runs at a time, for their records |
| `make signoff-1.1`, `make signoff-1.2`, `make signoff-1.3`, `make signoff-1.4` | one withdrawn release's sign-off configuration and its own checks on its final database |
| `make cp-finish`, `make cp-views`, `make cp-copy-views` | release 2.1's flow from synthesis to GDS in `build/compact/flow`, its views, and their copy to `views/compact`; with `CP_SOURCES=rtl_83mhz_low_power CP_DIR=build/compact_2_0`, release 2.0's |
| `make cp-place`, `make cp-timing`, `make cp-routed-timing` | release 2.1's flow to detailed placement, its placed timing at ss by path class, and the same on the routed database |
| `make cp-bench`, `make cp-unit`, `make cp-unit-before`, `make cp-first-mask` | release 2.1's sources under the locked bench, its unit benches, the repair benches on release 1.4's sources, where they must fail, and the first-mask bench at 12.0 and 13.333 ns |
| `make cp-signoff-checks` | the project's own checks on release 2.1's final database, `make cp-own-targets` the table of its own targets |
| `make cp-congestion`, `make cp-spares`, `make cp-sram-hold`, `make cp-pin-order` | global-route usage by region, the spare-cell check, hold at the SRAM inputs at ff, the abstract's pin order against release 1.4's |
| `make cp-picture` | the layout picture above |

The `Makefile` and `flow/*.mk` hold the other targets, each release's under its own prefix (`eco1-`, `83mhz-`,
`lp-`, `cp-`), and the make includes in `tools/` hold those of the benches and proofs.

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
| `rtl_compact/`, `rtl/`, `rtl_83mhz/`, `rtl_83mhz_low_power/` | the RTL of release 2.1, and that of the withdrawn releases 1.1, 1.3, and 1.4 and 2.0 |
| `eco/` | release 1.2's patches on release 1.1 and the mutants of its logic |
| `tb/`, `model/`, `tests/` | the testbench, the reference model, and the benches, faults and mutants |
| `constraints/` | the SDC of each mode at 75 and 83 MHz |
| `flow/` | the layout stages, with each release's settings and make include |
| `scripts/` | the project's own checks and small utilities |
| `signoff/` | each release's sign-off configuration and locked limits, and the pending list |
| `views/` | the committed small views of release 2.1 in `views/compact`, and those of the withdrawn releases |
| `doc/` | specification, interface, integration notes, design review and release notes |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool layer |
