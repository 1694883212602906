===========================
Millau-T1 integration notes
===========================

Millau-T1 is a hard block for the strip between the detector interface to the
north and the memory controller to the south. Its outline is long east-west. The
coefficient stream, the ring input, both clocks, both resets and scan enter on the
west edge, and the codeword stream and the ring output leave on the east edge.
The chip carries four of these tiles behind its wavelet transform. The ports and
registers are specified in the Millau-T1 interface. These notes give what the chip
needs to place, power, clock, time and test the tile.

The part for the chip is release 2.1. Releases 1.0 to 2.0, the 75 MHz grade among
them, are withdrawn because of two defects that release 2.1 repairs, and release
2.1 takes their place. In the withdrawn releases ``in_ready`` can rise for one
cycle while a beat that ends a block still waits in the distributor, so that a
beat is taken before the zero beats of a block that ended early or while no
engine is enabled. The first status snapshot after a core reset can also be
reloaded while the ring node captures it, so that a read can return a word that
the core never had (Millau-T1 release notes, Releases offered).

Release 2.1 is timed for a 12.0 ns core clock (83.3 MHz). A chip that runs the
core at 75 MHz takes it too, since its limits are those of the 75 MHz grade or
tighter ones (Millau-T1 specification). Its outline, pins and views are its own,
so a floorplan made for a withdrawn release must take release 2.1's abstract and
give the tile the slot of Outline and pins below.

Every figure below names the command, view or run that gives it. The figures come
from the release's final database under ``build/compact/flow/final`` (DEF, SPEF
at ss, tt and ff, netlist) and from the views in ``views/compact``, through the
commands named beside them, with ``make cp-generic CP_TARGET=`` before the name
of a shared check. Figures marked "sign-off" come from the release's sign-off
run (Millau-T1 release notes, Release 2.1).

Outline and pins
================

The die is 3,965.66 um by 1,321.92 um (5,242,285 um2), with its origin at the
south-west corner. The abstract has the same outline as the layout
(``check-abstract``, outline PASS). The macros stand in two rows
(``build/compact/flow/macros.txt``):

====== ==================== ==================== ====================
engine data SRAMs, x (um)   state SRAM, x (um)   pocket, x (um)
====== ==================== ==================== ====================
0      140.41 to 823.51     866.84 to 1,346.62   863.51 to 1,347.00
1      1,387.00 to 2,070.10 2,113.45 to 2,593.23 2,110.10 to 2,593.61
2      2,633.61 to 3,316.71 3,360.05 to 3,839.83 3,356.71 to 3,879.83
====== ==================== ==================== ====================

Each engine has one data SRAM in each row and its state SRAM in the north row.
The south row's data SRAMs run from y = 51.68 to 468.22 um. In the north row the
data SRAMs start at y = 853.70 um and the state SRAMs at 872.74 um, and both end
at 1,270.24 um. The central band runs from y = 508.22 to 813.70 um, between the
40 um channels above the south row and below the north row. The pocket of each
engine is the south row's space under its state SRAM, from the core's south
edge up to the band. The row ends lie west of x = 100.41 um and east of
x = 3,879.83 um, outside the end channels (Millau-T1 specification, Release 2.0,
compact outline, Outline).

All 174 signal pins are met3 rectangles of 0.8 um by 0.3 um at the die edge, 100
on the west edge and 74 on the east edge, at least 1.36 um apart. They lie in the
band, from y = 521.90 to 753.10 um on the west edge and from 517.82 to
676.26 um on the east edge, at least 5 um inside it. ``clk`` stands at the
band's middle, y = 661.30 um. The pin placer ordered the bits of each bus to suit
the logic inside, not by bit index, so the chip must take the position of each
bit from the abstract. The tables give each bus's span and each single pin's
centre, from south to north (``scripts/integration_tables.py pins --lef
views/compact/millau_t1.lef``).

West edge, 100 pins:

================= ====== ==== ================
pin               dir    bits y (um)
================= ====== ==== ================
scan_in[7:0]      input  8    521.90 to 531.42
ring_clk          input  1    558.62
ring_in_data[7:0] input  8    559.98 to 571.54
ring_in_frame     input  1    575.62
ring_rst_n        input  1    582.42
scan_out[7:0]     output 8    606.90 to 753.10
rst_n             input  1    632.74
scan_en           input  1    635.46
in_valid          input  1    636.82
in_ready          output 1    638.18
in_last           input  1    639.54
in_first          input  1    640.90
in_data[63:0]     input  64   642.26 to 732.02
in_band[1:0]      input  2    643.62 to 646.34
clk               input  1    661.30
================= ====== ==== ================

East edge, 74 pins:

===================== ====== ==== ================
pin                   dir    bits y (um)
===================== ====== ==== ================
ring_out_data[7:0]    output 8    517.82 to 535.50
ring_out_frame        output 1    538.90
out_valid             output 1    589.22
out_tag[7:0]          output 8    590.58 to 676.26
out_last              output 1    591.94
out_keep[3:0]         output 4    593.30 to 600.10
out_ready             input  1    594.66
out_pass_valid        output 1    596.02
out_pass_length[15:0] output 16   601.46 to 666.74
out_first             output 1    605.54
out_data[31:0]        output 32   606.90 to 658.58
===================== ====== ==== ================

Seven bits of ``scan_out`` lie between 606.90 and 615.06 um, and ``scan_out[1]``
stands alone at 753.10 um. Each pin in the abstract carries its antenna figures
(gate area and partial metal areas) for the antenna check of the chip.

