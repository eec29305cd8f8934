// Unit bench of the whole top with its lanes: channels set over the ring,
// interleaved bursts of encoded codewords with correctable errors, and the
// corrected information bytes and status checked at the MAC port
`timescale 1ns/1ps

module fec_unit_top_system;

    import fec_model_pkg::*;

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    always #4.8828125 clk = ~clk;

    initial begin
        #3.3;
        forever #25 ring_clk = ~ring_clk;
    end

    logic        dmd_valid = 1'b0;
    logic        dmd_ready;
    logic [39:0] dmd_data = '0;
    logic        mac_valid;
    logic        mac_ready = 1'b0;
    logic [31:0] mac_data;
    logic [32:0] mac_status;
    logic        ring_si = 1'b0;
    logic        ring_so;
    logic        ring_shift = 1'b0;
    logic        ring_update = 1'b0;
    logic [8:0]  scan_out;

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
        .scan_en     (1'b0),
        .test_mode   (1'b0),
        .scan_in     (9'd0),
        .scan_out    (scan_out)
    );

    int errors = 0;

    task automatic fail(string text);
        errors++;
        $display("%t: %s", $time, text);
        if (errors > 10) begin
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    // Ring host
    logic [31:0] shifted_out;

    task automatic ring_command(logic [31:0] word);
        for (int i = 31; i >= 0; i--) begin
            @(negedge ring_clk);
            ring_si = word[i];
            ring_shift = 1'b1;
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        repeat (4) @(negedge ring_clk);
        for (int i = 31; i >= 0; i--) begin
            @(negedge ring_clk);
            shifted_out[i] = ring_so;
            ring_si = 1'b0;
            ring_shift = 1'b1;
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
    endtask

    int channel_length [0:47];
    int channel_t [0:47];
    int channel_depth [0:47];

    task automatic configure(int channel, int n, int t, int depth, int trials);
        ring_command({2'd1, 6'(channel), 8'(n), 5'(t), 8'(depth), 2'(trials), 1'b0});
        if (shifted_out !== {2'd1, 6'(channel), 8'(n), 5'(t), 8'(depth), 2'(trials), 1'b1}) begin
            fail($sformatf("write of channel %0d answered %h", channel, shifted_out));
        end
        channel_length[channel] = n;
        channel_t[channel] = t;
        channel_depth[channel] = depth;
    endtask

    // Expected output, one beat at a time
    typedef struct {
        logic [31:0] data;
        logic [1:0]  count;
        logic        last;
        logic        burst_last;
        logic [5:0]  channel;
        logic [6:0]  tag;
        int          errors;
    } beat_t;

    beat_t  expected [$];
    longint beats_seen = 0;
    longint codewords_seen = 0;
    longint corrected_seen = 0;

    always @(negedge clk) begin
        mac_ready = ($urandom_range(9) != 0);
    end

    always @(posedge clk) begin
        if (!mac_valid && (mac_data !== 32'd0 || mac_status !== 33'd0)) begin
            fail("mac fields not zero while mac_valid is low");
        end
        if (mac_valid && mac_ready) begin
            beat_t want;
            if (expected.size() == 0) begin
                fail("unexpected output beat");
            end else begin
                want = expected.pop_front();
                beats_seen++;
                if (mac_data !== want.data || mac_status[0] !== want.last || mac_status[2:1] !== want.count) begin
                    fail($sformatf("beat %h status %h, expected data %h count %0d last %b", mac_data, mac_status,
                                   want.data, want.count, want.last));
                end
                if (want.last) begin
                    codewords_seen++;
                    if (mac_status[3] !== want.burst_last || mac_status[7:6] !== 2'd0
                        || mac_status[25:20] !== want.channel || mac_status[32:26] !== want.tag) begin
                        fail($sformatf("status %h, expected burst_last %b channel %0d tag %0d", mac_status,
                                       want.burst_last, want.channel, want.tag));
                    end
                    if (mac_status[5:4] !== ((want.errors == 0) ? 2'd0 : 2'd1)
                        || mac_status[12:8] !== 5'(want.errors)) begin
                        fail($sformatf("status %h, expected %0d corrected bytes", mac_status, want.errors));
                    end
                    corrected_seen += (mac_status[5:4] == 2'd1);
                end else if (mac_status[32:3] !== 30'd0) begin
                    fail($sformatf("status %h on a beat that is not last", mac_status));
                end
            end
        end
    end

    // Bursts
    task automatic send_beat(logic [39:0] beat);
        @(negedge clk);
        dmd_data = beat;
        dmd_valid = 1'b1;
        while (!dmd_ready) begin
            @(negedge clk);
        end
    endtask

    task automatic send_burst(int channel, int error_limit);
        int n = channel_length[channel];
        int t = channel_t[channel];
        int depth = channel_depth[channel];
        int k = n - 2 * t;
        logic [6:0] tag = $urandom;
        logic [7:0] burst [0:8191];
        logic [3:0] reliability [0:8191];
        for (int c = 0; c < depth; c++) begin
            fec_word_t information = '0;
            fec_word_t codeword;
            int changed = $urandom_range(error_limit);
            bit hit [0:254];
            for (int j = 0; j < k; j++) begin
                information[8 * j +: 8] = $urandom;
            end
            codeword = rs_encode(information, n, t);
            for (int j = 0; j < n; j++) begin
                hit[j] = 0;
            end
            for (int e = 0; e < changed; e++) begin
                int j;
                do begin
                    j = $urandom_range(n - 1);
                end while (hit[j]);
                hit[j] = 1;
                codeword[8 * j +: 8] = codeword[8 * j +: 8] ^ 8'($urandom_range(255, 1));
            end
            for (int j = 0; j < n; j++) begin
                burst[j * depth + c] = codeword[8 * j +: 8];
                reliability[j * depth + c] = hit[j] ? 4'd0 : 4'($urandom_range(15, 4));
            end
            for (int b = 0; b < (k + 3) / 4; b++) begin
                beat_t beat;
                int left = k - 4 * b;
                beat.data = 32'd0;
                for (int i = 0; i < 4 && i < left; i++) begin
                    beat.data[8 * i +: 8] = information[8 * (4 * b + i) +: 8];
                end
                beat.count = (left >= 4) ? 2'd3 : 2'(left - 1);
                beat.last = (left <= 4);
                beat.burst_last = (c == depth - 1);
                beat.channel = channel;
                beat.tag = tag;
                beat.errors = changed;
                expected.push_back(beat);
            end
        end
        for (int b = 0; b < n * depth; b += 2) begin
            logic last = (b + 2 >= n * depth);
            logic byte1 = (b + 1 < n * depth);
            send_beat({tag, byte1, last, b == 0, 6'(channel), reliability[b + 1], byte1 ? burst[b + 1] : 8'd0,
                       reliability[b], burst[b]});
        end
    endtask

    // Reset release and the first accepted beat
    int     ready_edges = 0;
    longint edge_number = 0;
    longint release_edge = -1;
    longint first_ready_edge = -1;

    always @(posedge clk) begin
        edge_number++;
        if (first_ready_edge < 0 && release_edge >= 0 && dmd_ready) begin
            first_ready_edge = edge_number;
        end
    end

    longint start_edge;
    longint end_edge;

    initial begin
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge clk);
        rst_n = 1'b1;
        release_edge = edge_number;
        repeat (6) @(negedge ring_clk);
        if (first_ready_edge != release_edge + 3) begin
            fail($sformatf("dmd_ready first high %0d edges after rst_n rose", first_ready_edge - release_edge));
        end

        configure(0, 255, 16, 32, 3);
        configure(1, 40, 2, 5, 2);
        configure(2, 3, 1, 1, 0);
        configure(3, 204, 8, 4, 3);
        configure(5, 100, 4, 9, 1);

        start_edge = edge_number;
        for (int index = 0; index < 6; index++) begin
            send_burst(0, 16);
        end
        end_edge = edge_number;
        $display("input rate %0.3f bytes a cycle on back-to-back bursts of depth 32", 6.0 * 255 * 32 / (end_edge - start_edge));

        for (int index = 0; index < 30; index++) begin
            int choice = $urandom_range(3);
            int channel = (choice == 0) ? 1 : (choice == 1) ? 2 : (choice == 2) ? 3 : 5;
            send_burst(channel, channel_t[channel]);
        end
        @(negedge clk);
        dmd_valid = 1'b0;

        for (int wait_cycles = 0; wait_cycles < 200000 && expected.size() > 0; wait_cycles++) begin
            @(negedge clk);
        end
        repeat (100) @(negedge clk);
        $display("codewords %0d, corrected %0d, beats %0d, left %0d", codewords_seen, corrected_seen, beats_seen,
                 expected.size());
        if (errors == 0 && expected.size() == 0 && corrected_seen > 0 && scan_out == 9'd0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #50ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
