// Unit bench of the input stage, burst buffer, deinterleaver and dispatch
// against the cycle rules, with the channel table and the lanes played here
`timescale 1ns/1ps

module fec_unit_top_readpath;

    localparam int ERROR_LIMIT = 10;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Channel table
    logic [7:0] table_length [0:63];
    logic [4:0] table_t [0:63];
    logic [7:0] table_depth [0:63];
    logic [1:0] table_trials [0:63];
    logic       table_on [0:63];

    // Design
    logic        dmd_valid = 1'b0;
    logic        dmd_ready;
    logic [39:0] dmd_data = '0;

    logic [5:0]  lookup_channel;
    logic [1:0]  write_enable;
    logic [10:0] write_address0;
    logic [10:0] write_address1;
    logic [47:0] write_data0;
    logic [47:0] write_data1;
    logic [1:0]  slot_start;
    logic [1:0]  slot_release;
    logic [1:0]  slot_waiting;
    logic        waiting_head;
    logic [15:0] slot_length;
    logic [9:0]  slot_t;
    logic [15:0] slot_depth;
    logic [3:0]  slot_trials;
    logic [11:0] slot_channel;
    logic [13:0] slot_tag;
    logic [27:0] slot_received;
    logic [3:0]  slot_fault;

    logic        read_enable;
    logic        read_slot;
    logic [10:0] read_address;
    logic [47:0] read_data;
    logic        read_fresh;

    logic [3:0]  lane_credit;
    logic [3:0]  issue_lanes;
    logic        burst_begin;
    logic [5:0]  burst_channel;
    logic [6:0]  burst_tag;
    logic [1:0]  burst_fault;
    logic [7:0]  burst_depth;

    logic [3:0]  push_lanes;
    logic [47:0] push_symbols;
    logic        push_first;
    logic        push_last;
    logic [7:0]  push_length;
    logic [4:0]  push_t;
    logic [1:0]  push_trials;

    logic [3:0]  dsp_valid;
    logic [3:0]  dsp_ready = '0;
    logic [31:0] dsp_byte;
    logic [15:0] dsp_reliability;
    logic [3:0]  dsp_first;
    logic [3:0]  dsp_last;
    logic [31:0] dsp_length;
    logic [19:0] dsp_t;
    logic [7:0]  dsp_trials;

    wire in_table = lookup_channel < 6'd48;

    fec_input u_input (
        .clk               (clk),
        .rst_n             (rst_n),
        .dmd_valid         (dmd_valid),
        .dmd_ready         (dmd_ready),
        .dmd_data          (dmd_data),
        .lookup_channel    (lookup_channel),
        .lookup_configured (in_table & table_on[lookup_channel]),
        .lookup_length     (in_table ? table_length[lookup_channel] : 8'd0),
        .lookup_t          (in_table ? table_t[lookup_channel] : 5'd0),
        .lookup_depth      (in_table ? table_depth[lookup_channel] : 8'd0),
        .lookup_trials     (in_table ? table_trials[lookup_channel] : 2'd0),
        .write_enable      (write_enable),
        .write_address0    (write_address0),
        .write_address1    (write_address1),
        .write_data0       (write_data0),
        .write_data1       (write_data1),
        .slot_start        (slot_start),
        .slot_release      (slot_release),
        .slot_waiting      (slot_waiting),
        .waiting_head      (waiting_head),
        .slot_length       (slot_length),
        .slot_t            (slot_t),
        .slot_depth        (slot_depth),
        .slot_trials       (slot_trials),
        .slot_channel      (slot_channel),
        .slot_tag          (slot_tag),
        .slot_received     (slot_received),
        .slot_fault        (slot_fault)
    );

    fec_burst_buffer u_buffer (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .write_enable   (write_enable),
        .write_address0 (write_address0),
        .write_address1 (write_address1),
        .write_data0    (write_data0),
        .write_data1    (write_data1),
        .read_enable    (read_enable),
        .read_slot      (read_slot),
        .read_address   (read_address),
        .read_data      (read_data),
        .read_fresh     (read_fresh)
    );

    fec_deinterleave u_deinterleave (
        .clk           (clk),
        .rst_n         (rst_n),
        .slot_waiting  (slot_waiting),
        .waiting_head  (waiting_head),
        .slot_length   (slot_length),
        .slot_t        (slot_t),
        .slot_depth    (slot_depth),
        .slot_trials   (slot_trials),
        .slot_channel  (slot_channel),
        .slot_tag      (slot_tag),
        .slot_received (slot_received),
        .slot_fault    (slot_fault),
        .slot_start    (slot_start),
        .slot_release  (slot_release),
        .lane_credit   (lane_credit),
        .issue_lanes   (issue_lanes),
        .burst_room    (1'b1),
        .burst_begin   (burst_begin),
        .burst_channel (burst_channel),
        .burst_tag     (burst_tag),
        .burst_fault   (burst_fault),
        .burst_depth   (burst_depth),
        .read_enable   (read_enable),
        .read_slot     (read_slot),
        .read_address  (read_address),
        .read_data     (read_data),
        .read_fresh    (read_fresh),
        .push_lanes    (push_lanes),
        .push_symbols  (push_symbols),
        .push_first    (push_first),
        .push_last     (push_last),
        .push_length   (push_length),
        .push_t        (push_t),
        .push_trials   (push_trials)
    );

    fec_dispatch u_dispatch (
        .clk             (clk),
        .rst_n           (rst_n),
        .issue_lanes     (issue_lanes),
        .lane_credit     (lane_credit),
        .push_lanes      (push_lanes),
        .push_symbols    (push_symbols),
        .push_first      (push_first),
        .push_last       (push_last),
        .push_length     (push_length),
        .push_t          (push_t),
        .push_trials     (push_trials),
        .dsp_valid       (dsp_valid),
        .dsp_ready       (dsp_ready),
        .dsp_byte        (dsp_byte),
        .dsp_reliability (dsp_reliability),
        .dsp_first       (dsp_first),
        .dsp_last        (dsp_last),
        .dsp_length      (dsp_length),
        .dsp_t           (dsp_t),
        .dsp_trials      (dsp_trials)
    );

    // Reference of the cycle rules
    typedef struct {
        int length;
        int t;
        int depth;
        int trials;
        int channel;
        int tag;
        int bytes;
        int received;
        int fault;
    } burst_t;

    typedef struct {
        logic [28:0] fields;
        longint edge_number;
        int lane;
    } entry_t;

    localparam int FREE = 0;
    localparam int OPEN = 1;
    localparam int WAIT = 2;
    localparam int READ = 3;

    int        slot_state [0:1];
    burst_t    slot_burst [0:1];
    logic [11:0] memory [0:1][0:8191];
    longint    free_edge [0:1];
    int        order [$];

    bit        p_valid;
    logic [39:0] p_beat;
    bit        open_active;
    int        open_slot;

    bit        reading;
    int        read_burst_slot;
    int        read_lane0;
    int        read_group;
    int        read_row;
    int        kept;
    longint    next_issue;
    int        lane_base;

    entry_t    flight [$];
    logic [28:0] queue [0:3][$];
    int        credit [0:3];

    longint    edge_count = 0;
    int        errors = 0;
    longint    bytes_out = 0;
    longint    bursts_ended = 0;
    longint    rows_issued = 0;
    longint    two_read_rows = 0;
    longint    zero_read_rows = 0;
    longint    stalled_first = 0;
    longint    discarded = 0;
    bit        began;
    logic [22:0] began_entry;

    task automatic model_reset();
        for (int s = 0; s < 2; s++) begin
            slot_state[s] = FREE;
            free_edge[s] = -1;
        end
        order.delete();
        p_valid = 0;
        open_active = 0;
        reading = 0;
        kept = -1;
        next_issue = 0;
        lane_base = 0;
        flight.delete();
        for (int x = 0; x < 4; x++) begin
            queue[x].delete();
            credit[x] = 0;
        end
    endtask

    function automatic int capacity_of(burst_t b);
        return b.depth * b.length;
    endfunction

    longint    bytes_expected = 0;

    task automatic end_burst(int slot);
        burst_t b = slot_burst[slot];
        int size = capacity_of(b);
        bytes_expected += size;
        b.received = (b.bytes < size) ? b.bytes : size;
        b.fault = (b.bytes < size) ? 1 : ((b.bytes > size) ? 2 : 0);
        slot_burst[slot] = b;
        slot_state[slot] = WAIT;
        order.push_back(slot);
        bursts_ended++;
    endtask

    function automatic bit expected_ready(int state0, int state1);
        bit any_free = (state0 == FREE) || (state1 == FREE);
        if (!rst_n) begin
            return 0;
        end
        return !p_valid || !p_beat[30] || any_free;
    endfunction

    // Edge of the model, applied in the order of the rules
    task automatic model_edge(logic [3:0] ready_now, logic valid_now, logic [39:0] data_now);
        int state0 = slot_state[0];
        int state1 = slot_state[1];
        bit any_free = (state0 == FREE) || (state1 == FREE);
        bit ready_now_expected = expected_ready(state0, state1);
        int credit_before [0:3];
        longint e;

        edge_count++;
        e = edge_count;
        for (int x = 0; x < 4; x++) begin
            credit_before[x] = credit[x];
        end

        // Transfers to the lanes
        for (int x = 0; x < 4; x++) begin
            if (queue[x].size() > 0 && ready_now[x]) begin
                void'(queue[x].pop_front());
                credit[x]--;
                bytes_out++;
            end
        end

        // Row issue
        if (e >= next_issue) begin
            bit candidate = reading;
            if (!reading && order.size() > 0) begin
                candidate = 1;
            end
            if (candidate) begin
                int slot = reading ? read_burst_slot : order[0];
                burst_t b = slot_burst[slot];
                int lane0 = reading ? read_lane0 : lane_base;
                int group = reading ? read_group : 0;
                int row = reading ? read_row : 0;
                int width = (b.depth - 4 * group > 4) ? 4 : b.depth - 4 * group;
                bit ok = 1;
                for (int i = 0; i < width; i++) begin
                    if (credit_before[(lane0 + 4 * group + i) % 4] >= 4) begin
                        ok = 0;
                    end
                end
                if (ok) begin
                    int base = row * b.depth + 4 * group;
                    int word0 = base / 4;
                    int word1 = (base + width - 1) / 4;
                    int reads = 0;
                    int k;
                    if (!reading) begin
                        began = 1;
                        began_entry = {b.depth[7:0], b.fault[1:0], b.tag[6:0], b.channel[5:0]};
                        void'(order.pop_front());
                        reading = 1;
                        read_burst_slot = slot;
                        read_lane0 = lane_base;
                        lane_base = (lane_base + b.depth) % 4;
                        read_group = 0;
                        read_row = 0;
                        kept = -1;
                        slot_state[slot] = READ;
                    end
                    if (word0 != kept) begin
                        reads++;
                    end
                    if (word1 != word0 && word1 != kept) begin
                        reads++;
                    end
                    k = (reads > 1) ? reads : 1;
                    kept = word1;
                    rows_issued++;
                    if (reads == 2) begin
                        two_read_rows++;
                    end
                    if (reads == 0) begin
                        zero_read_rows++;
                    end
                    for (int i = 0; i < width; i++) begin
                        entry_t entry;
                        int address = base + i;
                        logic [11:0] symbol = (address < b.received) ? memory[slot][address] : 12'd0;
                        logic first = (row == 0);
                        logic last = (row == b.length - 1);
                        entry.lane = (read_lane0 + 4 * group + i) % 4;
                        entry.edge_number = e + k + 1;
                        entry.fields = {first ? b.trials[1:0] : 2'd0, first ? b.t[4:0] : 5'd0,
                                        first ? b.length[7:0] : 8'd0, last, first, symbol};
                        flight.push_back(entry);
                        credit[entry.lane]++;
                    end
                    next_issue = e + k;
                    read_row++;
                    if (read_row == b.length) begin
                        read_row = 0;
                        read_group++;
                    end
                    if (4 * read_group >= b.depth) begin
                        reading = 0;
                        if (k == 1) begin
                            slot_state[slot] = FREE;
                        end else begin
                            free_edge[slot] = e + k - 1;
                        end
                    end
                end
            end
        end

        // Bytes entering the queues
        while (flight.size() > 0 && flight[0].edge_number == e) begin
            entry_t entry = flight.pop_front();
            queue[entry.lane].push_back(entry.fields);
            if (queue[entry.lane].size() > 4) begin
                $error("model queue of lane %0d over four entries", entry.lane);
            end
        end

        // Input processing
        if (p_valid) begin
            logic first = p_beat[30];
            logic last = p_beat[31];
            bit processed = !first || any_free;
            if (!processed) begin
                stalled_first++;
            end else begin
                logic [11:0] symbols [0:1];
                int carried = (!last || p_beat[32]) ? 2 : 1;
                symbols[0] = p_beat[11:0];
                symbols[1] = p_beat[23:12];
                if (first) begin
                    int channel = p_beat[29:24];
                    if (open_active) begin
                        end_burst(open_slot);
                        open_active = 0;
                    end
                    if (channel < 48 && table_on[channel]) begin
                        burst_t b;
                        open_slot = (state0 == FREE) ? 0 : 1;
                        b.length = table_length[channel];
                        b.t = table_t[channel];
                        b.depth = table_depth[channel];
                        b.trials = table_trials[channel];
                        b.channel = channel;
                        b.tag = p_beat[39:33];
                        b.bytes = 0;
                        b.received = 0;
                        b.fault = 0;
                        slot_burst[open_slot] = b;
                        slot_state[open_slot] = OPEN;
                        open_active = 1;
                    end else begin
                        discarded++;
                    end
                end
                if (open_active) begin
                    for (int i = 0; i < carried; i++) begin
                        int b_index = slot_burst[open_slot].bytes;
                        if (b_index < capacity_of(slot_burst[open_slot])) begin
                            memory[open_slot][b_index] = symbols[i];
                        end
                        slot_burst[open_slot].bytes++;
                    end
                    if (last) begin
                        end_burst(open_slot);
                        open_active = 0;
                    end
                end
                p_valid = 0;
            end
        end

        // Port register
        if (valid_now && ready_now_expected) begin
            p_valid = 1;
            p_beat = data_now;
        end

        // Slots freed by a second read
        for (int s = 0; s < 2; s++) begin
            if (free_edge[s] == e) begin
                slot_state[s] = FREE;
                free_edge[s] = -1;
            end
        end
    endtask

    // Checks in the middle of every cycle
    always @(negedge clk) begin
        if (!rst_n) begin
            model_reset();
        end
        if (dmd_ready !== expected_ready(slot_state[0], slot_state[1])) begin
            errors++;
            $error("cycle %0d: dmd_ready %b, expected %b", edge_count, dmd_ready, expected_ready(slot_state[0], slot_state[1]));
        end
        for (int x = 0; x < 4; x++) begin
            logic [28:0] got;
            logic [28:0] want;
            got = {dsp_trials[2 * x +: 2], dsp_t[5 * x +: 5], dsp_length[8 * x +: 8], dsp_last[x], dsp_first[x],
                   dsp_reliability[4 * x +: 4], dsp_byte[8 * x +: 8]};
            want = (queue[x].size() > 0) ? queue[x][0] : 29'd0;
            if (dsp_valid[x] !== (queue[x].size() > 0) || got !== want) begin
                errors++;
                $error("cycle %0d lane %0d: dsp valid %b fields %h, expected %b %h", edge_count, x, dsp_valid[x], got,
                       queue[x].size() > 0, want);
            end
        end
        if (errors >= ERROR_LIMIT) begin
            $display("BENCH FAIL: %0d mismatches", errors);
            $finish;
        end
    end

    always @(posedge clk) begin
        if (rst_n) begin
            logic begin_now;
            logic [22:0] entry_now;
            begin_now = burst_begin;
            entry_now = {burst_depth, burst_fault, burst_tag, burst_channel};
            began = 0;
            model_edge(dsp_ready, dmd_valid, dmd_data);
            if (begin_now !== began || (began && entry_now !== began_entry)) begin
                errors++;
                $error("edge %0d: burst entry %b %h, expected %b %h", edge_count, begin_now, entry_now, began, began_entry);
            end
        end else begin
            model_reset();
            edge_count++;
        end
    end

    // Stimulus
    int ready_percent = 100;
    int valid_percent = 100;

    always @(posedge clk) begin
        for (int x = 0; x < 4; x++) begin
            dsp_ready[x] <= ($urandom_range(99) < ready_percent);
        end
    end

    // Inputs change only mid-cycle
    task automatic send_beat(logic [39:0] beat);
        @(negedge clk);
        dmd_data = beat;
        dmd_valid = 1'b1;
        while (!dmd_ready) begin
            @(negedge clk);
        end
        if ($urandom_range(99) >= valid_percent) begin
            @(negedge clk);
            dmd_valid = 1'b0;
            repeat ($urandom_range(3)) @(negedge clk);
        end
    endtask

    task automatic send_burst(int channel, int bytes, bit open_end);
        int sent = 0;
        logic [6:0] tag = $urandom;
        while (sent < bytes || sent == 0) begin
            logic [39:0] beat;
            logic last = !open_end && (sent + 2 >= bytes);
            logic byte1 = !(last && (bytes - sent == 1));
            beat = {tag, byte1, last, sent == 0, channel[5:0], 24'(32'($urandom))};
            send_beat(beat);
            sent += 2;
        end
    endtask

    task automatic configure_random(int channel, int largest);
        int t;
        int n;
        int depth;
        do begin
            t = $urandom_range(16, 1);
            n = $urandom_range(255, 2 * t + 1);
            depth = $urandom_range(9, 1);
            if ($urandom_range(3) == 0) begin
                depth = $urandom_range(40, 1);
            end
        end while (depth * n > largest);
        table_length[channel] = n;
        table_t[channel] = t;
        table_depth[channel] = depth;
        table_trials[channel] = $urandom_range(3);
        table_on[channel] = 1'b1;
    endtask

    task automatic traffic(int bursts);
        for (int index = 0; index < bursts; index++) begin
            int channel = $urandom_range(47);
            int size;
            int bytes;
            int choice = $urandom_range(15);
            if ($urandom_range(19) == 0) begin
                channel = $urandom_range(63, 48);
            end
            size = (channel < 48 && table_on[channel]) ? table_length[channel] * table_depth[channel] : 40;
            case (choice)
                0: bytes = $urandom_range(4, 1);
                1: bytes = $urandom_range(size, 1);
                2: bytes = size + $urandom_range(9, 1);
                3: bytes = size - 1;
                default: bytes = size;
            endcase
            if (bytes < 1) begin
                bytes = 1;
            end
            send_burst(channel, bytes, $urandom_range(9) == 0);
            if ($urandom_range(9) == 0) begin
                send_beat({7'd0, 1'b1, 1'b0, 1'b0, 6'd1, 24'(32'($urandom))});
            end
            if ($urandom_range(29) == 0) begin
                @(posedge clk);
                configure_random($urandom_range(47), 2000);
            end
        end
    endtask

    initial begin
        for (int c = 0; c < 64; c++) begin
            table_on[c] = 1'b0;
            table_length[c] = 0;
            table_t[c] = 0;
            table_depth[c] = 0;
            table_trials[c] = 0;
        end
        for (int c = 0; c < 48; c++) begin
            if (c % 11 != 5) begin
                configure_random(c, (c < 4) ? 8192 : 1200);
            end
        end
        table_depth[0] = 1;
        table_length[0] = 3;
        table_t[0] = 1;
        table_depth[1] = 1;
        table_length[1] = 4;
        table_t[1] = 1;
        table_depth[2] = 32;
        table_length[2] = 255;
        table_t[2] = 16;
        table_depth[3] = 5;
        table_length[3] = 255;
        table_t[3] = 16;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;

        // Every lane ready, full rate
        traffic(60);

        $display("phase end: edge %0d bursts %0d bytes in %0d out %0d", edge_count, bursts_ended, bytes_expected, bytes_out);

        // Random lane and source stalls
        ready_percent = 60;
        valid_percent = 70;
        traffic(150);

        $display("phase end: edge %0d bursts %0d bytes in %0d out %0d", edge_count, bursts_ended, bytes_expected, bytes_out);

        // Lanes mostly stalled, so credits and slots run out
        ready_percent = 15;
        valid_percent = 100;
        traffic(60);

        $display("phase end: edge %0d bursts %0d bytes in %0d out %0d", edge_count, bursts_ended, bytes_expected, bytes_out);

        // Reset in mid-traffic, then traffic at once
        ready_percent = 70;
        fork
            traffic(40);
            begin
                repeat ($urandom_range(3000, 500)) @(posedge clk);
                // Reset moves just after an edge, away from both sampling points
                @(posedge clk);
                #2;
                rst_n = 1'b0;
                repeat (3) @(posedge clk);
                #2;
                rst_n = 1'b1;
            end
        join
        ready_percent = 100;
        traffic(20);

        $display("phase end: edge %0d bursts %0d bytes in %0d out %0d", edge_count, bursts_ended, bytes_expected, bytes_out);

        // An open burst ended by a one-beat burst, both ending at one edge
        for (int index = 0; index < 20; index++) begin
            int channel = $urandom_range(47);
            ready_percent = (index < 10) ? 100 : 30;
            while (!table_on[channel]) begin
                channel = $urandom_range(47);
            end
            send_burst(channel, $urandom_range(30, 3), 1);
            send_burst(channel, $urandom_range(2, 1), 0);
        end

        @(negedge clk);
        dmd_valid = 1'b0;
        ready_percent = 100;
        for (int wait_cycles = 0; wait_cycles < 1000000; wait_cycles++) begin
            @(posedge clk);
            if (!reading && order.size() == 0 && flight.size() == 0 && !p_valid) begin
                break;
            end
        end
        repeat (10) @(posedge clk);
        for (int x = 0; x < 4; x++) begin
            if (queue[x].size() != 0 || flight.size() != 0) begin
                errors++;
                $display("edge %0d rows %0d bytes %0d slot %0d group %0d row %0d depth %0d length %0d next_issue %0d flight head edge %0d rst_n %b dsp_ready %b", edge_count, rows_issued, bytes_out, read_burst_slot, read_group, read_row, slot_burst[read_burst_slot].depth, slot_burst[read_burst_slot].length, next_issue,
                         (flight.size() > 0) ? flight[0].edge_number : -1, rst_n, dsp_ready);
                $error("traffic left in the model at the end: lane %0d queue %0d flight %0d credit %0d reading %0d order %0d ready %0d",
                       x, queue[x].size(), flight.size(), credit[x], reading, order.size(), ready_percent);
            end
        end
        $display("edges %0d, bursts ended %0d, discarded %0d, rows %0d (two reads %0d, none %0d), bytes to lanes %0d, first beats held %0d",
                 edge_count, bursts_ended, discarded, rows_issued, two_read_rows, zero_read_rows, bytes_out, stalled_first);
        if (errors == 0 && bursts_ended > 200 && two_read_rows > 0 && zero_read_rows > 0 && stalled_first > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d mismatches", errors);
        end
        $finish;
    end

    initial begin
        #200ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
