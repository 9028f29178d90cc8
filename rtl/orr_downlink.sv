// -----------------------------------------------------------------------------
// orr_downlink.sv
// Two-entry output queue at the downlink port
// -----------------------------------------------------------------------------

module orr_downlink (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,

    input  logic         entry_valid,
    input  logic         entry_valid_next,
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
    logic         second_data_clock_enable;
    logic         second_data_clk;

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
            event_sent     <= 1'b0;
        end else begin
            if (head_free) begin
                downlink_data <= second_valid ? second_data : entry_out;
            end

            downlink_valid <= (downlink_valid && !downlink_ready) || second_valid || incoming;
            second_valid   <= downlink_valid && !downlink_ready && (second_valid || incoming);
            event_sent     <= downlink_valid && downlink_ready;
        end
    end

    // Second data clock gate
    // The enable is on wherever a word can arrive behind a full head. It
    // leaves out downlink_ready, so no path from the port reaches the gate.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_data_clock_enable <= 1'b1;
        end else begin
            second_data_clock_enable <= entry_valid_next && (downlink_valid || second_valid || entry_valid);
        end
    end

    orr_clock_gate u_second_data_clock_gate (
        .clk         (clk),
        .enable      (second_data_clock_enable),
        .test_enable (test_enable),
        .gated_clk   (second_data_clk)
    );

    always_ff @(posedge second_data_clk or negedge rst_n) begin
        if (!rst_n) begin
            second_data <= '0;
        end else begin
            if (incoming && downlink_valid) begin
                second_data <= entry_out;
            end
        end
    end

endmodule
