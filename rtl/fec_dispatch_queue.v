// Dispatch queue of one lane: four entries, oldest in entry 0
module fec_dispatch_queue (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        issue,
    output wire        credit,

    input  wire        push,
    input  wire [11:0] push_symbol,
    input  wire        push_first,
    input  wire        push_last,
    input  wire [7:0]  push_length,
    input  wire [4:0]  push_t,
    input  wire [1:0]  push_trials,

    output wire        dsp_valid,
    input  wire        dsp_ready,
    output wire [7:0]  dsp_byte,
    output wire [3:0]  dsp_reliability,
    output wire        dsp_first,
    output wire        dsp_last,
    output wire [7:0]  dsp_length,
    output wire [4:0]  dsp_t,
    output wire [1:0]  dsp_trials
);

    // Entries
    // Empty entries are kept at zero. The dsp_ fields then come straight from
    // the head flops and are zero when the queue is empty.
    reg [28:0] entry0;
    reg [28:0] entry1;
    reg [28:0] entry2;
    reg [28:0] entry3;
    reg [3:0]  filled;

    wire [28:0] incoming = {push_trials, push_t, push_length, push_last, push_first, push_symbol};

    wire pop = filled[0] & dsp_ready;

    wire [3:0] kept = pop ? {1'b0, filled[3:1]} : filled;
    wire [3:0] target = push ? (kept ^ {kept[2:0], 1'b1}) : 4'b0000;

    wire [28:0] shifted0 = pop ? entry1 : entry0;
    wire [28:0] shifted1 = pop ? entry2 : entry1;
    wire [28:0] shifted2 = pop ? entry3 : entry2;
    wire [28:0] shifted3 = pop ? 29'd0 : entry3;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry0 <= 29'd0;
            entry1 <= 29'd0;
            entry2 <= 29'd0;
            entry3 <= 29'd0;
            filled <= 4'b0000;
        end else begin
            entry0 <= target[0] ? incoming : shifted0;
            entry1 <= target[1] ? incoming : shifted1;
            entry2 <= target[2] ? incoming : shifted2;
            entry3 <= target[3] ? incoming : shifted3;
            filled <= kept | target;
        end
    end

    assign dsp_valid = filled[0];
    assign dsp_byte = entry0[7:0];
    assign dsp_reliability = entry0[11:8];
    assign dsp_first = entry0[12];
    assign dsp_last = entry0[13];
    assign dsp_length = entry0[21:14];
    assign dsp_t = entry0[26:22];
    assign dsp_trials = entry0[28:27];

    // Credit count
    reg [2:0] credit_count;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit_count <= 3'd0;
        end else if (issue & ~pop) begin
            credit_count <= credit_count + 3'd1;
        end else if (pop & ~issue) begin
            credit_count <= credit_count - 3'd1;
        end
    end

    assign credit = ~credit_count[2];

endmodule
