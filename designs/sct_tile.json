{
  "top": "sct_tile",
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
    "rtl/sct_tile.sv"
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
    "top": "sct_tile_tb",
    "files": [
      "tb/sct_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/tile"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=gaps +seed=1",
      "+test=gaps +seed=2",
      "+test=status +seed=3",
      "+test=reset +seed=4",
      "+test=reset +seed=5",
      "+test=ringreset +seed=6",
      "+test=ringreset +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tile.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/sct_tile/config.mk",
    "sdc": [
      "constraints/sct_tile.func.sdc"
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