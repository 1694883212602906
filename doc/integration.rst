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

Every figure below names the command, view or run that gives it. Figures marked
"sign-off" come from the sign-off run of release 1.2.1, whose layout is that of
release 1.2, the functional ECO on release 1.1's layout (both modes at ss, tt and
ff, Millau-T1 release notes), and the views are those under ``views/``, which
``make eco1-views`` builds from the same final database. The other figures come from the commands named beside them
on that database. The ECO changed cells around the ring node only, so figures of
the grid, pins and tracks are those of release 1.1's layout, which the ECO's
frozen check shows unchanged. The 83 MHz grade, release 1.3, has the same
outline, pins, grid and tracks; its own figures are in 83 MHz speed grade, from
its sign-off run and the commands named there on its final database.
Release 1.4, the 83 MHz grade with lower power, is a drop-in part for release
1.3. Its figures come from its own final database and the sign-off checks run
on it, and are in Release 1.4, lower power at 83 MHz.

Outline and pins
================

The die is 4,416.22 um by 1,486.08 um, with its origin at the south-west corner.
The abstract has the same outline as the layout (``make check-abstract``, outline
PASS).

All 174 signal pins are met3 rectangles of 0.8 um by 0.3 um at the die edge, 100
on the west edge and 74 on the east edge, at least 1.36 um apart. They lie in the
band between the two macro rows. The pin placer ordered the bits of each bus to
suit the logic inside, not by bit index. The chip must therefore take the position
of each bit from the abstract. The tables give each bus's span and each single pin's centre,
from south to north (``scripts/integration_tables.py pins`` on
``views/millau_t1.lef``).

West edge, 100 pins:

================= ====== ==== ================
pin               dir    bits y (um)
================= ====== ==== ================
scan_in[7:0]      input  8    508.98 to 518.50
ring_clk          input  1    576.98
ring_in_data[7:0] input  8    578.34 to 591.94
ring_in_frame     input  1    600.10
ring_rst_n        input  1    613.70
scan_out[7:0]     output 8    666.74 to 858.50
rst_n             input  1    712.98
scan_en           input  1    717.06
in_valid          input  1    718.42
in_ready          output 1    719.78
in_last           input  1    721.14
in_first          input  1    722.50
in_data[63:0]     input  64   723.86 to 813.62
in_band[1:0]      input  2    725.22 to 727.94
clk               input  1    742.90
================= ====== ==== ================

East edge, 74 pins:

===================== ====== ==== ================
pin                   dir    bits y (um)
===================== ====== ==== ================
ring_out_data[7:0]    output 8    578.34 to 600.10
ring_out_frame        output 1    604.18
out_valid             output 1    670.82
out_tag[7:0]          output 8    672.18 to 757.86
out_last              output 1    673.54
out_keep[3:0]         output 4    674.90 to 681.70
out_ready             input  1    676.26
out_pass_valid        output 1    677.62
out_pass_length[15:0] output 16   683.06 to 748.34
out_first             output 1    687.14
out_data[31:0]        output 32   688.50 to 740.18
===================== ====== ==== ================

Seven bits of ``scan_out`` lie between 666.74 and 674.90 um, and ``scan_out[1]``
stands alone at 858.50 um. Each pin in the abstract carries its antenna figures
(gate area and partial metal areas) for the antenna check of the chip.

No signal of the tile is routed above met4. The abstract obstructs li1 to met3
over the whole outline and met4 everywhere except on the reserved tracks. On met5
it has the supply straps as pins and three short VSS pieces as obstructions, at
y = 13.70 to 16.90 um below the south macro row. The rest of met5 is free.

Placement and reserved tracks
=============================

The chip's north-south routes cross the tile on reserved met4 tracks, 0.3 um wide,
at x = 0.46 + 4.6 k um from the tile's west die edge (k = 0 to 959). The tile keeps
them empty outside its nine SRAM outlines. The rule script finds no met4 shape on
any of the 960 tracks outside the macros (``make check-rules``, reserved tracks
PASS on the final database).

The abstract leaves each track open as a band of 0.9 um, the track with 0.3 um of
spacing on each side, cut out of its met4 obstruction. It closes the bands only
over the SRAM outlines. ``make check-abstract`` confirms that all 960 tracks are
open everywhere outside the SRAMs and that the 224 met4 shapes of the layout inside
the bands all lie under an SRAM obstruction.

Where no macro stands in either row, a track is open over the whole height of the
tile. That holds for 204 tracks, in the west and east regions and in the six 40 um
channels between macro columns. Over a data SRAM column a track is open below the
south row, in the central band and above the north row. Over a state SRAM column,
which has no macro in the south row, it is open from the south edge up to the state
SRAM and again above it.

================== ====== ====================================================
x (um)             tracks open in y (um)
================== ====== ====================================================
0.46 to 363.86     80     whole height
368.46 to 1044.66  148    0.00 to 51.68, 468.22 to 1016.90, 1433.44 to 1486.08
1049.26 to 1090.66 10     whole height
1095.26 to 1569.06 104    0.00 to 1035.94, 1433.44 to 1486.08
1573.66 to 1610.46 9      whole height
1615.06 to 2291.26 148    0.00 to 51.68, 468.22 to 1016.90, 1433.44 to 1486.08
2295.86 to 2337.26 10     whole height
2341.86 to 2815.66 104    0.00 to 1035.94, 1433.44 to 1486.08
2820.26 to 2857.06 9      whole height
2861.66 to 3537.86 148    0.00 to 51.68, 468.22 to 1016.90, 1433.44 to 1486.08
3542.46 to 3583.86 10     whole height
3588.46 to 4062.26 104    0.00 to 1035.94, 1433.44 to 1486.08
4066.86 to 4411.86 76     whole height
================== ====== ====================================================