No signal of the tile is routed above met4. The abstract obstructs li1 to met3
over the whole outline and met4 everywhere except on the reserved tracks. On met5
it has the supply straps as pins and four other shapes as obstructions. The rest
of met5 is free (``check-abstract``, met5 PASS).

Placement and reserved tracks
=============================

The chip's north-south routes cross the tile on reserved met4 tracks, 0.3 um wide,
at x = 0.46 + 4.6 k um from the tile's west die edge. The tile keeps them empty
outside its nine SRAM outlines. The rule script checks 863 tracks, k = 0 to 862,
and finds no met4 shape on any of them outside the macros (``check-rules``,
reserved tracks PASS on the final database).

The abstract leaves the 862 tracks inside the die, k = 0 to 861, open as bands of
0.9 um, the track with 0.3 um of spacing on each side, cut out of its met4
obstruction. It closes the bands only over the SRAM outlines.
``check-abstract`` confirms that all 862 tracks are open everywhere outside the
SRAMs and that the 234 met4 shapes of the layout inside the bands all lie under
an SRAM obstruction. Track k = 862 lies on the east die edge, x = 3,965.66 um,
and the abstract's met4 obstruction reaches that edge, so it covers the inner
0.15 um of a chip wire on that track (see Waivers and open items).

Where no macro stands in either row, a track is open over the whole height of the
tile. That holds for 106 tracks, in the west and east regions and in the five
channels between macro columns. Over a data SRAM column a track is open below the
south row, from the south row to the north row, and above the north row. Over a
state SRAM column, which has no macro in the south row, it is open from the south
edge up to the state SRAM and again above it. The table comes from
``scripts/integration_tables.py tracks --lef views/compact/millau_t1.lef``:

================== ====== ===================================================
x (um)             tracks open in y (um)
================== ====== ===================================================
0.46 to 138.46     31     whole height
143.06 to 819.26   148    0.00 to 51.68, 468.22 to 853.70, 1270.24 to 1321.92
823.86 to 865.26   10     whole height
869.86 to 1343.66  104    0.00 to 872.74, 1270.24 to 1321.92
1348.26 to 1385.06 9      whole height
1389.66 to 2065.86 148    0.00 to 51.68, 468.22 to 853.70, 1270.24 to 1321.92
2070.46 to 2111.86 10     whole height
2116.46 to 2590.26 104    0.00 to 872.74, 1270.24 to 1321.92
2594.86 to 2631.66 9      whole height
2636.26 to 3312.46 148    0.00 to 51.68, 468.22 to 853.70, 1270.24 to 1321.92
3317.06 to 3358.46 10     whole height
3363.06 to 3836.86 104    0.00 to 872.74, 1270.24 to 1321.92
3841.46 to 3961.06 27     whole height
================== ====== ===================================================

The chip's reserved grid must have the same 4.6 um pitch, and the tile must be
placed with its west die edge 0.46 um west of a grid track, so that every tile
track lies on a chip track. The tile must not be mirrored left-right (MY or R180).
Mirrored, its tracks would lie at x = 4.6 k um from the new west edge, 0.46 um
off the grid, and the west and east pins would change edges. A north-south flip
(MX) keeps the tracks but moves every pin and strap to 1,321.92 - y, and only R0
has been built and checked.

Supply
======

The tile has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the tile. The grid has met1 rails, met4
stripes (1.6 um wide at a 92 um pitch, each midway between two reserved tracks)
and met5 straps. Only the met5 straps are pins.

The straps are 3.2 um wide and run east-west over the whole width, x = 0 to
3,965.66 um, across the macros. ``VDD`` and ``VSS`` straps alternate 30 um apart,
and each net has a 60 um pitch.

====== ====== ============================== ==========
net    straps strap centres, y (um)          width (um)
====== ====== ============================== ==========
VDD    22     25.88 + 60 k, k = 0 to 21      3.2
VSS    21     55.88 + 60 k, k = 0 to 20      3.2
====== ====== ============================== ==========

These are the abstract's ``VDD`` and ``VSS`` pins (``check-abstract``, supply
pins PASS with 22 and 21 straps).

The chip must connect its grid to every strap at both its west and its east end.
The IR analysis takes ideal supplies at 86 feed points, one on each strap's centre
line 1.6 um inside each end (x = 1.60 um and x = 3,964.06 um), 44 on ``VDD`` and 42
on ``VSS``. ``make cp-power-sources`` writes these points from the final layout
into ``signoff/power_sources_compact.toml``, which the sign-off configuration
reads.

With that feed the static drop inside the tile is:

====== =============== ================================================= =====
rail   worst drop      worst point, x and y (um)                         limit
====== =============== ================================================= =====
VDD    0.71% (12.7 mV) 2,353.3 and 1,071.5, engine 1 state SRAM          3%
VSS    0.62% (11.2 mV) 1,728.6 and 1,062.0, engine 1 north data SRAM     3%
====== =============== ================================================= =====

The figures are sign-off ir at the workload's tt power of 118.82 mW, with 6 mW in
each SRAM (see SRAM views and power). The drop in the chip grid up to the strap
ends comes on top of them and must be budgeted by the chip.

Clocks
======

``clk`` is the core clock, timed at 83.3 MHz (12.0 ns), and enters at
y = 661.30 um on the west edge. ``ring_clk`` is the 20 MHz ring clock,
asynchronous to ``clk``, with a small tree in the west region. In shift mode both
pins take the tester's 25 MHz clock.

