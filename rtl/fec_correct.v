// Readout of a decoded codeword, one word a cycle, corrected from its error list on the
// way to the four-beat output queue. The list arrives from the search highest position
// first, so we walk it from its last entry and look at four entries a beat, which covers
// a word with every byte in error. A beat is fetched when no receive write takes the
// memory and fewer than four beats are outstanding, and it is queued two edges later.
module fec_correct (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         start,
    input  wire [1:0]   slot,
    input  wire [7:0]   info_length,
    input  wire [13:0]  status_in,
    input  wire [447:0] list_in,
    input  wire [4:0]   list_count,

    input  wire         write_pending,
    output wire         fetch,
    output wire [7:0]   fetch_address,
    input  wire [31:0]  read_data,

    output reg          col_valid,
    input  wire         col_ready,
    output wire [31:0]  col_data,
    output wire [1:0]   col_count,
    output wire         col_last,
    output wire [13:0]  col_status,
    output wire         codeword_leaving
);

    localparam integer CAPACITY = 28;
    localparam integer DEPTH = 4;

    // Codeword under readout
    wire list_clk;

    fec_clock_gate u_list_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (list_clk)
    );

    reg  [15:0] list_entry [0:CAPACITY-1];
    reg  [13:0] status;
    reg  [7:0]  length;
    reg  [6:0]  beat_total;

    wire [8:0] length_rounded = {1'b0, info_length} + 9'd3;

    integer i;

    always @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < CAPACITY; i = i + 1) begin
                list_entry[i] <= 16'h0000;
            end
            status <= 14'd0;
            length <= 8'd0;
            beat_total <= 7'd0;
        end else begin
            for (i = 0; i < CAPACITY; i = i + 1) begin
                list_entry[i] <= list_in[i*16 +: 16];
            end
            status <= status_in;
            length <= info_length;
            beat_total <= length_rounded[8:2];
        end
    end

    // Fetch
    reg  [6:0] beat_index;
    reg  [2:0] outstanding;

    wire transfer = col_valid && col_ready;

    assign fetch = (beat_index != beat_total) && !write_pending && (outstanding < 3'd4);
    assign fetch_address = {slot, beat_index[5:0]};
    assign codeword_leaving = transfer && col_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_index <= 7'd0;
            outstanding <= 3'd0;
        end else begin
            if (start) begin
                beat_index <= 7'd0;
            end else if (fetch) begin
                beat_index <= beat_index + 7'd1;
            end
            outstanding <= outstanding + {2'b00, fetch} - {2'b00, transfer};
        end
    end

    // Beat read at the last edge
    reg        fetched_valid;
    reg  [5:0] fetched_word;
    reg        fetched_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetched_valid <= 1'b0;
            fetched_word <= 6'd0;
            fetched_last <= 1'b0;
        end else begin
            fetched_valid <= fetch;
            fetched_word <= beat_index[5:0];
            fetched_last <= (beat_index == beat_total - 7'd1);
        end
    end

    // Error list window
    reg  [4:0] remaining;
    reg  [4:0] window_index [0:3];
    reg  [15:0] window [0:3];
    reg  [3:0] window_match;
    reg        window_prefix;
    reg  [4:0] remaining_next;
    reg  [31:0] correction;
    integer w;
    integer b;

    // Entries of one word sit together, so the matches form a prefix of the window.
    // Each byte lane has its own compare, because Yosys writes a variable part-select
    // as a select at a negative offset, which Verilator reads as offset zero.
    always @(*) begin
        correction = 32'h00000000;
        window_prefix = 1'b1;
        remaining_next = remaining;
        for (w = 0; w < 4; w = w + 1) begin
            window_index[w] = remaining - 5'd1 - w[4:0];
            window[w] = list_entry[window_index[w]];
            window_match[w] = window_prefix && (remaining > w) && (window[w][15:10] == fetched_word);
            window_prefix = window_match[w];
            if (window_match[w]) begin
                remaining_next = window_index[w];
            end
            for (b = 0; b < 4; b = b + 1) begin
                if (window_match[w] && (window[w][9:8] == b[1:0])) begin
                    correction[b*8 +: 8] = window[w][7:0];
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 5'd0;
        end else if (start) begin
            remaining <= list_count;
        end else if (fetched_valid) begin
            remaining <= remaining_next;
        end
    end

    // Beat with its correction
    reg        beat_valid;
    reg  [31:0] beat_data;
    reg  [31:0] beat_correction;
    reg        beat_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            beat_data <= 32'h00000000;
            beat_correction <= 32'h00000000;
            beat_last <= 1'b0;
        end else begin
            beat_valid <= fetched_valid;
            beat_data <= read_data;
            beat_correction <= correction;
            beat_last <= fetched_last;
        end
    end

    wire [1:0] last_count = length[1:0] - 2'd1;
    wire [1:0] push_count = beat_last ? last_count : 2'd3;
    wire [31:0] lane_mask = {{8{push_count == 2'd3}}, {8{push_count[1]}}, {8{push_count != 2'd0}}, 8'hff};
    wire [48:0] push_entry = {beat_last ? status : 14'd0, beat_last, push_count, (beat_data ^ beat_correction) & lane_mask};

    // Output queue, oldest beat in place 0, which drives the col_ ports
    reg  [48:0] queue [0:DEPTH-1];
    reg  [2:0]  queue_count;

    wire [2:0] write_place = transfer ? queue_count - 3'd1 : queue_count;
    wire [2:0] queue_next_count = queue_count + {2'b00, beat_valid} - {2'b00, transfer};

    // Empty places are held at zero, so the ports read zero while col_valid is low
    wire [48:0] queue_above [0:DEPTH-1];

    genvar place;
    generate
        for (place = 0; place < DEPTH - 1; place = place + 1) begin : g_above
            assign queue_above[place] = queue[place + 1];
        end
    endgenerate

    assign queue_above[DEPTH - 1] = 49'd0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                queue[i] <= 49'd0;
            end
            queue_count <= 3'd0;
            col_valid <= 1'b0;
        end else begin
            for (i = 0; i < DEPTH; i = i + 1) begin
                if (beat_valid && (write_place == i)) begin
                    queue[i] <= push_entry;
                end else if (transfer) begin
                    queue[i] <= queue_above[i];
                end
            end
            queue_count <= queue_next_count;
            col_valid <= (queue_next_count != 3'd0);
        end
    end

    assign col_data = queue[0][31:0];
    assign col_count = queue[0][33:32];
    assign col_last = queue[0][34];
    assign col_status = queue[0][48:35];

endmodule
