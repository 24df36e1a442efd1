`timescale 1ns/1ps

module gate_watch (
    input clk,
    input enable
);

    integer forced = 0;
    integer missed = 0;

    initial four_state_tb.gates_watched = four_state_tb.gates_watched + 1;

    // a gate whose enable is not on while core_reset is high keeps its flops out of reset
    always @(posedge clk) begin
        if (four_state_tb.dut.core_reset === 1'b1) begin
            if (enable === 1'b1) begin
                if (forced == 0)
                    four_state_tb.gates_forced = four_state_tb.gates_forced + 1;
                forced = forced + 1;
            end else begin
                if (missed == 0) begin
                    four_state_tb.gates_missed = four_state_tb.gates_missed + 1;
                    if (four_state_tb.gates_missed <= 10)
                        $display("MISS %0d ns: %m enable is %b during core reset", $time, enable);
                end
                missed = missed + 1;
            end
        end
    end

endmodule
