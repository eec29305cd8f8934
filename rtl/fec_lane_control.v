// Lane sequencing: the dsp_ port register, packing into the lane memory, the start of
// decoding and readout, and the passes of each codeword. A codeword starts decoding at
// max(L + 3, F of the one before, O of the one two before) and runs its passes back to
// back, each 2T + ceil(n/P) + 8 cycles long, until one succeeds or the trials run out.
// Readout starts when the codeword is decoded and the one before it has left.
module fec_lane_control #(
    parameter integer TRIALS_MAX = 3
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        dsp_valid,
    output reg         dsp_ready,
    input  wire [7:0]  dsp_byte,
    input  wire [3:0]  dsp_reliability,
    input  wire        dsp_first,
    input  wire        dsp_last,
    input  wire [7:0]  dsp_length,
    input  wire [4:0]  dsp_t,
    input  wire [1:0]  dsp_trials,

    output wire        byte_valid,
    output wire        byte_first,
    output wire [7:0]  byte_value,
    output wire [3:0]  byte_reliability,
    output wire [7:0]  receive_length,
    output wire        hold,

    output wire        write_enable,
    output wire [7:0]  write_address,
    output wire [31:0] write_data,
    output wire [3:0]  write_mask,

    output wire        bm_load,
    output wire        bm_iterate,
    output wire        bm_erasure,
    output wire [4:0]  erasure_index,
    output wire [4:0]  erasure_count,
    output wire [7:0]  decode_length,
    output wire [4:0]  decode_parity_half,
    output wire        chien_load,
    output wire        chien_step,
    input  wire        final_group,
    input  wire        success,
    input  wire [4:0]  error_count,

    input  wire        codeword_leaving,
    output wire        readout_start,
    output reg  [1:0]  readout_slot,
    output wire [7:0]  info_length,
    output wire [13:0] status,
    output wire [4:0]  list_count
);

    localparam [2:0] PHASE_IDLE = 3'd0;
    localparam [2:0] PHASE_LOAD = 3'd1;
    localparam [2:0] PHASE_BM = 3'd2;
    localparam [2:0] PHASE_CHIEN_LOAD = 3'd3;
    localparam [2:0] PHASE_CHIEN = 3'd4;
    localparam [2:0] PHASE_TAIL = 3'd5;

    // The tail fills the pass to 2T + ceil(n/P) + 8 after the last search group
    localparam [7:0] TAIL_LAST = 8'd5;

    // Port register
    reg        input_valid;
    reg  [7:0] input_byte;
    reg  [3:0] input_reliability;
    reg        input_first;
    reg        input_last;
    reg  [7:0] receive_n;
    reg  [4:0] receive_t;
    reg  [1:0] receive_trials;

    wire receive_transfer = dsp_valid && dsp_ready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_byte <= 8'h00;
            input_reliability <= 4'd0;
            input_first <= 1'b0;
            input_last <= 1'b0;
        end else begin
            input_valid <= receive_transfer;
            if (receive_transfer) begin
                input_byte <= dsp_byte;
                input_reliability <= dsp_reliability;
                input_first <= dsp_first;
                input_last <= dsp_last;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            receive_n <= 8'd0;
            receive_t <= 5'd0;
            receive_trials <= 2'd0;
        end else if (receive_transfer && dsp_first) begin
            receive_n <= dsp_length;
            receive_t <= dsp_t;
            receive_trials <= dsp_trials;
        end
    end

    // Packing into words
    reg  [7:0]  next_index;
    reg  [23:0] packed_bytes;
    reg  [1:0]  receive_slot;

    wire [7:0] byte_index = input_first ? 8'd0 : next_index;
    wire [1:0] byte_offset = byte_index[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_index <= 8'd0;
            packed_bytes <= 24'h000000;
            receive_slot <= 2'd0;
        end else if (input_valid) begin
            next_index <= byte_index + 8'd1;
            if (byte_offset == 2'd0) begin
                packed_bytes[7:0] <= input_byte;
            end
            if (byte_offset == 2'd1) begin
                packed_bytes[15:8] <= input_byte;
            end
            if (byte_offset == 2'd2) begin
                packed_bytes[23:16] <= input_byte;
            end
            if (input_last) begin
                receive_slot <= receive_slot + 2'd1;
            end
        end
    end

    assign byte_valid = input_valid;
    assign byte_first = input_first;
    assign byte_value = input_byte;
    assign byte_reliability = input_reliability;
    assign receive_length = receive_n;

    assign write_enable = input_valid && ((byte_offset == 2'd3) || input_last);
    assign write_address = {receive_slot, byte_index[7:2]};
    assign write_data[7:0] = (byte_offset == 2'd0) ? input_byte : packed_bytes[7:0];
    assign write_data[15:8] = (byte_offset == 2'd1) ? input_byte : packed_bytes[15:8];
    assign write_data[23:16] = (byte_offset == 2'd2) ? input_byte : packed_bytes[23:16];
    assign write_data[31:24] = input_byte;
    assign write_mask[0] = 1'b1;
    assign write_mask[1] = (byte_offset != 2'd0);
    assign write_mask[2] = (byte_offset[1] == 1'b1);
    assign write_mask[3] = (byte_offset == 2'd3);

    // Pass sequencing state
    reg  [2:0] phase;
    reg  [7:0] counter;
    reg  [1:0] trial;
    reg  [4:0] rho;
    reg  [7:0] decode_n;
    reg  [4:0] decode_t;
    reg  [1:0] decode_trials;

    // Erasure counts of the trials
    wire [4:0] trial_rho_1 = {1'b0, decode_t[4:1]};
    wire [4:0] trial_rho_2 = decode_t;
    wire [4:0] trial_rho_3 = decode_t + {1'b0, decode_t[4:1]};

    // A trial with the erasure count of the pass before it only occurs with counts
    // of 0 or 1, so the test for those covers both skip rules.
    wire trial_runs_1 = (decode_trials >= 2'd1) && (trial_rho_1 >= 5'd2);
    wire trial_runs_2 = (decode_trials >= 2'd2) && (trial_rho_2 >= 5'd2);
    wire trial_runs_3 = (decode_trials == 2'd3) && (trial_rho_3 >= 5'd2);

    reg        next_exists;
    reg  [1:0] next_trial;
    reg  [4:0] next_rho;

    always @(*) begin
        next_exists = 1'b0;
        next_trial = 2'd0;
        next_rho = 5'd0;
        if ((trial < 2'd1) && trial_runs_1) begin
            next_exists = 1'b1;
            next_trial = 2'd1;
            next_rho = trial_rho_1;
        end else if ((trial < 2'd2) && trial_runs_2) begin
            next_exists = 1'b1;
            next_trial = 2'd2;
            next_rho = trial_rho_2;
        end else if ((trial < 2'd3) && trial_runs_3) begin
            next_exists = 1'b1;
            next_trial = 2'd3;
            next_rho = trial_rho_3;
        end
    end

    wire pass_end = (phase == PHASE_TAIL) && (counter == TAIL_LAST);
    wire finishing = pass_end && (success || !next_exists);
    wire decoder_free = (phase == PHASE_IDLE) || finishing;

    // Codeword bookkeeping
    reg        partial;
    reg        waiting;
    reg  [1:0] wait_age;
    reg  [2:0] held_count;
    reg  [1:0] active_count;
    reg        decoded_pending;
    reg        readout_busy;

    wire first_transfer = receive_transfer && dsp_first;
    wire last_transfer = receive_transfer && dsp_last;

    wire [1:0] active_remaining = active_count - {1'b0, codeword_leaving};
    wire decode_start = waiting && (wait_age == 2'd2) && decoder_free && (active_remaining < 2'd2);

    assign readout_start = (decoded_pending || finishing) && (!readout_busy || codeword_leaving);

    wire       partial_next = receive_transfer ? !dsp_last : partial;
    wire       waiting_next = last_transfer || (waiting && !decode_start);
    wire [2:0] held_next = held_count + {2'b00, first_transfer} - {2'b00, codeword_leaving};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial <= 1'b0;
            waiting <= 1'b0;
            wait_age <= 2'd0;
            held_count <= 3'd0;
            active_count <= 2'd0;
            decoded_pending <= 1'b0;
            readout_busy <= 1'b0;
            readout_slot <= 2'd0;
            dsp_ready <= 1'b0;
        end else begin
            partial <= partial_next;
            waiting <= waiting_next;
            if (last_transfer) begin
                wait_age <= 2'd0;
            end else if (wait_age != 2'd2) begin
                wait_age <= wait_age + 2'd1;
            end
            held_count <= held_next;
            active_count <= active_remaining + {1'b0, decode_start};
            decoded_pending <= (decoded_pending || finishing) && !readout_start;
            readout_busy <= readout_start || (readout_busy && !codeword_leaving);
            if (codeword_leaving) begin
                readout_slot <= readout_slot + 2'd1;
            end
            dsp_ready <= partial_next || ((held_next < 3'd4) && !waiting_next);
        end
    end

    // Clamp to the lane's own limit, which the configuration also enforces
    wire [1:0] limited_trials;

    generate
        if (TRIALS_MAX < 3) begin : g_trial_limit
            assign limited_trials = (receive_trials > TRIALS_MAX) ? TRIALS_MAX[1:0] : receive_trials;
        end else begin : g_trial_pass
            assign limited_trials = receive_trials;
        end
    endgenerate

    // Passes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= PHASE_IDLE;
            counter <= 8'd0;
            trial <= 2'd0;
            rho <= 5'd0;
            decode_n <= 8'd0;
            decode_t <= 5'd0;
            decode_trials <= 2'd0;
        end else if (decode_start) begin
            phase <= PHASE_LOAD;
            counter <= 8'd0;
            trial <= 2'd0;
            rho <= 5'd0;
            decode_n <= receive_n;
            decode_t <= receive_t;
            decode_trials <= limited_trials;
        end else begin
            case (phase)
                PHASE_LOAD: begin
                    phase <= PHASE_BM;
                    counter <= 8'd0;
                end
                PHASE_BM: begin
                    if (counter == {2'b00, decode_t, 1'b0} - 8'd1) begin
                        phase <= PHASE_CHIEN_LOAD;
                    end
                    counter <= counter + 8'd1;
                end
                PHASE_CHIEN_LOAD: begin
                    phase <= PHASE_CHIEN;
                end
                PHASE_CHIEN: begin
                    if (final_group) begin
                        phase <= PHASE_TAIL;
                        counter <= 8'd0;
                    end
                end
                PHASE_TAIL: begin
                    counter <= counter + 8'd1;
                    if (pass_end) begin
                        if (finishing) begin
                            phase <= PHASE_IDLE;
                        end else begin
                            phase <= PHASE_LOAD;
                            trial <= next_trial;
                            rho <= next_rho;
                        end
                    end
                end
                default: begin
                    phase <= PHASE_IDLE;
                end
            endcase
        end
    end

    assign hold = decode_start;
    assign bm_load = (phase == PHASE_LOAD);
    assign bm_iterate = (phase == PHASE_BM);
    assign bm_erasure = (phase == PHASE_BM) && (counter < {3'b000, rho});
    assign erasure_index = counter[4:0];
    assign erasure_count = rho;
    assign decode_length = decode_n;
    assign decode_parity_half = decode_t;
    assign chien_load = (phase == PHASE_CHIEN_LOAD);
    assign chien_step = (phase == PHASE_CHIEN);

    // Status of the last pass, stable from the end of the pass until the next decode starts
    wire [1:0] outcome = !success ? 2'd2 : ((trial == 2'd0) && (error_count == 5'd0)) ? 2'd0 : 2'd1;

    assign status[1:0] = outcome;
    assign status[6:2] = success ? error_count : 5'd0;
    assign status[11:7] = success ? rho : 5'd0;
    assign status[13:12] = trial;
    assign list_count = success ? error_count : 5'd0;
    assign info_length = decode_n - {2'b00, decode_t, 1'b0};

endmodule
