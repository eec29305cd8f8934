// Exhaustive check of the GF(256) arithmetic units against log and antilog tables
`timescale 1ns/1ps

module fec_unit_gf;

    logic [7:0] a;
    logic [7:0] b;
    logic [7:0] product;
    logic [7:0] inverse;
    logic [7:0] power;
    logic [7:0] times_alpha_5;
    logic [7:0] times_alpha_minus_12;

    fec_gf_multiplier u_multiplier (
        .multiplicand (a),
        .multiplier   (b),
        .product      (product)
    );

    fec_gf_inverse u_inverse (
        .data_in  (a),
        .data_out (inverse)
    );

    fec_gf_alpha_power u_power (
        .exponent (a),
        .power    (power)
    );

    fec_gf_constant_multiplier #(.EXPONENT(5)) u_constant_5 (
        .data_in  (a),
        .data_out (times_alpha_5)
    );

    fec_gf_constant_multiplier #(.EXPONENT(-12)) u_constant_minus_12 (
        .data_in  (a),
        .data_out (times_alpha_minus_12)
    );

    logic [7:0] antilog [0:509];
    int log_of [0:255];
    int errors;

    // Reference product from the tables
    function automatic logic [7:0] reference_product(int x, int y);
        if (x == 0 || y == 0)
            return 0;
        return antilog[log_of[x] + log_of[y]];
    endfunction

    initial begin
        int value;
        errors = 0;

        // Tables for x^8 + x^4 + x^3 + x^2 + 1
        value = 1;
        for (int e = 0; e < 510; e++) begin
            antilog[e] = value[7:0];
            if (e < 255)
                log_of[value] = e;
            value = value << 1;
            if (value & 'h100)
                value = value ^ 'h11d;
        end

        // Every pair through the multiplier
        for (int x = 0; x < 256; x++) begin
            for (int y = 0; y < 256; y++) begin
                a = x[7:0];
                b = y[7:0];
                #1;
                if (product !== reference_product(x, y)) begin
                    if (errors < 10)
                        $display("ERROR: %02x * %02x gave %02x, expected %02x", x, y, product, reference_product(x, y));
                    errors++;
                end
            end
        end

        // Inverse, powers and constant multipliers
        for (int x = 0; x < 256; x++) begin
            a = x[7:0];
            #1;
            if (inverse !== ((x == 0) ? 8'h00 : antilog[255 - log_of[x]])) begin
                $display("ERROR: inverse of %02x gave %02x", x, inverse);
                errors++;
            end
            if (power !== antilog[x % 255]) begin
                $display("ERROR: alpha^%0d gave %02x", x, power);
                errors++;
            end
            if (times_alpha_5 !== reference_product(x, antilog[5])) begin
                $display("ERROR: %02x * alpha^5 gave %02x", x, times_alpha_5);
                errors++;
            end
            if (times_alpha_minus_12 !== reference_product(x, antilog[255 - 12])) begin
                $display("ERROR: %02x * alpha^-12 gave %02x", x, times_alpha_minus_12);
                errors++;
            end
        end

        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
