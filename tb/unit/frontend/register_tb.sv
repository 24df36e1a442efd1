`timescale 1ns/1ps

module register_tb;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;
    real cfg_half = 2.5;

    always #0.5 clk = ~clk;
    initial begin
        #0.37;
        forever #(cfg_half) cfg_clk = ~cfg_clk;
    end

    wire port_reset;
    wire core_reset;
    wire cfg_port_reset;
    wire cfg_reset;

    reset_sync u_core_reset (.clk(clk), .reset_n(rst_n), .port_reset(port_reset), .logic_reset(core_reset));
    reset_sync u_cfg_reset (.clk(cfg_clk), .reset_n(cfg_rst_n), .port_reset(cfg_port_reset), .logic_reset(cfg_reset));

    reg reg_req = 1'b0;
    wire reg_ack;
    reg reg_write = 1'b0;
    reg [9:0] reg_addr = 10'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;
    wire [1:0] cfg_llr_shift;
    wire config_valid;
    reg drop_pulse = 1'b0;
    reg decoded_pulse = 1'b0;
    reg core_busy = 1'b0;

    register_block dut (
        .cfg_clk(cfg_clk), .cfg_reset(cfg_reset), .cfg_port_reset(cfg_port_reset),
        .reg_req(reg_req), .reg_ack(reg_ack), .reg_write(reg_write), .reg_addr(reg_addr),
        .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
        .clk(clk), .core_reset(core_reset), .cfg_llr_shift(cfg_llr_shift), .config_valid(config_valid),
        .drop_pulse(drop_pulse), .decoded_pulse(decoded_pulse), .core_busy(core_busy)
    );

    integer errors = 0;
    integer seed;
    integer dropped_model = 0;
    integer decoded_model = 0;
    reg [1:0] control_model = 2'd0;
    reg [31:0] value;
    integer i;
    integer j;
    integer round;
    integer wait_cycles;

    task automatic fail(input [8*64-1:0] what, input [31:0] got, input [31:0] wanted);
        begin
            $display("ERROR: %0s got %h expected %h at %0t", what, got, wanted, $time);
            errors = errors + 1;
        end
    endtask

    // four-phase master on cfg_clk
    task automatic access(input reg is_write, input [9:0] address, input [31:0] data, output [31:0] result);
        integer guard;
        begin
            @(posedge cfg_clk);
            #0.2;
            reg_write = is_write;
            reg_addr = address;
            reg_wdata = data;
            reg_req = 1'b1;
            guard = 0;
            while (!reg_ack && guard < 2000) begin
                @(posedge cfg_clk);
                #0.2;
                guard = guard + 1;
            end
            if (guard >= 2000)
                fail("acknowledge timeout", {22'd0, address}, 32'd0);
            result = reg_rdata;
            if (is_write && reg_rdata != 32'd0)
                fail("read data on a write", reg_rdata, 32'd0);
            reg_req = 1'b0;
            reg_write = $urandom;
            reg_addr = $urandom;
            reg_wdata = $urandom;
            guard = 0;
            while (reg_ack && guard < 2000) begin
                @(posedge cfg_clk);
                #0.2;
                guard = guard + 1;
            end
            if (reg_rdata != 32'd0)
                fail("read data while idle", reg_rdata, 32'd0);
        end
    endtask

    task automatic read_check(input [9:0] address, input [31:0] wanted, input [8*64-1:0] what);
        reg [31:0] got;
        begin
            access(1'b0, address, 32'd0, got);
            if (got !== wanted)
                fail(what, got, wanted);
        end
    endtask

    task automatic pulses(input integer drops, input integer decodes);
        integer k;
        begin
            for (k = 0; k < drops || k < decodes; k = k + 1) begin
                @(posedge clk);
                #0.1;
                drop_pulse = k < drops;
                decoded_pulse = k < decodes;
            end
            @(posedge clk);
            #0.1;
            drop_pulse = 1'b0;
            decoded_pulse = 1'b0;
            dropped_model = (dropped_model + drops) % 65536;
            decoded_model = (decoded_model + decodes) % 65536;
        end
    endtask

    task automatic wait_config(input [1:0] wanted);
        integer guard;
        begin
            guard = 0;
            while (!(config_valid && cfg_llr_shift == wanted && !dut.config_pending && !dut.config_request && !dut.config_ack_seen) && guard < 400) begin
                @(posedge cfg_clk);
                guard = guard + 1;
            end
            if (guard >= 400)
                fail("configuration never arrived", {30'd0, cfg_llr_shift}, {30'd0, wanted});
        end
    endtask

    task automatic check_all;
        begin
            read_check(10'h000, 32'h0FEC0100, "ID");
            read_check(10'h001, {30'd0, control_model}, "CONTROL");
            read_check(10'h002, {29'd0, core_busy, 2'b00}, "STATUS");
            read_check(10'h003, dropped_model, "DROPPED");
            read_check(10'h004, decoded_model, "DECODED");
            read_check(10'h005 + ($urandom % 1000), 32'd0, "unused address");
        end
    endtask

    // the core sees only whole words that were written
    reg [1:0] legal_previous = 2'd0;
    reg [1:0] shift_seen = 2'd0;
    reg checking = 1'b0;

    always @(posedge clk) begin
        shift_seen <= cfg_llr_shift;
        if (checking && config_valid && cfg_llr_shift != shift_seen && cfg_llr_shift != control_model && cfg_llr_shift != legal_previous)
            fail("torn or stale configuration", {30'd0, cfg_llr_shift}, {30'd0, control_model});
    end

    // resets of minimum length, in random phase
    localparam CORE_RESET_CLK = 8;
    localparam CORE_RESET_CFG = 4;
    localparam CFG_RESET_CFG = 5;

    task automatic core_reset_pulse;
        begin
            rst_n = 1'b0;
            #(CORE_RESET_CFG * 2.0 * cfg_half > CORE_RESET_CLK * 1.0 ? CORE_RESET_CFG * 2.0 * cfg_half : CORE_RESET_CLK * 1.0);
            rst_n = 1'b1;
        end
    endtask

    task automatic cfg_reset_pulse;
        begin
            cfg_rst_n = 1'b0;
            #(CFG_RESET_CFG * 2.0 * cfg_half);
            cfg_rst_n = 1'b1;
        end
    endtask

    reg [31:0] result;
    integer mode;
    integer cfg_offset;
    reg verbose = 1'b0;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        verbose = $test$plusargs("verbose");
        cfg_offset = $urandom % 200;
        cfg_half = 2.5 + (cfg_offset - 100) * 0.001;

        // both resets together at minimum length from a random start
        #(($urandom % 1000) * 0.01);
        cfg_rst_n = 1'b0;
        rst_n = 1'b0;
        #(CFG_RESET_CFG * 2.0 * cfg_half);
        cfg_rst_n = 1'b1;
        rst_n = 1'b1;
        // an access in the first cycle after both resets end
        access(1'b0, 10'h002, 32'd0, result);
        if (result !== 32'd1 && result !== 32'd0 && result !== 32'd2)
            fail("STATUS just after reset", result, 32'd1);
        wait_config(2'd0);
        checking = 1'b1;
        check_all();

        for (round = 0; round < 60; round = round + 1) begin
            mode = $urandom % 8;
            if (verbose) $display("round %0d case %0d at %0t", round, mode, $time);
            case (mode)
                0, 1: begin
                    value = $urandom;
                    legal_previous = control_model;
                    control_model = value[1:0];
                    access(1'b1, 10'h001, value, result);
                    wait_config(control_model);
                    read_check(10'h001, {30'd0, control_model}, "CONTROL after write");
                end
                2: begin
                    // writes that must be ignored
                    access(1'b1, ($urandom % 2) ? 10'h000 : 10'h002 + ($urandom % 1000), $urandom, result);
                    check_all();
                end
                3: begin
                    pulses($urandom % 300, $urandom % 300);
                    core_busy = $urandom;
                    repeat (4) @(posedge clk);
                    check_all();
                end
                4: begin
                    // core reset alone, in mid transfer, then an access in its first cycle
                    fork
                        begin
                            #(($urandom % 4000) * 0.01);
                            core_reset_pulse();
                        end
                        begin
                            access(1'b0, 10'h003, 32'd0, result);
                            if (result !== dropped_model && result !== 32'd0)
                                fail("DROPPED around core reset", result, dropped_model);
                        end
                    join_any
                    wait fork;
                    dropped_model = 0;
                    decoded_model = 0;
                    access(1'b0, 10'h003, 32'd0, result);
                    if (result !== 32'd0)
                        fail("DROPPED at core reset end", result, 32'd0);
                    wait_config(control_model);
                    check_all();
                end
                5: begin
                    // register reset alone, in mid transfer; the core keeps its counters
                    value = $urandom;
                    legal_previous = value[1:0];
                    control_model = 2'd0;
                    fork
                        begin
                            #(($urandom % 4000) * 0.01);
                            cfg_reset_pulse();
                        end
                        begin
                            #(($urandom % 4000) * 0.01);
                            if (value[31]) begin
                                access(1'b0, 10'h004, 32'd0, result);
                            end else begin
                                access(1'b1, 10'h001, value, result);
                            end
                        end
                    join
                    // a write that meets the reset may land before or after it
                    access(1'b0, 10'h001, 32'd0, result);
                    if (result !== 32'd0 && !(!value[31] && result === {30'd0, value[1:0]}))
                        fail("CONTROL after cfg reset", result, 32'd0);
                    control_model = result[1:0];
                    wait_config(control_model);
                    check_all();
                end
                6: begin
                    // status read during a core reset
                    rst_n = 1'b0;
                    repeat (8) @(posedge cfg_clk);
                    read_check(10'h002, 32'd1, "STATUS in core reset");
                    read_check(10'h003, 32'd0, "DROPPED in core reset");
                    read_check(10'h004, 32'd0, "DECODED in core reset");
                    if (config_valid)
                        fail("config_valid in core reset", 32'd1, 32'd0);
                    rst_n = 1'b1;
                    dropped_model = 0;
                    decoded_model = 0;
                    wait_config(control_model);
                    check_all();
                end
                default: begin
                    // both resets together at minimum length
                    #(($urandom % 1000) * 0.01);
                    legal_previous = control_model;
                    control_model = 2'd0;
                    cfg_rst_n = 1'b0;
                    rst_n = 1'b0;
                    #(CFG_RESET_CFG * 2.0 * cfg_half);
                    cfg_rst_n = 1'b1;
                    rst_n = 1'b1;
                    dropped_model = 0;
                    decoded_model = 0;
                    wait_config(2'd0);
                    check_all();
                end
            endcase
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
