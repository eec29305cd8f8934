// Syndromes S_i = r(alpha^i) for i = 0 to 31 by Horner, one byte a cycle, with a held bank
module fec_syndrome (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         byte_valid,
    input  wire         byte_first,
    input  wire [7:0]   byte_value,
    input  wire         hold,
    output wire [255:0] syndromes
);

    localparam integer COUNT = 32;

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

    reg  [7:0] accumulated [0:COUNT-1];
    reg  [7:0] held [0:COUNT-1];
    wire [7:0] scaled [0:COUNT-1];

    genvar index;
    generate
        for (index = 0; index < COUNT; index = index + 1) begin : g_horner
            fec_gf_constant_multiplier #(.EXPONENT(index)) u_scale (
                .data_in  (accumulated[index]),
                .data_out (scaled[index])
            );

            assign syndromes[index*8 +: 8] = held[index];
        end
    endgenerate

    integer i;

    always @(posedge accumulate_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < COUNT; i = i + 1) begin
                accumulated[i] <= 8'h00;
            end
        end else begin
            for (i = 0; i < COUNT; i = i + 1) begin
                accumulated[i] <= (byte_first ? 8'h00 : scaled[i]) ^ byte_value;
            end
        end
    end

    always @(posedge held_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (i = 0; i < COUNT; i = i + 1) begin
                held[i] <= 8'h00;
            end
        end else begin
            for (i = 0; i < COUNT; i = i + 1) begin
                held[i] <= accumulated[i];
            end
        end
    end

endmodule
