module ldpc_engine #(parameter START_DELAY = 0) (
    input clk,
    input core_reset,
    input scan_en,

    input cw_valid,
    input cw_mode,
    input [1:0] cw_rate,
    input [1:0] cw_z,
    input [1:0] cw_stream,
    input cw_reserved,
    output ldpc_cw_pop,

    input cw_done_valid,
    input cw_done_error,
    output ldpc_cw_done_pop,
    input cw_last_accepted,

    input bcc_idle,
    output ldpc_idle,
    output ldpc_admit_last,

    input [7:0] stage_pairs,
    output ldpc_stage_pop,
    input [127:0] stage_data,

    output ldpc_chunk_valid,
    input ldpc_chunk_ready,
    output [80:0] ldpc_chunk_bits,
    output [6:0] ldpc_chunk_count,
    output ldpc_chunk_last,
    output ldpc_chunk_error,
    output [1:0] ldpc_chunk_stream,

    input acs_init,
    input acs_step,
    input acs_window_first,
    input [127:0] acs_branch_metrics,
    input bcc_clock_enable,
    output [127:0] acs_decisions,
    output [5:0] acs_tag_state0
);

    // scheduler to loader
    wire loader_start;
    wire [1:0] loader_z;
    wire loader_slot;
    wire loader_busy;
    wire loader_caught_up;
    wire loading_slot;
    wire [23:0] loaded_columns;

    // posterior memory
    wire read_enable;
    wire [5:0] read_address;
    wire decoder_write;
    wire [5:0] decoder_address;
    wire [1:0] lane_z;
    wire [6:0] rotation;
    wire lane_clock_enable;
    wire [647:0] stored;
    wire [647:0] rotated;
    wire [647:0] posterior_update;

    wire loader_write;
    wire [5:0] loader_address;
    wire [119:0] loader_ring;
    wire [6:0] loader_low;
    wire [6:0] loader_high;

    // check memory
    wire check_read_enable;
    wire [6:0] check_read_address;
    wire check_write_enable;
    wire [6:0] check_write_address;
    wire [511:0] check_read_data;
    wire [511:0] check_write_data;

    // lane controls
    wire load_signs;
    wire load_first_offset;
    wire load_second_offset;
    wire load_minimum_index;
    wire start_layer;
    wire [4:0] read_edge;
    wire [4:0] read_sign_select;
    wire first_iteration;
    wire queue_push;
    wire update_valid;
    wire update_first;
    wire update_last;
    wire [4:0] update_edge;
    wire write_valid;
    wire [4:0] write_edge;
    wire [4:0] write_sign_select;
    wire [3:0] check_write_select;

    // hard decisions of the output pass
    wire [80:0] hard_bits;

    genvar lane;
    generate
        for (lane = 0; lane < 81; lane = lane + 1) begin : hard_decision
            assign hard_bits[lane] = rotated[8 * lane + 7];
        end
    endgenerate

    layer_scheduler #(.START_DELAY(START_DELAY)) u_scheduler (
        .clk(clk),
        .core_reset(core_reset),
        .cw_valid(cw_valid),
        .cw_mode(cw_mode),
        .cw_rate(cw_rate),
        .cw_z(cw_z),
        .cw_stream(cw_stream),
        .cw_reserved(cw_reserved),
        .cw_pop(ldpc_cw_pop),
        .cw_done_valid(cw_done_valid),
        .cw_done_error(cw_done_error),
        .cw_done_pop(ldpc_cw_done_pop),
        .cw_last_accepted(cw_last_accepted),
        .bcc_idle(bcc_idle),
        .ldpc_idle(ldpc_idle),
        .ldpc_admit_last(ldpc_admit_last),
        .loader_start(loader_start),
        .loader_z(loader_z),
        .loader_slot(loader_slot),
        .loader_busy(loader_busy),
        .loader_caught_up(loader_caught_up),
        .loading_slot(loading_slot),
        .loaded_columns(loaded_columns),
        .read_enable(read_enable),
        .read_address(read_address),
        .decoder_write(decoder_write),
        .decoder_address(decoder_address),
        .lane_z(lane_z),
        .rotation(rotation),
        .lane_clock_enable(lane_clock_enable),
        .check_read_enable(check_read_enable),
        .check_read_address(check_read_address),
        .check_write_enable(check_write_enable),
        .check_write_address(check_write_address),
        .load_signs(load_signs),
        .load_first_offset(load_first_offset),
        .load_second_offset(load_second_offset),
        .load_minimum_index(load_minimum_index),
        .start_layer(start_layer),
        .read_edge(read_edge),
        .read_sign_select(read_sign_select),
        .first_iteration(first_iteration),
        .queue_push(queue_push),
        .update_valid(update_valid),
        .update_first(update_first),
        .update_last(update_last),
        .update_edge(update_edge),
        .write_valid(write_valid),
        .write_edge(write_edge),
        .write_sign_select(write_sign_select),
        .check_write_select(check_write_select),
        .hard_bits(hard_bits),
        .ldpc_chunk_valid(ldpc_chunk_valid),
        .ldpc_chunk_ready(ldpc_chunk_ready),
        .ldpc_chunk_bits(ldpc_chunk_bits),
        .ldpc_chunk_count(ldpc_chunk_count),
        .ldpc_chunk_last(ldpc_chunk_last),
        .ldpc_chunk_error(ldpc_chunk_error),
        .ldpc_chunk_stream(ldpc_chunk_stream)
    );

    posterior_loader u_loader (
        .clk(clk),
        .core_reset(core_reset),
        .start(loader_start),
        .start_z(loader_z),
        .start_slot(loader_slot),
        .busy(loader_busy),
        .caught_up(loader_caught_up),
        .loading_slot(loading_slot),
        .loaded_columns(loaded_columns),
        .stage_pairs(stage_pairs),
        .stage_pop(ldpc_stage_pop),
        .stage_data(stage_data),
        .decoder_write(decoder_write),
        .write_enable(loader_write),
        .write_address(loader_address),
        .write_ring(loader_ring),
        .write_low(loader_low),
        .write_high(loader_high)
    );

    posterior_memory u_posterior (
        .clk(clk),
        .lane_z(lane_z),
        .read_enable(read_enable),
        .read_address(read_address),
        .stored(stored),
        .decoder_write(decoder_write),
        .decoder_address(decoder_address),
        .decoder_data(posterior_update),
        .loader_write(loader_write),
        .loader_address(loader_address),
        .loader_ring(loader_ring),
        .loader_low(loader_low),
        .loader_high(loader_high)
    );

    shift_network u_shift (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .shift_clock_enable(lane_clock_enable),
        .lane_z(lane_z),
        .rotation(rotation),
        .stored(stored),
        .rotated(rotated)
    );

    check_memory u_check (
        .clk(clk),
        .read_enable(check_read_enable),
        .read_address(check_read_address),
        .read_data(check_read_data),
        .write_enable(check_write_enable),
        .write_address(check_write_address),
        .write_data(check_write_data)
    );

    lane_pool u_lanes (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .lane_clock_enable(lane_clock_enable),
        .lane_z(lane_z),
        .load_signs(load_signs),
        .load_first_offset(load_first_offset),
        .load_second_offset(load_second_offset),
        .load_minimum_index(load_minimum_index),
        .start_layer(start_layer),
        .read_edge(read_edge),
        .read_sign_select(read_sign_select),
        .first_iteration(first_iteration),
        .queue_push(queue_push),
        .update_valid(update_valid),
        .update_first(update_first),
        .update_last(update_last),
        .update_edge(update_edge),
        .write_valid(write_valid),
        .write_edge(write_edge),
        .write_sign_select(write_sign_select),
        .check_write_select(check_write_select),
        .posterior(rotated),
        .check_read_data(check_read_data),
        .posterior_update(posterior_update),
        .check_write_data(check_write_data),
        .acs_init(acs_init),
        .acs_step(acs_step),
        .acs_window_first(acs_window_first),
        .acs_branch_metrics(acs_branch_metrics),
        .bcc_clock_enable(bcc_clock_enable),
        .acs_decisions(acs_decisions),
        .acs_tag_state0(acs_tag_state0)
    );

endmodule
