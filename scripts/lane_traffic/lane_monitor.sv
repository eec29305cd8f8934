// Port monitor of one decode lane for lane_traffic.py
module lane_monitor #(
    parameter int LANE = 0
) (
    input wire        clk,
    input wire        rst_n,
    input wire        dsp_valid,
    input wire        dsp_ready,
    input wire [7:0]  dsp_byte,
    input wire [3:0]  dsp_reliability,
    input wire        dsp_first,
    input wire        dsp_last,
    input wire [7:0]  dsp_length,
    input wire [4:0]  dsp_t,
    input wire [1:0]  dsp_trials,
    input wire        col_valid,
    input wire        col_ready,
    input wire        col_last,
    input wire [13:0] col_status
);

    longint cycle = 0;
    logic [4:0] state = 5'h1f;
    string values = "";
    string levels = "";

    // Sampled at the rising edge, where the lane's own flops take them
    always @(posedge clk) begin
        logic [4:0] now;
        now = {rst_n, dsp_valid, dsp_ready, col_valid, col_ready};
        if (now !== state)
            $display("LANE %0d %0d state %b", LANE, cycle, now);
        state = now;

        if (rst_n && dsp_valid && dsp_ready) begin
            if (dsp_first) begin
                $display("LANE %0d %0d first %0d %0d %0d", LANE, cycle, dsp_length, dsp_t, dsp_trials);
                values = "";
                levels = "";
            end
            values = {values, $sformatf("%02h", dsp_byte)};
            levels = {levels, $sformatf("%01h", dsp_reliability)};
            if (dsp_last)
                $display("LANE %0d %0d last %s %s", LANE, cycle, values, levels);
        end

        if (rst_n && col_valid && col_ready && col_last)
            $display("LANE %0d %0d out %04h", LANE, cycle, col_status);

        cycle++;
    end

endmodule
