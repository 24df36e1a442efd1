module check_memory (
    input clk,

    input read_enable,
    input [6:0] read_address,
    output [511:0] read_data,

    input write_enable,
    input [6:0] write_address,
    input [511:0] write_data
);

    // macro g holds the five-bit fields of lanes 10g to 10g+9, and of lane 80 in macro 7
    genvar macro;
    generate
        for (macro = 0; macro < 8; macro = macro + 1) begin : bank
            ram_1r1w_128x64 u_ram (
                .clk(clk),
                .read_enable(read_enable),
                .read_address(read_address),
                .read_data(read_data[64 * macro +: 64]),
                .write_enable(write_enable),
                .write_address(write_address),
                .write_data(write_data[64 * macro +: 64]),
                .write_mask({64{1'b1}})
            );
        end
    endgenerate

endmodule
