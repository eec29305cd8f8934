// GF(256) multiplier by the constant alpha^EXPONENT (any integer, taken mod 255)
module fec_gf_constant_multiplier #(
    parameter integer EXPONENT = 0
) (
    input  wire [7:0] data_in,
    output wire [7:0] data_out
);

    localparam integer REDUCED = ((EXPONENT % 255) + 255) % 255;

    function [7:0] alpha_power;
        input integer exponent;
        integer step;
        reg [7:0] value;
        begin
            value = 8'h01;
            for (step = 0; step < 262; step = step + 1) begin
                if (step < exponent) begin
                    value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
                end
            end
            alpha_power = value;
        end
    endfunction

    // Column b of the matrix is alpha^(EXPONENT + b)
    wire [7:0] partial [0:8];

    assign partial[0] = 8'h00;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_column
            localparam [7:0] COLUMN = alpha_power(REDUCED + bit_index);
            assign partial[bit_index + 1] = partial[bit_index] ^ ({8{data_in[bit_index]}} & COLUMN);
        end
    endgenerate

    assign data_out = partial[8];

endmodule
