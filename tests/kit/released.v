// Names the 1024x64 macro of this SRAM release
module kit_released (
    input  wire        clk,
    input  wire [9:0]  address,
    output wire [63:0] read_data
);

    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK  (clk),
        .A_ADDR (address),
        .A_DOUT (read_data)
    );

endmodule
