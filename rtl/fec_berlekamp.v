// Errors-and-erasures key equation solver, inversionless Berlekamp-Massey at one
// iteration a cycle. We carry D = Lambda*S mod x^32 next to Lambda, each with a companion
// (E = x*B*S, M = x*B), so every coefficient updates as gamma*own + b*companion and the
// next discrepancy is formed in its own register from the registered D and E. The first
// rho iterations multiply in one erasure factor (1 + X*x) each, and D ends holding Omega.
module fec_berlekamp (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         load,
    input  wire         iterate,
    input  wire         erasure,
    input  wire [7:0]   erasure_locator,
    input  wire [4:0]   erasure_count,
    input  wire [255:0] syndromes,
    output wire [231:0] locator,
    output wire [223:0] evaluator,
    output wire [5:0]   length
);

    localparam integer DELTA_SIZE = 32;
    localparam integer LAMBDA_SIZE = 29;

    wire gated_clk;

    fec_clock_gate u_clock_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (load | iterate),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    reg  [7:0] delta_coefficient [0:DELTA_SIZE-1];
    reg  [7:0] delta_companion [1:DELTA_SIZE-1];
    reg  [7:0] lambda_coefficient [0:LAMBDA_SIZE-1];
    reg  [7:0] lambda_companion [1:LAMBDA_SIZE-1];
    reg  [7:0] gamma;
    reg  [7:0] discrepancy;
    reg  [5:0] length_register;
    reg  [6:0] excess;
    reg  [DELTA_SIZE-1:0] select;

    wire [7:0] broadcast = erasure ? erasure_locator : discrepancy;

    // Length change only on a nonzero discrepancy with 2L <= r + rho
    wire swap = !erasure && (discrepancy != 8'h00) && !excess[6];

    // Update terms
    wire [7:0] delta_scaled [0:DELTA_SIZE-1];
    wire [7:0] delta_added [1:DELTA_SIZE-1];
    wire [7:0] delta_next [0:DELTA_SIZE-1];
    wire [7:0] lambda_scaled [0:LAMBDA_SIZE-1];
    wire [7:0] lambda_added [1:LAMBDA_SIZE-1];
    wire [7:0] lambda_next [0:LAMBDA_SIZE-1];

    genvar index;
    generate
        for (index = 0; index < DELTA_SIZE; index = index + 1) begin : g_delta_scale
            fec_gf_multiplier u_scale (
                .multiplicand (delta_coefficient[index]),
                .multiplier   (gamma),
                .product      (delta_scaled[index])
            );
        end

        for (index = 1; index < DELTA_SIZE; index = index + 1) begin : g_delta_add
            fec_gf_multiplier u_add (
                .multiplicand (delta_companion[index]),
                .multiplier   (broadcast),
                .product      (delta_added[index])
            );
            assign delta_next[index] = delta_scaled[index] ^ delta_added[index];
        end

        for (index = 0; index < LAMBDA_SIZE; index = index + 1) begin : g_lambda_scale
            fec_gf_multiplier u_scale (
                .multiplicand (lambda_coefficient[index]),
                .multiplier   (gamma),
                .product      (lambda_scaled[index])
            );
        end

        for (index = 1; index < LAMBDA_SIZE; index = index + 1) begin : g_lambda_add
            fec_gf_multiplier u_add (
                .multiplicand (lambda_companion[index]),
                .multiplier   (broadcast),
                .product      (lambda_added[index])
            );
            assign lambda_next[index] = lambda_scaled[index] ^ lambda_added[index];
        end
    endgenerate

    assign delta_next[0] = delta_scaled[0];
    assign lambda_next[0] = lambda_scaled[0];

    // Next discrepancy from the registered entries at r + 1
    reg  [7:0] selected_delta;
    reg  [7:0] selected_companion;
    integer select_index;

    always @(*) begin
        selected_delta = 8'h00;
        selected_companion = 8'h00;
        for (select_index = 1; select_index < DELTA_SIZE; select_index = select_index + 1) begin
            selected_delta = selected_delta | ({8{select[select_index]}} & delta_coefficient[select_index]);
            selected_companion = selected_companion | ({8{select[select_index]}} & delta_companion[select_index]);
        end
    end

    wire [7:0] selected_scaled;
    wire [7:0] selected_added;

    fec_gf_multiplier u_select_scale (
        .multiplicand (selected_delta),
        .multiplier   (gamma),
        .product      (selected_scaled)
    );

    fec_gf_multiplier u_select_add (
        .multiplicand (selected_companion),
        .multiplier   (broadcast),
        .product      (selected_added)
    );

    // Discrepancy polynomial and its companion
    integer i;

    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < DELTA_SIZE; i = i + 1) begin
                delta_coefficient[i] <= 8'h00;
            end
            for (i = 1; i < DELTA_SIZE; i = i + 1) begin
                delta_companion[i] <= 8'h00;
            end
        end else if (load) begin
            for (i = 0; i < DELTA_SIZE; i = i + 1) begin
                delta_coefficient[i] <= syndromes[i*8 +: 8];
            end
            for (i = 1; i < DELTA_SIZE; i = i + 1) begin
                delta_companion[i] <= syndromes[(i-1)*8 +: 8];
            end
        end else begin
            for (i = 0; i < DELTA_SIZE; i = i + 1) begin
                delta_coefficient[i] <= delta_next[i];
            end
            delta_companion[1] <= erasure ? delta_next[0] : (swap ? delta_coefficient[0] : 8'h00);
            for (i = 2; i < DELTA_SIZE; i = i + 1) begin
                delta_companion[i] <= erasure ? delta_next[i-1] : (swap ? delta_coefficient[i-1] : delta_companion[i-1]);
            end
        end
    end

    // Errata locator and its companion
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_coefficient[i] <= 8'h00;
            end
            for (i = 1; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_companion[i] <= 8'h00;
            end
        end else if (load) begin
            lambda_coefficient[0] <= 8'h01;
            for (i = 1; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_coefficient[i] <= 8'h00;
            end
            lambda_companion[1] <= 8'h01;
            for (i = 2; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_companion[i] <= 8'h00;
            end
        end else begin
            for (i = 0; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_coefficient[i] <= lambda_next[i];
            end
            lambda_companion[1] <= erasure ? lambda_next[0] : (swap ? lambda_coefficient[0] : 8'h00);
            for (i = 2; i < LAMBDA_SIZE; i = i + 1) begin
                lambda_companion[i] <= erasure ? lambda_next[i-1] : (swap ? lambda_coefficient[i-1] : lambda_companion[i-1]);
            end
        end
    end

    // Scale, discrepancy and length
    always @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            gamma <= 8'h00;
            discrepancy <= 8'h00;
            length_register <= 6'd0;
            excess <= 7'd0;
            select <= {DELTA_SIZE{1'b0}};
        end else if (load) begin
            gamma <= 8'h01;
            discrepancy <= syndromes[7:0];
            length_register <= 6'd0;
            excess <= {2'b00, erasure_count};
            select <= {{(DELTA_SIZE-2){1'b0}}, 2'b10};
        end else begin
            if (swap) begin
                gamma <= discrepancy;
            end
            discrepancy <= selected_scaled ^ selected_added;
            select <= {select[DELTA_SIZE-2:0], 1'b0};
            if (erasure) begin
                length_register <= length_register + 6'd1;
                excess <= excess - 7'd1;
            end else if (swap) begin
                length_register <= length_register + excess[5:0] + 6'd1;
                excess <= ~excess;
            end else begin
                excess <= excess + 7'd1;
            end
        end
    end

    // Results
    generate
        for (index = 0; index < LAMBDA_SIZE; index = index + 1) begin : g_locator_out
            assign locator[index*8 +: 8] = lambda_coefficient[index];
        end

        for (index = 0; index < 28; index = index + 1) begin : g_evaluator_out
            assign evaluator[index*8 +: 8] = delta_coefficient[index];
        end
    endgenerate

    assign length = length_register;

endmodule
