// Burst buffer: two slots of 2048 words, each on two 1024x64 macros.
// A slot takes either one write or one read a cycle. The macro output is
// captured in a register of its own at the edge after the read, and the bank
// select follows in the next cycle. Read data are valid the cycle after the
// capture.
module fec_burst_buffer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire [1:0]  write_enable,
    input  wire [10:0] write_address0,
    input  wire [10:0] write_address1,
    input  wire [47:0] write_data0,
    input  wire [47:0] write_data1,

    input  wire        read_enable,
    input  wire        read_slot,
    input  wire [10:0] read_address,
    output wire [47:0] read_data,
    output wire        read_fresh
);

    // Macro requests
    wire read0 = read_enable & ~read_slot;
    wire read1 = read_enable & read_slot;

    wire [3:0] bank_read;
    assign bank_read[0] = read0 & ~read_address[10];
    assign bank_read[1] = read0 & read_address[10];
    assign bank_read[2] = read1 & ~read_address[10];
    assign bank_read[3] = read1 & read_address[10];

    wire [3:0] bank_write;
    assign bank_write[0] = write_enable[0] & ~write_address0[10];
    assign bank_write[1] = write_enable[0] & write_address0[10];
    assign bank_write[2] = write_enable[1] & ~write_address1[10];
    assign bank_write[3] = write_enable[1] & write_address1[10];

    wire [3:0] bank_enable = bank_read | bank_write;

    wire [9:0] slot0_address = read0 ? read_address[9:0] : write_address0[9:0];
    wire [9:0] slot1_address = read1 ? read_address[9:0] : write_address1[9:0];

    // Bits 63:48 are never written
    wire [63:0] write_mask = {16'h0000, {48{1'b1}}};
    wire [63:0] slot0_data = {16'h0000, write_data0};
    wire [63:0] slot1_data = {16'h0000, write_data1};

    // Macros
    wire [63:0] bank_output0;
    wire [63:0] bank_output1;
    wire [63:0] bank_output2;
    wire [63:0] bank_output3;

    fec_sram_1024x64 u_bank0 (
        .clk        (clk),
        .enable     (bank_enable[0]),
        .write      (write_enable[0]),
        .address    (slot0_address),
        .write_data (slot0_data),
        .write_mask (write_mask),
        .read_data  (bank_output0)
    );

    fec_sram_1024x64 u_bank1 (
        .clk        (clk),
        .enable     (bank_enable[1]),
        .write      (write_enable[0]),
        .address    (slot0_address),
        .write_data (slot0_data),
        .write_mask (write_mask),
        .read_data  (bank_output1)
    );

    fec_sram_1024x64 u_bank2 (
        .clk        (clk),
        .enable     (bank_enable[2]),
        .write      (write_enable[1]),
        .address    (slot1_address),
        .write_data (slot1_data),
        .write_mask (write_mask),
        .read_data  (bank_output2)
    );

    fec_sram_1024x64 u_bank3 (
        .clk        (clk),
        .enable     (bank_enable[3]),
        .write      (write_enable[1]),
        .address    (slot1_address),
        .write_data (slot1_data),
        .write_mask (write_mask),
        .read_data  (bank_output3)
    );

    // Read tracking
    reg [3:0] bank_read_made;
    reg [3:0] bank_captured;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bank_read_made <= 4'b0000;
            bank_captured <= 4'b0000;
        end else begin
            bank_read_made <= bank_read;
            bank_captured <= bank_read_made;
        end
    end

    // Output capture
    // Each macro feeds its own register with no logic in front, because A_DOUT
    // arrives late in the cycle. The bank select waits for the next cycle.
    wire capture_clk0;
    wire capture_clk1;
    wire capture_clk2;
    wire capture_clk3;

    fec_clock_gate u_capture_gate0 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bank_read_made[0]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk0)
    );

    fec_clock_gate u_capture_gate1 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bank_read_made[1]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk1)
    );

    fec_clock_gate u_capture_gate2 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bank_read_made[2]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk2)
    );

    fec_clock_gate u_capture_gate3 (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (bank_read_made[3]),
        .test_enable (scan_en),
        .gated_clk   (capture_clk3)
    );

    reg [47:0] capture0;
    reg [47:0] capture1;
    reg [47:0] capture2;
    reg [47:0] capture3;

    always @(posedge capture_clk0) begin
        capture0 <= bank_output0[47:0];
    end

    always @(posedge capture_clk1) begin
        capture1 <= bank_output1[47:0];
    end

    always @(posedge capture_clk2) begin
        capture2 <= bank_output2[47:0];
    end

    always @(posedge capture_clk3) begin
        capture3 <= bank_output3[47:0];
    end

    // Bank select
    assign read_data = ({48{bank_captured[0]}} & capture0)
                     | ({48{bank_captured[1]}} & capture1)
                     | ({48{bank_captured[2]}} & capture2)
                     | ({48{bank_captured[3]}} & capture3);

    assign read_fresh = |bank_captured;

endmodule
