===================
Millau-T1 interface
===================

Millau-T1 takes code-blocks on a 64-bit stream from the west and returns their
codewords on a 32-bit stream to the east, with one pass record for each coding
pass and a trailer for each block. Its registers sit on the chip's 8-bit register
ring. The top module is ``millau_t1`` with ``ENGINES = 3``.

Ports
=====

All ``in_`` and ``out_`` ports belong to ``clk``, and all ``ring_`` ports to
``ring_clk``. ``in_ready`` and all ``out_`` outputs are driven from flops, with a
port buffer and no logic between.

=================== ===== ===== ======= ====================================================
port                dir   width side    meaning
=================== ===== ===== ======= ====================================================
clk                 in    1     west    core clock, up to 83.3 MHz
rst_n               in    1     west    core reset, active low
ring_clk            in    1     west    ring clock, 20 MHz, asynchronous to clk
ring_rst_n          in    1     west    ring reset, active low
in_valid            in    1     west    a beat is offered
in_ready            out   1     west    the tile takes the offered beat
in_data             in    64    west    one stripe column, row r in bits 16r+15:16r
in_first            in    1     west    first beat of a block
in_last             in    1     west    last beat of a block (normally the 256th)
in_band             in    2     west    band of the block, sampled with in_first
out_valid           out   1     east    a beat is offered
out_ready           in    1     east    the receiver takes the offered beat
out_data            out   32    east    codeword bytes, first byte in bits 31:24, or the
                                        trailer word
out_keep            out   4     east    codeword bytes in out_data (1000, 1100, 1110, 1111
                                        or 0000)
out_tag             out   8     east    block number modulo 256
out_first           out   1     east    first beat of a block
out_last            out   1     east    last beat of a block (the trailer)
out_pass_valid      out   1     east    the beat is a pass record
out_pass_length     out   16    east    the pass record's length in bytes
ring_in_data        in    8     west    ring byte in
ring_in_frame       in    1     west    ring byte in belongs to a frame
ring_out_data       out   8     east    ring byte out
ring_out_frame      out   1     east    ring byte out belongs to a frame
scan_en             in    1     west    scan enable, also the test enable of every clock gate
scan_in             in    8     west    scan chain inputs
scan_out            out   8     west    scan chain outputs
=================== ===== ===== ======= ====================================================

In normal operation ``scan_en`` is low. ``scan_in`` is read only while
``scan_en`` is high.

Release 2.1 is timed for ``clk`` at 83.3 MHz (12.0 ns) and also serves a chip
that runs it at 75 MHz (13.333 ns). Times below are given for both periods where
they differ (Millau-T1 specification, 83 MHz speed grade).

Coefficient input
=================

Input beats
-----------

A beat moves at a rising edge of ``clk`` where ``in_valid`` and ``in_ready`` are
both high. ``in_ready`` does not depend on ``in_valid`` in the same cycle, and a
beat offered while ``in_ready`` is low can be changed or withdrawn.

A block is 32 by 32 coefficients in 256 beats. Beat k (0 to 255) carries
column k mod 32 of stripe k div 32, and stripe s holds rows 4s to 4s+3. Row r of
the stripe is in ``in_data[16r+15:16r]``, with the sign in bit 15 and the
magnitude in bits 14:0. The band is taken from ``in_band`` on the block's first
beat (0 LL, 1 HL, 2 LH, 3 HH) and ignored on other beats.

Block framing
-------------

A block starts only on a beat with ``in_first`` and ends on the first of:

- a beat with ``in_last``
- its 256th beat
- a beat with ``in_first``, which then starts the next block

A block that ends early is padded with zero beats (coefficient 0) up to 256.
``in_ready`` is low from the cycle after the beat that ends a block early until
the zero beats have been added. Beats that arrive while no
block is open are dropped. Each such case is reported in the trailer of the
block concerned and in the sticky ``ERRORS`` register:

============================================ =================================================== ======================
case                                         what the tile does                                  flags
============================================ =================================================== ======================
in_first on the first beat, in_last on the   normal block                                        none
256th
in_last on beat k < 256                      pads 256-k zero beats                               padded
in_first after k beats of an open block      takes the beat and holds it with in_ready low,      padded, cut on the open
(k = 1 to 255)                               pads the open block with 256-k zero beats, then     block
                                             starts the new block with the held beat
