# Millau-T1 tile, 83 MHz speed grade (release 1.3): release 1.2's function implemented anew at a 12.0 ns core
# clock on the 75 MHz grade's outline and pins, judged against the grade's own locked limits.
include = ["signoff/millau_t1_83mhz.limits.toml", "signoff/power_sources.toml"]
design = "design_83mhz.json"

[vars]
flow = "build/83mhz/flow"

[files]
synth = "$flow/synth/millau_t1.v"
def = "$flow/final/millau_t1.def"
gds = "$flow/final/millau_t1.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/83mhz/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/83mhz/shift.sdc"]

# MACROS
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "$flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan and stitched after global placement"

# PORTS OUTSIDE THEIR MODE
# Every port is constrained in both modes; these entries give the ports that the specification budgets in one
# mode a budget in the other, and a driver to the clock and reset pins. In functional mode the scan outputs carry
# the functional outputs' 6.0 ns, since the tester reads them only in shift mode, where they keep 10 ns
# (Millau-T1 specification, 83 MHz speed grade); the scan inputs are held low in functional mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 25.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "*clk"
driver = "sky130_fd_sc_hd__buf_2"

[[timing.port]]
name = "*rst_n"
driver = "sky130_fd_sc_hd__buf_2"

# SRAM ADDRESS PINS
[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*"]
reason = "the 40 ps limit of the macro view is below any kit cell at ss: an inv_16 at each pin behind a bufbuf_16 gives 43.2 to 47.5 ps at ss and 28.8 to 31.5 ps at tt, the views' own corner, on the routed tile (make sram-slew); the timer takes no limit on a pin, so the constraints hold these pins to the design-wide limit"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage1"]
modes = ["func", "shift"]
reason = "the core reset pin is asynchronous and enters through its own two-flop synchronizer, in the scan test as in functional mode"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1"]
modes = ["func", "shift"]
reason = "the ring reset pin is asynchronous and enters through its own two-flop synchronizer, in the scan test as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_core.control_ack", "u_ring_core.control_valid", "u_ring_core.core_ready", "u_ring_core.status_req", "u_ring_node.control_req", "u_ring_node.status_ack"]
reason = "request, acknowledge and level flags of the four-phase control and status handshakes, and the core's readiness for the first block's mask"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_mask", "u_ring_node.control_first"]
to = ["u_ring_core.engine_mask", "u_ring_core.control_valid"]
reason = "the engine mask and its first-block flag are held while the control request is up and taken by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_core.status_busy", "u_ring_core.status_blocks_in", "u_ring_core.status_blocks_out", "u_ring_core.status_bytes_out", "u_ring_core.status_errors"]
reason = "the status snapshot is held while the status request is up and captured by the ring side only after the synchronized request"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from ring_clk flops to clk flops"

# REGISTERS THAT SYNTHESIS SIMPLIFIED
[[retimed]]
registers = [
  "g_engine*.u_engine.u_mq.context_mps[0]",
  "g_engine*.u_engine.u_mq.context_mps[1]",
  "g_engine*.u_engine.u_mq.context_mps[2]",
  "g_engine*.u_engine.u_mq.context_mps[3]",
  "g_engine*.u_engine.u_mq.context_mps[4]",
  "g_engine*.u_engine.u_mq.context_mps[5]",
  "g_engine*.u_engine.u_mq.context_mps[6]",
  "g_engine*.u_engine.u_mq.context_mps[7]",
  "g_engine*.u_engine.u_mq.context_mps[8]",
  "g_engine*.u_engine.u_mq.context_mps[10]",
  "g_engine*.u_engine.u_mq.context_mps[11]",
  "g_engine*.u_engine.u_mq.context_mps[12]",
  "g_engine*.u_engine.u_mq.context_mps[13]",
  "g_engine*.u_engine.u_mq.context_mps[14]",
  "g_engine*.u_engine.u_mq.context_mps[15]",
  "g_engine*.u_engine.u_mq.context_mps[16]",
  "g_engine*.u_engine.u_mq.context_mps[17]",
  "g_engine*.u_engine.u_mq.context_mps[18]",
  "g_engine*.u_engine.u_mq.loop_mps1", "g_engine*.u_engine.u_mq.loop_mps2"]
reason = "synthesis simplifies the MQ coder's context table and the two-symbol loop's MPS registers with states that no block reaches from reset, so these next states differ from the RTL's; context_mps[9] and every other register, the interval register a_reg among them, are proved, and the equivalence proof from reset shows the netlist equal to the RTL"

# FAULTS
# The faults that the 75 MHz configurations plant, on the grade's database, constraints and sources.
[[fault]]
name = "reserved_track_wire"
build = "python3 tests/faults/reserved_track_wire.py build/83mhz/flow/final/millau_t1.def"
command = "make check-rules RULES_DEF=build/83mhz/flow/final/millau_t1.def CHECK_DIR=build/83mhz/checks"
says = "reserved tracks  FAIL"
needs = ["build/83mhz/flow/final/millau_t1.def"]

