`timescale 1ns/1ps

module scan_shift_tb;

    localparam CHAINS = 16;
    localparam BITS = 128;
    localparam DEPTH = 65536;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg [15:0] scan_in = 16'd0;
    wire [15:0] scan_out;

    wire llr_ready;
    wire out_valid;
    wire [63:0] out_data;
    wire [1:0] out_stream;
    wire out_last;
    wire out_error;
    wire reg_ack;
    wire [31:0] reg_rdata;

    fec_decoder dut (
        .clk(clk),
        .rst_n(1'b1),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(1'b1),
        .llr_valid(1'b0),
        .llr_ready(llr_ready),
        .llr_data(64'd0),
        .llr_last(1'b0),
        .llr_stream(2'd0),
        .llr_desc(24'd0),
        .out_valid(out_valid),
        .out_ready(1'b0),
        .out_data(out_data),
        .out_stream(out_stream),
        .out_last(out_last),
        .out_error(out_error),
        .reg_req(1'b0),
        .reg_ack(reg_ack),
        .reg_write(1'b0),
        .reg_addr(10'd0),
        .reg_wdata(32'd0),
        .reg_rdata(reg_rdata),
        .scan_en(1'b1),
        .scan_in(scan_in),
        .scan_out(scan_out)
    );

    // chain table: {inverting, length} a line, from the trace of the netlist
    reg [23:0] chain_table [0:CHAINS-1];
    reg [15:0] history [0:DEPTH-1];
    reg [31:0] lfsr [0:CHAINS-1];
    integer length [0:CHAINS-1];
    integer matched [0:CHAINS-1];
    integer first_miss [0:CHAINS-1];
    integer skew_ps;
    integer longest;
    integer cycle;
    integer chain;
    integer failures;
    reg expected;
    reg [8*256-1:0] table_file;

    // both clocks at the shift rate, cfg_clk moved by the skew
    always begin
        #5 clk = 1'b1;
        #5 clk = 1'b0;
    end

    initial begin
        if (!$value$plusargs("skew_ps=%d", skew_ps))
            skew_ps = 0;
        #(5.0 + skew_ps / 1000.0);
        forever begin
            cfg_clk = 1'b1;
            #5 cfg_clk = 1'b0;
            #5;
        end
    end

    initial begin
        if (!$value$plusargs("table=%s", table_file)) begin
            $display("SCAN SHIFT FAIL: no chain table");
            $fatal(1);
        end
        $readmemh(table_file, chain_table);
        longest = 0;
        failures = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            length[chain] = chain_table[chain][19:0];
            matched[chain] = 0;
            first_miss[chain] = -1;
            lfsr[chain] = 32'h1234_5678 ^ (chain * 32'h9e37_79b9) ^ 32'h1;
            if (length[chain] > longest)
                longest = length[chain];
        end
        if (longest + BITS > DEPTH) begin
            $display("SCAN SHIFT FAIL: chains of %0d flops exceed the testbench", longest);
            $fatal(1);
        end
        $display("shift: %0d cycles of 10 ns, cfg_clk %0d ps after clk", longest + BITS, skew_ps);

        for (cycle = 0; cycle < longest + BITS; cycle = cycle + 1) begin
            // new scan bits 1 ns after the falling edge
            #1;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
                scan_in[chain] = lfsr[chain][0];
            end
            history[cycle] = scan_in;

            // scan_out just before the rising edge
            #3;
            for (chain = 0; chain < CHAINS; chain = chain + 1) begin
                if (length[chain] > 0 && cycle >= length[chain] && cycle < length[chain] + BITS) begin
                    expected = history[cycle - length[chain]][chain] ^ chain_table[chain][20];
                    if (scan_out[chain] === expected)
                        matched[chain] = matched[chain] + 1;
                    else if (first_miss[chain] < 0)
                        first_miss[chain] = cycle;
                end
            end
            #6;
        end

        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (length[chain] == 0) begin
                $display("chain %0d: not traced", chain);
                failures = failures + 1;
            end else if (matched[chain] != BITS) begin
                $display("chain %0d: %0d flops, %0d of %0d bits out as shifted in, first miss in cycle %0d",
                         chain, length[chain], matched[chain], BITS, first_miss[chain]);
                failures = failures + 1;
            end else begin
                $display("chain %0d: %0d flops, %0d of %0d bits out as shifted in", chain, length[chain],
                         matched[chain], BITS);
            end
        end
        if (failures > 0) begin
            $display("SCAN SHIFT FAIL: %0d chains", failures);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
