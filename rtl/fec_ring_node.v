// Register ring node in the ring clock domain.
// The 32-bit segment shifts towards bit 31 and an update hands its command to
// the core through a four-phase handshake. The response replaces the segment
// when the core acknowledges, or as cancelled when the core is seen in reset.
module fec_ring_node (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        ring_si,
    output wire        ring_so,
    input  wire        ring_shift,
    input  wire        ring_update,

    input  wire        core_alive,
    output reg         request,
    output reg  [30:0] command,
    input  wire        acknowledge,
    input  wire [24:0] response
);

    localparam IDLE = 2'd0;
    localparam REQUEST = 2'd1;
    localparam FINISH = 2'd2;

    // Crossings from the core clock
    wire acknowledge_seen;
    wire core_running;

    fec_sync u_acknowledge_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_seen)
    );

    fec_sync u_core_reset_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (core_alive),
        .data_out (core_running)
    );

    // Segment and handshake
    reg [31:0] segment;
    reg [1:0]  state;

    wire [1:0] segment_op = segment[31:30];
    wire       operation = (segment_op == 2'd1) | (segment_op == 2'd2);
    wire       accept = (state == IDLE) & ~acknowledge_seen & ring_update & ~ring_shift & operation;

    // A command taken while the core is seen in reset is answered at once and
    // never raises the request, because the core may already be running again
    // and would otherwise execute a command reported as cancelled.
    wire       cancel_now = accept & ~core_running;
    wire       cancel = (state == REQUEST) & ~core_running;
    wire       answer = (state == REQUEST) & core_running & acknowledge_seen;

    wire [5:0]  command_channel = command[28:23];
    wire [1:0]  answer_status = response[24] ? 2'd2 : 2'd1;
    wire [31:0] answer_segment = {answer_status, command_channel, response[23:0]};
    wire [31:0] cancel_segment = {2'd3, command_channel, 24'd0};

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            segment <= 32'd0;
            state <= IDLE;
            request <= 1'b0;
        end else begin
            if (cancel_now) begin
                segment <= {2'd3, segment[29:24], 24'd0};
            end else if (cancel) begin
                segment <= cancel_segment;
            end else if (answer) begin
                segment <= answer_segment;
            end else if (ring_shift) begin
                segment <= {segment[30:0], ring_si};
            end

            case (state)
                IDLE: begin
                    if (accept & core_running) begin
                        state <= REQUEST;
                        request <= 1'b1;
                    end
                end
                REQUEST: begin
                    if (cancel | answer) begin
                        state <= FINISH;
                        request <= 1'b0;
                    end
                end
                default: begin
                    if (!acknowledge_seen) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // Held command, loaded only while the handshake is idle
    always @(posedge ring_clk) begin
        if (accept) begin
            command <= segment[31:1];
        end
    end

    assign ring_so = segment[31];

endmodule
