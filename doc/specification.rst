=======================
Millau-T1 specification
=======================

Millau-T1 is the tier-1 block coder of the radiography encoder. It takes 32x32
code-blocks of 16-bit sign-magnitude coefficients from the wavelet transform on
its west edge, codes each block with the JPEG 2000 bit-plane coder and MQ coder
(ISO/IEC 15444-1 Annex C and Annex D, all mode switches off), and sends the
codewords with their pass lengths to rate control on its east edge. The tile is
one flat level, ``millau_t1``, in the sky130hd library, designed for a 75 MHz
core clock. It contains three code-block engines and nine SRAM macros. The
sections below give the design as first built and then the changes of each later
release.

Release 2.1 is the release for the chip. It runs the core clock at up to
83.3 MHz (12.0 ns) on a compact outline with spare cells (see Release 2.1, input
ready and status snapshot below) and takes the place of every earlier release.
Releases 1.0 to 2.0 are withdrawn because of two defects that release 2.1
repairs. In them ``in_ready`` can rise for one cycle while a beat that ends a
block still waits in the distributor, and the first status snapshot after a core
reset can be reloaded while the ring node captures it.

======= =========================== ========================= ========================
release grade                       outline (um)              status
======= =========================== ========================= ========================
1.0     75 MHz                      4,416.22 x 1,486.08       withdrawn, see 2.1
1.1     75 MHz                      4,416.22 x 1,486.08       withdrawn, see 2.1
1.2     75 MHz, functional ECO      4,416.22 x 1,486.08       withdrawn, see 2.1
1.2.1   75 MHz, 1.2's layout        4,416.22 x 1,486.08       withdrawn, see 2.1
1.3     83 MHz                      4,416.22 x 1,486.08       withdrawn, see 2.1
1.4     83 MHz, lower power         4,416.22 x 1,486.08       withdrawn, see 2.1
2.0     83 MHz, compact outline     3,965.66 x 1,321.92       withdrawn, see 2.1
2.1     2.0 with the two repairs    3,965.66 x 1,321.92       offered
======= =========================== ========================= ========================

The 75 MHz grade is withdrawn with the others, and a chip that runs the core
clock at 75 MHz takes release 2.1. Every limit of release 2.1 is the 75 MHz
grade's or a tighter one. The uncertainties, port budgets, ring and scan clocks,
manufacturability rules, IR limit and routing layers are the same. The period
and the crossing bound are 12.0 ns against 13.333 and 13.3 ns, the throughput
goal is 28.9 Msample/s against 26.0, the die at most 5.25 mm2 against
6.563 mm2, and a power goal of 128.3 mW is added. The workload takes the same
45,898 cycles, 26.42 Msample/s at 75 MHz. Release 2.1 is signed off at 12.0 ns,
and its crossing and first-mask benches also run at 13.333 ns. The chip must
take release 2.1's outline, pins and views, since none of them is the 75 MHz
grade's.

The ports and registers are specified in the Millau-T1 interface.

Design
======

Data flow
---------

An input distributor frames the beat stream into blocks and deals them
round-robin to the engines. Each engine loads a block into one of its two data
SRAMs while it codes the block in the other. The coder emits context-decision
pairs into a compacting FIFO, and the MQ coder takes two pairs a cycle from it.
An output stage packs the bytes into beats with the block's tag, and a merger
interleaves the three engines' beats onto the output port. A ring node on the ring
clock holds the registers.

::

   in_*  -->  distributor  --+-->  engine 0  --+-->  merger  -->  out_*
                             +-->  engine 1  --+
                             +-->  engine 2  --+
   ring_in_*  -->  ring node  -->  ring_out_*
                   (control and status cross to and from clk)

   engine:  loader --> data SRAM A/B --> bit-plane coder <--> state SRAM
                                              |
                                              v
            output stage <-- MQ coder <-- compacting FIFO (spills into data SRAM)

Units
-----

The top module has one parameter, ``ENGINES`` (2 or 3). The delivered tile has
``ENGINES = 3``, because two engines cannot reach the throughput goal (see
Throughput below), and three stay well within the ceiling of 74,000 cells. The
plan's estimates are replaced by synthesis. The first gave 53,798 cells, and the
netlist at RTL freeze gives 54,728 cells (10,268 of them registers) before scan
insertion and tap cells.

==================== ===== ============================================== ======== ==========
unit                 count function                                       estimate synthesis
==================== ===== ============================================== ======== ==========
t1_distributor       1     input slice, block framing, engine pointer     1,200    687
t1_loader            3     transpose buffer, plane words, plane count     1,500    765
t1_bitplane_coder    3     SP, MR and CP passes, context stage            4,000    3,198
t1_cx_fifo           3     compacting FIFO with spill                     2,000    2,892
t1_mq_coder          3     two symbols a cycle, byte-out, pass lengths    3,500    7,491
t1_engine_output     3     beat packing, pass records, trailer            500      997
engine glue          3     buffer multiplexers, SRAM wrappers, busy count            1,610
t1_merger            1     round-robin over engines, output slice         1,000    955
t1_ring_node         1     ring forwarding, registers, ring side          800      562
t1_ring_core         1     core side of the crossings, counters                    661
total                                                                     37,500   53,798
==================== ===== ============================================== ======== ==========

Counts are for one instance, and the total includes the reset synchronizers and
the top level. The same RTL with two engines synthesizes to 36,157 cells. That is
nearest to the planned 37,000, but two engines give only 17.6 Msample/s against
the goal of 26.0 (run record "First synthesis and the engine count").

SRAMs, clock gates and synchronizers stand behind wrappers (``t1_sram_512x32``,
``t1_sram_256x32``, ``t1_clock_gate``, ``t1_sync``, ``t1_reset_sync``). The
engine (``t1_engine``) holds one loader, coder (with its context stage,
``t1_bitplane_context``), FIFO, MQ coder and output stage, its two data SRAMs,
its state SRAM and their multiplexers.

SRAM wrappers
-------------

Both wrappers have a write port (port 0 of the macro) and a read port (port 1).
The write mask is tied to all ones, because all writes are full words. An
address, enable or data value presented in cycle k is registered in the wrapper,
the macro samples it at the next edge, and the read data is registered again, so
``rd_data`` is valid in cycle k+3. A write presented in cycle k is seen by a read
presented in cycle k+1 or later. No unit reads the word that it writes in the same
cycle.

The macros' address pins allow 40 ps of slew in their typical-only view. At ss,
into 7 to 10 fF, a scan flop gives 74 to 86 ps and a 16x buffer 43 to 50 ps. The
wrapper's flops therefore hold the complement of each address bit and drive the
pin through a ``sky130_fd_sc_hd__inv_16``, which the floorplan script fixes in the
row next to the pin. An ``inv_16`` needs an input edge of about 0.1 ns to meet the
limit, which no flop gives into its 34 fF, so the script also puts a
``sky130_fd_sc_hd__bufbuf_16`` in front of it and fixes it beside it. In the
routed tile the address pins see 28.8 to 31.5 ps at tt, where the views are
characterized, and 43.2 to 47.5 ps at ss. No kit cell does better at ss, so these
pins stand as a written exception of the macro view, held to the design-wide slew
limit, and the layout flow reads copies of the SRAM views without the 40 ps entry.

Because the macros give read data after the falling edge, each read lands in a
flop with no logic in front of it.

Distributor
-----------

The distributor takes each input beat into a two-entry input slice (a main
register and a skid register) and applies the block framing rules of the
interface (Millau-T1 interface, Block framing). It counts the beats of the
open block, adds zero beats to a short block, drops beats outside a block and
collects the four trailer flags. Each block is numbered in start order (the tag)
and sent to the next enabled engine after the one that took the previous block.
The engine mask is sampled at the block's first beat.

One registered bus runs from the distributor to all engines (``eng_data``,
``eng_first``, ``eng_last``, ``eng_tag``, ``eng_band``, ``eng_flags``) with a
valid and ready pair for each engine. Exactly 256 beats reach an engine for each
block. ``in_ready`` comes from a flop and is high only when the slice will have
room. It is cleared from the output of the core reset synchronizer, while a
block's first beat waits for its engine, while zero beats are being added, while
no engine is enabled and no block is open, and after a core reset until the
engine mask has arrived from the ring domain.

Loader and data SRAM
--------------------

Each engine has two ``t1_sram_512x32`` data buffers, used in turn. The loader
owns the write port of the free buffer. It collects eight beats (eight columns of
one stripe) in a transpose buffer and then writes the sixteen plane words of that
group, one a cycle, while it accepts no beats. A block is therefore written in
32 groups of 24 cycles, 768 cycles in all, which is well under the 8,704 cycles
that the coder spends on a 12-plane block. The loader also ORs the magnitudes to
find P, the number of magnitude bit planes.

================ =========== ===================================================
field            bits        meaning
================ =========== ===================================================
plane index      addr[8:5]   0 is the sign plane, q (1 to 15) is magnitude bit q-1
stripe           addr[4:2]   rows 4s to 4s+3 of the block
column group     addr[1:0]   columns 8g to 8g+7
sample bit       data[4k+r]  column 8g+k (k = 0 to 7), row 4s+r (r = 0 to 3)
================ =========== ===================================================

When all 512 words are written, the loader hands the buffer to the coder with a
descriptor (buffer, P, band, tag, flags). A buffer returns to the loader
only when the coder and the FIFO spill have both finished with it.

Bit-plane coder
---------------

The coder follows the stripe-column method of "High Speed VLSI Architecture for
Bit Plane Encoder of JPEG2000" (section III). It visits one stripe column in each
cycle of a pass, with no bubble at stripe, pass or plane boundaries. A
block with P magnitude planes therefore takes 3P-2 passes of 256 cycles. The first pass is
the CP pass of magnitude bit P-1, and each lower bit has an SP, an MR and a CP
pass. A block with P = 0 has no passes and sends only an end marker.

The coder runs as a short pipeline:

- Group fetch. For each group of eight columns the coder reads the magnitude
  word of the current plane from the data SRAM, and in the top pass also the sign
  words of the same stripe and of the stripes above and below. The words land in
  one of two group slots. The data SRAM's read port is busy at most four
  cycles in eight in the top pass and one in eight after it.
- Column issue. Each column's state word is read from the state SRAM up to five
  columns ahead of the window and waits in a five-entry column queue. In the top
  pass the state is not read but built from the sign words, with all other
  bits zero. The state SRAM therefore needs no clearing between blocks.
- State loop. The window holds column c (the centre), the updated state of
  column c-1 and the head of the queue as column c+1. The pass flags of all four
  rows, the new significance and the new coded bits are computed in one cycle,
  and the updated state of column c is registered as the next left neighbour and
  written back to the state SRAM in the following cycle. This loop cannot be
  pipelined.
- Context stage. In the loop cycle the coder also finds which entry slots of
  the column are used and each entry's place in the packed column, and
  registers them with the inputs of context formation. The contexts are formed
  in the next cycle, outside the loop.

The coder stalls, with no state change, while the FIFO lacks room for the column
in the context stage and the most that the next column can bring: 9 entries in
an SP pass, 5 in MR and 11 in CP, a pass-end marker included.

State SRAM word
~~~~~~~~~~~~~~~

The state SRAM (``t1_sram_256x32``) holds one word for each stripe column at
address {stripe[2:0], column[4:0]}. Bit r of each 4-bit field belongs to row r of
the stripe.

======== =========== ==============================================================
bits     field       meaning
======== =========== ==============================================================
3:0      sig         significant
7:4      refined     refined at least once (set in the first MR pass that codes it)
11:8     coded       coded in the SP pass of the current plane, cleared by CP
15:12    sign        sign of the sample
16       sign_above  sign of row 3 of the stripe above, same column
17       sign_below  sign of row 0 of the stripe below, same column
31:18    0
======== =========== ==============================================================

Row-3 line and row-0 file
~~~~~~~~~~~~~~~~~~~~~~~~~

Two sets of flops hold the significance of the stripes above and below, because
one read and one write a cycle cannot fetch it:

