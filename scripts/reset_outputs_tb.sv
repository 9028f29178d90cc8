// -----------------------------------------------------------------------------
// reset_outputs_tb.sv
// Control outputs known after reset, in four states
// -----------------------------------------------------------------------------

module reset_outputs_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // Reset length and edges from the interface document, section 8
    localparam real CLOCK_PERIOD_NS  = 8.70;
    localparam real RING_PERIOD_NS   = 50.0;
    localparam real RING_PHASE_NS    = 3.33;
    localparam real RESET_NS         = 200.0;
    localparam int  RESET_EDGES      = 2;
    localparam int  CLOCK_CYCLES     = 20000;
    localparam int  REPORT_LIMIT     = 8;

    // Ring read frame
    localparam int  FRAME_CYCLE      = 4;
    localparam int  FRAME_BYTES      = 7;

    // Reply timing in samples. The reply starts after 64 quiet samples, because
    // a buffer takes a window only once it holds 40 samples.
    localparam int  SAMPLE_SPACING   = 14;
    localparam int  REPLY_SAMPLE     = 64;
    localparam int  PREAMBLE_SAMPLES = 40;
    localparam int  DATA_SAMPLE      = 64;

    // DF17 message with zero syndrome, and the pulse level
    localparam logic [111:0] MESSAGE = 112'h8D4840D6202CC371C32CE0576098;
    localparam logic [9:0]   PULSE_I = 10'd200;
    localparam logic [9:0]   PULSE_Q = 10'd100;

    // -------------------------------------------------------------------------
    // Clocks, resets and inputs
    // -------------------------------------------------------------------------

    logic         clk            = 1'b0;
    logic         ring_clk       = 1'b0;
    logic         rst_n          = 1'b0;
    logic         ring_rst_n     = 1'b0;
    logic         sample_valid   = 1'b0;
    logic [9:0]   sample_i       = '0;
    logic [9:0]   sample_q       = '0;
    logic         ring_in_valid  = 1'b0;
    logic [7:0]   ring_in_data   = '0;
    wire          ring_out_valid;
    wire  [7:0]   ring_out_data;
    wire          downlink_valid;
    wire  [159:0] downlink_data;
    wire  [8:0]   scan_out;

    always #(CLOCK_PERIOD_NS / 2) clk = ~clk;

    initial begin
        #(RING_PHASE_NS);
        forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
    end

    orr u_orr (
        .clk            (clk),
        .rst_n          (rst_n),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .sample_valid   (sample_valid),
        .sample_i       (sample_i),
        .sample_q       (sample_q),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .downlink_valid (downlink_valid),
        .downlink_data  (downlink_data),
        .downlink_ready (1'b1),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (9'd0),
        .scan_out       (scan_out)
    );

    // Both resets from time 0, released together
    initial begin
        #(RESET_NS);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
    end

    // -------------------------------------------------------------------------
    // Traffic after reset
    // -------------------------------------------------------------------------

    // Level of a sample, counted from the preamble's first: four pulses,
    // then each message bit as a pulse in its first or second half
    function automatic bit pulse(int position);
        int offset;

        offset = position - DATA_SAMPLE;
        if (position >= 0 && position < PREAMBLE_SAMPLES) begin
            return (position / 4) inside {0, 2, 7, 9};
        end
        if (offset >= 0 && offset < 8 * 112) begin
            return MESSAGE[111 - offset / 8] ^ (offset % 8 >= 4);
        end
        return 1'b0;
    endfunction

    // One DF17 reply in quiet samples at the beamformer's rate
    initial begin
        wait (rst_n);
        for (int sample = 0; 1; sample++) begin
            repeat (SAMPLE_SPACING - 1) @(posedge clk);
            sample_valid <= 1'b1;
            if (pulse(sample - REPLY_SAMPLE)) begin
                sample_i <= PULSE_I;
                sample_q <= PULSE_Q;
            end else begin
                sample_i <= 10'($urandom_range(0, 7)) - 10'd4;
                sample_q <= 10'($urandom_range(0, 7)) - 10'd4;
            end
            @(posedge clk);
            sample_valid <= 1'b0;
        end
    end

    // A read of ID (address 0) with hop count 0 is seven zero bytes
    initial begin
        wait (ring_rst_n);
        repeat (FRAME_CYCLE) @(posedge ring_clk);
        ring_in_valid <= 1'b1;
        repeat (FRAME_BYTES) @(posedge ring_clk);
        ring_in_valid <= 1'b0;
    end

    // -------------------------------------------------------------------------
    // Checks
    // -------------------------------------------------------------------------

    // Each valid is 0 from the second edge of its clock after its reset falls,
    // and each data bus counts only while its valid is 1. scan_out has no
    // meaning in function mode and is not judged.
    int core_checks;
    int core_misses;
    int ring_checks;
    int ring_misses;
    int words;
    int bytes;
    bit running = 1'b1;

    initial begin
        repeat (RESET_EDGES) @(posedge clk);
        while (running) begin
            @(negedge clk);
            core_checks++;
            if ($isunknown(downlink_valid) || (downlink_valid === 1'b1 && $isunknown(downlink_data))) begin
                core_misses++;
                if (core_misses <= REPORT_LIMIT) begin
                    $display("MISS  %.2f ns: downlink_valid %b, downlink_data %h", $realtime, downlink_valid, downlink_data);
                end
            end
            words += downlink_valid === 1'b1;
        end
    end

    initial begin
        repeat (RESET_EDGES) @(posedge ring_clk);
        while (running) begin
            @(negedge ring_clk);
            ring_checks++;
            if ($isunknown(ring_out_valid) || (ring_out_valid === 1'b1 && $isunknown(ring_out_data))) begin
                ring_misses++;
                if (ring_misses <= REPORT_LIMIT) begin
                    $display("MISS  %.2f ns: ring_out_valid %b, ring_out_data %h", $realtime, ring_out_valid, ring_out_data);
                end
            end
            bytes += ring_out_valid === 1'b1;
        end
    end

    initial begin
        wait (rst_n);
        repeat (CLOCK_CYCLES) @(posedge clk);
        running = 1'b0;
        @(negedge clk);
        @(negedge ring_clk);

        $display("%s  downlink_valid, and downlink_data while valid: %0d unknown of %0d clk cycles, %0d words",
                 core_misses ? "MISS" : "pass", core_misses, core_checks, words);
        $display("%s  ring_out_valid, and ring_out_data while valid: %0d unknown of %0d ring_clk cycles, %0d bytes",
                 ring_misses ? "MISS" : "pass", ring_misses, ring_checks, bytes);
        if (words == 0) begin
            $display("MISS  no downlink word left, so downlink_data was not judged");
        end
        if (bytes != FRAME_BYTES) begin
            $display("MISS  %0d of %0d frame bytes passed, so ring_out_data was not judged", bytes, FRAME_BYTES);
        end
        if (core_misses || ring_misses || words == 0 || bytes != FRAME_BYTES) begin
            $error("reset_outputs_tb: control outputs unknown or not judged");
            $finish;
        end
        $display("PASS  control outputs known from reset on");
        $finish;
    end

endmodule
