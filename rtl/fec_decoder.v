module fec_decoder (
    input clk,
    input rst_n,
    input cfg_clk,
    input cfg_rst_n,

    input llr_valid,
    output llr_ready,
    input [63:0] llr_data,
    input llr_last,
    input [1:0] llr_stream,
    input [23:0] llr_desc,

    output out_valid,
    input out_ready,
    output [63:0] out_data,
    output [1:0] out_stream,
    output out_last,
    output out_error,

    input reg_req,
    output reg_ack,
    input reg_write,
    input [9:0] reg_addr,
    input [31:0] reg_wdata,
    output [31:0] reg_rdata,

    input scan_en,
    input [15:0] scan_in,
    output [15:0] scan_out
);

    // resets
    wire port_reset;
    wire core_reset;
    wire cfg_port_reset;
    wire cfg_reset;

    reset_sync u_core_reset (
        .clk(clk),
        .reset_n(rst_n),
        .port_reset(port_reset),
        .logic_reset(core_reset)
    );

    reset_sync u_cfg_reset (
        .clk(cfg_clk),
        .reset_n(cfg_rst_n),
        .port_reset(cfg_port_reset),
        .logic_reset(cfg_reset)
    );

    // registers
    wire [1:0] cfg_llr_shift;
    wire config_valid;
    wire drop_pulse;
    wire decoded_pulse;
    wire core_busy;

    register_block u_registers (
        .cfg_clk(cfg_clk),
        .cfg_reset(cfg_reset),
        .cfg_port_reset(cfg_port_reset),
        .reg_req(reg_req),
        .reg_ack(reg_ack),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .clk(clk),
        .core_reset(core_reset),
        .cfg_llr_shift(cfg_llr_shift),
        .config_valid(config_valid),
        .drop_pulse(drop_pulse),
        .decoded_pulse(decoded_pulse),
        .core_busy(core_busy)
    );

    // ingress and staging
    wire stage_write;
    wire [63:0] stage_write_data;
    wire stage_write_pad;
    wire stage_room;
    wire cw_valid;
    wire cw_mode;
    wire [1:0] cw_rate;
    wire [1:0] cw_z;
    wire [15:0] cw_bits;
    wire [1:0] cw_stream;
    wire cw_reserved;
    wire cw_pop;
    wire cw_done_valid;
    wire cw_done_error;
    wire cw_done_pop;
    wire cw_last_accepted;
    wire ldpc_admit_last;
    wire ingress_busy;
    wire [7:0] stage_pairs;
    wire stage_pop;
    wire [127:0] stage_data;

    llr_ingress u_ingress (
        .clk(clk),
        .core_reset(core_reset),
        .port_reset(port_reset),
        .llr_valid(llr_valid),
        .llr_ready(llr_ready),
        .llr_data(llr_data),
        .llr_last(llr_last),
        .llr_stream(llr_stream),
        .llr_desc(llr_desc),
        .config_valid(config_valid),
        .cfg_llr_shift(cfg_llr_shift),
        .stage_write(stage_write),
        .stage_write_data(stage_write_data),
        .stage_write_pad(stage_write_pad),
        .stage_room(stage_room),
        .cw_valid(cw_valid),
        .cw_mode(cw_mode),
        .cw_rate(cw_rate),
        .cw_z(cw_z),
        .cw_bits(cw_bits),
        .cw_stream(cw_stream),
        .cw_reserved(cw_reserved),
        .cw_pop(cw_pop),
        .cw_done_valid(cw_done_valid),
        .cw_done_error(cw_done_error),
        .cw_done_pop(cw_done_pop),
        .cw_last_accepted(cw_last_accepted),
        .ldpc_admit_last(ldpc_admit_last),
        .drop_pulse(drop_pulse),
        .busy(ingress_busy)
    );

    llr_staging u_staging (
        .clk(clk),
        .core_reset(core_reset),
        .write_valid(stage_write),
        .write_data(stage_write_data),
        .write_pad(stage_write_pad),
        .write_room(stage_room),
        .stage_pairs(stage_pairs),
        .stage_pop(stage_pop),
        .stage_data(stage_data)
    );

    // engines
    wire ldpc_cw_pop;
    wire ldpc_cw_done_pop;
    wire ldpc_stage_pop;
    wire ldpc_idle;
    wire bcc_cw_pop;
    wire bcc_cw_done_pop;
    wire bcc_stage_pop;
    wire bcc_idle;

    wire ldpc_chunk_valid;
    wire ldpc_chunk_ready;
    wire [80:0] ldpc_chunk_bits;
    wire [6:0] ldpc_chunk_count;
    wire ldpc_chunk_last;
    wire ldpc_chunk_error;
    wire [1:0] ldpc_chunk_stream;
    wire bcc_chunk_valid;
    wire bcc_chunk_ready;
    wire [80:0] bcc_chunk_bits;
    wire [6:0] bcc_chunk_count;
    wire bcc_chunk_last;
    wire bcc_chunk_error;
    wire [1:0] bcc_chunk_stream;

    wire acs_init;
    wire acs_step;
    wire acs_window_first;
    wire [127:0] acs_branch_metrics;
    wire bcc_clock_enable;
    wire [127:0] acs_decisions;
    wire [5:0] acs_tag_state0;

    // only the engine that owns the head codeword pops, so the pops never meet
    assign cw_pop = ldpc_cw_pop | bcc_cw_pop;
    assign cw_done_pop = ldpc_cw_done_pop | bcc_cw_done_pop;
    assign stage_pop = ldpc_stage_pop | bcc_stage_pop;

    ldpc_engine u_ldpc (
        .clk(clk),
        .core_reset(core_reset),
        .scan_en(scan_en),
        .cw_valid(cw_valid),
        .cw_mode(cw_mode),
        .cw_rate(cw_rate),
        .cw_z(cw_z),
        .cw_stream(cw_stream),
        .cw_reserved(cw_reserved),
        .ldpc_cw_pop(ldpc_cw_pop),
        .cw_done_valid(cw_done_valid),
        .cw_done_error(cw_done_error),
        .ldpc_cw_done_pop(ldpc_cw_done_pop),
        .cw_last_accepted(cw_last_accepted),
        .bcc_idle(bcc_idle),
        .ldpc_idle(ldpc_idle),
        .ldpc_admit_last(ldpc_admit_last),
        .stage_pairs(stage_pairs),
        .ldpc_stage_pop(ldpc_stage_pop),
        .stage_data(stage_data),
        .ldpc_chunk_valid(ldpc_chunk_valid),
        .ldpc_chunk_ready(ldpc_chunk_ready),
        .ldpc_chunk_bits(ldpc_chunk_bits),
        .ldpc_chunk_count(ldpc_chunk_count),
        .ldpc_chunk_last(ldpc_chunk_last),
        .ldpc_chunk_error(ldpc_chunk_error),
        .ldpc_chunk_stream(ldpc_chunk_stream),
        .acs_init(acs_init),
        .acs_step(acs_step),
        .acs_window_first(acs_window_first),
        .acs_branch_metrics(acs_branch_metrics),
        .bcc_clock_enable(bcc_clock_enable),
        .acs_decisions(acs_decisions),
        .acs_tag_state0(acs_tag_state0)
    );

    bcc_engine u_bcc (
        .clk(clk),
        .core_reset(core_reset),
        .cw_valid(cw_valid),
        .cw_mode(cw_mode),
        .cw_rate(cw_rate),
        .cw_bits(cw_bits),
        .cw_stream(cw_stream),
        .cw_reserved(cw_reserved),
        .bcc_cw_pop(bcc_cw_pop),
        .cw_done_valid(cw_done_valid),
        .cw_done_error(cw_done_error),
        .bcc_cw_done_pop(bcc_cw_done_pop),
        .stage_pairs(stage_pairs),
        .stage_data(stage_data),
        .bcc_stage_pop(bcc_stage_pop),
        .ldpc_idle(ldpc_idle),
        .bcc_idle(bcc_idle),
        .bcc_clock_enable(bcc_clock_enable),
        .acs_init(acs_init),
        .acs_step(acs_step),
        .acs_window_first(acs_window_first),
        .acs_branch_metrics(acs_branch_metrics),
        .acs_decisions(acs_decisions),
        .acs_tag_state0(acs_tag_state0),
        .bcc_chunk_valid(bcc_chunk_valid),
        .bcc_chunk_ready(bcc_chunk_ready),
        .bcc_chunk_bits(bcc_chunk_bits),
        .bcc_chunk_count(bcc_chunk_count),
        .bcc_chunk_last(bcc_chunk_last),
        .bcc_chunk_error(bcc_chunk_error),
        .bcc_chunk_stream(bcc_chunk_stream)
    );

    // output
    wire packer_busy;

    output_packer u_packer (
        .clk(clk),
        .core_reset(core_reset),
        .port_reset(port_reset),
        .ldpc_chunk_valid(ldpc_chunk_valid),
        .ldpc_chunk_ready(ldpc_chunk_ready),
        .ldpc_chunk_bits(ldpc_chunk_bits),
        .ldpc_chunk_count(ldpc_chunk_count),
        .ldpc_chunk_last(ldpc_chunk_last),
        .ldpc_chunk_error(ldpc_chunk_error),
        .ldpc_chunk_stream(ldpc_chunk_stream),
        .bcc_chunk_valid(bcc_chunk_valid),
        .bcc_chunk_ready(bcc_chunk_ready),
        .bcc_chunk_bits(bcc_chunk_bits),
        .bcc_chunk_count(bcc_chunk_count),
        .bcc_chunk_last(bcc_chunk_last),
        .bcc_chunk_error(bcc_chunk_error),
        .bcc_chunk_stream(bcc_chunk_stream),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_stream(out_stream),
        .out_last(out_last),
        .out_error(out_error),
        .decoded_pulse(decoded_pulse),
        .busy(packer_busy)
    );

    assign core_busy = ~ldpc_idle | ~bcc_idle | ingress_busy | packer_busy;

    // chains are stitched in the layout
    assign scan_out = 16'd0;

endmodule
