// Names the 2048x64 macro that this SRAM release withdraws
module kit_withdrawn (
    input  wire        clk,
    input  wire [10:0] address,
    output wire [63:0] read_data
);

    RM_IHPSG13_1P_2048x64_c2_bm_bist u_macro (
        .A_CLK  (clk),
        .A_ADDR (address),
        .A_DOUT (read_data)
    );

endmodule
