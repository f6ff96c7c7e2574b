{
  "top": "prm_top",
  "files": [
    "rtl/prm_pkg.sv",
    "rtl/prm_skid.sv",
    "rtl/prm_fifo.sv",
    "rtl/prm_clock_gate.sv",
    "rtl/prm_lane_gold.sv",
    "rtl/prm_lane_grid_reader.sv",
    "rtl/prm_lane_grid_writer.sv",
    "rtl/prm_lane_input.sv",
    "rtl/prm_lane_mapper.sv",
    "rtl/prm_lane_precoder.sv",
    "rtl/prm_lane_rot_table.sv",
    "rtl/prm_lane_rotator.sv",
    "rtl/prm_lane_symbol_setup.sv",
    "rtl/prm_sram_128x64.sv",
    "rtl/prm_sram_256x64.sv",
    "rtl/prm_lane.sv",
    "rtl/prm_metal_bit.sv",
    "rtl/prm_apb_regs.sv",
    "rtl/prm_cfg_cdc.sv",
    "rtl/prm_distributor.sv",
    "rtl/prm_event_counters.sv",
    "rtl/prm_merge.sv",
    "rtl/prm_reset_sync.sv",
    "rtl/prm_reset_tree.sv",
    "rtl/prm_rsv_gen.sv",
    "rtl/prm_sync.sv",
    "rtl/prm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "apb_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "prm_tb",
    "files": [
      "tb/prm_tb_pkg.sv",
      "tb/prm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=sfbc_rsv",
      "+test=sequential",
      "+test=delay_gain",
      "+test=core_reset",
      "+test=commit",
      "+test=mbsfn",
      "+test=resets",
      "+test=backpressure",
      "+test=bad_dest",
      "+test=runs16",
      "+test=first_flag"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/prm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x64",
    "prm_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fast/prm_top_func.sdc",
      "constraints/fast/prm_top_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
