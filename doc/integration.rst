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
  for its first block, 0.35 to 0.43 us at 12.0 ns and 20 MHz, and up to 0.35 us
  more with a control transfer in flight (Millau-T1 interface, First block after
  a core reset). A ring master that needs a new mask for that block writes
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

Release 2.1, compact outline
============================

Release 2.1 is release 2.0 with two repairs of the RTL, to ``in_ready`` after a
beat that ends a block and to the first status snapshot after a core reset
(Millau-T1 specification, Release 2.1, input ready and status snapshot). It is
laid out again by release 2.0's flow on the same outline and pins. Release 2.0
is release 1.4 on a smaller outline, with spare cells for later metal-only
changes (Millau-T1 specification, Release 2.0, compact outline). Apart from the
two repairs, the function, 12.0 ns core clock, port budgets, resets and scan
protocol are release 1.4's. The pins keep their sides, layers, shapes and order,
but they stand at new positions on the new outline. Release 2.1 is therefore not
a drop-in part for release 1.4. The chip must take the release's own abstract
and give the tile a slot of the new size, that of release 2.0. Release 2.1's
views stand in ``views/compact`` under the names of the other releases' views.

The figures of this section come from the release's final database under
``build/compact/flow/final`` (DEF, SPEF at ss, tt and ff, netlist) and from the
views in ``views/compact``, through the commands named beside them. The sign-off
figures stand in the release notes, Release 2.1.

What differs from release 1.4 for the chip:

- The die is 3,965.66 um by 1,321.92 um, against 4,416.22 um by 1,486.08 um.
  The central band between the macro rows is 305.48 um high instead of
  471.40 um.
- Every signal pin keeps its side, its met3 shape and its place in the order
  along its edge, at a new position within the band. ``make cp-pin-order``
  compares the abstract with release 1.4's and finds none of the 176 pins
  different in side, layers, shape, direction, use or order (PIN ORDER PASS).
- The grid keeps its pitches, so the smaller outline has 22 ``VDD`` and 21
  ``VSS`` straps and 862 reserved tracks.
- The tile carries 123 clusters of 11 spare cells, 1,353 cells in all. Their
  names begin with ``spare_c`` and the cluster number, from ``spare_c00_tie``
  to ``spare_c122_flop1``. They are placed fixed, every input is tied low
  through the cluster's tie cell, and every output is left open.
- The two spare flip-flops of each cluster sit on leaf nets of the free ``clk``
  tree, outside the clock gates, with D, SCD and SCE tied low. The ``clk`` pin
  therefore clocks 10,350 registers, release 1.4's 10,104 and the 246 spare
  flip-flops.
