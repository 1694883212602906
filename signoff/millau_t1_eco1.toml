include = ["signoff/millau_t1.limits.toml", "signoff/power_sources.toml"]
design = "eco/design.json"

[vars]
flow = "build/eco1/flow"
base = "build/flow"

[files]
synth = "build/eco1/synth/millau_t1.v"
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
lef = "$base/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "$base/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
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
[[fault]]
name = "reserved_track_wire"
build = "python3 tests/faults/reserved_track_wire.py build/eco1/flow/final/millau_t1.def"
command = "make check-rules RULES_DEF=build/eco1/flow/final/millau_t1.def CHECK_DIR=build/eco1/checks"
says = "reserved tracks  FAIL"
needs = ["build/eco1/flow/final/millau_t1.def"]

[[fault]]
name = "unpadded_cell"
build = "python3 tests/faults/unpadded_cell.py build/eco1/flow/final/millau_t1.def"
command = "make check-rules RULES_DEF=build/eco1/flow/final/millau_t1.def CHECK_DIR=build/eco1/checks"
says = "padding          FAIL"
needs = ["build/eco1/flow/final/millau_t1.def"]

[[fault]]
name = "swapped_scan_in"
build = "python3 tests/faults/swapped_scan_in.py build/eco1/flow/final/millau_t1.v"
command = "make check-scan SCAN_NETLIST=build/eco1/flow/final/millau_t1.v SCAN_CHAINS=build/eco1/flow/scan_chains.txt CHECK_DIR=build/eco1/checks"
says = "chains do not shift as described"
needs = ["build/eco1/flow/final/millau_t1.v", "build/eco1/flow/scan_chains.txt"]

[[fault]]
name = "scan_en_constant"
patch = "tests/faults/scan_en_constant.patch"
command = "make shift-timing FLOW_DIR=build/eco1/flow"
says = "FAIL scan_en, all endpoints: no timed path"
needs = ["build/eco1/flow/final/millau_t1.def", "build/eco1/flow/final/millau_t1_ss.spef", "build/eco1/flow/final/millau_t1_ff.spef", "build/eco1/flow/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef", "build/eco1/flow/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef", "build/eco1/flow/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lib", "build/eco1/flow/lib/sky130_sram_1kbyte_1rw1r_32x256_8.lib"]

# The fixing edge loses a CONTROL write that completes at that edge, and the core takes the mark of a transfer
# whose request reaches it during the wait after its release.
[[fault]]
patch = "tests/faults/eco1_fix_drops_write.patch"
build = "make eco1-src"
fails = "bench:run/test=first_mask"

[[fault]]
patch = "tests/faults/eco1_stale_first_mark.patch"
build = "make eco1-src"
fails = "bench:run/test=first_mask"

# HAND-OFF VIEWS
# The committed views under views/ are those of the ECO's final database: the abstract, the constraints of both
# modes and the timing models of both modes at ss and ff.
[[rebuilt]]
committed = "views/millau_t1.lef"
built = "$flow/views/millau_t1.lef"

[[rebuilt]]
committed = "views/millau_t1_func_ss.lib"
built = "$flow/views/millau_t1_func_ss.lib"

[[rebuilt]]
committed = "views/millau_t1_func_ff.lib"
built = "$flow/views/millau_t1_func_ff.lib"

[[rebuilt]]
committed = "views/millau_t1_shift_ss.lib"
built = "$flow/views/millau_t1_shift_ss.lib"

[[rebuilt]]
committed = "views/millau_t1_shift_ff.lib"
built = "$flow/views/millau_t1_shift_ff.lib"

[[rebuilt]]
committed = "views/millau_t1_func.sdc"
built = "$flow/views/millau_t1_func.sdc"

[[rebuilt]]
committed = "views/millau_t1_shift.sdc"
built = "$flow/views/millau_t1_shift.sdc"

# ECO
# The start is release 1.1's final database as make rebuilds it. The cells removed are the two flops of the
# control_pending synchronizer, which the fixing edge replaces, the old gates of the changed registers' cones and the
# four hold delay cells of the pending flag's crossing, all of which drove nothing after the netlist edit.
[frozen]
start = "build/flow/final/millau_t1.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["hold7991", "hold7992", "hold7993", "hold8656", "u_ring_core._0725_",
  "u_ring_core.u_control_pending_sync.q$_DFF_P_", "u_ring_core.u_control_pending_sync.stage1$_DFF_P_",
  "u_ring_node._0401_", "u_ring_node._0412_", "u_ring_node._0413_", "u_ring_node._0414_", "u_ring_node._0415_",
  "u_ring_node._0416_", "u_ring_node._0417_", "u_ring_node._0480_", "u_ring_node._0484_", "u_ring_node._0611_",
  "u_ring_node._0616_", "u_ring_node._0661_", "u_ring_node._0680_", "u_ring_node._0702_", "u_ring_node._0703_",
  "u_ring_node._0767_", "u_ring_node._0768_", "u_ring_node._0779_", "u_ring_node._0788_", "u_ring_node._0796_",
  "u_ring_node._0797_"]
reason = "cells of the start database that the netlist edit left driving nothing and removed: the control_pending synchronizer's two flops, 22 gates of the old cones of the changed registers, and the pending flag's 4 hold delay cells"

# ECO TARGETS
# Set from the netlist patch before the sign-off run: 85 cone gates, 9 flops and a few hold cells added; the
# removed synchronizer, the swept old gates and their delay cells removed; no cell of the start database moved;
# nets rerouted are those with new or removed pins and their neighbours.
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