The clock tree of the chip sees each clock pin as a sink with the insertion delay
below, measured from the pin to every register of the tile with the routed
parasitics of each corner (``make cp-clocks``). SRAMs and clock gates are not
counted as sinks. The last column gives the largest distance of a register on a
port path from the mean.

======== ====== ====== ======== ========= ======== ========= ==============
clock    corner sinks  min (ns) mean (ns) max (ns) skew (ns) port regs (ns)
======== ====== ====== ======== ========= ======== ========= ==============
clk      ss     10,350 3.328    3.540     3.689    0.361     0.127
clk      tt     10,350 1.894    2.033     2.105    0.211     0.052
clk      ff     10,350 1.298    1.390     1.437    0.139     0.036
ring_clk ss     189    2.365    2.374     2.382    0.018     0.007
ring_clk tt     189    1.353    1.359     1.365    0.012     0.007
ring_clk ff     189    0.908    0.917     0.922    0.014     0.009
======== ====== ====== ======== ========= ======== ========= ==============

The ``clk`` sinks include the 246 spare flip-flops. At ss the skew of 0.361 ns
meets the project's target of 0.5 ns, but the mean of 3.540 ns misses its target
of 3.5 ns by 0.040 ns (Millau-T1 specification, Release 2.0, compact outline,
Targets of the release). The specification's limits of 4.0 ns insertion and
0.7 ns skew are met, with the latest register at 3.689 ns. The clock report
marks the insertion delay as over 3.5 ns because it compares the latest register
with that figure, and it finds both limits met at every corner.

The 18 SRAM clock pins come through their port gates and see the clock at 3.342
to 3.790 ns at ss and 1.307 to 1.480 ns at ff. With them the skew is 0.462 ns at
ss and 0.182 ns at ff, within the 0.7 ns limit (``make cp-gate-checks``, GATE
CHECKS PASS in both modes at ss and ff). A clock gate in each SRAM wrapper drives
each macro clock pin, and 99 more gates stand in front of register groups that
load rarely. Nothing outside the tile sees them, and the chip sees one ``clk``
pin.

The chip should balance the ``clk`` pin as a sink whose own latency is the mean
insertion delay, 3.540 ns at ss, and the ``ring_clk`` pin at 2.374 ns. The
tile's port registers then see the clock together with the chip's registers,
which is where the port budgets of the Millau-T1 specification (Timing budget)
are counted from.

