// GF(256) inverse as a table, with zero mapped to zero
module fec_gf_inverse (
    input  wire [7:0] data_in,
    output wire [7:0] data_out
);

    // Walk alpha^e upward and alpha^-e downward together
    function [2047:0] inverse_table;
        input integer unused;
        integer step;
        reg [7:0] value;
        reg [8:0] reciprocal;
        begin
            value = 8'h01;
            reciprocal = 9'h001;
            inverse_table = 2048'd0;
            for (step = 0; step < 255; step = step + 1) begin
                inverse_table[value * 8 +: 8] = reciprocal[7:0];
                value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
                reciprocal = (reciprocal[0] ? (reciprocal ^ 9'h11d) : reciprocal) >> 1;
            end
        end
    endfunction

    localparam [2047:0] TABLE = inverse_table(0);

    assign data_out = TABLE[data_in * 8 +: 8];

endmodule