The table comes from ``scripts/integration_tables.py tracks`` on the abstract.

The chip's reserved grid must have the same 4.6 um pitch, and the tile must be
placed with its west die edge 0.46 um west of a grid track, so that every tile
track lies on a chip track. The tile must not be mirrored left-right (MY or R180).
Mirrored, its tracks would lie at x = 4.36 + 4.6 k um from the new west edge, off
the grid, and the west and east pins would change edges. A north-south flip (MX)
keeps the tracks but moves every pin and strap to 1,486.08 - y, and only R0 has been
built and checked.

Supply
======

The tile has one supply pair, ``VDD`` and ``VSS``. The SRAMs' ``vccd1`` and
``vssd1`` are joined to them inside the tile. The grid has met1 rails, met4
stripes (1.6 um wide at a 92 um pitch, each midway between two reserved tracks)
and met5 straps. Only the met5 straps are pins.

The straps are 3.2 um wide and run east-west over the whole width, x = 0 to
4,416.22 um, across the macros. ``VDD`` and ``VSS`` straps alternate 30 um apart,
and each net has a 60 um pitch.

====== ====== ============================== =========
net    straps strap centres, y (um)          width (um)
====== ====== ============================== =========
VDD    25     25.88 + 60 k, k = 0 to 24      3.2
VSS    24     55.88 + 60 k, k = 0 to 23      3.2
====== ====== ============================== =========

These are the abstract's ``VDD`` and ``VSS`` pins (``make check-abstract``, supply
pins PASS with 25 and 24 straps).

The chip must connect its grid to every strap at both its west and its east end.
The IR analysis takes ideal supplies at 98 feed points, one on each strap's centre
line 1.6 um inside each end (x = 1.60 um and x = 4,414.62 um), 50 on ``VDD`` and 48
on ``VSS``. ``scripts/power_sources.py`` writes these points from the final layout
into ``signoff/power_sources.toml``, which the sign-off configuration reads.

With that feed the static drop inside the tile is:

====== =============== ================================================= =====
rail   worst drop      worst point, x and y (um)                         limit
====== =============== ================================================= =====
VDD    0.87% (15.6 mV) 2,578.7 and 1,234.7, engine 1 state SRAM          3%
VSS    0.98% (17.6 mV) 1,954.0 and 1,225.2, engine 1 north data SRAM     3%
====== =============== ================================================= =====

The figures are sign-off ir at the workload's tt power of 141.0 mW, with 6 mW in
each SRAM (see SRAM views and power). The drop in the chip grid up to the strap
ends comes on top of them and must be budgeted by the chip.

Clocks
======

``clk`` is the 75 MHz core clock (83.3 MHz in the 83 MHz grade, whose figures
follow in 83 MHz speed grade) and enters at y = 742.90 um on the west edge.
``ring_clk`` is the 20 MHz ring clock, asynchronous to ``clk``, with a small tree
in the west region. In shift mode both pins take the tester's 25 MHz clock.

The clock tree of the chip sees each clock pin as a sink with the insertion delay below,
measured from the pin to every register of the tile with the routed parasitics of
each corner. SRAMs and clock gates are not counted as sinks. The last column gives
the largest distance of a register on a port path from the mean.

======== ====== ====== ======== ========= ======== ========= ===============
clock    corner sinks  min (ns) mean (ns) max (ns) skew (ns) port regs (ns)
======== ====== ====== ======== ========= ======== ========= ===============
clk      ss     10,086 2.916    3.097     3.246    0.330     0.134
clk      tt     10,086 1.649    1.736     1.811    0.163     0.073
clk      ff     10,086 1.111    1.175     1.223    0.112     0.047
ring_clk ss     189    1.434    1.490     1.512    0.077     0.056
ring_clk tt     189    0.815    0.854     0.866    0.051     0.040
ring_clk ff     189    0.555    0.588     0.595    0.040     0.033
======== ====== ====== ======== ========= ======== ========= ===============

The table is the output of ``make clocks``. The sign-off clocks check, which
reads 10,287 clock pins, gives a mean arrival of 3.108 ns and a skew of 0.351 ns
at ss. The registers on the functional ports lie within 0.140 ns of the mean at
ss; in shift mode, where ``scan_en`` reaches every register, all lie within
0.202 ns. The specification limits the insertion delay to 4.0 ns and the skew
to 0.7 ns at ss, and both are met, as are the project's own targets of 3.5 ns and
0.5 ns. The chip should balance the tile's ``clk`` pin as a sink whose own
latency is the mean insertion delay. The tile's
port registers then see the clock together with the chip's registers, which is
where the port budgets of the Millau-T1 specification (Timing budget) are counted
from.

The timing models carry the tree as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on each clock pin, with a minimum period. A clock tree
tool that reads the models uses these figures, read here at a 0.1 ns edge at the
pin (``scripts/integration_tables.py timing``):

======== ====== ================== ================== ===================
clock    corner tree path min (ns) tree path max (ns) minimum period (ns)
======== ====== ================== ================== ===================
clk      ss     2.526              3.265              12.561
clk      ff     0.968              1.304              4.279
ring_clk ss     1.114              1.295              8.328
ring_clk ff     0.455              0.534              2.851
======== ====== ================== ================== ===================