The timing models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, with a minimum period. A clock
tree tool that reads the models uses these figures, read here at a 0.1 ns edge at
the pin (``scripts/integration_tables.py timing`` on the release's models):

======== ====== ================== ================== ===================
clock    corner tree path min (ns) tree path max (ns) minimum period (ns)
======== ====== ================== ================== ===================
clk      ss     2.981              3.443              11.201
clk      ff     1.177              1.374              3.940
ring_clk ss     2.106              2.374              7.681
ring_clk ff     0.839              0.919              2.608
======== ====== ================== ================== ===================

The ss model's minimum period of 11.201 ns agrees within 0.002 ns with the
layout flow's worst routed setup slack of +0.801 ns, in functional mode at ss
(``make cp-routed-timing`` on the final database,
``build/compact/flow/final/reports/paths/``). The worst path is engine 0's MQ
loop, from ``loop_index2[3]`` to ``a_reg[14]``. A chip at 75 MHz has 2.132 ns
more of its period than that minimum.

Port timing
===========

Four timing models give the port timing against the clock edge at the tile's own
clock pin, one for each mode and corner:

======================================== ============ =====================================
model                                    corner       constraints
======================================== ============ =====================================
``views/compact/millau_t1_func_ss.lib``  ss_100C_1v60 ``views/compact/millau_t1_func.sdc``
``views/compact/millau_t1_func_ff.lib``  ff_n40C_1v95 ``views/compact/millau_t1_func.sdc``
``views/compact/millau_t1_shift_ss.lib`` ss_100C_1v60 ``views/compact/millau_t1_shift.sdc``
``views/compact/millau_t1_shift_ff.lib`` ff_n40C_1v95 ``views/compact/millau_t1_shift.sdc``
======================================== ============ =====================================

A chip times its functional mode with the functional models and its scan test
with the shift models. The SDC files are the tile's own constraints of each mode
at 12.0 ns, written from the final database. A chip at 75 MHz times the tile
through the models under its own 13.333 ns clock, since the models hold no
period. The tables give the worst figure of each port group over its pins and
over rise and fall. They are read from the models at a 0.1 ns clock edge and a
0.1 ns data edge, with the output loads of the constraints
(``scripts/integration_tables.py timing --lib`` on each pair in
``views/compact``, ``--mode func`` and ``--mode shift``). Other edges and loads
are in the models' tables.

Functional mode, inputs, with the largest pin capacitance of the group:

=========== ======== =========== =========== ============= ============= ============ ============
ports       clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
=========== ======== =========== =========== ============= ============= ============ ============
in_* inputs clk      5.3         5.0         1.625         0.441         2.501        1.007
out_ready   clk      4.0         3.9         0.766         0.128         1.690        0.762
ring_in_*   ring_clk 4.2         4.1         -0.067        -0.142        1.068        0.423
rst_n       clk      3.7         3.6         2.782         0.954         none         none
ring_rst_n  ring_clk 3.7         3.6         2.067         0.718         none         none
=========== ======== =========== =========== ============= ============= ============ ============

Functional mode, outputs, clock to output:

============= ======== ========= =========== =========== =========== ===========
ports         clock    load (fF) max ss (ns) max ff (ns) min ss (ns) min ff (ns)
============= ======== ========= =========== =========== =========== ===========
in_ready      clk      10        5.668       2.084       5.447       2.026
out_* outputs clk      20        6.094       2.252       4.965       1.898
ring_out_*    ring_clk 10        4.134       1.532       3.838       1.446
scan_out      clk      10        5.226       1.953       4.300       1.627
============= ======== ========= =========== =========== =========== ===========

The shift models add ``scan_en`` and ``scan_in``, which the functional models
leave without arcs because the functional constraints hold them low. Every other
figure of the shift models equals the functional one, since the port budgets are
the same in both modes and only the clock period differs:

============ ======== =========== =========== ============= ============= ============ ============
ports        clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
============ ======== =========== =========== ============= ============= ============ ============
scan_en      clk      3.8         3.7         8.287         2.745         2.346        1.002
scan_en      ring_clk 3.8         3.7         7.030         2.353         -2.438       -0.760
scan_in[7:1] clk      4.4         4.2         -1.388        -0.613        2.434        0.983
scan_in[0]   ring_clk 3.6         3.7         -0.068        -0.156        0.911        0.346
============ ======== =========== =========== ============= ============= ============ ============

``scan_in[0]`` feeds the ring node's chain, which the ``ring_clk`` pin clocks, and
``scan_en`` reaches registers of both clocks. The negative setup figures mean that
the data may arrive after the clock edge at the tile's pin, because the first
register sits behind the clock's insertion delay.

The ``in_*`` row covers ``in_valid``, ``in_data``, ``in_first``, ``in_last`` and
``in_band``, and the ``out_*`` row every output whose name starts with ``out_``.
The hold figures of the ``clk`` inputs are large because the tile's tree delays
the capture by its insertion delay. A chip tree that balances the ``clk`` pin as
suggested above launches the data that much later and takes the hold back. The
tile met its budgets with each input driven by a ``sky130_fd_sc_hd__buf_2``.

The reset pins need no timing against a clock, because each enters through its
own synchronizer. The constraints of both modes bound the path from each reset
pin to its synchronizer at 12.0 ns with ``set_max_delay -ignore_clock_latency``,
and the models' arcs on ``rst_n`` and ``ring_rst_n`` hold exactly that bound. The
model writer expresses any input check as a setup check against a clock pin, and
for these pins it subtracted the clock's insertion delay from the check, which the
bound does not count. The arcs are therefore rewritten from the tile's own check
(``scripts/model_bounds.py``): each row of the table takes the row at zero clock
slew, shifted by the insertion delay of the synchronizer's first register at zero
clock slew. A chip that times a reset pin with ``set_input_delay`` against the
clock, rather than under the bound, reads a check that is pessimistic by that
insertion delay:

========== ====== ==================== ================ ================
pin        corner insertion delay (ns) check, rise (ns) check, fall (ns)
========== ====== ==================== ================ ================
rst_n      ss     2.938                2.614            2.734
rst_n      ff     1.153                0.866            0.911
ring_rst_n ss     2.153                1.764            2.019
ring_rst_n ff     0.826                0.612            0.675
========== ====== ==================== ================ ================

The checks are those of the functional and the shift models alike, at zero clock
and data slew (``make cp-views``, ``build/compact/flow/views/work/bounds_*.txt``).

``check-model`` times the routed tile flat and through each of the four models
under the constraints of its mode, at its corner, and compares every port, the
reset pins included. The limits are 0.020 ns of optimism and 0.100 ns of
pessimism. The largest difference is 0.0087 ns, on the pessimistic side
(``out_data[4]``, at ss in both modes), and no port is more than 0.0015 ns
optimistic. The reset pins differ by 0.0009 ns or less, on the pessimistic side
(``build/compact/flow/views/model_vs_flat.txt``, MODEL PASS).

Input pin capacitance
---------------------

Every one of the 92 input pins meets one buffer within 25 um and presents at
most that buffer's pin plus 5 fF (``make cp-input-pins``, INPUT PINS PASS, 92 of
92). The data, control and scan inputs each meet a ``sky130_fd_sc_hd__buf_4``,
at most 16.3 um from the pin (``in_data[28]``), and no timing repair works
between the pin and that buffer. The clock pins meet the root of their trees.
The ``clk`` root, a ``clkinv_16``, stands 9.7 um from its pin, which presents
42.4 fF against the check's bound of 43.3 fF. The ``ring_clk`` root, a
``clkbuf_16``, stands 9.8 um from its pin, which presents 9.3 fF against a bound
of 12.5 fF. The pin capacitances of ``views/compact/millau_t1_func_ss.lib``
are:

================= ==== ==========
ports             pins cap (fF)
================= ==== ==========
in_* inputs       69   3.7 to 5.3
out_ready         1    4.0
ring_in_*         9    3.6 to 4.2
rst_n             1    3.7
ring_rst_n        1    3.7
scan_en           1    3.8
scan_in           8    3.6 to 4.4
clk               1    42.4
ring_clk          1    9.3
================= ==== ==========

The figures equal the model column of ``make cp-input-pins``
(``build/compact/input_pins.txt``).