- The row-3 line is a 33-bit shift register of the row-3 significance of the
  last 33 columns coded. Bits 32, 31 and 30 are then columns c-1, c and c+1 of
  the stripe above, already updated in the current pass.
- The row-0 file holds the row-0 significance of all eight stripes (256 bits).
  It is written as each column is coded and read, for columns c-1, c and c+1 of
  the stripe below, when a column enters the window. Its clock gate opens
  only when the window advances.

Neither is cleared between blocks. The top pass treats the stripe below as
insignificant, which it is before any sample of the block is coded, and rewrites
the whole file. Neighbours beyond the block's edges are insignificant.

Pass flags
~~~~~~~~~~

For row j (0 to 3) of column c, let ``sig[j]`` be its significance before the
column is coded, ``coded[j]`` its coded bit and ``bit[j]`` its magnitude bit in
the current plane. ``Kout[j]`` is the OR of the significance of its neighbours
outside rows 0 to 3 of column c. For rows 1 and 2 these are the six samples in
columns c-1 and c+1. Row 0 adds the three samples of the row above, and row 3 the
three samples of the row below. Then

::

   sig'[j]     = sig[j] | (Pflag_SP[j] & bit[j])

   Pflag_SP[0] = ~sig[0] & (Kout[0] | sig[1])
   Pflag_SP[j] = ~sig[j] & (Kout[j] | sig'[j-1] | sig[j+1])      j = 1, 2
   Pflag_SP[3] = ~sig[3] & (Kout[3] | sig'[2])

   Pflag_MR[j] =  sig[j] & ~coded[j]
   Pflag_CP[j] = ~sig[j] & ~coded[j]

Row j-1 is thus taken after its update in the same cycle, whether it was
significant before the pass or became significant in it. Note that the paper's
printed equations (2) to (4) use only ``Pflag[j-1] & bit[j-1]`` for the row
above, although its pseudo-code keeps ``sig[j-1]``. Take a column whose row 0
became significant in an earlier plane, with rows 1 to 3 and the other
neighbours of row 1 insignificant. The standard codes row 1 in SP, but the
printed equation (2) gives ``Pflag[1] = 0``, because ``Pflag[0] = 0`` when row 0
is already significant.

The state update is:

- SP sets ``sig`` to ``sig'`` and ``coded`` to ``Pflag_SP``
- MR sets ``refined`` for each row that it codes
- CP sets ``sig`` for each coded row whose bit is 1 and clears ``coded``

In SP and CP the context of row j sees row j-1 after its update in the same
column and row j+1 before it, as the coding order requires.

Run-length coding and contexts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the CP pass a column enters run mode when all four samples are insignificant
and uncoded and none has a significant neighbour. It then codes one run-length
symbol (0 when all four bits are zero). Otherwise the run-length symbol is 1, two
uniform symbols give the row of the first 1 (most significant bit first), that
sample's sign is coded, and the rows below it are coded as usual. The largest
output of one column is therefore ten pairs: the run-length symbol, two uniform
symbols, the first sign, and a zero-coding symbol and a sign for each of the three
rows below.

The context stage forms the zero-coding label from the horizontal, vertical and
diagonal counts by band (ISO/IEC 15444-1 Table D.1), the sign label and XOR bit
(Table D.3) and the refinement label (Table D.4). It packs up to ten pairs a
cycle, and a pass-end marker after the last column of a pass, in the standard's
coding order, as 6-bit entries {cx[4:0], d}:

========== =====================================================================
cx         meaning
========== =====================================================================
0 to 8     zero coding, label of Table D.1 for the block's band
9 to 13    sign coding, label of Table D.3, d = sign XOR xorbit
14         first refinement, no significant neighbour
15         first refinement, some significant neighbour
16         later refinement
17         run-length
18         uniform
30         end of a block with P = 0 (no passes)
31         end of a pass (d = 0) or of the block's last pass (d = 1)
========== =====================================================================

Pass ends travel through the FIFO as markers, and the MQ coder closes each pass
length at its marker.

Compacting FIFO
---------------

The coder can emit ten pairs in one cycle, and four a cycle through a whole MR
pass once most samples are significant, while the MQ coder takes two. A low-plane
MR pass of a 12-plane block brings 4 x 256 = 1,024 pairs in 256 cycles, of which
the MQ coder takes 512, and about 512 pairs back up. A 64-entry FIFO would stall
the coder for much of such a pass.

The FIFO therefore keeps 48 entries in flops and spills the rest, in order, into
dead plane words of the buffer being coded:

- The context stage's entries of one column, up to eleven (ten pairs and a
  marker), are packed in order into a register by the places that the coder
  found, and written into the tail (32 entries) in the next cycle. The free room
  is kept in a register and compared with the coder's claim for its column and
  the next.
- The head (16 entries) presents zero, one or two entries to the MQ coder. A
  marker is only ever the last entry presented.
- While the spill is empty and the head has room, entries move from the tail to
  the head directly, up to five a cycle. Otherwise the tail writes words of five
  6-bit entries into the spill, once it holds ten entries or while the spill is
  not empty, and the head is refilled by spill reads, five entries at a time.
  Because direct moves happen only while the spill is empty, the order is kept.

While magnitude bit p is coded (plane index p+1), plane indices p+2 to 15 are
dead, because indices above P were never used and indices p+2 to P are finished.
The spill uses that region, [32(p+2), 511], as a ring. It grows by 32 words a
plane and holds

::

   spill(p) = 5 x 32 x (14 - p) = 160 x (14 - p) entries

which is 480 entries for the top plane of a 12-plane block (p = 11) and 1,120 or
more from p = 7 down, where the MR bursts occur. A 15-plane block has no spill
region in its top pass. The region's buffer follows the coder only while the
spill is empty and no spill read is in flight. A block's spill can therefore
drain after the coder has moved to the next block. The base follows the coder at the same
times, and it also moves down, to the coder's lower base in the same buffer, when
the write side wraps at word 511. The words below the old base hold nothing then,
and the read side wraps to wherever the write side went. The buffer is not given
back to the loader while the spill still uses it.

Spill writes use the write port of the buffer being coded. The loader does not
write that buffer, because a buffer that the coder or the spill holds is not
free. Spill reads share that buffer's read port with the coder, which has
priority and needs it at most four cycles in eight.

The sizing target is no lost cycle at the workload's statistics (Laplacian
magnitudes of mean 400, conditioned on 12 planes) and under 1% at mean 1000. The
reference model's queue statistics, over 24 blocks of 12 planes for each mean
with 50 cycles of overhead a block and three engines, give:

===== ===================================================== ======== ===========
mean  FIFO                                                  stalls   Msample/s
===== ===================================================== ======== ===========
400   64 entries, all in flops                              20.1%    21.93
400   flops and spill, base moved only while empty          0.00%    26.32
1000  64 entries, all in flops                              25.0%    21.08
1000  512 entries, all in flops                             1.83%    25.85
1000  flops and spill, base moved only while empty          1.76%    25.87
1000  flops and spill, region grows as each plane ends      0.87%    26.09
===== ===================================================== ======== ===========

At mean 1000 the spill peaked at 97 words, about the 96 words that the region
has at the top plane of a 12-plane block. The stalls there come from the base
staying where it was when the spill last emptied, not from the size of the dead
region. The RTL also lowers the base when the write side wraps, which lies
between the two policies of the table. The queue model does not cover that
policy. The coder's unit bench measures the design as built at mean 1000, over
8 blocks of 12 planes (69,632 coding cycles) with the engine's own MQ coder. It
stalls for 728 cycles (1.05%) at the bench's seed and for 0.97% to 1.39% over
seeds 1 to 8, so the aim of under 1% is missed. The goal is met at the
workload's statistics.

MQ coder
--------

The MQ coder codes two symbols a cycle with the 47-state probability table of
ISO/IEC 15444-1 Annex C and 19 contexts held in flops. At each block start a
context takes state 0 with MPS 0, except zero-coding context 0 (state 4),
run-length (state 3) and uniform (state 46). It has three parts:

- Input stage. It registers the pair presented by the FIFO and reads both
  contexts' states, with the updates of the pair now in the loop forwarded, so
  the loop starts from registered state indices. At a block end the next pair
  reads the initial states, and consecutive blocks follow without a bubble.
- Loop. It holds A and the low 16 bits of C. The first symbol falls into one of
  six outcome classes (MPS without renormalization, MPS with A-Qe >= Qe, MPS
  with exchange, LPS without exchange, and LPS with exchange and one or two
  shifts). The second symbol's interval, exchange test and code sum are formed
  for each class from registered values, with carry-save adders, and the class
  selects one late. Each table row also holds Qe already normalized with its
  shift count, which spares the loop a leading-zero count after an LPS. When both
  symbols share a context, the second sees the first's new state.
- Byte-out stage. The loop hands on, through a register and a six-entry queue,
  the bits that leave C with each symbol and their carries. The stage keeps CT,
  the pending byte B and the stuffing rule, resolves the carry into B, and cuts
  up to four bytes a step. A byte that follows a 0xFF takes 7 bits. When a byte
  is cut within the first symbol's bits and the second symbol's carry follows
  it, the entry takes two steps. A 0xFF byte then keeps its value and passes
  the carry on.

CT is not in the loop, because the standard reloads it with 7 after a 0xFF byte
and with 8 otherwise, and only the byte-out stage knows the pending byte. The
FIFO is read only while the byte-out queue has room for all pairs in flight, so
the loop itself does not stall.

