{
  "top": "prm_lane",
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
    "rtl/prm_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "lane_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prm_tb",
    "files": [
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
      "rtl/prm_top.sv",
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
    "instance": "dut.u_lane_0",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fast/prm_lane_func.sdc",
      "constraints/fast/prm_lane_shift.sdc"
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
