Trial placement of release 2.0
==============================

Runs: ``make cp-place cp-timing`` and ``make cp-finish cp-views`` on the sources of commit 5096ac6, six threads,
then ``make cp-congestion cp-gate-checks cp-clocks cp-spares cp-sram-hold cp-routed-timing`` on the databases. The
release runs the flow in ``build/compact`` at a 12.0 ns core clock with the grade's constraints and
``flow/settings_compact.tcl``. The trial timing is at ss with scan flops, clock gates, 5% OCV (10% on the SRAMs),
0.4 ns setup uncertainty, ideal clocks and placement parasitics, as in the earlier trial records. The routed
timing is the flow's routed report, one mode and corner to a session.

Synthesis gives release 1.4's 51,781 cells with its 117 clock gates. The floorplan adds 123 spare clusters of 11
cells, and the starting utilization is 55.16% (``make cp-utilization``).

One spare cluster
-----------------

A trial database with the first spare cluster alone (``make cp-spare-trial``, the floorplan's
``spare_cluster_limit``) was taken through scan stitching and given to the early sign-off run. Lock,
constrained (19 of 19), exceptions, sdc (23 of 23) and placement passed. The two spare flip-flops, clocked from
``clk`` with their data, scan data and scan enable tied low, left no unconstrained endpoint and no unclocked
register, and the stitcher and the chain count took no spare. The placement check's note was the one of every
early run: only the taps were judged, by the rows and by the 55,972 of 56,196 cells that lie on one. No check
named a spare cell, so the spread went ahead with the mix as planned.

Global route
------------

The route stage's global route (``make cp-congestion``, usage against the router's adjusted capacity, all layers
met1 to met4, from ``scripts/congestion_regions.py`` on the stored route):

==================== ========== ========= ======== ========== ========== ==========
part                 capacity   demand    usage    edges      edges      edges
                     (tracks)   (tracks)           over 90%   at 100%    over 100%
==================== ========== ========= ======== ========== ========== ==========
central band         943,772    303,846   32.2%    0.4%       0.3%       0
pocket, engine 0     192,793    30,290    15.7%    0.3%       0.3%       0
pocket, engine 1     190,897    47,230    24.7%    1.0%       0.6%       0
pocket, engine 2     210,564    3,099     1.5%     0.0%       0.0%       0
row end, west        77,723     2,120     2.7%     0.0%       0.0%       0
row end, east        61,030     323       0.5%     0.0%       0.0%       0
outer strip, south   63,798     3,533     5.5%     0.0%       0.0%       0
outer strip, north   126,768    7,606     6.0%     0.2%       0.0%       0
channels             378,460    40,241    10.6%    0.2%       0.1%       0
==================== ========== ========= ======== ========== ========== ==========

.. image:: ../doc/millau_t1_compact_congestion.png
   :width: 100%

The band carries 32% of its capacity and met3, its busiest layer, 42%. No edge is over. The fullest place is the
pocket under engine 1's state SRAM (x = 2,146 to 2,243 um, y = 145 to 228 um), where the placer put part of engine
2's MQ coder and the ring logic, as in release 1.4: 76 gcells there have an edge over 90%, 71 of them full, all on
met2 and met4. The router's own report gives its tightest area there at 112% of what detailed routing can fill,
with 0.4% of the die above 100%. Engine 2's pocket is nearly empty (1.5%). With release 1.4's layer adjustments
(0.05 on met3) one gcell edge in engine 1's slice of the band, at (1,525, 683) um, stayed one track over after the
router's extra iterations, and detailed routing did not start. With 0 on met3 the route ends without overflow.

Worst paths by class
--------------------

Slack in ns in functional mode. The trial columns are the placed databases, and the routed columns the flow's
routed report, which now equals sign-off (run record "Timing correlation"). Release 1.4's routed figures are its
sign-off figures.

=========================== ========================================================= ======== ======== ======== ========
path class                  worst endpoint, release 2.0                               1.4      2.0      1.4      2.0
                                                                                      trial    trial    routed   routed
=========================== ========================================================= ======== ======== ======== ========
MQ two-symbol loop          engine 1 ``loop_index1[1]`` to ``a_reg[3]`` (placed)       +1.120   +0.974   +0.521   +0.674
stripe-column state loop    engine 1 ``last_column`` to ``ctx_count[3]`` (placed)      +1.390   +1.143   +0.874   +1.204
SRAM read data              engine 2 ``g_data[1]`` to ``rd_data[8]`` (placed)          +4.076   +3.732   +4.093   +4.059
SRAM inputs                 engine 2 ``g_data[0].wr_data_q[23]`` to the macro         +9.062   +9.143   +8.688   +8.729
``in_*`` (6.3 ns)           ``in_first`` to ``u_distributor.main_first``              +2.814   +2.973   +2.755   +2.514
``out_*`` (5.6 ns)          ``u_merger.out_tag[2]`` to ``out_tag[2]`` (placed)         +2.685   +2.786   +2.426   +2.217
``in_ready`` (5.6 ns)       ``u_distributor.in_ready`` to ``in_ready``                +3.308   +3.026   .        .
``out_ready`` (5.6 ns)      ``out_ready`` to ``u_merger.out_data[4]``                 +1.551   +1.822   .        .
``scan_out``, 6.0 ns        engine 0 ``u_mq.context_index[14][4]`` to ``scan_out[7]`` +3.195   +3.683   .        .
shift mode, setup at ss     ``u_core_reset.stage1``                                   .        .        +10.069  +9.810
shift mode, hold at ff      worst scan data or enable pin                             .        .        +0.042   +0.093
=========================== ========================================================= ======== ======== ======== ========

