// Decode lane: receive, key equation, search and readout around one 256x48 memory
`include "fec_defs.vh"

module fec_lane #(
    parameter integer CHIEN_POSITIONS = `FEC_CHIEN_POSITIONS
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [1:0]  scan_in,
    output wire [1:0]  scan_out,

    input  wire        dsp_valid,
    output wire        dsp_ready,
    input  wire [7:0]  dsp_byte,
    input  wire [3:0]  dsp_reliability,
    input  wire        dsp_first,
    input  wire        dsp_last,
    input  wire [7:0]  dsp_length,
    input  wire [4:0]  dsp_t,
    input  wire [1:0]  dsp_trials,

    output wire        col_valid,
    input  wire        col_ready,
    output wire [31:0] col_data,
    output wire [1:0]  col_count,
    output wire        col_last,
    output wire [13:0] col_status
);

    localparam integer TRIALS_MAX = `FEC_TRIALS_MAX(CHIEN_POSITIONS);

    // Chains are stitched in the layout
    assign scan_out = 2'b00;

    wire         byte_valid;
    wire         byte_first;
    wire [7:0]   byte_value;
    wire [3:0]   byte_reliability;
    wire [7:0]   receive_length;
    wire         hold;
    wire         write_enable;
    wire [7:0]   write_address;
    wire [31:0]  write_data;
    wire [3:0]   write_mask;
    wire         bm_load;
    wire         bm_iterate;
    wire         bm_erasure;
    wire [4:0]   erasure_index;
    wire [4:0]   erasure_count;
    wire [7:0]   decode_length;
    wire [4:0]   decode_parity_half;
    wire         chien_load;
    wire         chien_step;
    wire         final_group;
    wire         success;
    wire [4:0]   error_count;
    wire         codeword_leaving;
    wire         readout_start;
    wire [1:0]   readout_slot;
    wire [7:0]   info_length;
    wire [13:0]  status;
    wire [4:0]   list_count;
    wire [255:0] syndromes;
    wire [7:0]   erasure_locator;
    wire [231:0] locator;
    wire [223:0] evaluator;
    wire [5:0]   length;
    wire [447:0] error_list;
    wire         fetch;
    wire [7:0]   fetch_address;
    wire [47:0]  read_data;

    fec_lane_control #(
        .TRIALS_MAX (TRIALS_MAX)
    ) u_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .dsp_valid          (dsp_valid),
        .dsp_ready          (dsp_ready),
        .dsp_byte           (dsp_byte),
        .dsp_reliability    (dsp_reliability),
        .dsp_first          (dsp_first),
        .dsp_last           (dsp_last),
        .dsp_length         (dsp_length),
        .dsp_t              (dsp_t),
        .dsp_trials         (dsp_trials),
        .byte_valid         (byte_valid),
        .byte_first         (byte_first),
        .byte_value         (byte_value),
        .byte_reliability   (byte_reliability),
        .receive_length     (receive_length),
        .hold               (hold),
        .write_enable       (write_enable),
        .write_address      (write_address),
        .write_data         (write_data),
        .write_mask         (write_mask),
        .bm_load            (bm_load),
        .bm_iterate         (bm_iterate),
        .bm_erasure         (bm_erasure),
        .erasure_index      (erasure_index),
        .erasure_count      (erasure_count),
        .decode_length      (decode_length),
        .decode_parity_half (decode_parity_half),
        .chien_load         (chien_load),
        .chien_step         (chien_step),
        .final_group        (final_group),
        .success            (success),
        .error_count        (error_count),
        .codeword_leaving   (codeword_leaving),
        .readout_start      (readout_start),
        .readout_slot       (readout_slot),
        .info_length        (info_length),
        .status             (status),
        .list_count         (list_count)
    );

    fec_syndrome u_syndrome (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .byte_valid (byte_valid),
        .byte_first (byte_first),
        .byte_value (byte_value),
        .hold       (hold),
        .syndromes  (syndromes)
    );

    fec_ranker u_ranker (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .byte_valid      (byte_valid),
        .byte_first      (byte_first),
        .reliability     (byte_reliability),
        .code_length     (receive_length),
        .hold            (hold),
        .erasure_index   (erasure_index),
        .erasure_locator (erasure_locator)
    );

    fec_berlekamp u_berlekamp (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .load            (bm_load),
        .iterate         (bm_iterate),
        .erasure         (bm_erasure),
        .erasure_locator (erasure_locator),
        .erasure_count   (erasure_count),
        .syndromes       (syndromes),
        .locator         (locator),
        .evaluator       (evaluator),
        .length          (length)
    );

    fec_chien_forney #(
        .POSITIONS (CHIEN_POSITIONS)
    ) u_chien_forney (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .load          (chien_load),
        .step          (chien_step),
        .locator       (locator),
        .evaluator     (evaluator),
        .length        (length),
        .code_length   (decode_length),
        .parity_half   (decode_parity_half),
        .erasure_count (erasure_count),
        .final_group   (final_group),
        .success       (success),
        .error_count   (error_count),
        .error_list    (error_list)
    );

    fec_correct u_correct (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .start            (readout_start),
        .slot             (readout_slot),
        .info_length      (info_length),
        .status_in        (status),
        .list_in          (error_list),
        .list_count       (list_count),
        .write_pending    (write_enable),
        .fetch            (fetch),
        .fetch_address    (fetch_address),
        .read_data        (read_data[31:0]),
        .col_valid        (col_valid),
        .col_ready        (col_ready),
        .col_data         (col_data),
        .col_count        (col_count),
        .col_last         (col_last),
        .col_status       (col_status),
        .codeword_leaving (codeword_leaving)
    );

    // Receive writes take the port first, and only the written bytes are enabled
    wire [47:0] memory_mask = {16'h0000, {8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

    fec_sram_256x48 u_memory (
        .clk        (clk),
        .enable     (write_enable | fetch),
        .write      (write_enable),
        .address    (write_enable ? write_address : fetch_address),
        .write_data ({16'h0000, write_data}),
        .write_mask (memory_mask),
        .read_data  (read_data)
    );

endmodule
