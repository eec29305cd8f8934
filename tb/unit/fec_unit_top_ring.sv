// Unit bench of the configuration, the ring node and the handshake between
// them, with both resets applied alone and together around ring commands
`timescale 1ns/1ps

`include "fec_defs.vh"

module fec_unit_top_ring;

    localparam int TRIALS_MAX = `FEC_TRIALS_MAX(`FEC_CHIEN_POSITIONS);

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic rst_n = 1'b0;
    logic ring_rst_n = 1'b0;

    initial begin
        #3.1;
        forever #4.8828125 clk = ~clk;
    end

    initial begin
        #7.7;
        forever #25 ring_clk = ~ring_clk;
    end

    logic ring_si = 1'b0;
    logic ring_so;
    logic ring_shift = 1'b0;
    logic ring_update = 1'b0;

    logic [5:0]  lookup_channel = '0;
    logic        lookup_configured;
    logic [7:0]  lookup_length;
    logic [4:0]  lookup_t;
    logic [7:0]  lookup_depth;
    logic [1:0]  lookup_trials;

    wire        core_rst_n;
    wire        ring_node_rst_n;
    wire        request;
    wire [30:0] command;
    wire        acknowledge;
    wire [24:0] response;

    fec_reset_sync u_core_reset (
        .clk       (clk),
        .rst_in_n  (rst_n),
        .test_mode (1'b0),
        .rst_out_n (core_rst_n)
    );

    fec_reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (1'b0),
        .rst_out_n (ring_node_rst_n)
    );

    fec_config u_config (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (1'b0),
        .lookup_channel    (lookup_channel),
        .lookup_configured (lookup_configured),
        .lookup_length     (lookup_length),
        .lookup_t          (lookup_t),
        .lookup_depth      (lookup_depth),
        .lookup_trials     (lookup_trials),
        .ring_alive        (ring_node_rst_n),
        .request           (request),
        .command           (command),
        .acknowledge       (acknowledge),
        .response          (response),
        .discarded_count   (8'd0),
        .unframed_count    (8'd0)
    );

    fec_ring_node u_ring_node (
        .ring_clk    (ring_clk),
        .ring_rst_n  (ring_node_rst_n),
        .ring_si     (ring_si),
        .ring_so     (ring_so),
        .ring_shift  (ring_shift),
        .ring_update (ring_update),
        .core_alive  (core_rst_n),
        .request     (request),
        .command     (command),
        .acknowledge (acknowledge),
        .response    (response)
    );

    // Reference table: {configured, trials, depth, t, length}
    logic [23:0] model [0:47];
    int errors = 0;
    int commands = 0;
    int cancelled = 0;
    int refused = 0;
    int core_resets = 0;
    int ring_resets = 0;
    bit quiet = 1'b0;

    task automatic fail(string text);
        errors++;
        $display("%t: %s", $time, text);
        if (errors > 10) begin
            $display("BENCH FAIL: %0d errors", errors);
            $finish;
        end
    endtask

    function automatic bit legal(logic [31:0] word);
        int channel = word[29:24];
        int n = word[23:16];
        int t = word[15:11];
        int depth = word[10:3];
        int trials = word[2:1];
        return channel < 48 && t >= 1 && t <= 16 && n >= 2 * t + 1 && depth >= 1 && depth * n <= 8192
               && trials <= TRIALS_MAX;
    endfunction

    function automatic logic [31:0] answer(logic [31:0] word);
        int channel = word[29:24];
        logic [1:0] op = word[31:30];
        if (op == 2'd0 || op == 2'd3) begin
            return word;
        end

        // No beat reaches the discard counts here, so they read as zero
        if (op == 2'd2 && channel == 63) begin
            return {2'd1, 6'd63, 24'd0};
        end
        if (channel >= 48) begin
            return {2'd2, word[29:24], 24'd0};
        end
        if (op == 2'd1 && legal(word)) begin
            return {2'd1, word[29:24], word[23:1], 1'b1};
        end
        return {(op == 2'd1) ? 2'd2 : 2'd1, word[29:24], model[channel][7:0], model[channel][12:8],
                model[channel][20:13], model[channel][22:21], model[channel][23]};
    endfunction

    task automatic apply(logic [31:0] word);
        if (word[31:30] == 2'd1 && legal(word)) begin
            model[word[29:24]] = {1'b1, word[2:1], word[10:3], word[15:11], word[23:16]};
        end
    endtask

    // Host on the ring, driving at the falling edge
    logic [31:0] shifted_out;

    task automatic shift_word(logic [31:0] word);
        for (int i = 31; i >= 0; i--) begin
            @(negedge ring_clk);
            shifted_out[i] = ring_so;
            ring_si = word[i];
            ring_shift = 1'b1;
        end
        @(negedge ring_clk);
        ring_shift = 1'b0;
    endtask

    // One command: shift it in, update, then wait the 5 cycles of the rule.
    // The response is read while the next word is shifted in.
    realtime update_time;
    realtime release_time;

    task automatic update_and_wait();
        update_time = $realtime;
        ring_update = 1'b1;
        @(negedge ring_clk);
        ring_update = 1'b0;
        repeat (4) @(negedge ring_clk);
    endtask

    logic [31:0] pending;
    bit          pending_valid = 1'b0;

    task automatic transact(logic [31:0] word);
        logic [31:0] expected;
        shift_word(word);
        if (pending_valid && shifted_out !== answer(pending)) begin
            fail($sformatf("response %h to %h, expected %h", shifted_out, pending, answer(pending)));
        end
        if (pending_valid) begin
            apply(pending);
            commands++;
            refused += (shifted_out[31:30] == 2'd2);
        end
        update_and_wait();
        pending = word;
        pending_valid = 1'b1;
    endtask

    // Flush the last response out with a no-operation
    task automatic drain();
        transact(32'h0000_0000);
        pending_valid = 1'b0;
    endtask

    // Lookups are compared only here, once every earlier write is applied
    task automatic read_back_all();
        for (int c = 0; c < 48; c++) begin
            transact({2'd2, 6'(c), 24'd0});
            quiet = 1'b1;
        end
        drain();
        quiet = 1'b0;
    endtask

    function automatic logic [31:0] random_command();
        logic [31:0] word = $urandom;
        int choice = $urandom_range(9);
        if (choice < 6) begin
            int t = $urandom_range(16, 1);
            int n = $urandom_range(255, 2 * t + 1);
            int depth = $urandom_range(8192 / n, 1);
            word = {2'd1, 6'($urandom_range(47)), 8'(n), 5'(t), 8'(depth), 2'($urandom_range(TRIALS_MAX)), 1'b0};
        end else if (choice < 8) begin
            word[31:30] = 2'd2;
            word[29:24] = $urandom_range(47);
        end else if (choice == 8) begin
            word[31:30] = 2'd1;
        end
        return word;
    endfunction

    // Burst lookups seen from the clock domain, checked while the ring is quiet
    always @(negedge clk) begin
        if (quiet && core_rst_n) begin
            logic [23:0] got;
            logic [23:0] want;
            got = {lookup_configured, lookup_trials, lookup_depth, lookup_t, lookup_length};
            want = (lookup_channel < 48) ? model[lookup_channel] : 24'd0;
            if (got !== want) begin
                fail($sformatf("lookup of channel %0d gives %h, expected %h", lookup_channel, got, want));
            end
        end
        lookup_channel = $urandom_range(63);
    end

    // Handshake timing
    int busy_cycles = 0;
    int longest_busy = 0;

    always @(posedge ring_clk) begin
        if (u_ring_node.state != 0) begin
            busy_cycles++;
        end else begin
            busy_cycles = 0;
        end
        if (busy_cycles > longest_busy) begin
            longest_busy = busy_cycles;
        end
    end

    // Commands with a reset that starts at a chosen ring cycle relative to
    // the update, which may be before it
    task automatic reset_transaction(int kind, int offset, int length);
        logic [31:0] word = random_command();
        logic [31:0] old_fields;
        int channel = word[29:24];
        drain();
        if (channel < 48) begin
            old_fields = model[channel];
        end
        release_time = 0;
        fork
            begin
                shift_word(word);
                update_and_wait();
            end
            begin
                repeat (33 + offset) @(negedge ring_clk);
                if (kind != 1) begin
                    rst_n = 1'b0;
                end
                if (kind != 0) begin
                    ring_rst_n = 1'b0;
                end
                repeat (length) @(negedge ring_clk);
                rst_n = 1'b1;
                ring_rst_n = 1'b1;
                release_time = $realtime;
            end
        join
        repeat (10) @(negedge ring_clk);
        shift_word(32'd0);
        if (kind == 0) begin
            bit normal;
            logic [31:0] answer_before;
            core_resets++;
            answer_before = answer(word);
            for (int c = 0; c < 48; c++) begin
                model[c] = 24'd0;
            end
            // A command answered normally ran after the reset if the reset
            // had ended before its update, else before the reset
            normal = (release_time < update_time) ? (shifted_out === answer(word)) : (shifted_out === answer_before);
            if (shifted_out[31:30] == 2'd3 && word[31:30] != 2'd0 && word[31:30] != 2'd3) begin
                cancelled++;
                normal = 0;
                if (shifted_out[23:0] !== 24'd0 || shifted_out[29:24] !== word[29:24]) begin
                    fail($sformatf("cancelled response %h to %h", shifted_out, word));
                end
            end else if (!normal) begin
                fail($sformatf("response %h to %h across a core reset", shifted_out, word));
            end
            if (normal && release_time < update_time) begin
                apply(word);
            end
        end else begin
            ring_resets++;
            if (kind == 2) begin
                core_resets++;
                for (int c = 0; c < 48; c++) begin
                    model[c] = 24'd0;
                end
            end
            if (kind == 1 && channel < 48 && word[31:30] == 2'd1 && legal(word)) begin
                // Executed whole or not at all: read the channel back
                transact({2'd2, 6'(channel), 24'd0});
                pending_valid = 1'b0;
                shift_word(32'd0);
                if (shifted_out[23:0] == {word[23:1], 1'b1}) begin
                    apply(word);
                end else if (shifted_out[23:0] != {old_fields[7:0], old_fields[12:8], old_fields[20:13],
                                                   old_fields[22:21], old_fields[23]}) begin
                    fail($sformatf("channel %0d reads %h after a ring reset, neither old nor new", channel,
                                   shifted_out));
                end
            end
        end
        pending_valid = 1'b0;
        repeat (10) @(negedge ring_clk);
    endtask

    // Writes at the edges of legality
    task automatic legality_edges();
        logic [31:0] words [$];
        words.push_back({2'd1, 6'd47, 8'd128, 5'd16, 8'd64, 2'd3, 1'b0});
        words.push_back({2'd1, 6'd46, 8'd241, 5'd16, 8'd34, 2'd1, 1'b0});
        words.push_back({2'd1, 6'd45, 8'd33, 5'd16, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd1, 6'd44, 8'd32, 5'd16, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd1, 6'd43, 8'd35, 5'd17, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd1, 6'd42, 8'd3, 5'd1, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd1, 6'd41, 8'd3, 5'd0, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd1, 6'd40, 8'd3, 5'd1, 8'd0, 2'd0, 1'b0});
        words.push_back({2'd1, 6'd39, 8'd255, 5'd1, 8'd32, 2'd2, 1'b0});
        words.push_back({2'd1, 6'd38, 8'd255, 5'd1, 8'd33, 2'd2, 1'b0});
        words.push_back({2'd1, 6'd48, 8'd3, 5'd1, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd2, 6'd63, 8'd0, 5'd0, 8'd0, 2'd0, 1'b0});
        words.push_back({2'd1, 6'd37, 8'd2, 5'd1, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd3, 6'd36, 8'd9, 5'd1, 8'd1, 2'd0, 1'b0});
        words.push_back({2'd0, 6'd35, 8'd9, 5'd1, 8'd1, 2'd0, 1'b0});
        foreach (words[i]) begin
            transact(words[i]);
        end
        drain();
    endtask

    initial begin
        for (int c = 0; c < 48; c++) begin
            model[c] = 24'd0;
        end
        repeat (6) @(negedge ring_clk);
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        repeat (6) @(negedge ring_clk);

        // Plain commands
        for (int index = 0; index < 400; index++) begin
            transact(random_command());
        end
        drain();
        repeat (20) @(negedge ring_clk);
        read_back_all();
        if (longest_busy > 8) begin
            fail($sformatf("node busy for %0d ring cycles", longest_busy));
        end

        // A command while the core is held in reset is cancelled
        rst_n = 1'b0;
        repeat (6) @(negedge ring_clk);
        transact({2'd1, 6'd3, 8'd255, 5'd16, 8'd32, 2'd3, 1'b0});
        pending_valid = 1'b0;
        shift_word(32'd0);
        if (shifted_out !== {2'd3, 6'd3, 24'd0}) begin
            fail($sformatf("command in core reset answered %h", shifted_out));
        end
        rst_n = 1'b1;
        for (int c = 0; c < 48; c++) begin
            model[c] = 24'd0;
        end
        repeat (6) @(negedge ring_clk);

        legality_edges();
        read_back_all();

        // Each reset alone and both together, at every cycle around an update
        for (int round = 0; round < 3; round++) begin
            for (int kind = 0; kind < 3; kind++) begin
                for (int offset = -7; offset < 9; offset++) begin
                    for (int index = 0; index < 3; index++) begin
                        transact(random_command());
                    end
                    reset_transaction(kind, offset, 4 + $urandom_range(2));
                    read_back_all();
                end
            end
        end

        $display("commands %0d, refused %0d, cancelled %0d, core resets %0d, ring resets %0d, longest busy %0d",
                 commands, refused, cancelled, core_resets, ring_resets, longest_busy);
        if (errors == 0 && cancelled > 0 && refused > 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100ms;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