Resets
======

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring node on
``ring_clk``. Both are active low and can be asserted and released at any time,
asynchronously to their clocks. Each pin passes through a two-flop synchronizer and
a third flop. The domain's logic is reset at the fourth clock edge, counting the
first edge that samples the pin low as the first (Millau-T1 interface, Resets).

========== ================ =====================================================
pin        domain           shortest low time
========== ================ =====================================================
rst_n      core, clk        8 cycles of clk, 96 ns at 12.0 ns, 106.7 ns at 75 MHz
ring_rst_n ring, ring_clk   8 cycles of ring_clk, 400 ns at 20 MHz
========== ================ =====================================================

The eight cycles also let every gated register group and every SRAM port see
reset edges through its clock gate, which also clears the macros' own chip-select
registers after power-on or a scan test (Millau-T1 specification, Clock gating).

At power-on both pins must be low, and ``rst_n`` must be released no earlier than
``ring_rst_n``. Until the ring's reset has acted, its handshake registers hold
random values, which the core would take as a control transfer. After power-on
each reset can be used alone at any time.

A core reset alone does the following:

- ``in_ready`` falls one cycle before the core's logic is reset, and
  ``out_valid`` falls with the reset. Blocks whose trailer has not been taken are
  lost.
- The tags restart from 0. The ring domain keeps running, ``CONTROL`` and
  ``ERRORS`` keep their values, and the counters read 0 once the first snapshot
  after the core's 16-cycle wait arrives.
- After the release ``in_ready`` stays low until the core holds the mask fixed
  for its first block, 0.35 to 0.43 us at 12.0 ns and 0.38 to 0.46 us at
  13.333 ns with ``ring_clk`` at 20 MHz, and up to 0.35 us more with a control
  transfer in flight (Millau-T1 interface, First block after a core reset). A
  ring master that needs a new mask for that block writes ``CONTROL`` and then
  reads ``STATUS``. If ``STATUS[8]`` reads 1, the write reaches the first block.
  If it reads 0, the write applies from the next block start after its transfer.

A ring reset alone does the following:

- ``ring_out_frame`` falls, and bytes that arrive during the reset are neither
  forwarded nor executed. A frame in transit is cut.
- ``CONTROL`` returns to 0x00000007 and ``ERRORS`` to 0, and after the release the
  reset value of ``CONTROL`` is sent to the core. The core keeps coding.
- The ring master must start no frame within four ``ring_clk`` cycles (200 ns) of
  the release, because the node drops the bytes sampled while its synchronizer
  releases.

``ID`` reads revision 2 in ``ID[11:8]``, as in releases 1.2 to 2.0, so software
cannot tell release 2.1 from them by the ID.

Codeword receiver
=================

Beats of different blocks interleave on the output, and the receiver collects them
by ``out_tag``. When a beat with ``out_first`` arrives under a tag, the receiver
must drop any unfinished codeword and pass records that it holds under that tag.
This matters after a core reset alone, because the tags restart from 0 while the
receiver may still hold the start of blocks that never finished (Millau-T1
interface, Output beats).

Scan
====

The tile has full scan on eight chains, from ``scan_in[i]`` to ``scan_out[i]``.
``scan_en`` is the scan enable and the test enable of every clock gate. It is
buffered inside the tile, and the chip drives it like any other input.

====== ========== =============================================================
chain  flops      notes
====== ========== =============================================================
0      1,287      holds the 189 ring_clk flops, with a lockup latch
                  (sky130_fd_sc_hd__dlxtn_1) where it passes into the clk flops
1 to 4 1,287 each
5 to 7 1,286 each
====== ========== =============================================================

The lengths are those of the chain list (``build/compact/flow/scan_chains.txt``)
on the final netlist. The 246 spare flip-flops stay outside the chains. The shift
simulation of that netlist shifts a pattern through all eight chains with no
mismatch, and leaves the spare flip-flops out of its count of scan flops by name
(``check-scan``, SCAN PASS).

The scan test runs at the tester's 25 MHz (40 ns), and the shift constraints
(``constraints/83mhz/shift.sdc``, ``views/compact/millau_t1_shift.sdc``) time all
of it: the load, the capture cycle and the unload. The protocol is:

- Both clock pins take the same edge of the tester's clock throughout, through
  the load, the capture cycle and the unload. The two clocks are then synchronous,
  and every path between them is timed at setup and hold.
- ``scan_en`` is high while the chains load and unload. Every clock gate is then
  open, the 18 SRAM port gates included, so every macro clock runs. A full load
  takes 1,287 shift cycles, 51.48 us at 25 MHz.
- For the capture edge ``scan_en`` is low. It must settle within 10 ns of the
  clock edge before the capture edge, counted from the mean clock arrival, and
  may change no earlier than that edge. The constraints give it 10 ns at the
  latest and 0 ns at the earliest. ``scan_in`` and ``scan_out`` have the same
  10 ns each way.
- In functional mode ``scan_en`` must be low.

Inside the tile ``scan_en`` reaches 11,031 SE pins and the test enables of the
117 clock gates through 725 buffers and inverters. ``make cp-shift-timing`` times
the scan test on the final netlist with its parasitics:

=================================== ====== ===================== =====================
class                               paths  setup ss / ff (ns)    hold ss / ff (ns)
=================================== ====== ===================== =====================
capture, ``ring_clk`` to ``clk``    7      +17.105 / +18.875     +0.951 / +0.254
capture, ``clk`` to ``ring_clk``    297    +18.901 / +25.805     +1.692 / +0.576
``scan_en``, all end points         10,410 +17.917 / +25.518     +0.604 / +0.134
clock gate enables (GATE and SCE)   234    +18.217 / +25.598     +1.132 / +0.341
whole mode                          .      +9.217 / +11.073      +0.451 / +0.114
=================================== ====== ===================== =====================

