// Four-state reset run of fec_lane: no control output unknown after reset
`timescale 1ns/1ps

module fec_lane_fourstate_tb;

    localparam real CLK_HALF = 9.765625 / 2.0;
    localparam real ASSERT_NS = 1.0;
    // The lane has no ring clock, so its minimum is 4 clk periods
    localparam real RESET_NS = 4 * 9.765625;
    localparam integer IDLE_CYCLES = 400;
    localparam integer REPORT_LIMIT = 10;

    reg clk = 1'b0;
    reg rst_n;

    always #(CLK_HALF) clk = ~clk;

    // Idle inputs
    reg       scan_en = 1'b0;
    reg       test_mode = 1'b0;
    reg [1:0] scan_in = 2'd0;
    reg       dsp_valid = 1'b0;
    reg [7:0] dsp_byte = 8'd0;
    reg [3:0] dsp_reliability = 4'd0;
    reg       dsp_first = 1'b0;
    reg       dsp_last = 1'b0;
    reg [7:0] dsp_length = 8'd0;
    reg [4:0] dsp_t = 5'd0;
    reg [1:0] dsp_trials = 2'd0;
    reg       col_ready = 1'b1;

    wire        dsp_ready;
    wire        col_valid;
    wire [31:0] col_data;
    wire [1:0]  col_count;
    wire        col_last;
    wire [13:0] col_status;
    wire [1:0]  scan_out;

    fec_lane dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .dsp_valid       (dsp_valid),
        .dsp_ready       (dsp_ready),
        .dsp_byte        (dsp_byte),
        .dsp_reliability (dsp_reliability),
        .dsp_first       (dsp_first),
        .dsp_last        (dsp_last),
        .dsp_length      (dsp_length),
        .dsp_t           (dsp_t),
        .dsp_trials      (dsp_trials),
        .col_valid       (col_valid),
        .col_ready       (col_ready),
        .col_data        (col_data),
        .col_count       (col_count),
        .col_last        (col_last),
        .col_status      (col_status)
    );

    integer errors = 0;
    integer samples = 0;
    reg     asserted = 1'b0;
    reg     released = 1'b0;
    integer edges_after_release = 0;

    task report(input string name, input string value, input string rule);
        begin
            errors = errors + 1;
            if (errors <= REPORT_LIMIT) begin
                $display("FAIL at %.3f ns: %0s = %0s, %0s", $realtime, name, value, rule);
            end
        end
    endtask

    // Edges after the release
    always @(posedge clk) begin
        if (released) begin
            edges_after_release = edges_after_release + 1;
        end
    end

    // Outputs, mid-cycle
    // dsp_ready is high in every cycle that follows an edge with rst_n high.
    always @(negedge clk) begin
        if (asserted) begin
            samples = samples + 1;

            if ((^dsp_ready) === 1'bx) begin
                report("dsp_ready", $sformatf("%b", dsp_ready), "unknown");
            end else if (edges_after_release < 1 && dsp_ready) begin
                report("dsp_ready", "1", "high while the lane is in reset");
            end else if (edges_after_release >= 1 && !dsp_ready) begin
                report("dsp_ready", "0", "low with the lane empty");
            end

            if ((^col_valid) === 1'bx) begin
                report("col_valid", $sformatf("%b", col_valid), "unknown");
            end else if (col_valid) begin
                report("col_valid", "1", "high with no input");
            end

            if ((^col_data) === 1'bx) report("col_data", $sformatf("%h", col_data), "unknown");
            if ((^col_count) === 1'bx) report("col_count", $sformatf("%b", col_count), "unknown");
            if ((^col_last) === 1'bx) report("col_last", $sformatf("%b", col_last), "unknown");
            if ((^col_status) === 1'bx) report("col_status", $sformatf("%h", col_status), "unknown");
            if ((^{col_data, col_count, col_last, col_status}) !== 1'bx && {col_data, col_count, col_last, col_status} != 49'd0) begin
                report("col_ fields", $sformatf("%h", {col_data, col_count, col_last, col_status}), "not zero while col_valid is low");
            end
        end
    end

    // All-X start, reset for its minimum length, then idle
    initial begin
        #(ASSERT_NS);
        rst_n = 1'b0;
        asserted = 1'b1;

        #(RESET_NS);
        rst_n = 1'b1;
        released = 1'b1;

        repeat (IDLE_CYCLES) @(posedge clk);
        @(negedge clk);

        $display("%0d samples, %0d errors", samples, errors);
        if (errors == 0) begin
            $display("FOURSTATE PASS");
        end else begin
            $display("FOURSTATE FAIL");
        end
        $finish;
    end

endmodule
