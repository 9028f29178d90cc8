// -----------------------------------------------------------------------------
// front_pair.sv
// Capture and window store joined for proofs
// -----------------------------------------------------------------------------

// Lines ending in "// new" name ports that release 1.0 lacks. The golden's
// copy of this file is written without them.
module front_pair (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    input  logic        sample_valid,
    input  logic [9:0]  sample_i,
    input  logic [9:0]  sample_q,
    input  logic        enable,
    input  logic [15:0] threshold,

    output logic        cluster_start,
    output logic [1:0]  cluster_buffer,
    output logic [16:0] cluster_start_count,
    output logic [7:0]  cluster_index,
    output logic        cluster_reply_b,
    output logic [6:0]  cluster_reply_b_offset,
    input  logic        cluster_read,
    input  logic [9:0]  cluster_read_address,
    output logic [19:0] cluster_read_sample,
    input  logic        demod_start,

    input  logic        demod_read,
    input  logic [1:0]  demod_read_buffer,
    input  logic [8:0]  demod_read_row_even,
    input  logic [8:0]  demod_read_row_odd,
    output logic [19:0] demod_read_even,
    output logic [19:0] demod_read_odd,
    input  logic        buffer_release,
    input  logic [1:0]  release_buffer,

    output logic        event_window_opened,
    output logic        event_too_soon,
    output logic        event_no_buffer
);

    logic        store_write;
    logic [9:0]  store_address;
    logic [19:0] store_sample;
    logic        open_window;
    logic [1:0]  open_buffer;
    logic [16:0] open_start_count;
    logic [7:0]  open_index;
    logic        reply_b;
    logic [6:0]  reply_b_offset;
    logic        window_event_next;
    logic [2:0]  buffer_eligible;

    orr_capture u_capture (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_enable         (test_enable), // new
        .sample_valid        (sample_valid),
        .sample_i            (sample_i),
        .sample_q            (sample_q),
        .enable              (enable),
        .threshold           (threshold),
        .buffer_eligible     (buffer_eligible),
        .store_write         (store_write),
        .store_address       (store_address),
        .store_sample        (store_sample),
        .open_window         (open_window),
        .open_buffer         (open_buffer),
        .open_start_count    (open_start_count),
        .open_index          (open_index),
        .reply_b             (reply_b),
        .reply_b_offset      (reply_b_offset),
        .window_event_next   (window_event_next), // new
        .event_window_opened (event_window_opened),
        .event_too_soon      (event_too_soon),
        .event_no_buffer     (event_no_buffer)
    );

    orr_window_store u_window_store (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .test_enable            (test_enable), // new
        .store_write            (store_write),
        .store_address          (store_address),
        .store_sample           (store_sample),
        .open_window            (open_window),
        .open_buffer            (open_buffer),
        .open_start_count       (open_start_count),
        .open_index             (open_index),
        .reply_b                (reply_b),
        .reply_b_offset         (reply_b_offset),
        .window_event_next      (window_event_next), // new
        .buffer_eligible        (buffer_eligible),
        .cluster_start          (cluster_start),
        .cluster_buffer         (cluster_buffer),
        .cluster_start_count    (cluster_start_count),
        .cluster_index          (cluster_index),
        .cluster_reply_b        (cluster_reply_b),
        .cluster_reply_b_offset (cluster_reply_b_offset),
        .cluster_read           (cluster_read),
        .cluster_read_address   (cluster_read_address),
        .cluster_read_sample    (cluster_read_sample),
        .demod_start            (demod_start),
        .demod_read             (demod_read),
        .demod_read_buffer      (demod_read_buffer),
        .demod_read_row_even    (demod_read_row_even),
        .demod_read_row_odd     (demod_read_row_odd),
        .demod_read_even        (demod_read_even),
        .demod_read_odd         (demod_read_odd),
        .buffer_release         (buffer_release),
        .release_buffer         (release_buffer)
    );

endmodule
