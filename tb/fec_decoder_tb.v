`timescale 1ns/1ps

module fec_decoder_tb;

// minimum reset lengths
localparam integer CORE_RESET_CLK_CYCLES = 8;
localparam integer CORE_RESET_CFG_CYCLES = 4;
localparam integer REGISTER_RESET_CLK_CYCLES = 8;
localparam integer REGISTER_RESET_CFG_CYCLES = 5;

// rising edge after a reset falls from which its port is closed
localparam integer CORE_RESET_ENTRY_EDGES = 5;
localparam integer CFG_RESET_ENTRY_EDGES = 5;

// rising edges after a reset rises during which its port stays closed, while the logic behind it leaves reset
localparam integer RESET_EXIT_EDGES = 4;

localparam real CFG_PERIOD_NS = 5.0;
localparam real CFG_PHASE_NS = 0.7;

// register map
localparam [9:0] ADDRESS_ID = 10'h000;
localparam [9:0] ADDRESS_CONTROL = 10'h001;
localparam [9:0] ADDRESS_STATUS = 10'h002;
localparam [9:0] ADDRESS_DROPPED = 10'h003;
localparam [9:0] ADDRESS_DECODED = 10'h004;
localparam [31:0] ID_VALUE = 32'h0FEC0100;
localparam [31:0] STATUS_IN_RESET = 32'h00000001;

// storage
localparam integer FILE_BEATS = 65536;
localparam integer FILE_OUTPUTS = 16384;
localparam integer MAX_BEATS = 65536;
localparam integer MAX_OUTPUTS = 16384;
localparam integer MAX_CODEWORDS = 1024;
localparam integer MAX_PLAY = 2048;
localparam integer MAX_CASES = 8;

// time limits in clk cycles
localparam integer PROGRESS_TIMEOUT = 8000;
localparam integer WATCHDOG_CYCLES = 100000;
localparam integer REGISTER_TIMEOUT = 400;

// ports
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
reg scan_en = 1'b0;
reg [15:0] scan_in = 16'd0;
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
);

// clocks
real period_ns = 1.0;
real half_period_ns = 0.5;
real quarter_period_ns = 0.25;

initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.0;
    half_period_ns = period_ns / 2.0;
    quarter_period_ns = period_ns / 4.0;
    forever begin
        #(half_period_ns);
        clk = ~clk;
    end
end

initial begin
    #(CFG_PHASE_NS);
    forever begin
        #(CFG_PERIOD_NS / 2.0);
        cfg_clk = ~cfg_clk;
    end
end

// run state
string test_name = "";
reg [31:0] random_state = 32'h1234567;
integer cycle = 0;
integer progress_cycle = 0;
reg engine_on = 1'b0;
reg core_reset_acted = 1'b0;
reg cfg_reset_acted = 1'b0;
reg failed = 1'b0;

// reset edge counts
integer core_reset_edges = 0;
integer core_reset_cfg_edges = 0;
integer cfg_reset_edges = 0;
integer cfg_reset_clk_edges = 0;

// a port is closed from the entry edge of a reset until the exit edges after its release have passed
integer core_reset_age = 1000000000;
integer core_reset_length = 0;
integer cfg_reset_age = 1000000000;
integer cfg_reset_length = 0;
reg core_port_closed = 1'b0;
reg cfg_port_closed = 1'b0;

always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n) core_reset_edges = 0;
    else core_reset_edges = core_reset_edges + 1;
    if (core_reset_edges == 1) core_reset_age = 1;
    else if (core_reset_age < 1000000000) core_reset_age = core_reset_age + 1;
    if (core_reset_edges > 0) core_reset_length = core_reset_edges;
    core_port_closed = core_reset_age >= CORE_RESET_ENTRY_EDGES && (core_reset_age <= CORE_RESET_ENTRY_EDGES || core_reset_age <= core_reset_length + RESET_EXIT_EDGES);
    if (cfg_rst_n) cfg_reset_clk_edges = 0;
    else cfg_reset_clk_edges = cfg_reset_clk_edges + 1;
    if (core_port_closed) core_reset_acted = 1'b1;
    if (cycle >= WATCHDOG_CYCLES) fail($sformatf("watchdog: run still going after %0d clk cycles", cycle));
    if (cycle - progress_cycle > PROGRESS_TIMEOUT) fail($sformatf("nothing moved on any port for %0d clk cycles", PROGRESS_TIMEOUT));
end

always @(posedge cfg_clk) begin
    if (cfg_rst_n) cfg_reset_edges = 0;
    else cfg_reset_edges = cfg_reset_edges + 1;
    if (cfg_reset_edges == 1) cfg_reset_age = 1;
    else if (cfg_reset_age < 1000000000) cfg_reset_age = cfg_reset_age + 1;
    if (cfg_reset_edges > 0) cfg_reset_length = cfg_reset_edges;
    cfg_port_closed = cfg_reset_age >= CFG_RESET_ENTRY_EDGES && (cfg_reset_age <= CFG_RESET_ENTRY_EDGES || cfg_reset_age <= cfg_reset_length + RESET_EXIT_EDGES);
    if (rst_n) core_reset_cfg_edges = 0;
    else core_reset_cfg_edges = core_reset_cfg_edges + 1;
    if (cfg_port_closed) cfg_reset_acted = 1'b1;
end

// failure and random numbers
task fail(input string why);
    begin
        if (!failed) begin
            failed = 1'b1;
            $display("BENCH FAIL test %s: %s", test_name, why);
            $error("%s", why);
            $finish;
        end
    end
endtask

function [31:0] next_random(input integer dummy);
    reg [31:0] value;
    begin
        value = random_state;
        value = value ^ (value << 13);
        value = value ^ (value >> 17);
        value = value ^ (value << 5);
        random_state = value;
        next_random = value;
    end
endfunction

function integer random_below(input integer limit);
    reg [31:0] value;
    begin
        value = next_random(0);
        if (limit <= 1) random_below = 0;
        else random_below = value % limit;
    end
endfunction

// descriptor rules
function descriptor_reserved(input [23:0] desc);
    integer payload;
    integer stages;
    integer period;
    begin
        descriptor_reserved = 1'b0;
        if (desc[23] == 1'b0) begin
            if (desc[20:19] == 2'd3 || desc[18:0] != 19'd0) descriptor_reserved = 1'b1;
        end else begin
            payload = desc[15:0];
            stages = payload + 6;
            case (desc[22:21])
                2'd0: period = 2;
                2'd1: period = 2;
                2'd2: period = 6;
                default: period = 10;
            endcase
            if (desc[20:16] != 5'd0 || payload == 0 || (stages % period) != 0) descriptor_reserved = 1'b1;
        end
    end
endfunction

function integer lifting_size(input [23:0] desc);
    begin
        lifting_size = 27 * (desc[20:19] + 1);
    end
endfunction

function integer information_bits(input [23:0] desc);
    integer layers;
    begin
        if (desc[23] == 1'b0) begin
            case (desc[22:21])
                2'd0: layers = 12;
                2'd1: layers = 8;
                2'd2: layers = 6;
                default: layers = 4;
            endcase
            information_bits = (24 - layers) * lifting_size(desc);
        end else begin
            information_bits = desc[15:0];
        end
    end
endfunction

function integer descriptor_beats(input [23:0] desc);
    integer stages;
    integer coded;
    begin
        if (desc[23] == 1'b0) begin
            descriptor_beats = 3 * lifting_size(desc);
        end else begin
            stages = desc[15:0] + 6;
            case (desc[22:21])
                2'd0: coded = 2 * stages;
                2'd1: coded = 3 * stages / 2;
                2'd2: coded = 4 * stages / 3;
                default: coded = 6 * stages / 5;
            endcase
            descriptor_beats = (coded + 7) / 8;
        end
    end
endfunction

// case storage
reg [95:0] file_beats [0:FILE_BEATS-1];
reg [71:0] file_outputs [0:FILE_OUTPUTS-1];
reg [95:0] beats [0:MAX_BEATS-1];
reg [71:0] outputs [0:MAX_OUTPUTS-1];
integer beat_total = 0;
integer output_total = 0;

string case_name [0:MAX_CASES-1];
integer case_shift [0:MAX_CASES-1];
integer case_first [0:MAX_CASES-1];
integer case_codewords [0:MAX_CASES-1];
integer case_count = 0;

integer codeword_case [0:MAX_CODEWORDS-1];
integer codeword_index [0:MAX_CODEWORDS-1];
integer codeword_beat_start [0:MAX_CODEWORDS-1];
integer codeword_beat_count [0:MAX_CODEWORDS-1];
integer codeword_output_start [0:MAX_CODEWORDS-1];
integer codeword_output_count [0:MAX_CODEWORDS-1];
reg [23:0] codeword_desc [0:MAX_CODEWORDS-1];
reg [1:0] codeword_stream [0:MAX_CODEWORDS-1];
reg codeword_error [0:MAX_CODEWORDS-1];
reg codeword_discard [0:MAX_CODEWORDS-1];
integer codeword_total = 0;

// playlist and its timestamps
integer play [0:MAX_PLAY-1];
integer play_first_in [0:MAX_PLAY-1];
integer play_last_in [0:MAX_PLAY-1];
integer play_first_out [0:MAX_PLAY-1];
integer play_last_out [0:MAX_PLAY-1];
reg play_differs [0:MAX_PLAY-1];
realtime play_first_in_time [0:MAX_PLAY-1];
realtime play_last_out_time [0:MAX_PLAY-1];
integer play_count = 0;

task load_case(input string name, output integer id);
    string path;
    integer count;
    integer output_count;
    integer index;
    integer start;
    integer codeword;
    integer beat_in_file;
    integer output_in_file;
    reg [23:0] desc;
    reg [71:0] expected;
    begin
        if (case_count >= MAX_CASES) fail("too many cases in one run");
        id = case_count;
        case_name[id] = name;

        // inputs
        file_beats[0] = {96{1'b1}};
        path = {"tests/cases/", name, ".in.hex"};
        $readmemh(path, file_beats);
        if (file_beats[0][31:0] !== 32'd0 || file_beats[0][55:32] !== 24'd0) fail($sformatf("cannot read %s", path));
        count = file_beats[0][95:64];
        case_shift[id] = file_beats[0][63:56];
        if (count <= 0 || count >= FILE_BEATS || beat_total + count > MAX_BEATS) fail($sformatf("%s: beat count %0d out of range", path, count));
        if (case_shift[id] > 3) fail($sformatf("%s: llr_shift %0d out of range", path, case_shift[id]));

        // expected outputs
        file_outputs[0] = {72{1'b1}};
        path = {"tests/cases/", name, ".out.hex"};
        $readmemh(path, file_outputs);
        if (file_outputs[0][71:32] !== 40'd0) fail($sformatf("cannot read %s", path));
        output_count = file_outputs[0][31:0];
        if (output_count <= 0 || output_count >= FILE_OUTPUTS || output_total + output_count > MAX_OUTPUTS) fail($sformatf("%s: output count %0d out of range", path, output_count));

        // split into codewords at llr_last and out_last
        case_first[id] = codeword_total;
        case_codewords[id] = 0;
        start = beat_total;
        output_in_file = 1;
        for (beat_in_file = 1; beat_in_file <= count; beat_in_file = beat_in_file + 1) begin
            if (^file_beats[beat_in_file] === 1'bx) fail($sformatf("%s.in.hex: word %0d unreadable", name, beat_in_file));
            beats[beat_total] = file_beats[beat_in_file];
            beat_total = beat_total + 1;
            if (file_beats[beat_in_file][90]) begin
                if (codeword_total >= MAX_CODEWORDS) fail("too many codewords in one run");
                codeword = codeword_total;
                codeword_total = codeword_total + 1;
                codeword_case[codeword] = id;
                codeword_index[codeword] = case_codewords[id];
                case_codewords[id] = case_codewords[id] + 1;
                codeword_beat_start[codeword] = start;
                codeword_beat_count[codeword] = beat_total - start;
                desc = beats[start][87:64];
                codeword_desc[codeword] = desc;
                codeword_stream[codeword] = beats[start][89:88];
                start = beat_total;
                codeword_output_start[codeword] = output_total;
                index = 0;
                while (index == 0 || !file_outputs[output_in_file - 1][66]) begin
                    if (output_in_file > output_count) fail($sformatf("%s: fewer output groups than codewords", name));
                    outputs[output_total] = file_outputs[output_in_file];
                    output_total = output_total + 1;
                    output_in_file = output_in_file + 1;
                    index = index + 1;
                end
                codeword_output_count[codeword] = index;
                expected = outputs[output_total - 1];
                codeword_error[codeword] = expected[67];
                codeword_discard[codeword] = expected[67] && desc[23] && !descriptor_reserved(desc);

                // the case must agree with the descriptor rules
                for (index = codeword_output_start[codeword]; index < output_total; index = index + 1) begin
                    if (outputs[index][65:64] != codeword_stream[codeword]) fail($sformatf("%s codeword %0d: expected stream differs from its input", name, codeword_index[codeword]));
                end
                if (codeword_error[codeword]) begin
                    if (codeword_output_count[codeword] != 1 || expected[63:0] != 64'd0) fail($sformatf("%s codeword %0d: an error group must be one beat of zeros", name, codeword_index[codeword]));
                    if (!descriptor_reserved(desc) && codeword_beat_count[codeword] == descriptor_beats(desc)) fail($sformatf("%s codeword %0d: expected an error for a well-framed codeword", name, codeword_index[codeword]));
                end else begin
                    if (descriptor_reserved(desc)) fail($sformatf("%s codeword %0d: reserved descriptor %h expected to decode", name, codeword_index[codeword], desc));
                    if (codeword_beat_count[codeword] != descriptor_beats(desc)) fail($sformatf("%s codeword %0d: %0d beats, descriptor %h needs %0d", name, codeword_index[codeword], codeword_beat_count[codeword], desc, descriptor_beats(desc)));
                    if (codeword_output_count[codeword] != (information_bits(desc) + 63) / 64) fail($sformatf("%s codeword %0d: %0d output beats, descriptor %h gives %0d", name, codeword_index[codeword], codeword_output_count[codeword], desc, (information_bits(desc) + 63) / 64));
                end
            end
        end
        if (start != beat_total) fail($sformatf("%s: input ends inside a codeword", name));
        if (output_in_file != output_count + 1) fail($sformatf("%s: more output groups than codewords", name));
        $display("case %s: %0d codewords, %0d beats, llr_shift %0d", name, case_codewords[id], count, case_shift[id]);
        case_count = case_count + 1;
    end
endtask

task queue_codeword(input integer id, input integer index);
    begin
        if (play_count >= MAX_PLAY) fail("playlist full");
        if (index >= case_codewords[id]) fail($sformatf("%s has no codeword %0d", case_name[id], index));
        play[play_count] = case_first[id] + index;
        play_first_in[play_count] = -1;
        play_last_in[play_count] = -1;
        play_first_out[play_count] = -1;
        play_last_out[play_count] = -1;
        play_differs[play_count] = 1'b0;
        play_count = play_count + 1;
    end
endtask

// the codeword is sent with another llr_shift than its case, so its bits must differ
task queue_codeword_differing(input integer id, input integer index);
    begin
        queue_codeword(id, index);
        play_differs[play_count - 1] = 1'b1;
    end
endtask

task queue_case(input integer id);
    integer index;
    begin
        for (index = 0; index < case_codewords[id]; index = index + 1) queue_codeword(id, index);
    end
endtask

// traffic settings
integer gap_percent = 0;
integer idle_max = 0;
integer idle_zero_percent = 100;
integer ready_low_percent = 0;
integer stall_left = 0;
integer codeword_stall = 0;
integer stalled_position = -1;
reg hold_ready_low = 1'b0;

// input side
integer send_position = 0;
integer send_end = 0;
integer send_beat = 0;
integer idle_left = 0;
reg presenting = 1'b0;
integer input_total = 0;

// output side
integer check_position = 0;
integer check_beat = 0;
integer discarded = 0;
integer discarded_total = 0;
integer output_beats = 0;
integer good_count = 0;
integer drop_count = 0;
reg counters_known = 1'b0;
reg data_differed = 1'b0;
reg offer_waiting = 1'b0;
reg [71:0] offered_beat = 72'd0;

task drive_input;
    integer codeword;
    reg [95:0] word;
    reg [31:0] noise;
    begin
        if (!presenting && send_position < send_end && send_position < play_count) begin
            codeword = play[send_position];
            if (idle_left > 0) begin
                idle_left = idle_left - 1;
            end else if (send_beat == codeword_beat_count[codeword] - 1 || random_below(100) >= gap_percent) begin
                word = beats[codeword_beat_start[codeword] + send_beat];
                presenting = 1'b1;
                llr_valid = 1'b1;
                llr_data = word[63:0];
                llr_last = word[90];
                if (send_beat == 0) begin
                    llr_desc = word[87:64];
                    llr_stream = word[89:88];
                end else begin
                    noise = next_random(0);
                    llr_desc = noise[23:0];
                    llr_stream = noise[25:24];
                end
            end
        end
        if (!presenting) begin
            llr_valid = 1'b0;
            noise = next_random(0);
            llr_data[31:0] = noise;
            noise = next_random(0);
            llr_data[63:32] = noise;
            noise = next_random(0);
            llr_desc = noise[23:0];
            llr_stream = noise[25:24];
            llr_last = noise[26];
        end
    end
endtask

task take_input;
    integer codeword;
    begin
        codeword = play[send_position];
        if (send_beat == 0) begin
            play_first_in[send_position] = cycle + 1;
            play_first_in_time[send_position] = $realtime + half_period_ns;
        end
        presenting = 1'b0;
        input_total = input_total + 1;
        progress_cycle = cycle;
        if (send_beat == codeword_beat_count[codeword] - 1) begin
            play_last_in[send_position] = cycle + 1;
            send_position = send_position + 1;
            send_beat = 0;
            if (random_below(100) < idle_zero_percent) idle_left = 0;
            else idle_left = 1 + random_below(idle_max);
        end else begin
            send_beat = send_beat + 1;
        end
    end
endtask

task drive_output_ready;
    begin
        // out_ready falls for a while when each codeword offers its first beat, so the engines back up
        if (codeword_stall > 0 && out_valid === 1'b1 && check_position != stalled_position) begin
            stalled_position = check_position;
            stall_left = codeword_stall;
        end
        if (hold_ready_low) begin
            out_ready = 1'b0;
        end else if (stall_left > 0) begin
            out_ready = 1'b0;
            stall_left = stall_left - 1;
        end else if (ready_low_percent > 0 && random_below(100) < ready_low_percent) begin
            out_ready = 1'b0;
        end else begin
            out_ready = 1'b1;
        end
    end
endtask

function string beat_text(input [71:0] beat);
    begin
        beat_text = $sformatf("error %b last %b stream %0d data %h", beat[67], beat[66], beat[65:64], beat[63:0]);
    end
endfunction

task take_output;
    integer codeword;
    reg [71:0] actual;
    reg [71:0] expected;
    string where;
    begin
        actual = {4'd0, out_error, out_last, out_stream, out_data};
        output_beats = output_beats + 1;
        progress_cycle = cycle;
        if (check_position >= play_count || play_first_in[check_position] < 0) fail($sformatf("output beat at cycle %0d before its codeword's first LLR beat: %s", cycle + 1, beat_text(actual)));
        codeword = play[check_position];
        where = $sformatf("case %s codeword %0d output beat %0d at cycle %0d", case_name[codeword_case[codeword]], codeword_index[codeword], check_beat + discarded, cycle + 1);
        if (check_beat == 0 && discarded == 0) begin
            play_first_out[check_position] = cycle + 1;
            data_differed = 1'b0;
        end
        expected = outputs[codeword_output_start[codeword] + check_beat];
        if (play_differs[check_position] && actual[71:64] === expected[71:64] && actual[63:0] !== expected[63:0]) begin
            data_differed = 1'b1;
            expected[63:0] = actual[63:0];
        end

        // a dropped block may have sent data beats before its error beat
        if (codeword_discard[codeword] && actual[67:66] === 2'b00 && actual[65:64] === codeword_stream[codeword]) begin
            discarded = discarded + 1;
            discarded_total = discarded_total + 1;
            if (discarded > (information_bits(codeword_desc[codeword]) + 63) / 64) fail($sformatf("%s: too many data beats before the error beat", where));
        end else begin
            if (actual !== expected) fail($sformatf("%s: expected %s, got %s", where, beat_text(expected), beat_text(actual)));
            if (expected[66]) begin
                if (play_differs[check_position] && !data_differed) fail($sformatf("%s: the codeword decoded as with llr_shift %0d, though the core should hold another value", where, case_shift[codeword_case[codeword]]));
                play_last_out[check_position] = cycle + 1;
                play_last_out_time[check_position] = $realtime + half_period_ns;
                if (expected[67]) drop_count = drop_count + 1;
                else good_count = good_count + 1;
                check_position = check_position + 1;
                check_beat = 0;
                discarded = 0;
            end else begin
                check_beat = check_beat + 1;
            end
        end
    end
endtask

// port engine: drives at the falling edge, so every transfer is known half a cycle ahead
always @(negedge clk) begin
    if (core_reset_acted) begin
        if (^{llr_ready, out_valid} === 1'bx) fail($sformatf("llr_ready or out_valid unknown at cycle %0d", cycle));
    end
    if (core_port_closed) begin
        if (llr_ready !== 1'b0) fail($sformatf("llr_ready high at cycle %0d, %0d clk edges after rst_n fell", cycle, core_reset_age));
        if (out_valid !== 1'b0) fail($sformatf("out_valid high at cycle %0d, %0d clk edges after rst_n fell", cycle, core_reset_age));
    end
    if (!rst_n || core_reset_edges > 0) begin
        offer_waiting = 1'b0;
    end else if (offer_waiting && (out_valid !== 1'b1 || {4'd0, out_error, out_last, out_stream, out_data} !== offered_beat)) begin
        fail($sformatf("an output beat changed or was withdrawn before it moved, at cycle %0d: offered %s, now valid %b and %s", cycle, beat_text(offered_beat), out_valid, beat_text({4'd0, out_error, out_last, out_stream, out_data})));
    end
    if (engine_on) begin
        drive_output_ready;
        offer_waiting = out_valid === 1'b1 && !out_ready && rst_n;
        offered_beat = {4'd0, out_error, out_last, out_stream, out_data};
        if (out_valid === 1'b1 && out_ready) take_output;
        drive_input;
        if (llr_valid && llr_ready === 1'b1) take_input;
    end
end

// register port monitor
always @(negedge cfg_clk) begin
    if (cfg_reset_acted && reg_ack === 1'bx) fail($sformatf("reg_ack unknown at %0t", $realtime));
    if (cfg_port_closed && reg_ack !== 1'b0) fail($sformatf("reg_ack high at cycle %0d, %0d cfg_clk edges after cfg_rst_n fell", cycle, cfg_reset_age));
end

// test steps run a quarter cycle after the rising edge
task tick;
    begin
        @(posedge clk);
        #(quarter_period_ns);
    end
endtask

task ticks(input integer count);
    integer index;
    begin
        for (index = 0; index < count; index = index + 1) tick;
    end
endtask

task wait_outputs(input integer upto);
    integer quiet;
    integer last_inputs;
    integer last_outputs;
    begin
        quiet = 0;
        last_inputs = input_total;
        last_outputs = output_beats;
        while (check_position < upto) begin
            tick;
            if (input_total != last_inputs || output_beats != last_outputs) quiet = 0;
            else quiet = quiet + 1;
            last_inputs = input_total;
            last_outputs = output_beats;
            if (quiet > PROGRESS_TIMEOUT) fail($sformatf("no beat moved for %0d cycles; waiting for case %s codeword %0d (input beat %0d, output beat %0d)", PROGRESS_TIMEOUT, case_name[codeword_case[play[check_position]]], codeword_index[play[check_position]], send_beat, check_beat));
        end
    end
endtask

task wait_inputs(input integer count);
    integer waited;
    begin
        waited = 0;
        while (input_total < count) begin
            tick;
            waited = waited + 1;
            if (waited > PROGRESS_TIMEOUT) fail($sformatf("llr port took no beat for %0d cycles", PROGRESS_TIMEOUT));
        end
    end
endtask

task run_through(input integer last);
    begin
        send_end = last + 1;
        wait_outputs(last + 1);
    end
endtask

// register port: four-phase request and acknowledge
reg register_busy = 1'b0;
integer access_cycles = 0;

task register_idle_noise;
    reg [31:0] noise;
    begin
        noise = next_random(0);
        reg_wdata = noise;
        noise = next_random(0);
        reg_addr = noise[9:0];
        reg_write = noise[10];
    end
endtask

task register_access(input reg write, input [9:0] address, input [31:0] data, input reg at_once, output [31:0] result, output reg aborted);
    begin
        register_transfer(write, address, data, at_once, 1'b0, result, aborted);
    end
endtask

// with keep set, a register reset does not end the request, which the block must serve after the reset
task register_transfer(input reg write, input [9:0] address, input [31:0] data, input reg at_once, input reg keep, output [31:0] result, output reg aborted);
    integer waited;
    begin
        if (register_busy) fail("bench error: overlapping register accesses");
        register_busy = 1'b1;
        aborted = 1'b0;
        result = 32'd0;
        if (!at_once) @(negedge cfg_clk);
        reg_write = write;
        reg_addr = address;
        reg_wdata = data;
        reg_req = 1'b1;
        waited = 0;
        access_cycles = 0;
        while (!aborted && (reg_ack !== 1'b1 || !cfg_rst_n)) begin
            @(negedge cfg_clk);
            waited = waited + 1;
            if (!cfg_rst_n && !keep) aborted = 1'b1;
            else if (waited > REGISTER_TIMEOUT) fail($sformatf("no reg_ack for %0d cfg_clk cycles, access to address %h with reg_write %b", REGISTER_TIMEOUT, address, write));
        end
        access_cycles = waited;
        progress_cycle = cycle;
        if (!aborted) begin
            result = reg_rdata;
            if (write && reg_rdata !== 32'd0) fail($sformatf("reg_rdata %h during the acknowledge of a write", reg_rdata));
        end
        reg_req = 1'b0;
        register_idle_noise;
        waited = 0;
        while (!aborted && reg_ack !== 1'b0) begin
            @(negedge cfg_clk);
            waited = waited + 1;
            if (!cfg_rst_n && !keep) aborted = 1'b1;
            else if (waited > REGISTER_TIMEOUT) fail($sformatf("reg_ack stuck high for %0d cfg_clk cycles, address %h", REGISTER_TIMEOUT, address));
        end
        access_cycles = access_cycles + waited;
        register_busy = 1'b0;
    end
endtask

task register_read(input [9:0] address, output [31:0] value);
    reg aborted;
    begin
        register_access(1'b0, address, 32'd0, 1'b0, value, aborted);
        if (aborted) fail("register read cut by a reset");
    end
endtask

task register_write(input [9:0] address, input [31:0] value);
    reg [31:0] result;
    reg aborted;
    begin
        register_access(1'b1, address, value, 1'b0, result, aborted);
        if (aborted) fail("register write cut by a reset");
    end
endtask

task expect_register(input [9:0] address, input [31:0] value, input string what);
    reg [31:0] result;
    begin
        register_read(address, result);
        if (result !== value) fail($sformatf("%s: address %h read %h, expected %h", what, address, result, value));
    end
endtask

task wait_config;
    reg [31:0] status;
    integer reads;
    begin
        reads = 0;
        register_read(ADDRESS_STATUS, status);
        while (status[1] !== 1'b0) begin
            reads = reads + 1;
            if (reads > 50) fail($sformatf("STATUS.config_pending still set after %0d reads (%h)", reads, status));
            register_read(ADDRESS_STATUS, status);
        end
    end
endtask

task set_shift(input integer shift);
    begin
        register_write(ADDRESS_CONTROL, shift);
        expect_register(ADDRESS_CONTROL, shift, "CONTROL after a write");
        wait_config;
    end
endtask

task wait_idle_status;
    reg [31:0] status;
    integer reads;
    begin
        reads = 0;
        register_read(ADDRESS_STATUS, status);
        while (status !== 32'd0) begin
            if (status[31:3] !== 29'd0) fail($sformatf("STATUS reserved bits set: %h", status));
            reads = reads + 1;
            if (reads > 50) fail($sformatf("STATUS did not return to 0 after the traffic (%h)", status));
            register_read(ADDRESS_STATUS, status);
        end
    end
endtask

task final_checks;
    begin
        ticks(20);
        wait_idle_status;
        if (counters_known) begin
            expect_register(ADDRESS_DROPPED, drop_count & 32'hFFFF, "DROPPED after the traffic");
            expect_register(ADDRESS_DECODED, good_count & 32'hFFFF, "DECODED after the traffic");
        end
        expect_register(ADDRESS_ID, ID_VALUE, "ID");
    end
endtask

// resets
task hold_core_reset;
    begin
        while (core_reset_edges < CORE_RESET_CLK_CYCLES || core_reset_cfg_edges < CORE_RESET_CFG_CYCLES) tick;
    end
endtask

task restart_traffic(input integer next);
    integer position;
    begin
        for (position = next; position < play_count; position = position + 1) begin
            play_first_in[position] = -1;
            play_last_in[position] = -1;
            play_first_out[position] = -1;
            play_last_out[position] = -1;
        end
        send_position = next;
        send_beat = 0;
        idle_left = 0;
        presenting = 1'b0;
        check_position = next;
        check_beat = 0;
        discarded = 0;
        good_count = 0;
        drop_count = 0;
        counters_known = 1'b1;
    end
endtask

// assert rst_n now, hold it for the minimum, then offer the next codeword in the first cycle
task core_reset_pulse(input integer next);
    begin
        rst_n = 1'b0;
        hold_core_reset;
        rst_n = 1'b1;
        restart_traffic(next);
        hold_ready_low = 1'b0;
    end
endtask

task initial_reset;
    begin
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        while (core_reset_edges < CORE_RESET_CLK_CYCLES || core_reset_cfg_edges < CORE_RESET_CFG_CYCLES || cfg_reset_edges < REGISTER_RESET_CFG_CYCLES || cfg_reset_clk_edges < REGISTER_RESET_CLK_CYCLES) tick;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        restart_traffic(0);
        engine_on = 1'b1;
    end
endtask

// figures
task check_fixed_latency(input integer first, input integer last, output integer largest_z81);
    integer position;
    integer codeword;
    integer group;
    integer latency;
    integer group_latency [0:15];
    integer group_codeword [0:15];
    reg [23:0] desc;
    begin
        largest_z81 = -1;
        for (group = 0; group < 16; group = group + 1) group_latency[group] = -1;
        for (position = first; position <= last; position = position + 1) begin
            codeword = play[position];
            desc = codeword_desc[codeword];
            if (!desc[23] && !codeword_error[codeword]) begin
                group = {desc[20:19], desc[22:21]};
                latency = play_last_out[position] - play_last_in[position];
                if (group_latency[group] < 0) begin
                    group_latency[group] = latency;
                    group_codeword[group] = codeword;
                    $display("latency z %0d rate code %0d: %0d cycles", lifting_size(desc), desc[22:21], latency);
                end else if (latency != group_latency[group]) begin
                    fail($sformatf("latency not fixed: case %s codeword %0d took %0d cycles, codeword %0d of the same z and rate took %0d", case_name[codeword_case[codeword]], codeword_index[codeword], latency, codeword_index[group_codeword[group]], group_latency[group]));
                end
                if (desc[20:19] == 2'd2 && latency > largest_z81) largest_z81 = latency;
            end
        end
    end
endtask

task print_figure(input string name, input integer value);
    begin
        $display("FIGURE %s %0d", name, value);
    end
endtask

// tests
task run_case(input string name, input reg fixed_latency);
    integer id;
    integer first;
    integer largest;
    begin
        load_case(name, id);
        if (case_shift[id] != 0) set_shift(case_shift[id]);
        first = play_count;
        queue_case(id);
        run_through(play_count - 1);
        if (fixed_latency) check_fixed_latency(first, play_count - 1, largest);
    end
endtask

task test_workload;
    integer id;
    integer position;
    integer interval;
    integer largest;
    begin
        load_case("ldpc_workload", id);
        if (case_shift[id] != 0) set_shift(case_shift[id]);
        queue_case(id);
        if (play_count < 2) fail("the workload needs two codewords or more");
        run_through(play_count - 1);
        check_fixed_latency(0, play_count - 1, largest);
        interval = 0;
        for (position = 1; position < play_count; position = position + 1) begin
            if (play_last_out[position] - play_last_out[position - 1] > interval) interval = play_last_out[position] - play_last_out[position - 1];
        end
        print_figure("ldpc_interval_cycles", interval);
        print_figure("workload_start_ns", $rtoi(play_first_in_time[0]));
        print_figure("workload_end_ns", $rtoi(play_last_out_time[play_count - 1]) + 1);
        final_checks;
    end
endtask

task test_latency;
    integer id;
    integer largest;
    begin
        load_case("ldpc_latency", id);
        if (case_shift[id] != 0) set_shift(case_shift[id]);
        queue_case(id);

        // half the codewords queue behind the previous decode, the others follow an idle gap
        idle_zero_percent = 50;
        idle_max = 1600;
        run_through(play_count - 1);
        check_fixed_latency(0, play_count - 1, largest);
        if (largest < 0) fail("ldpc_latency holds no z = 81 codeword");
        print_figure("ldpc_latency_cycles", largest);
        final_checks;
    end
endtask

task test_bcc_long;
    integer id;
    integer codeword;
    integer span;
    integer bits;
    begin
        load_case("bcc_long", id);
        if (case_shift[id] != 0) set_shift(case_shift[id]);
        queue_case(id);
        run_through(play_count - 1);
        codeword = play[0];
        if (!codeword_desc[codeword][23] || codeword_error[codeword]) fail("bcc_long must start with a good BCC block");
        bits = information_bits(codeword_desc[codeword]);
        span = play_last_out[0] - play_first_out[0];
        $display("bcc_long: %0d payload bits, %0d cycles from the first to the last output beat", bits, span);
        print_figure("bcc_cycles_per_kbit", (span * 1000 + bits - 1) / bits);
        final_checks;
    end
endtask

task test_bcc_rates;
    begin
        codeword_stall = 200;
        run_case("bcc_rates", 1'b0);
        run_case("bcc_close", 1'b0);
        final_checks;
    end
endtask

task test_bcc_b2b;
    integer id;
    integer position;
    integer longest;
    integer target;
    begin
        load_case("bcc_b2b", id);
        if (case_shift[id] != 0) set_shift(case_shift[id]);
        queue_case(id);

        // the long stall hits the middle of the longest block in the middle half
        target = play_count / 4;
        longest = 0;
        for (position = play_count / 4; position < (3 * play_count + 3) / 4; position = position + 1) begin
            if (codeword_output_count[play[position]] > longest) begin
                longest = codeword_output_count[play[position]];
                target = position;
            end
        end
        ready_low_percent = 30;
        send_end = play_count;
        wait_outputs(target);
        while (check_position == target && check_beat < longest / 2) tick;
        if (check_position != target) fail("bcc_b2b: the long stall missed its block");
        stall_left = 300;
        $display("300-cycle output stall at cycle %0d, block %0d output beat %0d", cycle, codeword_index[play[target]], check_beat);
        wait_outputs(play_count);
        final_checks;
    end
endtask

task test_stalls;
    begin
        gap_percent = 35;
        idle_zero_percent = 50;
        idle_max = 40;
        ready_low_percent = 40;
        run_case("ldpc_small", 1'b0);
        run_case("bcc_small", 1'b0);
        run_case("mixed", 1'b0);
        final_checks;
    end
endtask

task test_framing;
    begin
        gap_percent = 10;
        ready_low_percent = 10;
        codeword_stall = 150;
        run_case("framing", 1'b0);
        if (drop_count == 0) fail("framing: no codeword was dropped");
        $display("framing: %0d codewords dropped, %0d data beats of dropped blocks discarded", drop_count, discarded_total);
        final_checks;
    end
endtask

// registers
task check_unused_addresses;
    integer index;
    reg [9:0] address;
    begin
        for (index = 0; index < 12; index = index + 1) begin
            case (index)
                0: address = 10'h005;
                1: address = 10'h006;
                2: address = 10'h007;
                3: address = 10'h008;
                4: address = 10'h010;
                5: address = 10'h040;
                6: address = 10'h081;
                7: address = 10'h100;
                8: address = 10'h101;
                9: address = 10'h200;
                10: address = 10'h3FE;
                default: address = 10'h3FF;
            endcase
            expect_register(address, 32'd0, "unused address");
            register_write(address, 32'hFFFFFFFF);
            expect_register(address, 32'd0, "unused address after a write");
        end
    end
endtask

task status_poll(input integer until_position, inout reg seen_busy);
    reg [31:0] status;
    reg [31:0] decoded;
    integer earlier;
    integer previous;
    begin
        previous = 0;
        while (check_position < until_position) begin
            register_read(ADDRESS_STATUS, status);
            if (status[31:3] !== 29'd0 || status[0] !== 1'b0) fail($sformatf("STATUS %h during traffic", status));
            if (status[2]) seen_busy = 1'b1;
            earlier = good_count;
            register_read(ADDRESS_DECODED, decoded);
            if (decoded < earlier || decoded > good_count + 2 || decoded < previous) fail($sformatf("DECODED read %0d during traffic; %0d codewords had left before the read and %0d after it", decoded, earlier, good_count));
            previous = decoded;
            expect_register(ADDRESS_DROPPED, 32'd0, "DROPPED during traffic");
        end
    end
endtask

task test_registers;
    integer shifted;
    integer unshifted;
    integer zero;
    integer first;
    integer position;
    reg seen_busy;
    begin
        // identity, reset values and the map
        expect_register(ADDRESS_ID, ID_VALUE, "ID");
        expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL after reset");
        wait_idle_status;
        expect_register(ADDRESS_DROPPED, 32'd0, "DROPPED after reset");
        expect_register(ADDRESS_DECODED, 32'd0, "DECODED after reset");
        check_unused_addresses;
        register_write(ADDRESS_ID, 32'h12345678);
        expect_register(ADDRESS_ID, ID_VALUE, "ID after a write");
        register_write(ADDRESS_DROPPED, 32'h0000FFFF);
        register_write(ADDRESS_DECODED, 32'h0000FFFF);
        register_write(ADDRESS_STATUS, 32'hFFFFFFFF);
        expect_register(ADDRESS_DROPPED, 32'd0, "DROPPED after a write");
        expect_register(ADDRESS_DECODED, 32'd0, "DECODED after a write");
        register_write(ADDRESS_CONTROL, 32'hFFFFFFFF);
        expect_register(ADDRESS_CONTROL, 32'd3, "CONTROL read-back");
        register_write(ADDRESS_CONTROL, 32'hA5A5A5A6);
        expect_register(ADDRESS_CONTROL, 32'd2, "CONTROL read-back");
        register_write(ADDRESS_CONTROL, 32'h00000001);
        expect_register(ADDRESS_CONTROL, 32'd1, "CONTROL read-back");
        register_write(ADDRESS_CONTROL, 32'hFFFFFFFC);
        expect_register(ADDRESS_CONTROL, 32'd0, "CONTROL read-back");

        // CONTROL writes during a codeword reach the next codeword only
        load_case("ldpc_shift", shifted);
        load_case("ldpc_small", unshifted);
        load_case("ldpc_zero", zero);
        if (case_shift[shifted] == 0) fail("ldpc_shift must be made with a non-zero llr_shift");
        if (case_shift[zero] != 0) fail("ldpc_zero must be made with llr_shift 0");
        first = play_count;
        queue_codeword(shifted, 0);
        queue_codeword(zero, 1 % case_codewords[zero]);
        queue_codeword(shifted, 2 % case_codewords[shifted]);
        set_shift(case_shift[shifted]);

        // slow input, so that a write lands while the codeword is still coming in
        gap_percent = 85;
        send_end = first + 1;
        wait_inputs(input_total + 2);
        register_write(ADDRESS_CONTROL, (case_shift[shifted] + 1) % 4);
        wait_config;
        if (play_last_in[first] >= 0) fail("bench error: the codeword ended before the CONTROL write arrived");
        gap_percent = 0;
        while (play_last_in[first] < 0) tick;

        // a write during the decode changes the next codeword
        register_write(ADDRESS_CONTROL, case_shift[zero]);
        wait_config;
        if (play_last_out[first] >= 0) fail("bench error: the decode ended before the CONTROL write arrived");
        send_end = first + 2;
        while (play_last_in[first + 1] < 0) tick;
        register_write(ADDRESS_CONTROL, case_shift[shifted]);
        wait_config;
        if (play_last_out[first + 1] >= 0) fail("bench error: the decode ended before the CONTROL write arrived");
        run_through(first + 2);

        // status while it changes
        first = play_count;
        for (position = 0; position < 4; position = position + 1) queue_codeword(unshifted, position % case_codewords[unshifted]);
        set_shift(case_shift[unshifted]);
        gap_percent = 20;
        ready_low_percent = 20;
        seen_busy = 1'b0;
        send_end = play_count;
        status_poll(play_count, seen_busy);
        wait_outputs(play_count);
        if (!seen_busy) fail("STATUS.core_busy never seen during traffic");
        final_checks;
    end
endtask

// resets
task wait_first_input(input integer position);
    begin
        while (play_first_in[position] < 0) begin
            if (send_position > position) fail("bench error: codeword passed without a first beat");
            tick;
        end
    end
endtask

// codewords of the case with three output beats or more take turns
task test_core_reset_phases(input integer id, input integer repeats);
    integer base;
    integer position;
    integer phase;
    integer codeword;
    integer beats_in;
    integer beats_out;
    integer index;
    integer chosen;
    begin
        base = play_count;
        chosen = 0;
        for (index = 0; index < case_codewords[id]; index = index + 1) begin
            if (!codeword_error[case_first[id] + index] && codeword_output_count[case_first[id] + index] >= 3) chosen = chosen + 1;
        end
        if (chosen == 0) fail($sformatf("%s has no codeword long enough for the reset phases", case_name[id]));
        position = 0;
        while (play_count < base + repeats + 2) begin
            index = position % case_codewords[id];
            if (!codeword_error[case_first[id] + index] && codeword_output_count[case_first[id] + index] >= 3) queue_codeword(id, index);
            position = position + 1;
        end
        send_end = base + 1;
        send_position = base;
        check_position = base;
        for (phase = 0; phase < repeats; phase = phase + 1) begin
            position = send_position;
            codeword = play[position];
            beats_in = codeword_beat_count[codeword];
            beats_out = codeword_output_count[codeword];
            send_end = position + 1;
            case (phase)
                // beat offered while llr_ready is still low after the previous reset
                0: tick;
                // first beat accepted
                1: wait_first_input(position);
                // mid-codeword, input streaming
                2: while (send_position == position && send_beat < beats_in / 2) tick;
                // last beat offered
                3: while (send_position == position && send_beat < beats_in - 1) tick;
                // last beat accepted
                4: while (play_last_in[position] < 0) tick;
                // during decode
                5: begin
                    while (play_last_in[position] < 0) tick;
                    ticks(codeword_desc[codeword][23] ? 10 : 200);
                end
                // first output beat offered
                6: while (out_valid !== 1'b1) tick;
                // output stalled with out_valid high
                7: begin
                    while (out_valid !== 1'b1) tick;
                    hold_ready_low = 1'b1;
                    ticks(6);
                    if (out_valid !== 1'b1) fail("out_valid dropped while out_ready was low");
                end
                // mid-output
                8: while (check_position == position && check_beat < beats_out / 2) tick;
                // last output beat offered
                default: while (check_position == position && check_beat < beats_out - 1) tick;
            endcase
            $display("core reset, phase %0d, at cycle %0d (case %s codeword %0d, input beat %0d, output beat %0d)", phase, cycle, case_name[codeword_case[codeword]], codeword_index[codeword], send_beat, check_beat);
            send_end = position + 2;
            core_reset_pulse(position + 1);
        end

        // the codeword offered in the first cycle after the last reset must decode
        run_through(send_position);
    end
endtask

task hold_register_reset;
    begin
        while (cfg_reset_edges < REGISTER_RESET_CFG_CYCLES || cfg_reset_clk_edges < REGISTER_RESET_CLK_CYCLES) @(negedge cfg_clk);
    end
endtask

task test_resets;
    integer unshifted;
    integer shifted;
    integer zero;
    integer blocks;
    integer first;
    integer offset;
    integer duration;
    integer write_length;
    integer read_length;
    reg [31:0] value;
    reg [31:0] status;
    reg aborted;
    begin
        load_case("ldpc_small", unshifted);
        load_case("bcc_rates", blocks);
        load_case("ldpc_shift", shifted);
        load_case("ldpc_zero", zero);
        if (case_shift[shifted] == 0) fail("ldpc_shift must be made with a non-zero llr_shift");
        if (case_shift[zero] != 0) fail("ldpc_zero must be made with llr_shift 0");
        if (case_shift[unshifted] != case_shift[blocks]) set_shift(case_shift[blocks]);

        // core reset in each phase of a transfer on both ports
        test_core_reset_phases(blocks, 10);
        set_shift(case_shift[unshifted]);
        test_core_reset_phases(unshifted, 10);
        final_checks;

        // status reads during a core reset, after traffic has counted
        if (good_count == 0) fail("bench error: nothing decoded before the status check");
        rst_n = 1'b0;
        while (core_reset_cfg_edges < 6) tick;
        expect_register(ADDRESS_STATUS, STATUS_IN_RESET, "STATUS during a core reset");
        expect_register(ADDRESS_DROPPED, 32'd0, "DROPPED during a core reset");
        expect_register(ADDRESS_DECODED, 32'd0, "DECODED during a core reset");
        expect_register(ADDRESS_ID, ID_VALUE, "ID during a core reset");
        hold_core_reset;
        rst_n = 1'b1;
        restart_traffic(send_position);
        wait_idle_status;

        // rst_n alone keeps CONTROL, and the core gets it again
        set_shift(case_shift[shifted]);
        first = play_count;
        queue_codeword(shifted, 0);
        queue_codeword(shifted, 1 % case_codewords[shifted]);
        send_position = first;
        check_position = first;
        send_end = first + 2;
        while (send_position == first && send_beat < codeword_beat_count[play[first]] / 3) tick;
        $display("core reset alone at cycle %0d with llr_shift %0d", cycle, case_shift[shifted]);
        rst_n = 1'b0;
        hold_core_reset;
        rst_n = 1'b1;
        restart_traffic(first + 1);
        @(negedge cfg_clk);
        register_access(1'b0, ADDRESS_CONTROL, 32'd0, 1'b1, value, aborted);
        if (value !== case_shift[shifted]) fail($sformatf("CONTROL read %h in the first cycle after a core reset, expected %0d", value, case_shift[shifted]));
        run_through(first + 1);
        final_checks;

        // rst_n in every other clk cycle of a STATUS read and of a CONTROL write and its crossing
        duration = cycle;
        expect_register(ADDRESS_STATUS, 32'd0, "STATUS");
        duration = cycle - duration + 10;
        $display("core reset in each cycle of a %0d-cycle STATUS read, from cycle %0d", duration, cycle);
        for (offset = 0; offset < duration; offset = offset + 2) begin
            fork
                begin
                    register_read(ADDRESS_STATUS, status);
                    if (status !== STATUS_IN_RESET && (status[31:3] !== 29'd0 || status[0] !== 1'b0)) fail($sformatf("STATUS %h around a core reset", status));
                end
                begin
                    ticks(offset);
                    rst_n = 1'b0;
                    hold_core_reset;
                    rst_n = 1'b1;
                end
            join
        end
        restart_traffic(send_position);
        for (offset = 0; offset < duration + 20; offset = offset + 3) begin
            fork
                register_write(ADDRESS_CONTROL, 1 + offset % 3);
                begin
                    ticks(offset);
                    rst_n = 1'b0;
                    hold_core_reset;
                    rst_n = 1'b1;
                end
            join
            expect_register(ADDRESS_CONTROL, 1 + offset % 3, "CONTROL after a core reset during its write");
        end
        restart_traffic(send_position);

        // the last write must have reached the core
        first = play_count;
        if ((1 + (offset - 3) % 3) == case_shift[shifted]) queue_codeword(shifted, 0);
        else queue_codeword_differing(shifted, 0);
        wait_config;
        run_through(first);

        // cfg_rst_n alone in mid-traffic: the codeword in flight keeps its llr_shift, the next one gets 0
        set_shift(case_shift[shifted]);
        first = play_count;
        queue_codeword(shifted, 2 % case_codewords[shifted]);
        queue_codeword(zero, 3 % case_codewords[zero]);
        send_end = first + 1;
        while (send_position == first && send_beat < codeword_beat_count[play[first]] / 2) tick;
        @(negedge cfg_clk);
        $display("register reset alone at cycle %0d", cycle);
        cfg_rst_n = 1'b0;
        counters_known = 1'b0;
        hold_register_reset;
        cfg_rst_n = 1'b1;
        register_access(1'b0, ADDRESS_CONTROL, 32'd0, 1'b1, value, aborted);
        if (value !== 32'd0) fail($sformatf("CONTROL read %h in the first cycle after a register reset", value));
        wait_outputs(first + 1);
        wait_config;
        run_through(first + 1);

        // cfg_rst_n in each cfg_clk cycle of a CONTROL write and of a STATUS read
        register_write(ADDRESS_CONTROL, 2);
        write_length = access_cycles + 4;
        register_read(ADDRESS_STATUS, status);
        read_length = access_cycles + 4;
        $display("register reset in each cycle of a CONTROL write and a STATUS read, from cycle %0d", cycle);
        for (offset = 0; offset < write_length + read_length; offset = offset + 1) begin
            register_write(ADDRESS_CONTROL, 3);
            fork
                begin
                    if (offset < write_length) begin
                        register_access(1'b1, ADDRESS_CONTROL, 32'd2, 1'b0, value, aborted);
                    end else begin
                        register_transfer(1'b0, ADDRESS_STATUS, 32'd0, 1'b0, 1'b1, value, aborted);
                        if (value[31:3] !== 29'd0) fail($sformatf("STATUS %h around a register reset", value));
                    end
                end
                begin
                    @(negedge cfg_clk);
                    repeat (offset < write_length ? offset : offset - write_length) @(negedge cfg_clk);

                    // between the rising edge and the sampling edge, so an acknowledge can be caught high
                    @(posedge cfg_clk);
                    #(CFG_PERIOD_NS / 4.0);
                    cfg_rst_n = 1'b0;
                    hold_register_reset;
                    cfg_rst_n = 1'b1;
                end
            join
            if (offset >= write_length) @(negedge cfg_clk);
            register_access(1'b0, ADDRESS_CONTROL, 32'd0, 1'b1, value, aborted);
            if (aborted || value !== 32'd0) fail($sformatf("CONTROL read %h in the first cycle after a register reset in cycle %0d of an access", value, offset < write_length ? offset : offset - write_length));
        end

        // a codeword offered in the first cycle after a register reset; its output holds for every llr_shift
        set_shift(case_shift[shifted]);
        first = play_count;
        queue_codeword(unshifted, 1 % case_codewords[unshifted]);
        queue_codeword(zero, 0);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        hold_register_reset;
        #(0.1);
        cfg_rst_n = 1'b1;
        send_end = first + 1;
        register_access(1'b0, ADDRESS_ID, 32'd0, 1'b0, value, aborted);
        if (value !== ID_VALUE) fail($sformatf("ID read %h right after a register reset", value));
        wait_outputs(first + 1);
        wait_config;
        run_through(first + 1);

        // both resets together at the minimum lengths in mid-traffic
        set_shift(case_shift[shifted]);
        first = play_count;
        queue_codeword(shifted, 1 % case_codewords[shifted]);
        queue_codeword(zero, 2 % case_codewords[zero]);
        send_end = first + 2;
        while (send_position == first && send_beat < codeword_beat_count[play[first]] / 2) tick;
        $display("both resets at cycle %0d", cycle);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        while (core_reset_edges < CORE_RESET_CLK_CYCLES || core_reset_cfg_edges < CORE_RESET_CFG_CYCLES || cfg_reset_edges < REGISTER_RESET_CFG_CYCLES || cfg_reset_clk_edges < REGISTER_RESET_CLK_CYCLES) tick;
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
        restart_traffic(first + 1);
        @(negedge cfg_clk);
        register_access(1'b0, ADDRESS_CONTROL, 32'd0, 1'b1, value, aborted);
        if (value !== 32'd0) fail($sformatf("CONTROL read %h in the first cycle after both resets", value));
        expect_register(ADDRESS_ID, ID_VALUE, "ID after both resets");
        run_through(first + 1);
        final_checks;
    end
endtask

// main
integer seed;

initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h9E3779B9 ^ seed;
    if (random_state == 32'd0) random_state = 32'h1234567;
    $display("test %s, seed %0d", test_name, seed);
    initial_reset;

    case (test_name)
        "workload": test_workload;
        "ldpc_rates": begin
            run_case("ldpc_rates", 1'b1);
            final_checks;
        end
        "latency": test_latency;
        "rail": begin
            run_case("ldpc_rail", 1'b1);
            final_checks;
        end
        "bcc_rates": test_bcc_rates;
        "bcc_long": test_bcc_long;
        "bcc_b2b": test_bcc_b2b;
        "mixed": begin
            run_case("mixed", 1'b0);
            final_checks;
        end
        "framing": test_framing;
        "stalls": test_stalls;
        "registers": test_registers;
        "resets": test_resets;
        default: fail("unknown +test");
    endcase

    print_figure("cycles", cycle);
    $display("BENCH PASS");
    $finish;
end

endmodule
