Sign-off pass
=============

Run: ``signoff run signoff/millau_t1.toml -j 6 --record`` on the layout of commit cae8aa6 (RTL of
3c4f6f2), both modes at ss, tt and ff, 35 minutes. Verdict: SIGNOFF PASS, 29 checks passed; frozen,
rebuilt, levels and faults had nothing to judge. ``runs/signoff.csv`` holds its main figures.

This layout differs from the one of run 04 only in the SRAM views: the flow now gives every SRAM input
an antenna gate area of 0.06 um2 in run-time copies of the kit's LEF, which the configuration names.
The run before it, on the layout of commit 5eb699f with the kit's own SRAM LEF, had also passed, with
the note ``not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
sky130_sram_2kbyte_1rw1r_32x512_8, sky130_sram_1kbyte_1rw1r_32x256_8``. With the copies, antenna
repair found 3 violations after global routing and mended them, and the sign-off antenna check counts
the SRAM inputs.

============================ ================== ==================
figure                       commit 5eb699f     commit cae8aa6
============================ ================== ==================
setup slack, ss, func        +1.295 ns          +1.198 ns
hold slack, worst            +0.071 ns          +0.107 ns
clock latency (mean, ss)     3.689 ns           3.700 ns
clock skew (ss)              0.334 ns           0.319 ns
port skew                    0.111 ns           0.112 ns
IR drop                      0.98%              0.98%
power                        140.9 mW           140.9 mW
placed cells                 60,980             61,588
DRC markers, router          0, 0               0, 0
============================ ================== ==================

The IR drop is now fed at the west and east ends of the met5 straps (98 points); the first run fed
the whole straps and read 0.08%.

The project's own checks on the same database:

- ``make check-scan``: SCAN PASS, eight chains of 1,283 to 1,284 flops.
- ``make check-reset``: RESET PASS on the RTL and on the final netlist.
- ``make clocks``: at ss 3.494 to 3.880 ns (skew 0.386 ns), at tt 1.975 to 2.156 ns, at ff 1.324 to
  1.461 ns; limits met, our own insertion target of 3.5 ns missed at ss.
- ``make check-rules``: padding PASS (26,356 cells), clock layers PASS (888 jogs of at most 2 um inside
  pin via stacks), reserved tracks FAIL with 192 met4 shapes within 5 um of the SRAM outlines.

The reserved-track shapes are the open item. The macros' met4 pins on the north and south edges sit on
reserved tracks at every offset (8 to 10 pins a macro at the best one). The planned via3 escape on the
pin does not fit, because the macro's met3 obstruction starts 0.62 um inside its edge and leaves the
via 5 nm short of spacing, so the route stage opens the blockage 1.2 um in front of those pins. Routing
then has no violation, but the rule is not met.

Excerpt of the run's report:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 100 s
   PASS  crossings    7 of 7 items passed, 208 s
   PASS  bench        15 of 15 items passed, 229 s
   PASS  grid         7 of 7 items passed, 422 s
   PASS  placement    4 of 4 items passed, 465 s
   PASS  electrical   19 of 19 items passed, 470 s
   PASS  parasitics   3 of 3 items passed, 472 s
   PASS  corners      12 of 12 items passed, 475 s
   PASS  slack        36 of 36 items passed, 476 s
   PASS  coverage     3 of 3 items passed, 481 s
   PASS  antenna      1 of 1 items passed, 508 s
   PASS  rtl          6 of 6 items passed, 522 s
   PASS  macros       11 of 11 items passed, 551 s
   PASS  power        4 of 4 items passed, 602 s
   PASS  exceptions   3 of 3 items passed, 635 s
   PASS  constrained  19 of 19 items passed, 635 s
   PASS  clocks       16 of 16 items passed, 635 s
   PASS  sdc          23 of 23 items passed, 635 s
   PASS  routing      6 of 6 items passed, 699 s
   PASS  gatesim      22 of 22 items passed, 711 s
   PASS  ir           2 of 2 items passed, 749 s
   PASS  mutants      2 of 2 items passed, 879 s
   PASS  lvs          11 of 11 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 2078 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS millau_t1: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
