// Cycle model of fec_top at its ports, with the timing of the original 2048x64 burst buffer
`timescale 1ns/1ps

module fec_model
    import fec_model_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        dmd_valid,
    output logic        dmd_ready,
    input  logic [39:0] dmd_data,
    output logic        mac_valid,
    input  logic        mac_ready,
    output logic [31:0] mac_data,
    output logic [32:0] mac_status,
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic        ring_si,
    output logic        ring_so,
    input  logic        ring_shift,
    input  logic        ring_update,
    input  logic        scan_en,
    input  logic [8:0]  scan_in,
    input  logic        test_mode,
    output logic [8:0]  scan_out
);

    localparam int LANES = 4;
    localparam int CHANNELS = 48;
    localparam int SLOT_BYTES = 8192;
    localparam int QUEUE_DEPTH = 4;
    localparam int LANE_CODEWORDS = 4;
    localparam int OUTPUT_BEATS = 2;
    localparam int BURSTS_HELD = 32;
    localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

    typedef struct packed {
        logic       configured;
        logic [7:0] n;
        logic [4:0] t;
        logic [7:0] depth;
        logic [1:0] trials;
    } channel_t;

    typedef struct packed {
        int     serial;
        int     slot;
        int     n;
        int     t;
        int     depth;
        int     trials;
        int     channel;
        int     tag;
        int     count;
        int     received;
        int     fault;
        longint end_edge;
        longint first_codeword;
    } burst_t;

    typedef struct packed {
        longint     enter_edge;
        logic [7:0] value;
        logic [3:0] reliability;
        logic       first;
        logic       last;
        logic [7:0] n;
        logic [4:0] t;
        logic [1:0] trials;
    } dispatch_entry_t;

    typedef struct packed {
        fec_word_t        received;
        fec_reliability_t reliability;
        fec_word_t        corrected;
        fec_result_t      result;
        int               n;
        int               t;
        int               trials;
        int               count;
        bit               complete;
        bit               started;
        bit               reading;
        longint           last_edge;
        longint           finish_edge;
        longint           readout_edge;
        int               beats;
        int               fetched;
    } lane_codeword_t;

    typedef struct packed {
        longint      enter_edge;
        logic [31:0] data;
        logic [1:0]  count;
        logic        last;
        logic [13:0] status;
        logic [2:0]  passes;
    } lane_beat_t;

    typedef struct packed {
        logic [31:0] data;
        logic [32:0] status;
        bit          burst_final;
        int          serial;
        int          codeword;
        int          lane;
        int          n;
        int          t;
        int          depth;
        int          trials;
        int          passes;
    } output_beat_t;

    // Identity of the beat at the head of the output, for the bench's own checks
    output_beat_t head;

    // Time
    longint edge_count;

    // Core reset synchronizer
    logic core_sync1;
    logic core_sync2;
    logic lane_reset_n;
    realtime core_reset_fall;
    realtime core_reset_release;

    // Configuration
    channel_t config_table [CHANNELS];

    // Input stage
    localparam int OPEN_NONE = 0;
    localparam int OPEN_STORED = 1;
    localparam int OPEN_DISCARDED = 2;

    bit          port_full;
    logic [39:0] port_beat;
    int          port_serial;
    int          serial_count;
    int          open_kind;
    burst_t      open_burst;

    // Discard counts, and the values that they have held
    typedef struct {
        realtime    start;
        logic [7:0] discarded;
        logic [7:0] unframed;
    } count_entry_t;

    logic [7:0]   discarded_count;
    logic [7:0]   unframed_count;
    logic [7:0]   discarded_before;
    logic [7:0]   unframed_before;
    count_entry_t count_history [$];
    realtime      last_clk_time;

    // Burst buffer
    localparam int SLOT_FREE = 0;
    localparam int SLOT_WRITING = 1;
    localparam int SLOT_HOLDING = 2;

    logic [11:0] slot_data [2][SLOT_BYTES];
    int          slot_state [2];
    longint      slot_release [2];

    // Deinterleaver
    burst_t read_queue [$];
    bit     reading;
    burst_t current;
    int     group;
    int     row;
    longint next_issue;
    int     kept_word;
    longint global_count;

    // Dispatch
    dispatch_entry_t pending [LANES][$];
    dispatch_entry_t dispatch_queue [LANES][$];

    // Lanes
    lane_codeword_t lane_words [LANES][$];
    lane_beat_t     lane_fetched [LANES][$];
    lane_beat_t     lane_output [LANES][$];
    bit             lane_write_next [LANES];

    // Collect
    burst_t       collect_bursts [$];
    output_beat_t output_queue [$];
    longint       output_count;

    // Cycle values, read at the next edge
    bit slot_free [2];
    bit dsp_valid [LANES];
    bit dsp_ready [LANES];
    bit col_valid [LANES];
    bit col_ready [LANES];
    int credit [LANES];
    int outstanding [LANES];

    assign scan_out = 9'd0;

    // Helpers
    function automatic bit core_active();
        return test_mode ? rst_n : core_sync2;
    endfunction

    // Input stage
    task automatic end_burst();
        int limit;
        if (open_kind == OPEN_STORED) begin
            limit = open_burst.depth * open_burst.n;
            open_burst.received = (open_burst.count < limit) ? open_burst.count : limit;
            open_burst.fault = (open_burst.count < limit) ? 1 : (open_burst.count > limit) ? 2 : 0;
            open_burst.end_edge = edge_count;
            slot_state[open_burst.slot] = SLOT_HOLDING;
            slot_release[open_burst.slot] = NEVER;
            read_queue.push_back(open_burst);
        end
        open_kind = OPEN_NONE;
    endtask

    task automatic store_byte(input logic [7:0] value, input logic [3:0] reliability);
        if (open_burst.count < open_burst.depth * open_burst.n) begin
            slot_data[open_burst.slot][open_burst.count] = {reliability, value};
        end
        open_burst.count++;
    endtask

    task automatic process_beat(input logic [39:0] beat, input int serial, input bit free0);
        int channel;
        bit first;
        bit last;
        first = beat[30];
        last = beat[31];

        if (first) begin
            if (open_kind != OPEN_NONE) begin
                end_burst();
            end
            channel = int'(beat[29:24]);
            if (channel >= CHANNELS || !config_table[channel].configured) begin
                open_kind = OPEN_DISCARDED;
                discarded_count++;
            end else begin
                open_burst = '0;
                open_burst.serial = serial;
                open_burst.slot = free0 ? 0 : 1;
                open_burst.n = int'(config_table[channel].n);
                open_burst.t = int'(config_table[channel].t);
                open_burst.depth = int'(config_table[channel].depth);
                open_burst.trials = int'(config_table[channel].trials);
                open_burst.channel = channel;
                open_burst.tag = int'(beat[39:33]);
                slot_state[open_burst.slot] = SLOT_WRITING;
                open_kind = OPEN_STORED;
            end
        end else if (open_kind == OPEN_NONE) begin
            unframed_count++;
            return;
        end

        if (open_kind == OPEN_STORED) begin
            store_byte(beat[7:0], beat[11:8]);
            if (!last || beat[32]) begin
                store_byte(beat[19:12], beat[23:20]);
            end
        end
        if (last) begin
            end_burst();
        end
    endtask

    // Deinterleaver
    task automatic issue_rows();
        burst_t burst;
        dispatch_entry_t entry;
        int members;
        int first_address;
        int first_word;
        int last_word;
        int reads;
        int cost;
        int lane;
        int address;
        bit start;

        if (edge_count < next_issue) begin
            return;
        end
        start = 1'b0;
        if (reading) begin
            burst = current;
        end else if (read_queue.size() > 0 && read_queue[0].end_edge < edge_count && collect_bursts.size() < BURSTS_HELD) begin
            burst = read_queue[0];
            burst.first_codeword = global_count;
            start = 1'b1;
        end else begin
            return;
        end
        if (start) begin
            group = 0;
            row = 0;
        end

        // credit of every lane in the row
        members = burst.depth - 4*group;
        if (members > 4) begin
            members = 4;
        end
        for (int i = 0; i < members; i++) begin
            lane = int'((burst.first_codeword + i) % LANES);
            if (credit[lane] >= QUEUE_DEPTH) begin
                return;
            end
        end

        if (start) begin
            void'(read_queue.pop_front());
            global_count += burst.depth;
            collect_bursts.push_back(burst);
            kept_word = -1;
            reading = 1'b1;
        end

        // reads against the kept word
        first_address = row * burst.depth + 4*group;
        first_word = first_address / 4;
        last_word = (first_address + members - 1) / 4;
        reads = 0;
        if (first_word != kept_word) begin
            reads++;
        end
        if (last_word != first_word && last_word != kept_word) begin
            reads++;
        end
        cost = (reads > 1) ? reads : 1;
        kept_word = last_word;

        for (int i = 0; i < members; i++) begin
            lane = int'((burst.first_codeword + i) % LANES);
            address = first_address + i;
            entry = '0;
            entry.enter_edge = edge_count + cost + 1;
            if (address < burst.received) begin
                entry.value = slot_data[burst.slot][address][7:0];
                entry.reliability = slot_data[burst.slot][address][11:8];
            end
            entry.first = (row == 0);
            entry.last = (row == burst.n - 1);
            if (row == 0) begin
                entry.n = 8'(burst.n);
                entry.t = 5'(burst.t);
                entry.trials = 2'(burst.trials);
            end
            pending[lane].push_back(entry);
        end
        next_issue = edge_count + cost;

        row++;
        if (row == burst.n) begin
            row = 0;
            group++;
            if (4*group >= burst.depth) begin
                slot_release[burst.slot] = edge_count + cost - 1;
                reading = 1'b0;
            end
        end
        current = burst;
    endtask

    // Lane: receive, decode timing, readout
    task automatic lane_step(input int lane, input bit dsp_transfer, input dispatch_entry_t entry, input bit col_transfer);
        lane_codeword_t word;
        lane_beat_t beat;
        fec_word_t corrected;
        fec_result_t result;
        bit write_now;
        int last_index;
        int waiting;
        int j;
        int k;
        int fetched;

        write_now = lane_write_next[lane];
        lane_write_next[lane] = 1'b0;

        // beat taken by the collector
        if (col_transfer) begin
            beat = lane_output[lane].pop_front();
            if (beat.last) begin
                void'(lane_words[lane].pop_front());
            end
        end

        // byte from the dispatch queue
        if (dsp_transfer) begin
            if (entry.first) begin
                word = '0;
                word.n = int'(entry.n);
                word.t = int'(entry.t);
                word.trials = int'(entry.trials);
                word.last_edge = NEVER;
                word.finish_edge = NEVER;
                word.readout_edge = NEVER;
                lane_words[lane].push_back(word);
            end
            last_index = lane_words[lane].size() - 1;
            j = lane_words[lane][last_index].count;
            lane_words[lane][last_index].received[8*j +: 8] = entry.value;
            lane_words[lane][last_index].reliability[4*j +: 4] = entry.reliability;
            lane_words[lane][last_index].count = j + 1;
            if (j % 4 == 3 || entry.last) begin
                lane_write_next[lane] = 1'b1;
            end
            if (entry.last) begin
                word = lane_words[lane][last_index];
                result = rs_decode(word.received, word.reliability, word.n, word.t, word.trials, corrected);
                k = word.n - 2*word.t;
                lane_words[lane][last_index].corrected = corrected;
                lane_words[lane][last_index].result = result;
                lane_words[lane][last_index].beats = (k + 3) / 4;
                lane_words[lane][last_index].complete = 1'b1;
                lane_words[lane][last_index].last_edge = edge_count;
            end
        end

        // start of decoding
        waiting = -1;
        for (int i = 0; i < lane_words[lane].size(); i++) begin
            if (waiting < 0 && !lane_words[lane][i].started) begin
                waiting = i;
            end
        end
        if (waiting >= 0 && waiting <= 1) begin
            if (lane_words[lane][waiting].complete && lane_words[lane][waiting].last_edge + 3 <= edge_count
                && (waiting == 0 || lane_words[lane][waiting-1].finish_edge <= edge_count)) begin
                lane_words[lane][waiting].started = 1'b1;
                lane_words[lane][waiting].finish_edge = edge_count
                    + longint'(lane_words[lane][waiting].result.passes_run)
                    * longint'(lane_pass_cycles(lane_words[lane][waiting].n, lane_words[lane][waiting].t));
            end
        end

        // readout
        if (lane_words[lane].size() > 0) begin
            if (lane_words[lane][0].started && !lane_words[lane][0].reading && lane_words[lane][0].finish_edge <= edge_count) begin
                lane_words[lane][0].reading = 1'b1;
                lane_words[lane][0].readout_edge = edge_count;
            end else if (lane_words[lane][0].reading && lane_words[lane][0].readout_edge < edge_count
                         && lane_words[lane][0].fetched < lane_words[lane][0].beats
                         && !write_now && outstanding[lane] < 4) begin
                k = lane_words[lane][0].n - 2*lane_words[lane][0].t;
                fetched = lane_words[lane][0].fetched;
                beat = '0;
                beat.enter_edge = edge_count + 2;
                for (int b = 0; b < 4; b++) begin
                    if (4*fetched + b < k) begin
                        beat.data[8*b +: 8] = lane_words[lane][0].corrected[8*(4*fetched + b) +: 8];
                    end
                end
                beat.count = 2'(((k - 4*fetched) >= 4 ? 4 : (k - 4*fetched)) - 1);
                beat.last = (fetched == lane_words[lane][0].beats - 1);
                beat.status = beat.last ? lane_status(lane_words[lane][0].result) : 14'd0;
                beat.passes = lane_words[lane][0].result.passes_run;
                lane_words[lane][0].fetched = fetched + 1;
                lane_fetched[lane].push_back(beat);
            end
        end

        // output queue of the lane
        while (lane_fetched[lane].size() > 0 && lane_fetched[lane][0].enter_edge == edge_count) begin
            lane_output[lane].push_back(lane_fetched[lane].pop_front());
        end
    endtask

    // Collect
    task automatic collect_beat(input lane_beat_t beat);
        output_beat_t item;
        burst_t burst;
        int index;
        int codeword;

        index = -1;
        for (int i = 0; i < collect_bursts.size(); i++) begin
            if (index < 0 && output_count >= collect_bursts[i].first_codeword
                && output_count < collect_bursts[i].first_codeword + collect_bursts[i].depth) begin
                index = i;
            end
        end
        if (index < 0) begin
            $error("fec_model: codeword %0d leaves with no burst", output_count);
            return;
        end
        burst = collect_bursts[index];
        codeword = int'(output_count - burst.first_codeword);

        item = '0;
        item.data = beat.data;
        item.lane = int'(output_count % LANES);
        item.status[0] = beat.last;
        item.status[2:1] = beat.count;
        if (beat.last) begin
            item.status[3] = (codeword == burst.depth - 1);
            item.status[5:4] = beat.status[1:0];
            item.status[7:6] = 2'(burst.fault);
            item.status[12:8] = beat.status[6:2];
            item.status[17:13] = beat.status[11:7];
            item.status[19:18] = beat.status[13:12];
            item.status[25:20] = 6'(burst.channel);
            item.status[32:26] = 7'(burst.tag);
            item.burst_final = (codeword == burst.depth - 1);
            output_count++;
        end
        item.serial = burst.serial;
        item.codeword = codeword;
        item.n = burst.n;
        item.t = burst.t;
        item.depth = burst.depth;
        item.trials = burst.trials;
        item.passes = int'(beat.passes);
        output_queue.push_back(item);
    endtask

    // Nothing stored, queued or decoding
    function automatic bit idle();
        bit empty;
        empty = !port_full && open_kind == OPEN_NONE && read_queue.size() == 0 && !reading && output_queue.size() == 0;
        for (int x = 0; x < LANES; x++) begin
            if (pending[x].size() > 0 || dispatch_queue[x].size() > 0 || lane_words[x].size() > 0) begin
                empty = 1'b0;
            end
        end
        return empty;
    endfunction

    // Cycle values and outputs from the state after an edge
    task automatic update_outputs();
        bit active;
        bit partly;
        bit waiting;
        int last_index;

        active = core_active();
        for (int s = 0; s < 2; s++) begin
            if (slot_state[s] == SLOT_HOLDING && slot_release[s] <= edge_count) begin
                slot_state[s] = SLOT_FREE;
            end
            slot_free[s] = (slot_state[s] == SLOT_FREE);
        end
        dmd_ready = active && (!port_full || !(port_beat[30] && !slot_free[0] && !slot_free[1]));

        for (int x = 0; x < LANES; x++) begin
            dsp_valid[x] = dispatch_queue[x].size() > 0;
            credit[x] = dispatch_queue[x].size() + pending[x].size();
            partly = 1'b0;
            waiting = 1'b0;
            last_index = lane_words[x].size() - 1;
            if (last_index >= 0 && !lane_words[x][last_index].complete) begin
                partly = 1'b1;
            end
            for (int i = 0; i < lane_words[x].size(); i++) begin
                if (lane_words[x][i].complete && !lane_words[x][i].started) begin
                    waiting = 1'b1;
                end
            end
            dsp_ready[x] = active && lane_reset_n && (partly || (lane_words[x].size() < LANE_CODEWORDS && !waiting));
            col_valid[x] = lane_output[x].size() > 0;
            col_ready[x] = active && (longint'(x) == output_count % LANES) && output_queue.size() <= OUTPUT_BEATS - 1;
            outstanding[x] = lane_fetched[x].size() + lane_output[x].size();
        end

        if (output_queue.size() > 0) begin
            head = output_queue[0];
            mac_valid = 1'b1;
            mac_data = head.data;
            mac_status = head.status;
        end else begin
            head = '0;
            mac_valid = 1'b0;
            mac_data = 32'd0;
            mac_status = 33'd0;
        end
    endtask

    // A new entry whenever a count changes, kept for 20 us, long enough for any ring window
    task automatic record_counts();
        count_entry_t entry;
        int last;
        last = count_history.size() - 1;
        if (last >= 0 && count_history[last].discarded == discarded_count && count_history[last].unframed == unframed_count) begin
            return;
        end
        entry.start = $realtime;
        entry.discarded = discarded_count;
        entry.unframed = unframed_count;
        count_history.push_back(entry);
        while (count_history.size() > 2 && count_history[1].start < $realtime - 20000.0) begin
            void'(count_history.pop_front());
        end
    endtask

    // Core reset: every unit and the configuration
    task automatic core_reset();
        port_full = 1'b0;
        port_beat = '0;
        open_kind = OPEN_NONE;
        open_burst = '0;
        for (int s = 0; s < 2; s++) begin
            slot_state[s] = SLOT_FREE;
            slot_release[s] = NEVER;
        end
        read_queue.delete();
        reading = 1'b0;
        current = '0;
        group = 0;
        row = 0;
        next_issue = 0;
        kept_word = -1;
        global_count = 0;
        for (int x = 0; x < LANES; x++) begin
            pending[x].delete();
            dispatch_queue[x].delete();
            lane_words[x].delete();
            lane_fetched[x].delete();
            lane_output[x].delete();
            lane_write_next[x] = 1'b0;
        end
        collect_bursts.delete();
        output_queue.delete();
        output_count = 0;
        for (int c = 0; c < CHANNELS; c++) begin
            config_table[c] = '0;
        end
        discarded_count = 8'd0;
        unframed_count = 8'd0;
        discarded_before = 8'd0;
        unframed_before = 8'd0;
        record_counts();
        update_outputs();
    endtask

    // One clk edge, in the order of the specification's rules
    task automatic core_step();
        bit dmd_transfer;
        bit mac_transfer;
        bit dsp_transfer [LANES];
        bit col_transfer [LANES];
        dispatch_entry_t entry [LANES];
        bit processed;
        bit free0;
        bit free1;

        // transfers at this edge, from the cycle before
        dmd_transfer = dmd_valid && dmd_ready;
        mac_transfer = mac_valid && mac_ready;
        for (int x = 0; x < LANES; x++) begin
            dsp_transfer[x] = dsp_valid[x] && dsp_ready[x];
            col_transfer[x] = col_valid[x] && col_ready[x];
            entry[x] = '0;
        end
        free0 = slot_free[0];
        free1 = slot_free[1];

        // input stage
        if (port_full) begin
            processed = !(port_beat[30] && !free0 && !free1);
            if (processed) begin
                process_beat(port_beat, port_serial, free0);
                port_full = 1'b0;
            end
        end
        if (dmd_transfer) begin
            port_full = 1'b1;
            port_beat = dmd_data;
            if (dmd_data[30]) begin
                serial_count++;
            end
            port_serial = serial_count;
        end

        // deinterleaver
        issue_rows();

        // dispatch queues
        for (int x = 0; x < LANES; x++) begin
            if (dsp_transfer[x]) begin
                entry[x] = dispatch_queue[x].pop_front();
            end
            while (pending[x].size() > 0 && pending[x][0].enter_edge == edge_count) begin
                dispatch_queue[x].push_back(pending[x].pop_front());
            end
        end

        // lanes and collector
        if (mac_transfer) begin
            void'(output_queue.pop_front());
            if (head.burst_final) begin
                void'(collect_bursts.pop_front());
            end
        end
        for (int x = 0; x < LANES; x++) begin
            if (col_transfer[x]) begin
                collect_beat(lane_output[x][0]);
            end
            lane_step(x, dsp_transfer[x], entry[x], col_transfer[x]);
        end
    endtask

    // Register ring: segment and command
    // The crossing delay is the design's own within the 5-cycle answer, so these ages only place the
    // model's execution inside that window. The bench looks up a channel while its write is in flight only
    // after it has measured the design's executing edge and handed it in (adopt_execute_edges).
    localparam int RING_REQUEST_AGE = 2;
    localparam int RING_RESPONSE_AGE = 4;
    localparam int RING_IDLE_AGE = 6;
    localparam int RING_ANSWER_LIMIT = 5;

    logic [31:0] ring_segment;
    logic        ring_sync1;
    logic        ring_sync2;
    realtime     ring_period;
    realtime     last_ring_time;
    bit          ring_busy;
    int          ring_age;
    logic [31:0] ring_command;
    realtime     ring_update_time;
    channel_t    ring_old_value;
    bit          ring_request;
    bit          ring_executed;
    bit          ring_cancel;
    logic [31:0] ring_response;
    int          ring_execute_edges;
    longint      ring_update_edge;

    // Outcomes that the specification leaves open, which the bench may adopt
    bit          alternate_valid;
    logic [31:0] alternate_word;
    bit          alternate_sets;
    int          alternate_channel;
    channel_t    alternate_value;
    bit          ambiguous_valid;
    int          ambiguous_channel;
    channel_t    ambiguous_value;

    // A read of channel 63 may take the counts at any clk edge from the update to the latest response,
    // 5 ring cycles after it, so the bench accepts every pair that stood in that window
    bit          count_window_valid;
    realtime     count_window_start;
    realtime     count_window_edge;
    realtime     count_window_cut;

    function automatic logic [31:0] ring_word(input logic [1:0] status, input int channel, input channel_t value);
        return {status, 6'(channel), value.n, value.t, value.depth, value.trials, value.configured};
    endfunction

    function automatic bit write_legal(input logic [31:0] command);
        int n;
        int t;
        int depth;
        int trials;
        n = int'(command[23:16]);
        t = int'(command[15:11]);
        depth = int'(command[10:3]);
        trials = int'(command[2:1]);
        if (int'(command[29:24]) >= CHANNELS) return 1'b0;
        if (t == 0 || t > 16) return 1'b0;
        if (n < 2*t + 1) return 1'b0;
        if (depth == 0) return 1'b0;
        if (depth * n > SLOT_BYTES) return 1'b0;
        if (trials > trials_max()) return 1'b0;
        return 1'b1;
    endfunction

    function automatic channel_t command_value(input logic [31:0] command);
        channel_t value;
        value.configured = 1'b1;
        value.n = command[23:16];
        value.t = command[15:11];
        value.depth = command[10:3];
        value.trials = command[2:1];
        return value;
    endfunction

    function automatic bit count_read(input logic [31:0] command);
        return command[31:30] == 2'd2 && command[29:24] == 6'd63;
    endfunction

    function automatic logic [31:0] count_word(input logic [7:0] discarded, input logic [7:0] unframed);
        return {2'd1, 6'd63, discarded, 5'd0, unframed, 3'd0};
    endfunction

    // Response of a command against a given channel value, and the value it leaves
    function automatic logic [31:0] command_response(input logic [31:0] command, input channel_t present, output channel_t updated);
        int channel;
        channel = int'(command[29:24]);
        updated = present;
        if (count_read(command)) begin
            return count_word(discarded_before, unframed_before);
        end
        if (channel >= CHANNELS) begin
            return ring_word(2'd2, channel, '0);
        end
        if (command[31:30] == 2'd1) begin
            if (!write_legal(command)) begin
                return ring_word(2'd2, channel, present);
            end
            updated = command_value(command);
            return ring_word(2'd1, channel, updated);
        end
        return ring_word(2'd1, channel, present);
    endfunction

    function automatic logic [31:0] cancelled_word(input logic [31:0] command);
        return ring_word(2'd3, int'(command[29:24]), '0);
    endfunction

    // Executed on the clk side, at the first clk edge after the request
    task automatic ring_execute();
        channel_t updated;
        int channel;
        channel = int'(ring_command[29:24]);
        ring_executed = 1'b1;
        if (!core_active() || ring_cancel) begin
            ring_response = cancelled_word(ring_command);
            return;
        end
        if (channel < CHANNELS) begin
            ring_response = command_response(ring_command, config_table[channel], updated);
            if (ambiguous_valid && ambiguous_channel == channel) begin
                channel_t other;
                alternate_word = command_response(ring_command, ambiguous_value, other);
                alternate_valid = alternate_word != ring_response;
                alternate_sets = 1'b1;
                alternate_channel = channel;
                alternate_value = other;
                ambiguous_valid = 1'b0;
            end
            config_table[channel] = updated;
        end else begin
            ring_response = command_response(ring_command, '0, updated);
        end
    endtask

    // A core reset near the update edge: done or cancelled, with the configuration that follows
    task automatic ring_race();
        realtime reset_end;
        realtime window_start;
        realtime window_end;
        channel_t updated;
        channel_t present;
        int channel;
        bit done;

        channel = int'(ring_command[29:24]);
        reset_end = core_active() ? core_reset_release : $realtime + 1.0e6;
        window_start = ring_update_time - 5 * ring_period;
        window_end = ring_update_time + RING_IDLE_AGE * ring_period;
        if (core_reset_fall > window_end || reset_end < window_start || core_reset_fall < 0) begin
            return;
        end
        if (core_reset_fall <= ring_update_time && reset_end >= ring_update_time) begin
            return;
        end
        done = ring_response[31:30] != 2'd3;
        present = (core_reset_fall > ring_update_time) ? ring_old_value : channel_t'('0);
        if (channel >= CHANNELS) present = '0;
        alternate_word = done ? cancelled_word(ring_command) : command_response(ring_command, present, updated);
        alternate_valid = 1'b1;
        alternate_sets = channel < CHANNELS;
        alternate_channel = channel;
        if (done || core_reset_fall > ring_update_time) begin
            alternate_value = '0;
        end else begin
            alternate_value = updated;
        end
    endtask

    task automatic ring_step();
        if (ring_busy) begin
            ring_age++;
            if (ring_age == RING_REQUEST_AGE && ring_execute_edges == 0) begin
                ring_request = 1'b1;
            end
            if (ring_age == RING_ANSWER_LIMIT) begin
                count_window_edge = last_clk_time;
            end
            if (ring_age == RING_RESPONSE_AGE) begin
                if (!ring_executed) begin
                    ring_response = cancelled_word(ring_command);
                    ring_executed = 1'b1;
                end
                ring_segment = ring_response;
            end
            if (ring_age == RING_IDLE_AGE) begin
                ring_race();
                ring_busy = 1'b0;
            end
        end else if (ring_update && !ring_shift && (ring_segment[31:30] == 2'd1 || ring_segment[31:30] == 2'd2)) begin
            ring_busy = 1'b1;
            ring_age = 0;
            ring_command = ring_segment;
            ring_update_time = $realtime;
            ring_update_edge = edge_count;
            ring_old_value = (int'(ring_segment[29:24]) < CHANNELS) ? config_table[int'(ring_segment[29:24])] : channel_t'('0);
            ring_request = 1'b0;
            ring_executed = 1'b0;
            ring_cancel = !core_active();
            alternate_valid = 1'b0;
            alternate_sets = 1'b0;
            count_window_valid = count_read(ring_segment);
            count_window_start = $realtime;
            count_window_edge = -1.0;
            count_window_cut = -1.0;
        end
        if (ring_shift) begin
            ring_segment = {ring_segment[30:0], ring_si};
        end
    endtask

    // Whether a pair of counts stood just before some clk edge of the window. Entry i stands from its
    // start to the next entry's start. A core reset in the window ends it, because a read that has not
    // executed by then is cancelled.
    function automatic bit counts_held(input logic [7:0] discarded, input logic [7:0] unframed);
        realtime limit;
        bit held;
        limit = (count_window_edge >= 0.0) ? count_window_edge : last_clk_time;
        if (count_window_cut >= 0.0 && count_window_cut < limit) begin
            limit = count_window_cut;
        end
        held = 1'b0;
        for (int i = 0; i < count_history.size(); i++) begin
            if (count_history[i].start < limit
                && (i == count_history.size() - 1 || count_history[i+1].start > count_window_start)
                && count_history[i].discarded == discarded && count_history[i].unframed == unframed) begin
                held = 1'b1;
            end
        end
        return held;
    endfunction

    // Executing edge as clk edges after the update edge, which the bench measures on a read of 63.
    // Zero returns to the model's own ages.
    function automatic void adopt_execute_edges(input int edges);
        ring_execute_edges = edges;
    endfunction

    // The bench hands in every response it shifts out. An open outcome is adopted when the design chose it.
    function automatic bit ring_check(input logic [31:0] expected, input logic [31:0] observed);
        bit matched;
        bit done_allowed;
        if (count_window_valid && expected[29:24] == 6'd63 && observed[31:30] == 2'd1) begin
            done_allowed = expected[31:30] == 2'd1 || (alternate_valid && alternate_word[31:30] == 2'd1);
            matched = done_allowed && observed == count_word(observed[23:16], observed[10:3])
                      && counts_held(observed[23:16], observed[10:3]);
        end else begin
            matched = (observed == expected);
            if (!matched && alternate_valid && observed == alternate_word) begin
                matched = 1'b1;
                if (alternate_sets) begin
                    config_table[alternate_channel] = alternate_value;
                end
            end
        end
        alternate_valid = 1'b0;
        alternate_sets = 1'b0;
        count_window_valid = 1'b0;
        return matched;
    endfunction

    // Ring clock domain
    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ring_sync1 <= 1'b0;
            ring_sync2 <= 1'b0;
        end else begin
            if (last_ring_time > 0) begin
                ring_period = $realtime - last_ring_time;
            end
            last_ring_time = $realtime;
            if (test_mode || ring_sync2) begin
                ring_step();
            end
            ring_sync2 <= ring_sync1;
            ring_sync1 <= 1'b1;
        end
    end

    // Ring reset clears the segment and the handshake. A write in flight lands whole or not at all.
    always @(negedge ring_rst_n) begin
        ring_segment = 32'd0;
        if (ring_busy && ring_age <= 4 && ring_command[31:30] == 2'd1 && !ring_cancel && int'(ring_command[29:24]) < CHANNELS
            && write_legal(ring_command)) begin
            ambiguous_valid = 1'b1;
            ambiguous_channel = int'(ring_command[29:24]);
            if (ring_executed) begin
                ambiguous_value = ring_old_value;
            end else begin
                ambiguous_value = command_value(ring_command);
            end
        end
        ring_busy = 1'b0;
        ring_request = 1'b0;
        ring_executed = 1'b1;
        alternate_valid = 1'b0;
        alternate_sets = 1'b0;
        count_window_valid = 1'b0;
    end

    assign ring_so = ring_segment[31];

    // Core clock domain
    always @(posedge clk) begin
        edge_count++;
        last_clk_time = $realtime;
        discarded_before = discarded_count;
        unframed_before = unframed_count;
        // The lanes take the synchronized reset, which rises just after the edge that releases the core
        lane_reset_n = core_active();
        if (!rst_n) begin
            core_sync1 = 1'b0;
            core_sync2 = 1'b0;
        end else begin
            if (core_active()) begin
                core_step();
            end
            if (!core_sync2 && core_sync1) begin
                core_reset_release = $realtime;
            end
            core_sync2 = core_sync1;
            core_sync1 = 1'b1;
        end
        if (ring_request && !ring_executed) begin
            ring_execute();
        end
        if (ring_busy && !ring_executed && ring_execute_edges > 0 && edge_count == ring_update_edge + ring_execute_edges) begin
            ring_execute();
        end
        record_counts();
        update_outputs();
    end

    always @(negedge rst_n) begin
        core_sync1 = 1'b0;
        core_sync2 = 1'b0;
        lane_reset_n = 1'b0;
        core_reset_fall = $realtime;
        if (ring_busy && !ring_executed) begin
            ring_cancel = 1'b1;
        end
        if (count_window_valid && count_window_cut < 0.0) begin
            count_window_cut = $realtime;
        end
        ambiguous_valid = 1'b0;
        core_reset();
    end

    initial begin
        edge_count = 0;
        serial_count = 0;
        port_serial = 0;
        ring_period = 50.0;
        last_ring_time = 0;
        core_sync1 = 1'b0;
        core_sync2 = 1'b0;
        lane_reset_n = 1'b0;
        core_reset_fall = -1.0;
        core_reset_release = -1.0;
        ring_segment = 32'd0;
        ring_sync1 = 1'b0;
        ring_sync2 = 1'b0;
        ring_busy = 1'b0;
        ring_age = 0;
        ring_command = 32'd0;
        ring_request = 1'b0;
        ring_executed = 1'b1;
        ring_cancel = 1'b0;
        ring_response = 32'd0;
        ring_execute_edges = 0;
        ring_update_edge = 0;
        alternate_valid = 1'b0;
        alternate_sets = 1'b0;
        ambiguous_valid = 1'b0;
        count_window_valid = 1'b0;
        last_clk_time = 0.0;
        head = '0;
        core_reset();
    end

endmodule