At a block end the loop passes the final C and A, and the byte-out stage runs the
standard flush (Annex C.2.9) and drops a final 0xFF. The byte before the first
real byte (the encoder's initial BP-1) is never output. At each pass-end marker
the stage records the pass length from the number of bytes already moved out of
B (Millau-T1 interface, Codeword and pass lengths). The MQ coder stalls when the
output stage is not ready, and the FIFO and then the coder stall behind it. No
pair is lost.

Output stage and merger
-----------------------

The output stage packs the bytes into 32-bit beats, inserts a record beat for
each pass length and ends the block with its trailer. It keeps a queue of two
block descriptors, which the coder fills when it starts a block, and a buffer of
two beats in front of its output register. From each MQ output it forms, in
this order, the data beat that the new bytes complete, the block's last partial
data beat, the pass record and the trailer, one beat a cycle. The MQ output
stays in the MQ coder's output register until its last beat has left, and no
copy of it is kept. Up to three codeword bytes can wait
for the next MQ output, which lets a pass record leave before the last bytes of
its pass.

The merger takes beats from the engines round-robin at beat granularity, each
through a separate input register, and drives all ``out_`` ports from a
register slice. It counts
trailers and codeword bytes for the status registers, and the distributor counts
blocks started.

Ring node
---------

The ring node runs on ``ring_clk`` in the west region. It forwards each ring byte
with a latency of two cycles, executes the packets addressed to the tile, and
holds the registers (Millau-T1 interface, Register ring). The engine mask crosses
into ``clk`` by a four-phase request and acknowledge with the data held while the
request is up. A register written again during a transfer is marked pending and
sent again after the acknowledge. Status crosses back the same way as repeated
snapshots of the busy bits, the counters and the error events.

After a core reset the ring node fixes the mask of the first block (Millau-T1
interface, First block after a core reset). The core shows that it is ready for
that mask as the level ``core_ready``. It rises 16 cycles after the release, or
later once the core sees no request, because the ring node can start a transfer
from its view before the reset until about 170 ns after the reset acts, and
that request reaches the core's synchronizer output up to about 80 ns after the
release at 20 MHz. The ring node keeps ``first_mask_open`` from a ring reset, or
from seeing ``core_ready`` low, until the fixing edge, the first edge at which it
sees ``core_ready`` high with no transfer in flight. There it starts a transfer
with the held flag ``control_first`` set. The core sets ``control_valid``, which
lets ``in_ready`` rise, only when it takes a transfer with ``control_first`` set
while ``core_ready`` is high. A transfer whose request reaches the core before
it is ready is taken with ``core_ready`` low, so a fixing edge from before the
reset never releases ``in_ready``. ``STATUS[8]`` reads ``first_mask_open`` and not
``control_valid``, so it falls at the fixing edge and not one transfer later.
A transfer loads ``control_mask`` from the write of its starting edge where
there is one, so a write at the fixing edge is carried.

The crossings of release 1.2 are these. Release 1.1 also had ``control_pending``
into a synchronizer of the core, which the fixing edge replaces.

==================== ============== ============== ==================================================
signal               from           to             scheme
==================== ============== ============== ==================================================
``control_req``      ring node      ring core      two-flop synchronizer, four-phase request
``control_ack``      ring core      ring node      two-flop synchronizer, four-phase acknowledge
``control_mask``     ring node      ring core      held while ``control_req`` is high, taken after
                                                   the synchronized request into ``engine_mask``
``control_first``    ring node      ring core      held like ``control_mask``, taken after the
                                                   synchronized request into ``control_valid``
``control_valid``    ring core      ring node      two-flop synchronizer, level
``core_ready``       ring core      ring node      two-flop synchronizer, level
``status_req``       ring core      ring node      two-flop synchronizer, four-phase request
``status_ack``       ring node      ring core      two-flop synchronizer, four-phase acknowledge
status snapshot      ring core      ring node      held while ``status_req`` is high, taken after the
                                                   synchronized request
``rst_n``            pin            core           reset synchronizer
``ring_rst_n``       pin            ring node      reset synchronizer
==================== ============== ============== ==================================================

Clocks, resets and test
=======================

Clocks and modes
----------------

========== ========== ======================================================
clock      period     use
========== ========== ======================================================
clk        13.333 ns  core, 75 MHz
ring_clk   50 ns      register ring, 20 MHz, asynchronous to clk
both pins  40 ns      scan shift at 25 MHz from the tester
========== ========== ======================================================

The tile has two modes. In the functional mode (``func``) ``scan_en`` is low
and the two clocks are independent. Every path between the two functional clocks
ends on a two-flop synchronizer (``t1_sync``) or on a word held stable under a
request. Such a path is bounded at one core period (13.3 ns) and has no hold
check in this mode.

The shift mode (``shift``) covers the whole scan test at the tester's 25 MHz: the
load, the capture cycle and the unload. Both clock pins take the same edge of the
tester's clock throughout, so the two clocks are synchronous in this mode and
every path between them has a setup and a hold check. ``scan_en`` is high while
the chains load and unload and low for the capture edge; it is a timed input of
this mode, settled within 10 ns of the mean clock arrival, and reaches the SE pin
of every scan flop and the test enable of every clock gate. With ``scan_en`` high
all clock gates are open.

Capture across the clock domains
--------------------------------

In the capture cycle a ``ring_clk`` register launches on the same tester edge on
which a ``clk`` register captures. The ring tree is short (1.43 to 1.50 ns at ss
on the release 1.1 layout) and the core tree long (2.92 to 3.25 ns), so the six
paths from the ring node into the core (in release 1.1 the control request, the
pending flag and the status acknowledge into their synchronizers, and the three
bits of the control mask into ``engine_mask``) would see the capture edge up to
1.8 ns after their launch. Release 1.2 replaces the pending flag's path with the
one from ``control_first`` into ``control_valid``, which gets the same repair,
and adds ``core_ready`` from the core into the ring node, which launches late and
needs none. They meet hold because the layout flow's hold repair, which times
the shift mode at ss and ff, puts three to five delay cells on each of them:
2.2 to 2.6 ns at ss and 0.8 to 1.0 ns at ff. The paths from ``clk`` registers into
``ring_clk`` registers launch late and capture early and need none.

Matching the ring tree's insertion delay to the core tree's was the other way. It
would add about 1.6 ns at ss and 0.6 ns at ff to all 185 ring registers and to the
ring clock's insertion delay that the chip budgets for, bring the 292 paths from
``clk`` into ``ring_clk`` from a hold margin of about 2 ns at ss to that of paths
inside one tree, and still leave the six crossings to the 0.33 ns skew of the core
tree and the derates. The padded paths use at most 4.4 ns of their 13.3 ns
functional bound at ss, setup time included, and the padding changes neither the
ring port registers nor the ring clock's insertion delay. The tile therefore keeps
the padding, and the ring tree stays as built.

Resets
------

``t1_reset_sync`` passes both the assertion and the release of each reset pin
through a two-flop synchronizer of its clock, with no asynchronous clear, and
then through a third flop whose output ``rst`` resets the domain. Each flop of
the domain takes ``rst`` synchronously. Because the reset net
is timed like any other path, all registers of the domain enter reset on the
same edge, and no output changes a cycle before another. A synchronizer whose
flops cleared asynchronously would reach the output flops at arbitrary times, so
some ``out_`` flops could clear a cycle before others and show a wrong tag with
``out_valid`` high.

``in_ready`` is cleared from the synchronizer's output (``rst_early``), so it
falls one cycle before the logic's reset takes effect and no beat is accepted
into logic that is in reset. The synchronizer's first flop feeds nothing but the
second, as the crossing rules require, which is why ``rst`` takes a third flop. After a core reset ``in_ready`` stays low until the
core holds the mask fixed for the first block. The first block after the reset
therefore never goes to an engine that was disabled before it, nor to one that a
write seen with ``STATUS[8]`` high has disabled.

Clock gating
------------

Register groups that share an enable are clocked through ``t1_clock_gate`` on
``sky130_fd_sc_hd__sdlclkp_4``, with ``scan_en`` on its test enable. In each
engine these are the loader's transpose buffer, the coder's row-0 file and the
FIFO's tail and head storage. Each enable is the group's write condition, so
an idle engine's groups are gated off without a separate engine enable, and no
clock path passes more than one gate.

Every gate enable includes the domain's synchronized reset. At power-on a gate
enable holds a random value, and a group whose gate is shut would see no reset
edge. An engine could then leave a stray beat with a random tag or stay busy. With
reset in the enable, each gated group is clocked while reset is asserted. The
reset pins must be held for at least eight cycles of their clock, which covers
the three reset flops and several reset edges at each gated group.

Scan
----

The tile has full scan on eight chains of near-equal length. The flops are
swapped for scan flops after the floorplan and stitched by location after the
first global placement. In the final netlist the 10,268 flops form chains of
1,283 or 1,284 flops. Chain 0 holds the 185 flops of the ring domain, and a
lockup latch (``sky130_fd_sc_hd__dlxtn_1``) where it passes into the core domain.
No chain ends on the first stage of a synchronizer.

Floorplan
=========

Outline
-------

The outline is 3:1, long east-west, because the tile sits in a strip between the
detector interface and the memory controller. Starting utilization is the area of
all instances (the cells of the netlist, each flop counted as its scan flop, and
the nine macros) over the core area at the floorplan. At 44% it sets the outline:

================================ ================================= ============
item                             derivation                        area
================================ ================================= ============
data SRAMs                       6 x 683.1 um x 416.54 um          1.707 mm2
state SRAMs                      3 x 479.78 um x 397.5 um          0.572 mm2
macros                                                             2.279 mm2
cells at RTL freeze              54,728 cells with scan flops      0.557 mm2
core area                        (2.279 + 0.557) / 0.44            6.44 mm2
core width                       sqrt(3 x 6.44 mm2)                4,397 um
core height                      6.44 mm2 / 4,397 um               1,466 um
================================ ================================= ============

The plan estimated 0.48 mm2 of cells, which gave a core of 4,338 by 1,446 um. The
floorplan rounds the core to whole sites and rows (4,395.76 by 1,463.36 um, 6.433
mm2) and adds a margin of about 10 um on each side, so the die is 4,416.22 by
1,486.08 um (6.563 mm2). These are the figures of the netlist at RTL freeze, where
the project's utilization script measures 44.09%, and the outline is now fixed. The
padding rule does not change the utilization figure, but it takes two sites
(2.5 um2) beside each rule cell during placement.

Macro placement
---------------

::

   west                                                                  east
   +------------------------------------------------------------------------+
   |      [   D0a   ][ S0 ]   [   D1a   ][ S1 ]   [   D2a   ][ S2 ]   MX    |
   | clk                                                                    |
   | rst_n  distributor                                       merger        |
   | in_*   ring node    engine 0      engine 1      engine 2   out_*       |
   | ring_* reset sync   logic         logic         logic      ring_out_*  |
   | scan_*  ============== clock trunk, met3 and met4 =============        |
   |      [   D0b   ][pkt ]   [   D1b   ][pkt ]   [   D2b   ][pkt ]   R0    |
   +------------------------------------------------------------------------+
          |<- engine 0 ->|    |<- engine 1 ->|    |<- engine 2 ->|

D0a and D0b are engine 0's data SRAMs, S0 its state SRAM and pkt the pocket
beside its south data SRAM. The north row is mirrored (MX) and the south row
unrotated (R0).

- Each engine's three macros stand in one slice, in engine order from west to
  east. The data SRAMs (683.1 by 416.54 um) are in both rows and the state SRAM
  (479.78 by 397.5 um) in the north row. A slice is 683.1 + 40 + 479.78 =
  1,203 um wide. The three slices with 40 um between them span 3,689 um and are
  centred in the core. That leaves about 300 um of logic space, past the
  channels, in each of the west and east regions.
- The pocket beside each south data SRAM, under the state SRAM, holds that
  engine's FIFO and MQ coder.
- South-row macros are placed R0 and north-row macros MX, and the read data
  edges of all macros face the central band.
- Because the macro pins lie on all four edges, each macro keeps a channel of
  40 um on each side, and the rows stand 40 um from the north and south core edges.
  Soft blockages keep logic out of the channels, which carry the pin escapes.
  The rows run to within 2 um of the macros, where the address inverters
  stand at the pins.
- The band between the macro rows is 546 um high, and 466 um of it (y = 508.22
  to 974.18 um) lies clear of the channels.
- The distributor, ring node and reset synchronizers are placed in the west
  region, and the merger in the east region, at band height next to their pins.
- Pins are on met3, within those 466 um of the band. The west edge carries the
  clocks, resets and the ``in_``, ``ring_in_`` and ``scan_`` ports (100 pins),
  with ``clk`` at the middle (y = 742.90 um), and the east edge the ``out_`` and
  ``ring_out_`` ports (74 pins).

Manufacturability rules
-----------------------

The rules are applied by script from the installed kit at build time.

- Padding. Every cell whose Liberty has five or more signal pins, every scan flop
  among them, gets one site on each side before every legalization (placement,
  clock tree, repair, ECO). Only filler cells may stand in those sites.
- Clock layers. Every clock net above the leaf buffers routes on met3 and met4
  only, with vias down to its pins.
- Reserved tracks. The met4 tracks at x = 0.46 + 4.6 k um (k = 0, 1, 2 and so on)
  from the die's west edge, one track in five of the 0.92 um grid, are blocked
  over the whole die outside the SRAM outlines. No wire, via, pin or supply
  stripe touches them.

Many SRAM signal pins are met4 pins on the macros' north and south edges, at
pitches unrelated to the reserved tracks. Each macro's x position within its
slice is the offset, swept over one track period, that puts the fewest used met4
pins within 0.3 um of a reserved track's centre line. At the chosen offsets 17
pins of each data SRAM and 18 of each state SRAM remain that close, 156 in all.
Counted from the track's edge, as the pin escape check counts them, 159 pins stand
on a track or within 0.3 um of it. A trial route of the floorplan with the
blockages in place must show access to all pins, and pins that need it escape by
a via3 to met3.

Power grid
----------

The met1 rails (0.48 um) follow the rows. The met4 stripes are 1.6 um wide at a
pitch of 92 um (20 track periods), each midway between two reserved tracks. The met5 straps are 3.2 um wide at a pitch of 60 um. They
run east-west across the die and over the macros, are the grid's pins, and join
the macros' met4 supply pins (``vccd1`` and ``vssd1`` on ``VDD`` and ``VSS``).
The drop is analysed with the supply fed at the west and east ends of the met5
straps and 6 mW in each SRAM, because the kit has no characterized SRAM power.
The limit is 3% per rail.

Clock tree
----------

The clock enters at the middle of the west edge and must reach the east end,
about 4.4 mm away, with its trunk on met3 and met4. A trunk fed from the west and
tapped on the way adds 1.3 to 2.0 ns between the west and east taps at about 0.33
ns/mm, which breaks the skew limit. The clock is therefore distributed in three
levels:

- Trunk. A chain of ``sky130_fd_sc_hd__clkinv_16`` stages, up to 1.2 mm apart,
  runs along the clock pin's row from the pin to a branch point midway between
  the outermost taps, with no load on the way. At ss a clkinv_16 over 1.1 mm of
  the doubled met3 and met4 wire takes 0.38 ns, against 0.49 ns for two stages
  over 0.55 mm each, so longer stages give the shorter trunk.
- Arms. Two arms of equal length and stage count leave the branch point east and
  west. Each starts with a stage of its own beside the branch point and ends at
  its outermost tap. The trunk takes one stage more where that gives the outer
  taps an odd count of inversions, so that they need no drop inverter. The
  trunk and arm nets have twice the normal width and spacing on met3 and met4.
- Taps. Each engine slice, bounded halfway across the channels to its
  neighbours, has one tap driver at the centroid of its clock sinks, its SRAMs
  included. The west and east regions have separate taps when they hold at
  least 32 sinks, and otherwise join the nearest slice. Each tap hangs on the arm
  node nearest its x through a drop on met4, with a drop inverter where the
  node's count of inversions is even (the centre tap).

The tree builder works below the taps with a skew bound of 0.3 ns. It builds the
gated branches first, so that the free branches are balanced against each gate's
delay and tree. ``ring_clk`` has a small separate tree in the west region. The
port budgets are taken again from the mean clock arrival once the tree stands.

Sizes and margins
=================

Throughput
----------

An engine spends 256 cycles on each pass, and a block with P planes takes

::

   T(P) = 256 x (3P - 2) cycles,   T(12) = 256 x 34 = 8,704 cycles

At 75 MHz one engine then codes 1,024 samples in 116.1 us, which is 8.82
Msample/s, and three engines give 26.47 Msample/s. Two engines give only 17.6
Msample/s, and three are needed. The goal of 26.0 Msample/s on three engines
allows

::

   3 x 1,024 x 75 MHz / 26.0 Msample/s = 8,861 cycles a block

which leaves 157 cycles over T(12). The per-block overhead (the buffer hand-over,
the read latency of three cycles, the window and context stages, and the MQ
flush) is held under 50 cycles. About 107 cycles, or 1.2% of T(12), then remain
for coder stalls behind the FIFO. The loader needs 768 cycles a block and the
input port about 256 beats, both hidden behind the coding of the other buffer.

Clock budget
------------

================================ ==========
part of the path at ss           ns
================================ ==========
root buffer and pin              0.3
trunk, 4.3 mm at 0.33 ns/mm      1.5
one clock gate                   0.6
two buffer levels to the leaves  0.9
insertion delay                  3.3
================================ ==========

The limit is 4.0 ns of insertion delay and 0.7 ns of skew, and every register on
a port path must be clocked within 500 ps of the mean arrival. The layout aims at
3.5 ns and 0.5 ns, which keeps 0.5 ns and 0.2 ns of margin.

Timing budget
-------------

At the slow corner (ss, 1.60 V, 100 C) a register-to-register path has:

================================================== =========
item                                               ns
================================================== =========
period                                             13.333
setup uncertainty                                  -0.400
clock OCV, 5% of 3.3 ns at launch and capture      -0.330
scan flop clock to output (sdfxtp_1)               -0.605
scan flop setup                                    -0.491
left for logic and wire, derated                   11.507
left for logic and wire at library delay (/1.05)   10.96
================================================== =========

A full adder or a 4-input multiplexer takes about 1.2 ns there. The two loops
that cannot be pipelined were planned at under 10 ns (the MQ two-symbol loop) and
under 8 ns (the stripe-column state loop, about 12 gate levels) at placement. The
MQ loop runs through 37 cells and came to 11.7 ns at the trial placement, which
still leaves 0.76 ns of slack but misses its planned share (run record "Trial
placement at ss"). Long paths are fixed in the RTL until placed setup at the slow
corner, with scan, clock gates, OCV and uncertainty, is within 5% of the period.

The SRAM macros have only a typical view. Their cell delays carry a 10% derate,
and all SRAM figures are estimates. The paths from the distributor to the
engines and from the engines to the merger run up to 3.5 mm. They are registered
at both ends, with a repeater register stage where placement shows the need.

The port budgets are counted from the mean clock arrival at the registers:

====================== ================ ============ ===========================
ports                  outside the tile inside (ns)  path inside the tile
====================== ================ ============ ===========================
in_* inputs            5.3 ns           7.63         pin to first flop, within
                                                     100 um of the west pins
out_ready              6.0 ns           6.93         pin to first flop
in_ready, out_*        6.0 ns           6.93         flop to pin
ring_in_*, ring_out_*  25 ns            24.6         pin to flop, flop to pin
====================== ================ ============ ===========================

In ``shift`` the scan ports have 10 ns each way on the 40 ns period, ``scan_en``
included: it must settle within 10 ns of the mean clock arrival, and the tile
times its path from the port to every SE and test-enable pin at setup and hold.

83 MHz speed grade
==================

The 83 MHz grade is release 1.2's function implemented anew from synthesis to
GDS at a 12.0 ns core clock (83.3 MHz). Its RTL is release 1.2's patched RTL,
file by file, so every cycle count in this specification and in the Millau-T1
interface is unchanged. It keeps release 1.2's outline and pins, so it is a
drop-in part and the chip keeps its floorplan and the tile's abstract. The rest
of this specification applies to the grade except where this section says
otherwise.

Clocks and corners
------------------

========== ========== ==========================================================
clock      period     use
========== ========== ==========================================================
clk        12.0 ns    core, 83.3 MHz, in ``func``
ring_clk   50 ns      register ring, 20 MHz, asynchronous to clk, in ``func``
both pins  40 ns      scan shift at 25 MHz from the tester, in ``shift``
========== ========== ==========================================================

Only the core clock changes. The modes are those of the 75 MHz grade, and the
scan test is the same 25 MHz test. Timing is signed off at ss (1.60 V, 100 C)
with 5% OCV. Cells and nets are derated by 0.95 early and 1.05 late, and the
SRAM macros, which have a typical view only, by 0.90 and 1.10. Every clock has
0.4 ns of setup and 0.05 ns of hold uncertainty.

Timing budget at 12.0 ns
------------------------

At ss a register-to-register path has:

================================================== =========
item                                               ns
================================================== =========
period                                             12.000
setup uncertainty                                  -0.400
clock OCV, 5% of 3.3 ns at launch and capture      -0.330
scan flop clock to output (sdfxtp_1)               -0.605
scan flop setup                                    -0.491
left for logic and wire, derated                   10.174
left for logic and wire at library delay (/1.05)   9.69
================================================== =========

The MQ loop, which came to 11.7 ns at the 75 MHz grade's trial placement, must
now fit in 10.17 ns. At the grade's trial placement it has +1.276 ns with ideal
clocks at ss, where release 1.2's netlist and placement timed at 12.0 ns miss by
0.230 ns (run record "Trial placement of the 83 MHz grade"). At sign-off the
worst register path of the tile lies in the MQ coder's byte-out of engine 0,
with +1.088 ns at ss (``phase[1]`` to ``hold[0]``; sign-off slack check, run
record "Release 1.3, the 83 MHz grade").

Port budgets
------------

The neighbours' delays outside the tile keep their nanoseconds. The time left
inside is the period less the outside delay and the 0.4 ns setup uncertainty,
counted from the mean clock arrival at the registers as in the 75 MHz grade.

====================== ================ ========== =========== ===========================
ports                  outside the tile inside at  inside at   path inside the tile
                                        12.0 ns    13.333 ns
====================== ================ ========== =========== ===========================
in_* inputs            5.3 ns           6.3        7.63        pin to first flop, within
                                                               100 um of the west pins
out_ready              6.0 ns           5.6        6.93        pin to first flop
in_ready, out_*        6.0 ns           5.6        6.93        flop to pin
scan_out in func       6.0 ns           5.6        2.93        flop to pin (10 ns at
                                                               75 MHz)
ring_in_*, ring_out_*  25 ns            24.6       24.6        pin to flop, flop to pin
scan ports in shift    10 ns            29.6       29.6        as in the 75 MHz grade
====================== ================ ========== =========== ===========================

``out_ready`` fans out to every register of the merger's output slice and is the
tightest port path. At the trial placement it has +1.583 ns at 12.0 ns (ideal
clocks, ss), against +1.093 ns for release 1.2's netlist and placement timed at
12.0 ns (run record "Trial placement of the 83 MHz grade"). At sign-off the
worst output has +2.302 ns (``u_merger.out_data[11]`` to ``out_data[11]``,
``func`` at ss), and ``out_ready`` is the worst input path at tt with +3.456 ns
(sign-off slack check, run record "Release 1.3, the 83 MHz grade").

Scan pins in functional mode
----------------------------

In ``func`` the scan outputs carry the 6.0 ns budget of the functional outputs.
The tester reads ``scan_out`` only in shift mode, where its 10 ns stays. In
functional mode each scan output is the last flop of a chain, which no
neighbour samples. ``scan_in`` and ``scan_en`` are held low by case analysis in
``func``.

The 75 MHz grade times the scan outputs with 10 ns in both modes. At 12.0 ns
that leaves 1.6 ns inside the tile, and the worst scan output, 2.233 ns from its
flop at the trial placement, would miss by 0.633 ns (3.367 ns of slack at 6.0
ns, less 4.0 ns). That is why the grade states its own budget (Millau-T1 design
review, 83 MHz speed grade, S1).

Crossings and resets
--------------------

In ``func`` every path between ``clk`` and ``ring_clk`` is bounded at 12.0 ns,
one core period, with the clock latency ignored and no hold check. The paths
from ``rst_n`` and ``ring_rst_n`` into the first flop of their synchronizers
are bounded the same way in both modes. The grade keeps the 75 MHz grade's
exceptions unchanged in kind, and each still holds at 12.0 ns, because its
argument rests on the crossing scheme and not on the period:

- Synchronized flags. ``control_req``, ``control_ack``, ``control_valid``,
  ``core_ready``, ``status_req`` and ``status_ack`` each enter a two-flop
  synchronizer. A flag may be caught one edge early or late at any period, and
  the logic on the far side acts only on the synchronized level. The bound
  only keeps the path short against either clock.
- Held words. ``control_mask`` and ``control_first`` are held from the edge
  that raises ``control_req`` until the acknowledge has come back through two
  stages, and the status snapshot is held the same way under ``status_req``.
  The far side takes a word no earlier than two of its own edges after it
  samples the request, which is more than 24 ns after the launch at ``clk`` and
  100 ns at ``ring_clk``, and the word stays held until the acknowledge has
  made the round trip. A word that settles within 12.0 ns is stable when it is
  taken.
- Reset pins. Both are asynchronous and pass through their own two-flop
  synchronizer with no asynchronous clear. The pin has no relation to a clock
  edge, so there is no hold check, and the bound keeps the pin's path short.
- Shift mode. Both clock pins take the tester's edge, so every path between the
  clocks is timed at setup and hold, and the layout flow's hold repair pads the
  paths from the ring node into the core as in the 75 MHz grade (Capture across
  the clock domains). At 75 MHz the padded paths used at most 4.4 ns of their
  functional bound, well within 12.0 ns.

The slew exception on the SRAM address pins and the lockup latch of chain 0 do
not depend on the period and stand as in the 75 MHz grade.

Clock tree limits
-----------------

The outline and the clock pin are release 1.2's, so the trunk, the arms and the
clock budget of 3.3 ns are unchanged, and so is the OCV term of the timing
budget. The limits are 4.0 ns of insertion delay and 0.7 ns of skew, with every
register on a port path clocked within 500 ps of the mean arrival. The layout
aims at 3.5 ns and 0.5 ns, as in the 75 MHz grade.

The trees below the three engine taps are built one by one and can differ in
depth. In the grade the clock tree stage therefore measures each tap's mean
register arrival once the trees stand, and puts one clock buffer ahead of the
driver of a tap that arrives more than 0.1 ns before the latest, of the kind
that brings it closest (``tap_balance_ns`` in the grade's settings). Without it
the grade's tree had 0.515 ns of skew at ss; with it, 0.256 ns (run record
"Trial placement of the 83 MHz grade").

Throughput at 83 MHz
--------------------

The workload takes the same number of core cycles as at 75 MHz, because the RTL
is release 1.2's. Throughput therefore scales with the clock, and the goal is

::

   26.0 Msample/s x 13.333 ns / 12.0 ns = 28.9 Msample/s

The bench measures the sustained figure on the workload run, over the blocks
after the third, from the third block's trailer to the last.

A block of 12 planes still takes T(12) = 8,704 cycles, now 104.4 us. One engine
then codes 9.80 Msample/s, and three engines give 29.41 Msample/s. The goal
allows

::

   3 x 1,024 x 83.33 MHz / 28.9 Msample/s = 8,858 cycles a block

which leaves 154 cycles over T(12), three fewer than at 75 MHz because the goal
is rounded up from 28.89. With the per-block overhead held under 50 cycles,
about 104 cycles, or 1.2% of T(12), remain for coder stalls behind the FIFO.

Floorplan and starting utilization
----------------------------------

The outline is release 1.2's, 4,416.22 by 1,486.08 um, a die area of 6,562,856
um2 under the goal of 6,563,000 um2. Every signal pin takes its layer and shape
from the 75 MHz grade's abstract, so the chip's floorplan and the tile's
abstract stay. The floorplan sets the die directly instead of deriving it from
the cell area over 0.44. The macro placement, the channels, the power grid and
the manufacturability rules follow Floorplan.

The starting utilization is therefore a recorded figure under a ceiling, not a
setting. The 75 MHz grade's floorplan check holds its starting utilization to
44 +/- 0.5%, and its placement density of 0.55, its 40 um channels and its
routing were set and proven at that utilization. The grade keeps those
settings, so it may not start denser than the upper end of that band, 44.5%.

Synthesis at 12.0 ns gives 55,884 cells (10,275 of them registers), against
53,403 for release 1.2's RTL at 13.333 ns. The project's utilization script
measures 44.21% on the scan-swapped floorplan (``make 83mhz-check-floorplan``),
which leaves 0.29 points of the core, about 19,000 um2 or 1,800 cells of
average size, under the ceiling. Sized at 44%, this netlist would need a core
about 0.5% larger than release 1.2's. The floorplan check in CI applies the
ceiling and the outline to this grade and keeps 44 +/- 0.5% for the 75 MHz
grade.

Bench clocks
------------

The locked sign-off bench runs unchanged at ``+period_ns=12.0``. Its framing run
ties ``ring_clk`` to the core clock, four ring periods to fifteen core periods,
and toggles it every 1.875 core periods. At 12.0 ns its ring period is
therefore 45 ns (22.2 MHz), above the specified 20 MHz, with the same ratio of
clocks as at 75 MHz. The other runs keep 50 ns. A faster ring clock only
shortens the ring side's share of each bound in the table below (Millau-T1
design review, 83 MHz speed grade, S4).

Interface bounds at 12.0 ns
---------------------------

Every bound of the Millau-T1 interface that is stated in core cycles or in
nanoseconds is listed below. A bound counted in ring cycles or in edges is the
same at either core period. A bound counted in core cycles keeps its count, and
its time changes with the period. Two entries must be restated for the grade,
the core clock itself and the time of the core's 16-cycle wait.

.. list-table::
   :header-rows: 1
   :widths: 17 25 17 17 24

   * - bound (interface section)
     - as stated
     - at 13.333 ns
     - at 12.0 ns
     - verdict
   * - core clock (Ports)
     - ``clk`` at 75 MHz
     - 13.333 ns
     - 12.0 ns, 83.3 MHz
     - restated for the grade
   * - ring clock (Ports)
     - ``ring_clk`` at 20 MHz, asynchronous
     - 50 ns
     - 50 ns
     - holds, unchanged
   * - loader gap (Engines and tags)
     - ``in_ready`` low while the loader writes for 16 cycles after eight beats
     - 213 ns
     - 192 ns
     - holds, counted in cycles, and the sender must not rely on a fixed rate
   * - ring forwarding and replies (Frames)
     - one byte a ``ring_clk`` cycle, at least one cycle between frames, each
       byte out two cycles after it arrived, a write in effect in the cycle
       after its last byte, a read's value taken at its address byte
     - 100 ns latency
     - 100 ns latency
     - holds, ring domain only
   * - control transfer (Control and status crossings)
     - about 0.5 us
     - six ring cycles from a start to the earliest next start (0.30 us),
       seven when a synchronizer resolves late, because the core's share of up
       to three cycles at each turn fits within one ring cycle
     - the same, 0.30 us
     - holds, the figure is conservative at either period
   * - status snapshots (Control and status crossings)
     - about every 0.4 us, a read less than 1 us old
     - every 0.24 to 0.31 us, under 0.5 us old
     - every 0.24 to 0.30 us, under 0.5 us old
     - holds
   * - reset pulse (Resets)
     - at least eight cycles of the pin's clock
     - 107 ns on ``rst_n``
     - 96 ns on ``rst_n``
     - holds, counted in cycles, so a pulse sized for 75 MHz is long enough
   * - reset synchronizer (Resets)
     - logic reset at E4, three cycles after E1, ``in_ready`` low from E3, the
       logic runs again from R4
     - E1 to E4 40 ns, pin to E4 at most 53 ns
     - E1 to E4 36 ns, pin to E4 at most 48 ns
     - holds, counted in edges
   * - core's wait (First block after a core reset)
     - 16 ``clk`` cycles (213 ns) after the release
     - 213 ns
     - 192 ns
     - restated for the grade, 16 cycles of 12.0 ns
   * - release to ``in_ready`` (First block after a core reset)
     - about 0.5 us, and about 0.5 us more with a transfer in flight
     - 21 to 23 ``clk`` cycles and two or three ``ring_clk`` cycles, 0.38 to
       0.46 us
     - 0.35 to 0.43 us
     - holds, shorter
   * - ``STATUS[8]`` rise (Core reset alone, First block after a core reset,
       Requests that meet)
     - reads 1 from at most 250 ns after E4
     - up to four ``ring_clk`` cycles after E4, 200 ns at 20 MHz
     - 200 ns, independent of ``clk``
     - holds for a ``ring_clk`` of 16 MHz or faster, as at 75 MHz (Millau-T1
       design review, E3)
   * - fixing edge (First block after a core reset)
     - two or three ``ring_clk`` cycles after the core becomes ready
     - 100 to 150 ns
     - 100 to 150 ns
     - holds, ring domain only
   * - stale fixing edge (First block after a core reset)
     - a fixing edge in the first 250 ns after E4 belongs to the previous
       release, and ``STATUS[8]`` reads 1 again within three ``ring_clk``
       cycles
     - at most two ``ring_clk`` cycles after E4, 100 ns at 20 MHz and 200 ns at
       10 MHz
     - the same
     - holds, ring domain only
   * - ring clock that the wait covers (First block after a core reset)
     - 10 MHz or faster
     - down to 8.3 MHz in the worst case
     - down to 9.3 MHz in the worst case
     - holds with less margin (below)
   * - ring reset alone (Ring reset alone)
     - bytes at R1 to R3 dropped, no frame within four ``ring_clk`` cycles of
       the release
     - 200 ns
     - 200 ns
     - holds, ring domain only
   * - windows of Requests that meet
     - a write at or just after the fixing edge, a mask arriving in a block's
       first cycle, one merger beat a cycle, and the 250 ns of a ring read
       during a core reset
     - in edges and cycles, 250 ns as above
     - the same
     - holds
   * - scan test (Scan)
     - tester's 25 MHz clock on both pins
     - 40 ns
     - 40 ns
     - holds, shift mode unchanged

In the 83 MHz grade the core therefore waits 16 cycles, 192 ns, after the
release of a core reset before it can count itself ready, and ``clk`` runs at
83.3 MHz. Every other bound of the interface holds as stated.

The wait is the one bound counted in ``clk`` cycles that guards against a
``ring_clk`` event, so it is derived here. A fixing edge that the ring node
takes before it has seen a core reset comes at most two ``ring_clk`` periods
after E4. Its request reaches the first flop of the core's synchronizer within
the crossing bound d, and that flop samples it within one more core period,
resolving late included. The core takes the request unready if the flop has it
by the 13th edge after R4. R4 comes at least seven cycles after E4 for the
shortest reset, eight cycles of the pin with its first sample resolving late.
The wait covers every ``ring_clk`` with

::

   2 x T_ring + d + T_clk <= (7 + 13) x T_clk,   d <= T_clk
   T_ring <= 9 x T_clk = 108 ns at 12.0 ns (9.3 MHz), 120 ns at 13.333 ns (8.3 MHz)

At 10 MHz the worst case has 16 ns to spare, against 40 ns at 13.333 ns, so the
interface's 10 MHz condition holds at 12.0 ns with less margin. At 20 MHz the
stale request is seen within about six cycles of R4.

The locked bench's own bounds derive from the 213 ns wait. It expects
``STATUS[8]`` to read 1 until 250 ns after the release and ``in_ready`` no
earlier than 290 ns after it. At 12.0 ns the fixing edge comes at least 18
cycles and two ring periods after the release (306 ns with the framing run's 45
ns ring period) and ``in_ready`` three cycles later, so both still hold. The
twelve runs pass at 12.0 ns (sign-off bench check, ``make 83mhz-bench``).

The first-mask bench at 12.0 ns (``make 83mhz-first-mask``) gave:

=========== ======== ============ ================= ============ ==================== =======
run         ring_clk core resets  STATUS[8] read 1  still 0 at   latest marked        verdict
                                  at most, after E4 250 ns       transfer taken
                                                                 unready
=========== ======== ============ ================= ============ ==================== =======
resets      50 ns    388          198.8 ns          0 resets     cycle 1 after a      pass
                                                                 release
early       50 ns    170          163.8 ns          0 resets     cycle 0 after a      pass
                                                                 release
slow_ring   100 ns   463          399.9 ns          362 resets   cycle 9 of the wait  fail
=========== ======== ============ ================= ============ ==================== =======

``STATUS[8]`` never read 0 at 250 ns after E4 at 20 MHz. At 10 MHz the wait held
and every stale mark was ignored, and slow_ring fails on ``status8_rise`` alone.
That is the listed miss of the 75 MHz grade, where the same run gave 397.7 ns,
267 resets and cycle 8.

Release 1.4, lower power at 83 MHz
==================================

Release 1.4 is the 83 MHz grade with its power recovered. It is a drop-in
replacement for release 1.3 with the same function, so the locked bench passes
unchanged, and with the same outline, pins and pin order, the same 12.0 ns core
clock and every limit of the grade. The MQ coder's loop and the coder's
stripe-column loop stay one-cycle loops. The saving comes from clock gates on
the SRAM ports and on register groups that load rarely. In the layout only
the input buffers move, to their pins. The rest of this specification, the
83 MHz speed grade section included, applies to the release except where this
section says otherwise.

Power goal
----------

Release 1.3 takes 150.9 mW on the locked bench's workload run at tt and 12.0 ns
(sign-off power check, run record "Release 1.3, the 83 MHz grade"). The
release's limits set a goal of 15% less on the same run, and the project sets
its own target of 10% less for the standard cells' share:

::

   total            150.9 mW x 0.85 = 128.3 mW or less
   standard cells    59.5 mW x 0.90 =  53.5 mW or less

Most of the saving is counted on the macros' clock pins, whose energy in the
views is flat and was never characterized, so a goal met there alone would rest
on an estimate. The second target makes the cells, whose views are
characterized, give a saving of their own. ``make lp-power`` applies it to the
sign-off power run of the final database.

Where release 1.3's power goes
------------------------------

The project's power breakdown (scripts/power_breakdown.py, ``make
lp-power-before``) splits release 1.3's sign-off power run with the workload's
activity (run record "Power analysis of release 1.3"). Cells are counted with
their internal and leakage power, and each cell's output net with its switching
power. Clock nets are those driven by clock buffers, inverters and gates.

