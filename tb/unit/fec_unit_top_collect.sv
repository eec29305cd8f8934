// Unit bench of the collector against the Collect rules, with the lanes and
// the burst entries played here
`timescale 1ns/1ps

module fec_unit_top_collect;

    localparam int ERROR_LIMIT = 10;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    logic         burst_begin = 1'b0;
    logic [5:0]   burst_channel = '0;
    logic [6:0]   burst_tag = '0;
    logic [1:0]   burst_fault = '0;
    logic [7:0]   burst_depth = '0;
    logic         burst_room;
    logic [3:0]   col_valid = '0;
    logic [3:0]   col_ready;
    logic [127:0] col_data = '0;
    logic [7:0]   col_count = '0;
    logic [3:0]   col_last = '0;
    logic [55:0]  col_status = '0;
    logic         mac_valid;
    logic         mac_ready = 1'b0;
    logic [31:0]  mac_data;
    logic [32:0]  mac_status;

    fec_collect u_collect (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .burst_begin   (burst_begin),
        .burst_channel (burst_channel),
        .burst_tag     (burst_tag),
        .burst_fault   (burst_fault),
        .burst_depth   (burst_depth),
        .burst_room    (burst_room),
        .col_valid     (col_valid),
        .col_ready     (col_ready),
        .col_data      (col_data),
        .col_count     (col_count),
        .col_last      (col_last),
        .col_status    (col_status),
        .mac_valid     (mac_valid),
        .mac_ready     (mac_ready),
        .mac_data      (mac_data),
        .mac_status    (mac_status)
    );

    // Beats waiting in each lane
    typedef struct {
        logic [31:0] data;
        logic [1:0]  count;
        logic        last;
        logic [13:0] status;
        logic [32:0] expected_status;
    } beat_t;

    beat_t lane_beats [0:3][$];
    bit    lane_offer [0:3];

    // Reference queue Q
    typedef struct {
        logic [31:0] data;
        logic [32:0] status;
    } output_t;

    output_t q [$];
    int      gout = 0;
    int      errors = 0;
    longint  beats_out = 0;
    longint  codewords_out = 0;
    longint  full_cycles = 0;

    // Lane outputs change only mid-cycle, after the reference has moved on
    always @(negedge clk) begin
        logic [3:0] ready_expected;
        for (int x = 0; x < 4; x++) begin
            lane_offer[x] = ($urandom_range(99) < offer_percent);
        end
        for (int x = 0; x < 4; x++) begin
            bit show;
            show = lane_offer[x] && lane_beats[x].size() > 0;
            col_valid[x] = show;
            col_data[32 * x +: 32] = show ? lane_beats[x][0].data : 32'd0;
            col_count[2 * x +: 2] = show ? lane_beats[x][0].count : 2'd0;
            col_last[x] = show ? lane_beats[x][0].last : 1'b0;
            col_status[14 * x +: 14] = show ? lane_beats[x][0].status : 14'd0;
        end
        for (int x = 0; x < 4; x++) begin
            ready_expected[x] = (x == gout % 4) && q.size() <= 1;
        end
        if (!rst_n) begin
            ready_expected = (q.size() <= 1) ? 4'b0001 : 4'b0000;
        end
        if (col_ready !== ready_expected) begin
            errors++;
            $display("%t: col_ready %b, expected %b", $time, col_ready, ready_expected);
        end
        if (mac_valid !== (q.size() > 0)
            || mac_data !== ((q.size() > 0) ? q[0].data : 32'd0)
            || mac_status !== ((q.size() > 0) ? q[0].status : 33'd0)) begin
            errors++;
            $display("%t: mac %b %h %h, expected %b %h %h", $time, mac_valid, mac_data, mac_status, q.size() > 0,
                     (q.size() > 0) ? q[0].data : 32'd0, (q.size() > 0) ? q[0].status : 33'd0);
        end
        if (q.size() == 2) begin
            full_cycles++;
        end
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %0d mismatches", errors);
            $finish;
        end
    end

    int ready_percent = 100;
    int offer_percent = 100;

    always @(posedge clk) begin
        int lane;
        lane = gout % 4;
        if (rst_n) begin
            if (q.size() > 0 && mac_ready) begin
                void'(q.pop_front());
                beats_out++;
            end
            if (col_valid[lane] && col_ready[lane]) begin
                beat_t beat;
                output_t entry;
                beat = lane_beats[lane].pop_front();
                entry.data = beat.data;
                entry.status = beat.expected_status;
                q.push_back(entry);
                if (beat.last) begin
                    gout++;
                    codewords_out++;
                end
            end
        end
        mac_ready <= ($urandom_range(99) < ready_percent);
    end



    // Bursts and their codewords
    int next_codeword = 0;

    task automatic make_burst();
        int depth = $urandom_range(9, 1);
        logic [5:0] channel = $urandom_range(47);
        logic [6:0] tag = $urandom;
        logic [1:0] fault = $urandom_range(2);
        @(negedge clk);
        while (!burst_room) begin
            @(negedge clk);
        end
        burst_begin = 1'b1;
        burst_channel = channel;
        burst_tag = tag;
        burst_fault = fault;
        burst_depth = depth;
        @(negedge clk);
        burst_begin = 1'b0;
        for (int c = 0; c < depth; c++) begin
            int k = $urandom_range(20, 1);
            int beats = (k + 3) / 4;
            int lane = next_codeword % 4;
            logic [13:0] status = $urandom;
            for (int i = 0; i < beats; i++) begin
                beat_t beat;
                int left = k - 4 * i;
                beat.data = $urandom;
                beat.count = (left >= 4) ? 2'd3 : 2'(left - 1);
                beat.last = (i == beats - 1);
                beat.status = beat.last ? status : 14'd0;
                if (beat.last) begin
                    beat.expected_status = {tag, channel, status[13:12], status[11:7], status[6:2], fault,
                                            status[1:0], c == depth - 1, beat.count, 1'b1};
                end else begin
                    beat.expected_status = {30'd0, beat.count, 1'b0};
                end
                lane_beats[lane].push_back(beat);
            end
            next_codeword++;
        end
    endtask

    initial begin
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int index = 0; index < 300; index++) begin
            make_burst();
            if (index == 100) begin
                ready_percent = 40;
                offer_percent = 60;
            end
            if (index == 200) begin
                ready_percent = 90;
                offer_percent = 100;
            end
            if ($urandom_range(3) == 0) begin
                repeat ($urandom_range(40)) @(posedge clk);
            end
        end
        ready_percent = 100;
        offer_percent = 100;
        repeat (2000) @(posedge clk);
        for (int x = 0; x < 4; x++) begin
            if (lane_beats[x].size() != 0) begin
                errors++;
                $display("lane %0d still holds %0d beats", x, lane_beats[x].size());
            end
        end
        $display("codewords %0d, beats %0d, cycles with Q full %0d", codewords_out, beats_out, full_cycles);
        if (errors == 0 && codewords_out == next_codeword && full_cycles > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end
        $finish;
    end

    initial begin
        #20ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
