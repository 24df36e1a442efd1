rtl/clock_gate.v
rtl/ram_1r1w_64x64.v
rtl/ram_1r1w_128x64.v
rtl/acs_node.v
rtl/layer_tables.v
rtl/layer_scheduler.v
rtl/posterior_loader.v
rtl/posterior_memory.v
rtl/shift_network.v
rtl/processing_lane.v
rtl/lane_pool.v
rtl/check_memory.v
rtl/ldpc_engine.v
rtl/macro_models/fakeregfile_64x64.v
rtl/macro_models/fakeregfile_128x64.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/unit/ldpc/ldpc_engine_tb.v
