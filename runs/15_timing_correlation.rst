Timing correlation
==================

On release 1.4 the flow's routed report (``make lp-routed-timing``) gave +0.146 ns on engine 2's MQ loop
(``loop_index2[1]`` to ``a_reg[11]``) and the sign-off slack check +0.521 ns on the same database. Repair decisions
rest on the flow's figures, so we traced the difference and rebuilt the routed report.

Cause
-----

On that path both timers read the same derates (5%, 10% on the SRAMs), the same 0.4 ns setup uncertainty, the
same libraries and propagated clocks. The common-path credit is 0.213 ns against 0.216 ns. The data path is not
the same: 11.051 ns in the flow against 10.675 ns in sign-off.

- Parasitics. The flow's SPEF came from the place-and-route tool's own extractor. With the same maximum rules of
  the kit it puts 574.5 pF on the routed nets against 531.5 pF from the open extractor that sign-off runs (22% more
  to ground, 14% less coupling). The platform's technology LEF also gives the vias no resistance, where sign-off
  takes the kit's nominal values (mcon 9.3, via 4.5, via2 and via3 3.41, via4 0.38 ohm). In the flow's own
  session, replacing only the SPEF with sign-off's moves the MQ loop from +0.146 to +0.521 ns. The open extractor,
  run on the final DEF with the kit's via resistances, reproduces sign-off's SPEF at ss, tt and ff.
- Output budgets. The place-and-route tool's timer counts an output's budget from the early clock arrival at the
  reference pin and adds the common-path credit, where the open timer takes the late arrival. That leaves the
  outputs 0.265 ns pessimistic on setup and 0.08 to 0.10 ns on hold.
- Order of reading. The report read the constraints before the parasitics, so the mean clock arrival that the
  port budgets count from was taken without the wires (0.035 ns on the inputs).
- Path definition. The old class reports gave the worst path from or to a class of ports or cells, and sign-off
  lists each endpoint's worst path. On the inputs that alone was about 0.12 ns.
- Corners. The old report timed functional mode at ss only, so shift mode and hold at ff were never read.

Fix
---

In routed mode ``flow/report_timing.tcl`` now writes the final DEF to a database, extracts it with the open
extractor at ss and ff with the kit's via resistances, and times functional and shift mode at ss and ff, one mode
and corner to a session, side by side. Each session reads the parasitics before the constraints and again after
them. It keeps the earlier report files (from the functional ss session) and adds an endpoint table per session.
``scripts/timing_correlation.py`` compares the flow's tables with sign-off's by class and fails over 0.1 ns, on a
missing class, file or table end, and on an unparsed line. It was seen to fail on a table cut short in either
timer, a malformed line, a missing folder and a missing class.

For release 2.0 the timing ECO stage and the final SPEF take the same open extraction (``signoff_parasitics`` in
``flow/settings_compact.tcl``), and the stage reads the constraints after the parasitics. Releases 1.1 to 1.4 keep
their own extraction and the SHA-256 sums of their notes. The place-and-route tool's reading of output budgets
stays in every repair stage. No command in those scripts changes it, and it is pessimistic.

Release 1.4
-----------

``signoff run signoff/millau_t1_83mhz_low_power.toml --only slack`` on release 1.4's final database (SIGNOFF PASS
for the slack check, setup +0.52123 ns, hold +0.042004 ns) against ``make lp-routed-timing`` before and after the
change, by ``scripts/timing_correlation.py --limit 0.1``. Slack in ns, flow minus sign-off in parentheses:

