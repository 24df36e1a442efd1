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

    localparam [9:0] ADDRESS_ID = 10'h000;
    localparam [9:0] ADDRESS_CONTROL = 10'h001;
    localparam [9:0] ADDRESS_STATUS = 10'h002;
    localparam [9:0] ADDRESS_DROPPED = 10'h003;
    localparam [9:0] ADDRESS_DECODED = 10'h004;
    localparam [31:0] ID_VALUE = 32'h0FEC0101;
    localparam integer COUNT_LIMIT = 65535;

    integer errors = 0;
    integer seed;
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

    // reference model of the core side
    // the capture cycle follows from the request crossing inside the register block, which no
    // port shows, so the model reads the block's capture condition to learn that cycle
    wire capture = dut.status_capture;

    integer dropped_model = 0;
    integer decoded_model = 0;
    reg drop_seen_model = 1'b0;
    integer snapshot_dropped = 0;
    integer snapshot_decoded = 0;
    reg snapshot_drop_seen = 1'b0;
    reg snapshot_busy = 1'b0;
    integer captures = 0;
    integer capture_drops = 0;
    integer held_drops = 0;
    integer held_decodes = 0;

    // sampled at the falling edge, where every input holds the value of the next rising edge
    always @(negedge clk) begin
        if (core_reset) begin
            dropped_model = 0;
            decoded_model = 0;
            drop_seen_model = 1'b0;
        end else begin
            if (capture) begin
                snapshot_dropped = dropped_model;
                snapshot_decoded = decoded_model;
                snapshot_drop_seen = drop_seen_model;
                snapshot_busy = core_busy;
                drop_seen_model = 1'b0;
                captures = captures + 1;
                if (drop_pulse) capture_drops = capture_drops + 1;
            end
            if (drop_pulse) begin
                drop_seen_model = 1'b1;
                if (dropped_model < COUNT_LIMIT) dropped_model = dropped_model + 1;
                else held_drops = held_drops + 1;
            end
            if (decoded_pulse) begin
                if (decoded_model < COUNT_LIMIT) decoded_model = decoded_model + 1;
                else held_decodes = held_decodes + 1;
            end
        end
    end

    // four-phase master on cfg_clk; at_once raises the request at the current time
    task automatic transfer(input reg at_once, input reg is_write, input [9:0] address, input [31:0] data, output [31:0] result);
        integer guard;
        begin
            if (!at_once) begin
                @(posedge cfg_clk);
                #0.2;
            end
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

    task automatic access(input reg is_write, input [9:0] address, input [31:0] data, output [31:0] result);
        begin
            transfer(1'b0, is_write, address, data, result);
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

    // a read of STATUS, DROPPED or DECODED outside a core reset takes exactly one snapshot
    function automatic [31:0] snapshot_value(input [9:0] address);
        begin
            if (address == ADDRESS_STATUS)
                snapshot_value = {28'd0, snapshot_drop_seen, snapshot_busy, 2'b00};
            else if (address == ADDRESS_DROPPED)
                snapshot_value = snapshot_dropped;
            else
                snapshot_value = snapshot_decoded;
        end
    endfunction

    task automatic snapshot_read(input [9:0] address, input [8*64-1:0] what, output [31:0] got);
        integer earlier;
        begin
            earlier = captures;
            access(1'b0, address, 32'd0, got);
            if (captures != earlier + 1)
                fail({what, ": snapshots taken"}, captures - earlier, 32'd1);
            if (got !== snapshot_value(address))
                fail(what, got, snapshot_value(address));
        end
    endtask

    task automatic snapshot_check(input [9:0] address, input [8*64-1:0] what);
        reg [31:0] got;
        begin
            snapshot_read(address, what, got);
        end
    endtask

    // the model and a value worked out by hand must both hold
    task automatic snapshot_expect(input [9:0] address, input [31:0] wanted, input [8*64-1:0] what);
        reg [31:0] got;
        begin
            snapshot_read(address, what, got);
            if (got !== wanted)
                fail({what, " (directed)"}, got, wanted);
        end
    endtask

    // while the register block sees the core in reset: no snapshot, STATUS 0x1, counts 0
    task automatic reset_check(input [9:0] address, input [8*64-1:0] what);
        reg [31:0] got;
        integer earlier;
        begin
            earlier = captures;
            access(1'b0, address, 32'd0, got);
            if (captures != earlier)
                fail({what, ": snapshot taken in core reset"}, captures - earlier, 32'd0);
            if (got !== (address == ADDRESS_STATUS ? 32'd1 : 32'd0))
                fail(what, got, address == ADDRESS_STATUS ? 32'd1 : 32'd0);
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
            @(posedge clk);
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
            read_check(ADDRESS_ID, ID_VALUE, "ID");
            read_check(ADDRESS_CONTROL, {30'd0, control_model}, "CONTROL");
            snapshot_check(ADDRESS_STATUS, "STATUS");
            snapshot_check(ADDRESS_DROPPED, "DROPPED");
            snapshot_check(ADDRESS_DECODED, "DECODED");
            read_check(10'h005 + ($urandom % 1000), 32'd0, "unused address");
        end
    endtask

    // drop_pulse against the capture cycle of one snapshot read: 0 in the capture cycle,
    // 1 in the cycle after it, 2 in every cycle from the request up to the one before it
    integer pulsed_before;

    task automatic capture_drop(input integer where, input [9:0] address, input [8*64-1:0] what, output [31:0] got);
        integer guard;
        begin
            pulsed_before = 0;
            fork
                snapshot_read(address, what, got);
                begin
                    @(posedge clk);
                    #0.1;
                    guard = 0;
                    while (!capture && guard < 400) begin
                        drop_pulse = where == 2;
                        pulsed_before = pulsed_before + (where == 2);
                        @(posedge clk);
                        #0.1;
                        guard = guard + 1;
                    end
                    if (guard >= 400)
                        fail("no capture seen", 32'd0, 32'd1);
                    drop_pulse = where == 0;
                    @(posedge clk);
                    #0.1;
                    drop_pulse = where == 1;
                    @(posedge clk);
                    #0.1;
                    drop_pulse = 1'b0;
                end
            join
        end
    endtask

    // one directed case against the capture cycle, with the flag clear before it
    task automatic capture_case(input integer where, input [9:0] address);
        reg [31:0] got;
        integer count_at_start;
        integer counted;
        begin
            snapshot_check(ADDRESS_STATUS, "STATUS ahead of a capture case");
            count_at_start = dropped_model;
            capture_drop(where, address, "snapshot with a drop against its capture", got);
            counted = count_at_start + pulsed_before > COUNT_LIMIT ? COUNT_LIMIT : count_at_start + pulsed_before;
            if (address == ADDRESS_STATUS && got[3] !== (where == 2))
                fail("drop_seen of the capturing snapshot (directed)", got, {28'd0, where == 2, 3'd0});
            if (address == ADDRESS_DROPPED && got !== counted)
                fail("DROPPED of the capturing snapshot (directed)", got, counted);
            counted = count_at_start + pulsed_before + (where != 2) > COUNT_LIMIT ? COUNT_LIMIT : count_at_start + pulsed_before + (where != 2);
            snapshot_expect(ADDRESS_STATUS, {28'd0, where != 2, core_busy, 2'b00}, "STATUS after the capture case");
            snapshot_expect(ADDRESS_DROPPED, counted, "DROPPED after the capture case");
            snapshot_expect(ADDRESS_STATUS, {29'd0, core_busy, 2'b00}, "STATUS read again after the capture case");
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

    // a drop in the first cycle after the core leaves reset, with a STATUS read raised at once:
    // the register block still sees the reset for two cfg_clk edges, so the read usually returns
    // 0x1 without a snapshot, and the flag must then reach the next snapshot
    integer reset_exit_hits = 0;

    task automatic reset_exit_read;
        reg [31:0] got;
        integer earlier;
        begin
            rst_n = 1'b0;
            #(CORE_RESET_CFG * 2.0 * cfg_half + ($urandom % 50) * 0.1);
            rst_n = 1'b1;
            @(negedge core_reset);
            #0.1;
            drop_pulse = 1'b1;
            earlier = captures;
            fork
                transfer(1'b1, 1'b0, ADDRESS_STATUS, 32'd0, got);
                begin
                    @(posedge clk);
                    #0.1;
                    drop_pulse = 1'b0;
                end
            join
            if (got === 32'd1) begin
                reset_exit_hits = reset_exit_hits + 1;
                if (captures != earlier)
                    fail("snapshot taken by a read answered in core reset", captures - earlier, 32'd0);
                if (!drop_seen_model)
                    fail("drop after the core reset not in the model", 32'd0, 32'd1);
            end else if ((got & ~32'd2) !== snapshot_value(ADDRESS_STATUS) || captures != earlier + 1) begin
                // config_pending is set by the reset and may still be set here
                fail("STATUS read as the core left reset", got, snapshot_value(ADDRESS_STATUS));
            end
            wait_config(control_model);
            snapshot_expect(ADDRESS_STATUS, {28'd0, got === 32'd1, 3'b000}, "STATUS after a read in core reset");
            snapshot_expect(ADDRESS_DROPPED, 32'd1, "DROPPED after a drop as the core left reset");
            check_all();
        end
    endtask

    reg [31:0] result;
    integer mode;
    integer cfg_offset;
    integer earlier;
    reg [9:0] address;
    reg reading;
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
        access(1'b0, ADDRESS_STATUS, 32'd0, result);
        if (result !== 32'd1 && result !== 32'd0 && result !== 32'd2)
            fail("STATUS just after reset", result, 32'd1);
        wait_config(2'd0);
        checking = 1'b1;
        check_all();

        for (round = 0; round < 80; round = round + 1) begin
            mode = $urandom % 10;
            if (verbose) $display("round %0d case %0d at %0t", round, mode, $time);
            case (mode)
                0, 1: begin
                    value = $urandom;
                    legal_previous = control_model;
                    control_model = value[1:0];
                    access(1'b1, ADDRESS_CONTROL, value, result);
                    wait_config(control_model);
                    read_check(ADDRESS_CONTROL, {30'd0, control_model}, "CONTROL after write");
                end
                2: begin
                    // writes that must be ignored
                    access(1'b1, ($urandom % 2) ? ADDRESS_ID : ADDRESS_STATUS + ($urandom % 1000), $urandom, result);
                    check_all();
                end
                3: begin
                    pulses($urandom % 300, $urandom % 300);
                    core_busy = $urandom;
                    repeat (4) @(posedge clk);
                    check_all();
                end
                4: begin
                    // core reset alone with the flag set, in mid transfer, then an access in its first cycle
                    pulses(1 + $urandom % 4, $urandom % 4);
                    earlier = captures;
                    fork
                        begin
                            #(($urandom % 4000) * 0.01);
                            core_reset_pulse();
                        end
                        begin
                            access(1'b0, ADDRESS_DROPPED, 32'd0, result);
                            if (result !== 32'd0 && !(captures == earlier + 1 && result === snapshot_dropped))
                                fail("DROPPED around core reset", result, snapshot_dropped);
                        end
                    join
                    access(1'b0, ADDRESS_DROPPED, 32'd0, result);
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
                                access(1'b0, ADDRESS_DECODED, 32'd0, result);
                            end else begin
                                access(1'b1, ADDRESS_CONTROL, value, result);
                            end
                        end
                    join
                    // a write that meets the reset may land before or after it
                    access(1'b0, ADDRESS_CONTROL, 32'd0, result);
                    if (result !== 32'd0 && !(!value[31] && result === {30'd0, value[1:0]}))
                        fail("CONTROL after cfg reset", result, 32'd0);
                    control_model = result[1:0];
                    wait_config(control_model);
                    check_all();
                end
                6: begin
                    // status reads during a core reset that meets the flag set
                    pulses(1 + $urandom % 8, $urandom % 8);
                    rst_n = 1'b0;
                    repeat (8) @(posedge cfg_clk);
                    reset_check(ADDRESS_STATUS, "STATUS in core reset");
                    reset_check(ADDRESS_DROPPED, "DROPPED in core reset");
                    reset_check(ADDRESS_DECODED, "DECODED in core reset");
                    if (config_valid)
                        fail("config_valid in core reset", 32'd1, 32'd0);
                    rst_n = 1'b1;
                    wait_config(control_model);
                    snapshot_expect(ADDRESS_STATUS, {29'd0, core_busy, 2'b00}, "STATUS after a core reset with the flag set");
                    check_all();
                end
                7: begin
                    // pulses and core_busy change in every cycle around a snapshot
                    address = ADDRESS_STATUS + $urandom % 3;
                    reading = 1'b1;
                    fork
                        begin
                            snapshot_check(address, "snapshot among pulses");
                            reading = 1'b0;
                        end
                        while (reading) begin
                            @(posedge clk);
                            #0.1;
                            drop_pulse = ($urandom % 3) == 0;
                            decoded_pulse = ($urandom % 3) == 0;
                            core_busy = $urandom;
                        end
                    join
                    drop_pulse = 1'b0;
                    decoded_pulse = 1'b0;
                    repeat (4) @(posedge clk);
                    check_all();
                end
                8: begin
                    capture_case($urandom % 3, ($urandom % 2) ? ADDRESS_STATUS : ADDRESS_DROPPED);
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
                    wait_config(2'd0);
                    check_all();
                end
            endcase
        end

        core_busy = 1'b0;

        // every placement of a drop against the capture cycle, for STATUS and DROPPED
        for (i = 0; i < 3; i = i + 1) begin
            capture_case(i, ADDRESS_STATUS);
            capture_case(i, ADDRESS_DROPPED);
        end

        // a drop in the first cycle out of core reset, met by a read still answered in reset
        for (i = 0; i < 4; i = i + 1) reset_exit_read();

        // counters stop at 0xFFFF and hold there until a core reset; DECODED cannot get there in
        // the top-level bench within its time, nor DROPPED (a drop takes two clk cycles at the
        // least there), so both are driven to the limit here
        core_reset_pulse();
        wait_config(control_model);
        snapshot_expect(ADDRESS_DROPPED, 32'd0, "DROPPED after a core reset");
        pulses(COUNT_LIMIT - 1, COUNT_LIMIT - 1);
        snapshot_expect(ADDRESS_STATUS, 32'h8, "STATUS one short of the limit");
        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT - 1, "DROPPED one short of the limit");
        snapshot_expect(ADDRESS_DECODED, COUNT_LIMIT - 1, "DECODED one short of the limit");
        pulses(1, 1);
        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT, "DROPPED at the limit");
        snapshot_expect(ADDRESS_DECODED, COUNT_LIMIT, "DECODED at the limit");
        pulses(3, 5);
        snapshot_expect(ADDRESS_STATUS, 32'h8, "STATUS after drops past the limit");
        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT, "DROPPED held at the limit");
        snapshot_expect(ADDRESS_DECODED, COUNT_LIMIT, "DECODED held at the limit");
        snapshot_expect(ADDRESS_STATUS, 32'h0, "STATUS read again at the limit");
        pulses(1, 0);
        snapshot_expect(ADDRESS_STATUS, 32'h8, "STATUS after one drop while DROPPED holds");
        snapshot_expect(ADDRESS_DROPPED, COUNT_LIMIT, "DROPPED still held");
        for (i = 0; i < 3; i = i + 1) capture_case(i, ADDRESS_STATUS);
        pulses(2, 2);
        core_reset_pulse();
        wait_config(control_model);
        snapshot_expect(ADDRESS_STATUS, 32'h0, "STATUS after a core reset at the limit");
        snapshot_expect(ADDRESS_DROPPED, 32'd0, "DROPPED after a core reset at the limit");
        snapshot_expect(ADDRESS_DECODED, 32'd0, "DECODED after a core reset at the limit");
        check_all();

        // each edge must have been reached
        if (capture_drops == 0)
            fail("no drop fell in a capture cycle", capture_drops, 32'd1);
        if (held_drops == 0 || held_decodes == 0)
            fail("no pulse met a held count", held_drops, 32'd1);
        if (reset_exit_hits == 0)
            fail("no read was answered in reset after a drop", reset_exit_hits, 32'd1);
        $display("%0d snapshots, %0d drops in a capture cycle, %0d drops and %0d decodes at the limit, %0d reads in reset after a drop",
                 captures, capture_drops, held_drops, held_decodes, reset_exit_hits);

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
            $fatal(1, "register_tb: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $fatal(1, "register_tb: watchdog");
    end

endmodule
