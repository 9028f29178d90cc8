// Copy of rtl/orr_downlink.sv at release 1.0 (commit 3fc2db0), written by make rtl-release-copies
// -----------------------------------------------------------------------------
// orr_downlink.sv
// Two-entry output queue at the downlink port
// -----------------------------------------------------------------------------

module orr_downlink (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         entry_valid,
    output logic         entry_take,
    input  logic [159:0] entry_out,
    output logic [1:0]   queue_held,

    output logic         downlink_valid,
    output logic [159:0] downlink_data,
    input  logic         downlink_ready,

    output logic         event_sent
);

    // The head drives the port and the second entry waits behind it
    logic         second_valid;
    logic [159:0] second_data;
    logic         incoming;
    logic         head_free;

    // downlink_ready arrives late in the cycle, so it only selects whether
    // the head and the two valid flags load. Everything else is decided from
    // flip-flops.
    assign entry_take = !second_valid;
    assign queue_held = {second_valid, downlink_valid && !second_valid};
    assign incoming   = entry_valid && !second_valid;
    assign head_free  = !downlink_valid || downlink_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            downlink_valid <= 1'b0;
            downlink_data  <= '0;
            second_valid   <= 1'b0;
            second_data    <= '0;
            event_sent     <= 1'b0;
        end else begin
            if (head_free) begin
                downlink_data <= second_valid ? second_data : entry_out;
            end

            if (incoming && downlink_valid) begin
                second_data <= entry_out;
            end

            downlink_valid <= (downlink_valid && !downlink_ready) || second_valid || incoming;
            second_valid   <= downlink_valid && !downlink_ready && (second_valid || incoming);
            event_sent     <= downlink_valid && downlink_ready;
        end
    end

endmodule
