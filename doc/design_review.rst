=======================
Millau-T1 design review
=======================

The architecture was reviewed before design work by working concrete cases
through it. Each row is a fault shown by its failing case, with the fix now in
the design and the test or run that covers it. Rows R1 to R11 are the findings on
the plan, and rows C1 to C5 are further cases on resets, framing and sizing. No
requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - At P = 12 a block takes 8,704 cycles and the throughput goal allows
       8,861. After 50 cycles of overhead only 1.2% is left for stalls. A
       low-plane MR pass brings about 1,024 pairs in 256 cycles against 512
       drained, and a FIFO of 512 entries (32 in flops, 480 in the planes above
       P) still lost 1.0% to 2.5% at Laplacian mean 1000.
     - high
     - The spill also uses the planes already coded (plane indices p+2 to 15
       while bit p is coded), 160(14-p) entries, over 1,000 at the low planes.
       The workload's statistics are stated (mean 400). At mean 1000 the aim of
       under 1% stalls is still missed: 728 stall cycles in 69,632 coding
       cycles (1.05%) at the unit bench's seed, 0.97% to 1.39% over seeds 1
       to 8. This stays open, and the RTL is frozen.
     - bench run workload (26.42 Msample/s at mean 400, at least 26.0),
       ``make -C tests/unit/coder stalls``, and the sign-off pending list
   * - R2
     - A column whose row 0 became significant in an earlier plane, with rows 1
       to 3 and the other neighbours of row 1 insignificant. The paper's printed
       equation (2) gives Pflag[1] = 0, so row 1 goes to CP instead of SP and the
       codeword is wrong from there on. Equations (3) and (4) drop the row above
       the same way.
     - high
     - The Millau-T1 specification (Pass flags) states Pflag[j] = ~sig[j] &
       (Kout[j] | sig'[j-1] | sig[j+1]) with sig'[j-1] = sig[j-1] |
       (Pflag[j-1] & bit[j-1]).
     - bench run edge (that column), and the model's decoder checks, including
       an independent decoder
   * - R3
     - With CT in the MQ loop and byte-out after it, CT cannot reload with 7
       after a 0xFF byte, so every later byte boundary of a codeword containing
       0xFF is one bit late.
     - medium
     - CT, the pending byte and the stuffing rule are in the byte-out stage
       after the loop, which the loop feeds with the bits that leave C and the
       carry.
     - bench run edge (0xFF, and 0xFF followed by a carry), and the model's
       decoder checks
   * - R4
     - At power-on a gate enable holds a random value. Once it is reset to 0 the
       gate stays shut. The engine's registers then see no reset edge, and a stray
       beat leaves with a random tag or the engine stays busy.
     - high
     - Every clock gate passes the clock while its domain's synchronized reset
       is asserted. The reset pins are held for at least eight cycles.
     - the four-state reset simulation, in which no control output is unknown
       after reset
   * - R5
     - A core reset alone at beat 130 of a block. The sender goes on with the
       rest of the block, and framing by count then splits every later block
       across two engines. in_ready also took beat 131 while the tile was in
       reset.
     - high
     - Blocks start only on in_first and end on in_last or beat 256. Short
       blocks are padded, stray beats dropped, and each case is flagged.
       in_ready is low while the core is in reset.
     - bench runs framing and core_reset
   * - R6
     - A mask write of 000 and then 011 two frames later. The second write
       arrives during the first handshake (about 460 ns) and is lost, so no
       engine is enabled and in_ready stays low for good.
     - high
     - The held data never change while the request is up. A write during a
       transfer marks the register pending, and it is sent again after the
       acknowledge.
     - bench run ring (back-to-back writes to CONTROL, read back and checked in
       effect)
   * - R7
     - After a core reset alone the core's mask returns to its default while
       the ring still reads the written value. A ring reset alone does the
       reverse.
     - medium
     - The release of either reset sends the control register again.
     - bench runs core_reset and ring_reset, each after a non-default mask
   * - R8
     - A clock trunk fed from the west and tapped on the way adds 1.3 to 2.0 ns
       between the west and east taps, which breaks the 0.7 ns skew limit and
       the 500 ps rule for port registers. Padding the near taps costs 3.5 to
       4.4 ns of insertion against 4.0.
     - high
     - An unloaded trunk to mid-tile and two equal arms, one level of clock
       gating, and a budget of 3.3 ns.
     - the flow's skew and insertion reports at ss, tt and ff after the clock
       tree and after routing, and sign-off's clock check
   * - R9
     - The SRAM address and mask pins allow 40 ps of slew. A scan flop gives 74
       to 86 ps into 7 to 10 fF at ss and a 16x buffer 43 to 50 ps, and repair
       cannot meet the limit.
     - medium
     - The wrappers drive the address pins from inv_16 cells placed at the
       pins, each behind a bufbuf_16, with the flops holding the complement.
       The mask is tied. The macro views are characterized at tt only, where
       the pins see 28.8 to 31.5 ps, within the limit. At ss they see 43.2 to
       47.5 ps, which no kit cell betters, so the ss figure stands as a written
       exception of the macro view.
     - ``make sram-slew`` on the final database at tt and ss (run records
       "Reserved tracks closed, shorter clock trunk, release 1.0", 28.8 to 32.1
       and 43.2 to 48.4 ps, and "Scan enable and capture timed in shift mode,
       release 1.1"), and sign-off's electrical check
   * - R10
     - At the best x offset, 17 used met4 pins of each data SRAM and 18 of each
       state SRAM lie within 0.3 um of a reserved track's centre line, so their
       straight met4 exits cross it.
     - medium
     - The kit's SRAM abstract obstructs met3 from 0.62 um inside the north and
       south edges, while the macro's own layout has no met3 there before its
       ground ring at 1.36 um. The flow builds the SRAM abstracts at run time
       with the layout's met3 along those edges, keeps the reserved-track
       blockage whole up to every SRAM outline, and widens its last 0.3 um over
       each used pin on or beside the track. Every one of the 159 such pins is
       reached by a via3 on the pin inside the outline, and 0 shapes lie on
       reserved tracks.
     - ``make check-rules`` and ``make escapes`` on the final database, the
       picture of one SRAM edge, and sign-off's routing, DRC and LVS checks
       (run record "Reserved tracks closed, shorter clock trunk, release
       1.0")
   * - R11
     - in_ready, an output, had the 5.3 ns input budget, while outputs have
       6.0 ns.
     - medium
     - in_ready has the 6.0 ns output budget, which meets either reading.
     - sign-off's constraint check
   * - C1
     - After a core reset alone, rate control still holds the start of an old
       block under a tag, and appends the first words of the new block with the
       same tag to it.
     - high
     - out_first marks each block's first beat. The receiver drops any
       unfinished codeword and records held under that tag.
     - bench run core_reset, with a receiver that keeps its per-tag state over
       the reset
   * - C2
     - A beat with in_first inside an open block joined two blocks into one and
       shifted every later tag.
     - high
     - in_first also ends an open block. The beat is held with in_ready low,
       the old block is padded and flagged (padded, cut), and the new block
       starts with the held beat.
     - bench run framing
   * - C3
     - The rule of setting ENGINES to the value nearest 37,000 cells can select
       two engines, which give 17.6 Msample/s against 26.0. The first synthesis
       gave 53,798 cells with three engines and 36,157 with two, and the
       rule would indeed pick two.
     - high
     - ENGINES stays 3 in the delivered tile, within the cell ceiling of
       74,000. Trial synthesis sets the outline.
     - the cell counts of run record "First synthesis and the engine count",
       and bench run workload
   * - C4
     - A reset asserted asynchronously at the flops could clear some output
       flops a cycle before others, showing a wrong tag with out_valid high, and
       in_ready fell a cycle late.
     - high
     - The reset synchronizer passes assertion and release through two flops
       with no asynchronous clear, and a third flop resets the logic. in_ready
       is cleared from the synchronizer's output, one cycle before the logic's
       reset acts.
     - bench run core_reset (a beat offered around the reset), the four-state
       reset simulation, and setup timing of the reset net
   * - C5
     - The first block after a core reset could go to an engine that was
       disabled before the reset, because the core's mask had returned to its
       default.
     - medium
     - After a core reset in_ready stays low until the control register has
       arrived again from the ring domain.
     - bench run core_reset with engine 0 disabled before the reset

First block after a core reset
==============================

The crossing of release 1.2 (Millau-T1 interface, First block after a core
reset) was reviewed before its RTL patch by working cases through the
requirements and the new crossing section: each reset alone, both at once,
power-on, a write at each phase around the fixing edge, a write in the first
ring cycle after each reset ends, a ring reset and a core reset during the
transfer that fixes the mask, the shortest core reset, a second core reset
before the ring node has seen the first release, and every synchronizer
resolving either way. Clocks were taken at 13.333 ns and 50 ns with any phase.
The rows are the faults shown and the statements that the specification needed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - A core reset of the shortest length (eight cycles) begins while the core
       waits for the mask after an earlier reset and the ring node has already
       seen it ready. The node fixes the mask at an edge just after E4, before
       its synchronizer shows the reset, and that request reaches the core's
       synchronizer output only after the release. A core that counted itself
       ready when it first saw no request took the marked transfer as its own,
       raised in_ready with the mask of that edge, and missed a write made
       later while STATUS[8] read 1.
     - high
     - The core waits 16 cycles after the release, and then for the request to
       be low, before it is ready. A stale fixing edge comes at most about
       170 ns after E4 and its request reaches the core within about 80 ns of
       the release, so it is taken unready and its mark ignored. The bound holds
       for a ring_clk of 10 MHz or faster and is stated.
     - bench run first_mask (a second core reset swept into the fixing transfer
       after a first release); planted fault eco1_stale_first_mark; first-mask
       bench checks ready, valid, in_ready and first_block in runs resets,
       early and slow_ring (release 1.2.1: at a 10 MHz ring_clk the latest
       stale mark reached the core in cycle 8 of the wait and was ignored);
       unit cases of the patched ring node "fixing edge in the first 250 ns
       after E4", "marked request from before the release, ring clock at
       10 MHz" and "core reset during the transfer that fixes the mask"
   * - E2
     - The sequence of E1 with a long reset. STATUS[8] falls at the stale fixing
       edge while the core is in reset, rises again when the node sees the
       reset, and falls at the fixing edge after the release. No design can keep
       STATUS[8] from falling during a core reset, because the ring node learns
       of the reset only through its synchronizer.
     - medium
     - The specification states the window (a fixing edge in the first 250 ns
       after E4 belongs to the previous release, and STATUS[8] reads 1 again
       within three ring_clk cycles) and that a 0 read promises nothing. A write
       seen with STATUS[8] at 1 still reaches the first block.
     - bench runs first_mask and core_reset (every STATUS read from 250 ns after
       E4 to the first block: 1 until it falls, never 1 again after a 0, never 1
       once in_ready has risen); first-mask bench checks status8_open and
       status8_fixed at every ring_clk edge, without a read (release 1.2.1);
       unit cases "core reset: core not ready from E4" and "fixing edge in the
       first 250 ns after E4"
   * - E3
     - The bounds were one edge short. With the core's flag arriving just after
       a ring edge and a synchronizer resolving late, STATUS[8] rose four
       ring_clk edges after E4, not three, so a read during an eight-cycle reset
       could return 0.
     - low
     - STATUS[8] reads 1 from at most 250 ns after E4, and the row on a ring
       read during a core reset says so. The fixing edge is given as two or
       three cycles after the node sees the core ready.
     - bench runs first_mask and core_reset (STATUS read 250 ns after E4);
       first-mask bench check status8_rise at every ring_clk edge. At a 10 MHz
       ring_clk STATUS[8] first reads 1 up to 397.7 ns after E4, so the 250 ns
       bound holds for 16 MHz or faster; run slow_ring fails on it and stays
       in as a listed miss (release 1.2.1)
   * - E4
     - If a ring reset cleared the held mask and its flag, it could change them
       under a core capture that the synchronized request still causes.
     - low
     - None needed in the design: the held mask, its flag and every
       synchronizer are not reset. The specification now says so.
     - bench run first_mask (ring resets swept around the core's take of the
       marked transfer); sign-off crossings (held word qualified); first-mask
       bench check hold; the unit cases of a ring reset during a control
       transfer and during the fixing transfer, and the synchronizer checks of
       the patched ring node (release 1.2.1)
   * - E5
     - After a ring reset alone the ring master can start no frame within four
       cycles, so the window in which STATUS[8] reads 1 before the fixing edge
       cannot be used, and with reset synchronizers a read could return 0x300
       with the core holding its mask.
     - low
     - The specification states that the fixing edge after a ring reset is R4
       when the core is ready, that the first block then gets the reset value of
       CONTROL or the mask already taken, and that STATUS[8] reads 0 while the
       core holds a mask.
     - bench run ring_reset (STATUS and CONTROL read in the first cycle allowed
       after the release) and first_mask (both resets, power-on); first-mask
       bench check status8_held; unit cases "ring reset alone, core holding a
       mask" and "ring reset while the core waits, core ready at R4" (release
       1.2.1)
   * - E6
     - A write that completes at the fixing edge, or just before it with the
       STATUS read after it, reaches the first block but reads STATUS[8] = 0.
     - low
     - None needed: STATUS[8] = 1 after a write proves that the write reaches
       the first block, and 0 leaves it open. The specification says so.
     - bench run first_mask (writes swept across the fixing edge in sub-cycle
       steps; a 0 read logged with the mask taken); planted fault
       eco1_fix_drops_write; first-mask bench checks carry, count and mark;
       the three unit cases of a write completing one edge before, at and one
       edge after the fixing edge (release 1.2.1)

83 MHz speed grade
==================

The 83 MHz grade (Millau-T1 specification, 83 MHz speed grade) was reviewed by
working its constraints, floorplan and bench through a 12.0 ns core clock on
release 1.2's outline and pins, and by taking each bound of the interface at
12.0 ns. The rows are the faults shown and the statements that the
specification needed.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - In func mode scan_out kept the 10 ns budget of the shift mode, as in the
       75 MHz grade. At 12.0 ns that leaves 1.6 ns inside the tile, and the
       worst scan output, 2.233 ns from its flop at the trial placement, would
       miss by 0.633 ns.
     - high
     - In func mode the scan outputs carry the 6.0 ns of the functional
       outputs, and the 10 ns stays in shift mode, where the tester reads
       scan_out. In functional mode each scan output is the last flop of a
       chain, which no neighbour samples, and scan_in and scan_en are held low
       by case analysis. The worst scan output then has 3.367 ns at the trial
       placement.
     - the func-mode scan budget in the specification and
       ``constraints/83mhz/func.sdc``; slack in func at ss on scan_out and the
       MQ loop before and after, at placement, in the run record "Trial
       placement of the 83 MHz grade", and at sign-off in the run record
       "Release 1.3, the 83 MHz grade"
   * - S2
     - Inside port budgets taken as the period less the outside delay (6.7 ns
       after in_*, 6.0 ns before the outputs and after out_ready) leave out the
       0.4 ns setup uncertainty, so a port path that meets its budget can still
       miss by up to 0.4 ns.
     - medium
     - The specification takes the uncertainty off each budget, which leaves
       6.3 ns after in_* and 5.6 ns before out_* and in_ready and after
       out_ready, against 7.63 and 6.93 ns at 75 MHz. out_ready, the tightest
       port path, has +1.583 ns at the trial placement.
     - the port paths in the worst-path table of the run record "Trial
       placement of the 83 MHz grade", and sign-off's sdc and slack checks
   * - S3
     - The floorplan derives the outline from the cell area at 44% starting
       utilization, and its CI check holds the measured figure to 44 +/- 0.5%.
       The grade must keep release 1.2's outline, but release 1.2's RTL
       synthesizes to 55,884 cells at 12.0 ns against 53,403 at 13.333 ns.
       Sized at 44% it would get a core about 0.5% larger, and the chip's
       floorplan and the tile's abstract would change.
     - high
     - The grade sets the die directly and takes every signal pin's layer and
       shape from the 75 MHz grade's abstract. Its starting utilization is a
       recorded figure under a ceiling of 44.5%, the upper end of the 75 MHz
       band, at which the placement density, the channels and the routing were
       proven. The grade measures 44.21%. The CI check applies the ceiling and
       the outline to this grade and keeps 44 +/- 0.5% for the 75 MHz grade.
     - sign-off's frozen check (ports, pins, pin order and outline against
       release 1.2's final database), and ``make 83mhz-check-floorplan``
       (utilization under the 44.5% ceiling, the outline), in CI
   * - S4
     - The locked bench's framing run ties ring_clk to the core clock, four
       ring periods to fifteen core periods. At +period_ns=12.0 its ring_clk
       runs at 45 ns (22.2 MHz), above the specified 20 MHz, and the bench may
       not change.
     - low
     - The specification states the run's ring period at 12.0 ns. The ratio of
       the clocks is that of the 75 MHz grade, and a faster ring clock only
       shortens the ring side's share of each bound. The other runs keep 50 ns.
     - the locked bench's twelve runs at 12.0 ns (``make 83mhz-bench``) and the
       first-mask bench at 12.0 ns (``make 83mhz-first-mask``), in the run
       record "Release 1.3, the 83 MHz grade"

Release 1.4
===========

The plan of release 1.4 (Millau-T1 specification, Release 1.4, lower power at
83 MHz) was reviewed against the requirements, the grade's RTL, constraints and
records, the macros' timing views and layout netlist, and the locked limits, by
working cases in operation, at mode changes and against the budgets. The goal's
arithmetic and the split of the macros' power (37.2, 54.0 and 0.1 mW) were
found right. Enable-to-gate timing, scan shift and capture, a reset of one
domain, a masked engine and back-pressure were worked through and found sound.
The rows are the faults shown.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - A port gated by its own select keeps its wordline on between accesses.
       The macro registers csb on the port clock and builds its wordline from
       that register and the clock's low phase, and a blocking gate holds its
       output low. The coder's last read of a block leaves data SRAM A's read
       port on row 15 (words 60 to 63), with precharge off, for about 8,700
       cycles while the loader rewrites all 512 words through the write port,
       on every block. The state SRAM's read port holds the row of address 255
       through every top CP pass, and a masked engine holds it indefinitely.
       The enable also broke the rule that every gate passes the clock during
       reset.
     - high
     - The enable is the select for the coming edge (~csb_q), or the select on
       the edge before (the ``*_selected_before`` flop), or the wrapper's
       synchronized reset. A deselecting edge then follows every access, and
       every edge passes in reset.
     - the wrappers' assertions in every run of the locked bench; planted fault
       gate_without_trailing_edge, which fails all twelve runs on
       wr_trailing_deselect and which the bench alone does not catch, because
       its SRAM model acts only on edges
   * - P2
     - The saving rests on a flat, uncharacterized clock-pin energy. The views
       charge 13.81 pJ (9.59 pJ on the 256x32) for every clock edge in every
       state, so a deselected edge costs what a write costs, and the kit has no
       characterized SRAM power. The idle share was underestimated. The plan
       counted the data ports as selected on one cycle in four, but they are
       selected on 11 to 21% of the workload's cycles, so gating the macro pins
       alone would meet a 10% goal without touching a characterized cell.
     - high
     - The goal is 15% (128.3 mW). The standard cells' share must also fall by
       10%, from 59.5 to 53.5 mW, as the project's power check measures it.
       Every record gives the macro-pin saving and the cells' saving apart,
       with the first marked as an estimate.
     - sign-off's power goal, and the project's power breakdown on the final
       database (``make lp-power``), which fails over 53.5 mW in the cells
   * - P3
     - An assertion on the enable itself (no selected port meets a blocked
       edge) is true by construction when the enable is the select. It cannot
       live in the locked bench, whose bench and models may not change or
       reach inside the design, and it misses P1. The equivalence job also sees
       the macros' clock inputs differ.
     - medium
     - Assertions in the wrapper RTL, which the locked bench runs, check what
       the macro sampled: a passed selected edge is followed by a passed edge,
       every edge passes in reset, no selected edge is blocked and no edge
       passes without a reason. The gating checks of all eighteen gates are
       read in both modes at ss and ff. The equivalence job lists the differing
       compare points, the macros' clock inputs among them, with their reason.
     - the planted faults (gate_without_trailing_edge, gate_blocks_in_reset,
       gate_enable_late, gate_always_open), the run record of the release's
       trial placement (``make lp-gate-checks``), and ``make lp-rtl-equiv``

Release 2.0
===========

The plan of release 2.0 (Millau-T1 specification, Release 2.0, compact outline)
was reviewed against the requirements, the plan, release 1.4's limits, flow
scripts, abstract and run records, the macros' views and the sign-off command's
documentation. The outline's arithmetic, the band's height, the logic space and
its density, the pins on the band's met3, the power grid's pitches against the
reserved tracks, the spares' count and spread, the loops' and ports' timing
targets and the raised hold target were found consistent. The rows are the
faults shown.

.. list-table::
   :header-rows: 1
   :widths: 5 36 8 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - About 110 spare flip-flops with their clocks on a tie cell are
       unclocked registers to the timer. Their D, SCD and SCE pins become
       unconstrained endpoints, which fails the sign-off constraint check and
       CI's early run, and the scan stitcher stops on flops on neither clock.
     - high
     - Each spare flip-flop joins the core clock and hangs on a leaf of the
       tree, with D and SCD tied low and SCE tied low, so it is a timed sink
       with constant data. The stitcher and the chain count leave ``spare_*``
       out by name. One cluster is tried with the early sign-off run first.
     - the early run on the one-cluster trial database (``make
       cp-spare-trial``), CI's early run (``make cp-early``), the floorplan
       check, ``make cp-spares`` and the full sign-off run
   * - C2
     - The compact outline puts the starting utilization near 55%, where the
       44% figure, the placement density and the channels were proven.
     - medium
     - The 44% fixed the outline of releases 1.0 to 1.4 and stays with them.
       Release 2.0's outline is set by its goal, its utilization is a recorded
       figure, and its ceiling of 56% comes from a trial global route of the
       floorplan with the spares and the padding in. The floorplan check holds
       it.
     - the run record "Trial placement of release 2.0" (``make
       cp-congestion``) and the floorplan check (``make cp-check-floorplan``)
   * - C3
     - If a later change legalizes a used spare one site over or resizes it,
       the masks below metal change, and an exception for the spares on the
       base-layer check would let that pass.
     - medium
     - The spares are placed fixed and kept from repair and resizing. A
       metal-only change keeps the base layers with no exception and lists the
       spares only on the netlist and logic items.
     - ``make cp-spares`` (fixed, same master and place as at the floorplan,
       seen to fail on a spare moved by one site), and the base-layer item of
       the next metal-only change
   * - C4
     - The slices keep their pitch, so only the unloaded run from the pin to the
       branch point shortens, by about 0.2 mm, and insertion does not return
       under the project's 3.5 ns by itself.
     - low
     - The delay is recovered below the taps, where the gate level added it,
       or the 3.5 ns target is listed as a miss with its cause.
     - the clock report (``make cp-clocks``) and the clock attempts in the run
       record "Trial placement of release 2.0"
   * - C5
     - A pin check written from the plan's count of 102 west-edge signal pins
       fails on the abstract's 100.
     - low
     - The plan uses 100 west and 74 east.
     - the abstract's pin comparison with release 1.4's for sides, layers and
       order (``make cp-pin-order``)
