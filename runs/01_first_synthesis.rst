First synthesis and the engine count
====================================

Run: ``make synth`` at ss (1.60 V, 100 C) with the register policy that keeps every register,
on the RTL of commit 6135f92, for ``ENGINES = 3`` and ``ENGINES = 2``.

Cells by unit
-------------

================================ ============ ============ ========
unit (all engines together)      ENGINES = 3  ENGINES = 2  plan
================================ ============ ============ ========
MQ coder and byte-out            22,474       14,973       10,500
bit-plane coder                  9,595        6,288        12,000
compacting FIFO                  8,675        5,643        6,000
engine glue and buffer muxes     3,467        2,209
output stage                     2,991        1,943        1,500
loader                           2,295        1,528        4,500
data buffer wrappers             1,091        717
merger                           955          761          1,000
distributor                      687          666          1,200
ring node, both sides            1,223        1,188        800
state store wrappers             271          178
total cells                      53,798       36,157       37,500
registers                        10,266       7,100
================================ ============ ============ ========

The MQ coder is twice its estimate. The two-symbol loop computes the second symbol's interval for
each of the six outcome classes of the first and selects late, which takes about seventeen parallel
adders, and the byte-out queue holds six entries of 46 bits.

Decision
--------

The rule "the value nearest 37,000 placed cells" gives ``ENGINES = 2`` (36,157 against 53,798).
Two engines give 2 x 8.82 = 17.6 Msample/s, far below the throughput goal of 26.0 Msample/s, and
six macros instead of nine. Three engines stay well under the ceiling of 74,000 cells (and the size
check's 1.5 times that). We therefore keep ``ENGINES = 3``. The outline follows from the three-engine
netlist at 44% starting utilization.
