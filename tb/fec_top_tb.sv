// Top-level testbench: fec_top against the reference model, every cycle
`timescale 1ns/1ps

module fec_top_tb;

    import fec_model_pkg::*;

    localparam realtime RING_PERIOD = 50.0;
    localparam realtime RING_PHASE = 13.37;
    localparam int REPORT_LIMIT = 12;

    // Error profiles of generated codewords
    localparam int PROFILE_CLEAN = 0;
    localparam int PROFILE_FEW = 1;
    localparam int PROFILE_TRIAL1 = 2;
    localparam int PROFILE_TRIAL2 = 3;
    localparam int PROFILE_TRIAL3 = 4;
    localparam int PROFILE_FAILING = 5;
    localparam int PROFILE_RANDOM = 6;
    localparam int MIX_WORKLOAD = -1;
    localparam int MIX_RANDOM = -2;
    localparam int WHOLE = -1;

    // Sink behaviour on mac_ready
    localparam int SINK_READY = 0;
    localparam int SINK_RANDOM = 1;
    localparam int SINK_STALLS = 2;

    // Clocks and the run flag start from their declarations, so that a netlist run with random
    // or all-one variables does not judge anything before the bench has set itself up
    realtime clk_period;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    bit   running = 1'b0;

    // Ports
    logic        rst_n;
    logic        ring_rst_n;
    logic        dmd_valid;
    logic [39:0] dmd_data;
    logic        mac_ready;
    logic        ring_si;
    logic        ring_shift;
    logic        ring_update;
    logic        scan_en;
    logic        test_mode;
    logic [8:0]  scan_in;

    wire         dut_dmd_ready;
    wire         dut_mac_valid;
    wire  [31:0] dut_mac_data;
    wire  [32:0] dut_mac_status;
    wire         dut_ring_so;
    wire  [8:0]  dut_scan_out;

    wire         model_dmd_ready;
    wire         model_mac_valid;
    wire  [31:0] model_mac_data;
    wire  [32:0] model_mac_status;
    wire         model_ring_so;
    wire  [8:0]  model_scan_out;

    fec_top dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .dmd_valid   (dmd_valid),
        .dmd_ready   (dut_dmd_ready),
        .dmd_data    (dmd_data),
        .mac_valid   (dut_mac_valid),
        .mac_ready   (mac_ready),
        .mac_data    (dut_mac_data),
        .mac_status  (dut_mac_status),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_si     (ring_si),
        .ring_so     (dut_ring_so),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .scan_en     (scan_en),
        .test_mode   (test_mode),
        .scan_in     (scan_in),
        .scan_out    (dut_scan_out)
    );

    fec_model model (
        .clk         (clk),
        .rst_n       (rst_n),
        .dmd_valid   (dmd_valid),
        .dmd_ready   (model_dmd_ready),
        .dmd_data    (dmd_data),
        .mac_valid   (model_mac_valid),
        .mac_ready   (mac_ready),
        .mac_data    (model_mac_data),
        .mac_status  (model_mac_status),
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_rst_n),
        .ring_si     (ring_si),
        .ring_so     (model_ring_so),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .scan_en     (scan_en),
        .scan_in     (scan_in),
        .test_mode   (test_mode),
        .scan_out    (model_scan_out)
    );

    // Stimulus and records
    typedef struct packed {
        logic [39:0] data;
        int          gap;
        int          burst;
    } source_beat_t;

    class GeneratedBurst;
        int n;
        int t;
        int depth;
        logic [7:0] clean [];
    endclass

    class ReceivedBurst;
        int generator;
        longint first_edge;
        logic [7:0] value [$];
        logic [3:0] reliability [$];
    endclass

    source_beat_t  source [$];
    GeneratedBurst generated [$];
    ReceivedBurst  received [$];
    bit            receive_open;
    bit            presenting;

    // Run state
    string   test_name;
    int      seed;
    longint  cycle;
    bit      compare_enable;
    int      mismatches;
    int      failures;
    int      sink_mode;
    int      sink_percent;
    int      stall_left;
    int      core_reset_left;
    int      core_reset_request;
    logic [7:0] output_bytes [$];
    int      codewords_checked;
    int      outcome_count [4];
    int      pass_count [4];
    int      transmitted_checked;
    int      miscorrected;
    int      final_outcome;
    int      final_pass;
    int      final_passes;
    logic [3:0] corrected_lanes [256][4];
    realtime watchdog_ns;

    // Discard counts as the bench sees the traffic, from the configure() writes since the last core reset
    bit      channel_configured [48];
    int      seen_discarded;
    int      seen_unframed;
    logic [7:0] model_discarded;
    logic [7:0] model_unframed;

    // Clock generation
    initial begin
        wait (running);
        forever begin
            #(clk_period / 2.0) clk = ~clk;
        end
    end

    initial begin
        wait (running);
        #(RING_PHASE);
        forever begin
            #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Reporting
    function automatic void mismatch(input string signal, input logic [63:0] expected, input logic [63:0] observed);
        mismatches++;
        if (mismatches <= REPORT_LIMIT) begin
            $display("MISMATCH cycle %0d (%0t) %s: model %h, design %h", cycle, $realtime, signal, expected, observed);
        end
    endfunction

    function automatic void failure(input string text);
        failures++;
        if (failures <= REPORT_LIMIT) begin
            $display("CHECK FAILED cycle %0d (%0t): %s", cycle, $realtime, text);
        end
    endfunction

    // Cycle comparison, source, sink and monitors, all at the falling clk edge
    task automatic compare_outputs();
        if (dut_dmd_ready !== model_dmd_ready) begin
            mismatch("dmd_ready", 64'(model_dmd_ready), 64'(dut_dmd_ready));
        end
        if (dut_mac_valid !== model_mac_valid) begin
            mismatch("mac_valid", 64'(model_mac_valid), 64'(dut_mac_valid));
        end
        if (dut_mac_data !== model_mac_data) begin
            mismatch("mac_data", 64'(model_mac_data), 64'(dut_mac_data));
        end
        if (dut_mac_status !== model_mac_status) begin
            mismatch("mac_status", 64'(model_mac_status), 64'(dut_mac_status));
        end
    endtask

    task automatic drive_source();
        if (source.size() == 0) begin
            dmd_valid = 1'b0;
            dmd_data = 40'd0;
            return;
        end
        if (!presenting && source[0].gap > 0) begin
            source[0].gap--;
            dmd_valid = 1'b0;
            dmd_data = 40'd0;
            return;
        end
        presenting = 1'b1;
        dmd_valid = 1'b1;
        dmd_data = source[0].data;
    endtask

    task automatic drive_sink();
        case (sink_mode)
            SINK_READY: mac_ready = 1'b1;
            SINK_RANDOM: mac_ready = ($urandom_range(99) < sink_percent);
            default: begin
                if (stall_left > 0) begin
                    stall_left--;
                    mac_ready = 1'b0;
                end else begin
                    mac_ready = 1'b1;
                    if ($urandom_range(999) < 3) begin
                        stall_left = 200 + $urandom_range(2500);
                    end
                end
            end
        endcase
    endtask

    task automatic record_input(input source_beat_t beat);
        ReceivedBurst burst;
        bit first;
        bit last;
        first = beat.data[30];
        last = beat.data[31];
        if (first) begin
            burst = new();
            burst.generator = beat.burst;
            burst.first_edge = cycle + 1;
            received.push_back(burst);
            receive_open = 1'b1;
            if (beat.data[29:24] >= 6'd48 || !channel_configured[beat.data[29:24]]) begin
                seen_discarded++;
            end
        end else if (!receive_open) begin
            seen_unframed++;
            return;
        end
        burst = received[received.size() - 1];
        burst.value.push_back(beat.data[7:0]);
        burst.reliability.push_back(beat.data[11:8]);
        if (!last || beat.data[32]) begin
            burst.value.push_back(beat.data[19:12]);
            burst.reliability.push_back(beat.data[23:20]);
        end
        if (last) begin
            receive_open = 1'b0;
        end
    endtask

    task automatic record_output();
        int count;
        count = int'(dut_mac_status[2:1]) + 1;
        for (int b = 0; b < count; b++) begin
            output_bytes.push_back(dut_mac_data[8*b +: 8]);
        end
        if (dut_mac_status[0]) begin
            check_codeword(model.head.serial, model.head.codeword, model.head.lane, model.head.n, model.head.t,
                           model.head.depth, model.head.trials, dut_mac_status);
            output_bytes.delete();
        end
    endtask

    always @(negedge clk) begin
        if (running) begin
            falling_edge();
        end
    end

    task automatic falling_edge();
        bit resetting;
        if (compare_enable) begin
            compare_outputs();
        end

        // One beat is processed at an edge, so the counts never step together. A core reset clears both.
        if (model.discarded_count != model_discarded && model.unframed_count != model_unframed
            && (model.discarded_count != 8'd0 || model.unframed_count != 8'd0)) begin
            failure($sformatf("discard counts stepped at one edge, %0d to %0d and %0d to %0d",
                              model_discarded, model.discarded_count, model_unframed, model.unframed_count));
        end
        model_discarded = model.discarded_count;
        model_unframed = model.unframed_count;

        // core reset requests, aligned to this edge
        resetting = 1'b0;
        if (core_reset_request > 0) begin
            core_reset_left = core_reset_request;
            core_reset_request = 0;
        end
        if (core_reset_left > 0) begin
            rst_n = 1'b0;
            resetting = 1'b1;
            receive_open = 1'b0;
            output_bytes.delete();
            seen_discarded = 0;
            seen_unframed = 0;
            for (int c = 0; c < 48; c++) begin
                channel_configured[c] = 1'b0;
            end
            core_reset_left--;
        end else begin
            rst_n = 1'b1;
        end

        drive_source();
        drive_sink();

        // transfers at the next rising edge
        if (dmd_valid && dut_dmd_ready && !resetting) begin
            record_input(source.pop_front());
            presenting = 1'b0;
        end
        if (dut_mac_valid && mac_ready && !resetting) begin
            if (dut_mac_status[0]) begin
                final_outcome = int'(dut_mac_status[5:4]);
                final_pass = int'(dut_mac_status[19:18]);
                final_passes = model.head.passes;
            end
            record_output();
        end
    endtask

    // Own reference for the decode checks
    function automatic fec_positions_t least_reliable(input logic [3:0] reliability [256], input int n, input int rho);
        fec_positions_t erased;
        int rank;
        erased = '0;
        for (int j = 0; j < n; j++) begin
            rank = 0;
            for (int i = 0; i < n; i++) begin
                if (reliability[i] < reliability[j] || (reliability[i] == reliability[j] && i < j)) begin
                    rank++;
                end
            end
            erased[j] = rank < rho;
        end
        return erased;
    endfunction

    // Checks of one decoded codeword against what was sent
    task automatic check_codeword(input int serial, input int codeword, input int lane, input int n, input int t,
                                  input int depth, input int trials, input logic [32:0] status);
        ReceivedBurst burst;
        GeneratedBurst sent;
        fec_word_t word;
        fec_word_t information;
        fec_word_t encoded;
        logic [7:0] value [256];
        logic [3:0] reliability [256];
        logic [7:0] transmitted [256];
        fec_positions_t erased;
        int limit;
        int address;
        int k;
        int outcome;
        int corrected;
        int erasures;
        int pass;
        int changes;
        int outside;
        int last_pass;
        int first_pass;
        int rho;
        bit has_transmitted;
        string where;

        codewords_checked++;
        where = $sformatf("burst %0d codeword %0d (n %0d, T %0d, I %0d)", serial, codeword, n, t, depth);
        if (serial < 1 || serial > received.size()) begin
            failure({where, ": no such burst was sent"});
            return;
        end
        burst = received[serial - 1];
        k = n - 2*t;
        if (output_bytes.size() != k) begin
            failure($sformatf("%s: %0d information bytes, expected %0d", where, output_bytes.size(), k));
            return;
        end

        // received word as the lane sees it
        limit = (burst.value.size() < depth * n) ? burst.value.size() : depth * n;
        word = '0;
        for (int j = 0; j < n; j++) begin
            address = j * depth + codeword;
            value[j] = (address < limit) ? burst.value[address] : 8'd0;
            reliability[j] = (address < limit) ? burst.reliability[address] : 4'd0;
            word[8*j +: 8] = value[j];
        end
        information = '0;
        for (int j = 0; j < k; j++) begin
            information[8*j +: 8] = output_bytes[j];
        end

        outcome = int'(status[5:4]);
        corrected = int'(status[12:8]);
        erasures = int'(status[17:13]);
        pass = int'(status[19:18]);
        outcome_count[outcome]++;
        if (outcome != 2) begin
            pass_count[pass]++;
        end
        if (outcome == 1) begin
            corrected_lanes[n][pass] |= 4'(1 << (lane % 4));
        end

        last_pass = 0;
        for (int trial = 1; trial <= trials; trial++) begin
            if (trial_runs(t, trial)) begin
                last_pass = trial;
            end
        end
        if (pass > trials || !trial_runs(t, pass)) begin
            failure($sformatf("%s: reported pass %0d does not run with %0d trials", where, pass, trials));
        end

        case (outcome)
            0: begin
                if (word_differences(information, word, k) != 0 || !rs_is_codeword(word, n, t)) begin
                    failure({where, ": clean, but the output is not the received codeword"});
                end
                if (corrected != 0 || erasures != 0 || pass != 0) begin
                    failure({where, ": clean with nonzero corrected, erasures or pass"});
                end
            end
            1: begin
                encoded = rs_encode(information, n, t);
                changes = word_differences(encoded, word, n);
                rho = trial_erasures(t, pass);
                erased = least_reliable(reliability, n, rho);
                outside = 0;
                for (int j = 0; j < n; j++) begin
                    if (encoded[8*j +: 8] != word[8*j +: 8] && !erased[j]) begin
                        outside++;
                    end
                end
                if (changes != corrected || changes == 0) begin
                    failure($sformatf("%s: corrected %0d, but the re-encoded word differs in %0d bytes", where, corrected, changes));
                end
                if (erasures != rho) begin
                    failure($sformatf("%s: erasures %0d at pass %0d, expected %0d", where, erasures, pass, rho));
                end
                if (2*outside + rho > 2*t) begin
                    failure($sformatf("%s: %0d changes outside %0d erasures exceed 2T", where, outside, rho));
                end
            end
            2: begin
                if (word_differences(information, word, k) != 0) begin
                    failure({where, ": failed, but the output is not the received bytes"});
                end
                if (corrected != 0 || erasures != 0 || pass != last_pass) begin
                    failure($sformatf("%s: failed with corrected %0d, erasures %0d, pass %0d (last pass %0d)",
                                      where, corrected, erasures, pass, last_pass));
                end
            end
            default: failure($sformatf("%s: outcome %0d", where, outcome));
        endcase

        // A decodable codeword must come out as transmitted
        has_transmitted = 1'b0;
        if (burst.generator >= 0 && burst.generator < generated.size()) begin
            sent = generated[burst.generator];
            has_transmitted = sent.n == n && sent.depth == depth && sent.t == t;
        end
        if (!has_transmitted) begin
            return;
        end
        for (int j = 0; j < n; j++) begin
            transmitted[j] = sent.clean[j * depth + codeword];
        end
        first_pass = -1;
        for (int trial = 0; trial <= trials; trial++) begin
            if (first_pass < 0 && trial_runs(t, trial)) begin
                rho = trial_erasures(t, trial);
                erased = least_reliable(reliability, n, rho);
                outside = 0;
                for (int j = 0; j < n; j++) begin
                    if (transmitted[j] != value[j] && !erased[j]) begin
                        outside++;
                    end
                end
                if (2*outside + rho <= 2*t) begin
                    first_pass = trial;
                end
            end
        end
        if (first_pass < 0) begin
            return;
        end
        transmitted_checked++;
        if (outcome == 2 || pass > first_pass) begin
            failure($sformatf("%s: decodable at pass %0d, reported outcome %0d pass %0d", where, first_pass, outcome, pass));
        end else if (pass < first_pass) begin
            miscorrected++;
        end else begin
            for (int j = 0; j < k; j++) begin
                if (output_bytes[j] != transmitted[j]) begin
                    failure($sformatf("%s: byte %0d is %h, transmitted %h", where, j, output_bytes[j], transmitted[j]));
                    break;
                end
            end
        end
    endtask

    // Codeword and burst generation
    function automatic int pick_position(input int n, ref bit used [256]);
        int position;
        do begin
            position = $urandom_range(n - 1);
        end while (used[position]);
        used[position] = 1'b1;
        return position;
    endfunction

    // Errors for a profile: the bytes meant to be erased get reliability 0 to 3, all others 4 to 15
    task automatic corrupt(input int profile, input int n, input int t, ref logic [7:0] value [256], ref logic [3:0] reliability [256]);
        bit used [256];
        int trial;
        int rho;
        int errors;
        int position;

        for (int j = 0; j < 256; j++) begin
            used[j] = 1'b0;
        end
        for (int j = 0; j < n; j++) begin
            reliability[j] = 4'(4 + $urandom_range(11));
        end

        case (profile)
            PROFILE_CLEAN: ;
            PROFILE_FEW: begin
                errors = 1 + $urandom_range(t - 1);
                for (int e = 0; e < errors; e++) begin
                    position = pick_position(n, used);
                    value[position] ^= 8'(1 + $urandom_range(254));
                end
            end
            PROFILE_TRIAL1, PROFILE_TRIAL2, PROFILE_TRIAL3: begin
                trial = profile - PROFILE_TRIAL1 + 1;
                rho = trial_erasures(t, trial);
                errors = t + rho / 2;
                if (errors > n) begin
                    errors = n;
                end
                for (int e = 0; e < errors; e++) begin
                    position = pick_position(n, used);
                    value[position] ^= 8'(1 + $urandom_range(254));
                    if (e < rho) begin
                        reliability[position] = 4'($urandom_range(3));
                    end
                end
            end
            PROFILE_FAILING: begin
                errors = (2*t + 8 < n) ? 2*t + 8 : n;
                for (int e = 0; e < errors; e++) begin
                    position = pick_position(n, used);
                    value[position] ^= 8'(1 + $urandom_range(254));
                    reliability[position] = 4'($urandom_range(15));
                end
            end
            default: begin
                errors = $urandom_range(2*t + 4);
                if (errors > n) begin
                    errors = n;
                end
                for (int j = 0; j < n; j++) begin
                    reliability[j] = 4'($urandom_range(15));
                end
                for (int e = 0; e < errors; e++) begin
                    position = pick_position(n, used);
                    value[position] ^= 8'(1 + $urandom_range(254));
                    if ($urandom_range(2) != 0) begin
                        reliability[position] = 4'($urandom_range(2));
                    end
                end
            end
        endcase
    endtask

    function automatic int profile_of(input int mix, input int index);
        int roll;
        if (mix >= 0) begin
            return mix;
        end
        roll = $urandom_range(99);
        if (mix == MIX_WORKLOAD) begin
            case (index % 8)
                0: return PROFILE_CLEAN;
                1: return PROFILE_FEW;
                2: return PROFILE_TRIAL1;
                3: return PROFILE_TRIAL2;
                4: return PROFILE_TRIAL3;
                5: return PROFILE_FAILING;
                6: return (roll < 50) ? PROFILE_CLEAN : PROFILE_TRIAL2;
                default: return (roll < 50) ? PROFILE_FEW : PROFILE_TRIAL3;
            endcase
        end
        return PROFILE_RANDOM;
    endfunction

    function automatic logic [39:0] beat_word(input int channel, input int tag, input bit first, input bit last,
                                              input bit byte1_valid, input logic [7:0] value0, input logic [3:0] reliability0,
                                              input logic [7:0] value1, input logic [3:0] reliability1);
        return {7'(tag), byte1_valid, last, first, 6'(channel), reliability1, value1, reliability0, value0};
    endfunction

    // One burst of I interleaved codewords, cut or padded to length (WHOLE sends I*n bytes)
    task automatic send_burst(input int channel, input int tag, input int n, input int t, input int depth,
                              input int mix, input int length, input int gap_percent);
        GeneratedBurst burst;
        source_beat_t beat;
        logic [7:0] value [256];
        logic [3:0] reliability [256];
        logic [7:0] bytes [];
        logic [3:0] levels [];
        fec_word_t information;
        fec_word_t codeword;
        int total;
        int k;
        int index;
        int gap;

        burst = new();
        burst.n = n;
        burst.t = t;
        burst.depth = depth;
        burst.clean = new[depth * n];
        k = n - 2*t;
        total = (length < 0) ? depth * n : length;
        bytes = new[(total > depth * n) ? total : depth * n];
        levels = new[bytes.size()];

        for (int c = 0; c < depth; c++) begin
            information = '0;
            for (int j = 0; j < k; j++) begin
                information[8*j +: 8] = 8'($urandom);
            end
            codeword = rs_encode(information, n, t);
            for (int j = 0; j < n; j++) begin
                value[j] = codeword[8*j +: 8];
                burst.clean[j * depth + c] = value[j];
            end
            corrupt(profile_of(mix, c), n, t, value, reliability);
            for (int j = 0; j < n; j++) begin
                bytes[j * depth + c] = value[j];
                levels[j * depth + c] = reliability[j];
            end
        end
        for (int b = depth * n; b < bytes.size(); b++) begin
            bytes[b] = 8'($urandom);
            levels[b] = 4'($urandom);
        end
        index = generated.size();
        generated.push_back(burst);

        for (int b = 0; b < total; b += 2) begin
            gap = ($urandom_range(99) < gap_percent) ? 1 + $urandom_range(6) : 0;
            beat.data = beat_word(channel, tag, b == 0, b + 2 >= total, b + 1 < total,
                                  bytes[b], levels[b], (b + 1 < total) ? bytes[b+1] : 8'd0,
                                  (b + 1 < total) ? levels[b+1] : 4'd0);
            beat.gap = gap;
            beat.burst = index;
            source.push_back(beat);
        end
    endtask

    // Four codewords of length n, one for each lane, each drawn again until the model decodes it at
    // its given pass. A word with more than T errors can lie within T of another codeword, which is
    // common for small T and long codewords, and pass 0 would then take it before any trial runs.
    task automatic send_pass_burst(input int channel, input int tag, input int n, input int t, input int passes [4]);
        GeneratedBurst burst;
        source_beat_t beat;
        logic [7:0] value [256];
        logic [3:0] reliability [256];
        logic [7:0] bytes [];
        logic [3:0] levels [];
        fec_word_t information;
        fec_word_t codeword;
        fec_word_t word;
        fec_word_t decoded;
        fec_reliability_t word_levels;
        fec_result_t result;
        int k;
        int draws;

        burst = new();
        burst.n = n;
        burst.t = t;
        burst.depth = 4;
        burst.clean = new[4 * n];
        bytes = new[4 * n];
        levels = new[4 * n];
        k = n - 2*t;

        for (int c = 0; c < 4; c++) begin
            draws = 0;
            do begin
                information = '0;
                for (int j = 0; j < k; j++) begin
                    information[8*j +: 8] = 8'($urandom);
                end
                codeword = rs_encode(information, n, t);
                for (int j = 0; j < n; j++) begin
                    value[j] = codeword[8*j +: 8];
                end
                corrupt((passes[c] == 0) ? PROFILE_FEW : PROFILE_TRIAL1 + passes[c] - 1, n, t, value, reliability);
                word = '0;
                word_levels = '0;
                for (int j = 0; j < n; j++) begin
                    word[8*j +: 8] = value[j];
                    word_levels[4*j +: 4] = reliability[j];
                end
                result = rs_decode(word, word_levels, n, t, 3, decoded);
                draws++;
            end while ((result.outcome != OUTCOME_CORRECTED || int'(result.pass) != passes[c]) && draws < 100);
            if (draws == 100) begin
                failure($sformatf("no codeword of n %0d, T %0d decodes at pass %0d", n, t, passes[c]));
            end
            for (int j = 0; j < n; j++) begin
                burst.clean[4*j + c] = codeword[8*j +: 8];
                bytes[4*j + c] = value[j];
                levels[4*j + c] = reliability[j];
            end
        end
        generated.push_back(burst);

        for (int b = 0; b < 4 * n; b += 2) begin
            beat.data = beat_word(channel, tag, b == 0, b + 2 >= 4 * n, 1'b1, bytes[b], levels[b], bytes[b+1], levels[b+1]);
            beat.gap = 0;
            beat.burst = generated.size() - 1;
            source.push_back(beat);
        end
    endtask

    // Beats of a burst on a channel that discards it, without codewords behind them
    task automatic send_discarded(input int channel, input int beats, input bit closed);
        source_beat_t beat;
        for (int i = 0; i < beats; i++) begin
            beat.data = beat_word(channel, i, i == 0, closed && i == beats - 1, 1'b1, 8'($urandom), 4'($urandom),
                                  8'($urandom), 4'($urandom));
            beat.gap = 0;
            beat.burst = -1;
            source.push_back(beat);
        end
    endtask

    // A beat outside any burst
    task automatic send_unframed(input int count);
        source_beat_t beat;
        for (int i = 0; i < count; i++) begin
            beat.data = beat_word(0, 0, 1'b0, i == count - 1, 1'b1, 8'($urandom), 4'($urandom), 8'($urandom), 4'($urandom));
            beat.gap = 0;
            beat.burst = -1;
            source.push_back(beat);
        end
    endtask

    // Register ring host
    function automatic logic [31:0] ring_write_word(input int channel, input int n, input int t, input int depth, input int trials);
        return {2'd1, 6'(channel), 8'(n), 5'(t), 8'(depth), 2'(trials), 1'b0};
    endfunction

    function automatic logic [31:0] ring_read_word(input int channel);
        return {2'd2, 6'(channel), 24'd0};
    endfunction

    function automatic logic [31:0] ring_value_word(input int status, input int channel, input int n, input int t,
                                                    input int depth, input int trials, input bit configured);
        return {2'(status), 6'(channel), 8'(n), 5'(t), 8'(depth), 2'(trials), configured};
    endfunction

    // Shift a word in while the segment shifts out, and check what came out against the model
    task automatic ring_shift_word(input logic [31:0] word_in, output logic [31:0] word_out, output bit aborted);
        logic [31:0] expected;
        aborted = 1'b0;
        word_out = '0;
        expected = model.ring_segment;
        for (int i = 31; i >= 0; i--) begin
            word_out[i] = dut_ring_so;
            ring_si = word_in[i];
            ring_shift = 1'b1;
            @(negedge ring_clk);
            if (!ring_rst_n) begin
                ring_shift = 1'b0;
                ring_si = 1'b0;
                aborted = 1'b1;
                return;
            end
        end
        ring_shift = 1'b0;
        ring_si = 1'b0;
        if (!model.ring_check(expected, word_out)) begin
            mismatch("ring response", 64'(expected), 64'(word_out));
        end
    endtask

    // Command, update, 8 cycles, then the response shifted out
    task automatic ring_access(input logic [31:0] command, output logic [31:0] response, output bit aborted);
        logic [31:0] previous;
        ring_shift_word(command, previous, aborted);
        if (aborted) begin
            return;
        end
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        for (int i = 0; i < 8; i++) begin
            if (!ring_rst_n) begin
                aborted = 1'b1;
                return;
            end
            @(negedge ring_clk);
        end
        ring_shift_word(32'd0, response, aborted);
    endtask

    task automatic ring_write(input int channel, input int n, input int t, input int depth, input int trials,
                              output logic [31:0] response);
        bit aborted;
        @(negedge ring_clk);
        ring_access(ring_write_word(channel, n, t, depth, trials), response, aborted);
    endtask

    task automatic ring_read(input int channel, output logic [31:0] response);
        bit aborted;
        @(negedge ring_clk);
        ring_access(ring_read_word(channel), response, aborted);
    endtask

    // Legal write, then the done response is checked field by field
    task automatic configure(input int channel, input int n, input int t, input int depth, input int trials);
        logic [31:0] response;
        ring_write(channel, n, t, depth, trials, response);
        if (response != ring_value_word(1, channel, n, t, depth, trials, 1'b1)) begin
            failure($sformatf("write of channel %0d answered %h", channel, response));
        end else begin
            channel_configured[channel] = 1'b1;
        end
    endtask

    task automatic expect_read(input int channel, input logic [31:0] expected, input string text);
        logic [31:0] response;
        ring_read(channel, response);
        if (response != expected) begin
            failure($sformatf("%s: read of channel %0d gave %h, expected %h", text, channel, response, expected));
        end
    endtask

    // Core reset of minimum length: whole clk cycles covering 4 ring_clk periods, and at least 4
    function automatic int core_reset_cycles();
        int cycles;
        cycles = int'($ceil(4.0 * RING_PERIOD / clk_period));
        return (cycles < 4) ? 4 : cycles;
    endfunction

    task automatic core_reset_pulse();
        core_reset_request = core_reset_cycles();
        @(negedge clk);
        wait (core_reset_request == 0 && core_reset_left == 0);
    endtask

    // The node leaves reset at the second ring_clk edge after the release.
    // A ring_read that follows starts shifting in that cycle.
    task automatic ring_reset_pulse();
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge ring_clk);
    endtask

    // Waiting
    task automatic wait_cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic wait_drained();
        wait (source.size() == 0);
        wait_cycles(8);
        while (!model.idle()) begin
            wait_cycles(16);
        end
        wait_cycles(8);
    endtask

    task automatic wait_source_below(input int beats);
        while (source.size() > beats) begin
            wait_cycles(16);
        end
    endtask

    // Rates
    function automatic real burst_rate(input int first, input int last);
        longint bytes;
        longint cycles;
        bytes = 0;
        for (int b = first; b < last; b++) begin
            bytes += received[b].value.size();
        end
        cycles = received[last].first_edge - received[first].first_edge;
        return (cycles > 0) ? real'(bytes) / real'(cycles) : 0.0;
    endfunction

    // Runs
    task automatic run_workload();
        localparam int BURSTS = 7;
        configure(1, 255, 16, 32, 3);
        for (int b = 0; b < BURSTS; b++) begin
            send_burst(1, b, 255, 16, 32, MIX_WORKLOAD, WHOLE, 0);
        end
        wait_drained();

        // The window runs from the first beat of the third burst to the first beat of the last.
        // It leaves out the start, while the slots fill, and the drain.
        $display("FIGURE bytes_per_cycle %0.3f", burst_rate(2, BURSTS - 1));
        for (int p = 1; p <= 3; p++) begin
            if (pass_count[p] == 0) begin
                failure($sformatf("workload decoded no codeword at trial %0d", p));
            end
        end
        if (outcome_count[0] == 0 || outcome_count[1] == 0 || outcome_count[2] == 0) begin
            failure("workload lacks a clean, a corrected or a failed codeword");
        end
    endtask

    task automatic run_random();
        int n [6];
        int t [6];
        int depth [6];
        int trials [6];
        int channel;
        int length;
        for (int c = 0; c < 6; c++) begin
            t[c] = 1 + $urandom_range(15);
            n[c] = 2*t[c] + 1 + $urandom_range(254 - 2*t[c]);
            depth[c] = 1 + $urandom_range(((1500 / n[c] > 12) ? 12 : (1500 / n[c] > 1 ? 1500 / n[c] : 1)) - 1);
            trials[c] = $urandom_range(3);
            configure(c * 7 + 2, n[c], t[c], depth[c], trials[c]);
        end
        sink_mode = SINK_RANDOM;
        sink_percent = 60;
        for (int b = 0; b < 36; b++) begin
            channel = $urandom_range(5);
            length = ($urandom_range(9) == 0) ? $urandom_range(depth[channel] * n[channel] + 20) + 1 : -1;
            send_burst(channel * 7 + 2, $urandom_range(127), n[channel], t[channel], depth[channel],
                       ($urandom_range(3) == 0) ? MIX_WORKLOAD : MIX_RANDOM, length, 25);
            if ($urandom_range(3) == 0) begin
                wait_source_below(40);
            end
        end
        wait_drained();
    endtask

    task automatic run_backpressure();
        configure(3, 200, 10, 8, 3);
        configure(4, 60, 4, 3, 2);
        sink_mode = SINK_STALLS;
        for (int b = 0; b < 10; b++) begin
            send_burst(3, b, 200, 10, 8, MIX_WORKLOAD, WHOLE, 0);
            send_burst(4, b, 60, 4, 3, MIX_RANDOM, WHOLE, 10);
        end
        wait_source_below(600);
        sink_mode = SINK_READY;
        stall_left = 4000;
        sink_mode = SINK_STALLS;
        wait_drained();
        sink_mode = SINK_RANDOM;
        sink_percent = 15;
        for (int b = 0; b < 4; b++) begin
            send_burst(3, b, 200, 10, 8, MIX_RANDOM, WHOLE, 0);
        end
        wait_drained();
    endtask

    task automatic run_framing();
        configure(5, 100, 6, 4, 3);
        configure(6, 41, 2, 3, 1);

        // truncated, overrun and odd lengths
        send_burst(5, 1, 100, 6, 4, MIX_RANDOM, 250, 0);
        send_burst(5, 2, 100, 6, 4, MIX_RANDOM, 457, 0);
        send_burst(5, 3, 100, 6, 4, PROFILE_FEW, 399, 0);
        send_burst(6, 4, 41, 2, 3, MIX_RANDOM, 1, 0);
        send_burst(6, 5, 41, 2, 3, MIX_RANDOM, 2, 0);
        send_burst(6, 6, 41, 2, 3, MIX_RANDOM, 124, 0);

        // unframed beats between bursts
        send_unframed(3);
        send_burst(5, 7, 100, 6, 4, MIX_RANDOM, WHOLE, 0);
        send_unframed(1);

        // first beat inside an open burst: the open one ends truncated
        send_burst(5, 8, 100, 6, 4, MIX_RANDOM, WHOLE, 0);
        void'(source.pop_back());
        void'(source.pop_back());
        send_burst(6, 9, 41, 2, 3, MIX_RANDOM, WHOLE, 0);

        // unconfigured channels and channels 48 to 63 are discarded
        send_burst(7, 10, 100, 6, 4, MIX_RANDOM, WHOLE, 0);
        send_burst(48, 11, 100, 6, 4, MIX_RANDOM, WHOLE, 0);
        send_burst(63, 12, 41, 2, 3, MIX_RANDOM, WHOLE, 0);
        send_burst(5, 13, 100, 6, 4, MIX_RANDOM, WHOLE, 20);
        send_burst(55, 14, 41, 2, 3, MIX_RANDOM, WHOLE, 0);
        void'(source.pop_back());
        send_burst(6, 15, 41, 2, 3, MIX_RANDOM, WHOLE, 0);
        wait_drained();

        // a discarded burst behind two that hold both slots waits for a slot like any other
        send_burst(5, 16, 100, 6, 4, PROFILE_TRIAL3, WHOLE, 0);
        send_burst(5, 17, 100, 6, 4, PROFILE_TRIAL3, WHOLE, 0);
        send_burst(50, 18, 41, 2, 3, MIX_RANDOM, WHOLE, 0);
        send_burst(7, 19, 41, 2, 3, MIX_RANDOM, WHOLE, 0);
        send_burst(6, 20, 41, 2, 3, MIX_RANDOM, WHOLE, 0);
        wait_drained();
    endtask

    // A measured rate against the one that the rates page derives from the same rules
    task automatic check_rate(input string name, input real measured, input real derived);
        $display("FIGURE %s %0.3f", name, measured);
        if (measured < derived - 0.003 || measured > derived + 0.003) begin
            failure($sformatf("%s is %0.3f, the specification derives %0.3f", name, measured, derived));
        end
    endtask

    // Back-to-back bursts of one shape, 12 with codewords that decode in pass 0, then 12 that run
    // all four passes. The lanes of a burst turn by I each burst, so each phase is measured over
    // its last eight bursts, two whole turns, and a last burst closes the second window.
    task automatic run_rate(input string name, input int depth, input real derived, input real derived_trials);
        configure(8, 255, 16, depth, 3);
        for (int b = 0; b < 12; b++) begin
            send_burst(8, b, 255, 16, depth, ($urandom_range(1) == 0) ? PROFILE_CLEAN : PROFILE_FEW, WHOLE, 0);
        end
        for (int b = 0; b < 13; b++) begin
            send_burst(8, b, 255, 16, depth, PROFILE_TRIAL3, WHOLE, 0);
        end
        wait_drained();
        check_rate(name, burst_rate(4, 12), derived);
        check_rate({name, "_trials"}, burst_rate(16, 24), derived_trials);
    endtask

    // Long and short bursts alternating, in the same two phases, over whole long-short periods
    task automatic run_shortlong();
        localparam int PAIRS = 4;
        configure(9, 255, 16, 32, 3);
        configure(10, 255, 8, 4, 3);
        for (int phase = 0; phase < 2; phase++) begin
            for (int b = 0; b < PAIRS; b++) begin
                send_burst(9, 2*b, 255, 16, 32, phase ? PROFILE_TRIAL3 : PROFILE_FEW, WHOLE, 0);
                send_burst(10, 2*b + 1, 255, 8, 4, phase ? PROFILE_TRIAL3 : PROFILE_CLEAN, WHOLE, 0);
            end
        end
        wait_drained();
        check_rate("bytes_per_cycle_shortlong", burst_rate(2, 2*PAIRS - 2), 1.491);
        check_rate("bytes_per_cycle_shortlong_trials", burst_rate(2*PAIRS + 2, 4*PAIRS - 2), 1.295);
    endtask

    // Design-review cases from tests/cases
    task automatic send_case(input string file, input int channel);
        logic [15:0] words [0:261];
        logic [39:0] data;
        source_beat_t beat;
        GeneratedBurst burst;
        logic [31:0] response;
        int n;
        int t;
        int trials;
        int outcome_before;
        int expected_outcome;
        int expected_pass;
        int expected_passes;

        for (int i = 0; i < 262; i++) begin
            words[i] = 16'hxxxx;
        end
        $readmemh(file, words);
        if ($isunknown(words[0]) || $isunknown(words[6])) begin
            failure({"cannot read ", file});
            return;
        end
        n = int'(words[0]);
        t = int'(words[1]);
        trials = int'(words[2]);
        expected_outcome = int'(words[3]);
        expected_pass = int'(words[4]);
        expected_passes = int'(words[5]);

        configure(channel, n, t, 1, trials);
        burst = new();
        burst.n = 0;
        generated.push_back(burst);
        for (int b = 0; b < n; b += 2) begin
            data = beat_word(channel, 0, b == 0, b + 2 >= n, b + 1 < n, words[6+b][7:0], words[6+b][11:8],
                             (b + 1 < n) ? words[7+b][7:0] : 8'd0, (b + 1 < n) ? words[7+b][11:8] : 4'd0);
            beat.data = data;
            beat.gap = 0;
            beat.burst = generated.size() - 1;
            source.push_back(beat);
        end
        outcome_before = codewords_checked;
        wait_drained();
        if (codewords_checked != outcome_before + 1) begin
            failure({file, ": no codeword came out"});
        end else if (final_outcome != expected_outcome || final_pass != expected_pass || final_passes != expected_passes) begin
            failure($sformatf("%s: outcome %0d pass %0d after %0d passes, the case expects %0d, %0d and %0d passes",
                              file, final_outcome, final_pass, final_passes, expected_outcome, expected_pass, expected_passes));
        end
    endtask

    task automatic run_dr1();
        send_case("tests/cases/dr1_a.hex", 11);
        send_case("tests/cases/dr1_b.hex", 12);
        send_case("tests/cases/dr8_t1.hex", 13);
        send_case("tests/cases/dr8_t2.hex", 14);

        // small T through the top, every trial count
        for (int trials = 0; trials <= 3; trials++) begin
            configure(15, 64, 1, 3, trials);
            configure(16, 60, 2, 5, trials);
            send_burst(15, trials, 64, 1, 3, PROFILE_FAILING, WHOLE, 0);
            send_burst(16, trials, 60, 2, 5, PROFILE_FAILING, WHOLE, 0);
            send_burst(16, trials + 4, 60, 2, 5, MIX_RANDOM, WHOLE, 0);
            wait_drained();
        end
    endtask

    // T for each length, so that T = 2 to 16 all occur
    function automatic int length_parity(input int n);
        int t;
        t = 2 + n % 15;
        return (2*t + 1 > n) ? (n - 1) / 2 : t;
    endfunction

    // Trials at which a word built by corrupt() decodes first: the trial must run, and its errors
    // outside the erased bytes must be beyond the reach of the pass before it.
    function automatic int reachable_trials(input int t, output int trials [3]);
        int count;
        int previous;
        int rho;
        count = 0;
        previous = 0;
        for (int trial = 1; trial <= 3; trial++) begin
            if (trial_runs(t, trial)) begin
                rho = trial_erasures(t, trial);
                if (2 * (rho / 2) > previous) begin
                    trials[count] = trial;
                    count++;
                end
                previous = rho;
            end
        end
        return count;
    endfunction

    // Every code length from 3 to 255 through every lane, each codeword decoding at a trial, so the
    // ranker's erasure locators are used at every length. At n = 3 and 4 T is 1 and only pass 0 runs.
    task automatic run_lengths();
        localparam int CHANNELS = 8;
        localparam int FIRST_CHANNEL = 24;
        int lengths [$];
        int low;
        int high;
        int written;
        int first_burst;
        logic [3:0] lanes;

        // short and long lengths in turn, so the ring writes of the short ones hide under the long ones
        low = 3;
        high = 255;
        while (low <= high) begin
            lengths.push_back(low);
            low++;
            if (low <= high) begin
                lengths.push_back(high);
                high--;
            end
        end
        written = 0;
        first_burst = received.size();

        fork
            // Writes go back to back, each answer coming out while the next command goes in. The model
            // does not place a write at the design's own clk edge, so a channel is rewritten only once a
            // later burst has transferred its first beat, by which time the burst using it has been looked up.
            begin
                logic [31:0] response;
                logic [31:0] expected;
                bit aborted;
                int channel;
                int n;
                for (int i = 0; i < lengths.size(); i++) begin
                    channel = FIRST_CHANNEL + i % CHANNELS;
                    n = lengths[i];
                    if (i >= CHANNELS) begin
                        wait (received.size() >= first_burst + i - CHANNELS + 2);
                    end
                    @(negedge ring_clk);
                    ring_shift_word(ring_write_word(channel, n, length_parity(n), 4, 3), response, aborted);
                    if (i > 0 && response != expected) begin
                        failure($sformatf("write for n %0d answered %h, expected %h", lengths[i-1], response, expected));
                    end
                    ring_update = 1'b1;
                    @(negedge ring_clk);
                    ring_update = 1'b0;
                    repeat (8) @(negedge ring_clk);
                    expected = ring_value_word(1, channel, n, length_parity(n), 4, 3, 1'b1);
                    written = i + 1;
                end
                @(negedge ring_clk);
                ring_shift_word(32'd0, response, aborted);
                if (response != expected) begin
                    failure($sformatf("last write answered %h, expected %h", response, expected));
                end
            end

            // With I = 4 every burst starts at a multiple of four, so codeword c goes to lane c
            begin
                int trials [3];
                int count;
                int passes [4];
                int n;
                int t;
                for (int i = 0; i < lengths.size(); i++) begin
                    n = lengths[i];
                    t = length_parity(n);
                    count = reachable_trials(t, trials);
                    for (int c = 0; c < 4; c++) begin
                        passes[c] = (count == 0) ? 0 : trials[(c + i) % count];
                    end
                    wait (written > i);
                    send_pass_burst(FIRST_CHANNEL + i % CHANNELS, i % 128, n, t, passes);
                end
            end
        join
        wait_drained();

        // every length corrected in every lane, at a trial where T has one
        for (int n = 3; n < 256; n++) begin
            lanes = 4'd0;
            for (int p = 0; p < 4; p++) begin
                if (p > 0 || length_parity(n) == 1) begin
                    lanes |= corrected_lanes[n][p];
                end
            end
            if (lanes != 4'hf) begin
                failure($sformatf("n %0d decoded at its intended pass in lanes %b only", n, lanes));
            end
        end
    endtask

    task automatic run_ring();
        logic [31:0] response;
        bit aborted;

        // legal writes at the edges of every field
        configure(0, 3, 1, 1, 0);
        configure(1, 33, 16, 248, 3);
        configure(2, 128, 8, 64, 2);
        configure(47, 255, 16, 32, 1);
        configure(20, 255, 1, 32, 3);
        expect_read(0, ring_value_word(1, 0, 3, 1, 1, 0, 1'b1), "legal write");
        expect_read(1, ring_value_word(1, 1, 33, 16, 248, 3, 1'b1), "legal write");
        expect_read(2, ring_value_word(1, 2, 128, 8, 64, 2, 1'b1), "I*n of exactly 8192");
        expect_read(47, ring_value_word(1, 47, 255, 16, 32, 1, 1'b1), "last channel");
        expect_read(30, ring_value_word(1, 30, 0, 0, 0, 0, 1'b0), "unconfigured channel");

        // refusals leave the channel as it stands
        ring_write(2, 100, 0, 4, 1, response);
        if (response != ring_value_word(2, 2, 128, 8, 64, 2, 1'b1)) failure($sformatf("T = 0 answered %h", response));
        ring_write(2, 100, 17, 4, 1, response);
        if (response[31:30] != 2'd2) failure($sformatf("T = 17 answered %h", response));
        ring_write(2, 100, 31, 4, 1, response);
        if (response[31:30] != 2'd2) failure($sformatf("T = 31 answered %h", response));
        ring_write(2, 32, 16, 4, 1, response);
        if (response[31:30] != 2'd2) failure($sformatf("n = 2T answered %h", response));
        ring_write(2, 2, 1, 4, 1, response);
        if (response[31:30] != 2'd2) failure($sformatf("n = 2 answered %h", response));
        ring_write(2, 100, 4, 0, 1, response);
        if (response[31:30] != 2'd2) failure($sformatf("I = 0 answered %h", response));
        ring_write(2, 255, 16, 33, 1, response);
        if (response[31:30] != 2'd2) failure($sformatf("I*n = 8415 answered %h", response));
        ring_write(2, 129, 8, 64, 1, response);
        if (response[31:30] != 2'd2) failure($sformatf("I*n = 8256 answered %h", response));
        ring_write(30, 255, 16, 33, 1, response);
        if (response != ring_value_word(2, 30, 0, 0, 0, 0, 1'b0)) failure($sformatf("refused write to an unconfigured channel answered %h", response));
        // A trial count above TRIALS_MAX cannot be written while CHIEN_POSITIONS is 4, because the field holds 0 to 3.
        ring_write(48, 100, 4, 4, 1, response);
        if (response != ring_value_word(2, 48, 0, 0, 0, 0, 1'b0)) failure($sformatf("write of channel 48 answered %h", response));
        ring_write(63, 100, 4, 4, 1, response);
        if (response != ring_value_word(2, 63, 0, 0, 0, 0, 1'b0)) failure($sformatf("write of channel 63 answered %h", response));
        ring_read(55, response);
        if (response != ring_value_word(2, 55, 0, 0, 0, 0, 1'b0)) failure($sformatf("read of channel 55 answered %h", response));
        expect_read(2, ring_value_word(1, 2, 128, 8, 64, 2, 1'b1), "after refusals");
        expect_read(30, ring_value_word(1, 30, 0, 0, 0, 0, 1'b0), "after a refused write");

        // no operation leaves the segment as it is
        @(negedge ring_clk);
        ring_access({2'd0, 30'h155aa33c}, response, aborted);
        if (response != {2'd0, 30'h155aa33c}) failure($sformatf("no operation 0 left %h", response));
        @(negedge ring_clk);
        ring_access({2'd3, 30'h2a55cc3}, response, aborted);
        if (response != {2'd3, 30'h2a55cc3}) failure($sformatf("no operation 3 left %h", response));

        // an update while busy is ignored
        @(negedge ring_clk);
        ring_shift_word(ring_write_word(21, 90, 5, 7, 2), response, aborted);
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        @(negedge ring_clk);
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_shift_word(32'd0, response, aborted);
        if (response != ring_value_word(1, 21, 90, 5, 7, 2, 1'b1)) failure($sformatf("write with a second update answered %h", response));

        // rewrites while traffic runs on another channel, then traffic on the rewritten one
        configure(22, 120, 6, 5, 3);
        for (int b = 0; b < 6; b++) begin
            send_burst(22, b, 120, 6, 5, MIX_RANDOM, WHOLE, 10);
        end
        for (int i = 0; i < 6; i++) begin
            configure(23, 20 + 30*i, 1 + i, 1 + i, i % 4);
            expect_read(23, ring_value_word(1, 23, 20 + 30*i, 1 + i, 1 + i, i % 4, 1'b1), "rewrite");
        end
        wait_drained();
        configure(22, 80, 3, 9, 1);
        send_burst(22, 9, 80, 3, 9, MIX_RANDOM, WHOLE, 0);
        send_burst(23, 10, 170, 6, 6, MIX_RANDOM, WHOLE, 0);
        wait_drained();

        // random legal and illegal writes, each read back
        for (int i = 0; i < 24; i++) begin
            int channel;
            int n;
            int t;
            int depth;
            int trials;
            channel = $urandom_range(63);
            t = $urandom_range(20);
            n = $urandom_range(255);
            depth = $urandom_range(255);
            trials = $urandom_range(3);
            ring_write(channel, n, t, depth, trials, response);
            ring_read(channel, response);
        end
    endtask

    // Resets: mid-traffic, at every cycle of a ring write and read, and at minimum length
    task automatic traffic(input int channel, input int bursts);
        for (int b = 0; b < bursts; b++) begin
            send_burst(channel, b, 120, 8, 6, MIX_RANDOM, WHOLE, 5);
        end
    endtask

    task automatic reset_in_access(input bit core, input bit write, input int offset);
        logic [31:0] response;
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] readback;
        bit aborted;
        int channel;

        channel = 24 + offset % 20;
        if (!(core && write)) begin
            configure(channel, 50 + offset, 2 + offset % 14, 3, offset % 4);
        end
        old_value = ring_value_word(1, channel, 50 + offset, 2 + offset % 14, 3, offset % 4, 1'b1);
        new_value = ring_value_word(1, channel, 40 + offset, 1 + offset % 16, 5, (offset + 1) % 4, 1'b1);

        @(negedge ring_clk);
        fork
            begin
                if (write) begin
                    ring_access(ring_write_word(channel, 40 + offset, 1 + offset % 16, 5, (offset + 1) % 4), response, aborted);
                end else begin
                    ring_access(ring_read_word(channel), response, aborted);
                end
            end
            begin
                repeat (offset) @(negedge ring_clk);
                if (core) begin
                    core_reset_request = core_reset_cycles();
                end else begin
                    ring_rst_n = 1'b0;
                    repeat (4) @(negedge ring_clk);
                    ring_rst_n = 1'b1;
                end
            end
        join
        wait (core_reset_left == 0 && core_reset_request == 0 && ring_rst_n);

        // after a ring reset, the read starts in the first cycle out of reset
        if (!core && aborted) begin
            repeat (2) @(negedge ring_clk);
            ring_access(ring_read_word(channel), readback, aborted);
        end else begin
            ring_read(channel, readback);
        end

        // The update is taken at the edge after cycle 32 and answered by cycle 38. A core reset that
        // ends 5 cycles before the update cannot touch the command, nor one that starts after the answer.
        if (core) begin
            if (offset + 9 < 32 && write && (response != new_value || readback != new_value)) begin
                failure($sformatf("core reset at %0d, long before the update: write answered %h, channel reads %h", offset, response, readback));
            end
            if (offset + 9 < 32 && !write && response != ring_value_word(1, channel, 0, 0, 0, 0, 1'b0)) begin
                failure($sformatf("core reset at %0d, long before the update: read answered %h", offset, response));
            end
            if (offset >= 32 && readback[0]) begin
                failure($sformatf("core reset at %0d, after the update: channel still configured (%h)", offset, readback));
            end
            if (offset > 38 && response != (write ? new_value : old_value)) begin
                failure($sformatf("core reset at %0d, after the answer: response %h", offset, response));
            end
            if (write && !aborted) begin
                if (response[31:30] == 2'd3 && response[29:0] != {6'(channel), 24'd0}) begin
                    failure($sformatf("core reset at %0d: cancelled write answered %h", offset, response));
                end
                if (response[31:30] != 2'd1 && response[31:30] != 2'd3) begin
                    failure($sformatf("core reset at %0d: write answered %h", offset, response));
                end
                if (readback[0] && (readback != new_value || response[31:30] != 2'd1)) begin
                    failure($sformatf("core reset at %0d of a write: channel reads %h after response %h", offset, readback, response));
                end
            end
            if (!write && !aborted && response != old_value && response[31:30] != 2'd3
                && response != ring_value_word(1, channel, 0, 0, 0, 0, 1'b0)) begin
                failure($sformatf("core reset at %0d of a read: answered %h", offset, response));
            end
            if (readback != ring_value_word(1, channel, 0, 0, 0, 0, 1'b0) && readback != new_value) begin
                failure($sformatf("core reset at %0d: channel %0d reads %h, expected unconfigured", offset, channel, readback));
            end
        end else begin
            if (write) begin
                if (readback != old_value && readback != new_value) begin
                    failure($sformatf("ring reset at %0d of a write: channel reads %h, neither old nor new", offset, readback));
                end
                if (offset < 32 && readback != old_value) begin
                    failure($sformatf("ring reset at %0d, before the update: channel reads %h", offset, readback));
                end
                if (offset > 39 && readback != new_value) begin
                    failure($sformatf("ring reset at %0d, after the response: channel reads %h", offset, readback));
                end
            end else if (readback != old_value) begin
                failure($sformatf("ring reset at %0d of a read: channel reads %h", offset, readback));
            end
        end
    endtask

    task automatic run_resets();
        // core reset alone in mid-traffic, with dmd_valid held through it
        configure(0, 120, 8, 6, 3);
        traffic(0, 6);
        wait_source_below(900);
        core_reset_pulse();
        for (int c = 0; c < 2; c++) begin
            expect_read(c, ring_value_word(1, c, 0, 0, 0, 0, 1'b0), "after a core reset");
        end
        configure(0, 120, 8, 6, 3);
        wait_drained();
        traffic(0, 3);
        wait_source_below(300);
        core_reset_pulse();
        configure(0, 120, 8, 6, 3);
        traffic(0, 2);
        wait_drained();

        // ring reset alone in mid-traffic, then a read in the first cycle after it
        traffic(0, 4);
        wait_source_below(1000);
        ring_reset_pulse();
        expect_read(0, ring_value_word(1, 0, 120, 8, 6, 3, 1'b1), "after a ring reset");
        wait_source_below(300);
        ring_reset_pulse();
        configure(1, 60, 3, 2, 1);
        wait_drained();

        // each reset in each cycle of a ring write and a ring read
        for (int offset = 0; offset < 73; offset++) begin
            reset_in_access(1'b1, 1'b1, offset);
            reset_in_access(1'b1, 1'b0, offset);
            reset_in_access(1'b0, 1'b1, offset);
            reset_in_access(1'b0, 1'b0, offset);
        end

        // minimum length, core alone, ring alone and both, from a random state
        for (int round = 0; round < 6; round++) begin
            configure(0, 120, 8, 6, 3);
            configure(1, 60, 3, 2, 1);
            traffic(0, 2);
            send_burst(1, 7, 60, 3, 2, MIX_RANDOM, WHOLE, 20);
            sink_mode = SINK_RANDOM;
            sink_percent = 50;
            wait_cycles(200 + $urandom_range(1500));
            fork
                if (round % 3 != 1) core_reset_pulse();
                if (round % 3 != 0) ring_reset_pulse();
            join
            if (round % 3 != 1) begin
                expect_read(0, ring_value_word(1, 0, 0, 0, 0, 0, 1'b0), "after a core reset");
                expect_read(1, ring_value_word(1, 1, 0, 0, 0, 0, 1'b0), "after a core reset");
            end else begin
                expect_read(0, ring_value_word(1, 0, 120, 8, 6, 3, 1'b1), "after a ring reset");
            end
            wait_drained();
        end
    endtask

    // Discard counts
    function automatic logic [31:0] count_word(input int discarded, input int unframed);
        return ring_value_word(1, 63, discarded % 256, 0, unframed % 256, 0, 1'b0);
    endfunction

    task automatic expect_counts(input string text);
        expect_read(63, count_word(seen_discarded, seen_unframed), text);
    endtask

    // The model holds the value to the read's window, so only the form is checked here
    task automatic read_in_traffic(input string text);
        logic [31:0] response;
        ring_read(63, response);
        if (response != count_word(response[23:16], response[10:3])) begin
            failure($sformatf("read of 63 in traffic %s answered %h", text, response));
        end
    endtask

    // Every beat sent has been processed, when no first beat waits for a slot
    task automatic wait_counted();
        wait (source.size() == 0);
        wait_cycles(4);
    endtask

    task automatic run_counts();
        logic [31:0] response;
        logic [31:0] earlier;
        int reads;

        configure(2, 60, 3, 2, 1);
        expect_read(63, count_word(0, 0), "after the start-up reset");

        // each count on its own
        send_burst(50, 1, 60, 3, 2, MIX_RANDOM, WHOLE, 10);
        wait_counted();
        expect_read(63, count_word(1, 0), "burst on channel 50");
        send_burst(9, 2, 60, 3, 2, MIX_RANDOM, WHOLE, 10);
        wait_counted();
        expect_read(63, count_word(2, 0), "burst on unconfigured channel 9");
        send_unframed(3);
        wait_counted();
        expect_read(63, count_word(2, 3), "three unframed beats");
        send_burst(2, 3, 60, 3, 2, MIX_RANDOM, WHOLE, 10);
        send_unframed(2);
        wait_drained();
        expect_read(63, count_word(2, 5), "unframed beats behind a stored burst");

        // The first three beats with first = 0 continue a discarded burst that has no last beat yet
        send_discarded(60, 4, 1'b0);
        send_unframed(3);
        send_unframed(1);
        wait_counted();
        expect_read(63, count_word(3, 6), "later beats of a discarded burst");

        // discarded bursts ended by the next first beat, of a configured and of an unconfigured channel
        send_discarded(48, 5, 1'b0);
        send_burst(2, 4, 60, 3, 2, MIX_RANDOM, WHOLE, 0);
        send_unframed(1);
        send_discarded(62, 3, 1'b0);
        send_discarded(9, 2, 1'b1);
        send_unframed(2);
        wait_drained();
        expect_read(63, count_word(6, 9), "discarded bursts ended by a first beat");

        // one-beat discarded bursts, with and without byte 1
        send_discarded(63, 1, 1'b1);
        send_unframed(1);
        send_burst(55, 5, 41, 2, 3, MIX_RANDOM, 1, 0);
        send_unframed(1);
        wait_counted();
        expect_read(63, count_word(8, 11), "one-beat discarded bursts");

        // A discarded first beat behind two bursts that hold both slots, with the output stalled, waits
        // in P and is counted once
        configure(3, 100, 6, 20, 3);
        sink_mode = SINK_RANDOM;
        sink_percent = 0;
        send_burst(3, 6, 100, 6, 20, MIX_RANDOM, WHOLE, 0);
        send_burst(3, 7, 100, 6, 20, MIX_RANDOM, WHOLE, 0);
        send_discarded(61, 2, 1'b1);
        send_unframed(1);
        wait (source.size() == 2);
        wait_cycles(2);
        if (dut_dmd_ready) begin
            failure("the discarded first beat did not wait for a slot");
        end
        read_in_traffic("while a discarded first beat waits");
        if (source.size() != 2) begin
            failure("the discarded first beat was processed before the read ended");
        end
        sink_mode = SINK_READY;
        wait_drained();
        expect_read(63, count_word(9, 12), "discarded burst that waited for a slot");

        // both counts between two reads
        ring_read(63, earlier);
        send_discarded(49, 2, 1'b1);
        send_unframed(1);
        wait_counted();
        ring_read(63, response);
        if (response[23:16] == earlier[23:16] || response[10:3] == earlier[10:3]
            || response != count_word(seen_discarded, seen_unframed)) begin
            failure($sformatf("both counts stepped between reads %h and %h", earlier, response));
        end

        // wrap of each count from 255 to 0
        for (int i = 10; i < 255; i++) begin
            send_discarded(56, 1, 1'b1);
        end
        wait_counted();
        expect_read(63, count_word(255, 13), "discarded bursts at 255");
        send_discarded(57, 1, 1'b1);
        wait_counted();
        expect_read(63, count_word(0, 13), "discarded bursts wrapped to 0");
        send_unframed(242);
        wait_counted();
        expect_read(63, count_word(0, 255), "unframed beats at 255");
        send_unframed(1);
        wait_counted();
        expect_read(63, count_word(0, 0), "unframed beats wrapped to 0");
        send_unframed(1);
        send_discarded(58, 1, 1'b1);
        wait_counted();
        expect_read(63, count_word(1, 1), "both counts after the wrap");

        // Reads of 63 while the counts step at almost every edge and stored bursts run. The model
        // accepts any pair that stood in the cycle before a clk edge of the read's window.
        reads = 0;
        fork
            begin
                for (int b = 0; b < 8; b++) begin
                    send_burst(2, 6 + b, 60, 3, 2, MIX_RANDOM, WHOLE, 20);
                    for (int i = 0; i < 150; i++) begin
                        send_discarded(59, 1 + i % 2, 1'b1);
                        send_unframed(1 + i % 3);
                    end
                end
            end
            begin
                wait (source.size() > 0);
                while (source.size() > 0) begin
                    read_in_traffic("during stored bursts");
                    reads++;
                end
            end
        join
        wait_drained();
        expect_counts("after reads in traffic");
        if (reads < 8) begin
            failure($sformatf("only %0d reads of 63 during traffic", reads));
        end

        // channels 48 to 62 stay refused, and a write of 63
        for (int channel = 48; channel < 63; channel++) begin
            ring_read(channel, response);
            if (response != ring_value_word(2, channel, 0, 0, 0, 0, 1'b0)) begin
                failure($sformatf("read of channel %0d answered %h", channel, response));
            end
            ring_write(channel, 100, 4, 4, 1, response);
            if (response != ring_value_word(2, channel, 0, 0, 0, 0, 1'b0)) begin
                failure($sformatf("write of channel %0d answered %h", channel, response));
            end
        end
        ring_write(63, 100, 4, 4, 1, response);
        if (response != ring_value_word(2, 63, 0, 0, 0, 0, 1'b0)) begin
            failure($sformatf("write of channel 63 answered %h", response));
        end
        ring_write(63, 0, 0, 0, 0, response);
        if (response != ring_value_word(2, 63, 0, 0, 0, 0, 1'b0)) begin
            failure($sformatf("write of zeros to channel 63 answered %h", response));
        end
        expect_counts("after refused commands");
    endtask

    // Each reset alone in each cycle of a read of 63, with both counts nonzero before it
    task automatic counts_in_access(input bit core, input int offset);
        logic [31:0] response;
        logic [31:0] readback;
        logic [31:0] held;
        logic [31:0] zero;
        logic [31:0] cancelled;
        bit aborted;
        bit reread_aborted;

        send_discarded(48 + offset % 16, 1 + offset % 3, 1'b1);
        send_unframed(1 + offset % 4);
        wait_counted();
        held = count_word(seen_discarded, seen_unframed);
        zero = count_word(0, 0);
        cancelled = {2'd3, 6'd63, 24'd0};

        @(negedge ring_clk);
        fork
            ring_access(ring_read_word(63), response, aborted);
            begin
                repeat (offset) @(negedge ring_clk);
                if (core) begin
                    core_reset_request = core_reset_cycles();
                end else begin
                    ring_rst_n = 1'b0;
                    repeat (4) @(negedge ring_clk);
                    ring_rst_n = 1'b1;
                end
            end
        join
        wait (core_reset_left == 0 && core_reset_request == 0 && ring_rst_n);

        // after a ring reset, the read starts in the first cycle out of reset
        if (!core && aborted) begin
            repeat (2) @(negedge ring_clk);
            ring_access(ring_read_word(63), readback, reread_aborted);
        end else begin
            ring_read(63, readback);
        end

        // The update is taken at the edge after cycle 32 and answered by cycle 38
        if (core) begin
            if (readback != zero) begin
                failure($sformatf("core reset at %0d of a read of 63: counts read %h after it", offset, readback));
            end
            if (!aborted && response != held && response != zero && response != cancelled) begin
                failure($sformatf("core reset at %0d of a read of 63: answered %h", offset, response));
            end
            if (offset + 9 < 32 && response != zero) begin
                failure($sformatf("core reset at %0d, long before the update: read of 63 answered %h", offset, response));
            end
            if (offset > 38 && response != held) begin
                failure($sformatf("core reset at %0d, after the answer: read of 63 answered %h, expected %h", offset, response, held));
            end
        end else begin
            if (readback != held) begin
                failure($sformatf("ring reset at %0d of a read of 63: counts read %h, expected %h", offset, readback, held));
            end
            if (!aborted && response != held) begin
                failure($sformatf("ring reset at %0d of a read of 63: answered %h, expected %h", offset, response, held));
            end
        end
    endtask

    task automatic run_counts_resets();
        // a read of 63 first after each reset alone
        send_discarded(50, 2, 1'b1);
        send_unframed(3);
        wait_counted();
        core_reset_pulse();
        expect_read(63, count_word(0, 0), "first read after a core reset");
        send_discarded(51, 3, 1'b1);
        send_unframed(2);
        wait_counted();
        ring_reset_pulse();
        expect_read(63, count_word(1, 2), "first read after a ring reset");

        // each reset alone in mid-traffic, with dmd_valid held through it and a read of 63 at once after
        for (int i = 0; i < 400; i++) begin
            send_discarded(52, 1, 1'b1);
            send_unframed(1 + i % 2);
        end
        wait_source_below(600);
        core_reset_pulse();
        read_in_traffic("after a core reset");
        wait_counted();
        expect_counts("traffic through a core reset");
        for (int i = 0; i < 400; i++) begin
            send_discarded(53, 2, 1'b1);
            send_unframed(1);
        end
        wait_source_below(600);
        ring_reset_pulse();
        read_in_traffic("after a ring reset");
        wait_counted();
        expect_counts("traffic through a ring reset");

        for (int offset = 0; offset < 73; offset++) begin
            counts_in_access(1'b1, offset);
            counts_in_access(1'b0, offset);
        end
    endtask

    // Ring writes that configure a channel as its first beat is looked up
    longint update_cycle;

    task automatic catch_update();
        @(posedge ring_clk iff (ring_update && !ring_shift));
        update_cycle = cycle;
    endtask

    // A read of 63 while unframed beats are processed at every edge shows the edge at which it executed.
    // The model then executes every command that many clk edges after its update edge.
    task automatic measure_execute_edges(output int edges, output logic [31:0] counts);
        localparam int SPAN = 240;
        logic [31:0] earlier;
        logic [31:0] response;
        longint first_processed;
        longint last_processed;
        int stepped;

        wait_drained();
        ring_read(63, earlier);
        fork
            ring_read(63, response);
            catch_update();
            begin
                send_unframed(SPAN);
                for (int i = 0; i < SPAN; i++) begin
                    @(posedge clk iff (dmd_valid && dut_dmd_ready));
                    last_processed = cycle + 2;
                    if (i == 0) begin
                        first_processed = last_processed;
                    end
                end
            end
        join
        wait_counted();
        ring_read(63, counts);

        stepped = int'(8'(response[10:3] - earlier[10:3]));
        edges = int'(first_processed + stepped - update_cycle);
        if (last_processed - first_processed != SPAN - 1 || counts[10:3] != 8'(earlier[10:3] + SPAN)) begin
            failure($sformatf("unframed beats were not processed one an edge (%0d edges for %0d)",
                              last_processed - first_processed + 1, SPAN));
        end
        if (response[23:16] != earlier[23:16] || stepped == 0 || stepped >= SPAN) begin
            failure($sformatf("read of 63 against unframed beats: %h before, %h at the read", earlier, response));
        end
        if (edges < 1 || real'(edges) * clk_period > 5.0 * RING_PERIOD) begin
            failure($sformatf("read of 63 executed %0d clk edges after its update edge", edges));
        end
    endtask

    // One position: the burst's first beat is processed offset edges after the write's executing edge
    task automatic lookup_position(input int channel, input int offset, input int edges, inout logic [31:0] counts,
                                   inout int decoded, inout int discarded);
        localparam int N = 20;
        localparam int T = 2;
        logic [31:0] response;
        logic [31:0] later;
        int checked;
        int gap;
        bit was_decoded;
        bit was_counted;

        wait_drained();
        checked = codewords_checked;
        fork
            ring_write(channel, N, T, 1, 0, response);
            begin
                // The burst waits in the source until the update edge fixes its gap
                @(posedge ring_update);
                send_burst(channel, 90 + offset, N, T, 1, MIX_RANDOM, WHOLE, 0);
                source[0].gap = 1000;
                catch_update();
                @(posedge clk);
                #1;
                gap = int'(update_cycle) + edges + offset - int'(cycle) - 2;
                if (gap < 0) begin
                    failure($sformatf("lookup %0d edges after the write cannot be placed", offset));
                    gap = 0;
                end
                source[0].gap = gap;
                @(posedge clk iff (dmd_valid && dut_dmd_ready));
                if (cycle + 2 != update_cycle + edges + offset) begin
                    failure($sformatf("lookup placed at edge %0d, expected %0d", cycle + 2, update_cycle + edges + offset));
                end
            end
        join
        wait_drained();
        ring_read(63, later);

        if (response != ring_value_word(1, channel, N, T, 1, 0, 1'b1)) begin
            failure($sformatf("write of channel %0d across a lookup answered %h", channel, response));
        end
        was_decoded = codewords_checked != checked;
        was_counted = later[23:16] != counts[23:16];
        if (later[10:3] != counts[10:3] || 8'(later[23:16] - counts[23:16]) > 8'd1 || codewords_checked - checked > 1) begin
            failure($sformatf("lookup %0d edges after the write: counts %h to %h, %0d codewords",
                              offset, counts, later, codewords_checked - checked));
        end
        if (was_decoded == was_counted) begin
            failure($sformatf("lookup %0d edges after the write: burst %s and %s", offset,
                              was_decoded ? "decoded" : "not decoded", was_counted ? "counted" : "not counted"));
        end
        if (was_decoded != (offset > 0)) begin
            failure($sformatf("lookup %0d edges after the write took the values %s it", offset, was_decoded ? "after" : "before"));
        end
        decoded += int'(was_decoded);
        discarded += int'(was_counted);

        channel_configured[channel] = 1'b1;
        seen_discarded = int'(later[23:16]);
        seen_unframed = int'(later[10:3]);
        counts = later;
    endtask

    // Lookups from two edges before the executing edge to three after it, a fresh channel at each
    task automatic run_counts_lookup();
        logic [31:0] counts;
        int edges;
        int decoded;
        int discarded;

        core_reset_pulse();
        measure_execute_edges(edges, counts);
        model.adopt_execute_edges(edges);
        decoded = 0;
        discarded = 0;
        for (int offset = -2; offset <= 3; offset++) begin
            lookup_position(22 + offset, offset, edges, counts, decoded, discarded);
        end
        model.adopt_execute_edges(0);
        if (decoded == 0 || discarded == 0) begin
            failure($sformatf("lookups across the write: %0d decoded and %0d discarded", decoded, discarded));
        end
        $display("lookups across a configuring write, %0d clk edges after its update: %0d discarded, %0d decoded",
                 edges, discarded, decoded);
    endtask

    // Main
    initial begin
        if (!$value$plusargs("period_ns=%f", clk_period)) begin
            clk_period = 9.765625;
        end
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        cycle = 0;
        mismatches = 0;
        failures = 0;
        codewords_checked = 0;
        transmitted_checked = 0;
        miscorrected = 0;
        for (int i = 0; i < 4; i++) begin
            outcome_count[i] = 0;
            pass_count[i] = 0;
        end
        for (int n = 0; n < 256; n++) begin
            for (int p = 0; p < 4; p++) begin
                corrected_lanes[n][p] = 4'd0;
            end
        end
        sink_mode = SINK_READY;
        sink_percent = 100;
        stall_left = 0;
        core_reset_left = 0;
        core_reset_request = 0;
        receive_open = 1'b0;
        presenting = 1'b0;
        final_outcome = -1;
        final_pass = -1;
        final_passes = -1;
        for (int c = 0; c < 48; c++) begin
            channel_configured[c] = 1'b0;
        end
        seen_discarded = 0;
        seen_unframed = 0;
        model_discarded = 8'd0;
        model_unframed = 8'd0;
        compare_enable = 1'b0;
        dmd_valid = 1'b0;
        dmd_data = 40'd0;
        mac_ready = 1'b1;
        ring_si = 1'b0;
        ring_shift = 1'b0;
        ring_update = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 9'd0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        running = 1'b1;

        // both resets at start, longer than the minimum
        #1;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        core_reset_left = 40;
        compare_enable = 1'b1;
        #(6 * RING_PERIOD);
        ring_rst_n = 1'b1;
        wait (core_reset_left == 0);
        repeat (4) @(negedge ring_clk);

        case (test_name)
            "workload": run_workload();
            "random": run_random();
            "ring": run_ring();
            "resets": run_resets();
            "backpressure": run_backpressure();
            "framing": run_framing();
            "depth1": run_rate("bytes_per_cycle_depth1", 1, 1.000, 1.000);
            "depth5": run_rate("bytes_per_cycle_depth5", 5, 1.998, 1.730);
            "shortlong": run_shortlong();
            "dr1": run_dr1();
            "lengths": run_lengths();
            "counts": begin
                run_counts();
                run_counts_resets();
                run_counts_lookup();
            end
            default: failure({"unknown test ", test_name});
        endcase
        wait_cycles(20);

        $display("%0d cycles, %0d codewords checked (%0d clean, %0d corrected, %0d failed), %0d against the transmitted word, %0d miscorrected",
                 cycle, codewords_checked, outcome_count[0], outcome_count[1], outcome_count[2], transmitted_checked, miscorrected);
        if (mismatches > 0 || failures > 0) begin
            $display("%0d mismatches, %0d failed checks", mismatches, failures);
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

    // Watchdog
    initial begin
        watchdog_ns = 10.0e6;
        #(watchdog_ns);
        $display("watchdog: %s still running after %0t", test_name, $realtime);
        $display("BENCH FAIL");
        $finish;
    end

endmodule
