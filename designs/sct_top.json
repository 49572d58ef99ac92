{
  "top": "sct_top",
  "files": [
    "rtl/sct_pkg.sv",
    "rtl/sct_clock_gate.sv",
    "rtl/sct_sync.sv",
    "rtl/sct_handshake.sv",
    "rtl/sct_mod_add.sv",
    "rtl/sct_mod_sub.sv",
    "rtl/sct_mod_mul.sv",
    "rtl/sct_tile_regfile.sv",
    "rtl/sct_tile_read_port.sv",
    "rtl/sct_tile_load.sv",
    "rtl/sct_tile_datapath.sv",
    "rtl/sct_tile_control.sv",
    "rtl/sct_tile_ring.sv",
    "rtl/sct_tile.sv",
    "rtl/sct_reset_sync.sv",
    "rtl/sct_sram.sv",
    "rtl/sct_top_reset.sv",
    "rtl/sct_top_buffer.sv",
    "rtl/sct_top_link_in.sv",
    "rtl/sct_top_link_out.sv",
    "rtl/sct_top_job_slots.sv",
    "rtl/sct_top_loader.sv",
    "rtl/sct_top_sequencer.sv",
    "rtl/sct_top_tree.sv",
    "rtl/sct_top_challenge.sv",
    "rtl/sct_top_merge.sv",
    "rtl/sct_top_ring_node.sv",
    "rtl/sct_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sct_top_tb",
    "files": [
      "models/fakeram_256x64.sv",
      "tb/sct_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=throughput",
      "+case=sizes",
      "+case=queued,slot_order,mixed",
      "+case=chip_t1,chip_t2,chip_t4,chip_t16",
      "+case=err_header,err_opcode,err_size,err_range,err_length",
      "+case=err_conflict,err_overflow,err_challenge,err_noncanon,search",
      "+test=stress +case=sizes,queued,chip_t4 +seed=1",
      "+test=stress +case=throughput,err_overflow,throughput,err_conflict,throughput,chip_t16 +seed=2",
      "+test=reset +reset=clk +seed=3",
      "+test=reset +reset=ring +seed=4",
      "+test=reset +reset=both +seed=5",
      "+test=registers +seed=6"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x64",
    "sct_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sct_top/config.mk",
    "sdc": [
      "constraints/sct_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pair_cycles",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}