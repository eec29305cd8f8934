// GF(256) multiplier, field polynomial 0x11D
module fec_gf_multiplier (
    input  wire [7:0] multiplicand,
    input  wire [7:0] multiplier,
    output reg  [7:0] product
);

    reg [7:0] shifted;
    integer bit_index;

    always @(*) begin
        product = 8'h00;
        shifted = multiplicand;
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin
            if (multiplier[bit_index]) begin
                product = product ^ shifted;
            end
            shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
        end
    end

endmodule
