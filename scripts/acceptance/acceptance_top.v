// -----------------------------------------------------------------------------
// acceptance_top.v
// Four orr copies for the chip acceptance run
// -----------------------------------------------------------------------------

// Every pin of each copy has a port of its own, bits of copy b at b * width
// upwards. The clock ports stand for the leaves of the chip's clock tree.
module acceptance_top (
  input  wire [3:0]         clk,
  input  wire [3:0]         rst_n,
  input  wire [3:0]         ring_clk,
  input  wire [3:0]         ring_rst_n,
  input  wire [3:0]         sample_valid,
  input  wire [39:0]        sample_i,
  input  wire [39:0]        sample_q,
  input  wire [3:0]         ring_in_valid,
  input  wire [31:0]        ring_in_data,
  output wire [3:0]         ring_out_valid,
  output wire [31:0]        ring_out_data,
  output wire [3:0]         downlink_valid,
  output wire [639:0]       downlink_data,
  input  wire [3:0]         downlink_ready,
  input  wire [3:0]         scan_en,
  input  wire [3:0]         test_mode,
  input  wire [35:0]        scan_in,
  output wire [35:0]        scan_out
);

  orr u_beam0 (
    .clk            (clk[0]),
    .rst_n          (rst_n[0]),
    .ring_clk       (ring_clk[0]),
    .ring_rst_n     (ring_rst_n[0]),
    .sample_valid   (sample_valid[0]),
    .sample_i       (sample_i[9:0]),
    .sample_q       (sample_q[9:0]),
    .ring_in_valid  (ring_in_valid[0]),
    .ring_in_data   (ring_in_data[7:0]),
    .ring_out_valid (ring_out_valid[0]),
    .ring_out_data  (ring_out_data[7:0]),
    .downlink_valid (downlink_valid[0]),
    .downlink_data  (downlink_data[159:0]),
    .downlink_ready (downlink_ready[0]),
    .scan_en        (scan_en[0]),
    .test_mode      (test_mode[0]),
    .scan_in        (scan_in[8:0]),
    .scan_out       (scan_out[8:0])
  );

  orr u_beam1 (
    .clk            (clk[1]),
    .rst_n          (rst_n[1]),
    .ring_clk       (ring_clk[1]),
    .ring_rst_n     (ring_rst_n[1]),
    .sample_valid   (sample_valid[1]),
    .sample_i       (sample_i[19:10]),
    .sample_q       (sample_q[19:10]),
    .ring_in_valid  (ring_in_valid[1]),
    .ring_in_data   (ring_in_data[15:8]),
    .ring_out_valid (ring_out_valid[1]),
    .ring_out_data  (ring_out_data[15:8]),
    .downlink_valid (downlink_valid[1]),
    .downlink_data  (downlink_data[319:160]),
    .downlink_ready (downlink_ready[1]),
    .scan_en        (scan_en[1]),
    .test_mode      (test_mode[1]),
    .scan_in        (scan_in[17:9]),
    .scan_out       (scan_out[17:9])
  );

  orr u_beam2 (
    .clk            (clk[2]),
    .rst_n          (rst_n[2]),
    .ring_clk       (ring_clk[2]),
    .ring_rst_n     (ring_rst_n[2]),
    .sample_valid   (sample_valid[2]),
    .sample_i       (sample_i[29:20]),
    .sample_q       (sample_q[29:20]),
    .ring_in_valid  (ring_in_valid[2]),
    .ring_in_data   (ring_in_data[23:16]),
    .ring_out_valid (ring_out_valid[2]),
    .ring_out_data  (ring_out_data[23:16]),
    .downlink_valid (downlink_valid[2]),
    .downlink_data  (downlink_data[479:320]),
    .downlink_ready (downlink_ready[2]),
    .scan_en        (scan_en[2]),
    .test_mode      (test_mode[2]),
    .scan_in        (scan_in[26:18]),
    .scan_out       (scan_out[26:18])
  );

  orr u_beam3 (
    .clk            (clk[3]),
    .rst_n          (rst_n[3]),
    .ring_clk       (ring_clk[3]),
    .ring_rst_n     (ring_rst_n[3]),
    .sample_valid   (sample_valid[3]),
    .sample_i       (sample_i[39:30]),
    .sample_q       (sample_q[39:30]),
    .ring_in_valid  (ring_in_valid[3]),
    .ring_in_data   (ring_in_data[31:24]),
    .ring_out_valid (ring_out_valid[3]),
    .ring_out_data  (ring_out_data[31:24]),
    .downlink_valid (downlink_valid[3]),
    .downlink_data  (downlink_data[639:480]),
    .downlink_ready (downlink_ready[3]),
    .scan_en        (scan_en[3]),
    .test_mode      (test_mode[3]),
    .scan_in        (scan_in[35:27]),
    .scan_out       (scan_out[35:27])
  );

endmodule
