// Deinterleaver: reads each waiting burst row by row and hands one byte of
// every row to each lane of the group. The next row is prepared one issue
// ahead and issues from registers as soon as its lanes have credit. A row
// reads only the words that differ from the word kept from the row before,
// and its bytes reach the dispatch queues two cycles after its last read.
module fec_deinterleave (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [1:0]  slot_waiting,
    input  wire        waiting_head,
    input  wire [15:0] slot_length,
    input  wire [9:0]  slot_t,
    input  wire [15:0] slot_depth,
    input  wire [3:0]  slot_trials,
    input  wire [11:0] slot_channel,
    input  wire [13:0] slot_tag,
    input  wire [27:0] slot_received,
    input  wire [3:0]  slot_fault,
    output wire [1:0]  slot_start,
    output wire [1:0]  slot_release,

    input  wire [3:0]  lane_credit,
    output wire [3:0]  issue_lanes,

    input  wire        burst_room,
    output wire        burst_begin,
    output wire [5:0]  burst_channel,
    output wire [6:0]  burst_tag,
    output wire [1:0]  burst_fault,
    output wire [7:0]  burst_depth,

    output wire        read_enable,
    output wire        read_slot,
    output wire [10:0] read_address,
    input  wire [47:0] read_data,
    input  wire        read_fresh,

    output wire [3:0]  push_lanes,
    output wire [47:0] push_symbols,
    output wire        push_first,
    output wire        push_last,
    output wire [7:0]  push_length,
    output wire [4:0]  push_t,
    output wire [1:0]  push_trials
);

    // Next row
    reg        row_valid;
    reg [12:0] row_base;
    reg [7:0]  row_index;
    reg [7:0]  row_group;
    reg [2:0]  row_width;
    reg [10:0] row_word0;
    reg [10:0] row_word1;
    reg        row_read0;
    reg        row_two;
    reg        row_first;
    reg        row_last;
    reg        row_final;

    // Burst being read
    reg       current_slot;
    reg [1:0] current_lane;
    reg [1:0] next_lane;

    // Issued row, until its last read
    reg        issued_valid;
    reg        issued_second;
    reg [10:0] issued_address;
    reg        issued_final;
    reg        issued_slot;
    reg        issued_read;
    reg        issued_single;
    reg [3:0]  issued_lanes;
    reg [11:0] issued_select;
    reg [3:0]  issued_zero;
    reg        issued_first;
    reg        issued_last;

    // Row in alignment
    reg        aligned_valid;
    reg        aligned_slot;
    reg        aligned_read;
    reg        aligned_single;
    reg [3:0]  aligned_lanes;
    reg [11:0] aligned_select;
    reg [3:0]  aligned_zero;
    reg        aligned_first;
    reg        aligned_last;

    reg [47:0] kept_data;

    // Row source
    // Without a prepared row, the first row of the waiting burst is formed
    // here directly, so that it can issue at the edge after the burst ends.
    wire head_waiting = waiting_head ? slot_waiting[1] : slot_waiting[0];
    wire begin_candidate = ~row_valid & head_waiting & burst_room;

    wire        source_slot = row_valid ? current_slot : waiting_head;
    wire [7:0]  source_length = source_slot ? slot_length[15:8] : slot_length[7:0];
    wire [7:0]  source_depth = source_slot ? slot_depth[15:8] : slot_depth[7:0];
    wire [13:0] source_received = source_slot ? slot_received[27:14] : slot_received[13:0];

    wire [2:0] first_width = (source_depth > 8'd3) ? 3'd4 : source_depth[2:0];

    wire [12:0] source_base = row_valid ? row_base : 13'd0;
    wire [7:0]  source_index = row_valid ? row_index : 8'd0;
    wire [7:0]  source_group = row_valid ? row_group : 8'd0;
    wire [2:0]  source_width = row_valid ? row_width : first_width;
    wire [10:0] source_word0 = row_valid ? row_word0 : 11'd0;
    wire [10:0] source_word1 = row_valid ? row_word1 : 11'd0;
    wire        source_read0 = row_valid ? row_read0 : 1'b1;
    wire        source_two = row_valid & row_two;
    wire        source_first = row_valid ? row_first : 1'b1;
    wire        source_last = row_valid & row_last;
    wire        source_final = row_valid & row_final;
    wire [1:0]  source_lane = row_valid ? current_lane : next_lane;

    // Lanes of the row
    wire [1:0] position0 = 2'd0 - source_lane;
    wire [1:0] position1 = 2'd1 - source_lane;
    wire [1:0] position2 = 2'd2 - source_lane;
    wire [1:0] position3 = 2'd3 - source_lane;

    wire [3:0] row_lanes;
    assign row_lanes[0] = {1'b0, position0} < source_width;
    assign row_lanes[1] = {1'b0, position1} < source_width;
    assign row_lanes[2] = {1'b0, position2} < source_width;
    assign row_lanes[3] = {1'b0, position3} < source_width;

    // Issue
    wire busy = issued_second;
    wire credit_ok = &(lane_credit | ~row_lanes);
    wire go = ~busy & (row_valid | begin_candidate) & credit_ok;
    wire go_begin = go & ~row_valid;
    wire needs_second = source_read0 & source_two;

    assign issue_lanes = go ? row_lanes : 4'b0000;

    assign read_enable = busy | (go & (source_read0 | source_two));
    assign read_slot = busy ? issued_slot : source_slot;
    assign read_address = busy ? issued_address : (source_read0 ? source_word0 : source_word1);

    // Slot hand-over
    wire release_now = (go & source_final & ~needs_second) | (busy & issued_final);
    wire release_slot = busy ? issued_slot : source_slot;

    assign slot_release[0] = release_now & ~release_slot;
    assign slot_release[1] = release_now & release_slot;

    assign slot_start[0] = go_begin & ~waiting_head;
    assign slot_start[1] = go_begin & waiting_head;

    assign burst_begin = go_begin;
    assign burst_channel = waiting_head ? slot_channel[11:6] : slot_channel[5:0];
    assign burst_tag = waiting_head ? slot_tag[13:7] : slot_tag[6:0];
    assign burst_fault = waiting_head ? slot_fault[3:2] : slot_fault[1:0];
    assign burst_depth = waiting_head ? slot_depth[15:8] : slot_depth[7:0];

    // Following row
    wire [8:0]  group_next = {1'b0, source_group} + 9'd4;
    wire        group_more = group_next < {1'b0, source_depth};
    wire [13:0] base_step = {1'b0, source_base} + {6'd0, source_depth};
    wire [8:0]  group_left = {1'b0, source_depth} - group_next;
    wire [2:0]  group_width = (group_left > 9'd3) ? 3'd4 : group_left[2:0];

    wire [12:0] base_next = source_last ? {4'd0, group_next} : base_step[12:0];
    wire [7:0]  index_next = source_last ? 8'd0 : source_index + 8'd1;
    wire [7:0]  group_index_next = source_last ? group_next[7:0] : source_group;
    wire [2:0]  width_next = source_last ? group_width : source_width;
    wire [3:0]  span_next = {2'd0, base_next[1:0]} + {1'b0, width_next};
    wire        two_next = span_next > 4'd4;
    wire [10:0] word0_next = base_next[12:2];
    wire [10:0] word1_next = word0_next + {10'd0, two_next};
    wire        last_next = ~source_last & (index_next == source_length - 8'd1);
    wire        final_next = last_next & ~group_more;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_valid <= 1'b0;
            row_base <= 13'd0;
            row_index <= 8'd0;
            row_group <= 8'd0;
            row_width <= 3'd0;
            row_word0 <= 11'd0;
            row_word1 <= 11'd0;
            row_read0 <= 1'b0;
            row_two <= 1'b0;
            row_first <= 1'b0;
            row_last <= 1'b0;
            row_final <= 1'b0;
        end else if (go) begin
            row_valid <= ~source_final;
            row_base <= base_next;
            row_index <= index_next;
            row_group <= group_index_next;
            row_width <= width_next;
            row_word0 <= word0_next;
            row_word1 <= word1_next;
            row_read0 <= word0_next != source_word1;
            row_two <= two_next;
            row_first <= source_last;
            row_last <= last_next;
            row_final <= final_next;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_slot <= 1'b0;
            current_lane <= 2'd0;
            next_lane <= 2'd0;
        end else if (go_begin) begin
            current_slot <= waiting_head;
            current_lane <= next_lane;
            next_lane <= next_lane + source_depth[1:0];
        end
    end

    // Byte positions and zero fill
    wire [14:0] remaining = {1'b0, source_received} - {2'd0, source_base};
    wire        remaining_small = remaining[14] | (remaining[13:2] == 12'd0);

    wire [11:0] row_select;
    assign row_select[2:0] = {1'b0, source_base[1:0]} + {1'b0, position0};
    assign row_select[5:3] = {1'b0, source_base[1:0]} + {1'b0, position1};
    assign row_select[8:6] = {1'b0, source_base[1:0]} + {1'b0, position2};
    assign row_select[11:9] = {1'b0, source_base[1:0]} + {1'b0, position3};

    wire [3:0] row_zero;
    assign row_zero[0] = remaining_small & (remaining[14] | (remaining[1:0] <= position0));
    assign row_zero[1] = remaining_small & (remaining[14] | (remaining[1:0] <= position1));
    assign row_zero[2] = remaining_small & (remaining[14] | (remaining[1:0] <= position2));
    assign row_zero[3] = remaining_small & (remaining[14] | (remaining[1:0] <= position3));

    // Issue stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issued_valid <= 1'b0;
            issued_second <= 1'b0;
            issued_address <= 11'd0;
            issued_final <= 1'b0;
            issued_slot <= 1'b0;
            issued_read <= 1'b0;
            issued_single <= 1'b0;
            issued_lanes <= 4'd0;
            issued_select <= 12'd0;
            issued_zero <= 4'd0;
            issued_first <= 1'b0;
            issued_last <= 1'b0;
        end else if (go) begin
            issued_valid <= 1'b1;
            issued_second <= needs_second;
            issued_address <= source_word1;
            issued_final <= source_final;
            issued_slot <= source_slot;
            issued_read <= source_read0 | source_two;
            issued_single <= ~source_two;
            issued_lanes <= row_lanes;
            issued_select <= row_select;
            issued_zero <= row_zero;
            issued_first <= source_first;
            issued_last <= source_last;
        end else if (busy) begin
            issued_second <= 1'b0;
        end else begin
            issued_valid <= 1'b0;
        end
    end

    // Alignment stage
    wire move = issued_valid & ~issued_second;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aligned_valid <= 1'b0;
            aligned_slot <= 1'b0;
            aligned_read <= 1'b0;
            aligned_single <= 1'b0;
            aligned_lanes <= 4'd0;
            aligned_select <= 12'd0;
            aligned_zero <= 4'd0;
            aligned_first <= 1'b0;
            aligned_last <= 1'b0;
        end else begin
            aligned_valid <= move;
            if (move) begin
                aligned_slot <= issued_slot;
                aligned_read <= issued_read;
                aligned_single <= issued_single;
                aligned_lanes <= issued_lanes;
                aligned_select <= issued_select;
                aligned_zero <= issued_zero;
                aligned_first <= issued_first;
                aligned_last <= issued_last;
            end
        end
    end

    always @(posedge clk) begin
        if (read_fresh) begin
            kept_data <= read_data;
        end
    end

    // Byte extraction
    wire [47:0] word_low = (aligned_read & aligned_single) ? read_data : kept_data;
    wire [47:0] word_high = aligned_read ? read_data : kept_data;
    wire [95:0] row_words = {word_high, word_low};

    wire [11:0] symbol0 = row_words[12 * aligned_select[2:0] +: 12];
    wire [11:0] symbol1 = row_words[12 * aligned_select[5:3] +: 12];
    wire [11:0] symbol2 = row_words[12 * aligned_select[8:6] +: 12];
    wire [11:0] symbol3 = row_words[12 * aligned_select[11:9] +: 12];

    assign push_symbols[11:0] = aligned_zero[0] ? 12'd0 : symbol0;
    assign push_symbols[23:12] = aligned_zero[1] ? 12'd0 : symbol1;
    assign push_symbols[35:24] = aligned_zero[2] ? 12'd0 : symbol2;
    assign push_symbols[47:36] = aligned_zero[3] ? 12'd0 : symbol3;

    assign push_lanes = aligned_valid ? aligned_lanes : 4'b0000;
    assign push_first = aligned_first;
    assign push_last = aligned_last;

    // Codeword descriptor, sent with the first byte only
    wire [7:0] aligned_length = aligned_slot ? slot_length[15:8] : slot_length[7:0];
    wire [4:0] aligned_t = aligned_slot ? slot_t[9:5] : slot_t[4:0];
    wire [1:0] aligned_trials = aligned_slot ? slot_trials[3:2] : slot_trials[1:0];

    assign push_length = aligned_first ? aligned_length : 8'd0;
    assign push_t = aligned_first ? aligned_t : 5'd0;
    assign push_trials = aligned_first ? aligned_trials : 2'd0;

endmodule