From the port, ``scan_en`` reaches its pins 0.779 to 10.839 ns later at ss
(0.268 to 3.832 ns at ff), with a slew of at most 0.754 ns at ss (0.362 ns at ff)
against the design limit of 1.5 ns.

In the capture cycle the paths from the ring node into the core see the capture
edge after their launch, and the layout's hold repair puts delay cells on them.
The worst of them, ``status_ack`` into its synchronizer, carries three, 1.57 ns
at ss, and keeps +0.951 ns of hold at ss
(``build/compact/flow/final/reports/shift_timing_ss_crossing_hold.txt``). The
figures assume that the tester's edge reaches both clock pins at the same time.
In the chip it may reach ``ring_clk`` at most 0.254 ns before ``clk`` and at most
0.576 ns after it at ff (0.951 and 1.692 ns at ss), the hold slacks of the two
capture directions.

SRAM views and power
====================

The kit's SRAM macros have a typical timing view only (TT_1p8V_25C), which every
corner uses. The constraints give the macros twice the cell derate of the logic
(10%), and sign-off marks every path through a macro as an estimate.

The kit has no characterized SRAM power either, so the sign-off limits count 6 mW
in each of the nine macros for power and IR. On the sign-off bench's workload at
tt and 12.0 ns the tile takes 118.82 mW (sign-off power), against the goal of
128.3 mW. The project's power breakdown splits it as below
(``scripts/power_breakdown.py``, ``make cp-power``):

================================== ======= =========
group                              mW      note
================================== ======= =========
macros, fixed (6 mW each)          54.000
macros, clock-pin internal         15.735  estimate
macros, leakage and pin switching  0.161
clock buffers, inverters and gates 6.333
registers                          19.117
combinational logic                3.268
clock nets                         9.838
data nets                          10.366
macros                             69.896
standard cells                     48.921
total                              118.817
================================== ======= =========

The standard cells stay under the project's target of 53.5 mW (POWER PASS).

The clock pins' energy of the macros comes from the views, which charge the same
energy on every clock edge, so the macros' share is an estimate. The standard
cells' figures come from characterized views. The 246 spare flip-flops take
every ``clk`` edge, so they add to the power of the registers and the clock
nets. The power at 75 MHz was not measured. The IR figures of the Supply section
rest on the same assumption.

Spare cells
===========

The tile carries 123 clusters of 11 spare cells, 1,353 cells in all, for later
metal-only changes. Their names begin with ``spare_c`` and the cluster number,
from ``spare_c00_tie`` to ``spare_c122_flop1``. They are placed fixed, every
input is tied low through the cluster's tie cell, and every output is left open.
The two spare flip-flops of each cluster sit on leaf nets of the free ``clk``
tree, outside the clock gates, with D, SCD and SCE tied low, so the ``clk`` pin
clocks 10,350 registers, 246 of them spares.

Each cluster holds a tie cell (``conb_1``), a ``nand2_2``, a ``nor2_2``, two
``inv_2``, a ``mux2_2``, an ``xor2_2``, an ``a21oi_2``, a ``clkbuf_4`` and two
scan flip-flops (``sdfxtp_1``). The instances are named by cluster and role,
``spare_cNN_tie``, ``_nand2``, ``_nor2``, ``_inv0``, ``_inv1``, ``_mux2``,
``_xor2``, ``_a21oi``, ``_clkbuf``, ``_flop0`` and ``_flop1``, and the tie net is
``spare_cNN_tie_lo``. The cells stand fixed east of the cluster's anchor, in its
row and up to two rows above it (Millau-T1 specification, Release 2.0, compact
outline, Spare cells).

``make cp-spares`` finds every cluster complete, fixed and unchanged since the
floorplan, its inputs on its tie net and its outputs open, every spare
flip-flop on a leaf net of the free tree and none on a scan chain. Every one of
the 58,450 logic cells lies within 150 um of a complete cluster
(``build/compact/spares.txt``, SPARES PASS).

The clusters by region:

================== ========
region             clusters
================== ========
central band       46
pocket, engine 0   11
pocket, engine 1   8
pocket, engine 2   11
row end, west      7
row end, east      3
outer strip, south 9
outer strip, north 12
channel            16
================== ========

The table below gives each cluster's anchor, the point from which the
floorplan packs its cells eastward, as the floorplan wrote it
(``build/compact/flow/spares.txt``). The region is that of the anchor on the
floorplan of Outline and pins. We take the central band first,
then the row ends, the pockets, and the outer strips below y = 51.68 um and
above y = 1,270.24 um. Every other anchor lies in the 40 um
channels around the macros. The regions are those of the release's global-route
usage table (``make cp-congestion``).

