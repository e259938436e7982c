rtl/dcc_pkg.sv
rtl/dcc_sync.sv
rtl/dcc_reset_sync.sv
rtl/dcc_clock_gate.sv
rtl/dcc_skid_buffer.sv
rtl/dcc_queue.sv
rtl/dcc_first_one.sv
rtl/dcc_sram_64x256.sv
rtl/dcc_rf_128x64.sv
rtl/dcc_axi_if.sv
rtl/dcc_read_track.sv
rtl/dcc_block_parser.sv
rtl/dcc_decompress.sv
rtl/dcc_compress.sv
rtl/dcc_hbm_if.sv
rtl/dcc_staging.sv
rtl/dcc_victim.sv
rtl/dcc_hazard.sv
rtl/dcc_mem_if.sv
rtl/dcc_ring_node.sv
rtl/dcc_channel.sv
models/ICGx1_ASAP7_75t_R.sv
models/fakeram7_64x256.sv
models/fakeregfile_128x64.sv
tb/dcc_ref_pkg.sv
tb/dcc_bench_pkg.sv
tb/dcc_axi_manager.sv
tb/dcc_hbm_model.sv
tb/dcc_mem_model.sv
tb/dcc_ring_driver.sv
tb/dcc_channel_width_tb.sv
