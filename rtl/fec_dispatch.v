// Dispatch: one queue and credit count for each lane
module fec_dispatch (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  issue_lanes,
    output wire [3:0]  lane_credit,

    input  wire [3:0]  push_lanes,
    input  wire [47:0] push_symbols,
    input  wire        push_first,
    input  wire        push_last,
    input  wire [7:0]  push_length,
    input  wire [4:0]  push_t,
    input  wire [1:0]  push_trials,

    output wire [3:0]  dsp_valid,
    input  wire [3:0]  dsp_ready,
    output wire [31:0] dsp_byte,
    output wire [15:0] dsp_reliability,
    output wire [3:0]  dsp_first,
    output wire [3:0]  dsp_last,
    output wire [31:0] dsp_length,
    output wire [19:0] dsp_t,
    output wire [7:0]  dsp_trials
);

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : queue
            fec_dispatch_queue u_queue (
                .clk             (clk),
                .rst_n           (rst_n),
                .issue           (issue_lanes[lane]),
                .credit          (lane_credit[lane]),
                .push            (push_lanes[lane]),
                .push_symbol     (push_symbols[12 * lane +: 12]),
                .push_first      (push_first),
                .push_last       (push_last),
                .push_length     (push_length),
                .push_t          (push_t),
                .push_trials     (push_trials),
                .dsp_valid       (dsp_valid[lane]),
                .dsp_ready       (dsp_ready[lane]),
                .dsp_byte        (dsp_byte[8 * lane +: 8]),
                .dsp_reliability (dsp_reliability[4 * lane +: 4]),
                .dsp_first       (dsp_first[lane]),
                .dsp_last        (dsp_last[lane]),
                .dsp_length      (dsp_length[8 * lane +: 8]),
                .dsp_t           (dsp_t[5 * lane +: 5]),
                .dsp_trials      (dsp_trials[2 * lane +: 2])
            );
        end
    endgenerate

endmodule