========== ======= ======= ==================
cluster    x (um)  y (um)  region
========== ======= ======= ==================
spare_c00  279.68  10.88   outer strip, south
spare_c01  540.04  10.88   outer strip, south
spare_c02  739.68  10.88   outer strip, south
spare_c03  1279.72 10.88   pocket, engine 0
spare_c04  1540.08 10.88   outer strip, south
spare_c05  1799.98 10.88   outer strip, south
spare_c06  1979.84 10.88   outer strip, south
spare_c07  2519.88 10.88   pocket, engine 1
spare_c08  2779.78 10.88   outer strip, south
spare_c09  3039.68 10.88   outer strip, south
spare_c10  3220.00 10.88   outer strip, south
spare_c11  3619.74 10.88   pocket, engine 2
spare_c12  3448.62 108.80  pocket, engine 2
spare_c13  3848.82 108.80  pocket, engine 2
spare_c14  955.42  119.68  pocket, engine 0
spare_c15  2202.02 119.68  pocket, engine 1
spare_c16  1075.48 130.56  pocket, engine 0
spare_c17  3628.48 130.56  pocket, engine 2
spare_c18  59.80   141.44  row end, west
spare_c19  99.82   141.44  row end, west
spare_c20  2081.96 141.44  channel
spare_c21  2341.86 141.44  pocket, engine 1
spare_c22  2581.98 141.44  pocket, engine 1
spare_c23  3688.74 141.44  pocket, engine 2
spare_c24  3448.62 195.84  pocket, engine 2
spare_c25  955.42  206.72  pocket, engine 0
spare_c26  1215.32 228.48  pocket, engine 0
spare_c27  1335.38 228.48  pocket, engine 0
spare_c28  1055.70 261.12  pocket, engine 0
spare_c29  3868.60 315.52  pocket, engine 2
spare_c30  3448.62 337.28  pocket, engine 2
spare_c31  955.42  348.16  pocket, engine 0
spare_c32  2202.02 348.16  pocket, engine 1
spare_c33  2501.94 348.16  pocket, engine 1
spare_c34  1235.56 391.68  pocket, engine 0
spare_c35  3648.72 391.68  pocket, engine 2
spare_c36  2402.12 402.56  pocket, engine 1
spare_c37  59.80   413.44  row end, west
spare_c38  107.64  413.44  channel
spare_c39  2402.12 424.32  pocket, engine 1
spare_c40  3668.50 435.20  pocket, engine 2
spare_c41  139.84  478.72  channel
spare_c42  580.06  478.72  channel
spare_c43  1559.86 478.72  channel
spare_c44  2800.02 478.72  channel
spare_c45  920.00  489.60  pocket, engine 0
spare_c46  1339.98 500.48  pocket, engine 0
spare_c47  3539.70 500.48  pocket, engine 2
spare_c48  839.96  511.36  central band
spare_c49  1880.02 511.36  central band
spare_c50  2040.10 511.36  central band
spare_c51  2300.00 511.36  central band
spare_c52  2579.68 511.36  central band
spare_c53  3119.72 511.36  central band
spare_c54  3279.80 511.36  central band
spare_c55  3840.08 511.36  central band
spare_c56  1080.08 533.12  central band
spare_c57  1540.08 554.88  central band
spare_c58  359.72  576.64  central band
spare_c59  1779.74 576.64  central band
spare_c60  3019.90 576.64  central band
spare_c61  599.84  598.40  central band
spare_c62  139.84  609.28  central band
spare_c63  1559.86 609.28  central band
spare_c64  2800.02 609.28  central band
spare_c65  3880.10 609.28  central band
spare_c66  839.96  696.32  central band
spare_c67  1179.90 696.32  central band
spare_c68  1299.96 696.32  central band
spare_c69  2080.12 696.32  central band
spare_c70  2420.06 696.32  central band
spare_c71  2540.12 696.32  central band
spare_c72  3319.82 696.32  central band
spare_c73  3380.08 707.20  central band
spare_c74  3699.78 707.20  central band
spare_c75  419.98  718.08  central band
spare_c76  1719.94 718.08  central band
spare_c77  2139.92 718.08  central band
spare_c78  1179.90 739.84  central band
spare_c79  2420.06 739.84  central band
spare_c80  3680.00 750.72  central band
spare_c81  580.06  761.60  central band
spare_c82  1019.82 761.60  central band
spare_c83  1880.02 761.60  central band
spare_c84  2259.98 761.60  central band
spare_c85  3119.72 761.60  central band
spare_c86  3499.68 761.60  central band
spare_c87  319.70  783.36  central band
spare_c88  1359.76 783.36  central band
spare_c89  1620.12 783.36  central band
spare_c90  2599.92 783.36  central band
spare_c91  2859.82 783.36  central band
spare_c92  3119.72 783.36  central band
spare_c93  819.72  805.12  central band
spare_c94  59.80   816.00  row end, west
spare_c95  3888.84 859.52  row end, east
spare_c96  3911.84 903.04  row end, east
spare_c97  59.80   913.92  row end, west
spare_c98  2081.04 946.56  channel
spare_c99  3327.64 946.56  channel
spare_c100 1354.24 1055.36 channel
spare_c101 2600.84 1055.36 channel
spare_c102 834.44  1077.12 channel
spare_c103 59.80   1164.16 row end, west
spare_c104 99.82   1164.16 row end, west
spare_c105 3891.60 1164.16 row end, east
spare_c106 2081.04 1218.56 channel
spare_c107 3327.64 1218.56 channel
spare_c108 2081.04 1229.44 channel
spare_c109 2600.84 1229.44 channel
spare_c110 3851.58 1262.08 channel
spare_c111 279.68  1272.96 outer strip, north
spare_c112 540.04  1272.96 outer strip, north
spare_c113 799.94  1272.96 outer strip, north
spare_c114 1059.84 1272.96 outer strip, north
spare_c115 1319.74 1272.96 outer strip, north
spare_c116 1580.10 1272.96 outer strip, north
spare_c117 1840.00 1272.96 outer strip, north
spare_c118 2340.02 1272.96 outer strip, north
spare_c119 2619.70 1272.96 outer strip, north
spare_c120 2880.06 1272.96 outer strip, north
spare_c121 3079.70 1272.96 outer strip, north
spare_c122 3579.72 1272.96 outer strip, north
========== ======= ======= ==================

