===========================
Millau-T1 integration notes
===========================

Millau-T1 is a hard block for the strip between the detector interface to the
north and the memory controller to the south. Its outline is 3:1, long
east-west, with the coefficient input, the ring input, the clocks and scan on the
west edge and the codeword output and ring output on the east edge. The chip
carries four of these tiles behind its wavelet transform.

Outline and pins
================

The die is 4,416.22 um by 1,486.08 um, from the netlist at RTL freeze (Millau-T1
specification, Outline).

All signal pins are on met3, between y = 508.22 um and y = 974.18 um of the west
and east edges, where the band between the two macro rows lies. ``clk`` is at the
middle of the west edge (y = 741.5 um). No signal of the
tile is routed above met4, and met5 carries only the supply straps.

======================================================= ====== =====
pins                                                    side   count
======================================================= ====== =====
clk, rst_n, ring_clk, ring_rst_n                        west   4
in_valid, in_ready, in_data, in_first, in_last, in_band west   70
ring_in_data, ring_in_frame                             west   9
scan_en, scan_in, scan_out                              west   17
out_valid, out_ready, out_data, out_keep, out_tag,      east   66
out_first, out_last, out_pass_valid, out_pass_length
ring_out_data, ring_out_frame                           east   9
======================================================= ====== =====

The chip's north-south routes may cross the tile on the reserved met4 tracks at
x = 0.46 + 4.6 k um from the tile's west die edge, which the tile keeps empty
outside its SRAM outlines. The tile must therefore be placed at an x that puts
these tracks on the chip's reserved grid. A track is open over the whole
height of the tile only where no macro stands in either row, which is in the west
and east regions and in the 40 um channels between macros. The abstract does not
show them as open yet (see Views).

Port timing
===========

The budgets are counted from the mean clock arrival at the tile's registers, and
every register on a port path is clocked within 500 ps of that mean.

======================= =================== ========
ports                   external delay      load
======================= =================== ========
in_valid, in_data,      5.3 ns input
in_first, in_last,
in_band
in_ready                6.0 ns output       10 fF
out_ready               6.0 ns input
out_* outputs           6.0 ns output       20 fF
ring_in_*               25 ns input
ring_out_*              25 ns output        10 fF
scan_* (shift mode)     10 ns each way      10 fF
======================= =================== ========

The constraints drive each input from a ``sky130_fd_sc_hd__buf_2``.

The tile's constraints are delivered for both modes (``func`` and ``shift``).
Every path between ``clk`` and ``ring_clk`` inside the tile ends on a
synchronizer or on held data and is bounded at 13.3 ns.

Clocks and resets
=================

=========== ======================= =======================================================
pin         frequency               notes
=========== ======================= =======================================================
clk         75 MHz                  enters at the middle of the west edge. Insertion delay
                                    at most 4.0 ns, skew at most 0.7 ns, at the slow corner
ring_clk    20 MHz                  asynchronous to clk, small tree in the west region
both        25 MHz                  in shift mode both pins take the tester's clock
=========== ======================= =======================================================

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active low,
can be asserted and released asynchronously, and must be held low for at least
eight cycles of their clock (107 ns for ``rst_n`` and 400 ns for
``ring_rst_n``). At power-on ``rst_n`` must not be released before
``ring_rst_n``. After that each reset can be used alone in mid-traffic, in any
order (Millau-T1 interface, Resets). After a core reset the tile
takes no input until its engine mask has arrived from the ring domain, which
takes about 0.5 us. After a ring reset the ring master must wait four
``ring_clk`` cycles before it starts a frame, because the tile drops the bytes
that arrive while its reset synchronizer releases.

Register ring
=============

The ring enters on the west edge and leaves on the east edge. The tile forwards
every byte with a latency of two ``ring_clk`` cycles. A packet reaches this tile
when it leaves the ring master with hops equal to the number of ring nodes that
come before the tile. Each node ahead of it decrements hops, and the tile
executes the packet when hops is 0 (Millau-T1 interface, Register ring). The
``ID`` register (0x4D543103) identifies the tile and its engine count.

Scan
====

The tile has full scan on eight chains of near-equal length, from ``scan_in[i]``
to ``scan_out[i]``, with ``scan_en`` as the scan enable and the test enable of
each clock gate. Shift runs at 25 MHz with both clock pins on the tester's clock,
and all clock gates are open while ``scan_en`` is high. At the latest placement
the chains hold 1,283 or 1,284 flops each. A full load takes 1,284 shift
cycles (51.4 us at 25 MHz). Chain 0 also holds the ring domain's flops, with a
lockup latch where it passes into the core domain. ``scan_en`` is buffered inside the
tile, and the chip drives it like any other input.

Power
=====

The supplies are ``VDD`` and ``VSS``, and the SRAMs' ``vccd1`` and ``vssd1`` are
joined to them inside the tile. The tile's grid has met1 rails, met4 stripes
(1.6 um wide, 92 um pitch) between the reserved tracks, and met5 straps (3.2 um
wide, 60 um pitch) that run east-west across the whole tile and over the macros.
The met5 straps are the supply pins of the abstract. The chip connects its grid
to the met5 straps at both the west and the east ends. The tile's static IR drop
is held to 3% per rail with that feed and 6 mW in each SRAM macro. The drop of the
chip's grid up to the strap ends adds to it, and the chip's share must be
budgeted on top.

Views
=====

The hand-off views are built by the project's make targets from the final routed
database:

============== ========================================================================
view           content
============== ========================================================================
GDS            the full layout, SRAM macros merged
LEF            the abstract, with the signal pins on met3 and the met5 straps as the
               ``VDD`` and ``VSS`` pins
Liberty        timing models at the slow (ss_100C_1v60) and fast (ff_n40C_1v95) corners
netlist        the scan-stitched Verilog netlist, without and with supply pins
SPEF           parasitics of the routed design with maximum, nominal and minimum RC,
               for the slow, typical and fast corners
SDC            the functional constraints as written from the final database (the
               shift-mode constraints stay with the project's constraint set)
============== ========================================================================

The abstract is written with every occupied layer bloated to the whole outline,
so it obstructs met1 to met5 over the entire tile. The reserved met4 tracks are
therefore not yet open in it, and the chip's north-south routes cannot use them
until the abstract cuts them out of the met4 obstruction.

The SRAM macros have a typical timing view only. The SRAM paths carry an
extra 10% derate, and all timing figures through a macro are estimates.

Sign-off status
===============

The sign-off command passes on the routed tile (run record "Sign-off pass"), in
both modes at the slow, typical and fast corners, with DRC and LVS clean. The tile
is not yet signed off, because the project's own rule script still finds met4
shapes on reserved tracks next to the SRAM outlines. Where those tracks end at an
SRAM anyway, they carry no chip route, but the rule as written is not met. The
open items are listed in the README and in the pending list of the sign-off
configuration.
