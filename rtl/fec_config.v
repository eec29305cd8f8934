// Channel configuration and the core side of the ring command handshake.
// A request from the ring node is taken once it has been seen low since the
// last reset on either side. The held command is copied, checked in the next
// cycle and executed at one edge, at which the channel write, the response
// and the acknowledge all happen.
`include "fec_defs.vh"

module fec_config (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [5:0]  lookup_channel,
    output wire        lookup_configured,
    output wire [7:0]  lookup_length,
    output wire [4:0]  lookup_t,
    output wire [7:0]  lookup_depth,
    output wire [1:0]  lookup_trials,

    input  wire [7:0]  discarded_count,
    input  wire [7:0]  unframed_count,

    input  wire        ring_alive,
    input  wire        request,
    input  wire [30:0] command,
    output reg         acknowledge,
    output reg  [24:0] response
);

    localparam IDLE = 2'd0;
    localparam CHECK = 2'd1;
    localparam EXECUTE = 2'd2;
    localparam FINISH = 2'd3;

    localparam [1:0] TRIALS_MAX = `FEC_TRIALS_MAX(`FEC_CHIEN_POSITIONS);

    // Crossings from the ring clock
    wire request_seen;
    wire ring_running;

    fec_sync u_request_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (request),
        .data_out (request_seen)
    );

    fec_sync u_ring_reset_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (ring_alive),
        .data_out (ring_running)
    );

    // Handshake
    // Arming waits for ring_running, because both synchronizers leave reset
    // together. From then on request_seen shows the real request, and a low
    // request seen while arming was low after the reset.
    reg [1:0] state;
    reg       armed;

    wire take = (state == IDLE) & armed & request_seen & ring_running;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            armed <= 1'b0;
            acknowledge <= 1'b0;
        end else if (!ring_running) begin
            state <= IDLE;
            armed <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            case (state)
                IDLE: begin
                    if (!request_seen) begin
                        armed <= 1'b1;
                    end
                    if (take) begin
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    state <= EXECUTE;
                end
                EXECUTE: begin
                    state <= FINISH;
                    acknowledge <= 1'b1;
                end
                FINISH: begin
                    if (!request_seen) begin
                        state <= IDLE;
                        acknowledge <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Command copy, loaded only when a request is taken
    reg [30:0] copy;

    always @(posedge clk) begin
        if (take) begin
            copy <= command;
        end
    end

    wire       copy_write = copy[30:29] == 2'd1;
    wire [5:0] copy_channel = copy[28:23];
    wire [7:0] copy_length = copy[22:15];
    wire [4:0] copy_t = copy[14:10];
    wire [7:0] copy_depth = copy[9:2];
    wire [1:0] copy_trials = copy[1:0];

    // Legality
    wire [15:0] copy_size = copy_length * copy_depth;

    wire legal_now = (copy_channel < 6'd48)
                   & (copy_t != 5'd0)
                   & (copy_t <= 5'd16)
                   & ({1'b0, copy_length} >= {3'd0, copy_t, 1'b1})
                   & (copy_depth != 8'd0)
                   & (copy_size <= 16'd8192)
                   & (copy_trials <= TRIALS_MAX);

    reg legal;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            legal <= 1'b0;
        end else if (state == CHECK) begin
            legal <= legal_now;
        end
    end

    wire write_strobe = (state == EXECUTE) & ring_running & copy_write & legal;

    // Channel table
    // Channels 48 to 63 read as zero, which also makes them unconfigured
    wire [23:0] write_fields = {1'b1, copy_trials, copy_depth, copy_t, copy_length};
    wire [24 * 64 - 1:0] table_fields;

    genvar channel;

    generate
        for (channel = 0; channel < 48; channel = channel + 1) begin : entry
            wire channel_clk;
            reg [23:0] fields;

            fec_clock_gate u_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (write_strobe & (copy_channel == channel)),
                .test_enable (scan_en),
                .gated_clk   (channel_clk)
            );

            always @(posedge channel_clk or negedge rst_n) begin
                if (!rst_n) begin
                    fields <= 24'd0;
                end else begin
                    fields <= write_fields;
                end
            end

            assign table_fields[24 * channel +: 24] = fields;
        end
    endgenerate

    assign table_fields[24 * 64 - 1:24 * 48] = {24 * 16{1'b0}};

    // Burst lookup
    wire [23:0] burst_fields = table_fields[24 * lookup_channel +: 24];

    assign lookup_length = burst_fields[7:0];
    assign lookup_t = burst_fields[12:8];
    assign lookup_depth = burst_fields[20:13];
    assign lookup_trials = burst_fields[22:21];
    assign lookup_configured = burst_fields[23];

    // Response, loaded only at the executing edge
    wire [23:0] ring_fields = table_fields[24 * copy_channel +: 24];
    wire        done_write = copy_write & legal;
    wire        counts_read = ~copy_write & (copy_channel == 6'd63);
    wire        refused = copy_write ? ~legal : ((copy_channel >= 6'd48) & ~counts_read);
    wire [23:0] answer_fields = done_write ? write_fields : ring_fields;

    // A read of channel 63 puts the discard counts in the n and depth fields.
    // Its other fields come from the table, which reads zero there.
    wire [7:0]  answer_length = counts_read ? discarded_count : answer_fields[7:0];
    wire [7:0]  answer_depth = counts_read ? unframed_count : answer_fields[20:13];

    // Ring order: n, T, I, trial count, configured
    always @(posedge clk) begin
        if ((state == EXECUTE) & ring_running) begin
            response <= {refused, answer_length, answer_fields[12:8], answer_depth, answer_fields[22:21], answer_fields[23]};
        end
    end

endmodule
