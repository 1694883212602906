include = ["signoff/millau_t1.limits.toml", "signoff/power_sources.toml"]
design = "design.json"

[vars]
flow = "build/flow"

[files]
synth = "$flow/synth/millau_t1.v"
def = "$flow/final/millau_t1.def"
gds = "$flow/final/millau_t1.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
# mode the same budget in the other, and a driver to the clock and reset pins.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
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
from = ["u_ring_core.control_ack", "u_ring_core.control_valid", "u_ring_core.status_req", "u_ring_node.control_pending", "u_ring_node.control_req", "u_ring_node.status_ack"]
reason = "request, acknowledge and level flags of the four-phase control and status handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.control_mask"]
to = ["u_ring_core.engine_mask"]
reason = "the engine mask is held while the control request is up and taken by the core only after the synchronized request"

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
[[fault]]
name = "reserved_track_wire"
build = "python3 tests/faults/reserved_track_wire.py build/flow/final/millau_t1.def"
command = "make check-rules"
says = "reserved tracks  FAIL"
needs = ["build/flow/final/millau_t1.def"]

[[fault]]
name = "unpadded_cell"
build = "python3 tests/faults/unpadded_cell.py build/flow/final/millau_t1.def"
command = "make check-rules"
says = "padding          FAIL"
needs = ["build/flow/final/millau_t1.def"]

[[fault]]
name = "clock_trunk_met2"
build = "python3 tests/faults/clock_trunk_met2.py build/flow/final/millau_t1.def"
command = "make check-rules"
says = "clock layers     FAIL"
needs = ["build/flow/final/millau_t1.def"]

[[fault]]
name = "swapped_scan_in"
build = "python3 tests/faults/swapped_scan_in.py build/flow/final/millau_t1.v"
command = "make check-scan"
says = "chains do not shift as described"
needs = ["build/flow/final/millau_t1.v"]

[[fault]]
name = "scan_en_constant"
patch = "tests/faults/scan_en_constant.patch"
command = "make shift-timing"
says = "FAIL scan_en, all endpoints: no timed path"
needs = ["build/flow/final/millau_t1.def", "build/flow/final/millau_t1_ss.spef", "build/flow/final/millau_t1_ff.spef"]

[[fault]]
name = "control_valid_no_reset"
patch = "tests/faults/control_valid_no_reset.patch"
command = "make check-reset-rtl"
says = "RESET FAIL: control outputs unknown after reset"

[[fault]]
name = "control_req_no_reset"
patch = "tests/faults/control_req_no_reset.patch"
command = "make check-reset-rtl"
says = "RESET FAIL: in_ready never rose after reset"

# HAND-OFF VIEWS
# Release 1.1's committed views, under views/release_1_1, equal those that 'make views' builds from its final database.
[[rebuilt]]
committed = "views/release_1_1/millau_t1.lef"
built = "$flow/views/millau_t1.lef"

[[rebuilt]]
committed = "views/release_1_1/millau_t1_ss.lib"
built = "$flow/views/millau_t1_ss.lib"

[[rebuilt]]
committed = "views/release_1_1/millau_t1_ff.lib"
built = "$flow/views/millau_t1_ff.lib"

[[rebuilt]]
committed = "views/release_1_1/millau_t1_func.sdc"
built = "$flow/views/millau_t1_func.sdc"

[[rebuilt]]
committed = "views/release_1_1/millau_t1_shift.sdc"
built = "$flow/views/millau_t1_shift.sdc"
