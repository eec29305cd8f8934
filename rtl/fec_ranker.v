// Keeps the 24 least reliable bytes of a codeword sorted by insertion, with a held bank.
// Entries are kept as erasure locators X = alpha^(n-1-j), because that is all the key
// equation needs. A new byte goes behind every entry of equal reliability, which ranks
// the earlier byte as less reliable.
module fec_ranker (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       byte_valid,
    input  wire       byte_first,
    input  wire [3:0] reliability,
    input  wire [7:0] code_length,
    input  wire       hold,
    input  wire [4:0] erasure_index,
    output wire [7:0] erasure_locator
);

    localparam integer SIZE = 24;

    // Locator of the current byte
    wire [7:0] first_locator;
    wire [7:0] current_locator;
    wire [7:0] following_locator;
    reg  [7:0] next_locator;

    fec_gf_alpha_power u_first_locator (
        .exponent (code_length - 8'd1),
        .power    (first_locator)
    );

    assign current_locator = byte_first ? first_locator : next_locator;

    fec_gf_constant_multiplier #(.EXPONENT(-1)) u_locator_step (
        .data_in  (current_locator),
        .data_out (following_locator)
    );

    wire accumulate_clk;
    wire held_clk;

    fec_clock_gate u_accumulate_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (byte_valid),
        .test_enable (scan_en),
        .gated_clk   (accumulate_clk)
    );

    fec_clock_gate u_held_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (hold),
        .test_enable (scan_en),
        .gated_clk   (held_clk)
    );

    reg  [3:0] entry_reliability [0:SIZE-1];
    reg  [7:0] entry_locator [0:SIZE-1];
    reg  [SIZE-1:0] entry_valid;
    reg  [7:0] held_locator [0:SIZE-1];

    // An entry is passed over when it is empty or more reliable than the new byte
    wire [SIZE-1:0] behind;

    genvar index;
    generate
        for (index = 0; index < SIZE; index = index + 1) begin : g_compare
            assign behind[index] = byte_first || !entry_valid[index] || (entry_reliability[index] > reliability);
        end
    endgenerate

    integer i;

    always @(posedge accumulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_locator <= 8'h00;
            entry_valid <= {SIZE{1'b0}};
            for (i = 0; i < SIZE; i = i + 1) begin
                entry_reliability[i] <= 4'd0;
                entry_locator[i] <= 8'h00;
            end
        end else begin
            next_locator <= following_locator;

            // Insertion at the first entry passed over
            if (behind[0]) begin
                entry_reliability[0] <= reliability;
                entry_locator[0] <= current_locator;
                entry_valid[0] <= 1'b1;
            end
            for (i = 1; i < SIZE; i = i + 1) begin
                if (behind[i - 1]) begin
                    entry_reliability[i] <= entry_reliability[i - 1];
                    entry_locator[i] <= entry_locator[i - 1];
                    entry_valid[i] <= entry_valid[i - 1] && !byte_first;
                end else if (behind[i]) begin
                    entry_reliability[i] <= reliability;
                    entry_locator[i] <= current_locator;
                    entry_valid[i] <= 1'b1;
                end
            end
        end
    end

    always @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < SIZE; i = i + 1) begin
                held_locator[i] <= 8'h00;
            end
        end else begin
            for (i = 0; i < SIZE; i = i + 1) begin
                held_locator[i] <= entry_locator[i];
            end
        end
    end

    assign erasure_locator = (erasure_index < SIZE) ? held_locator[erasure_index] : 8'h00;

endmodule
