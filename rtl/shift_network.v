module shift_network (
    input clk,
    input core_reset,
    input scan_en,

    input shift_clock_enable,
    input [1:0] lane_z,
    input [6:0] rotation,
    input [647:0] stored,
    output [647:0] rotated
);

    localparam GROUPS = 9;
    localparam GROUP_LANES = 9;

    // groups in use: three for z = 27, six for z = 54, nine for z = 81
    wire [GROUPS-1:0] group_active = (lane_z == 2'd0) ? 9'b000000111 :
                                     (lane_z == 2'd1) ? 9'b000111111 : 9'b111111111;

    // Every input lane of the network holds data: z = 27 arrives as three copies and z = 54 with
    // lanes 0 to 26 copied above it. A rotation modulo 81 is then exact for z = 27, and for z = 54
    // only the lanes that wrap past lane 80 need the last stage, which takes the lane 27 higher.
    reg [6:0] stage_select [0:GROUPS-1];
    reg [53:28] wrap_select;

    integer group_index;

    always @(posedge clk)
        for (group_index = 0; group_index < GROUPS; group_index = group_index + 1)
            stage_select[group_index] <= rotation;

    genvar lane;
    generate
        for (lane = 28; lane < 54; lane = lane + 1) begin : wrap_decode
            localparam [7:0] THRESHOLD = 81 - lane;

            always @(posedge clk)
                wrap_select[lane] <= (lane_z == 2'd1) && ({1'b0, rotation} >= THRESHOLD);
        end
    endgenerate

    // seven stages modulo 81
    wire [647:0] level [0:7];

    assign level[0] = stored;

    genvar stage;
    generate
        for (stage = 0; stage < 7; stage = stage + 1) begin : rotate
            for (lane = 0; lane < 81; lane = lane + 1) begin : lane_mux
                localparam SOURCE = (lane + (1 << stage)) % 81;

                assign level[stage + 1][8 * lane +: 8] = stage_select[lane / GROUP_LANES][stage] ?
                                                         level[stage][8 * SOURCE +: 8] :
                                                         level[stage][8 * lane +: 8];
            end
        end
    endgenerate

    // wrap stage of z = 54
    wire [647:0] result;

    generate
        for (lane = 0; lane < 81; lane = lane + 1) begin : wrap
            if (lane >= 28 && lane < 54) begin : wrapping
                assign result[8 * lane +: 8] = wrap_select[lane] ? level[7][8 * (lane + 27) +: 8] :
                                                                    level[7][8 * lane +: 8];
            end else begin : straight
                assign result[8 * lane +: 8] = level[7][8 * lane +: 8];
            end
        end
    endgenerate

    // output registers at the lanes, gated a group at a time
    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : output_group
            wire group_clock;
            reg [8 * GROUP_LANES - 1:0] group_rotated;

            clock_gate u_gate (
                .clk(clk),
                .enable((shift_clock_enable & group_active[group]) | core_reset),
                .test_enable(scan_en),
                .gated_clk(group_clock)
            );

            always @(posedge group_clock)
                group_rotated <= result[8 * GROUP_LANES * group +: 8 * GROUP_LANES];

            assign rotated[8 * GROUP_LANES * group +: 8 * GROUP_LANES] = group_rotated;
        end
    endgenerate

endmodule
