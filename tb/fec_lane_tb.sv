// Self-checking testbench of the decode lane
`timescale 1ns/1ps

module fec_lane_tb;

    import fec_model_pkg::*;

    localparam int POSITIONS = 4;
    localparam int ERROR_LIMIT = 8;
    localparam int CASE_WORDS = 262;

    // Workload of the top bench: bursts of 32 codewords (n = 255, T = 16, three trials) written at two
    // bytes a cycle, so that one is complete every 4080 cycles, the first 438 cycles after reset, behind
    // the resets and the ring write. Each burst gives every lane eight codewords, a row of four at a time.
    localparam int BURSTS = 7;
    localparam int BURST_ROWS = 8;
    localparam int BURST_CYCLES = 4080;
    localparam int SETUP_CYCLES = 438;
    localparam int WORKLOAD_LENGTH = 255;
    localparam int QUEUE_DEPTH = 4;
    localparam int QUEUE_LATENCY = 3;

    // Codeword record shared by stimulus, cycle model and checks
    class Codeword;
        int n;
        int t;
        int trials;
        string label;
        fec_word_t received;
        fec_reliability_t reliability;
        fec_word_t sent;
        bit has_sent;
        bit wait_idle;
        int slot;
        longint release_edge;

        fec_word_t expected;
        fec_result_t result;
        int passes;

        int case_outcome;
        int case_pass;
        int case_passes;

        longint first_edge;
        longint last_edge;
        longint start_edge;
        longint finish_edge;
        longint readout_edge;
        longint out_edge;
        int beats;
        int fetched;
        int delivered;
        fec_word_t output_bytes;
        logic [13:0] output_status;

        function new();
            has_sent = 0;
            wait_idle = 0;
            slot = -1;
            release_edge = 0;
            case_outcome = -1;
            case_pass = -1;
            case_passes = -1;
            first_edge = -1;
            last_edge = -1;
            start_edge = -1;
            finish_edge = -1;
            readout_edge = -1;
            out_edge = -1;
            fetched = 0;
            delivered = 0;
            output_status = 0;
            received = '0;
            reliability = '0;
            sent = '0;
            expected = '0;
            result = '0;
            passes = 0;
            output_bytes = '0;
        endfunction

        function int information();
            return n - 2 * t;
        endfunction

        function int pass_cycles();
            return lane_pass_cycles(n, t, POSITIONS);
        endfunction
    endclass

    typedef struct {
        int word;
        int beat;
        longint entry_edge;
    } beat_entry;

    // A lane beside the dut in the workload, timed by the same rules as the dut's model. Each lane is an
    // object because this Verilator's push_back into an array of queues also fills the queues after it.
    class BesideLane;
        Codeword words [$];
        int started;
        int read;
        int taken;

        function new();
            started = 0;
            read = 0;
            taken = 0;
        endfunction

        // One byte from the lane's dispatch queue, the first of a codeword only when ready
        function void take(Codeword word, longint edge_number);
            int index;
            index = taken % word.n;
            if (index == 0) begin
                if (!ready())
                    return;
                word.first_edge = edge_number;
                words.push_back(word);
            end
            if (index == word.n - 1)
                word.last_edge = edge_number;
            taken++;
        endfunction

        function bit ready();
            int held;
            if (started < words.size())
                return 0;
            held = 0;
            for (int i = 0; i < words.size(); i++)
                if (words[i].out_edge < 0)
                    held++;
            return held < 4;
        endfunction

        function void step(longint edge_number);
            Codeword word;
            bit free;
            if (started < words.size()) begin
                word = words[started];
                free = word.last_edge >= 0 && edge_number >= word.last_edge + 3;
                if (started >= 1)
                    free &= words[started - 1].finish_edge <= edge_number;
                if (started >= 2)
                    free &= words[started - 2].out_edge >= 0;
                if (free) begin
                    word.start_edge = edge_number;
                    word.finish_edge = edge_number + word.passes * word.pass_cycles();
                    started++;
                end
            end
            if (read < started) begin
                word = words[read];
                free = word.finish_edge <= edge_number;
                if (read >= 1)
                    free &= words[read - 1].out_edge >= 0;
                if (free) begin
                    word.readout_edge = edge_number;
                    read++;
                end
            end
        endfunction
    endclass

    // Clock and ports
    real period_ns;
    logic clk;
    logic rst_n;

    logic dsp_valid;
    logic [7:0] dsp_byte;
    logic [3:0] dsp_reliability;
    logic dsp_first;
    logic dsp_last;
    logic [7:0] dsp_length;
    logic [4:0] dsp_t;
    logic [1:0] dsp_trials;
    logic col_ready;

    wire dsp_ready;
    wire col_valid;
    wire [31:0] col_data;
    wire [1:0] col_count;
    wire col_last;
    wire [13:0] col_status;
    wire [1:0] scan_out;

    fec_lane dut (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .test_mode       (1'b0),
        .scan_in         (2'b00),
        .scan_out        (scan_out),
        .dsp_valid       (dsp_valid),
        .dsp_ready       (dsp_ready),
        .dsp_byte        (dsp_byte),
        .dsp_reliability (dsp_reliability),
        .dsp_first       (dsp_first),
        .dsp_last        (dsp_last),
        .dsp_length      (dsp_length),
        .dsp_t           (dsp_t),
        .dsp_trials      (dsp_trials),
        .col_valid       (col_valid),
        .col_ready       (col_ready),
        .col_data        (col_data),
        .col_count       (col_count),
        .col_last        (col_last),
        .col_status      (col_status)
    );

    // Run state
    string test_name;
    int seed;
    longint cycle;
    longint cycle_limit;
    int errors;
    int generated_words;
    int checked_words;
    int corrected_words;
    int failed_words;
    int dropped_words;
    int resets_applied;
    longint max_latency;
    int latency_words;
    int start_on_finish;
    int start_on_output;
    int readout_on_output;
    int fetch_after_write;
    int fetch_at_limit;
    int ready_low_waiting;

    // Random source
    longint unsigned random_state;

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 7;
        random_state ^= random_state << 17;
        return random_state[31:0];
    endfunction

    function automatic int pick(int low, int high);
        return low + int'(next_random() % (high - low + 1));
    endfunction

    function automatic bit chance(int percent);
        return int'(next_random() % 100) < percent;
    endfunction

    function automatic void flag(string message);
        errors++;
        if (errors <= ERROR_LIMIT)
            $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // Reference model, kept in class methods so that each call is compiled once
    class Reference;
        static function void decode(Codeword word);
            fec_word_t corrected;
            word.result = rs_decode(word.received, word.reliability, word.n, word.t, word.trials, corrected);
            word.expected = corrected;
            word.passes = int'(word.result.passes_run);
            word.beats = (word.information() + 3) / 4;
        endfunction

        static function fec_word_t encode(fec_word_t information, int n, int t);
            return rs_encode(information, n, t);
        endfunction

        static function fec_positions_t erased(fec_reliability_t reliability, int n, int rho);
            return erasure_positions(reliability, n, rho);
        endfunction

        static function logic [13:0] status(fec_result_t result);
            return lane_status(result);
        endfunction

        // Trials that run, pass 0 first
        static function int schedule(int t, int trials, output int trial_of [4], output int rho_of [4]);
            int count;
            count = 0;
            for (int trial = 0; trial < 4; trial++) begin
                trial_of[trial] = 0;
                rho_of[trial] = 0;
            end
            for (int trial = 0; trial <= trials; trial++)
                if (trial_runs(t, trial)) begin
                    trial_of[count] = trial;
                    rho_of[count] = trial_erasures(t, trial);
                    count++;
                end
            return count;
        endfunction
    endclass

    // Stimulus
    Codeword feed [$];
    Codeword sending;

    // Kept beside the handle because this Verilator misjudges handle == null inside && chains
    bit sending_open;
    int byte_index;
    int gap_percent;
    int idle_percent;
    bit garbage;

    int ready_percent;
    int stall_percent;
    int stall_max;
    int stall_left;

    int reset_interval;
    longint next_reset;
    int reset_left;

    // Collect order of the workload, and the three lanes beside the dut
    Codeword slots [$];
    int slot_lane [$];
    BesideLane beside [3];
    int turn;
    longint turn_edge;
    bit collect_turns;
    int issued;
    longint issue_edges [$];
    int dut_taken;

    // Cycle model of the lane
    Codeword words [$];
    int next_start;
    int next_readout;
    int next_out;
    int receiving;
    bit write_next;
    int outstanding;
    beat_entry pipeline [$];
    beat_entry out_queue [$];
    bit in_reset;
    bit judging;

    bit expect_ready;
    bit expect_valid;
    logic [31:0] expect_data;
    logic [1:0] expect_count;
    logic expect_last;
    logic [13:0] expect_status;

    // Sampled in each cycle
    bit seen_ready;
    bit seen_valid;
    logic [31:0] seen_data;
    logic [1:0] seen_count;
    logic seen_last;
    logic [13:0] seen_status;

    // Next inputs
    bit next_valid;
    logic [7:0] next_byte;
    logic [3:0] next_reliability;
    logic next_first;
    logic next_last;
    logic [7:0] next_length;
    logic [4:0] next_t;
    logic [1:0] next_trials;
    bit next_ready;
    bit next_release;
    bit next_assert;

    // Stimulus generation
    function automatic void shuffle(int n, output int order [256]);
        for (int j = 0; j < 256; j++)
            order[j] = j;
        for (int j = n - 1; j > 0; j--) begin
            int other;
            int keep;
            other = pick(0, j);
            keep = order[j];
            order[j] = order[other];
            order[other] = keep;
        end
    endfunction

    function automatic void corrupt(Codeword word, int position);
        word.received[8 * position +: 8] = word.received[8 * position +: 8] ^ 8'(pick(1, 255));
    endfunction

    function automatic void set_reliability(Codeword word, int position, int value);
        word.reliability[4 * position +: 4] = 4'(value);
    endfunction

    // Kinds: 0 clean, 1 within T errors, 2 decodable by a trial, 3 beyond radius,
    // 4 random bytes, 5 T + 1 errors, 6 every trial needed (28 errors at T = 16),
    // 7 decodable by a trial whose erasures are decided by the tie rule alone
    function automatic Codeword make_word(int n, int t, int trials, int kind);
        Codeword word;
        fec_word_t information;
        int order [256];
        int trial_of [4];
        int rho_of [4];
        int count;
        int rho;
        int erased_errors;
        int other_errors;
        int total;

        word = new();
        word.n = n;
        word.t = t;
        word.trials = trials;
        word.has_sent = 1;
        information = '0;
        for (int j = 0; j < n - 2 * t; j++)
            information[8 * j +: 8] = 8'(next_random());
        word.sent = Reference::encode(information, n, t);
        word.received = word.sent;
        for (int j = 0; j < n; j++)
            set_reliability(word, j, pick(0, 15));
        shuffle(n, order);
        count = Reference::schedule(t, trials, trial_of, rho_of);
        if ((kind == 2 || kind == 7) && count < 2)
            kind = 1;

        case (kind)
            1: begin
                total = pick(1, t);
                for (int i = 0; i < total; i++)
                    corrupt(word, order[i]);
            end
            2: begin
                rho = rho_of[pick(1, count - 1)];
                for (int i = 0; i < n; i++)
                    set_reliability(word, order[i], (i < rho) ? pick(0, 3) : pick(4, 15));
                erased_errors = pick(rho / 2, rho);
                other_errors = pick(0, (2 * t - rho) / 2);
                for (int i = 0; i < erased_errors; i++)
                    corrupt(word, order[i]);
                for (int i = 0; i < other_errors; i++)
                    corrupt(word, order[rho + i]);
            end
            3: begin
                total = pick(t + 1, (2 * t + 4 < n) ? 2 * t + 4 : n);
                for (int i = 0; i < total; i++)
                    corrupt(word, order[i]);
            end
            4: begin
                for (int j = 0; j < n; j++)
                    word.received[8 * j +: 8] = 8'(next_random());
                word.has_sent = 0;
            end
            5: begin
                total = (t + 1 < n) ? t + 1 : n;
                for (int i = 0; i < total; i++)
                    corrupt(word, order[i]);
            end
            6: begin
                for (int i = 0; i < n; i++)
                    set_reliability(word, order[i], (i < 24) ? pick(0, 2) : pick(4, 15));
                for (int i = 0; i < 28; i++)
                    corrupt(word, order[i]);
            end
            7: begin
                rho = rho_of[pick(1, count - 1)];
                total = pick(0, 15);
                for (int j = 0; j < n; j++)
                    set_reliability(word, j, total);
                for (int j = 0; j < rho; j++)
                    if (chance(70))
                        corrupt(word, j);
                other_errors = pick(0, (2 * t - rho) / 2);
                for (int i = 0; i < other_errors; i++)
                    corrupt(word, pick(rho, n - 1));
            end
            default: ;
        endcase

        word.label = $sformatf("n=%0d T=%0d trials=%0d kind=%0d", n, t, trials, kind);
        Reference::decode(word);
        generated_words++;
        return word;
    endfunction

    function automatic Codeword random_word(int kind);
        int t;
        int n;
        t = pick(1, 16);
        n = chance(40) ? 255 : pick(2 * t + 1, 255);
        return make_word(n, t, pick(0, 3), kind);
    endfunction

    function automatic int random_kind();
        int draw;
        draw = pick(0, 99);
        if (draw < 10)
            return 0;
        if (draw < 45)
            return 1;
        if (draw < 70)
            return 2;
        if (draw < 82)
            return 3;
        if (draw < 88)
            return 4;
        if (draw < 94)
            return 7;
        return 5;
    endfunction

    // Workload codewords with the top bench's error profiles. Bytes meant to be erased get reliability
    // 0 to 3 and all others 4 to 15, so that trial k is the first pass that can decode a trial-k word.
    function automatic Codeword workload_word(int index);
        Codeword word;
        fec_word_t information;
        int order [256];
        int profile;
        int rho;
        int total;

        word = new();
        word.n = 255;
        word.t = 16;
        word.trials = 3;
        word.has_sent = 1;
        information = '0;
        for (int j = 0; j < word.information(); j++)
            information[8 * j +: 8] = 8'(next_random());
        word.sent = Reference::encode(information, word.n, word.t);
        word.received = word.sent;
        for (int j = 0; j < word.n; j++)
            set_reliability(word, j, pick(4, 15));
        shuffle(word.n, order);

        // clean, few, trials 1 to 3, failing, clean or trial 2, few or trial 3
        profile = index % 8;
        if (profile == 6)
            profile = chance(50) ? 0 : 3;
        else if (profile == 7)
            profile = chance(50) ? 1 : 4;

        case (profile)
            1: begin
                total = pick(1, word.t);
                for (int i = 0; i < total; i++)
                    corrupt(word, order[i]);
            end
            2, 3, 4: begin
                rho = trial_erasures(word.t, profile - 1);
                total = word.t + rho / 2;
                for (int i = 0; i < total; i++) begin
                    corrupt(word, order[i]);
                    if (i < rho)
                        set_reliability(word, order[i], pick(0, 3));
                end
            end
            5: begin
                for (int i = 0; i < 2 * word.t + 8; i++) begin
                    corrupt(word, order[i]);
                    set_reliability(word, order[i], pick(0, 15));
                end
            end
            default: ;
        endcase

        word.label = $sformatf("workload codeword %0d profile %0d", index, profile);
        Reference::decode(word);
        return word;
    endfunction

    // Case files: n, T, trials, outcome, pass, passes run, then {reliability, byte} a byte
    function automatic Codeword case_word(string path, int trials_override);
        Codeword word;
        logic [15:0] contents [CASE_WORDS];
        for (int i = 0; i < CASE_WORDS; i++)
            contents[i] = 0;
        $readmemh(path, contents);
        word = new();
        word.n = int'(contents[0]);
        word.t = int'(contents[1]);
        if (word.t < 1 || word.t > 16 || word.n < 2 * word.t + 1 || word.n > 255) begin
            flag($sformatf("case file %s is missing or malformed", path));
            word.n = 3;
            word.t = 1;
        end
        word.trials = (trials_override >= 0) ? trials_override : int'(contents[2]);
        word.case_outcome = int'(contents[3]);
        word.case_pass = int'(contents[4]);
        word.case_passes = int'(contents[5]);
        for (int j = 0; j < word.n; j++) begin
            word.received[8 * j +: 8] = contents[6 + j][7:0];
            word.reliability[4 * j +: 4] = contents[6 + j][11:8];
        end
        word.label = $sformatf("%s trials=%0d", path, word.trials);
        Reference::decode(word);
        generated_words++;
        return word;
    endfunction

    // Expected fields of one beat
    function automatic void beat_fields(Codeword word, int beat, output logic [31:0] data,
                                        output logic [1:0] count, output logic last,
                                        output logic [13:0] status);
        int k;
        int bytes;
        k = word.information();
        bytes = (k - 4 * beat < 4) ? k - 4 * beat : 4;
        data = 0;
        for (int b = 0; b < bytes; b++)
            data[8 * b +: 8] = word.expected[8 * (4 * beat + b) +: 8];
        count = 2'(bytes - 1);
        last = (beat == word.beats - 1);
        status = last ? Reference::status(word.result) : 14'h0;
    endfunction

    function automatic int first_difference(fec_word_t a, fec_word_t b, int count);
        int found;
        found = -1;
        for (int j = count - 1; j >= 0; j--)
            if (a[8 * j +: 8] != b[8 * j +: 8])
                found = j;
        return found;
    endfunction

    // Checks on a codeword as it left the lane
    function automatic void finish_word(Codeword word);
        fec_word_t information;
        fec_word_t rebuilt;
        fec_positions_t erased;
        int trial_of [4];
        int rho_of [4];
        int count;
        int outcome;
        int corrected;
        int erasures;
        int reported;
        int changed;
        int changed_outside;
        int position;
        int first_fit;
        int difference;
        int k;

        k = word.information();
        outcome = int'(word.output_status[1:0]);
        corrected = int'(word.output_status[6:2]);
        erasures = int'(word.output_status[11:7]);
        reported = int'(word.output_status[13:12]);
        count = Reference::schedule(word.t, word.trials, trial_of, rho_of);
        position = -1;
        for (int p = 0; p < count; p++)
            if (trial_of[p] == reported)
                position = p;

        // Result as reported
        if (outcome == 3) begin
            flag($sformatf("word %s: outcome code 3", word.label));
        end else if (outcome == 2) begin
            failed_words++;
            if (corrected != 0 || erasures != 0)
                flag($sformatf("word %s: failed with corrected %0d erasures %0d", word.label, corrected, erasures));
            difference = first_difference(word.output_bytes, word.received, k);
            if (difference >= 0)
                flag($sformatf("word %s: failed word byte %0d left as %h, received %h", word.label, difference,
                               word.output_bytes[8 * difference +: 8], word.received[8 * difference +: 8]));
            if (reported != trial_of[count - 1])
                flag($sformatf("word %s: failed with pass %0d, the last pass run is %0d",
                               word.label, reported, trial_of[count - 1]));
        end else begin
            if (outcome == 1)
                corrected_words++;
            information = '0;
            for (int j = 0; j < k; j++)
                information[8 * j +: 8] = word.output_bytes[8 * j +: 8];
            rebuilt = Reference::encode(information, word.n, word.t);
            erased = Reference::erased(word.reliability, word.n, erasures);
            changed = 0;
            changed_outside = 0;
            for (int j = 0; j < word.n; j++)
                if (rebuilt[8 * j +: 8] != word.received[8 * j +: 8]) begin
                    changed++;
                    if (!erased[j])
                        changed_outside++;
                end
            if (changed != corrected)
                flag($sformatf("word %s: output is %0d bytes from the received word, corrected says %0d",
                               word.label, changed, corrected));
            if (2 * changed_outside + erasures > 2 * word.t)
                flag($sformatf("word %s: output lies at 2e + rho = %0d, beyond 2T",
                               word.label, 2 * changed_outside + erasures));
            if (position < 0)
                flag($sformatf("word %s: pass %0d is not one that runs", word.label, reported));
            else if (rho_of[position] != erasures)
                flag($sformatf("word %s: pass %0d with %0d erasures, it has %0d",
                               word.label, reported, erasures, rho_of[position]));
            if ((outcome == 0) != (reported == 0 && corrected == 0))
                flag($sformatf("word %s: outcome %0d with pass %0d and corrected %0d",
                               word.label, outcome, reported, corrected));
        end

        // Transmitted word within reach of a pass
        if (word.has_sent) begin
            first_fit = -1;
            for (int p = count - 1; p >= 0; p--) begin
                erased = Reference::erased(word.reliability, word.n, rho_of[p]);
                changed_outside = 0;
                for (int j = 0; j < word.n; j++)
                    if (word.sent[8 * j +: 8] != word.received[8 * j +: 8] && !erased[j])
                        changed_outside++;
                if (2 * changed_outside + rho_of[p] <= 2 * word.t)
                    first_fit = p;
            end
            if (first_fit >= 0) begin
                if (outcome == 2 || position < 0 || position > first_fit)
                    flag($sformatf("word %s: decodable at pass %0d, came out with outcome %0d pass %0d",
                                   word.label, trial_of[first_fit], outcome, reported));
                else if (position == first_fit) begin
                    difference = first_difference(word.output_bytes, word.sent, k);
                    if (difference >= 0)
                        flag($sformatf("word %s: byte %0d came out %h, sent %h", word.label, difference,
                                       word.output_bytes[8 * difference +: 8], word.sent[8 * difference +: 8]));
                end
            end
        end

        // Expectations of a case file
        if (word.case_outcome >= 0 && (outcome != word.case_outcome || reported != word.case_pass))
            flag($sformatf("case %s: outcome %0d pass %0d, the case expects outcome %0d pass %0d",
                           word.label, outcome, reported, word.case_outcome, word.case_pass));
        if (word.case_passes >= 0 && word.passes != word.case_passes)
            flag($sformatf("case %s: reference runs %0d passes, the case expects %0d",
                           word.label, word.passes, word.case_passes));

        checked_words++;
    endfunction

    // Idle-lane latency, measured on the lane's own transfers
    function automatic void record_latency(Codeword word);
        longint latency;
        longint expected;
        latency = word.out_edge - word.last_edge;
        expected = 3 + word.passes * word.pass_cycles() + word.beats + 3;
        if (latency != expected)
            flag($sformatf("word %s: %0d cycles from last byte to last beat, expected %0d",
                           word.label, latency, expected));
        if (word.case_passes >= 0) begin
            expected = 3 + word.case_passes * word.pass_cycles() + word.beats + 3;
            if (latency != expected)
                flag($sformatf("case %s: %0d cycles from last byte to last beat, %0d passes give %0d",
                               word.label, latency, word.case_passes, expected));
        end
        if (latency > max_latency)
            max_latency = latency;
        latency_words++;
    endfunction

    // Cycle model of the lane, one edge at a time
    function automatic void reset_model();
        words.delete();
        pipeline.delete();
        out_queue.delete();
        next_start = 0;
        next_readout = 0;
        next_out = 0;
        receiving = -1;
        write_next = 0;
        outstanding = 0;
    endfunction

    function automatic void accept_byte(longint edge_number);
        if (dsp_first) begin
            words.push_back(sending);
            receiving = words.size() - 1;
            sending.first_edge = edge_number;
        end
        if (sending.slot >= 0)
            dut_taken++;
        if (byte_index % 4 == 3 || dsp_last)
            write_next = 1;
        if (dsp_last) begin
            words[receiving].last_edge = edge_number;
            receiving = -1;
        end
    endfunction

    function automatic void deliver_beat(longint edge_number);
        Codeword word;
        int beat;
        int k;
        if (next_out >= words.size()) begin
            flag("col_ beat transferred with no codeword due");
            return;
        end
        word = words[next_out];
        beat = word.delivered;
        if (out_queue.size() > 0) begin
            if (out_queue[0].word != next_out || out_queue[0].beat != beat)
                flag("output queue order");
            void'(out_queue.pop_front());
            outstanding--;
        end
        k = word.information();
        for (int b = 0; b < 4; b++)
            if (4 * beat + b < k)
                word.output_bytes[8 * (4 * beat + b) +: 8] = seen_data[8 * b +: 8];
        word.delivered++;
        if (seen_last)
            word.output_status = seen_status;
        if (word.delivered == word.beats) begin
            word.out_edge = edge_number;
            next_out++;
            if (word.slot >= 0) begin
                if (turn != word.slot)
                    flag($sformatf("word %s delivered while the collect waits for codeword %0d", word.label, turn));
                turn++;
                turn_edge = edge_number;
            end
            finish_word(word);
            if (word.wait_idle && ready_percent == 100 && stall_percent == 0 && words.size() == next_out)
                record_latency(word);
        end
    endfunction

    function automatic void try_start(longint edge_number);
        Codeword word;
        if (next_start >= words.size())
            return;
        word = words[next_start];
        if (word.last_edge < 0 || edge_number < word.last_edge + 3)
            return;
        if (next_start >= 1)
            if (words[next_start - 1].finish_edge < 0 || words[next_start - 1].finish_edge > edge_number)
                return;
        if (next_start >= 2)
            if (words[next_start - 2].out_edge < 0)
                return;
        if (edge_number > word.last_edge + 3) begin
            if (next_start < 2)
                start_on_finish++;
            else if (edge_number == words[next_start - 2].out_edge)
                start_on_output++;
            else
                start_on_finish++;
        end
        word.start_edge = edge_number;
        word.finish_edge = edge_number + word.passes * word.pass_cycles();
        next_start++;
    endfunction

    function automatic void try_readout(longint edge_number);
        Codeword word;
        if (next_readout >= next_start)
            return;
        word = words[next_readout];
        if (word.finish_edge > edge_number)
            return;
        if (next_readout >= 1)
            if (words[next_readout - 1].out_edge < 0)
                return;
        if (edge_number > word.finish_edge)
            readout_on_output++;
        word.readout_edge = edge_number;
        next_readout++;
    endfunction

    function automatic void try_fetch(longint edge_number, int outstanding_before, bit write_now);
        Codeword word;
        if (next_readout == 0)
            return;
        word = words[next_readout - 1];
        if (word.fetched >= word.beats || word.readout_edge >= edge_number)
            return;
        if (write_now)
            fetch_after_write++;
        if (outstanding_before >= 4)
            fetch_at_limit++;
        if (write_now || outstanding_before >= 4)
            return;
        pipeline.push_back('{next_readout - 1, word.fetched, edge_number + 2});
        word.fetched++;
        outstanding++;
    endfunction

    function automatic void predict();
        int held;
        bit waiting;
        expect_valid = 0;
        expect_data = 0;
        expect_count = 0;
        expect_last = 0;
        expect_status = 0;
        if (in_reset) begin
            expect_ready = 0;
            return;
        end
        held = words.size() - next_out;
        waiting = 0;
        if (next_start < words.size())
            waiting = words[next_start].last_edge >= 0;
        expect_ready = (receiving >= 0) || (held < 4 && !waiting);
        if (!expect_ready && waiting)
            ready_low_waiting++;
        if (out_queue.size() > 0) begin
            expect_valid = 1;
            beat_fields(words[out_queue[0].word], out_queue[0].beat, expect_data, expect_count,
                        expect_last, expect_status);
        end
    endfunction

    function automatic void step_model(longint edge_number);
        bit dsp_fire;
        bit col_fire;
        bit write_now;
        int outstanding_before;
        dsp_fire = dsp_valid && seen_ready;
        col_fire = seen_valid && col_ready;
        if (in_reset) begin
            if (dsp_fire || col_fire)
                flag("transfer accepted while the lane is in reset");
            return;
        end

        outstanding_before = outstanding;
        write_now = write_next;
        write_next = 0;
        if (dsp_fire)
            accept_byte(edge_number);
        if (col_fire)
            deliver_beat(edge_number);
        try_start(edge_number);
        try_readout(edge_number);
        try_fetch(edge_number, outstanding_before, write_now);
        while (pipeline.size() > 0 && pipeline[0].entry_edge == edge_number)
            out_queue.push_back(pipeline.pop_front());
    endfunction

    // Dispatch: the top reads byte j of four codewords at once, when every lane's queue has room,
    // and the bytes reach the queues QUEUE_LATENCY cycles later
    function automatic int arrived(longint edge_number);
        int count;
        count = issued;
        while (count > 0 && issue_edges[count - 1] + QUEUE_LATENCY > edge_number)
            count--;
        return count;
    endfunction

    function automatic bit byte_arrived(Codeword word, int index, longint edge_number);
        if (word.slot < 0)
            return 1;
        return arrived(edge_number) > (word.slot / 4) * WORKLOAD_LENGTH + index;
    endfunction

    function automatic void step_dispatch(longint edge_number);
        int row;
        int lane;
        bit room;

        for (lane = 0; lane < 3; lane++) begin
            row = beside[lane].taken / WORKLOAD_LENGTH;
            if (beside[lane].taken < arrived(edge_number))
                for (int slot = 4 * row; slot < 4 * row + 4; slot++)
                    if (slot_lane[slot] == lane + 1)
                        beside[lane].take(slots[slot], edge_number);
        end

        row = issued / WORKLOAD_LENGTH;
        room = issued - dut_taken < QUEUE_DEPTH;
        for (lane = 0; lane < 3; lane++)
            room &= issued - beside[lane].taken < QUEUE_DEPTH;
        if (4 * row < slots.size() && room)
            if (edge_number >= slots[4 * row].release_edge) begin
                issue_edges.push_back(edge_number);
                issued++;
            end
    endfunction

    // Collect: a beat a cycle from the lane whose turn it is, from the cycle after the turn came
    function automatic void step_beside(longint edge_number);
        Codeword word;
        if (turn < slots.size() && slot_lane[turn] > 0 && edge_number > turn_edge) begin
            word = slots[turn];
            if (word.readout_edge >= 0 && edge_number >= word.readout_edge + 3) begin
                word.delivered++;
                if (word.delivered == word.beats) begin
                    word.out_edge = edge_number;
                    turn++;
                    turn_edge = edge_number;
                end
            end
        end
        step_dispatch(edge_number);
        for (int lane = 0; lane < 3; lane++)
            beside[lane].step(edge_number);
    endfunction

    // Per-cycle comparison
    function automatic void check_cycle();
        string where;
        if (!judging)
            return;
        where = "";
        if (out_queue.size() > 0)
            where = $sformatf(" (word %0d beat %0d, %s)", out_queue[0].word, out_queue[0].beat,
                              words[out_queue[0].word].label);
        if (seen_ready != expect_ready)
            flag($sformatf("dsp_ready expected %0d, actual %0d", expect_ready, seen_ready));
        if (seen_valid != expect_valid)
            flag($sformatf("col_valid expected %0d, actual %0d%s", expect_valid, seen_valid, where));
        if (seen_valid && expect_valid) begin
            if (seen_data != expect_data)
                flag($sformatf("col_data expected %h, actual %h%s", expect_data, seen_data, where));
            if (seen_count != expect_count)
                flag($sformatf("col_count expected %0d, actual %0d%s", expect_count, seen_count, where));
            if (seen_last != expect_last)
                flag($sformatf("col_last expected %0d, actual %0d%s", expect_last, seen_last, where));
            if (seen_status != expect_status)
                flag($sformatf("col_status expected %h, actual %h%s", expect_status, seen_status, where));
        end
        if (!seen_valid && (seen_data != 0 || seen_count != 0 || seen_last != 0 || seen_status != 0))
            flag($sformatf("col_ fields %h %0d %0d %h while col_valid is low",
                           seen_data, seen_count, seen_last, seen_status));
    endfunction

    // Inputs for the next cycle
    function automatic bit lane_idle();
        return words.size() == next_out && receiving < 0;
    endfunction

    function automatic void choose_inputs(bit dsp_fire);
        if (dsp_fire) begin
            byte_index++;
            if (byte_index == sending.n)
                sending_open = 0;
        end
        if (!sending_open && feed.size() > 0 && !in_reset && !next_assert)
            if ((!feed[0].wait_idle || lane_idle()) && byte_arrived(feed[0], 0, cycle + 2) && !chance(idle_percent)) begin
                sending = feed.pop_front();
                sending_open = 1;
                byte_index = 0;
            end

        next_valid = 0;
        next_byte = garbage ? 8'(next_random()) : 8'h00;
        next_reliability = garbage ? 4'(next_random()) : 4'h0;
        next_first = garbage ? 1'(next_random()) : 1'b0;
        next_last = garbage ? 1'(next_random()) : 1'b0;
        next_length = garbage ? 8'(next_random()) : 8'h00;
        next_t = garbage ? 5'(next_random()) : 5'h00;
        next_trials = garbage ? 2'(next_random()) : 2'h0;

        // Once offered, a byte stays offered until it is taken
        if (sending_open && ((dsp_valid && !dsp_fire) || !chance(gap_percent))
            && byte_arrived(sending, byte_index, cycle + 2)) begin
            next_valid = 1;
            next_byte = sending.received[8 * byte_index +: 8];
            next_reliability = sending.reliability[4 * byte_index +: 4];
            next_first = (byte_index == 0);
            next_last = (byte_index == sending.n - 1);
            if (byte_index == 0) begin
                next_length = 8'(sending.n);
                next_t = 5'(sending.t);
                next_trials = 2'(sending.trials);
            end
        end

        if (collect_turns) begin
            next_ready = turn >= slots.size() || slot_lane[turn] == 0;
        end else if (stall_left > 0) begin
            stall_left--;
            next_ready = 0;
        end else if (chance(stall_percent)) begin
            stall_left = pick(1, stall_max);
            next_ready = 0;
        end else begin
            next_ready = chance(ready_percent);
        end
    endfunction

    // Test set-up
    task automatic build_feed();
        cycle_limit = 400000;
        gap_percent = 0;
        idle_percent = 0;
        garbage = 0;
        ready_percent = 100;
        stall_percent = 0;
        stall_max = 1;
        reset_interval = 0;
        collect_turns = 0;
        turn = 0;
        turn_edge = -1;
        issued = 0;
        dut_taken = 0;
        for (int lane = 0; lane < 3; lane++)
            beside[lane] = new();

        case (test_name)
            "latency": begin
                for (int i = 0; i < 8; i++)
                    feed.push_back(make_word(255, 16, 3, (i % 2 == 0) ? 6 : 4));
                for (int i = 0; i < feed.size(); i++)
                    feed[i].wait_idle = 1;
            end
            // The dut takes each collect position for two rows of every burst, so that it meets every
            // profile, and starts a burst in the first position once in four bursts
            "workload": begin
                collect_turns = 1;
                for (int burst = 0; burst < BURSTS; burst++)
                    for (int row = 0; row < BURST_ROWS; row++)
                        for (int position = 0; position < 4; position++) begin
                            Codeword word;
                            int dut_position;
                            dut_position = (row / 2 + burst) % 4;
                            word = workload_word(4 * row + position);
                            word.slot = slots.size();
                            word.release_edge = SETUP_CYCLES + (burst + 1) * BURST_CYCLES;
                            slots.push_back(word);
                            slot_lane.push_back((position - dut_position + 4) % 4);
                            if (position == dut_position) begin
                                feed.push_back(word);
                                generated_words++;
                            end
                        end
            end
            "random": begin
                gap_percent = 15;
                idle_percent = 30;
                garbage = 1;
                ready_percent = 80;
                stall_percent = 1;
                stall_max = 40;
                for (int i = 0; i < 240; i++)
                    feed.push_back(random_word(random_kind()));
            end
            "stream": begin
                for (int i = 0; i < 200; i++)
                    feed.push_back(random_word(random_kind()));
            end
            "gaps": begin
                gap_percent = 40;
                idle_percent = 80;
                garbage = 1;
                ready_percent = 95;
                for (int i = 0; i < 180; i++)
                    feed.push_back(random_word(random_kind()));
            end
            "backpressure": begin
                garbage = 1;
                ready_percent = 30;
                stall_percent = 2;
                stall_max = 300;
                for (int i = 0; i < 120; i++)
                    feed.push_back(random_word(random_kind()));
            end
            "short": begin
                gap_percent = 10;
                garbage = 1;
                ready_percent = 70;
                for (int i = 0; i < 360; i++) begin
                    int t;
                    t = pick(1, 16);
                    feed.push_back(make_word(pick(2 * t + 1, (2 * t + 9 < 255) ? 2 * t + 9 : 255), t, pick(0, 3),
                                             random_kind()));
                end
            end
            "dr1": begin
                feed.push_back(case_word("tests/cases/dr1_a.hex", -1));
                feed.push_back(case_word("tests/cases/dr1_b.hex", -1));
                for (int i = 0; i < 80; i++) begin
                    if (i == 20)
                        feed.push_back(case_word("tests/cases/dr1_a.hex", -1));
                    if (i == 50)
                        feed.push_back(case_word("tests/cases/dr1_b.hex", -1));
                    feed.push_back(make_word(pick(5, 60), 2, (i % 2 == 0) ? 0 : pick(1, 3), 5));
                end
                for (int i = 0; i < 3; i++)
                    feed[i].wait_idle = 1;
            end
            "dr8": begin
                for (int trials = 0; trials < 4; trials++) begin
                    feed.push_back(case_word("tests/cases/dr8_t1.hex", trials));
                    feed[feed.size() - 1].case_passes = 1;
                    feed[feed.size() - 1].case_pass = 0;
                end
                for (int trials = 0; trials < 4; trials++) begin
                    feed.push_back(case_word("tests/cases/dr8_t2.hex", trials));
                    feed[feed.size() - 1].case_passes = (trials < 2) ? 1 : trials;
                    feed[feed.size() - 1].case_pass = (trials < 2) ? 0 : trials;
                end
                for (int i = 0; i < 100; i++) begin
                    int t;
                    t = pick(1, 2);
                    feed.push_back(make_word(pick(2 * t + 1, 255), t, pick(0, 3), chance(50) ? 3 : 4));
                end
                for (int i = 0; i < feed.size(); i++)
                    feed[i].wait_idle = 1;
            end
            "reset": begin
                gap_percent = 10;
                idle_percent = 20;
                garbage = 1;
                ready_percent = 85;
                reset_interval = 1500;
                for (int i = 0; i < 240; i++)
                    feed.push_back(random_word(random_kind()));
            end
            default: begin
                flag($sformatf("unknown test %s", test_name));
            end
        endcase
    endtask

    // Inputs change a tenth of a period after the edge, clear of the lane's own sampling
    task automatic next_edge();
        @(posedge clk);
        cycle++;
        #(period_ns / 10.0);
        dsp_valid = next_valid;
        dsp_byte = next_byte;
        dsp_reliability = next_reliability;
        dsp_first = next_first;
        dsp_last = next_last;
        dsp_length = next_length;
        dsp_t = next_t;
        dsp_trials = next_trials;
        col_ready = next_ready;
        if (next_release)
            rst_n = 1;

        // Asynchronous assertion a quarter period into the cycle
        if (next_assert) begin
            #(period_ns * 0.15);
            rst_n = 0;
            in_reset = 1;
            resets_applied++;
            // Five edges at least, so that rst_n stays low for four full periods
            reset_left = pick(5, 12);
            next_reset = cycle + reset_left + longint'(pick(reset_interval / 4, reset_interval));
            if (byte_index > 0)
                sending_open = 0;
            for (int i = 0; i < words.size(); i++)
                if (words[i].out_edge < 0)
                    dropped_words++;
            reset_model();
            predict();
            next_assert = 0;
        end
    endtask

    // Clock
    initial begin
        clk = 0;
        period_ns = 9.765625;
        void'($value$plusargs("period_ns=%f", period_ns));
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // Watchdog on simulated time
    initial begin
        #1;
        wait (cycle_limit > 0);
        #((cycle_limit + 5000) * period_ns);
        $display("ERROR: watchdog expired at cycle %0d", cycle);
        $display("BENCH FAIL");
        $finish;
    end

    // Main loop
    initial begin
        longint idle_cycles;
        bit dsp_fire;
        bit running;

        test_name = "random";
        seed = 1;
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("seed=%d", seed));
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
        if (random_state == 0)
            random_state = 1;

        rst_n = 0;
        dsp_valid = 0;
        dsp_byte = 0;
        dsp_reliability = 0;
        dsp_first = 0;
        dsp_last = 0;
        dsp_length = 0;
        dsp_t = 0;
        dsp_trials = 0;
        col_ready = 0;
        cycle = 0;
        cycle_limit = 0;
        errors = 0;
        generated_words = 0;
        checked_words = 0;
        corrected_words = 0;
        failed_words = 0;
        dropped_words = 0;
        resets_applied = 0;
        max_latency = 0;
        latency_words = 0;
        start_on_finish = 0;
        start_on_output = 0;
        readout_on_output = 0;
        fetch_after_write = 0;
        fetch_at_limit = 0;
        ready_low_waiting = 0;
        sending_open = 0;
        byte_index = 0;
        stall_left = 0;
        in_reset = 1;
        reset_left = 6;
        judging = 0;
        next_assert = 0;
        next_release = 0;
        idle_cycles = 0;
        reset_model();
        build_feed();
        next_reset = (reset_interval > 0) ? longint'(pick(200, reset_interval)) : -1;
        $display("test %s seed %0d: %0d codewords, clock %0.4f ns", test_name, seed, feed.size(), period_ns);
        predict();

        // Loop on a flag because a break out of forever makes this Verilator lose counters set in functions
        running = 1;
        while (running) begin
            @(negedge clk);
            seen_ready = dsp_ready;
            seen_valid = col_valid;
            seen_data = col_data;
            seen_count = col_count;
            seen_last = col_last;
            seen_status = col_status;

            // Outputs are judged once the reset has seen two edges
            if (cycle >= 2)
                judging = 1;
            check_cycle();

            dsp_fire = dsp_valid && seen_ready && !in_reset;
            step_model(cycle + 1);
            if (collect_turns)
                step_beside(cycle + 1);

            // Reset sequencing
            next_release = 0;
            if (in_reset) begin
                reset_left--;
                if (reset_left <= 0) begin
                    next_release = 1;
                    in_reset = 0;
                    reset_model();
                end
            end
            next_assert = reset_interval > 0 && !in_reset && cycle + 1 >= next_reset;
            choose_inputs(dsp_fire);
            predict();

            // dsp_ready stays low in the first cycle with rst_n high
            if (next_release)
                expect_ready = 0;

            if (feed.size() == 0 && !sending_open && lane_idle() && !in_reset && turn >= slots.size())
                idle_cycles++;
            else
                idle_cycles = 0;
            if (idle_cycles > 40 || errors > ERROR_LIMIT || cycle > cycle_limit)
                running = 0;

            if (running)
                next_edge();
        end

        // Summary
        if (cycle > cycle_limit)
            flag($sformatf("run exceeded %0d cycles", cycle_limit));
        if (feed.size() != 0 || sending_open)
            flag($sformatf("%0d codewords never sent", feed.size() + int'(sending_open)));
        if (checked_words + dropped_words != generated_words)
            flag($sformatf("%0d codewords generated, %0d checked, %0d dropped by resets",
                           generated_words, checked_words, dropped_words));
        $display("test %s: %0d cycles, %0d codewords checked (%0d corrected, %0d failed), %0d dropped, %0d resets",
                 test_name, cycle, checked_words, corrected_words, failed_words, dropped_words, resets_applied);
        $display("rules met: start on F(c-1) %0d, on O(c-2) %0d, readout on O(c-1) %0d, fetch behind a write %0d, at four outstanding %0d, dsp_ready low behind a waiting word %0d",
                 start_on_finish, start_on_output, readout_on_output, fetch_after_write, fetch_at_limit,
                 ready_low_waiting);

        // With every pass run at n = 255 and T = 16 the latency is 3 + 4 * 104 + 59 = 478 cycles
        if (test_name == "latency") begin
            if (latency_words != generated_words)
                flag($sformatf("%0d of %0d codewords measured on an idle lane", latency_words, generated_words));
            if (max_latency != 478)
                flag($sformatf("worst idle-lane latency %0d, expected 478", max_latency));
            $display("FIGURE latency_cycles %0d", max_latency);
        end
        if (test_name == "workload") begin
            if (turn != slots.size())
                flag($sformatf("collect stopped at codeword %0d of %0d", turn, slots.size()));
            if (corrected_words == 0 || failed_words == 0 || corrected_words + failed_words == checked_words)
                flag("workload lacks a clean, a corrected or a failed codeword");
        end
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL (%0d errors)", errors);
        $finish;
    end

endmodule