Port timing
===========

Four timing models give the port timing against the clock edge at the tile's own
clock pin, one for each mode and corner:

================================ ============ ==================================
model                            corner       constraints
================================ ============ ==================================
``views/millau_t1_func_ss.lib``  ss_100C_1v60 ``views/millau_t1_func.sdc``
``views/millau_t1_func_ff.lib``  ff_n40C_1v95 ``views/millau_t1_func.sdc``
``views/millau_t1_shift_ss.lib`` ss_100C_1v60 ``views/millau_t1_shift.sdc``
``views/millau_t1_shift_ff.lib`` ff_n40C_1v95 ``views/millau_t1_shift.sdc``
================================ ============ ==================================

A chip times its functional mode with the functional models and its scan test
with the shift models, each under the constraints of the same mode. The tables
give the worst figure of each port group over its pins and over rise and fall.
They are read from the models at a 0.1 ns clock edge and a 0.1 ns data edge, with
the output loads of the constraints (``scripts/integration_tables.py timing
--mode func`` and ``--mode shift``). Other edges and loads are in the models'
tables.

Functional mode, inputs, with the largest pin capacitance of the group:

=========== ======== =========== =========== ============= ============= ============ ============
ports       clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
=========== ======== =========== =========== ============= ============= ============ ============
in_* inputs clk      55.3        47.9        2.148         0.556         1.894        0.803
out_ready   clk      3.8         3.6         2.096         0.585         1.216        0.540
ring_in_*   ring_clk 3.7         3.6         1.626         0.433         -0.190       0.003
rst_n       clk      3.0         3.0         1.522         0.494         none         none
ring_rst_n  ring_clk 3.6         3.6         0.691         0.204         none         none
=========== ======== =========== =========== ============= ============= ============ ============

Functional mode, outputs, clock to output:

============= ======== ========= =========== =========== =========== ===========
ports         clock    load (fF) max ss (ns) max ff (ns) min ss (ns) min ff (ns)
============= ======== ========= =========== =========== =========== ===========
in_ready      clk      10        4.865       1.723       4.767       1.698
out_* outputs clk      20        5.606       1.998       4.555       1.666
ring_out_*    ring_clk 10        4.880       1.682       3.931       1.398
scan_out      clk      10        4.563       1.606       4.069       1.507
============= ======== ========= =========== =========== =========== ===========

The shift models add ``scan_en`` and ``scan_in``, which the functional models
leave without arcs because the functional constraints hold them low. Every other
figure of the shift models equals the functional one, since the port budgets are
the same in both modes and only the clock period differs:

============ ======== =========== =========== ============= ============= ============ ============
ports        clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
============ ======== =========== =========== ============= ============= ============ ============
scan_en      clk      3.4         3.4         5.968         1.994         1.451        0.592
scan_en      ring_clk 3.4         3.4         5.358         1.773         0.449        0.211
scan_in[7:1] clk      4.8         4.5         -0.976        -0.452        1.834        0.728
scan_in[0]   ring_clk 3.5         3.5         -0.201        -0.152        0.603        0.293
============ ======== =========== =========== ============= ============= ============ ============

``scan_in[0]`` feeds the ring node's chain, which the ``ring_clk`` pin clocks, and
``scan_en`` reaches registers of both clocks. The negative setup figures of
``scan_in`` mean that the data may arrive after the clock edge at the tile's pin,
because the chain's first register sits behind the clock's insertion delay.

The ``in_*`` row covers ``in_valid``, ``in_data``, ``in_first``, ``in_last`` and
``in_band``, and the ``out_*`` row every output whose name starts with ``out_``.
The hold figures of the ``clk`` inputs are large because the tile's tree delays
the capture by its insertion delay. A chip tree that balances the ``clk`` pin as
suggested above launches the data that much later and takes the hold back. Of the
inputs, 22 ``in_data`` pins present more than 20 fF, up to 55.3 fF on
``in_data[17]`` at ss. The tile met its budgets with each input driven by a
``sky130_fd_sc_hd__buf_2``.

The reset pins need no timing against a clock, because each enters through its
own synchronizer. The constraints of both modes bound the path from each reset
pin to its synchronizer at 13.3 ns with ``set_max_delay -ignore_clock_latency``,
and the models' arcs on ``rst_n`` and ``ring_rst_n`` hold exactly that bound. Read
under the same ``set_max_delay`` command, they give the latest arrival of the
routed tile within 0.001 ns. The model writer expresses any input check as a
setup check against a clock pin, and for these pins it subtracted the clock's
insertion delay from the check, which the bound does not count. The arcs are
therefore rewritten from the tile's own check (``scripts/model_bounds.py``): each
row of the table takes the row at zero clock slew, shifted by the insertion delay
of the synchronizer's first register at zero clock slew. A chip that times a
reset pin with ``set_input_delay`` against the clock, rather than under the bound,
reads a check that is pessimistic by that insertion delay:

========== ====== ==================== ================ ================
pin        corner insertion delay (ns) check, rise (ns) check, fall (ns)
========== ====== ==================== ================ ================
rst_n      ss     2.677                1.473            1.272
rst_n      ff     1.002                0.466            0.393
ring_rst_n ss     1.044                0.645            0.459
ring_rst_n ff     0.410                0.188            0.132
========== ====== ==================== ================ ================

The checks are those of the functional and the shift models alike, at zero clock
and data slew, from the views of release 1.2.1 (``make eco1-views``,
``build/eco1/flow/views/work/bounds_*.txt``).

