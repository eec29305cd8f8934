// Burst entries waiting for their codewords to leave, 32 deep
module fec_burst_queue (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        write,
    input  wire [22:0] write_entry,
    output wire        room,

    input  wire        retire,
    output wire [22:0] head_entry
);

    reg [4:0] write_pointer;
    reg [4:0] read_pointer;
    reg [5:0] level;

    // Both neighbours of the level are ready before retire arrives, which
    // comes late from the head entry's compare in the collector.
    wire [5:0] level_up = level + 6'd1;
    wire [5:0] level_down = level - 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 5'd0;
            read_pointer <= 5'd0;
            level <= 6'd0;
        end else begin
            if (write) begin
                write_pointer <= write_pointer + 5'd1;
            end
            if (retire) begin
                read_pointer <= read_pointer + 5'd1;
            end
            if (write != retire) begin
                level <= retire ? level_down : level_up;
            end
        end
    end

    assign room = ~level[5];

    // Entry storage, each entry on its own clock gate
    wire [23 * 32 - 1:0] entries;

    genvar index;

    generate
        for (index = 0; index < 32; index = index + 1) begin : entry
            wire entry_clk;
            reg [22:0] value;

            fec_clock_gate u_gate (
                .clk         (clk),
                .rst_n       (rst_n),
                .enable      (write & (write_pointer == index)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= write_entry;
            end

            assign entries[23 * index +: 23] = value;
        end
    endgenerate

    assign head_entry = entries[23 * read_pointer +: 23];

endmodule
