{
  "top": "millau_t1",
  "files": [
    "build/eco1/src/rtl/t1_sync.sv",
    "build/eco1/src/rtl/t1_reset_sync.sv",
    "build/eco1/src/rtl/t1_clock_gate.sv",
    "build/eco1/src/rtl/t1_sram_512x32.sv",
    "build/eco1/src/rtl/t1_sram_256x32.sv",
    "build/eco1/src/rtl/t1_distributor.sv",
    "build/eco1/src/rtl/t1_loader.sv",
    "build/eco1/src/rtl/t1_bitplane_context.sv",
    "build/eco1/src/rtl/t1_bitplane_coder.sv",
    "build/eco1/src/rtl/t1_cx_fifo.sv",
    "build/eco1/src/rtl/t1_mq_byte_out.sv",
    "build/eco1/src/rtl/t1_mq_coder.sv",
    "build/eco1/src/rtl/t1_engine_output.sv",
    "build/eco1/src/rtl/t1_engine.sv",
    "build/eco1/src/rtl/t1_merger.sv",
    "build/eco1/src/rtl/t1_ring_core.sv",
    "build/eco1/src/rtl/t1_ring_node.sv",
    "build/eco1/src/rtl/millau_t1.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "millau_t1_tb",
    "files": [
      "tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v",
      "tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v",
      "build/eco1/src/tb/millau_t1_ring_master.sv",
      "build/eco1/src/tb/millau_t1_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=bands",
      "+test=edge",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=stress +seed=3",
      "+test=framing",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=stall",
      "+test=workload",
      "+test=first_mask"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/t1_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_msamples_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
