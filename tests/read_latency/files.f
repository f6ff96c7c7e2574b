rtl/prm_pkg.sv
rtl/prm_skid.sv
rtl/prm_fifo.sv
rtl/prm_clock_gate.sv
rtl/prm_lane_gold.sv
rtl/prm_lane_grid_reader.sv
rtl/prm_lane_grid_writer.sv
rtl/prm_lane_input.sv
rtl/prm_lane_mapper.sv
rtl/prm_lane_precoder.sv
rtl/prm_lane_rot_table.sv
rtl/prm_lane_rotator.sv
rtl/prm_lane_symbol_setup.sv
rtl/prm_sram_128x64.sv
rtl/prm_sram_256x64.sv
rtl/prm_lane.sv
rtl/prm_metal_bit.sv
rtl/prm_apb_regs.sv
rtl/prm_cfg_cdc.sv
rtl/prm_distributor.sv
rtl/prm_event_counters.sv
rtl/prm_merge.sv
rtl/prm_reset_sync.sv
rtl/prm_reset_tree.sv
rtl/prm_rsv_gen.sv
rtl/prm_sync.sv
rtl/prm_top.sv
tb/models/fakeram7_128x64.v
tb/models/fakeram_256x64.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
${FLOW_HOME}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
tests/read_latency/read_latency_tb.sv
