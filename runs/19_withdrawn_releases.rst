Releases 1.0 to 2.0 withdrawn, release 2.1 for the 75 MHz chip
==============================================================

Releases 1.0 to 2.0 carry the input-ready and status-snapshot defects that release 2.1 repairs. Mending each of
them would take either a second functional ECO on a layout without spare cells (releases 1.1 to 1.4) or a new
layout, and a new sign-off, for each release kept. Release 2.1 already serves every chip that those releases served:
its limits are the 75 MHz grade's or tighter ones in every figure, and its function is theirs with the two repairs.
The earlier releases, the 75 MHz grade among them, are therefore withdrawn, and release 2.1 takes their place. No
RTL, constraint or layout changes. The runs below check that release 2.1 rebuilds as released and gather its own
figures for the integration notes, which now describe release 2.1 alone.

Limits of release 2.1 against the 75 MHz grade's
------------------------------------------------

========================= ============================ ============================
limit                     75 MHz grade                 release 2.1
========================= ============================ ============================
core clock                13.333 ns                    12.0 ns
crossings and reset pins  13.3 ns                      12.0 ns
uncertainties             0.05 and 0.4 ns              the same
port budgets and drivers  in 5.3, out 6.0, ring 25 ns  the same
ring and scan clocks      50 ns, 40 ns                 the same
IR drop, routing layers   3%, met4 and met5            the same
throughput goal           26.0 Msample/s               28.9 Msample/s
die area goal             6,563,000 um2                5,250,000 um2
power goal                none                         128.3 mW
========================= ============================ ============================

The workload takes 45,898 cycles in both, so release 2.1 gives 26.42 Msample/s at 13.333 ns. The crossing bench
already ran 13.333 ns with ``ring_clk`` at 20 and 16 MHz (``make cp-unit``). ``make cp-first-mask`` now also runs
the first-mask bench at 13.333 ns on release 2.1's sources (commit 1b7dc4e)::

  FIRST_MASK PASS
  FIRST_MASK PASS
  FIRST_MASK FAIL slow_ring: status8_rise=267
    listed miss:  status8_rise at a 10 MHz ring_clk STATUS[8] first reads 1 up to 397.7 ns after E4 ...

The slow_ring run fails on its listed check alone, as on release 1.2.1 at 75 MHz, with the latest rise at
397.7 ns after E4. Release 2.1 is not signed off at 13.333 ns, and its power at 75 MHz was not measured.

Rebuild and checks in the working tree
--------------------------------------

On a new machine with an empty build folder, ``make cp-views`` at commit 847afd6, whose layout inputs are those of
commit 5112059, took 337 s and gave DEF ``edf1eb2d…``, GDS ``19631254…``, both SPEF files and the seven small
views of the release notes. The shared checks then ran on that database through ``make cp-generic``, and their
figures went into the integration notes:

=================== =================================================================================
check               result
=================== =================================================================================
check-rules         RULES PASS, 24,236 padded cells, 407 clock nets above the leaves with 0 wires off
                    met3 and met4, 0 met4 shapes on 863 reserved tracks
check-abstract      ABSTRACT PASS, 862 tracks open outside the SRAMs, 234 layout met4 shapes in the bands,
                    all under an SRAM obstruction
check-scan          SCAN PASS, chains of 1,287 (0 to 4) and 1,286 (5 to 7) flops
shift-timing        PASS at ss and ff, whole mode +9.217 / +11.073 ns setup, +0.451 / +0.114 ns hold
check-model         MODEL PASS
sram-slew           addresses 28.7 to 32.0 ps at tt, 43.1 to 48.1 ps at ss
clocks              limits met at ss, tt and ff, ``clk`` 3.540 ns mean at ss
escapes             ESCAPES PASS, 159 SRAM edge pins
=================== =================================================================================

``signoff run signoff/millau_t1_compact.toml --release -j 8`` in the same working tree gave SIGNOFF PASS, 32 checks
passed, faults 14 of 14, record 17 of 17, in 1,678 s, with sign-off ir at 0.71% (12.7 mV) on ``VDD`` at engine 1's
state SRAM and 0.62% (11.2 mV) on ``VSS`` at engine 1's north data SRAM. ``make cp-signoff-checks`` then passed
every own check (303 s), six of the seven own targets met and the mean insertion the listed miss, and ``make
cp-power`` split the 118.817 mW as in the integration notes (standard cells 48.921 mW).

Clean checkout
--------------

A clean checkout of commit 630371e with an empty build folder ran ``make cp-views`` and came out with the same DEF,
GDS, netlists, SPEF files and seven views. ``signoff run signoff/millau_t1_compact.toml --release -j 8`` then gave
SIGNOFF PASS with the release bars, and ``make cp-signoff-checks`` passed every own check on the same database (six
of the seven own targets met, the mean insertion the listed miss), in 2,686 s for the three steps::

  PASS  drc          3 of 3 items passed, 1721 s
  PASS  faults       14 of 14 items passed, 255 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS millau_t1_compact: 32 passed; not applicable: frozen, levels

CI (``.ci/run`` in a clean clone with an empty HOME) passed at commit 630371e in 402 s, with that build beside it.

Found on the way
----------------

- The rule script counts 863 reserved tracks across the die and the abstract 862. Track k = 862 lies on the east
  die edge, x = 0.46 + 4.6 x 862 = 3,965.66 um. The layout keeps it empty, but the abstract's last met4
  obstruction runs from x = 3,961.51 to 3,965.66 um and so covers the inner 0.15 um of a 0.3 um chip wire on that
  track. It is listed as an open item of release 2.1. The withdrawn releases' outline, 4,416.22 um wide, has no
  track on its edge.
- ``[[timing.macro_pin]]`` of release 2.1's configuration gives the address slew figures of releases 1.0 to 1.2
  (43.2 to 47.5 ps at ss, 28.8 to 31.5 ps at tt) in its reason. Release 2.1's pins see 43.1 to 48.1 ps and 28.7 to
  32.0 ps. The configuration was left as signed off.

What was not run
----------------

- No sign-off at 13.333 ns and no power figure at 75 MHz, as above.
- The withdrawn releases were not rebuilt or signed off again. Releases 1.1 to 1.4 last gave SIGNOFF PASS from a
  clean checkout of commit 3c8ec7f, and release 2.0 last rebuilt to its sums at commit a28a1c6.
