module survivor_memory (
    input clk,
    input core_reset,
    input write_enable,
    input [6:0] write_address,
    input [127:0] write_data,
    input read_enable,
    input [6:0] read_address,
    output [127:0] read_data
);

    // decisions registered at the macros
    reg pending_write;
    reg [6:0] pending_address;
    reg [127:0] pending_data;

    always @(posedge clk) begin
        if (core_reset) begin
            pending_write <= 1'b0;
        end else begin
            pending_write <= write_enable;
        end
    end

    always @(posedge clk) begin
        if (write_enable) begin
            pending_address <= write_address;
            pending_data <= write_data;
        end
    end

    // states 0 to 31
    ram_1r1w_128x64 u_lower (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data[63:0]),
        .write_enable(pending_write),
        .write_address(pending_address),
        .write_data(pending_data[63:0]),
        .write_mask({64{1'b1}})
    );

    // states 32 to 63
    ram_1r1w_128x64 u_upper (
        .clk(clk),
        .read_enable(read_enable),
        .read_address(read_address),
        .read_data(read_data[127:64]),
        .write_enable(pending_write),
        .write_address(pending_address),
        .write_data(pending_data[127:64]),
        .write_mask({64{1'b1}})
    );

endmodule