``make check-model`` times the routed tile flat and through each of the four
models under the constraints of its mode, at its corner, and compares every port,
the reset pins included. The limits are 0.020 ns of optimism and 0.100 ns of
pessimism. The largest difference is 0.0066 ns at ss (``scan_out[5]``) and
0.0025 ns at ff (``in_data[34]`` and ``scan_out[7]``) in both modes. The reset
pins differ by 0.0009 ns or less, on the pessimistic side
(``build/eco1/flow/views/model_vs_flat.txt``, MODEL PASS).

Resets
======

``rst_n`` resets the core on ``clk`` and ``ring_rst_n`` the ring node on
``ring_clk``. Both are active low and can be asserted and released at any time,
asynchronously to their clocks. Each pin passes through a two-flop synchronizer and
a third flop. The domain's logic is reset at the fourth clock edge, counting the
first edge that samples the pin low as the first (Millau-T1 interface, Resets).

========== ================ ===========================================
pin        domain           shortest low time
========== ================ ===========================================
rst_n      core, clk        8 cycles of clk, 106.7 ns at 75 MHz
ring_rst_n ring, ring_clk   8 cycles of ring_clk, 400 ns at 20 MHz
========== ================ ===========================================

The eight cycles also let every gated register group see reset edges through its
clock gate (Millau-T1 specification, Clock gating).

At power-on both pins must be low, and ``rst_n`` must be released no earlier than
``ring_rst_n``. Until the ring's reset has acted, its handshake registers hold
random values, which the core would take as a control transfer. After power-on
each reset can be used alone at any time.

A core reset alone does the following:

- ``in_ready`` falls one cycle before the core's logic is reset, and
  ``out_valid`` falls with the reset. Blocks whose trailer has not been taken are
  lost.
- The tags restart from 0. The ring domain keeps running, ``CONTROL`` and
  ``ERRORS`` keep their values, and the counters read 0 once the next snapshot
  arrives.
- After the release ``in_ready`` stays low until the core holds the mask fixed
  for its first block, about 0.5 us (Millau-T1 interface, First block after a
  core reset). A ring master that needs a new mask for that block writes
  ``CONTROL`` and then reads ``STATUS``. If ``STATUS[8]`` reads 1, the write
  reaches the first block. If it reads 0, the write applies from the next block
  start after its transfer. This rule holds where ``ID[11:8]`` reads 2 or more
  (release 1.2 on).

A ring reset alone does the following:

- ``ring_out_frame`` falls, and bytes that arrive during the reset are neither
  forwarded nor executed. A frame in transit is cut.
- ``CONTROL`` returns to 0x00000007 and ``ERRORS`` to 0, and after the release the
  reset value of ``CONTROL`` is sent to the core. The core keeps coding.
- The ring master must start no frame within four ``ring_clk`` cycles (200 ns) of
  the release, because the node drops the bytes sampled while its synchronizer
  releases.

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
0      1,285      holds the 189 ring_clk flops, with a lockup latch
                  (sky130_fd_sc_hd__dlxtn_1) where it passes into the clk flops
1, 2   1,285 each
3 to 7 1,284 each
====== ========== =============================================================

The lengths are those of the ECO's chain list (``build/eco1/flow/scan_chains.txt``)
on its final netlist. The shift simulation of that netlist shifts a pattern
through all eight chains with no mismatch (``make check-scan``, SCAN PASS).

The scan test runs at the tester's 25 MHz (40 ns), and the shift constraints
(``constraints/shift.sdc``, ``views/millau_t1_shift.sdc``) time all of it: the
load, the capture cycle and the unload. The protocol is:

- Both clock pins take the same edge of the tester's clock throughout, through
  the load, the capture cycle and the unload. The two clocks are then synchronous,
  and every path between them is timed at setup and hold.
- ``scan_en`` is high while the chains load and unload; every clock gate is then
  open. A full load takes 1,285 shift cycles, 51.40 us at 25 MHz.
- For the capture edge ``scan_en`` is low. It must settle within 10 ns of the
  clock edge before the capture edge, counted from the mean clock arrival, and
  may change no earlier than that edge: the constraints give it 10 ns at the
  latest and 0 ns at the earliest. ``scan_in`` and ``scan_out`` have the same
  10 ns each way.
- In functional mode ``scan_en`` must be low.

Inside the tile ``scan_en`` reaches 10,275 SE pins and the test enables of the 12
clock gates through 707 buffers and inverters. ``make shift-timing`` times the
scan test on the final netlist with its parasitics:

=================================== ====== ===================== =====================
class                               paths  setup ss / ff (ns)    hold ss / ff (ns)
=================================== ====== ===================== =====================
capture, ``ring_clk`` to ``clk``    7      +18.834 / +19.476     +1.505 / +0.501
capture, ``clk`` to ``ring_clk``    297    +21.265 / +26.688     +1.988 / +0.670
``scan_en`` to SE and test enables  10,287 +20.710 / +26.489     +1.073 / +0.324
clock gate enables (GATE and SCE)   24     +20.963 / +26.523     +2.157 / +0.686
=================================== ====== ===================== =====================

On release 1.1's layout, sign-off's own extraction gave a little less hold on
two rows than this script: +1.416 and +0.441 ns on the capture paths from
``ring_clk`` into ``clk`` at ss and ff, and +1.023 and +0.311 ns on the
``scan_en`` paths. On release 1.2 the sign-off run gives +0.486 ns (ss) and
+0.125 ns (ff) of hold over the whole shift mode; its figures by class were not
read out.

