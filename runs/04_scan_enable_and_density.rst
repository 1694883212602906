Scan enable slew and placement density
======================================

Run: the second whole sign-off run, on the layout of commit 1a695f1 (RTL of 3c4f6f2), both modes at
ss, tt and ff. It was stopped after the timing checks, once their results were in, because the layout
had to change.

The three faults of the first run were gone: structure, rtl and the port buffers of ``in_valid`` and
``scan_out`` passed. Two checks still failed.

- crossings: ``2 crossings with no [[crossing]] entry: ring_rst_n (asynchronous) to
  u_ring_reset.stage1 (ring_clk), rst_n (asynchronous) to u_core_reset.stage1 (clk)``. The reset
  entries still named the synchronizer's old first stage; they now name ``stage1``.
- electrical: ``92 pins over; worst rebuffer449/A 2.409 ns (at most 1.5)`` at ss in both modes, and
  ``4 ports meet logic with no buffer or pad between: scan_in[0], scan_in[3], scan_in[4],
  scan_in[7]``.

Every pin over the slew limit lay on the scan enable tree: ``scan_en`` drove an inv_1, then a
clkbuf_1, then six inverters across the engines. Placement had built the tree with clkinv_16 cells,
but the clock-tree and routing stages time both modes with ``scan_en`` held constant, see no slew on
it, and had shrunk the cells to the smallest size. Placement now frees ``scan_en`` and the chain
inputs from case analysis while it buffers ports and repairs, so that both are buffered at the port
and the tree is sized for slew, and then marks the tree's 718 buffers do-not-touch. A first try that
only freed the nets made it worse (3.37 ns), because the later stages still shrank the tree.

The layout with that change stopped before detailed routing: global routing left one overflowing
gcell edge in engine 0's band at the placement density of 62%. The logic stays in the central band
between the macro rows, and the placer packed it to the density target there. At 55% the band
spreads a little, global routing ends with no overflow, and detailed routing with no violation.

========================== ====================== ======================
figure                     density 62%            density 55%
========================== ====================== ======================
global route overflow      1 edge                 0
router violations          not reached            0
setup slack at ss (flow)   +0.877 ns              see run 05
clock insertion at ss      3.64 ns (first run)    3.88 ns max, 3.71 mean
clock skew at ss           0.24 ns (first run)    0.39 ns
========================== ====================== ======================

The clock figures at 55% come from the project's clock report on the extracted layout. Insertion
delay stays within the specification's 4.0 ns but is over our own target of 3.5 ns, and the skew
is within our own target of 0.5 ns.