256 beats without in_last on the 256th       ends the block after its 256th beat                 no_last
beat without in_first while no block is open drops the beat                                      stray on the next
                                                                                                 block started
in_first and in_last on one beat             a block of that beat and 255 zero beats             padded
in_first and in_last on one beat inside an   the open block is cut as above, then the one-beat   padded, cut on the open
open block                                   block is padded                                     block, padded on the
                                                                                                 new one
in_band on a beat without in_first           ignored                                             none
============================================ =================================================== ======================

Beats without ``in_first`` that follow a block ended with ``no_last`` are
stray. The ``stray`` flag of a block means that beats were dropped
between the end of the previous block (or the core reset) and this block's first
beat.

Engines and tags
----------------

Blocks are numbered in start order from 0 after a core reset, modulo 256, and
the number is the block's tag. Each block goes to the next enabled engine after
the one that took the previous block, and the first block after a core reset goes
to the lowest-numbered enabled engine. A block starts when its first beat is
passed on to its engine, which can be some cycles after the beat was taken (after
a cut, or while the engine bus is busy). The engine mask (``CONTROL[2:0]``) is
sampled and ``BLOCKS_IN`` counts the block at that start, and a change of the mask
does not affect an open block. The tile waits, with ``in_ready`` low, until that
engine can take the block. With no engine enabled no block starts, and
``in_ready`` is low whenever no block is open.

``in_ready`` is low:

- during a core reset, from its edge E3 (see Resets)
- after a core reset, until the engine mask has arrived from the ring domain
- while zero beats are being added
- while the tile waits for an engine, and while a block's first beat waits to
  be passed on

An engine's loader takes eight beats and then writes for 16 cycles, so
``in_ready`` is also low for part of each block, and the sender must not rely
on a fixed rate.

Codeword output
===============

Output beats
------------

A beat moves at a rising edge of ``clk`` where ``out_valid`` and ``out_ready``
are both high. Once ``out_valid`` is high it stays high, and all ``out_``
output holds its value, until the beat is taken. ``out_ready`` may be held low
for any time without loss.

Each beat carries its block's tag in ``out_tag``. Beats of different blocks can
interleave at beat granularity, and the receiver collects them by tag. The beats
of one block come in this order:

- data beats, with the codeword bytes in order
- one record beat for each coding pass, in pass order
- the trailer beat, which is always the block's last beat

Record beats may come before, between or after data beats. The only order
within a block is that of the bytes, that of the records, and the trailer last.

=========== ========== ========== ============== ========== ====================
beat        out_keep   out_last   out_pass_valid out_data   out_pass_length
=========== ========== ========== ============== ========== ====================
data        not 0000   0          0              bytes      0
record      0000       0          1              0          the pass length
trailer     0000       1          0              trailer    0
=========== ========== ========== ============== ========== ====================

On a data beat the first codeword byte is in bits 31:24. Each data beat of a
block except its last has ``out_keep`` = 1111, and the last has 1000, 1100, 1110
or 1111. Bytes of ``out_data`` outside ``out_keep`` are free. ``out_first`` is
high on the first beat of the block, whatever its kind. A block with P = 0 has
the trailer as its only beat, with ``out_first`` and ``out_last`` both high.

A receiver must drop any unfinished codeword and pass records that it holds
under a tag when a beat with ``out_first`` arrives under that tag. After a core
reset alone the tags restart from 0 while the receiver may still hold the start
of blocks that never finished.

Trailer word
------------

======== ======= ====================================================================
bits     field   meaning
======== ======= ====================================================================
15:0     L       codeword length in bytes
19:16    P       number of magnitude bit planes of the block (0 to 15)
21:20    band    band of the block
23:22    engine  engine that coded the block (0 to 2)
24       padded  the block had fewer than 256 beats of input, and zero beats were added
25       cut     the block was ended by a beat with in_first (padded is set too)
26       no_last the block reached 256 beats without in_last on the 256th
27       stray   beats outside any block were dropped before this block started
31:28    0
======== ======= ====================================================================