[[fault]]
name = "unpadded_cell"
build = "python3 tests/faults/unpadded_cell.py build/83mhz/flow/final/millau_t1.def"
command = "make check-rules RULES_DEF=build/83mhz/flow/final/millau_t1.def CHECK_DIR=build/83mhz/checks"
says = "padding          FAIL"
needs = ["build/83mhz/flow/final/millau_t1.def"]

[[fault]]
name = "clock_trunk_met2"
build = "python3 tests/faults/clock_trunk_met2.py build/83mhz/flow/final/millau_t1.def"
command = "make check-rules RULES_DEF=build/83mhz/flow/final/millau_t1.def CHECK_DIR=build/83mhz/checks"
says = "clock layers     FAIL"
needs = ["build/83mhz/flow/final/millau_t1.def"]

[[fault]]
name = "swapped_scan_in"
build = "python3 tests/faults/swapped_scan_in.py build/83mhz/flow/final/millau_t1.v"
command = "make check-scan SCAN_NETLIST=build/83mhz/flow/final/millau_t1.v SCAN_CHAINS=build/83mhz/flow/scan_chains.txt CHECK_DIR=build/83mhz/checks SCAN_BENCH=build/eco1/src/tests/scan/millau_t1_scan_tb.sv"
says = "chains do not shift as described"
needs = ["build/83mhz/flow/final/millau_t1.v", "build/83mhz/flow/scan_chains.txt", "build/eco1/src/tests/scan/millau_t1_scan_tb.sv"]

[[fault]]
name = "scan_en_constant"
patch = "tests/faults/83mhz/scan_en_constant.patch"
command = "make 83mhz-shift-timing"
says = "FAIL scan_en, all endpoints: no timed path"
needs = ["build/83mhz/flow/final/millau_t1.def", "build/83mhz/flow/final/millau_t1_ss.spef", "build/83mhz/flow/final/millau_t1_ff.spef", "build/83mhz/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/83mhz/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef", "build/83mhz/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib", "build/83mhz/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lib"]

[[fault]]
name = "control_valid_no_reset"
patch = "tests/faults/83mhz/control_valid_no_reset.patch"
build = "make eco1-src"
command = "make 83mhz-reset-rtl"
says = "RESET FAIL: control outputs unknown after reset"

[[fault]]
name = "control_req_no_reset"
patch = "tests/faults/83mhz/control_req_no_reset.patch"
build = "make eco1-src"
command = "make 83mhz-reset-rtl"
says = "RESET FAIL: in_ready never rose after reset"

# The fixing edge loses a CONTROL write that completes at that edge, and the core takes the mark of a transfer
# whose request reaches it during the wait after its release. At 12.0 ns the sign-off bench's first_mask run passes
# under the first fault: its fine pass ends at the first coarse point at which the write misses the first block,
# 275 ns after the release with the fault, and no point before it has the write complete at the fixing edge. The
# first-mask bench at the grade's period fails on it in every run (carry), so it judges that fault here.
[[fault]]
name = "fix_drops_write"
patch = "tests/faults/83mhz/fix_drops_write.patch"
build = "make eco1-src"
command = "make 83mhz-first-mask"
says = "FIRST_MASK FAIL early: carry="

[[fault]]
patch = "tests/faults/83mhz/stale_first_mark.patch"
build = "make eco1-src"
fails = "bench:run/test=first_mask"

# HAND-OFF VIEWS
# The grade's views stand in views/83mhz: the abstract, the constraints of both modes and the timing models of
# both modes at ss and ff.
[[rebuilt]]
committed = "views/83mhz/millau_t1.lef"
built = "$flow/views/millau_t1.lef"

[[rebuilt]]
committed = "views/83mhz/millau_t1_func_ss.lib"
built = "$flow/views/millau_t1_func_ss.lib"

[[rebuilt]]
committed = "views/83mhz/millau_t1_func_ff.lib"
built = "$flow/views/millau_t1_func_ff.lib"

[[rebuilt]]
committed = "views/83mhz/millau_t1_shift_ss.lib"
built = "$flow/views/millau_t1_shift_ss.lib"

[[rebuilt]]
committed = "views/83mhz/millau_t1_shift_ff.lib"
built = "$flow/views/millau_t1_shift_ff.lib"

[[rebuilt]]
committed = "views/83mhz/millau_t1_func.sdc"
built = "$flow/views/millau_t1_func.sdc"

[[rebuilt]]
committed = "views/83mhz/millau_t1_shift.sdc"
built = "$flow/views/millau_t1_shift.sdc"

# DROP-IN PART
# The grade keeps the outline, the pins, their layers and their order of release 1.2's final database.
[frozen]
start = "build/eco1/flow/final/millau_t1.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 83 MHz grade is a drop-in part for the 75 MHz grade: same outline and pins, so the chip's floorplan and abstract stay"
