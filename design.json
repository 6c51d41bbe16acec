{
  "top": "cluster_splitter",
  "files": [
    "rtl/prefix_adder.sv",
    "rtl/absolute_difference.sv",
    "rtl/bit_stacker_3.sv",
    "rtl/counter_6_3.sv",
    "rtl/counter_3_2.sv",
    "rtl/carry_save_tree_12.sv",
    "rtl/compressor_4_2.sv",
    "rtl/counter_7_3.sv",
    "rtl/carry_save_tree_8.sv",
    "rtl/clock_gate.sv",
    "rtl/cluster_ingest.sv",
    "rtl/sync_2ff.sv",
    "rtl/register_block.sv",
    "rtl/sram_256x32.sv",
    "rtl/header_store.sv",
    "rtl/sram_512x32.sv",
    "rtl/seed_queue.sv",
    "rtl/priority_encoder.sv",
    "rtl/piece_row_sums.sv",
    "rtl/piece_sums.sv",
    "rtl/magnitude_compare.sv",
    "rtl/footprint_predictor.sv",
    "rtl/leftover_assign.sv",
    "rtl/residual_update.sv",
    "rtl/split_engine.sv",
    "rtl/reset_sync.sv",
    "rtl/pixel_buffer.sv",
    "rtl/piece_output.sv",
    "rtl/seed_matcher.sv",
    "rtl/cluster_splitter.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 12.475,
      "target_ns": 12.475
    },
    {
      "port": "reg_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cluster_splitter_tb",
    "files": [
      "tb/port_protocol_checker.sv",
      "tb/cluster_splitter_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 5,
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=latency",
      "+test=backpressure",
      "+test=limits",
      "+test=markers",
      "+test=registers",
      "+test=split",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=seeds"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cluster_splitter_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "engine_cycles_per_cluster",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
