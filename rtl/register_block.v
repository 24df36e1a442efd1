module register_block (
    input cfg_clk,
    input cfg_reset,
    input cfg_port_reset,
    input reg_req,
    output reg_ack,
    input reg_write,
    input [9:0] reg_addr,
    input [31:0] reg_wdata,
    output [31:0] reg_rdata,

    input clk,
    input core_reset,
    output [1:0] cfg_llr_shift,
    output config_valid,
    input drop_pulse,
    input decoded_pulse,
    input core_busy
);

    localparam [31:0] ID_VALUE = 32'h0FEC0100;

    localparam [9:0] ADDRESS_ID = 10'h000;
    localparam [9:0] ADDRESS_CONTROL = 10'h001;
    localparam [9:0] ADDRESS_STATUS = 10'h002;
    localparam [9:0] ADDRESS_DROPPED = 10'h003;
    localparam [9:0] ADDRESS_DECODED = 10'h004;

    localparam [1:0] BUS_IDLE = 2'd0;
    localparam [1:0] BUS_WAIT = 2'd1;
    localparam [1:0] BUS_DONE = 2'd2;

    // crossings into cfg_clk
    reg config_request;
    reg status_request;
    reg config_ack;
    reg status_ack;
    wire config_ack_seen;
    wire status_ack_seen;
    wire core_reset_seen;

    sync_cell #(
        .WIDTH(3)
    ) u_cfg_sync (
        .clk(cfg_clk),
        .data_in({core_reset, status_ack, config_ack}),
        .data_out({core_reset_seen, status_ack_seen, config_ack_seen})
    );

    // crossings into clk
    wire config_request_seen;
    wire status_request_seen;

    sync_cell #(
        .WIDTH(2)
    ) u_core_sync (
        .clk(clk),
        .data_in({status_request, config_request}),
        .data_out({status_request_seen, config_request_seen})
    );

    // register port
    reg request;
    reg write;
    reg [9:0] address;
    reg [1:0] write_data;

    always @(posedge cfg_clk) begin
        request <= reg_req;
        write <= reg_write;
        address <= reg_addr;
        write_data <= reg_wdata[1:0];
    end

    // configuration, cfg side
    reg [1:0] control;
    reg config_pending;
    reg [1:0] config_hold;

    wire control_write;
    wire config_send;

    assign config_send = config_pending & ~config_request & ~config_ack_seen & ~core_reset_seen;

    always @(posedge cfg_clk) begin
        if (cfg_reset) begin
            control <= 2'd0;
        end else if (control_write) begin
            control <= write_data[1:0];
        end
    end

    // sent after every write, after the cfg reset and again once a core reset ends
    always @(posedge cfg_clk) begin
        if (cfg_reset) begin
            config_pending <= 1'b1;
            config_request <= 1'b0;
        end else begin
            config_pending <= control_write | core_reset_seen | (config_pending & ~config_send);
            if (config_request & config_ack_seen)
                config_request <= 1'b0;
            else if (config_send)
                config_request <= 1'b1;
        end
    end

    always @(posedge cfg_clk) begin
        if (config_send)
            config_hold <= control;
    end

    // configuration, core side
    reg [1:0] core_llr_shift;
    reg core_config_valid;

    always @(posedge clk) begin
        if (core_reset) begin
            config_ack <= 1'b0;
            core_config_valid <= 1'b0;
            core_llr_shift <= 2'd0;
        end else if (config_request_seen & ~config_ack) begin
            config_ack <= 1'b1;
            core_config_valid <= 1'b1;
            core_llr_shift <= config_hold;
        end else if (~config_request_seen) begin
            config_ack <= 1'b0;
        end
    end

    assign cfg_llr_shift = core_llr_shift;
    assign config_valid = core_config_valid;

    // counters
    reg [15:0] dropped;
    reg [15:0] decoded;

    always @(posedge clk) begin
        if (core_reset) begin
            dropped <= 16'd0;
            decoded <= 16'd0;
        end else begin
            dropped <= dropped + {15'd0, drop_pulse};
            decoded <= decoded + {15'd0, decoded_pulse};
        end
    end

    // status snapshot, core side
    // after a core reset a request is served only once it has been seen low, so a request
    // raised before the reset cannot overwrite the snapshot while the cfg side is reading it
    reg status_armed;
    reg [32:0] status_hold;

    wire status_capture;

    assign status_capture = ~core_reset & status_request_seen & status_armed;

    always @(posedge clk) begin
        if (core_reset) begin
            status_ack <= 1'b0;
            status_armed <= 1'b0;
        end else if (~status_request_seen) begin
            status_ack <= 1'b0;
            status_armed <= 1'b1;
        end else if (status_armed) begin
            status_ack <= 1'b1;
            status_armed <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (status_capture)
            status_hold <= {core_busy, dropped, decoded};
    end

    // bus sequencer
    reg [1:0] bus_state;
    reg ack;
    reg [31:0] read_data;

    wire status_address;
    wire config_busy;
    wire [31:0] local_value;
    wire [31:0] snapshot_value;
    wire [31:0] in_reset_value;
    wire start_status;
    wire finish_status;
    wire [1:0] bus_next;

    assign status_address = (address == ADDRESS_STATUS) | (address == ADDRESS_DROPPED) | (address == ADDRESS_DECODED);
    assign control_write = (bus_state == BUS_IDLE) & request & write & (address == ADDRESS_CONTROL);
    assign config_busy = config_pending | config_request | config_ack_seen;

    assign local_value = (address == ADDRESS_ID) ? ID_VALUE :
                         (address == ADDRESS_CONTROL) ? {30'd0, control} : 32'd0;

    assign snapshot_value = (address == ADDRESS_STATUS) ? {29'd0, status_hold[32], config_busy, 1'b0} :
                            (address == ADDRESS_DROPPED) ? {16'd0, status_hold[31:16]} : {16'd0, status_hold[15:0]};

    assign in_reset_value = (address == ADDRESS_STATUS) ? 32'd1 : 32'd0;

    assign start_status = (bus_state == BUS_IDLE) & request & ~write & status_address & ~core_reset_seen
                        & ~status_request & ~status_ack_seen;
    assign finish_status = (bus_state == BUS_WAIT) & (status_ack_seen | core_reset_seen);

    assign bus_next = (bus_state == BUS_IDLE) ? ((request & (write | ~status_address | core_reset_seen)) ? BUS_DONE :
                                                 (start_status ? BUS_WAIT : BUS_IDLE)) :
                      (bus_state == BUS_WAIT) ? (finish_status ? BUS_DONE : BUS_WAIT) :
                      (request ? BUS_DONE : BUS_IDLE);

    always @(posedge cfg_clk) begin
        if (cfg_reset) begin
            bus_state <= BUS_IDLE;
            status_request <= 1'b0;
        end else begin
            bus_state <= bus_next;
            if (start_status)
                status_request <= 1'b1;
            else if (finish_status)
                status_request <= 1'b0;
        end
    end

    // port registers leave reset one cycle ahead of the sequencer, so they also wait for cfg_reset
    always @(posedge cfg_clk) begin
        if (cfg_port_reset | cfg_reset) begin
            ack <= 1'b0;
            read_data <= 32'd0;
        end else begin
            ack <= bus_next == BUS_DONE;
            if (bus_next != BUS_DONE)
                read_data <= 32'd0;
            else if (bus_state == BUS_IDLE)
                read_data <= (write | ~status_address) ? (write ? 32'd0 : local_value) : in_reset_value;
            else if (bus_state == BUS_WAIT)
                read_data <= status_ack_seen ? snapshot_value : in_reset_value;
        end
    end

    assign reg_ack = ack;
    assign reg_rdata = read_data;

endmodule