- The spare flip-flops stay outside the scan chains, and the chains keep
  release 1.4's lengths, 1,287 flops on chains 0 to 4 and 1,286 on chains 5 to
  7 (``build/compact/flow/scan_chains.txt``, equal to release 1.4's chain list).
  A full load still takes 1,287 shift cycles.
- The clock latency and the port timing differ, also from release 2.0's, and
  the chip must time the tile with the release's own models.

Everything else is as in release 1.4 apart from the two repairs, including the
supply pair and its connection at both strap ends, the resets, the codeword
receiver, the scan protocol and the SRAM views.

The shift simulation of the release's final netlist shifts a pattern through
all eight chains with no mismatch. It leaves the spare flip-flops out of its
count of scan flops by name (``make cp-generic CP_TARGET=check-scan``, SCAN
PASS).

Outline and pins of release 2.1
-------------------------------

The die is 3,965.66 um by 1,321.92 um (5,242,285 um2), with its origin at the
south-west corner. The abstract has the same outline as the layout (``make
cp-generic CP_TARGET=check-abstract``, outline PASS). The macros stand in two
rows (``build/compact/flow/macros.txt``):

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
on the west edge and 74 on the east edge, at least 1.36 um apart, as in release
1.4. They lie in the band, from y = 521.90 to 753.10 um on the west edge and from
517.82 to 676.26 um on the east edge, at least 5 um inside it. ``clk`` stands at
the band's middle, y = 661.30 um. The bits of each bus keep release 1.4's order,
which is not the bit index, so the chip takes the position of each bit from the
abstract. The tables give each bus's span and each single pin's centre, from
south to north (``scripts/integration_tables.py pins --lef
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
stands alone at 753.10 um.

The supply straps keep their width and pitch and run over the whole width, x = 0
to 3,965.66 um. They are the abstract's supply pins (``make cp-generic
CP_TARGET=check-abstract``, supply pins PASS with 22 and 21 straps):

====== ====== ============================== ==========
net    straps strap centres, y (um)          width (um)
====== ====== ============================== ==========
VDD    22     25.88 + 60 k, k = 0 to 21      3.2
VSS    21     55.88 + 60 k, k = 0 to 20      3.2
====== ====== ============================== ==========

The reserved met4 tracks keep their rule, x = 0.46 + 4.6 k um from the tile's
west die edge, now with k = 0 to 861. The tile goes on the chip's grid as
described in Placement and reserved tracks, unmirrored. A north-south flip would
move every pin and strap to 1,321.92 - y, and only R0 has been built and
checked. The abstract leaves every track open outside the nine SRAM outlines
(``make cp-generic CP_TARGET=check-abstract``, reserved tracks PASS). The table
comes from ``scripts/integration_tables.py tracks --lef
views/compact/millau_t1.lef``:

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

Clocks of release 2.1
---------------------

Insertion delay from the pin to every register, with the routed parasitics of
each corner (``make cp-clocks`` on the release's final database):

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
meets the release's target of 0.5 ns, but the mean of 3.540 ns misses its target
of 3.5 ns by 0.040 ns (Millau-T1 specification, Release 2.0, compact outline,
Targets of the release). The specification's limits of 4.0 ns insertion and
0.7 ns skew are met, with the latest register at 3.689 ns. The clock report
marks the insertion delay as over 3.5 ns because it compares the latest register
with that figure, and it finds both limits met at every corner.

The 18 SRAM clock pins come through their port gates and see the clock at 3.342
to 3.790 ns at ss and 1.307 to 1.480 ns at ff. With them the skew is 0.462 ns at
ss and 0.182 ns at ff, within the 0.7 ns limit (``make cp-gate-checks``, GATE
CHECKS PASS in both modes at ss and ff). Release 1.4 gave 0.327 ns and 0.150 ns.

The chip should balance the ``clk`` pin as a sink whose own latency is the mean
insertion delay, 3.540 ns at ss (3.534 ns in release 1.4), and the ``ring_clk``
pin at 2.374 ns (1.995 ns). On the mean register at ss the ``clk`` tree is
0.006 ns later than release 1.4's and the ``ring_clk`` tree 0.379 ns later.
Against release 2.0 the ``clk`` tree is 0.044 ns later and the ``ring_clk`` tree
0.190 ns later. The models carry the tree and the minimum period
(``scripts/integration_tables.py timing`` on the release's models, 0.1 ns edge
at the pin):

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
loop, from ``loop_index2[3]`` to ``a_reg[14]``, so the MQ loop's routed slack is
also +0.801 ns (``mq_loop.txt``). ``mq_coder.txt`` in the same folder reports
the same path.

Port timing of release 2.1
--------------------------

The tables are read from the release's four models as in Port timing above,
with the same edges and loads (``scripts/integration_tables.py timing --lib``
on each pair in ``views/compact``).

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

Shift mode adds ``scan_en`` and ``scan_in``. Every other figure of the shift
models equals the functional one:

============ ======== =========== =========== ============= ============= ============ ============
ports        clock    cap ss (fF) cap ff (fF) setup ss (ns) setup ff (ns) hold ss (ns) hold ff (ns)
============ ======== =========== =========== ============= ============= ============ ============
scan_en      clk      3.8         3.7         8.287         2.745         2.346        1.002
scan_en      ring_clk 3.8         3.7         7.030         2.353         -2.438       -0.760
scan_in[7:1] clk      4.4         4.2         -1.388        -0.613        2.434        0.983
scan_in[0]   ring_clk 3.6         3.7         -0.068        -0.156        0.911        0.346
============ ======== =========== =========== ============= ============= ============ ============

Against release 1.4 the outputs change most at ss on ``ring_out_*``, which
leave up to 0.581 ns later (4.134 ns), and on ``in_ready``, which leaves
0.320 ns later (5.668 ns). The latest ``out_*`` output arrives 0.166 ns earlier
(6.094 ns). The ``in_*`` setup at ss rises from 0.338 to 1.625 ns.

``make cp-generic CP_TARGET=check-model`` compares the routed tile flat and
through its four models. The largest difference is 0.0087 ns, on the
pessimistic side (``out_data[4]``, at ss in both modes), and no port is more than
0.0015 ns optimistic. The reset pins differ by 0.0009 ns or less, on the
pessimistic side (``build/compact/flow/views/model_vs_flat.txt``, MODEL PASS).

Input pin capacitance of release 2.1
------------------------------------

Every one of the 92 input pins meets one buffer within 25 um and presents at
most that buffer's pin plus 5 fF (``make cp-input-pins``, INPUT PINS PASS, 92 of
92). The data, control and scan inputs each meet a ``sky130_fd_sc_hd__buf_4``,
at most 16.3 um from the pin (``in_data[28]``). The clock pins meet the root of
their trees. The ``clk`` root, a ``clkinv_16``, stands 9.7 um from its pin,
which presents 42.4 fF against the check's bound of 43.3 fF. The ``ring_clk``
root, a ``clkbuf_16``, stands 9.8 um from its pin, which presents 9.3 fF
against a bound of 12.5 fF. The pin capacitances of the functional models at
ss, ``views/compact/millau_t1_func_ss.lib`` against
``views/83mhz_low_power/millau_t1_func_ss.lib``, are:

================= ==== ================== ==================
ports             pins release 2.1 (fF)   release 1.4 (fF)
================= ==== ================== ==================
in_* inputs       69   3.7 to 5.3         3.8 to 5.7
out_ready         1    4.0                3.9
ring_in_*         9    3.6 to 4.2         3.8 to 4.4
rst_n             1    3.7                3.8
ring_rst_n        1    3.7                3.7
scan_en           1    3.8                3.8
scan_in           8    3.6 to 4.4         3.8 to 4.7
clk               1    42.4               42.5
ring_clk          1    9.3                38.1
================= ==== ================== ==================

The largest ``in_*`` figure is that of ``in_data[28]``, whose buffer stands
16.3 um from the pin. No data input presents more than 5.3 fF, against 5.7 fF in
release 1.4. The release 2.1 column equals the model column of ``make
cp-input-pins`` (``build/compact/input_pins.txt``).

Power of release 2.1
--------------------

Release 2.1's power comes from the sign-off power check on the release's final
database, on the sign-off bench's workload at tt and 12.0 ns, split by the
project's power breakdown (``scripts/power_breakdown.py``, ``make cp-power``).
The goal is release 1.4's 128.3 mW, with 53.5 mW for the standard cells. The
figures are 118.82 mW for the tile and 48.921 mW for the standard cells,
against 114.96 and 45.069 mW in release 1.4 and 119.31 and 49.416 mW in release
2.0, with the SRAMs' 69.9 mW unchanged and an estimate. The 246 spare flip-flops take
every ``clk`` edge, so they add to the power of the registers and the clock
nets.

Spare cells
-----------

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
floorplan of Outline and pins of release 2.1. We take the central band first,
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

Views of release 2.1
--------------------

``make cp-finish`` builds the release's ``final/`` files under
``build/compact/flow`` and ``make cp-views`` its small views, with the SHA-256
sums of the large ones. ``make cp-copy-views`` copies the small views to
``views/compact``, which the release's sign-off configuration compares with
fresh builds.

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