A metal-only change uses a spare where it stands. The change takes the inputs
it needs off the tie net and wires them and the output into the changed logic.
The cell keeps its place and its type, so the base layers stay as they are and
the chip keeps its base masks. Only the metal and via layers of the tile
change. The change's frozen table keeps the base layers with no exception
(Millau-T1 specification, Release 2.0, compact outline, Spare cells). A used
spare flip-flop keeps its clock leaf, and unless the change also stitches it
in, it stays off the scan chains.

Views
=====

=============== ============================================= =============== ==============================================
view            file                                          built by        content
=============== ============================================= =============== ==============================================
GDS             final/millau_t1.gds                           make cp-finish  full layout, the kit's SRAM layouts merged
netlist         final/millau_t1.v                             make cp-finish  scan-stitched, without fill and tap cells
powered netlist final/millau_t1_power.v                       make cp-finish  with VDD and VSS, tap cells included
SPEF            final/millau_t1_ss.spef, millau_t1_ff.spef    make cp-finish  maximum RC for ss, minimum RC for ff
abstract LEF    views/compact/millau_t1.lef                   make cp-views   pins, straps and open reserved tracks
Liberty         views/compact/millau_t1_func_ss.lib, _func_ff make cp-views   functional and shift mode at ss and ff
                .lib, _shift_ss.lib, _shift_ff.lib
SDC             views/compact/millau_t1_func.sdc, _shift.sdc  make cp-views   both modes at 12.0 ns, written from the final
                                                                              database
=============== ============================================= =============== ==============================================

``make cp-finish`` writes the ``final/`` files under ``build/compact/flow``, with
a typical SPEF (nominal RC) as well, and ``make cp-views`` writes the small views
under ``build/compact/flow/views``, together with the SHA-256 sums of the GDS,
both netlists and both SPEF files (``SHA256SUMS``). ``make cp-copy-views``
copies the small views to ``views/compact``, where they are kept under version
control, and the sign-off configuration compares them with fresh builds. The
release notes list the sums. ``check-abstract`` and ``check-model`` check the
abstract and the models against the layout.

The views of the withdrawn releases stay under ``views/``, ``views/83mhz``,
``views/83mhz_low_power``, ``views/release_1_1``, ``views/release_1_2`` and
``views/release_2_0`` for their records, and no chip should take them.

Waivers and open items
======================

Release 2.1 is signed off with SIGNOFF PASS: setup slack +0.801 ns (func, ss,
engine 0's MQ loop), hold slack +0.114 ns (ff), DRC with 0 markers and LVS clean
(Millau-T1 release notes, Release 2.1). The items below stay open or are waived,
each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - item
     - figure
     - source
   * - SRAM address slew at ss, waived (``[[timing.macro_pin]]``)
     - The 156 address pins (``addr0``, ``addr1``) see 28.7 to 32.0 ps at tt,
       where the macro views are characterized, within their 40 ps limit, and
       43.1 to 48.1 ps at ss, which no kit cell betters. Sign-off holds them to
       the design-wide limit of 1.5 ns in place of the view's 40 ps. The mask
       pins are tied.
     - ``sram-slew`` (tt and ss), sign-off electrical
   * - Clock insertion
     - The mean insertion at ss is 3.540 ns, over the project's own target of
       3.5 ns and under the 4.0 ns limit.
     - ``make cp-clocks``
   * - ``STATUS[8]`` at a 10 MHz ``ring_clk``
     - ``STATUS[8]`` first reads 1 up to 399.9 ns after E4 at 12.0 ns and
       397.7 ns at 13.333 ns, against the interface's 250 ns, which holds for a
       ``ring_clk`` of 16 MHz or faster. The core's 16-cycle wait holds at
       10 MHz.
     - ``make cp-first-mask``, run slow_ring, a listed miss
   * - Reserved track on the east die edge
     - The abstract's met4 obstruction reaches x = 3,965.66 um, so it covers
       the inner 0.15 um of a chip wire on track k = 862. The layout keeps that
       track empty.
     - ``views/compact/millau_t1.lef``, ``check-rules``
   * - FIFO stalls at Laplacian mean 1000
     - The coder stalls on a full FIFO for 728 of 69,632 cycles (1.05%) at the
       unit bench's seed, and for 0.97% to 1.39% over seeds 1 to 8 (mean 1.17%),
       against an aim of under 1%. The workload at mean 400 gives
       29.36 Msample/s against the goal of 28.9.
     - sign-off pending list, ``make -C tests/unit/coder stalls``, sign-off
       goals
   * - Typical-only SRAM views
     - Every path through a macro is an estimate with a 10% derate.
     - sign-off slack
   * - SRAM power
     - 6 mW in each macro and the views' clock-pin energy, 69.9 mW of the
       118.82 mW. Power and IR are estimates.
     - sign-off limits (power), sign-off power, ``make cp-power``
   * - Checks not made
     - DRC did not check density. DRC and LVS treat the SRAMs as black boxes,
       and the merged GDS holds the kit's own SRAM layout.
     - sign-off drc and lvs notes