==================================== ======== ======
group                                mW       share
==================================== ======== ======
macros, fixed (6 mW each)            54.000   35.8%
macros, clock-pin internal           37.206   24.7%
macros, leakage and pin switching    0.172    0.1%
registers                            27.976   18.5%
clock buffers, inverters and gates   5.494    3.6%
combinational logic                  3.763    2.5%
clock nets                           11.274   7.5%
data nets                            11.007   7.3%
macros                               91.378   60.6%
standard cells                       59.513   39.4%
total                                150.891  100.0%
==================================== ======== ======

By unit, with the three engines summed (they differ by under 0.2 mW) and the
macros with their fixed power:

================================ ========
unit                             mW
================================ ========
SRAM macros                      91.378
MQ coders                        14.222
bit-plane coders                 10.169
FIFOs                            4.436
SRAM wrapper cells               3.453
output stages                    2.484
loaders and engine glue          1.459
distributor and merger           2.045
ring core and ring node          0.908
top-level cells                  3.669
clock tree with its nets         16.656
reset synchronizers              0.012
total                            150.891
================================ ========

The clock tree is every clock buffer and inverter with the nets that they drive.
The engines' twelve clock gates and their nets are counted in their units. The
top-level cells are mostly the repair buffers between the units (4,065 cells,
2.902 mW).

