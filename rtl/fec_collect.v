// Collector: takes codewords back from the lanes in global order and drives
// the MAC through a two-beat queue Q. The lane of codeword Gout may deliver
// while Q has room for a beat, and each last beat is joined with its burst's
// channel, tag and fault as it enters Q. A burst entry is released with the
// last beat of the burst's last codeword.
module fec_collect (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire         burst_begin,
    input  wire [5:0]   burst_channel,
    input  wire [6:0]   burst_tag,
    input  wire [1:0]   burst_fault,
    input  wire [7:0]   burst_depth,
    output wire         burst_room,

    input  wire [3:0]   col_valid,
    output wire [3:0]   col_ready,
    input  wire [127:0] col_data,
    input  wire [7:0]   col_count,
    input  wire [3:0]   col_last,
    input  wire [55:0]  col_status,

    output wire         mac_valid,
    input  wire         mac_ready,
    output wire [31:0]  mac_data,
    output wire [32:0]  mac_status
);

    // Burst entries
    wire [22:0] head_entry;
    wire        burst_done;

    fec_burst_queue u_bursts (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .write       (burst_begin),
        .write_entry ({burst_depth - 8'd1, burst_fault, burst_tag, burst_channel}),
        .room        (burst_room),
        .retire      (burst_done),
        .head_entry  (head_entry)
    );

    wire [5:0] head_channel = head_entry[5:0];
    wire [6:0] head_tag = head_entry[12:6];
    wire [1:0] head_fault = head_entry[14:13];
    // The entry holds the position of the burst's last codeword (depth - 1),
    // so that the compare below needs no subtractor after the queue's read mux
    wire [7:0] head_last = head_entry[22:15];

    // Output queue Q
    reg [64:0] queue0;
    reg [64:0] queue1;
    reg        filled0;
    reg        filled1;

    // Lane of the next codeword
    reg [1:0] next_codeword;

    wire [3:0] lane_select;
    assign lane_select[0] = next_codeword == 2'd0;
    assign lane_select[1] = next_codeword == 2'd1;
    assign lane_select[2] = next_codeword == 2'd2;
    assign lane_select[3] = next_codeword == 2'd3;

    assign col_ready = filled1 ? 4'b0000 : lane_select;

    wire        beat_valid = |(col_valid & lane_select);
    wire [31:0] beat_data = col_data[32 * next_codeword +: 32];
    wire [1:0]  beat_count = col_count[2 * next_codeword +: 2];
    wire        beat_last = col_last[next_codeword];
    wire [13:0] beat_status = col_status[14 * next_codeword +: 14];

    wire take = beat_valid & ~filled1;
    wire codeword_done = take & beat_last;

    // Position in the head burst
    reg [7:0] burst_codeword;

    wire burst_last = burst_codeword == head_last;

    assign burst_done = codeword_done & burst_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_codeword <= 2'd0;
            burst_codeword <= 8'd0;
        end else if (codeword_done) begin
            next_codeword <= next_codeword + 2'd1;
            burst_codeword <= burst_last ? 8'd0 : burst_codeword + 8'd1;
        end
    end

    // Status word
    wire [32:0] status_last;
    assign status_last[0] = 1'b1;
    assign status_last[2:1] = beat_count;
    assign status_last[3] = burst_last;
    assign status_last[5:4] = beat_status[1:0];
    assign status_last[7:6] = head_fault;
    assign status_last[12:8] = beat_status[6:2];
    assign status_last[17:13] = beat_status[11:7];
    assign status_last[19:18] = beat_status[13:12];
    assign status_last[25:20] = head_channel;
    assign status_last[32:26] = head_tag;

    wire [32:0] status_other = {30'd0, beat_count, 1'b0};
    wire [64:0] incoming = {beat_last ? status_last : status_other, beat_data};

    // Queue update
    // Empty entries are kept at zero, which lets mac_data and mac_status come
    // straight from the head flops.
    wire pop = filled0 & mac_ready;

    wire [64:0] shifted0 = pop ? queue1 : queue0;
    wire        kept0 = pop ? filled1 : filled0;
    wire        kept1 = filled1 & ~pop;

    wire load0 = take & ~kept0;
    wire load1 = take & kept0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue0 <= 65'd0;
            queue1 <= 65'd0;
            filled0 <= 1'b0;
            filled1 <= 1'b0;
        end else begin
            queue0 <= load0 ? incoming : shifted0;
            queue1 <= load1 ? incoming : (kept1 ? queue1 : 65'd0);
            filled0 <= kept0 | take;
            filled1 <= kept1 | load1;
        end
    end

    assign mac_valid = filled0;
    assign mac_data = queue0[31:0];
    assign mac_status = queue0[64:32];

endmodule
