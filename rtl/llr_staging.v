module llr_staging (
    input clk,
    input core_reset,
    input write_valid,
    input [63:0] write_data,
    input write_pad,
    output write_room,
    output [7:0] stage_pairs,
    input stage_pop,
    output [127:0] stage_data
);

    reg [7:0] write_pointer;
    reg [6:0] read_pointer;
    reg [8:0] used_beats;
    reg [7:0] complete_pairs;

    reg even_write;
    reg odd_write;
    reg [6:0] write_address;
    reg [63:0] even_data;
    reg [63:0] odd_data;

    wire write_even_beat;
    wire write_odd_beat;

    // macro input registers
    // a pad beat always follows an even beat, so both halves of the pair share one address
    assign write_even_beat = write_valid & ~write_pointer[0];
    assign write_odd_beat = write_valid & (write_pointer[0] | write_pad);

    always @(posedge clk) begin
        if (core_reset) begin
            even_write <= 1'b0;
            odd_write <= 1'b0;
        end else begin
            even_write <= write_even_beat;
            odd_write <= write_odd_beat;
        end
    end

    always @(posedge clk) begin
        if (write_valid) begin
            write_address <= write_pointer[7:1];
            even_data <= write_data;
        end
        if (write_valid & write_pointer[0])
            odd_data <= write_data;
        else if (write_valid)
            odd_data <= 64'd0;
    end

    // pointers and occupancy
    // space is returned only after the read edge of a pair, so a write never meets a read of its address
    always @(posedge clk) begin
        if (core_reset) begin
            write_pointer <= 8'd0;
            read_pointer <= 7'd0;
            used_beats <= 9'd0;
            complete_pairs <= 8'd0;
        end else begin
            write_pointer <= write_pointer + {7'd0, write_valid} + {7'd0, write_valid & write_pad};
            read_pointer <= read_pointer + {6'd0, stage_pop};
            used_beats <= used_beats + {8'd0, write_valid} + {8'd0, write_valid & write_pad} - {7'd0, stage_pop, 1'b0};
            complete_pairs <= complete_pairs + {7'd0, odd_write} - {7'd0, stage_pop};
        end
    end

    assign write_room = ~used_beats[8] & ~(&used_beats[7:0]);
    assign stage_pairs = complete_pairs;

    // even beats in macro 0, odd beats in macro 1
    ram_1r1w_128x64 u_even (
        .clk(clk),
        .read_enable(stage_pop),
        .read_address(read_pointer),
        .read_data(stage_data[63:0]),
        .write_enable(even_write),
        .write_address(write_address),
        .write_data(even_data),
        .write_mask({64{1'b1}})
    );

    ram_1r1w_128x64 u_odd (
        .clk(clk),
        .read_enable(stage_pop),
        .read_address(read_pointer),
        .read_data(stage_data[127:64]),
        .write_enable(odd_write),
        .write_address(write_address),
        .write_data(odd_data),
        .write_mask({64{1'b1}})
    );

endmodule
