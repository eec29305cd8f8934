// Clock tree sample for the clock-pin slew check
module clock_slew_design (
    input  wire clk,
    input  wire test_clock,
    input  wire test_mode,
    input  wire scan_en,
    input  wire enable,
    input  wire rst_n,
    input  wire data_in,
    output wire gated_out,
    output wire free_out,
    output wire inverted_out
);

    wire root_clock;
    wire gated_clock;
    wire inverted_clock;

    sg13g2_mux2_1 u_clock_mux (
        .A0 (clk),
        .A1 (test_clock),
        .S  (test_mode),
        .X  (root_clock)
    );

    sg13g2_slgcp_1 u_clock_gate (
        .CLK  (root_clock),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clock)
    );

    sg13g2_inv_1 u_clock_inverter (
        .A (root_clock),
        .Y (inverted_clock)
    );

    wire [12:0] gated_stage;
    wire [12:0] free_stage;
    wire [4:0]  inverted_stage;

    assign gated_stage[0] = data_in;
    assign free_stage[0] = data_in;
    assign inverted_stage[0] = data_in;

    genvar i;
    generate
        for (i = 0; i < 12; i = i + 1) begin : gated_bits
            sg13g2_dfrbp_1 u_flop (
                .CLK     (gated_clock),
                .D       (gated_stage[i]),
                .RESET_B (rst_n),
                .Q       (gated_stage[i + 1]),
                .Q_N     ()
            );
        end
        for (i = 0; i < 12; i = i + 1) begin : free_bits
            sg13g2_dfrbp_1 u_flop (
                .CLK     (root_clock),
                .D       (free_stage[i]),
                .RESET_B (rst_n),
                .Q       (free_stage[i + 1]),
                .Q_N     ()
            );
        end
        for (i = 0; i < 4; i = i + 1) begin : inverted_bits
            sg13g2_dfrbp_1 u_flop (
                .CLK     (inverted_clock),
                .D       (inverted_stage[i]),
                .RESET_B (rst_n),
                .Q       (inverted_stage[i + 1]),
                .Q_N     ()
            );
        end
    endgenerate

    assign gated_out = gated_stage[12];
    assign free_out = free_stage[12];
    assign inverted_out = inverted_stage[4];

endmodule