The SRAM ports
~~~~~~~~~~~~~~

Every macro clock pin toggles on every cycle in release 1.3. The views charge
13.81 pJ on the 512x32 and 9.59 pJ on the 256x32 for every rising and every
falling edge, in every state of their conditions, so a deselected edge costs
what an access costs. That is 27.62 pJ a cycle on a data SRAM pin and 19.18 pJ
on a state SRAM pin, or 2.301 and 1.598 mW at 83.33 MHz, and 37.2 mW for the
eighteen pins. The ports are selected on these shares of the workload's cycles:

============================ ============== ==============
macro, in each engine        write (clk0)   read (clk1)
============================ ============== ==============
data SRAM A (``g_data[0]``)  0.169 to 0.170 0.213 to 0.214
data SRAM B (``g_data[1]``)  0.112 to 0.114 0.141 to 0.143
state SRAM                   0.943          0.915
============================ ============== ==============

The data SRAM ports idle on 79 to 89% of the cycles and carry the saving. The
state SRAM's ports work on nearly every coding cycle and save little.

The registers
~~~~~~~~~~~~~

The registers take 28.0 mW. The breakdown gives each flop an enable, the share
of cycles on which the logic before D does not pass Q straight back (1 for a
flop that loads every cycle):

=========== ============= ====== =========== ======
enable      ungated flops mW     gated flops mW
=========== ============= ====== =========== ======
1           2,329         8.360  1,536       0.179
0.5 to 1    1,047         3.678  0           0.000
0.1 to 0.5  1,265         4.060  1           0.001
under 0.1   2,455         8.049  1,631       3.606
unresolved  12            0.043  0           0.000
all         7,108         24.190 3,168       3.786
=========== ============= ====== =========== ======