From the port, ``scan_en`` reaches its pins 0.360 to 7.949 ns later at ss
(0.123 to 2.834 ns at ff), with a slew of at most 1.028 ns at ss (0.492 ns at ff)
against the design limit of 1.5 ns. Of the 40 ns period, the 10 ns budget and the
latest pin leave more than 20 ns before the capture edge at ss.

The ring tree reaches its registers 1.6 ns before the core tree at ss, so in the
capture cycle the six paths from the ring node into the core see the capture edge
after their launch. The layout's hold repair puts three to five delay cells on each
(2.2 to 2.6 ns at ss); their hold slack is given above, and their functional bound
of 13.3 ns keeps at least 8.55 ns of slack at ss (``control_first`` into
``control_valid``) (Millau-T1 specification, Capture
across the clock domains). The figures assume that the tester's edge reaches both
clock pins at the same time. In the chip it may reach ``ring_clk`` at most
0.441 ns before ``clk`` and at most 0.723 ns after it at ff (1.416 and 2.013 ns at
ss), the sign-off hold slacks of the two capture directions.

SRAM views and power
====================

The kit's SRAM macros have a typical timing view only (TT_1p8V_25C), which every
corner uses. The constraints give the macros twice the cell derate of the logic
(10%), and sign-off marks every path through a macro as an estimate.

The kit has no characterized SRAM power either, so the sign-off limits count 6 mW
in each of the nine macros for power and IR. On the workload run the tile takes
141.0 mW at tt, of which 87.7 mW is counted in the macros (sign-off power). The IR
figures of the Supply section rest on the same assumption.

Views
=====

=============== ============================================= =============== ===========================================
view            file                                          built by        content
=============== ============================================= =============== ===========================================
GDS             final/millau_t1.gds                           make eco1       full layout, the kit's SRAM layouts merged
netlist         final/millau_t1.v                             make eco1       scan-stitched, without fill and tap cells
powered netlist final/millau_t1_power.v                       make eco1       with VDD and VSS, tap cells included
SPEF            final/millau_t1_ss.spef, millau_t1_ff.spef    make eco1       maximum RC for ss, minimum RC for ff
abstract LEF    views/millau_t1.lef                           make eco1-views pins, straps and open reserved tracks
Liberty         views/millau_t1_func_ss.lib, _func_ff.lib,    make eco1-views functional and shift mode at ss and ff
                _shift_ss.lib, _shift_ff.lib
SDC             views/millau_t1_func.sdc, millau_t1_shift.sdc make eco1-views both modes, written from the final database
=============== ============================================= =============== ===========================================

The hand-off files are those of the ECO: ``make eco1`` writes the ``final/`` files
under ``build/eco1/flow``, with a typical SPEF (nominal RC) as well, and ``make
eco1-views`` writes the small views under ``build/eco1/flow/views``, together
with the SHA-256 sums of the GDS, both netlists and both SPEF files
(``SHA256SUMS``). ``make finish views`` builds release 1.1's under ``build/flow``.
``make eco1-copy-views`` copies the ECO's small views to ``views/``, where they
are kept under version control, and the sign-off configuration compares them with
fresh builds. ``make check-abstract`` and ``make check-model`` check the abstract
and the models against the layout.

83 MHz speed grade
==================

Release 1.3 is a second grade of the tile, release 1.2's function built anew
for a 12.0 ns core clock (83.3 MHz) (Millau-T1 specification, 83 MHz speed
grade). It is a drop-in part for the 75 MHz grade: the outline, every pin with
its layer, shape and order, the supply straps, the reserved tracks, the resets
and the register ring are the same, and its abstract equals the 75 MHz abstract
pin for pin (``scripts/compare_pins.py`` in ``make 83mhz-signoff-checks``). The
chip can take either grade into the same floorplan. What differs is the timing
at the pins, the clock latency and the power, and the grade has views of its
own under ``views/83mhz``.

What differs from the 75 MHz grade:

- ``clk`` runs at up to 83.3 MHz. ``ring_clk`` stays at 20 MHz and the scan
  test at 25 MHz.
- In functional mode the constraints give ``scan_out`` the 6.0 ns output budget
  of the functional outputs, where the 75 MHz grade gave it the shift budget of
  10 ns. The tester reads ``scan_out`` only in shift mode, where 10 ns stays.
- The reset pins and the crossings are bounded at 12.0 ns instead of 13.3 ns.
- After the release of a core reset the core waits 16 ``clk`` cycles, 192 ns
  at 83.3 MHz, before it counts itself ready for the first block's mask
  (Millau-T1 interface, First block after a core reset).
- The tile's clock tree is later, by about 0.2 ns at ss, and the chip must
  balance the ``clk`` pin against the grade's own figures below.
- The ``ring_in_*`` inputs present 6.1 to 6.9 fF at ss, against 3.4 to 3.7 fF
  in the 75 MHz grade, because timing repair sized their input buffers up. On
  ``ring_in_data[6]`` the repair replaced the input buffer by one 240 um from
  the pin, so that pin presents 33.9 fF. The tile meets its budgets with each
  input driven by a ``sky130_fd_sc_hd__buf_2``, as in the 75 MHz grade.

Clocks of the grade
-------------------