Codeword and pass lengths
-------------------------

P is the number of bits needed for the largest magnitude of the block (0 when
all magnitudes are zero). The block has no pass when P = 0. Otherwise it has 3P-2
passes: the CP pass of magnitude bit P-1, then SP, MR and CP for each bit from
P-2 down to 0.

The codeword is the block's MQ codeword of ISO/IEC 15444-1 Annex C and Annex D,
coded with the band's zero-coding contexts, one codeword for all passes and every
mode switch off (no bypass, no context reset, no termination per pass, no
vertical causal mode, no segmentation symbols). It ends with the standard flush
(Annex C.2.9), and a final 0xFF byte of the flush is not part of it. The byte
before the first real byte (the encoder's initial BP-1) is never sent.

Each record gives a pass length. At the end of a pass, after its last symbol is
coded, let n be the number of bytes that the encoder has moved out of its
pending byte B (n = BP - BPST in the terms of Annex C, with the byte still in B
not counted). The record of that pass is

::

   L_p = n + 5

except the record of the block's last pass, which gives L, the codeword length
after the flush. Four bytes past n would not always do, because when CT is 1 at
the end of the pass two bits of the interval would still fall into the decoder's
0xFF padding. A record other than the last can exceed L by up to 4 near the end of the
block, so the receiver truncates at min(L_p, L). The first min(L_p, L) bytes of
the codeword, followed by 0xFF bytes, decode every symbol up to the end of pass
p.

Register ring
=============

Frames
------

The ring carries 6-byte frames, one byte a ``ring_clk`` cycle, with
``ring_in_frame`` high on each byte. A frame is a run of bytes with the frame
bit high. Two frames must therefore be separated by at least one cycle with the
frame bit low.

====== ============ ==============================================================
byte   content      meaning
====== ============ ==============================================================
0      header       bits 7:6 op (01 write, 10 read, 11 done, 00 none), bits 5:0 hops
1      address      register address
2 to 5 data         data bits 31:24, 23:16, 15:8, 7:0
====== ============ ==============================================================

Each byte leaves on ``ring_out_data`` two ``ring_clk`` cycles after it arrived,
with its frame bit, whether or not the tile uses it. A write or read with hops
other than 0 is passed on with hops less one. A write or read with hops = 0 is
executed by the tile and passed on with op 11 (done). A read's data bytes are
replaced by the register's value at the time its address byte arrived, and a
write's data bytes are passed on unchanged. Frames with op 00 or 11 pass
unchanged.

A write takes effect in the cycle after the last byte of its frame, and only if
the frame had six bytes. A frame of any other length, whatever its hops, sets
``ERRORS[4]`` and is passed on with the changes already made to its header and
data bytes. A write in such a frame has no effect.

Registers
---------

All registers are 32 bits wide. Undefined bits read 0 and ignore writes. Other
addresses read 0 and ignore writes.

======= ============ ====== ============ ==============================================================
address name         access reset        meaning
======= ============ ====== ============ ==============================================================
0x00    ID           RO     0x4D543203   [31:12] 0x4D543 identification, [11:8] revision,
                                         [7:0] ENGINES
0x04    CONTROL      RW     0x00000007   [2:0] engine enable mask
0x08    STATUS       RO     0x00000200   [2:0] engine busy, [8] mask of the first block after a core
                                         reset not yet fixed, [9] control transfer pending
0x0C    BLOCKS_IN    RO     0            blocks started since the core reset
0x10    BLOCKS_OUT   RO     0            trailers sent since the core reset
0x14    BYTES_OUT    RO     0            codeword bytes sent since the core reset
0x18    ERRORS       RW1C   0            sticky: [0] padded, [1] cut, [2] no_last, [3] stray,
                                         [4] ring frame error
======= ============ ====== ============ ==============================================================

An engine is busy from the first beat of a block that reaches it until that
block's trailer has left it for the merger, where the trailer can still wait.
``BLOCKS_IN`` counts each block at its start, ``BLOCKS_OUT`` counts
trailer beats taken, and ``BYTES_OUT`` counts codeword bytes taken (the ones in
``out_keep``). The counters wrap at 2^32. The table shows ``ENGINES`` = 3.
``CONTROL`` and ``STATUS`` hold one enable and one busy bit for each of the
``ENGINES`` engines, ``CONTROL`` resets with every engine enabled (0x00000003 with
two engines), and the bits above read 0. Writing 1 to a bit of ``ERRORS``
clears it. ``STATUS[9]`` is set after a ring reset, because the reset value of
``CONTROL`` is then sent to the core. ``STATUS[8]`` follows the rule of First
block after a core reset. The reset value of ``STATUS`` is the one read after a
ring reset alone, with the core holding its mask.

``ID[11:8]`` gives the revision of the register ring. Revision 1 (releases 1.0
and 1.1, ID 0x4D543103) has no fixing edge, and its ``STATUS[8]`` only tells that
the core has no mask yet. Revision 2 (release 1.2 on) keeps the rule of First
block after a core reset. Software should rely on that rule only where
``ID[11:8]`` reads 2 or more.

Control and status crossings
----------------------------

``CONTROL`` is held in the ring domain and copied into the core by a four-phase
request and acknowledge, with the value held while the request is up. The core
takes a transfer's value within seven ``ring_clk`` cycles of the edge at which the
transfer starts (0.35 us at 20 MHz), and uses it from the next block start. A
transfer starts, once no other is in flight:

- after a write to ``CONTROL``
- at the fixing edge after a core reset or a ring reset (First block after a core
  reset)

A transfer carries the value that ``CONTROL`` holds after the edge at which it
starts, so a write that completes at that edge travels with it. A write to
``CONTROL`` during a transfer marks it pending, and the latest value is sent
after the acknowledge. ``STATUS[9]`` is high from the write until the request of
the transfer that carries it is acknowledged, and while the request of any
transfer is up, the marked one after a reset included.

Status comes back the other way. The core side takes a snapshot of the busy bits,
the counters and the error events since the last snapshot, and transfers it with
the same handshake, over and over. A snapshot is taken about every 0.4 us, and a
read of ``STATUS[2:0]``, ``BLOCKS_IN``, ``BLOCKS_OUT`` or ``BYTES_OUT`` returns
the last one that has arrived, which is less than 1 us old.
Error events are added to ``ERRORS`` on the ring side as each snapshot arrives.
``STATUS[8]`` and ``STATUS[9]`` are live ring-side bits and not part of the
snapshot.

Resets
======

Each reset pin can be asserted and released at any time, asynchronously to its
clock, and must be held low for at least eight cycles of that clock. Inside,
each pin passes, for both the assertion and the release, through a two-flop
synchronizer and then a third flop, which resets the domain's logic. Let E1 be
the first edge at which the first flop samples the pin low. The domain's logic
is reset at the fourth edge, E4, so its control outputs (``out_valid``,
``out_keep``, ``out_first``, ``out_last``, ``out_pass_valid`` in the core,
``ring_out_frame`` in the ring node) all clear on that one edge. ``in_ready`` is
the exception and clears at E3. The release works the same way, and the logic
runs again from the fourth edge, counting the one that samples the pin high as
the first.

At power-on both pins must be asserted, and ``rst_n`` must not be released
before ``ring_rst_n``. Until the ring's reset has acted, its handshake registers
hold random values, which the core would take as a control transfer. After that
each domain can be reset alone at any time.

Core reset alone
----------------

- ``in_ready`` is low from E3, one cycle before the logic's reset takes effect.
  The last beat is taken at E3 at the latest.
- From E4 ``out_valid`` is low. Each block whose trailer has not been taken is
  lost, together with the beats still in the tile, and a block whose beats the
  receiver has partly taken never finishes.
- The tags restart from 0 and the engine pointer from the lowest-numbered
  enabled engine. The counters read 0 once the next snapshot arrives.
- After the release ``in_ready`` stays low until the core holds the mask of the
  first block, fixed as described below. ``STATUS[8]`` reads 1 from at most
  250 ns after E4 until the fixing edge. A beat offered in the
  first cycle after the release waits until ``in_ready`` rises.
- The ring domain keeps running. ``CONTROL`` and ``ERRORS`` keep their values,
  and the core takes the current ``CONTROL`` value again.
- The sender may go on with the beats of the cut block. Without ``in_first``
  they are dropped as stray, and the first whole block after the reset is coded
  normally.

First block after a core reset
------------------------------

A write to ``CONTROL`` completes at the ``ring_clk`` edge at which ``CONTROL``
takes its value, the edge after the last byte of its frame. The core shows to the
ring domain, as a level through a two-flop synchronizer, whether it is ready for
the mask of its first block. It is not ready from E4 of a core reset. After the
release it waits 16 ``clk`` cycles (192 ns at 12.0 ns, 213 ns at 13.333 ns) and
then becomes ready in the first cycle in which it sees no control request. A request
still up from before the reset is acknowledged first, and the mask that it
carries is taken but does not raise ``in_ready``.

The ring node fixes the mask of the first block at one ``ring_clk`` edge, the
fixing edge. It is the first edge at which the ring node sees the core ready
while it has no transfer in flight (its request low and the acknowledge seen
low). That is two or three ``ring_clk`` cycles after the core becomes ready, or
later while an earlier transfer ends. At that edge the node starts a transfer of
the value that ``CONTROL`` holds after the edge, marked as the first block's
mask, and ``STATUS[8]`` falls. The marked transfer also carries a pending value
and clears the pending mark. The core raises ``in_ready`` only after it has
taken a marked transfer while ready, and uses that mask for the first block.
From the first ``clk`` edge that samples ``rst_n`` high to ``in_ready`` takes 21 to
23 ``clk`` cycles and two or three ``ring_clk`` cycles (0.35 to 0.43 us at 12.0 ns
and 0.38 to 0.46 us at 13.333 ns, with ``ring_clk`` at 20 MHz). A transfer in flight at the release must end before the fixing
edge, which adds at most seven ``ring_clk`` cycles (0.35 us at 20 MHz).

- A write that completes before the fixing edge, or at it, is carried by the
  marked transfer and applies from the first block after the reset. One that
  completes at the fixing edge itself is not marked pending.
- A write that completes after the fixing edge is sent by a transfer of its own
  and applies from the next block start after that transfer, as at any other
  time.
- ``STATUS[8]`` rises once the ring node has seen the core reset, at most 250 ns
  after E4, and reads 1 until the fixing edge, which comes after the release. It
  falls once, at the fixing edge, and stays 0 until the next core or ring reset.
- The ring node learns of a core reset through the synchronizer. A fixing edge
  that it takes in the first 250 ns after E4, before it has seen the reset,
  belongs to the previous release. ``STATUS[8]`` then falls and rises again for
  the new reset within three ``ring_clk`` cycles, and a read in that window
  returns 0, which promises nothing. The request of that transfer reaches the core within the
  16-cycle wait, so the core takes it unready and ignores its mark, and the mask
  is fixed again after the release. The wait covers a ``ring_clk`` of 10 MHz or
  faster.
- The synchronizers, ``control_mask`` and the mark are not reset, and after a
  core reset the core takes its first status snapshot only once the 16-cycle
  wait has run. A reset of either domain therefore never changes a held word
  under the other's capture.
- ``STATUS[8]`` reads 0 whenever the core holds a mask, as the ring node sees it.
  This matters only after a ring reset alone.

A ring master that needs a mask for the first block therefore writes
``CONTROL`` and then reads ``STATUS``. If ``STATUS[8]`` reads 1, the write reaches
the first block. If it reads 0, the mask may have been fixed before the write,
which then applies from the next block start after its transfer.

Ring reset alone
----------------

- ``ring_out_frame`` is low from E4, and bytes arriving while the ring node is
  in reset are neither forwarded nor executed. A frame in transit is cut, and
  the next node sees a short frame.
- ``CONTROL`` returns to 0x00000007 and ``ERRORS`` to 0. The snapshot registers
  read 0 until the first snapshot after the release arrives.
- After the release the reset value of ``CONTROL`` is sent to the core, which
  uses it from the next block start. The ring node takes this transfer as a
  fixing edge. If the core already holds a mask, ``STATUS[8]`` stays 0 and the
  mark changes nothing. If the core still waits for the mask of its first block,
  it gets the reset value of ``CONTROL``, fixed at R4 if the core is ready then,
  or else a write that completes while ``STATUS[8]`` reads 1.
- The core keeps coding. Tags, counters and blocks in flight are not affected.
  Error events that occur during the ring reset are held on the core side and
  reach ``ERRORS`` after the release.
- Let R1 be the first edge at which the synchronizer samples ``ring_rst_n``
  high. The ring logic runs again from R4, and bytes sampled at R1 to R3 are
  dropped. A frame whose first byte comes in the first cycle after the release
  therefore loses its first three bytes. The rest is forwarded as a frame of its
  own, with its first byte decoded as a header. That frame is short, is not
  executed and sets ``ERRORS[4]``. The ring master must start no frame within
  four ``ring_clk`` cycles of the release.

Requests that meet
==================

====================================================== ===================================================================
case                                                   outcome
====================================================== ===================================================================
a ring write to CONTROL during a control transfer      the register is marked pending and the latest value is sent after
                                                       the acknowledge. A read returns the new value at once. A value
                                                       overwritten before it was sent never reaches the core.
an engine mask change in mid-block                     the open block stays with its engine. The next block goes to the
                                                       next engine enabled in the new mask.
two or three engines offer a beat to the merger in one the merger takes them round-robin, one a cycle. The order between
cycle                                                  blocks is free, the order within a block is kept.
a pass record due while out_ready is low               the record waits, and the MQ coder and the bit-plane coder stall
                                                       behind it. Nothing is lost.
a ring read of a counter while it changes              the read returns the last snapshot.
a core reset during a control transfer                 the transfer completes or is repeated. The core ends with the
                                                       current CONTROL value, and in_ready stays low until it has it.
a core reset during the transfer that fixes the mask   the core ignores that transfer's mark. STATUS[8] rises, and the
                                                       mask is fixed again after the release.
a ring write to CONTROL at the fixing edge             the write is carried by the marked transfer and applies from the
                                                       first block after the core reset.
a ring write to CONTROL just after the fixing edge     STATUS[8] reads 0, and the value applies from the next block
                                                       start after its own transfer.
a ring reset during a control transfer                 the core keeps its mask until the reset value of CONTROL arrives
                                                       after the release.
a ring reset during the transfer that fixes the mask   if the core has taken the transfer, it holds that mask and
                                                       STATUS[8] reads 0 after the release. The reset value of CONTROL
                                                       follows and applies from the next block start. Otherwise the
                                                       mask is fixed again after the release.
in_first and in_last on one beat                       a one-beat block padded with 255 zero beats (padded).
mask zero                                              no block starts, and in_ready is low once the open block has been
                                                       taken. Blocks already given to engines are coded and sent.
disabling an engine that holds blocks                  the engine codes and sends the blocks that it holds.
a write of 1 to an ERRORS bit as a new event arrives   the bit stays set.
a ring read during a core reset                        STATUS[8] reads 1 from at most 250 ns after E4, and the snapshot
                                                       registers keep their last values until the first snapshot after
                                                       the release.
a ring write to CONTROL during a core reset            the value reaches the first block after the reset, and in_ready
                                                       stays low until it has arrived.
a new mask arriving in the cycle of a block's start    the block is dealt by the old mask, and the next block by the new
                                                       one.
core and ring reset at the same time                   each domain behaves as for its reset alone, and after power-on the
                                                       order of the releases is free. The core waits, with in_ready low,
                                                       for the mask fixed after both releases: the reset value of
                                                       CONTROL or a write that completes while STATUS[8] reads 1.
====================================================== ===================================================================

Scan
====

In a scan test both clock pins take the same edge of the tester's 25 MHz clock.
``scan_en`` is high while the chains load and unload, and all clock gates are then
open; it is low for the capture edge. Eight chains run from ``scan_in[i]`` to
``scan_out[i]``. In functional mode ``scan_en`` must be low.
