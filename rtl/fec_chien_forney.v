// Chien search and Forney at POSITIONS positions a cycle, with the success rule and
// the error list. We scan from byte n-1 down to byte 0, because byte n-1 has the locator
// alpha^0 for every n, so the coefficients load unscaled and each step is a constant
// matrix per coefficient. A root's magnitude is Omega(x)/Lambda_odd(x) at x = 1/X, in
// three pipeline stages (sums, inverse, product), and nonzero magnitudes are packed
// into the list in scan order, so the list runs from the highest position down.
module fec_chien_forney #(
    parameter integer POSITIONS = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load,
    input  wire         step,
    input  wire [231:0] locator,
    input  wire [223:0] evaluator,
    input  wire [5:0]   length,
    input  wire [7:0]   code_length,
    input  wire [4:0]   parity_half,
    input  wire [4:0]   erasure_count,
    output wire         final_group,
    output reg          success,
    output reg  [4:0]   error_count,
    output wire [447:0] error_list
);

    localparam integer LAMBDA_SIZE = 29;
    localparam integer OMEGA_SIZE = 28;
    localparam integer CAPACITY = 28;

    // Search registers
    wire search_clk;

    fec_clock_gate u_search_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load | step),
        .test_enable (scan_en),
        .gated_clk   (search_clk)
    );

    reg  [7:0] lambda_term [0:LAMBDA_SIZE-1];
    reg  [7:0] omega_term [0:OMEGA_SIZE-1];
    reg  [7:0] remaining;
    reg  [5:0] length_register;
    reg        degree_ok;

    wire [7:0] lambda_stepped [0:LAMBDA_SIZE-1];
    wire [7:0] omega_stepped [0:OMEGA_SIZE-1];

    genvar k;
    genvar p;
    generate
        for (k = 0; k < LAMBDA_SIZE; k = k + 1) begin : g_lambda_step
            fec_gf_constant_multiplier #(.EXPONENT(-k * POSITIONS)) u_step (
                .data_in  (lambda_term[k]),
                .data_out (lambda_stepped[k])
            );
        end

        for (k = 0; k < OMEGA_SIZE; k = k + 1) begin : g_omega_step
            fec_gf_constant_multiplier #(.EXPONENT(-k * POSITIONS)) u_step (
                .data_in  (omega_term[k]),
                .data_out (omega_stepped[k])
            );
        end
    endgenerate

    // Omega keeps only its 2T coefficients below x^2T
    wire [5:0] parity_length = {parity_half, 1'b0};
    wire [7:0] leading_coefficient = (length < LAMBDA_SIZE) ? locator[length*8 +: 8] : 8'h00;

    integer i;

    always @(posedge search_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_term[i] <= 8'h00;
            end
            for (i = 0; i < OMEGA_SIZE; i = i + 1) begin
                omega_term[i] <= 8'h00;
            end
            remaining <= 8'd0;
            length_register <= 6'd0;
            degree_ok <= 1'b0;
        end else if (load) begin
            for (i = 0; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_term[i] <= locator[i*8 +: 8];
            end
            for (i = 0; i < OMEGA_SIZE; i = i + 1) begin
                omega_term[i] <= (i < parity_length) ? evaluator[i*8 +: 8] : 8'h00;
            end
            remaining <= code_length;
            length_register <= length;
            degree_ok <= (leading_coefficient != 8'h00);
        end else begin
            for (i = 0; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_term[i] <= lambda_stepped[i];
            end
            for (i = 0; i < OMEGA_SIZE; i = i + 1) begin
                omega_term[i] <= omega_stepped[i];
            end
            remaining <= remaining - POSITIONS[7:0];
        end
    end

    assign final_group = (remaining <= POSITIONS[7:0]);

    // Evaluation at the group's positions
    wire [7:0] even_sum [0:POSITIONS-1];
    wire [7:0] odd_sum [0:POSITIONS-1];
    wire [7:0] omega_sum [0:POSITIONS-1];

    generate
        for (p = 0; p < POSITIONS; p = p + 1) begin : g_position
            wire [7:0] lambda_product [0:LAMBDA_SIZE-1];
            wire [7:0] omega_product [0:OMEGA_SIZE-1];
            reg  [7:0] even_value;
            reg  [7:0] odd_value;
            reg  [7:0] omega_value;
            integer term;

            for (k = 0; k < LAMBDA_SIZE; k = k + 1) begin : g_lambda
                fec_gf_constant_multiplier #(.EXPONENT(-k * p)) u_offset (
                    .data_in  (lambda_term[k]),
                    .data_out (lambda_product[k])
                );
            end

            for (k = 0; k < OMEGA_SIZE; k = k + 1) begin : g_omega
                fec_gf_constant_multiplier #(.EXPONENT(-k * p)) u_offset (
                    .data_in  (omega_term[k]),
                    .data_out (omega_product[k])
                );
            end

            always @(*) begin
                even_value = 8'h00;
                odd_value = 8'h00;
                omega_value = 8'h00;
                for (term = 0; term < LAMBDA_SIZE; term = term + 2) begin
                    even_value = even_value ^ lambda_product[term];
                end
                for (term = 1; term < LAMBDA_SIZE; term = term + 2) begin
                    odd_value = odd_value ^ lambda_product[term];
                end
                for (term = 0; term < OMEGA_SIZE; term = term + 1) begin
                    omega_value = omega_value ^ omega_product[term];
                end
            end

            assign even_sum[p] = even_value;
            assign odd_sum[p] = odd_value;
            assign omega_sum[p] = omega_value;
        end
    endgenerate

    // Stage 1: sums
    reg  [POSITIONS-1:0] sums_valid;
    reg  [7:0] sums_even [0:POSITIONS-1];
    reg  [7:0] sums_odd [0:POSITIONS-1];
    reg  [7:0] sums_omega [0:POSITIONS-1];
    reg  [7:0] sums_position [0:POSITIONS-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid <= {POSITIONS{1'b0}};
            for (i = 0; i < POSITIONS; i = i + 1) begin
                sums_even[i] <= 8'h00;
                sums_odd[i] <= 8'h00;
                sums_omega[i] <= 8'h00;
                sums_position[i] <= 8'h00;
            end
        end else begin
            for (i = 0; i < POSITIONS; i = i + 1) begin
                sums_valid[i] <= step && (i < remaining);
                sums_even[i] <= even_sum[i];
                sums_odd[i] <= odd_sum[i];
                sums_omega[i] <= omega_sum[i];
                sums_position[i] <= remaining - 8'd1 - i[7:0];
            end
        end
    end

    // Stage 2: roots and inverses
    wire [POSITIONS-1:0] sums_root;
    wire [7:0] odd_inverse [0:POSITIONS-1];

    generate
        for (p = 0; p < POSITIONS; p = p + 1) begin : g_inverse
            assign sums_root[p] = sums_valid[p] && ((sums_even[p] ^ sums_odd[p]) == 8'h00);

            fec_gf_inverse u_inverse (
                .data_in  (sums_odd[p]),
                .data_out (odd_inverse[p])
            );
        end
    endgenerate

    reg  [POSITIONS-1:0] inverse_root;
    reg  [7:0] inverse_value [0:POSITIONS-1];
    reg  [7:0] inverse_omega [0:POSITIONS-1];
    reg  [7:0] inverse_position [0:POSITIONS-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inverse_root <= {POSITIONS{1'b0}};
            for (i = 0; i < POSITIONS; i = i + 1) begin
                inverse_value[i] <= 8'h00;
                inverse_omega[i] <= 8'h00;
                inverse_position[i] <= 8'h00;
            end
        end else begin
            inverse_root <= sums_root;
            for (i = 0; i < POSITIONS; i = i + 1) begin
                inverse_value[i] <= odd_inverse[i];
                inverse_omega[i] <= sums_omega[i];
                inverse_position[i] <= sums_position[i];
            end
        end
    end

    // Stage 3: magnitudes
    wire [7:0] magnitude [0:POSITIONS-1];

    generate
        for (p = 0; p < POSITIONS; p = p + 1) begin : g_magnitude
            fec_gf_multiplier u_forney (
                .multiplicand (inverse_omega[p]),
                .multiplier   (inverse_value[p]),
                .product      (magnitude[p])
            );
        end
    endgenerate

    reg  [POSITIONS-1:0] error_flag;
    reg  [15:0] error_entry [0:POSITIONS-1];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_flag <= {POSITIONS{1'b0}};
            for (i = 0; i < POSITIONS; i = i + 1) begin
                error_entry[i] <= 16'h0000;
            end
        end else begin
            for (i = 0; i < POSITIONS; i = i + 1) begin
                error_flag[i] <= inverse_root[i] && (magnitude[i] != 8'h00);
                error_entry[i] <= {inverse_position[i], magnitude[i]};
            end
        end
    end

    // Root count
    reg  [7:0] root_count;
    reg  [7:0] group_roots;

    always @(*) begin
        group_roots = 8'd0;
        for (i = 0; i < POSITIONS; i = i + 1) begin
            group_roots = group_roots + {7'd0, sums_root[i]};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            root_count <= 8'd0;
        end else if (load) begin
            root_count <= 8'd0;
        end else begin
            root_count <= root_count + group_roots;
        end
    end

    // Success: deg Lambda = L, L roots, 2L - rho <= 2T
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            success <= 1'b0;
        end else begin
            success <= degree_ok
                && (root_count == {2'b00, length_register})
                && ({1'b0, length_register, 1'b0} <= {1'b0, parity_half, 1'b0} + {2'b00, erasure_count});
        end
    end

    // Packing into the list
    // Source p goes to entry count + (flags before p). We route it to lane
    // (count + rank) mod P, so every entry reads a fixed lane and needs only an enable.
    reg  [5:0] flagged_total;
    reg  [3:0] source_lane [0:POSITIONS-1];
    reg  [3:0] rank;
    reg  [3:0] count_phase;
    reg  [15:0] lane_value [0:POSITIONS-1];
    integer q;

    always @(*) begin
        rank = 4'd0;
        for (i = 0; i < POSITIONS; i = i + 1) begin
            source_lane[i] = (count_phase + rank >= POSITIONS) ? count_phase + rank - POSITIONS[3:0] : count_phase + rank;
            rank = rank + {3'd0, error_flag[i]};
        end
        flagged_total = {2'b00, rank};
        for (q = 0; q < POSITIONS; q = q + 1) begin
            lane_value[q] = 16'h0000;
            for (i = 0; i < POSITIONS; i = i + 1) begin
                if (error_flag[i] && (source_lane[i] == q)) begin
                    lane_value[q] = lane_value[q] | error_entry[i];
                end
            end
        end
    end

    wire [5:0] error_total = {1'b0, error_count} + flagged_total;
    wire [3:0] phase_total = count_phase + rank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_count <= 5'd0;
            count_phase <= 4'd0;
        end else if (load) begin
            error_count <= 5'd0;
            count_phase <= 4'd0;
        end else begin
            if (error_total > CAPACITY[5:0]) begin
                error_count <= CAPACITY[4:0];
            end else begin
                error_count <= error_total[4:0];
            end
            count_phase <= (phase_total >= POSITIONS) ? phase_total - POSITIONS[3:0] : phase_total;
        end
    end

    genvar entry;
    generate
        for (entry = 0; entry < CAPACITY; entry = entry + 1) begin : g_entry
            reg  [15:0] entry_value;
            wire write_enable = ({1'b0, error_count} <= entry) && (entry < error_total);
            wire entry_clk;

            fec_clock_gate u_entry_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (write_enable),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entry_value <= 16'h0000;
                end else begin
                    entry_value <= lane_value[entry % POSITIONS];
                end
            end

            assign error_list[entry*16 +: 16] = entry_value;
        end
    endgenerate

endmodule
