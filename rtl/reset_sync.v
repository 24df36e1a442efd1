module reset_sync (
    input clk,
    input reset_n,
    output port_reset,
    output logic_reset
);

    wire reset_n_synced;
    reg port_stage;
    reg logic_stage;

    sync_cell #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .data_in(reset_n),
        .data_out(reset_n_synced)
    );

    // port registers see the reset one clock before the logic behind them
    always @(posedge clk) begin
        port_stage <= ~reset_n_synced;
        logic_stage <= port_stage;
    end

    assign port_reset = port_stage;
    assign logic_reset = logic_stage;

endmodule
