module fec_decoder (
    llr_valid,
    clk,
    out_valid
);
    input llr_valid;
    input clk;
    output out_valid;

    wire stage_q;
    wire invert_y;

    DFFHQNx1_ASAP7_75t_R u_stage (
        .D(llr_valid),
        .CLK(clk),
        .QN(stage_q)
    );
    INVx1_ASAP7_75t_R u_invert (
        .A(stage_q),
        .Y(invert_y)
    );
    BUFx2_ASAP7_75t_R u_drive (
        .A(invert_y),
        .Y(out_valid)
    );
endmodule
