`timescale 1ns/1ps

module four_state_tb;

    localparam PHASE_NS = 1500;
    localparam RESET_NS = 20;
    localparam CFG_RESET_NS = 25;
    localparam BEATS = 4096;

    reg clk = 1'b0;
    reg cfg_clk = 1'b0;
    reg rst_n = 1'b0;
    reg cfg_rst_n = 1'b0;

    reg llr_valid = 1'b0;
    wire llr_ready;
    reg [63:0] llr_data = 64'd0;
    reg llr_last = 1'b0;
    reg [1:0] llr_stream = 2'd0;
    reg [23:0] llr_desc = 24'd0;

    wire out_valid;
    reg out_ready = 1'b0;
    wire [63:0] out_data;
    wire [1:0] out_stream;
    wire out_last;
    wire out_error;

    reg reg_req = 1'b0;
    wire reg_ack;
    reg reg_write = 1'b0;
    reg [9:0] reg_addr = 10'd0;
    reg [31:0] reg_wdata = 32'd0;
    wire [31:0] reg_rdata;

    wire [15:0] scan_out;

    fec_decoder dut (
        .clk(clk),
        .rst_n(rst_n),
        .cfg_clk(cfg_clk),
        .cfg_rst_n(cfg_rst_n),
        .llr_valid(llr_valid),
        .llr_ready(llr_ready),
        .llr_data(llr_data),
        .llr_last(llr_last),
        .llr_stream(llr_stream),
        .llr_desc(llr_desc),
        .out_valid(out_valid),
        .out_ready(out_ready),
        .out_data(out_data),
        .out_stream(out_stream),
        .out_last(out_last),
        .out_error(out_error),
        .reg_req(reg_req),
        .reg_ack(reg_ack),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_rdata(reg_rdata),
        .scan_en(1'b0),
        .scan_in(16'd0),
        .scan_out(scan_out)
    );

    // every clock gate is watched during core reset
    bind clock_gate gate_watch u_watch (
        .clk(clk),
        .enable(enable)
    );

    integer gates_watched = 0;
    integer gates_forced = 0;
    integer gates_missed = 0;

    always #0.5 clk = ~clk;
    always #2.5 cfg_clk = ~cfg_clk;

    // resets: both from X, then rst_n alone, cfg_rst_n alone and both in mid-traffic
    localparam [1:0] BUS_IDLE = 2'd0;
    localparam [1:0] BUS_ACK = 2'd1;
    localparam [1:0] BUS_RELEASE = 2'd2;
    reg [1:0] bus_state = BUS_IDLE;
    integer beats_sent = 0;
    integer beats_out = 0;
    reg [8*16-1:0] reset_name;
    integer core_armed_edges = 0;
    integer cfg_armed_edges = 0;

    task apply_reset(input core, input register, input [8*16-1:0] name);
        begin
            reset_name = name;
            $display("%0d ns: %0s reset (rst_n %0d ns, cfg_rst_n %0d ns), after %0d beats in and %0d out, register access %0s",
                     $time, name, RESET_NS, CFG_RESET_NS, beats_sent, beats_out, bus_state == BUS_IDLE ? "idle" : "in flight");
            if (core)
                rst_n = 1'b0;
            if (register)
                cfg_rst_n = 1'b0;
            #(RESET_NS);
            rst_n = 1'b1;
            #(CFG_RESET_NS - RESET_NS);
            cfg_rst_n = 1'b1;
        end
    endtask

    initial begin
        reset_name = "both from X";
        $display("0 ns: both resets from X for %0d ns and %0d ns", RESET_NS, CFG_RESET_NS);
        #(RESET_NS);
        rst_n = 1'b1;
        #(CFG_RESET_NS - RESET_NS);
        cfg_rst_n = 1'b1;
        #(PHASE_NS - CFG_RESET_NS);
        apply_reset(1'b1, 1'b0, "rst_n alone");
        #(PHASE_NS - CFG_RESET_NS);
        apply_reset(1'b0, 1'b1, "cfg_rst_n alone");
        #(PHASE_NS - CFG_RESET_NS);
        apply_reset(1'b1, 1'b1, "both");
        #(PHASE_NS - CFG_RESET_NS);
        finish_run;
    end

    // the port registers are known from the fifth edge of a reset on
    always @(posedge clk) begin
        if (!rst_n && core_armed_edges < 5)
            core_armed_edges <= core_armed_edges + 1;
    end

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n && cfg_armed_edges < 5)
            cfg_armed_edges <= cfg_armed_edges + 1;
    end

    // unknown control outputs
    integer core_checks = 0;
    integer cfg_checks = 0;
    integer data_checks = 0;
    integer unknown = 0;

    task report_unknown(input [8*16-1:0] name, input [31:0] value);
        begin
            unknown = unknown + 1;
            if (unknown <= 20)
                $display("MISS %0d ns: %0s is %0b (last reset: %0s)", $time, name, value, reset_name);
        end
    endtask

    always @(negedge clk) begin
        if (core_armed_edges >= 5) begin
            core_checks = core_checks + 1;
            if (^llr_ready === 1'bx)
                report_unknown("llr_ready", llr_ready);
            if (^out_valid === 1'bx)
                report_unknown("out_valid", out_valid);
            if (^out_last === 1'bx)
                report_unknown("out_last", out_last);
            if (^out_error === 1'bx)
                report_unknown("out_error", out_error);
            if (^out_stream === 1'bx)
                report_unknown("out_stream", out_stream);
        end
    end

    always @(negedge cfg_clk) begin
        if (cfg_armed_edges >= 5) begin
            cfg_checks = cfg_checks + 1;
            if (^reg_ack === 1'bx)
                report_unknown("reg_ack", reg_ack);
            if (reg_ack === 1'b1) begin
                data_checks = data_checks + 1;
                if (^reg_rdata === 1'bx)
                    report_unknown("reg_rdata", reg_rdata);
            end
        end
    end

    // LLR traffic: ldpc_small then bcc_small, again and again, idle cycles at random
    reg [95:0] beats [0:BEATS-1];
    reg [95:0] loaded [0:BEATS-1];
    string cases;
    integer beat_count = 0;
    integer beat = 0;
    integer count;
    integer index;
    integer seed = 1;
    integer lasts_out = 0;
    integer errors_out = 0;
    reg mid_codeword = 1'b0;

    task load_case(input string name);
        begin
            for (index = 0; index < BEATS; index = index + 1)
                loaded[index] = 96'bx;
            $readmemh({cases, name, ".in.hex"}, loaded);
            if (^loaded[0] === 1'bx) begin
                $display("FOUR-STATE FAIL: cannot read %0s%0s.in.hex", cases, name);
                $fatal(1);
            end
            count = loaded[0][95:64];
            for (index = 1; index <= count; index = index + 1) begin
                beats[beat_count] = loaded[index];
                beat_count = beat_count + 1;
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("cases=%s", cases))
            cases = "tests/cases/";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        load_case("ldpc_small");
        load_case("bcc_small");
        if (beat_count == 0) begin
            $display("FOUR-STATE FAIL: no test case beats read from %0s", cases);
            $fatal(1);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            llr_valid <= 1'b0;
            // a codeword cut by a core reset is not resumed
            if (mid_codeword) begin
                while (beats[beat][90] == 1'b0)
                    beat = (beat + 1) % beat_count;
                beat = (beat + 1) % beat_count;
                mid_codeword = 1'b0;
            end
        end else begin
            if (llr_valid && llr_ready) begin
                beats_sent = beats_sent + 1;
                mid_codeword = !llr_last;
                beat = (beat + 1) % beat_count;
            end
            if (!(llr_valid && !llr_ready)) begin
                llr_valid <= ($random(seed) & 3) != 0;
                llr_last <= beats[beat][90];
                llr_stream <= beats[beat][89:88];
                llr_desc <= beats[beat][87:64];
                llr_data <= beats[beat][63:0];
            end
        end
        out_ready <= ($random(seed) % 5) != 0;
        if (out_valid === 1'b1 && out_ready === 1'b1) begin
            beats_out = beats_out + 1;
            lasts_out = lasts_out + (out_last === 1'b1);
            errors_out = errors_out + (out_error === 1'b1);
        end
    end

    // register accesses: every other one a STATUS read, between them CONTROL writes and reads of the
    // other registers, each dropped by cfg_rst_n
    integer accesses = 0;
    integer reads_done = 0;

    always @(posedge cfg_clk) begin
        if (!cfg_rst_n) begin
            reg_req <= 1'b0;
            bus_state <= BUS_IDLE;
        end else begin
            case (bus_state)
                BUS_IDLE: begin
                    if (reg_ack === 1'b0) begin
                        reg_req <= 1'b1;
                        reg_write <= (accesses % 2 == 1) && ((accesses / 2) % 5 == 1);
                        reg_addr <= (accesses % 2 == 0) ? 10'h002 :
                                    ((accesses / 2) % 5 == 4) ? 10'h3ff :
                                    ((accesses / 2) % 5 >= 2) ? (accesses / 2) % 5 + 1 : (accesses / 2) % 5;
                        reg_wdata <= accesses % 4;
                        bus_state <= BUS_ACK;
                    end
                end
                BUS_ACK: begin
                    if (reg_ack === 1'b1) begin
                        reg_req <= 1'b0;
                        reads_done = reads_done + !reg_write;
                        bus_state <= BUS_RELEASE;
                    end
                end
                default: begin
                    if (reg_ack === 1'b0) begin
                        accesses = accesses + 1;
                        bus_state <= BUS_IDLE;
                    end
                end
            endcase
        end
    end

    task finish_run;
        begin
            $display("outputs checked in %0d clk cycles and %0d cfg_clk cycles, reg_rdata in %0d", core_checks,
                     cfg_checks, data_checks);
            $display("traffic: %0d beats in, %0d beats out, %0d with out_last, %0d with out_error", beats_sent,
                     beats_out, lasts_out, errors_out);
            $display("registers: %0d accesses, %0d reads", accesses, reads_done);
            $display("clock gates: %0d watched, %0d seen forced on in core reset, %0d seen off", gates_watched,
                     gates_forced, gates_missed);
            if (unknown > 0 || gates_missed > 0 || gates_forced != gates_watched || gates_watched == 0 ||
                core_checks == 0 || cfg_checks == 0 || data_checks == 0 || beats_out == 0) begin
                $display("FOUR-STATE FAIL: %0d unknown outputs, %0d clock gates not forced on", unknown,
                         gates_missed);
                $fatal(1);
            end
            $display("FOUR-STATE PASS");
            $finish;
        end
    endtask

endmodule
