// Reed-Solomon arithmetic and the pass-by-pass decoder of the reference model
package fec_model_pkg;

    localparam int CHIEN_POSITIONS = 4;
    localparam int MAX_LENGTH = 255;
    localparam int MAX_PARITY = 32;
    localparam int MAX_TRIALS = 3;

    // Byte j of a codeword sits in bits 8*j+7:8*j, its reliability in 4*j+3:4*j
    typedef logic [8*MAX_LENGTH-1:0] fec_word_t;
    typedef logic [4*MAX_LENGTH-1:0] fec_reliability_t;
    typedef logic [8*MAX_PARITY-1:0] fec_syndromes_t;
    typedef logic [MAX_LENGTH-1:0]   fec_positions_t;

    localparam logic [1:0] OUTCOME_CLEAN     = 2'd0;
    localparam logic [1:0] OUTCOME_CORRECTED = 2'd1;
    localparam logic [1:0] OUTCOME_FAILED    = 2'd2;

    typedef struct packed {
        logic [1:0] outcome;
        logic [4:0] corrected;
        logic [4:0] erasures;
        logic [1:0] pass;
        logic [2:0] passes_run;
    } fec_result_t;

    // Field tables
    function automatic logic [8*256-1:0] gf_build_exp();
        logic [8*256-1:0] table_bits;
        logic [8:0] value;
        table_bits = '0;
        value = 9'd1;
        for (int i = 0; i < 256; i++) begin
            table_bits[8*i +: 8] = value[7:0];
            value = value << 1;
            if (value[8]) begin
                value = value ^ 9'h11D;
            end
        end
        return table_bits;
    endfunction

    function automatic logic [8*256-1:0] gf_build_log();
        logic [8*256-1:0] table_bits;
        logic [8:0] value;
        table_bits = '0;
        value = 9'd1;
        for (int i = 0; i < 255; i++) begin
            table_bits[8*value[7:0] +: 8] = 8'(i);
            value = value << 1;
            if (value[8]) begin
                value = value ^ 9'h11D;
            end
        end
        return table_bits;
    endfunction

    localparam logic [8*256-1:0] GF_EXP = gf_build_exp();
    localparam logic [8*256-1:0] GF_LOG = gf_build_log();

    // Field operations
    function automatic int gf_log(input logic [7:0] value);
        return int'(GF_LOG[8*value +: 8]);
    endfunction

    function automatic logic [7:0] gf_power(input int exponent);
        int e;
        e = exponent % 255;
        if (e < 0) begin
            e += 255;
        end
        return GF_EXP[8*e +: 8];
    endfunction

    function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
        int e;
        if (a == 8'd0 || b == 8'd0) begin
            return 8'd0;
        end
        e = gf_log(a) + gf_log(b);
        if (e >= 255) begin
            e -= 255;
        end
        return GF_EXP[8*e +: 8];
    endfunction

    function automatic logic [7:0] gf_inv(input logic [7:0] a);
        if (a == 8'd0) begin
            return 8'd0;
        end
        return gf_power(255 - gf_log(a));
    endfunction

    function automatic logic [7:0] gf_div(input logic [7:0] a, input logic [7:0] b);
        return gf_mul(a, gf_inv(b));
    endfunction

    // Codeword access
    function automatic logic [7:0] word_byte(input fec_word_t word, input int j);
        return word[8*j +: 8];
    endfunction

    function automatic logic [3:0] word_reliability(input fec_reliability_t reliability, input int j);
        return reliability[4*j +: 4];
    endfunction

    function automatic int word_differences(input fec_word_t a, input fec_word_t b, input int n);
        int count;
        count = 0;
        for (int j = 0; j < n; j++) begin
            if (a[8*j +: 8] != b[8*j +: 8]) begin
                count++;
            end
        end
        return count;
    endfunction

    // S_i = r(alpha^i), i = 0 to 2T-1, byte 0 the top coefficient
    function automatic fec_syndromes_t rs_syndromes(input fec_word_t word, input int n, input int t);
        fec_syndromes_t syndromes;
        logic [7:0] root;
        logic [7:0] sum;
        syndromes = '0;
        for (int i = 0; i < 2*t; i++) begin
            root = gf_power(i);
            sum = 8'd0;
            for (int j = 0; j < n; j++) begin
                sum = gf_mul(sum, root) ^ word[8*j +: 8];
            end
            syndromes[8*i +: 8] = sum;
        end
        return syndromes;
    endfunction

    function automatic bit rs_is_codeword(input fec_word_t word, input int n, input int t);
        return rs_syndromes(word, n, t) == '0;
    endfunction

    // Systematic encoding: bytes 0 to k-1 are kept, parity fills k to n-1
    function automatic fec_word_t rs_encode(input fec_word_t information, input int n, input int t);
        logic [7:0] generator [0:MAX_PARITY];
        logic [7:0] remainder [0:MAX_PARITY-1];
        logic [7:0] root;
        logic [7:0] feedback;
        fec_word_t codeword;
        int k;
        int parity;

        parity = 2*t;
        k = n - parity;

        // generator polynomial
        for (int i = 0; i <= MAX_PARITY; i++) begin
            generator[i] = 8'd0;
        end
        generator[0] = 8'd1;
        for (int i = 0; i < parity; i++) begin
            root = gf_power(i);
            for (int d = i + 1; d > 0; d--) begin
                generator[d] = generator[d-1] ^ gf_mul(generator[d], root);
            end
            generator[0] = gf_mul(generator[0], root);
        end

        // division by the generator
        for (int i = 0; i < MAX_PARITY; i++) begin
            remainder[i] = 8'd0;
        end
        for (int j = 0; j < k; j++) begin
            feedback = information[8*j +: 8] ^ remainder[parity-1];
            for (int i = parity - 1; i > 0; i--) begin
                remainder[i] = remainder[i-1] ^ gf_mul(feedback, generator[i]);
            end
            remainder[0] = gf_mul(feedback, generator[0]);
        end

        codeword = '0;
        for (int j = 0; j < k; j++) begin
            codeword[8*j +: 8] = information[8*j +: 8];
        end
        for (int i = 0; i < parity; i++) begin
            codeword[8*(k+i) +: 8] = remainder[parity-1-i];
        end
        return codeword;
    endfunction

    // Passes and trials
    function automatic int trial_erasures(input int t, input int trial);
        return (trial * 2 * t) / 4;
    endfunction

    // Whether a trial runs (pass 0 always does)
    function automatic bit trial_runs(input int t, input int trial);
        int previous;
        int rho;
        bit runs;
        previous = 0;
        runs = 1'b1;
        for (int step = 1; step <= trial; step++) begin
            rho = trial_erasures(t, step);
            runs = rho > 1 && rho != previous;
            if (runs) begin
                previous = rho;
            end
        end
        return runs;
    endfunction

    function automatic int passes_allowed(input int t, input int trials);
        int count;
        count = 0;
        for (int trial = 0; trial <= trials; trial++) begin
            if (trial_runs(t, trial)) begin
                count++;
            end
        end
        return count;
    endfunction

    // Lane sizing
    function automatic int lane_pass_cycles(input int n, input int t, input int positions = CHIEN_POSITIONS);
        return 2*t + (n + positions - 1) / positions + 8;
    endfunction

    // Largest trial count whose passes at n = 255, T = 16 fit in 95% of 510 cycles
    function automatic int trials_max(input int positions = CHIEN_POSITIONS);
        for (int trials = MAX_TRIALS; trials > 0; trials--) begin
            if ((trials + 1) * lane_pass_cycles(255, 16, positions) * 100 <= 95 * 510) begin
                return trials;
            end
        end
        return 0;
    endfunction

    // The rho least reliable bytes, ties to the earlier byte
    function automatic fec_positions_t erasure_positions(input fec_reliability_t reliability, input int n, input int rho);
        fec_positions_t erased;
        int count;
        erased = '0;
        count = 0;
        for (int level = 0; level < 16; level++) begin
            for (int j = 0; j < n; j++) begin
                if (count < rho && int'(reliability[4*j +: 4]) == level) begin
                    erased[j] = 1'b1;
                    count++;
                end
            end
        end
        return erased;
    endfunction

    // One pass with rho erasures: erasure-initialised Berlekamp-Massey,
    // root search over the n locators and Forney values
    function automatic bit rs_decode_pass(input fec_word_t received, input fec_reliability_t reliability,
                                          input int n, input int t, input int rho,
                                          output fec_word_t corrected, output int changed);
        localparam int SIZE = 2*MAX_PARITY + 2;
        logic [7:0] syndrome [0:MAX_PARITY-1];
        logic [7:0] lambda [0:SIZE-1];
        logic [7:0] previous [0:SIZE-1];
        logic [7:0] saved [0:SIZE-1];
        logic [7:0] omega [0:MAX_PARITY-1];
        logic [7:0] locator;
        logic [7:0] inverse;
        logic [7:0] discrepancy;
        logic [7:0] last_discrepancy;
        logic [7:0] scale;
        logic [7:0] value;
        logic [7:0] numerator;
        logic [7:0] denominator;
        logic [7:0] power;
        fec_syndromes_t syndromes;
        fec_positions_t erased;
        int parity;
        int length;
        int shift;
        int degree;
        int roots;

        parity = 2*t;
        corrected = received;
        changed = 0;

        syndromes = rs_syndromes(received, n, t);
        for (int i = 0; i < MAX_PARITY; i++) begin
            syndrome[i] = (i < parity) ? syndromes[8*i +: 8] : 8'd0;
        end

        // erasure locator
        for (int i = 0; i < SIZE; i++) begin
            lambda[i] = 8'd0;
        end
        lambda[0] = 8'd1;
        erased = erasure_positions(reliability, n, rho);
        for (int j = 0; j < n; j++) begin
            if (erased[j]) begin
                locator = gf_power(n - 1 - j);
                for (int d = SIZE - 1; d > 0; d--) begin
                    lambda[d] = lambda[d] ^ gf_mul(lambda[d-1], locator);
                end
            end
        end

        // Berlekamp-Massey from the erasure locator
        for (int i = 0; i < SIZE; i++) begin
            previous[i] = lambda[i];
        end
        length = rho;
        shift = 1;
        last_discrepancy = 8'd1;
        for (int r = rho; r < parity; r++) begin
            discrepancy = 8'd0;
            for (int i = 0; i <= r; i++) begin
                discrepancy = discrepancy ^ gf_mul(lambda[i], syndrome[r-i]);
            end
            if (discrepancy == 8'd0) begin
                shift++;
            end else begin
                scale = gf_div(discrepancy, last_discrepancy);
                for (int i = 0; i < SIZE; i++) begin
                    saved[i] = lambda[i];
                end
                for (int i = SIZE - 1; i >= shift; i--) begin
                    lambda[i] = lambda[i] ^ gf_mul(scale, previous[i-shift]);
                end
                if (2*length <= r + rho) begin
                    length = r + 1 + rho - length;
                    for (int i = 0; i < SIZE; i++) begin
                        previous[i] = saved[i];
                    end
                    last_discrepancy = discrepancy;
                    shift = 1;
                end else begin
                    shift++;
                end
            end
        end

        // success rule
        degree = 0;
        for (int i = 0; i < SIZE; i++) begin
            if (lambda[i] != 8'd0) begin
                degree = i;
            end
        end
        if (degree != length || 2*length - rho > parity) begin
            return 1'b0;
        end
        roots = 0;
        for (int j = 0; j < n; j++) begin
            inverse = gf_power(-(n - 1 - j));
            value = 8'd0;
            for (int i = degree; i >= 0; i--) begin
                value = gf_mul(value, inverse) ^ lambda[i];
            end
            if (value == 8'd0) begin
                roots++;
            end
        end
        if (roots != length) begin
            return 1'b0;
        end

        // Forney values, Omega = S * Lambda mod x^2T
        for (int i = 0; i < MAX_PARITY; i++) begin
            omega[i] = 8'd0;
            if (i < parity) begin
                for (int d = 0; d <= i; d++) begin
                    omega[i] = omega[i] ^ gf_mul(syndrome[d], lambda[i-d]);
                end
            end
        end
        for (int j = 0; j < n; j++) begin
            locator = gf_power(n - 1 - j);
            inverse = gf_inv(locator);
            value = 8'd0;
            for (int i = degree; i >= 0; i--) begin
                value = gf_mul(value, inverse) ^ lambda[i];
            end
            if (value == 8'd0) begin
                numerator = 8'd0;
                power = 8'd1;
                for (int i = 0; i < parity; i++) begin
                    numerator = numerator ^ gf_mul(omega[i], power);
                    power = gf_mul(power, inverse);
                end
                denominator = 8'd0;
                power = 8'd1;
                for (int i = 1; i <= degree; i += 2) begin
                    denominator = denominator ^ gf_mul(lambda[i], power);
                    power = gf_mul(power, gf_mul(inverse, inverse));
                end
                if (denominator == 8'd0) begin
                    return 1'b0;
                end
                value = gf_mul(locator, gf_div(numerator, denominator));
                if (value != 8'd0) begin
                    corrected[8*j +: 8] = received[8*j +: 8] ^ value;
                    changed++;
                end
            end
        end

        // A word that passes the rule is a codeword, so anything else is a fault here
        if (!rs_is_codeword(corrected, n, t)) begin
            $error("fec_model_pkg: pass with %0d erasures left a non-codeword (n %0d, T %0d)", rho, n, t);
            return 1'b0;
        end
        return 1'b1;
    endfunction

    // Pass 0, then the trials that run, stopping at the first success
    function automatic fec_result_t rs_decode(input fec_word_t received, input fec_reliability_t reliability,
                                              input int n, input int t, input int trials,
                                              output fec_word_t corrected);
        fec_result_t result;
        fec_word_t attempt;
        int changed;
        int passes;
        int last_pass;
        int rho;

        result = '0;
        corrected = received;
        passes = 0;
        last_pass = 0;
        for (int trial = 0; trial <= trials; trial++) begin
            if (trial_runs(t, trial)) begin
                rho = trial_erasures(t, trial);
                passes++;
                last_pass = trial;
                if (rs_decode_pass(received, reliability, n, t, rho, attempt, changed)) begin
                    corrected = attempt;
                    result.outcome = (trial == 0 && changed == 0) ? OUTCOME_CLEAN : OUTCOME_CORRECTED;
                    result.corrected = 5'(changed);
                    result.erasures = 5'(rho);
                    result.pass = 2'(trial);
                    result.passes_run = 3'(passes);
                    return result;
                end
            end
        end
        result.outcome = OUTCOME_FAILED;
        result.pass = 2'(last_pass);
        result.passes_run = 3'(passes);
        return result;
    endfunction

    // col_status: outcome 1:0, corrected 6:2, erasures 11:7, pass 13:12
    function automatic logic [13:0] lane_status(input fec_result_t result);
        return {result.pass, result.erasures, result.corrected, result.outcome};
    endfunction

endpackage
