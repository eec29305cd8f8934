// alpha^exponent as a table, for exponents 0 to 254
module fec_gf_alpha_power (
    input  wire [7:0] exponent,
    output wire [7:0] power
);

    function [2047:0] power_table;
        input integer unused;
        integer step;
        reg [7:0] value;
        begin
            value = 8'h01;
            power_table = 2048'd0;
            for (step = 0; step < 256; step = step + 1) begin
                power_table[step * 8 +: 8] = value;
                value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
            end
        end
    endfunction

    localparam [2047:0] TABLE = power_table(0);

    assign power = TABLE[exponent * 8 +: 8];

endmodule