The changes of the release act on these lines:

- The macros' clock-pin internal power, 37.2 mW, which the port gates cut on
  every blocked edge.
- The 2,455 ungated flops with an enable under 0.1, which take 8.0 mW while
  they load on few cycles.
- The MQ byte-out queue, 792 flops and 2.7 mW with an enable of 0.106.
- The coder's row-0 file, 768 flops and 2.4 mW behind a gate that passes 94% of
  the edges, because it opens whenever the window advances while each flop
  loads on 0.4% of the cycles.
- The clock nets' switching, 11.3 mW, which falls behind every new gate,
  because a gated net toggles only on the edges that pass.

SRAM port gates
---------------

A ``t1_clock_gate`` in each SRAM wrapper drives each macro clock pin,
``u_wr_gate`` on ``clk0`` (the write port) and ``u_rd_gate`` on ``clk1`` (the
read port), 18 gates in the nine wrappers. The chip-select, address and data
flops and the read register stay on the free clock.

The macro registers its chip select (``csb``, active low) on the clock edge and
builds its wordline, sense and precharge enables from that register and the
clock's low phase. A blocking gate holds its output low. A port whose last
passed edge found it selected would therefore keep its wordline on, with
precharge off, until the next edge that passes. Gated by its own select alone,
data SRAM A's read port would hold row 15 open for about 8,700 cycles of every
block while the loader rewrites the buffer through the write port (Millau-T1
design review, Release 1.4, P1). Each gate's enable is therefore the OR of three
flop outputs, the port's select for the coming edge, its select on the edge
before and the synchronized reset:

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - item
     - write port
     - read port
   * - wrappers
     - ``t1_sram_512x32`` (two data SRAMs in each engine) and ``t1_sram_256x32``
       (the state SRAM), the same scheme in both
     - the same
   * - gate, macro pin
     - ``u_wr_gate``, ``clk0``
     - ``u_rd_gate``, ``clk1``
   * - enable
     - ``~wr_csb_q | wr_selected_before | rst``
     - ``~rd_csb_q | rd_selected_before | rst``
   * - select for the coming edge
     - ``wr_csb_q``, loaded at the end of the cycle in which ``wr_en`` is
       presented and held through the cycle before the macro's edge
     - ``rd_csb_q``, the same with ``rd_en``
   * - select on the edge before
     - ``wr_selected_before``, loaded with ``~wr_csb_q`` on every edge, cleared
       in reset, so it holds the select through the cycle after the access
     - ``rd_selected_before``, the same
   * - reset
     - ``rst``, the core's synchronized reset from the third flop of its
       synchronizer
     - the same
   * - test enable
     - ``scan_en``
     - ``scan_en``
   * - in reset
     - every edge passes, and ``wr_csb_q`` is held deselected
     - every edge passes, and ``rd_csb_q`` is held deselected
   * - in shift (``scan_en`` high)
     - every edge passes, as in release 1.3
     - every edge passes, as in release 1.3
   * - engine masked
     - deselected, so the gate blocks after one trailing edge
     - the same

No access is lost, because the select for the coming edge is in the enable and
every selected edge passes. The edge after an access passes too, and the macro
samples the deselect there or the next access. The last access of every run is
therefore followed by one deselecting edge.

In reset every edge passes while the chip-select flops are held deselected, so
the macro's own chip-select register is cleared whatever it held after power-on
or a scan test. The reset pulse of at least eight cycles gives several such
edges. An engine that the mask disables gets no block and its ports stay
deselected. After the one trailing edge its gates block, and its macros hold no
selected row.

Each enable is one ``nand3b`` behind three flops, so its path to the gate's
latch is a register-to-latch path within one cycle. The macros stay on their
engine's clock tap with the port gate as the one gate on their clock path. The
gate delays the macro's clock pin by its own delay, which both the write paths
into the macro and the read paths out of it see, since the read data follows
the falling edge into a flop. The SRAM paths and the gating checks of all
eighteen gates are therefore read again at the trial placement, with setup and
hold at the enable in both modes at ss and ff (``make lp-gate-checks``).

Register clock gates
--------------------

A register group that loads on few cycles gets its own ``t1_clock_gate`` with
``scan_en`` on the test enable, and its flops load on the gated clock with no
hold multiplexer. Each enable covers every cycle on which release 1.3 loads a
new value into the group, and in most groups it is exactly release 1.3's load
condition. A gated register therefore holds exactly its release 1.3 value on
every cycle.
Pass rates are from a counting run of release 1.3's workload, per engine, and
the savings are estimates of register power before the gates' own power.

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 10 8 12

   * - module
     - registers
     - enable
     - pass rate
     - gates
     - saving, mW
   * - ``t1_mq_byte_out``
     - ``queue[e]``, one gate per entry
     - ``push`` with ``write_pointer`` at the entry
     - 0.107
     - 18
     - 2.45
   * - ``t1_bitplane_coder``
     - ``row0_file[r]``, one gate per stripe in place of ``u_row0_gate``
     - ``advance`` or ``rst``, with ``loop_column[7:5]`` at the stripe
     - 0.118
     - 24
     - 1.9
   * - ``t1_bitplane_coder``
     - ``slot_magnitude[s]``, ``slot_sign[s]``
     - a returning read of that kind for slot s (``return_valid[2]``,
       ``return_kind[2]``, ``return_slot[2]``)
     - 0.06 and 0.002
     - 12
     - 1.24
   * - ``t1_bitplane_coder``
     - ``queue[1]`` to ``queue[4]``
     - on a pop, the arriving column or an entry above that differs, and
       otherwise the arriving column
     - under 0.05
     - 12
     - 0.83
   * - ``t1_engine_output``
     - ``descriptor[0]``, ``descriptor[1]``
     - ``blk_valid`` and ``blk_ready`` with ``descriptor_write`` at the slot
     - 0.0003
     - 6
     - 0.36
   * - ``t1_engine_output``
     - ``buffer[0]``, ``buffer[1]``
     - ``to_buffer`` with ``buffer_write`` at the slot
     - 0.0002
     - 6
     - 0.93
   * - ``t1_engine_output``
     - ``o_data``, ``o_pass_length``, ``o_tag``
     - ``output_take``
     - 0.044
     - 3
     - 0.54
   * - ``t1_engine_output``
     - ``packed_bytes``, ``packed_count``
     - ``rst`` or ``mq_out_valid`` with ``mq_out_ready``
     - 0.165
     - 3
     - 0.22
   * - ``t1_merger``
     - ``hold_beat[e]``
     - ``capture[e]``
     - 0.044
     - 3
     - 0.79 with the skid
   * - ``t1_merger``
     - ``skid_beat``, hold multiplexer kept
     - ``push``
     - 0.133
     - 1
     -
   * - ``t1_distributor``
     - ``eng_data``, ``eng_tag``, ``eng_flags``
     - ``emit``
     - 0.083
     - 1
     - 0.47 with the skid
   * - ``t1_distributor``
     - ``skid_data``, ``skid_first``, ``skid_last``, ``skid_band``
     - ``!main_load && accept``
     - 0.010
     - 1
     -
   * - total
     -
     -
     -
     - 90
     - 9.7

The 24 row gates replace the coder's three row-0 gates, so the tile gains 87
register gates. A few enables need a note:

- The coder's window pops on 94% of the cycles, and a shift past the filled
  entries of the column queue copies an equal value. Its gates therefore open on
  a pop only where the entry would change.
- The row gates keep release 1.3's write during reset, so each row holds what it
  held behind the single gate.
- The merger's skid gate opens on every push, which is wider than the load,
  because the load also needs ``out_ready``, a port that arrives 6.0 ns into
  the cycle. ``out_load`` still picks the load or the hold at the flops.
- The distributor's skid enable holds the ``in_valid`` port. The port arrives
  at 5.3 ns, which leaves the gate's latch most of the cycle.

On the final database the tightest register-gate enable keeps +2.238 ns of
setup at ss and +0.468 ns of hold at ff in functional mode, and the tightest
SRAM port enable +3.573 ns and +0.351 ns (``make lp-gate-checks``).

Groups that load on about half the cycles or more keep the free clock, because a
gate there would pass most edges and add its own power. These are the byte-out's
``entry_*`` registers (0.64), its ``out_*`` and ``emitted`` registers (0.65),
the distributor's ``main_data`` (0.45), and the coder's ``queue[0]``,
``center``, ``left`` and ``above_line`` (about 0.94). The MQ coder's context
table (``context_index`` and ``context_mps``, 1.33 mW with enables of 0.068 and
0.052) is left alone as well. It lies inside the MQ loop, where its enable
would come from the cycle's own arithmetic. Every other ungated group with an
enable under 0.1 takes 0.16 mW or less.

Estimated saving
----------------

A gated port passes its selected edges, one trailing edge after each run of
accesses, and the reset edges. A port selected on a share s of the cycles
therefore passes between s and 2s of its edges. With the select rates above,
the twelve data SRAM pins save 18.8 to 23.2 mW of the views' figure and the six
state SRAM pins at most 0.7 mW. If the standard cells meet their target of
53.5 mW, the tile takes

