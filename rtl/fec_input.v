// Input stage: port register P, burst framing and packing into the buffer.
// A beat waits in P only when it opens a burst and neither slot is free. The
// open burst packs four 12-bit symbols a word and writes the word with the
// beat that completes it, or with its last stored byte. Each slot keeps its
// burst's descriptor until the deinterleaver has read the burst.
module fec_input (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        dmd_valid,
    output wire        dmd_ready,
    input  wire [39:0] dmd_data,

    output wire [5:0]  lookup_channel,
    input  wire        lookup_configured,
    input  wire [7:0]  lookup_length,
    input  wire [4:0]  lookup_t,
    input  wire [7:0]  lookup_depth,
    input  wire [1:0]  lookup_trials,

    output wire [1:0]  write_enable,
    output wire [10:0] write_address0,
    output wire [10:0] write_address1,
    output wire [47:0] write_data0,
    output wire [47:0] write_data1,

    input  wire [1:0]  slot_start,
    input  wire [1:0]  slot_release,
    output wire [1:0]  slot_waiting,
    output reg         waiting_head,

    output reg  [15:0] slot_length,
    output reg  [9:0]  slot_t,
    output reg  [15:0] slot_depth,
    output reg  [3:0]  slot_trials,
    output reg  [11:0] slot_channel,
    output reg  [13:0] slot_tag,
    output reg  [27:0] slot_received,
    output reg  [3:0]  slot_fault,

    output reg  [7:0]  discarded_count,
    output reg  [7:0]  unframed_count
);

    localparam FREE = 2'd0;
    localparam OPEN = 2'd1;
    localparam WAIT = 2'd2;
    localparam READ = 2'd3;

    // Port register
    reg        beat_valid;
    reg [39:0] beat;
    reg        ready_registered;

    wire [23:0] beat_pair = beat[23:0];
    wire [5:0]  beat_channel = beat[29:24];
    wire        beat_first = beat[30];
    wire        beat_last = beat[31];
    wire        beat_byte1_valid = beat[32];
    wire [6:0]  beat_tag = beat[39:33];

    assign lookup_channel = beat_channel;

    // Slot states
    reg [1:0] slot_state0;
    reg [1:0] slot_state1;

    wire [1:0] slot_free;
    assign slot_free[0] = slot_state0 == FREE;
    assign slot_free[1] = slot_state1 == FREE;

    assign slot_waiting[0] = slot_state0 == WAIT;
    assign slot_waiting[1] = slot_state1 == WAIT;

    wire any_free = |slot_free;
    wire lower_free = ~slot_free[0];

    // Beat processing
    wire processed = beat_valid & (~beat_first | any_free);
    wire start = processed & beat_first;
    wire open_new = start & lookup_configured;
    wire carried_two = ~beat_last | beat_byte1_valid;

    // Open burst
    reg        active;
    reg        active_slot;
    reg [13:0] count;
    reg [13:0] capacity;
    reg        capacity_pending;
    reg        overrun;
    reg [23:0] held;

    wire room1 = count < capacity;
    wire room2 = (count + 14'd1) < capacity;
    wire room3 = (count + 14'd2) < capacity;

    wire continued = processed & ~beat_first & active;
    wire store0 = continued & room1;
    wire store1 = continued & carried_two & room2;
    wire dropped = continued & (~room1 | (carried_two & ~room2));

    wire [13:0] count_after = count + {13'd0, store0} + {13'd0, store1};

    // Burst end
    wire end_by_last = continued & beat_last;
    wire end_by_first = start & active;
    wire burst_end = end_by_last | end_by_first;

    wire truncated = store1 ? room3 : (store0 ? room2 : room1);
    wire overrun_after = overrun | dropped;
    wire [1:0] fault_end = truncated ? 2'd1 : (overrun_after ? 2'd2 : 2'd0);

    // Until the product is ready the capacity holds min(I*n, 5), which decides
    // every byte of the beat after the first one exactly.
    wire [13:0] capacity_bound = ((lookup_depth == 8'd1) && (lookup_length < 8'd5)) ? {6'd0, lookup_length} : 14'd5;

    wire [7:0] active_length = active_slot ? slot_length[15:8] : slot_length[7:0];
    wire [7:0] active_depth = active_slot ? slot_depth[15:8] : slot_depth[7:0];
    wire [15:0] capacity_product = active_length * active_depth;

    // Buffer writes
    // A one-beat burst is written before its channel is known to be
    // configured. A discarded burst leaves nothing that is ever read, because
    // the slot it writes is free.
    wire word_write = store0 & (count[1] | beat_last | ~room3);
    wire flush_write = end_by_first & count[1] & room1;
    wire single_write = start & beat_last;
    wire open_write = word_write | flush_write;

    assign write_enable[0] = (open_write & ~active_slot) | (single_write & ~lower_free);
    assign write_enable[1] = (open_write & active_slot) | (single_write & lower_free);

    wire open0 = active & ~active_slot;
    wire open1 = active & active_slot;

    assign write_address0 = open0 ? count[12:2] : 11'd0;
    assign write_address1 = open1 ? count[12:2] : 11'd0;

    assign write_data0 = {beat_pair, (open0 & count[1]) ? held : beat_pair};
    assign write_data1 = {beat_pair, (open1 & count[1]) ? held : beat_pair};

    // Slot transitions
    wire [1:0] slot_open;
    assign slot_open[0] = open_new & ~lower_free;
    assign slot_open[1] = open_new & lower_free;

    wire [1:0] slot_end;
    assign slot_end[0] = burst_end & ~active_slot;
    assign slot_end[1] = burst_end & active_slot;

    reg [1:0] slot_state0_next;
    reg [1:0] slot_state1_next;

    always @(*) begin
        slot_state0_next = slot_state0;
        case (slot_state0)
            FREE: begin
                if (slot_open[0]) begin
                    slot_state0_next = beat_last ? WAIT : OPEN;
                end
            end
            OPEN: begin
                if (slot_end[0]) begin
                    slot_state0_next = WAIT;
                end
            end
            WAIT: begin
                if (slot_start[0]) begin
                    slot_state0_next = READ;
                end
            end
            READ: begin
                if (slot_release[0]) begin
                    slot_state0_next = FREE;
                end
            end
        endcase
    end

    always @(*) begin
        slot_state1_next = slot_state1;
        case (slot_state1)
            FREE: begin
                if (slot_open[1]) begin
                    slot_state1_next = beat_last ? WAIT : OPEN;
                end
            end
            OPEN: begin
                if (slot_end[1]) begin
                    slot_state1_next = WAIT;
                end
            end
            WAIT: begin
                if (slot_start[1]) begin
                    slot_state1_next = READ;
                end
            end
            READ: begin
                if (slot_release[1]) begin
                    slot_state1_next = FREE;
                end
            end
        endcase
    end

    // Read order
    // When a first beat ends the open burst and is itself a whole burst, both
    // slots start waiting at one edge, and the burst that was open is older.
    wire waiting0_next = slot_state0_next == WAIT;
    wire waiting1_next = slot_state1_next == WAIT;
    wire both_waiting = slot_waiting[0] & slot_waiting[1];

    reg waiting_head_next;

    always @(*) begin
        if (waiting0_next & waiting1_next) begin
            if (both_waiting) begin
                waiting_head_next = waiting_head;
            end else if (slot_waiting[0] | slot_waiting[1]) begin
                waiting_head_next = slot_waiting[1];
            end else begin
                waiting_head_next = active_slot;
            end
        end else begin
            waiting_head_next = waiting1_next;
        end
    end

    // Ready for the next cycle
    wire accept = dmd_valid & dmd_ready;
    wire beat_valid_next = accept | (beat_valid & ~processed);
    wire beat_first_next = accept ? dmd_data[30] : beat_first;
    wire free_next = (slot_state0_next == FREE) | (slot_state1_next == FREE);
    wire ready_next = ~beat_valid_next | ~beat_first_next | free_next;

    // The flop resets high so that ready can rise in the first cycle out of
    // reset, and the reset itself holds the port closed until then.
    assign dmd_ready = rst_n & ready_registered;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
            ready_registered <= 1'b1;
        end else begin
            beat_valid <= beat_valid_next;
            ready_registered <= ready_next;
        end
    end

    always @(posedge clk) begin
        if (accept) begin
            beat <= dmd_data;
        end
    end

    // Slot state registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_state0 <= FREE;
            slot_state1 <= FREE;
            waiting_head <= 1'b0;
        end else begin
            slot_state0 <= slot_state0_next;
            slot_state1 <= slot_state1_next;
            waiting_head <= waiting_head_next;
        end
    end

    // Open burst registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            active_slot <= 1'b0;
            count <= 14'd0;
            capacity <= 14'd0;
            capacity_pending <= 1'b0;
            overrun <= 1'b0;
        end else if (start) begin
            active <= open_new & ~beat_last;
            if (open_new) begin
                active_slot <= lower_free;
                count <= carried_two ? 14'd2 : 14'd1;
                capacity <= capacity_bound;
                capacity_pending <= 1'b1;
                overrun <= 1'b0;
            end
        end else begin
            if (continued) begin
                count <= count_after;
                overrun <= overrun_after;
            end
            if (end_by_last) begin
                active <= 1'b0;
            end
            if (capacity_pending) begin
                capacity <= capacity_product[13:0];
                capacity_pending <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (start | (store0 & ~count[1])) begin
            held <= beat_pair;
        end
    end

    // Slot descriptors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_length <= 16'd0;
            slot_t <= 10'd0;
            slot_depth <= 16'd0;
            slot_trials <= 4'd0;
            slot_channel <= 12'd0;
            slot_tag <= 14'd0;
        end else begin
            if (slot_open[0]) begin
                slot_length[7:0] <= lookup_length;
                slot_t[4:0] <= lookup_t;
                slot_depth[7:0] <= lookup_depth;
                slot_trials[1:0] <= lookup_trials;
                slot_channel[5:0] <= beat_channel;
                slot_tag[6:0] <= beat_tag;
            end
            if (slot_open[1]) begin
                slot_length[15:8] <= lookup_length;
                slot_t[9:5] <= lookup_t;
                slot_depth[15:8] <= lookup_depth;
                slot_trials[3:2] <= lookup_trials;
                slot_channel[11:6] <= beat_channel;
                slot_tag[13:7] <= beat_tag;
            end
        end
    end

    // A one-beat burst holds at most two bytes and I*n is at least 3
    wire [13:0] single_received = carried_two ? 14'd2 : 14'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_received <= 28'd0;
            slot_fault <= 4'd0;
        end else begin
            if (slot_end[0]) begin
                slot_received[13:0] <= count_after;
                slot_fault[1:0] <= fault_end;
            end else if (slot_open[0] & beat_last) begin
                slot_received[13:0] <= single_received;
                slot_fault[1:0] <= 2'd1;
            end
            if (slot_end[1]) begin
                slot_received[27:14] <= count_after;
                slot_fault[3:2] <= fault_end;
            end else if (slot_open[1] & beat_last) begin
                slot_received[27:14] <= single_received;
                slot_fault[3:2] <= 2'd1;
            end
        end
    end

    // Discard counts
    // A discarded burst is held open to its end, so that its later beats are
    // not counted as unframed.
    reg discarding;

    wire discard_start = start & ~lookup_configured;
    wire unframed = processed & ~beat_first & ~active & ~discarding;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            discarding <= 1'b0;
            discarded_count <= 8'd0;
            unframed_count <= 8'd0;
        end else begin
            if (start) begin
                discarding <= ~lookup_configured & ~beat_last;
            end else if (processed & beat_last) begin
                discarding <= 1'b0;
            end
            if (discard_start) begin
                discarded_count <= discarded_count + 8'd1;
            end
            if (unframed) begin
                unframed_count <= unframed_count + 8'd1;
            end
        end
    end

endmodule
