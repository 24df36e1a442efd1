module posterior_memory (
    input clk,

    input [1:0] lane_z,
    input read_enable,
    input [5:0] read_address,
    output [647:0] stored,

    input decoder_write,
    input [5:0] decoder_address,
    input [647:0] decoder_data,

    input loader_write,
    input [5:0] loader_address,
    input [119:0] loader_ring,
    input [6:0] loader_low,
    input [6:0] loader_high
);

    localparam MACROS = 11;

    wire write_enable = decoder_write | loader_write;
    wire [5:0] write_address = decoder_write ? decoder_address : loader_address;

    // lane i is byte i % 8 of macro i / 8, so the loader's ring of 24 lanes repeats every 3 macros
    wire [703:0] write_data;
    wire [703:0] write_mask;
    wire [703:0] read_data;

    genvar lane;
    generate
        for (lane = 0; lane < 88; lane = lane + 1) begin : lane_write
            if (lane < 81) begin : used
                localparam [6:0] INDEX = lane;
                wire [4:0] loaded = loader_ring[5 * (lane % 24) +: 5];
                wire [7:0] loaded_extended = {{3{loaded[4]}}, loaded};
                wire loader_lane;

                if (lane == 0) begin : first
                    assign loader_lane = loader_low == 7'd0;
                end else begin : other
                    assign loader_lane = (loader_low <= INDEX) && (INDEX <= loader_high);
                end

                assign write_data[8 * lane +: 8] = decoder_write ? decoder_data[8 * lane +: 8] : loaded_extended;
                assign write_mask[8 * lane +: 8] = {8{decoder_write | loader_lane}};
            end else begin : spare
                assign write_data[8 * lane +: 8] = 8'd0;
                assign write_mask[8 * lane +: 8] = 8'd0;
            end
        end
    endgenerate

    genvar macro;
    generate
        for (macro = 0; macro < MACROS; macro = macro + 1) begin : bank
            ram_1r1w_64x64 u_ram (
                .clk(clk),
                .read_enable(read_enable),
                .read_address(read_address),
                .read_data(read_data[64 * macro +: 64]),
                .write_enable(write_enable),
                .write_address(write_address),
                .write_data(write_data[64 * macro +: 64]),
                .write_mask(write_mask[64 * macro +: 64])
            );
        end
    endgenerate

    // read data register, with the copies that let the shift network rotate modulo 81
    reg read_done;
    reg [647:0] read_register;

    always @(posedge clk)
        read_done <= read_enable;

    wire [647:0] read_arranged;

    generate
        for (lane = 0; lane < 81; lane = lane + 1) begin : lane_read
            wire [7:0] own = read_data[8 * lane +: 8];

            if (lane < 27) begin : base
                assign read_arranged[8 * lane +: 8] = own;
            end else if (lane < 54) begin : second
                wire [7:0] copy = read_data[8 * (lane - 27) +: 8];

                assign read_arranged[8 * lane +: 8] = (lane_z == 2'd0) ? copy : own;
            end else begin : third
                wire [7:0] copy = read_data[8 * (lane - 54) +: 8];

                assign read_arranged[8 * lane +: 8] = (lane_z == 2'd2) ? own : copy;
            end
        end
    endgenerate

    always @(posedge clk)
        if (read_done)
            read_register <= read_arranged;

    assign stored = read_register;

    // bytes of macro 10 above lane 80
    wire [55:0] unused_read_data = read_data[703:648];

endmodule