::

   91.4 - 23.9 + 53.5 = 121.0 mW   to   91.4 - 18.8 + 53.5 = 126.1 mW

which is under the goal at both ends. The macro-pin saving rests on the views'
flat clock-pin energy and is an estimate, because the kit has no characterized
SRAM power. The records of the release therefore give the macro-pin saving and
the cells' saving apart.

Assertions
----------

The equivalence job compares the macros at their pins and cannot show that a
gated clock pin loses no access. The wrappers and the gated modules therefore
hold SVA assertions on existing signals, and the locked bench runs them in each
of its twelve runs, where a failed assertion fails the run.

In the wrappers the assertions are sampled at the falling edge of ``clk``. The
gated clock is still high there exactly when the rising edge before it passed,
and ``$past`` of a chip-select flop is then the value that the macro registered
at that edge. Each holds for both ports:

============================ ===================================================
assertion                    checks
============================ ===================================================
``*_trailing_deselect``      an edge that passed with the port selected is
                             followed by an edge that passes
``*_passes_in_reset``        every edge passes while ``rst`` is asserted
``*_no_lost_access``         every edge at which the port is selected passes
``*_no_extra_edge``          every passed edge has the port selected at it or
                             at the edge before, or ``rst``, or ``scan_en``
============================ ===================================================

Each gated register has an assertion (``a_queue_gate``, ``a_row_gate``,
``a_hold_gate`` and so on) that, on an edge at which the enable and ``scan_en``
are both low, release 1.3's next value of the register equals its present value.
The next value is computed apart from the enable, as release 1.3's load
condition and multiplexer, and is read only by the assertion.

In the locked bench's workload run on the RTL every one of the 169,608 selected
write edges and 175,848 selected read edges passed. Of the 415,494 edges on each
side, nine ports a side, the gates blocked 231,646 write and 204,950 read edges,
and no reset edge.

Each assertion is seen to fail on a planted fault (``tests/faults/83mhz_low_power``):

.. list-table::
   :header-rows: 1
   :widths: 28 28 22 22

   * - fault
     - assertion that fails
     - runs failing, with the assertions
     - runs failing, bench alone
   * - ``gate_without_trailing_edge``
     - ``wr_trailing_deselect``
     - 12 of 12
     - 0 of 12
   * - ``gate_blocks_in_reset``
     - ``wr_passes_in_reset``
     - 12 of 12
     - 0 of 12
   * - ``gate_enable_late``
     - ``wr_no_lost_access``
     - 12 of 12
     - 11 of 12 (first_mask passes)
   * - ``gate_always_open`` (state SRAM read gate always enabled)
     - ``rd_no_extra_edge``
     - 12 of 12
     - not run, the port clocks as in release 1.3
   * - ``reg_gate_byte_out_late``
     - ``a_queue_gate``
     - 12 of 12
     - 12 of 12
   * - ``reg_gate_hold_beat_late``
     - ``a_hold_gate``
     - 12 of 12
     - 12 of 12
   * - ``reg_gate_column_queue_no_shift``
     - ``a_queue_gate``
     - 11 of 12
     - 7 of 12
   * - ``reg_gate_bus_no_padding``
     - ``a_bus_gate``
     - 5 of 12
     - the same 5
   * - ``reg_gate_packed_no_reset``
     - ``a_packed_gate``
     - 1 of 12 (core_reset)
     - the same run
   * - ``reg_gate_row_wrong_stripe``
     - ``a_row_gate``
     - 11 of 12
     - not run
   * - ``reg_gate_magnitude_other_slot``
     - ``a_magnitude_gate``
     - 11 of 12
     - not run
   * - ``reg_gate_sign_other_slot``
     - ``a_sign_gate``
     - 11 of 12
     - not run
   * - ``reg_gate_descriptor_other_slot``
     - ``a_descriptor_gate``
     - 12 of 12
     - not run
   * - ``reg_gate_buffer_other_slot``
     - ``a_buffer_gate``
     - 11 of 12
     - not run
   * - ``reg_gate_beat_closed``
     - ``a_beat_gate``
     - 12 of 12
     - not run
   * - ``reg_gate_distributor_skid_inverted``
     - ``a_skid_gate`` (distributor)
     - 11 of 12
     - not run
   * - ``reg_gate_merger_skid_closed``
     - ``a_skid_gate`` (merger)
     - 4 of 12
     - not run

The bench's SRAM model acts only on clock edges, so it cannot see a wordline
left on, and the first two faults pass the bench alone. The faults of the read
ports and of ``wr_no_extra_edge`` are among the hand-made mutants of the gates,
which fail through those assertions (``make lp-mutants``). The first_mask run
passes under most of the register faults, which the other runs catch.

Input pins
----------

Every input pin must present one buffer's pin capacitance to the chip. The
layout flow gives each buffered input a ``sky130_fd_sc_hd__buf_4``, moves it
into the rows at its pin, and keeps it and the port's net from repair, which
then works behind the buffer. The project's check (scripts/check_input_pins.py,
``make lp-input-pins``) passes an input with exactly one load, a buffer or an
inverter, within 25 um of the pin, whose pin capacitance in the tile's ss model
is at most that cell's input capacitance plus 5 fF. On release 1.3 (``make
lp-input-pins-before``) it fails on 14 of the 92 inputs, among them
``ring_in_data[6]`` at 33.9 fF and ``in_data[63]`` at 66.9 fF. Timing repair had
replaced the buffers of those 14 inputs with ``clkbuf_4`` cells, and a ``buf_6``
on ``ring_in_data[6]``, 232 to 386 um from their pins.

South row gaps
--------------

Release 1.3's global placement put 6,504 cells of engine 1's MQ coder into the
rows between the middle and east data SRAMs of the south row, and 2,888 cells of
engine 0's logic into the gap west of it. Release 1.2's layout holds 222 and 628
cells there. Engine 1's slice of the central band also carries the distributor's
bus, the merger and the ring, and the MQ coder has few nets to the rest of its
engine, so the placer moved it into the nearest free rows. These gaps are the
pockets of Macro placement.

The floorplan of release 1.4 leaves the gaps open. With soft placement
blockages over the south row's gaps, below each state SRAM and east of the last
slice up to the central band, the coder stayed in the band, and the tile took
0.38 mW more on the workload, because the denser band needed a larger clock tree
and more repair buffers. The coder's longer nets in the gap cost about 0.06 mW.
The blockages remain a setting of the floorplan (``south_gap_blockage``), off in
this release, and the measurement is in the run record "Trial placement of
release 1.4". It was made on the release's RTL before the gated arrays were
declared packed, which is the same logic with another synthesis result. The
final database leaves the gaps open as well and holds 2,241 cells in engine 1's
gap, 1,182 of them engine 2's MQ coder and the rest mostly ring logic, engine
2's output stage and repair buffers, and 265 cells in engine 0's gap, 227 of
them its MQ coder.

Differences from release 1.3
----------------------------

- RTL. The 18 SRAM port gates with their 18 ``*_selected_before`` flops, 87 more
  register gates, the assertions, and ``scan_en`` into every module that holds a
  new gate.
- Register arrays. The eight gated arrays (the coder's ``row0_file``,
  ``slot_magnitude``, ``slot_sign`` and column ``queue``, the byte-out
  ``queue``, the output stage's ``buffer`` and ``descriptor``, and the merger's
  ``hold_beat``) are declared packed, so that each entry on its own gated clock
  is a plain register. As unpacked arrays, the sign-off RTL reader took each of
  them for a memory with several write clocks and could not map it. The
  equivalence job renames their flip-flops to release 1.3's entry-and-bit names
  before it compares.
- Constraints. The grade's, unchanged. The timer traces each gated clock
  through its gate, and no generated clock is declared.
- Floorplan. Release 1.3's, with the south row's gaps left open.
- Placement. The input buffers at the pins.
- Scan stitching. A synchronizer's first stage is never the last ``ring_clk``
  flop ahead of the lockup latch, as it already was never the last flop of a
  chain. The release's placement had put ``u_ring_node.u_status_req_sync.stage1``
  there, which the sign-off crossings check fails.
- Everything else, from the outline, pins and macro placement to the power grid,
  the clock tree and its tap balance, as in release 1.3.

Release 2.0, compact outline
============================

Release 2.0 puts release 1.4 on an outline of at most 5.25 mm2, 20% below the
6.563 mm2 of every earlier release, for a chip whose tile strip is smaller. The
RTL, function, clocks, port budgets, power goal and manufacturability rules are
release 1.4's, so the locked bench passes unchanged. The pins keep their sides,
layers and order at new positions, so the release ships a new abstract and is
not a drop-in part. It also carries spare cells for later metal-only changes.
Its limits are release 1.4's with the die-area goal at 5,250,000 um2. The rest of
this specification, release 1.4's section included, applies except where this
section says otherwise.

Outline
-------

The macro row sets the outline, not the cells. Each slice is a data SRAM, a 40 um
channel and a state SRAM, and the slices stand 40 um apart:

::

   span   3 x (683.10 + 40 + 479.78) + 2 x 40      = 3,688.64 um
   ends   40 um channel + the west or east region at each end of the rows

The rows keep the kit's 2.72 um height and 0.46 um site, with a margin of 4 rows
(10.88 um) at the north and south and 22 sites (10.12 um) at the west and east.
The die is the tallest one of whole rows whose width, three times its height cut
down to whole sites, keeps the area within the goal:

::

   478 rows   height  2 x 10.88 + 478 x 2.72          = 1,321.92 um
              width   2 x 10.12 + 8,577 x 0.46         = 3,965.66 um
              area    3,965.66 x 1,321.92              = 5,242,285 um2
   479 rows   height 1,324.64 um, width 3,973.48 um    = 5,263,332 um2, over the goal

The aspect ratio is 2.9999, and the floorplan check holds it within 2% of 3:1.
The plan's estimate of 478 rows of 8,583 sites counted the margins differently;
the figures above are those of the flow.

The core is 3,945.42 by 1,300.16 um. The south row's data SRAMs stand 40.8 um
above the core's south edge (y = 51.68 to 468.22 um) and the north row's macros
hang 40.8 um below its north edge (data SRAMs from y = 853.70 um, state SRAMs from
872.74 um, tops at 1,270.24 um). The central band between the rows' 40 um channels
runs from y = 508.22 to 813.70 um, 305.48 um high (release 1.4: 471.40 um). The
slices are centred and then each macro moves by up to one track period for the
reserved met4 tracks, so the rows run from x = 140.41 to 3,839.83 um. Past the end
channels, the west region is 90.29 um wide and the east region 75.71 um.

Utilization
-----------

The 44% of the requirements fixed the outline of releases 1.0 to 1.4 and stays
with them. Here the outline is set by the die-area goal instead, so the compact
outline misses the requirements' 44%, and the starting utilization is held under
a ceiling of the project's own. With release 1.4's netlist, the scan flops and
the spare cells it is 55.16% (2,829,363 um2 of instances over the core, ``make
cp-utilization``). The placement density of 0.55 and the 40 um channels were
proven at 44%, so the ceiling comes from a trial global route of this floorplan
with the spares and the padding in. That route ended without overflow, with the
band's gcells at 32% of their adjusted capacity on average and 0.3% of the band's
and the pockets' edges full (run record "Trial placement of release 2.0"). The
ceiling is 56%, which leaves about 24,000 um2 (1.5% of the cells' area) for
growth. A netlist beyond it needs a new trial route. The floorplan check holds
the starting utilization under the ceiling.

Pins
----

The pins stay on met3 within the band's height, 100 signal pins on the west edge
and 74 on the east, with the supplies on met5. Each pin keeps the side, layer,
shape and order of release 1.4's abstract. On each side the pins stand on met3
tracks (0.68 um pitch). ``clk``, and on the east side the pin nearest its old
height (``out_pass_length[12]``), take the track at the band's middle (y =
661.30 um). The gaps beyond the two-track minimum pitch then shrink by one factor,
in steps of 0.05, until every pin lies at least 5 um inside the band:

