// Four-state reset run of fec_top: no control output unknown after reset
`timescale 1ns/1ps

module fec_top_fourstate_tb;

    localparam real CLK_HALF = 9.765625 / 2.0;
    localparam real RING_HALF = 50.0 / 2.0;
    localparam real ASSERT_NS = 1.0;
    // The longer of 4 ring_clk and 4 clk periods
    localparam real RESET_NS = 200.0;
    localparam integer IDLE_CYCLES = 400;
    localparam integer REPORT_LIMIT = 10;

    reg clk = 1'b0;
    reg ring_clk = 1'b0;
    reg rst_n;
    reg ring_rst_n;

    always #(CLK_HALF) clk = ~clk;
    always #(RING_HALF) ring_clk = ~ring_clk;

    // Idle inputs
    reg        dmd_valid = 1'b0;
    reg [39:0] dmd_data = 40'd0;
    reg        mac_ready = 1'b1;
    reg        ring_si = 1'b0;
    reg        ring_shift = 1'b0;
    reg        ring_update = 1'b0;
    reg        scan_en = 1'b0;
    reg        test_mode = 1'b0;
    reg [8:0]  scan_in = 9'd0;

    wire        dmd_ready;
    wire        mac_valid;
    wire [31:0] mac_data;
    wire [32:0] mac_status;
    wire        ring_so;
    wire [8:0]  scan_out;

    fec_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .dmd_valid   (dmd_valid),
        .dmd_ready   (dmd_ready),
        .dmd_data    (dmd_data),
        .mac_valid   (mac_valid),
        .mac_ready   (mac_ready),
        .mac_data    (mac_data),
        .mac_status  (mac_status),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_si     (ring_si),
        .ring_so     (ring_so),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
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

    // Core outputs, mid-cycle
    // The core leaves reset at the second clk edge after rst_n rises, so
    // dmd_ready is low up to that edge and high after it while the input is idle.
    always @(negedge clk) begin
        if (asserted) begin
            samples = samples + 1;

            if ((^dmd_ready) === 1'bx) begin
                report("dmd_ready", $sformatf("%b", dmd_ready), "unknown");
            end else if (edges_after_release < 2 && dmd_ready) begin
                report("dmd_ready", "1", "high while the core is in reset");
            end else if (edges_after_release >= 2 && !dmd_ready) begin
                report("dmd_ready", "0", "low with the core idle");
            end

            if ((^mac_valid) === 1'bx) begin
                report("mac_valid", $sformatf("%b", mac_valid), "unknown");
            end else if (mac_valid) begin
                report("mac_valid", "1", "high with no input");
            end

            if ((^mac_data) === 1'bx) begin
                report("mac_data", $sformatf("%h", mac_data), "unknown");
            end else if (mac_data != 32'd0) begin
                report("mac_data", $sformatf("%h", mac_data), "not zero while mac_valid is low");
            end

            if ((^mac_status) === 1'bx) begin
                report("mac_status", $sformatf("%h", mac_status), "unknown");
            end else if (mac_status != 33'd0) begin
                report("mac_status", $sformatf("%h", mac_status), "not zero while mac_valid is low");
            end
        end
    end

    // Ring output, mid-cycle
    always @(negedge ring_clk) begin
        if (asserted) begin
            samples = samples + 1;

            if ((^ring_so) === 1'bx) begin
                report("ring_so", $sformatf("%b", ring_so), "unknown");
            end else if (ring_so) begin
                report("ring_so", "1", "high with the segment cleared");
            end
        end
    end

    // All-X start, both resets for their minimum length, then idle
    initial begin
        #(ASSERT_NS);
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        asserted = 1'b1;

        #(RESET_NS);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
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
