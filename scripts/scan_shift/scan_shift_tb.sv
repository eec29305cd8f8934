`timescale 1ns/1ps

// Scan shift through every chain of a stitched netlist
module scan_shift_tb;

`ifdef FEC_TOP
    localparam int CHAINS = 9;
    localparam int RING_CHAIN = 8;
`else
    localparam int CHAINS = 2;
    localparam int RING_CHAIN = -1;
`endif
    localparam real PERIOD_NS = 50.0;
    localparam int PATTERN_BITS = 96;
    localparam int MAX_LENGTH = 4096;
    localparam int MAX_CYCLES = 3 * MAX_LENGTH;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic [CHAINS-1:0] core_scan_in = '0;
    logic [CHAINS-1:0] ring_scan_in = '0;
    logic [CHAINS-1:0] ring_mask;
    wire [CHAINS-1:0] scan_in = (core_scan_in & ~ring_mask) | (ring_scan_in & ring_mask);
    wire [CHAINS-1:0] scan_out;

    int expected_length [CHAINS];
    int longest;
    int flush_cycles;
    int cycles;
    bit stimulus [CHAINS][MAX_CYCLES];
    bit observed [CHAINS][MAX_CYCLES];

    // Shift clocks
    // ring_clk runs a quarter period behind clk, since the two are unrelated.
    always #(PERIOD_NS / 2) clk = ~clk;

    initial begin
        #(PERIOD_NS / 4);
        forever #(PERIOD_NS / 2) ring_clk = ~ring_clk;
    end

    // Design in shift mode
`ifdef FEC_TOP
    fec_top dut (
        .clk         (clk),
        .rst_n       (1'b1),
        .dmd_valid   (1'b0),
        .dmd_ready   (),
        .dmd_data    (40'd0),
        .mac_valid   (),
        .mac_ready   (1'b0),
        .mac_data    (),
        .mac_status  (),
        .ring_clk    (ring_clk),
        .ring_rst_n  (1'b1),
        .ring_si     (1'b0),
        .ring_so     (),
        .ring_shift  (1'b0),
        .ring_update (1'b0),
        .scan_en     (1'b1),
        .test_mode   (1'b1),
        .scan_in     (scan_in),
        .scan_out    (scan_out)
    );
`else
    fec_lane dut (
        .clk             (clk),
        .rst_n           (1'b1),
        .scan_en         (1'b1),
        .test_mode       (1'b1),
        .scan_in         (scan_in),
        .scan_out        (scan_out),
        .dsp_valid       (1'b0),
        .dsp_ready       (),
        .dsp_byte        (8'd0),
        .dsp_reliability (4'd0),
        .dsp_first       (1'b0),
        .dsp_last        (1'b0),
        .dsp_length      (8'd0),
        .dsp_t           (5'd0),
        .dsp_trials      (2'd0),
        .col_valid       (),
        .col_ready       (1'b0),
        .col_data        (),
        .col_count       (),
        .col_last        (),
        .col_status      ()
    );
`endif

    // Stimulus
    // Every chain is flushed with zeros, then gets a pattern of its own that
    // starts with a one, then zeros again until the pattern has left it.
    initial begin
        int unsigned state;
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            ring_mask[chain] = (chain == RING_CHAIN);
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]))
                $fatal(1, "no +length%0d given", chain);
            if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH)
                $fatal(1, "chain %0d: length %0d out of range", chain, expected_length[chain]);
            if (expected_length[chain] > longest)
                longest = expected_length[chain];
        end
        flush_cycles = longest + 8;
        cycles = flush_cycles + longest + PATTERN_BITS + 8;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 * (chain + 1);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                if (cycle < flush_cycles || cycle >= flush_cycles + PATTERN_BITS)
                    stimulus[chain][cycle] = 1'b0;
                else if (cycle == flush_cycles)
                    stimulus[chain][cycle] = 1'b1;
                else
                    stimulus[chain][cycle] = state[31];
            end
        end
    end

    // Shifting
    // Each domain takes its output and sets its next input at its falling edge.
    task automatic shift(input bit ring);
        for (int cycle = 0; cycle < cycles; cycle++) begin
            if (ring)
                @(negedge ring_clk);
            else
                @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                if ((chain == RING_CHAIN) == ring) begin
                    observed[chain][cycle] = scan_out[chain];
                    if (ring)
                        ring_scan_in[chain] = stimulus[chain][cycle];
                    else
                        core_scan_in[chain] = stimulus[chain][cycle];
                end
            end
        end
    endtask

    initial begin
        int failures;
        int errors;
        int measured;
        string verdict;
        string clock_name;
        #1;
        fork
            shift(1'b0);
            if (RING_CHAIN >= 0)
                shift(1'b1);
        join

        // A bit set at cycle c must leave a chain of length L at cycle c + L
        failures = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors = 0;
            for (int cycle = expected_length[chain]; cycle < cycles; cycle++)
                if (observed[chain][cycle] != stimulus[chain][cycle - expected_length[chain]])
                    errors++;
            measured = -1;
            for (int cycle = flush_cycles; cycle < cycles && measured < 0; cycle++)
                if (observed[chain][cycle])
                    measured = cycle - flush_cycles;
            if (errors > 0)
                failures++;
            verdict = errors > 0 ? "FAIL" : "pass";
            clock_name = chain == RING_CHAIN ? "ring_clk" : "clk";
            $display("%s chain %0d %s length %0d expected %0d, %0d of %0d bits wrong", verdict, chain,
                     clock_name, measured, expected_length[chain], errors, cycles - expected_length[chain]);
        end
        if (failures > 0) begin
            $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
            $fatal(1);
        end
        $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
        $finish;
    end

    // Watchdog
    initial begin
        #(PERIOD_NS * (MAX_CYCLES + 100));
        $fatal(1, "watchdog: shift did not finish");
    end

endmodule
