// Clock gate on the kit's latch-based gate with a test enable
// The gate also opens while the reset is low, so that every register behind
// it sees clock edges during reset. The kit's flops clear on the reset level
// alone; two-state simulation (the gate-level bench) clears them only on an
// edge, and a register behind a gate held closed through reset would keep its
// start value.
module fec_clock_gate (
    input  wire clk,
    input  wire rst_n,
    input  wire enable,
    input  wire test_enable,
    output wire gated_clk
);

    sg13g2_slgcp_1 u_cell (
        .CLK  (clk),
        .GATE (enable | ~rst_n),
        .SCE  (test_enable),
        .GCLK (gated_clk)
    );

endmodule
