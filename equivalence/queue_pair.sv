// -----------------------------------------------------------------------------
// queue_pair.sv
// Candidate list and downlink joined for proofs
// -----------------------------------------------------------------------------

// Lines ending in "// new" name ports that release 1.0 lacks. The golden's
// copy of this file is written without them.
module queue_pair (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_enable,
    input  logic         entry_write,
    input  logic [159:0] entry_data,
    output logic         downlink_valid,
    output logic [159:0] downlink_data,
    input  logic         downlink_ready,
    output logic         event_overflow,
    output logic         event_sent
);
    logic         entry_valid;
    logic         entry_valid_next;
    logic         entry_take;
    logic [159:0] entry_out;
    logic [1:0]   queue_held;

    orr_candidate_list u_candidate_list (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable), // new
        .entry_write      (entry_write),
        .entry_data       (entry_data),
        .entry_valid      (entry_valid),
        .entry_valid_next (entry_valid_next), // new
        .entry_take       (entry_take),
        .entry_out        (entry_out),
        .queue_held       (queue_held),
        .event_overflow   (event_overflow)
    );

    orr_downlink u_downlink (
        .clk              (clk),
        .rst_n            (rst_n),
        .test_enable      (test_enable), // new
        .entry_valid      (entry_valid),
        .entry_valid_next (entry_valid_next), // new
        .entry_take       (entry_take),
        .entry_out        (entry_out),
        .queue_held       (queue_held),
        .downlink_valid   (downlink_valid),
        .downlink_data    (downlink_data),
        .downlink_ready   (downlink_ready),
        .event_sent       (event_sent)
    );
endmodule
