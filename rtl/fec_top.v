// Upstream burst decoder: burst buffer, four decode lanes and the ring
module fec_top (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        dmd_valid,
    output wire        dmd_ready,
    input  wire [39:0] dmd_data,

    output wire        mac_valid,
    input  wire        mac_ready,
    output wire [31:0] mac_data,
    output wire [32:0] mac_status,

    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_si,
    output wire        ring_so,
    input  wire        ring_shift,
    input  wire        ring_update,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [8:0]  scan_in,
    output wire [8:0]  scan_out
);

    // Resets
    wire core_rst_n;
    wire ring_node_rst_n;

    fec_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    fec_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_node_rst_n)
    );

    // Configuration and ring
    wire [5:0]  lookup_channel;
    wire        lookup_configured;
    wire [7:0]  lookup_length;
    wire [4:0]  lookup_t;
    wire [7:0]  lookup_depth;
    wire [1:0]  lookup_trials;

    wire [7:0]  discarded_count;
    wire [7:0]  unframed_count;

    wire        ring_request;
    wire [30:0] ring_command;
    wire        ring_acknowledge;
    wire [24:0] ring_response;

    fec_config u_config (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .lookup_channel    (lookup_channel),
        .lookup_configured (lookup_configured),
        .lookup_length     (lookup_length),
        .lookup_t          (lookup_t),
        .lookup_depth      (lookup_depth),
        .lookup_trials     (lookup_trials),
        .discarded_count   (discarded_count),
        .unframed_count    (unframed_count),
        .ring_alive        (ring_node_rst_n),
        .request           (ring_request),
        .command           (ring_command),
        .acknowledge       (ring_acknowledge),
        .response          (ring_response)
    );

    fec_ring_node u_ring_node (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_node_rst_n),
        .ring_si     (ring_si),
        .ring_so     (ring_so),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .core_alive  (core_rst_n),
        .request     (ring_request),
        .command     (ring_command),
        .acknowledge (ring_acknowledge),
        .response    (ring_response)
    );

    // Input stage
    wire [1:0]  write_enable;
    wire [10:0] write_address0;
    wire [10:0] write_address1;
    wire [47:0] write_data0;
    wire [47:0] write_data1;

    wire [1:0]  slot_start;
    wire [1:0]  slot_release;
    wire [1:0]  slot_waiting;
    wire        waiting_head;
    wire [15:0] slot_length;
    wire [9:0]  slot_t;
    wire [15:0] slot_depth;
    wire [3:0]  slot_trials;
    wire [11:0] slot_channel;
    wire [13:0] slot_tag;
    wire [27:0] slot_received;
    wire [3:0]  slot_fault;

    fec_input u_input (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .dmd_valid         (dmd_valid),
        .dmd_ready         (dmd_ready),
        .dmd_data          (dmd_data),
        .lookup_channel    (lookup_channel),
        .lookup_configured (lookup_configured),
        .lookup_length     (lookup_length),
        .lookup_t          (lookup_t),
        .lookup_depth      (lookup_depth),
        .lookup_trials     (lookup_trials),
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
        .slot_fault        (slot_fault),
        .discarded_count   (discarded_count),
        .unframed_count    (unframed_count)
    );

    // Burst buffer
    wire        read_enable;
    wire        read_slot;
    wire [10:0] read_address;
    wire [47:0] read_data;
    wire        read_fresh;

    fec_burst_buffer u_buffer (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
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

    // Deinterleaver
    wire [3:0]  lane_credit;
    wire [3:0]  issue_lanes;
    wire        burst_room;
    wire        burst_begin;
    wire [5:0]  burst_channel;
    wire [6:0]  burst_tag;
    wire [1:0]  burst_fault;
    wire [7:0]  burst_depth;

    wire [3:0]  push_lanes;
    wire [47:0] push_symbols;
    wire        push_first;
    wire        push_last;
    wire [7:0]  push_length;
    wire [4:0]  push_t;
    wire [1:0]  push_trials;

    fec_deinterleave u_deinterleave (
        .clk           (clk),
        .rst_n         (core_rst_n),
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
        .burst_room    (burst_room),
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

    // Dispatch
    wire [3:0]  dsp_valid;
    wire [3:0]  dsp_ready;
    wire [31:0] dsp_byte;
    wire [15:0] dsp_reliability;
    wire [3:0]  dsp_first;
    wire [3:0]  dsp_last;
    wire [31:0] dsp_length;
    wire [19:0] dsp_t;
    wire [7:0]  dsp_trials;

    fec_dispatch u_dispatch (
        .clk             (clk),
        .rst_n           (core_rst_n),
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

    // Lanes
    wire [3:0]   col_valid;
    wire [3:0]   col_ready;
    wire [127:0] col_data;
    wire [7:0]   col_count;
    wire [3:0]   col_last;
    wire [55:0]  col_status;

    fec_lane u_lane0 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[1:0]),
        .scan_out        (scan_out[1:0]),
        .dsp_valid       (dsp_valid[0]),
        .dsp_ready       (dsp_ready[0]),
        .dsp_byte        (dsp_byte[7:0]),
        .dsp_reliability (dsp_reliability[3:0]),
        .dsp_first       (dsp_first[0]),
        .dsp_last        (dsp_last[0]),
        .dsp_length      (dsp_length[7:0]),
        .dsp_t           (dsp_t[4:0]),
        .dsp_trials      (dsp_trials[1:0]),
        .col_valid       (col_valid[0]),
        .col_ready       (col_ready[0]),
        .col_data        (col_data[31:0]),
        .col_count       (col_count[1:0]),
        .col_last        (col_last[0]),
        .col_status      (col_status[13:0])
    );

    fec_lane u_lane1 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[3:2]),
        .scan_out        (scan_out[3:2]),
        .dsp_valid       (dsp_valid[1]),
        .dsp_ready       (dsp_ready[1]),
        .dsp_byte        (dsp_byte[15:8]),
        .dsp_reliability (dsp_reliability[7:4]),
        .dsp_first       (dsp_first[1]),
        .dsp_last        (dsp_last[1]),
        .dsp_length      (dsp_length[15:8]),
        .dsp_t           (dsp_t[9:5]),
        .dsp_trials      (dsp_trials[3:2]),
        .col_valid       (col_valid[1]),
        .col_ready       (col_ready[1]),
        .col_data        (col_data[63:32]),
        .col_count       (col_count[3:2]),
        .col_last        (col_last[1]),
        .col_status      (col_status[27:14])
    );

    fec_lane u_lane2 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:4]),
        .scan_out        (scan_out[5:4]),
        .dsp_valid       (dsp_valid[2]),
        .dsp_ready       (dsp_ready[2]),
        .dsp_byte        (dsp_byte[23:16]),
        .dsp_reliability (dsp_reliability[11:8]),
        .dsp_first       (dsp_first[2]),
        .dsp_last        (dsp_last[2]),
        .dsp_length      (dsp_length[23:16]),
        .dsp_t           (dsp_t[14:10]),
        .dsp_trials      (dsp_trials[5:4]),
        .col_valid       (col_valid[2]),
        .col_ready       (col_ready[2]),
        .col_data        (col_data[95:64]),
        .col_count       (col_count[5:4]),
        .col_last        (col_last[2]),
        .col_status      (col_status[41:28])
    );

    fec_lane u_lane3 (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[7:6]),
        .scan_out        (scan_out[7:6]),
        .dsp_valid       (dsp_valid[3]),
        .dsp_ready       (dsp_ready[3]),
        .dsp_byte        (dsp_byte[31:24]),
        .dsp_reliability (dsp_reliability[15:12]),
        .dsp_first       (dsp_first[3]),
        .dsp_last        (dsp_last[3]),
        .dsp_length      (dsp_length[31:24]),
        .dsp_t           (dsp_t[19:15]),
        .dsp_trials      (dsp_trials[7:6]),
        .col_valid       (col_valid[3]),
        .col_ready       (col_ready[3]),
        .col_data        (col_data[127:96]),
        .col_count       (col_count[7:6]),
        .col_last        (col_last[3]),
        .col_status      (col_status[55:42])
    );

    // Collector
    fec_collect u_collect (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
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

    // The ring clock chain is stitched in the layout
    assign scan_out[8] = 1'b0;

endmodule