Insertion delay from the pin to every register, with the routed parasitics of
each corner (``make clocks`` on the grade's final database):

======== ====== ====== ======== ========= ======== ========= ==============
clock    corner sinks  min (ns) mean (ns) max (ns) skew (ns) port regs (ns)
======== ====== ====== ======== ========= ======== ========= ==============
clk      ss     10,086 3.138    3.300     3.394    0.256     0.107
clk      tt     10,086 1.755    1.851     1.907    0.151     0.068
clk      ff     10,086 1.193    1.252     1.291    0.098     0.050
ring_clk ss     189    1.484    1.501     1.512    0.028     0.017
ring_clk tt     189    0.826    0.854     0.859    0.033     0.026
ring_clk ff     189    0.556    0.587     0.592    0.036     0.031
======== ====== ====== ======== ========= ======== ========= ==============

The chip should balance the grade's ``clk`` pin as a sink whose own latency is
the mean insertion delay, 3.300 ns at ss (3.097 ns in the 75 MHz grade). The
models carry the tree and the minimum period (``scripts/integration_tables.py
timing`` on the grade's models, 0.1 ns edge at the pin):

======== ====== ================== ================== ===================
clock    corner tree path min (ns) tree path max (ns) minimum period (ns)
======== ====== ================== ================== ===================
clk      ss     2.766              3.534              11.173
clk      ff     1.067              1.407              3.950
ring_clk ss     1.225              1.434              8.059
ring_clk ff     0.478              0.585              2.725
======== ====== ================== ================== ===================

Port timing of the grade
------------------------

The grade's four models stand in ``views/83mhz`` under the names of the 75 MHz
grade's, each with the constraints of its mode from the same folder. The tables
are read as in Port timing above, with the same edges and loads
(``scripts/integration_tables.py timing --lib`` on each pair).

Functional mode, inputs:

=========== ======== =========== =========== ============= ============= ============ ============
ports       clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
=========== ======== =========== =========== ============= ============= ============ ============
in_* inputs clk      66.9        57.7        1.375         0.258         1.940        0.797
out_ready   clk      6.2         6.2         0.936         0.234         1.750        0.692
ring_in_*   ring_clk 33.9        30.2        0.267         0.035         0.669        0.265
rst_n       clk      3.0         3.0         1.430         0.484         none         none
ring_rst_n  ring_clk 3.5         3.4         1.195         0.396         none         none
=========== ======== =========== =========== ============= ============= ============ ============

Functional mode, outputs, clock to output:

============= ======== ========= =========== =========== =========== ===========
ports         clock    load (fF) max ss (ns) max ff (ns) min ss (ns) min ff (ns)
============= ======== ========= =========== =========== =========== ===========
in_ready      clk      10        5.106       1.792       4.661       1.688
out_* outputs clk      20        6.044       2.113       5.039       1.827
ring_out_*    ring_clk 10        3.136       1.160       2.941       1.079
scan_out      clk      10        5.017       1.790       4.282       1.563
============= ======== ========= =========== =========== =========== ===========

Shift mode adds ``scan_en`` and ``scan_in``. Every other figure of the shift
models equals the functional one:

============ ======== =========== =========== ============= ============= ============ ============
ports        clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
============ ======== =========== =========== ============= ============= ============ ============
scan_en      clk      3.4         3.4         5.307         1.806         1.996        0.782
scan_en      ring_clk 3.4         3.4         4.641         1.561         -1.739       -0.555
scan_in[7:1] clk      5.1         4.8         -1.450        -0.612        2.211        0.879
scan_in[0]   ring_clk 3.4         3.4         0.148         0.001         0.292        0.129
============ ======== =========== =========== ============= ============= ============ ============

The reset pins' arcs hold the grade's 12.0 ns bound, rewritten from the tile's
own check as in the 75 MHz grade. A chip that times a reset pin against the
clock reads a check that is pessimistic by the insertion delay of the
synchronizer's first register: 2.683 ns at ss and 1.000 ns at ff on ``rst_n``,
1.154 ns and 0.426 ns on ``ring_rst_n`` (the model writer's output in ``make
83mhz-views``). ``make check-model`` compares the routed grade flat and through
its four models: the largest difference is 0.0038 ns (``out_data[15]``, func at
ss), at most 0.0013 ns optimistic, and the reset pins differ by 0.0009 ns or
less, on the pessimistic side (MODEL PASS).

Power of the grade
------------------

On the sign-off bench's workload run at 12.0 ns the grade takes 150.9 mW at tt,
of which 91.4 mW is counted in the macros, against 141.0 mW and 87.7 mW in the
75 MHz grade (sign-off power). The macros are counted as in SRAM views and power
below, so these are estimates too. Static IR drop is 1.02% (18.4 mV) on VSS and
0.91% on VDD, fed as in Supply.

Views of the grade
------------------

``make 83mhz-finish`` builds the grade's ``final/`` files under
``build/83mhz/flow`` and ``make 83mhz-views`` its small views, with the SHA-256
sums of the large ones. ``make 83mhz-copy-views`` copies the small views to
``views/83mhz``, which the grade's sign-off configuration
(``signoff/millau_t1_83mhz.toml``) compares with fresh builds. The release notes
list the sums.

Release 1.4, lower power at 83 MHz
==================================

Release 1.4 is the 83 MHz grade with its power recovered (Millau-T1
specification, Release 1.4, lower power at 83 MHz). It has release 1.3's
function, and the locked bench passes on it unchanged. The outline, every pin
with its layer, shape and order, the supply straps, the reserved tracks, the
12.0 ns core clock and the port budgets are those of release 1.3, so the chip
takes it into the same floorplan. Its views stand in ``views/83mhz_low_power``
under the names of the other grades' views.

What differs from release 1.3 for the chip:

- The SRAM clocks are gated inside the tile. A clock gate in each SRAM wrapper
  drives each macro clock pin and passes the port's accesses, one edge after
  each run of accesses and every edge while the core is in reset. Nothing
  outside the tile changes, and the chip still sees one ``clk`` pin.
- 87 more clock gates stand in front of register groups that load rarely,
  117 gates in all.
- ``scan_en`` must be high during shift and low in functional mode, as before.
  It is now also the test enable of the 18 SRAM port gates, so in shift every
  macro clock runs as in release 1.3.
- The shortest low time of ``rst_n`` stays at eight ``clk`` cycles. Every SRAM
  port edge passes during the reset, which also clears the macros' own
  chip-select registers after power-on or a scan test.
- Every input, ``clk`` and ``ring_clk`` aside, meets one ``buf_4`` at its pin
  and presents 3.7 to 5.7 fF at ss, where release 1.3 presented up to 66.9 fF.
- The tile's clock trees are later at ss on the mean register, by 0.234 ns on
  ``clk`` and 0.494 ns on ``ring_clk``.
- The power is lower, by an estimate of 21.5 mW on the macros' clock pins and
  14.4 mW in the standard cells.

Clocks of release 1.4
---------------------

Insertion delay from the pin to every register, with the routed parasitics of
each corner (``make lp-clocks`` on the release's final database):

======== ====== ====== ======== ========= ======== ========= ==============
clock    corner sinks  min (ns) mean (ns) max (ns) skew (ns) port regs (ns)
======== ====== ====== ======== ========= ======== ========= ==============
clk      ss     10,104 3.415    3.534     3.614    0.199     0.045
clk      tt     10,104 1.889    1.973     2.026    0.137     0.049
clk      ff     10,104 1.268    1.330     1.372    0.105     0.038
ring_clk ss     189    1.974    1.995     2.002    0.028     0.021
ring_clk tt     189    1.098    1.117     1.125    0.027     0.019
ring_clk ff     189    0.727    0.750     0.759    0.032     0.022
======== ====== ====== ======== ========= ======== ========= ==============

The 18 SRAM clock pins now come through their port gates and see the clock at
3.424 to 3.742 ns at ss and 1.254 to 1.404 ns at ff. With them the skew is
0.327 ns at ss and 0.150 ns at ff, within the 0.7 ns limit (``make
lp-gate-checks``). The chip should balance the ``clk`` pin as a sink whose own
latency is the mean insertion delay, 3.534 ns at ss (3.300 ns in release 1.3),
and the ``ring_clk`` pin at 1.995 ns (1.501 ns).
The models carry the tree and the minimum period (``scripts/integration_tables.py
timing`` on the release's models, 0.1 ns edge at the pin):

======== ====== ================== ================== ===================
clock    corner tree path min (ns) tree path max (ns) minimum period (ns)
======== ====== ================== ================== ===================
clk      ss     3.037              3.544              11.854
clk      ff     1.131              1.382              3.916
ring_clk ss     1.644              1.836              7.848
ring_clk ff     0.623              0.711              2.710
======== ====== ================== ================== ===================

The ss model's minimum period of 11.854 ns matches the layout flow's own
routed slack of +0.146 ns on engine 2's MQ loop. The sign-off slack check on the
same database gives +0.521 ns of setup and +0.042 ns of hold over every mode
and corner.

Port timing of release 1.4
--------------------------

The tables are read from the release's four models as in Port timing above,
with the same edges and loads (``scripts/integration_tables.py timing --lib``
on each pair in ``views/83mhz_low_power``).

Functional mode, inputs, with the largest pin capacitance of the group:

=========== ======== =========== =========== ============= ============= ============ ============
ports       clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
=========== ======== =========== =========== ============= ============= ============ ============
in_* inputs clk      5.7         5.3         0.338         -0.086        2.483        0.944
out_ready   clk      3.9         3.8         1.150         0.147         1.710        0.710
ring_in_*   ring_clk 4.4         4.2         0.726         0.219         0.584        0.245
rst_n       clk      3.8         3.7         1.998         0.670         none         none
ring_rst_n  ring_clk 3.7         3.6         1.913         0.620         none         none
=========== ======== =========== =========== ============= ============= ============ ============

Functional mode, outputs, clock to output:

============= ======== ========= =========== =========== =========== ===========
ports         clock    load (fF) max ss (ns) max ff (ns) min ss (ns) min ff (ns)
============= ======== ========= =========== =========== =========== ===========
in_ready      clk      10        5.348       1.896       5.323       1.892
out_* outputs clk      20        6.260       2.203       5.310       1.899
ring_out_*    ring_clk 10        3.553       1.278       3.243       1.195
scan_out      clk      10        5.397       1.921       4.504       1.645
============= ======== ========= =========== =========== =========== ===========

Shift mode adds ``scan_en`` and ``scan_in``. Every other figure of the shift
models equals the functional one:

============ ======== =========== =========== ============= ============= ============ ============
ports        clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
============ ======== =========== =========== ============= ============= ============ ============
scan_en      clk      3.8         3.7         5.321         1.909         2.681        1.023
scan_en      ring_clk 3.8         3.7         6.296         2.212         -1.436       -0.469
scan_in[7:1] clk      4.7         4.5         -1.628        -0.683        2.551        0.975
scan_in[0]   ring_clk 4.0         3.9         0.421         0.043         0.304        0.104
============ ======== =========== =========== ============= ============= ============ ============

Against release 1.3 the ``in_*`` setup at ss falls from 1.375 to 0.338 ns,
with every input now starting at a ``buf_4`` at its pin. The ``out_*``
outputs arrive up to 0.216 ns later at ss (6.260 ns), and ``ring_out_*`` up to
0.417 ns later (3.553 ns against 3.136 ns), with the later ``ring_clk``
tree.

Input pin capacitance
---------------------

Every input pin meets exactly one buffer, a ``sky130_fd_sc_hd__buf_4`` within
25 um of the pin, and no timing repair works between the pin and that buffer
(``make lp-input-pins``, INPUT PINS PASS, 92 of 92). The clock pins meet the
root of their trees. The pin capacitances of the functional model at ss are:

================= ==== ================== =================================
ports             pins release 1.4 (fF)   release 1.3, largest (fF)
================= ==== ================== =================================
in_* inputs       69   3.8 to 5.7         66.9 (``in_data[63]``)
out_ready         1    3.9                6.2
ring_in_*         9    3.8 to 4.4         33.9 (``ring_in_data[6]``)
rst_n             1    3.8                3.0
ring_rst_n        1    3.7                3.5
scan_en           1    3.8                3.4
scan_in           8    3.8 to 4.7         5.1
clk               1    42.5               42.7
ring_clk          1    38.1               28.8
================= ==== ================== =================================

The largest ``in_*`` figure is that of ``in_data[28]``, whose buffer stands
16.3 um from the pin. Release 1.3's figures are those of its own models, where
timing repair had moved the buffers of 14 inputs 232 to 386 um inside.

Power of release 1.4
--------------------

Release 1.4's figures come from the sign-off power check on the release's
final database, on the sign-off bench's workload at tt and 12.0 ns, split by
the project's power breakdown (``scripts/power_breakdown.py``, ``make
lp-power``, POWER PASS). Release 1.3's come from its sign-off run (run record
"Power analysis of release 1.3").

================================== =========== =========== =================
group                              release 1.3 release 1.4 change
                                   (mW)        (mW)        (mW)
================================== =========== =========== =================
macros, fixed (6 mW each)          54.000      54.000      0.000
macros, clock-pin internal         37.206      15.735      -21.471, estimate
macros, leakage and pin switching  0.172       0.161       -0.011
clock buffers, inverters and gates 5.494       4.924       -0.570
registers                          27.976      18.291      -9.685
combinational logic                3.763       3.353       -0.410
clock nets                         11.274      8.374       -2.900
data nets                          11.007      10.127      -0.880
macros                             91.378      69.896      -21.482
standard cells                     59.513      45.069      -14.444
total                              150.891     114.965     -35.926
================================== =========== =========== =================

The goal of 128.3 mW is met with 13.3 mW to spare, and the standard cells stay
8.4 mW under their target of 53.5 mW. The saving on the macros' clock pins is an
estimate. The views charge the same energy on every clock edge and the kit has
no characterized SRAM power, so the saving follows the share of edges that the
port gates block. The standard cells' saving of 14.4 mW (24.3%) comes from
characterized views. Without the macro-pin saving the tile would take 136.4 mW,
over the goal.

Waivers and open items
======================

The tile is signed off at release 1.2.1, whose layout is that of release 1.2: the
ECO's sign-off run ends with SIGNOFF PASS, with 32 checks passed, and its release
run with 33. Its setup slack is +0.935 ns (func, ss, at
``scan_out[5]``; +1.099 ns on the worst functional path) and its hold slack
+0.125 ns (func and shift, ff), DRC has 0 markers and LVS is clean. The 83 MHz
grade is signed off at release 1.3 with SIGNOFF PASS, 32 checks passed, setup
slack +1.088 ns (func, ss) and hold slack +0.115 ns (shift, ff). The items below
stay open or are waived, each with its figure, in both grades unless named.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - item
     - figure
     - source
   * - SRAM address slew at ss, waived (``[[timing.macro_pin]]``)
     - The 156 address pins (``addr0``, ``addr1``) see 28.8 to 31.5 ps at tt,
       where the macro views are characterized, within their 40 ps limit, and
       43.2 to 47.5 ps at ss, which no kit cell betters. Sign-off holds them to
       the design-wide limit of 1.5 ns in place of the view's 40 ps. The mask
       pins are tied.
     - ``make sram-slew`` (tt and ss), sign-off electrical; the 83 MHz grade
       sees 28.8 to 31.8 ps at tt and 43.2 to 48.1 ps at ss
   * - FIFO stalls at Laplacian mean 1000
     - The coder stalls on a full FIFO for 728 of 69,632 cycles (1.05%) at the
       unit bench's seed, and for 0.97% to 1.39% over seeds 1 to 8 (mean 1.17%),
       against an aim of under 1%. The aim is missed and the RTL is frozen. The
       workload at mean 400 gives 26.42 Msample/s against the goal of 26.0.
     - sign-off pending list, ``make -C tests/unit/coder stalls``, sign-off
       goals
   * - Typical-only SRAM views
     - Every path through a macro is an estimate with a 10% derate.
     - sign-off slack
   * - SRAM power
     - 6 mW in each macro, 87.7 mW of the 141.0 mW counted in the macros. Power
       and IR are estimates.
     - sign-off limits (power), sign-off power
   * - Checks not made
     - DRC did not check density. DRC and LVS treat the SRAMs as black boxes,
       and the merged GDS holds the kit's own SRAM layout.
     - sign-off drc and lvs notes