================== ============== ======================================================== ========= ================= ===============
class              check          worst endpoint (sign-off)                                sign-off  before          a fter
================== ============== ======================================================== ========= ================= ===============
inputs             func ss setup  ``u_distributor.main_last``                              +2.755    +2.552 (-0.203)   +2.755 (0.000)
outputs            func ss setup  ``out_data[30]``                                         +2.426    +2.114 (-0.312)   +2.426 (0.000)
MQ loop            func ss setup  engine 2 ``u_mq.a_reg[11]``                              +0.521    +0.146 (-0.375)   +0.521 (0.000)
stripe-column loop func ss setup  engine 1 ``u_coder.ctx_count[3]``                      + 0.874   + 0.607 (-0.267)  + 0.874 (0.000)
SRAM read          func ss setup  engine 1 ``g_data[1].u_buffer.rd_data[1]``               +4.093    +4.074 (-0.019)   +4.093 (0.000)
SRAM write         func ss setup  engine 1 ``g_data[0]`` macro ``din0[21]``                +8.688    +8.804 (+0.116)   +8.688 (0.000)
shift setup        shift ss setup ``u_core_reset.stage1``                                  +10.069   not reported      +10.069 (0.000)
shift hold         shift ff hold  engine 0 ``g_data[1].u_buffer.wr_addr_n_q[0]`` SCE       +0.042    not reported      +0.042 (0.000)
SRAM input hold    func ff hold   engine 2 state SRAM ``din0[23]``                         +0.087    not reported      +0.087 (0.000)
================== ============== ======================================================== ========= ================= ===============

One change at a time in the flow's own session, each column adding its change to the one before, as flow minus
sign-off in ns:

================== =========== ========== ============== ========== ==========
class              flow method kit via    open           parasitics new report
                               resistance extractor SPEF before SDC
================== =========== ========== ============== ========== ==========
inputs             -0.082      -0.074     -0.035         -0.001     0.000
outputs            -0.311      -0.330     -0.235         -0.266     0.000
MQ loop            -0.375      -0.374     -0.001         -0.001     0.000
stripe-column loop -0.267      -0.267     -0.001         -0.001     0.000
SRAM read          -0.019      -0.018     0.000          0.000      0.000
SRAM write         +0.115      +0.116     +0.001         +0.001     0.000
shift setup        -0.075      -0.075     0.000          0.000      0.000
shift hold         +0.010      +0.006     -0.001         0.000      0.000
SRAM input hold    -0.002      0.000      0.000          0.000      0.000
================== =========== ========== ============== ========== ==========

The "flow method" column times each class by endpoint, which is why its inputs differ from the old report's. The
outputs keep their 0.27 ns while the place-and-route tool's timer does the timing, and only the open timer's session
removes it. The report does not time the typical corner.

Release 2.0
-----------

``signoff run signoff/millau_t1_compact.toml`` in the clean checkout of the release's record (run record "Release
2.0, compact outline") against ``make cp-routed-timing`` on the same database, by ``scripts/timing_correlation.py
--limit 0.1``. Slack in ns:

================== ============== ======================================================== ========= ========= ======
class              check          worst endpoint (sign-off)                                sign-off  flow      diff
================== ============== ======================================================== ========= ========= ======
inputs             func ss setup  ``u_distributor.main_first``                             +2.514    +2.514    0.000
outputs            func ss setup  ``out_tag[7]``                                           +2.217    +2.217    0.000
MQ loop            func ss setup  engine 0 ``u_mq.c_reg[3]``                               +0.674    +0.674    0.000
stripe-column loop func ss setup  engine 1 ``u_coder.ctx_count[3]``                      + 1.204   + 1.204   0 .000
SRAM read          func ss setup  engine 2 ``g_data[0].u_buffer.rd_data[2]``               +4.059    +4.059    0.000
SRAM write         func ss setup  engine 2 ``g_data[1]`` macro ``din0[0]``                 +8.729    +8.729    0.000
shift setup        shift ss setup ``u_core_reset.stage1``                                  +9.810    +9.810    0.000
shift hold         shift ff hold  engine 1 ``u_byte_out.queue[131]`` SCD                 + 0.093   + 0.093   0 .000
SRAM input hold    func ff hold   engine 0 ``g_data[1]`` macro ``csb1``                    +0.219    +0.220    +0.001
================== ============== ======================================================== ========= ========= ======

The timing ECO stage of release 2.0 read the same parasitics, so its repair worked on sign-off's figures, less
the output budgets' pessimism of its timer. The final stage's own report, made by the place-and-route tool's timer
with the new SPEF and both corners loaded, gave +0.672 ns of setup and +0.093 ns of hold, against sign-off's
+0.674 and +0.093 ns.