========== ====== ============= ==================== ======================
side       pins   gap factor    span (um)            release 1.4 span (um)
========== ====== ============= ==================== ======================
west       100    0.45          521.90 to 753.10     508.98 to 858.50
east       74     0.75          517.82 to 676.26     578.34 to 757.86
========== ====== ============= ==================== ======================

``scripts/compare_pins.py --order`` compares the abstract with release 1.4's for
every pin's side, layers, shape size, direction and use, and for the order of the
signal pins along each side.

Clock trunk
-----------

The trunk keeps its structure: a chain of ``clkinv_16`` stages from the pin to a
branch point midway between the outermost taps, and two arms of equal stage
count. The slices keep their pitch, so only the unloaded run from the pin gets
shorter:

================================ ============== ==============
part                             release 2.0    release 1.4
================================ ============== ==============
pin to branch point              1,996 um       2,161 um
west arm (branch to engine 0)    1,266 um       1,188 um
east arm (branch to engine 2)    1,258 um       1,184 um
inverters, pin to an outer tap   6              4
================================ ============== ==============

The taps stand at their sinks' centroids, which lie further out in the lower
band, so the arms come to just over the 1.2 mm stage length. Each arm then takes
two stages and the trunk a third for the count of inversions. With stages up to
1.3 mm the trunk had release 1.4's four inverters, but engine 0's tap came 0.22 ns
early, and its balance buffer lifted the mean to 3.508 ns at ss. The release
keeps 1.2 mm stages.

The shorter run from the pin saves under 0.1 ns at ss. Release 1.4's insertion
rose from 3.39 to 3.59 ns below the taps, where the gate level was added. The
trees behind the clock gates and below the taps are therefore built of
``clkbuf_16`` cells, which cut the depth below the taps. On this floorplan the
taps' means came to 3.55, 3.53 and 3.65 ns at ss in the clock tree stage, against
3.70, 3.33 and 3.84 ns with the tool's own choice of cells, whose tap balance
lifted the mean to about 3.9 ns. The tap balance acts only where a tap is 0.15 ns
early, since at 0.1 ns its smallest fitting buffer overshot the latest tap. The
expected mean insertion is 3.5 ns at ss, with a skew of about 0.45 ns.

Power grid
----------

The grid is release 1.4's on the new outline: met1 rails, 1.6 um met4 stripes at a
92 um pitch midway between reserved tracks, and 3.2 um met5 straps at a 60 um
pitch that run east-west over the die and the macros and are the grid's pins.
The drop is analysed with the supply fed at the west and east ends of the met5
straps, as in the earlier releases, at the feed points of the new outline (``make
cp-power-sources``).

Spare cells
-----------

Each cluster holds one mix: a tie cell (``conb_1``), a two-input NAND and NOR
(``nand2_2``, ``nor2_2``), two inverters (``inv_2``), a 2:1 multiplexer
(``mux2_2``), an XOR (``xor2_2``), an AND-OR-invert (``a21oi_2``), a clock buffer
(``clkbuf_4``) and two scan flip-flops (``sdfxtp_1``), 11 cells.

- Spread. The floorplan samples the row area every 20 um along every fourth row
  and places clusters until every sample is within 137.6 um of one. The sample
  spacing adds at most 11.4 um and the cluster's own extent 1.5 um, so every row
  site lies within 150 um of a spare cell. The rows outside the channels are
  covered first, from clusters outside the channels. The outer strips and the
  channels are covered after that, from clusters in them where no other reaches.
  In each round the sample that the fewest clusters can reach is taken first,
  and it gets the cluster that reaches the most samples still uncovered. A
  cluster whose samples all lie within reach of another is then removed.
- Count. This gives 123 clusters, 1,353 cells, 2.2% of the placed cells. The plan
  estimated about 1%, about 55 clusters. The compact outline's logic space is a
  305 um band, three pockets, two row ends and the outer strips along the north
  and south edges, whose address drivers and write-data logic lie about 480 um
  from the band. Covered with the same 150 um reach, they need about twice the
  estimate, so the count follows the reach.
- Placement. A cluster stands in up to three rows from its anchor, the
  flip-flops last, with its cells two padding widths apart. The cells are
  placed fixed (``FIXED`` in the DEF) and kept from repair and resizing. The
  padding sites beside each cell are placement blockages, since the legalizer
  does not keep a fixed cell's padding free. The timing ECO stage removes them
  after its last legalization, so that filler cells close the wells and
  implants beside the spares.
- Ties. Every input is tied low through the cluster's tie cell (net
  ``spare_cNN_tie_lo``), and every output is left open.
- Clocks. A flip-flop with a tied clock is an unclocked register to the timer and
  fails the constraint checks. Each spare flip-flop therefore joins the core
  clock at the floorplan and stays on the leaf net of the free tree that the
  tree builder gives it. D and SCD are tied low and SCE is tied low, so each is
  a timed sink with constant data.
- Names. Every spare's name begins with ``spare_`` (``spare_c07_xor2``). The scan
  stitcher and the chain count leave them out by name.
- Use. A metal-only change rewires a spare where it stands. Its frozen table
  keeps the base layers with no exception, since a used spare stays the same
  cell in the same place, and lists the spares only on the netlist and logic
  items.

``make cp-spares`` checks the final database: every cluster complete, fixed and
unchanged since the floorplan, its inputs on its tie net and its outputs open,
each flip-flop on a leaf net of the free tree, no spare on a scan chain, and
every logic cell within 150 um of a complete cluster. For each flip-flop it
reports how much nearer another leaf's register is than its own leaf's. The
integration notes list the clusters and their locations.

Targets of the release
----------------------

The release's own targets, each measured by a script on the final database
(``make cp-own-targets`` reads their reports):

============================== ============================== ===================================
target                         aim                            measured by
============================== ============================== ===================================
the two one-cycle loops        setup slack +0.52 ns or more,  routed timing by class
                               release 1.4's, or the cause
                               of the loss named
SRAM input pins                hold slack 0.10 ns or more at  ``scripts/sram_pin_hold.tcl``
                               ff in func
clock insertion                mean 3.5 ns or less at ss      ``scripts/clock_report.tcl``
clock skew                     0.5 ns or less at ss           ``scripts/clock_report.tcl``
input pins                     one buffer at each pin         ``scripts/check_input_pins.py``
standard cells' power          53.5 mW or less                ``scripts/power_breakdown.py``
flow against sign-off          within 0.1 ns on the worst     ``scripts/timing_correlation.py``
                               path of each class
============================== ============================== ===================================

The SRAM views are typical only, so hold at their inputs gets 0.05 ns more than
release 1.4's target. The repair stages see 0.15 ns of hold uncertainty at the
macros' clock pins, against the constraints' 0.05 ns.

Timing of the flow
------------------

On release 1.4 the flow's routed report gave +0.146 ns on the MQ loop where
sign-off gave +0.521 ns. The cause is the parasitics. With the same rules the
place-and-route tool's extraction put 574.5 pF on the routed nets against 531.5 pF
from the open extractor that sign-off runs, and the platform's technology LEF
gives the vias no resistance. The timing ECO stage and the final SPEF of this
release therefore take the open extractor's parasitics, with the kit's via
resistances, and read the constraints after them. The routed timing report times
every mode and corner in a session of its own, as sign-off does. The place-and-
route tool's timer still counts an output's budget from the early clock arrival
at the reference pin, which leaves the repair stages about 0.27 ns pessimistic
on output setup. The run record "Timing correlation" has the figures.

Differences from release 1.4
----------------------------

- Outline, 3,965.66 by 1,321.92 um, with the central band 305.48 um high.
- Pins at new positions, in release 1.4's sides, layers and order, so the
  release ships its own abstract (``views/compact``).
- Spare cells, 123 clusters.
- Clock trees behind the gates and below the taps of ``clkbuf_16`` cells, and the
  tap balance at 0.15 ns.
- The global route's met3 adjustment at 0 (release 1.4: 0.05). With 0.05, one
  gcell edge in engine 1's slice of the band stayed one track over.
- Hold uncertainty of 0.15 ns at the SRAM clock pins in the repair stages, and
  hold repair on the scan enable tree's nets in the timing ECO stage.
- Parasitics of the timing ECO stage and of the final SPEF from the open
  extractor.
- RTL, constraints, the manufacturability rules, the power grid's pitches and
  the trunk's structure are release 1.4's.

Release 2.1, input ready and status snapshot
============================================

Release 2.1 is release 2.0 with two repairs of the RTL, in ``rtl_compact/``,
laid out again by release 2.0's flow and settings on the same outline and pins.
Its limits, constraints and abstract pins are release 2.0's, and the rest of this
specification, release 2.0's section included, applies except where this section
says otherwise.

Input ready
-----------

The distributor registers ``in_ready`` from the state that the input slice and
the framer take at the next edge. A beat that ends a block changes the framing
state only when it leaves the main register for the engine bus, which can be
many cycles after it was taken, for example behind the loader's 16-cycle write.
The ready term therefore also looks at the beat that the main register will hold,
and keeps ``in_ready`` low while that beat belongs to the open block and ends it:

- a beat with ``in_last`` before the 256th beat, since zero beats follow
- the 256th beat while no engine is enabled, since no block can start after it

The 256th beat with an engine enabled leaves ``in_ready`` high, so that blocks
still follow back to back at the full rate. ``in_ready`` is then low from the
cycle after the beat that ends a block early until the zero beats have been
added, and no beat is taken while no engine is enabled and no block is open
(Millau-T1 interface, Block framing and Engines and tags).

Status snapshot after a core reset
----------------------------------

The core reset clears ``status_req`` at E4, and the snapshot words keep their
value. The ring node can still act on the request from before the reset: its
first synchronizer stage may have sampled it up to the crossing bound d after E4,
and it captures two ``ring_clk`` edges later. The core therefore loads no snapshot
after a reset until the 16-cycle wait has run, on the counter that also gates
``core_ready``. With the shortest reset R4 comes at least seven cycles after E4
(Interface bounds at 12.0 ns), and the first load comes at the 15th edge after R4.
The stale capture then falls before that load for every ``ring_clk`` with

::

   2 x T_ring + d < (7 + 15) x T_clk,   d <= T_clk
   T_ring < 10.5 x T_clk = 126 ns at 12.0 ns (7.9 MHz), 140 ns at 13.333 ns (7.1 MHz)

At 10 MHz the worst case has 52 ns to spare at 12.0 ns. The first snapshot after
a core reset therefore comes 15 cycles (0.18 us) later than in release 2.0.

A ring reset needs no such wait. The ring node stays in reset for at least eight
``ring_clk`` cycles, so its synchronizer has taken the core's current request
before it captures again. In the other direction the core takes a control
transfer within three ``clk`` cycles of seeing the request, long before the ring
node can load a new mask, which it does only after it has seen the acknowledge
fall.

The unit bench ``t1_crossing_timing_tb`` runs the ring node and the core side
with both reset synchronizers at real clock periods (12.0 ns with ``ring_clk`` at
20, 16 and 10 MHz, and 13.333 ns with 20 and 16 MHz), with 2,000 core resets of
eight cycles in each (also 2,000 of 16 cycles at 10 MHz), ring resets and
overlapping resets. It checks that every capture, in either direction, takes a
word held for at least 12.0 ns, the crossing bound. The bench
``t1_distributor_ready_tb`` checks the ready rules of the distributor cycle by
cycle. Both fail on release 2.0's sources (``make cp-unit-before``).

Differences from release 2.0
----------------------------

- The distributor's ready term and the core's snapshot wait, above. Every other
  source file is release 2.0's.
- ``ID[11:8]`` still reads revision 2, since the locked bench expects it, so
  software cannot tell release 2.1 from releases 1.2 to 2.0 by the ID.
- The layout is a new run of release 2.0's flow with two clock-stage settings.
  The row ends' clock sinks always join the neighbouring slice's tap, since on
  this placement 253 sinks at the east row end got a tap of their own, which
  moved the branch point 307 um east and lifted the mean insertion to 3.77 ns
  at ss. A ``ring_clk`` root buffer that the tree builder places beyond the
  port buffers' 25 um reach moves to its pin, where it stood 75 um inside. Its
  figures stand in the release notes.