The band is a third lower than release 1.4's, so the engines' logic spreads east and west, and the loops lose
0.15 to 0.25 ns placed. The MQ loop's routed slack is +0.674 ns (engine 0, ``c_reg[3]``), 0.153 ns more than release 1.4's, so the target of +0.52 ns holds. The SRAM read paths lose 0.34 ns placed, since the
band's logic lies nearer the macros' read edges but is denser.

Clock tree
----------

The tree keeps release 1.4's trunk, arms and taps. Three attempts were made on the trees below the taps, on this
floorplan's placed database, before the tap balance (tap means in ns at ss from the clock tree stage's estimate):

============================================ ======== ======== ======== ===================================
trees below the taps                         engine 0 engine 1 engine 2 result
============================================ ======== ======== ======== ===================================
release 1.4's (the tool's choice of cells)   3.700    3.328    3.836    balanced to about 3.9 ns
``-no_insertion_delay``                      3.079    2.707    3.124    gated registers to 4.81 ns, rejected
``clkbuf_16`` behind the gates and taps      3.554    3.531    3.653    no balance needed at 0.15 ns
============================================ ======== ======== ======== ===================================

The second attempt stops the tree below the taps from waiting for the clock gates' branches. It took 0.6 ns off
the free registers, but the registers behind the gates then arrived up to 2.07 ns after the earliest, which breaks
the skew limit and the window of the port-path registers. The third attempt builds both trees of ``clkbuf_16``
cells. Two variants of it were also routed: trunk stages up to 1.3 mm, which saves the arms' second stage, gave
taps of 3.357, 3.578 and 3.464 ns, and either a mean of 3.508 ns with engine 0's tap balanced or 3.443 ns with a
skew of 0.540 ns without. A sink cluster of 40 (diameter 120 um) gave 3.606, 3.477 and 3.424 ns. The release keeps
1.2 mm stages.

On the final database (``make cp-clocks``, ``make cp-gate-checks``):

======== ====== ====== ======== ========= ======== ========= ===============
clock    corner sinks  min (ns) mean (ns) max (ns) skew (ns) port regs (ns)
======== ====== ====== ======== ========= ======== ========= ===============
clk      ss     10,350 3.279    3.496     3.720    0.441     0.146
clk      tt     10,350 1.890    2.009     2.128    0.239     0.102
clk      ff     10,350 1.284    1.373     1.445    0.161     0.067
ring_clk ss     189    2.173    2.184     2.197    0.024     0.013
ring_clk tt     189    1.254    1.262     1.268    0.014     0.008
ring_clk ff     189    0.854    0.860     0.863    0.010     0.006
======== ====== ====== ======== ========= ======== ========= ===============

With the SRAM clock pins, which the port gates delay, the 18 SRAM clock pins see the clock at 3.360 to 3.767 ns at ss and 1.311 to 1.467 ns at ff, and the skew with them is 0.488 ns at ss and 0.183 ns at ff. The mean insertion of 3.496 ns meets the project's 3.5 ns target, against release 1.4's 3.590 ns, and the skew of 0.441 ns its 0.5 ns. By segment at ss (``make clock-segments``), the latest register sees 0.242 ns to the first trunk stage, 0.888 ns on the trunk, 0.542 ns on the arm, 0.320 ns at the tap and 1.728 ns below it, through a gate.

Gate checks
-----------

``make cp-gate-checks`` times the enable of every clock gate, 18 gates on the SRAM clock pins and 99 on registers,
in both modes at ss and ff on the final database. Every gate passes in every mode and corner (``GATE CHECKS PASS``), and the logs stand in ``build/compact/flow/final/reports/gate_checks_MODE_CORNER.log``.

Picture
-------

.. image:: ../doc/millau_t1_compact_layout.png
   :width: 100%

Not checked, and weaknesses
---------------------------

- The clock tree attempts were judged on the clock tree stage's estimate, and only the kept one and the two
  1.3 mm variants on the routed database.
- The utilization ceiling of 56% rests on one trial route at 55.16%. No floorplan between the two was routed.
- Eighteen of the 246 spare flip-flops hang on a leaf whose nearest register is farther than another leaf's, by
  up to 131 um (``make cp-spares``), since the tree builder groups them with the sinks around them. Moving them to
  the nearest leaf after the tree raised the latest clock arrival from 3.72 to 4.50 ns and failed the clock
  limits, so they stay where the tree builder put them.
