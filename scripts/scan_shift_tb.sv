// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Shift of a random pattern through every scan chain
// -----------------------------------------------------------------------------

module scan_shift_tb;

    timeunit 1ns;
    timeprecision 1ps;

    localparam int  CHAINS      = 9;
    localparam real PERIOD_NS   = 40.0;
    localparam int  LENGTH_MAX  = 4096;

    // -------------------------------------------------------------------------
    // Chain lengths
    // -------------------------------------------------------------------------

    int length [CHAINS];
    int pattern_length;
    int cycles;

    initial begin
        string name;

        for (int chain = 0; chain < CHAINS; chain++) begin
            name = $sformatf("chain_length_%0d=%%d", chain);
            if (!$value$plusargs(name, length[chain]) || length[chain] < 1 || length[chain] > LENGTH_MAX) begin
                $fatal(1, "scan_shift_tb: no valid +chain_length_%0d", chain);
            end
        end
    end

    // -------------------------------------------------------------------------
    // Design in shift mode
    // -------------------------------------------------------------------------

    // test_mode takes the reset synchronisers out of the path, so the reset
    // ports are held high to keep every flip-flop out of reset.

    logic               shift_clock = 1'b0;
    logic [CHAINS-1:0]  scan_in     = '0;
    wire  [CHAINS-1:0]  scan_out;
    wire                downlink_valid;
    wire  [159:0]       downlink_data;
    wire                ring_out_valid;
    wire  [7:0]         ring_out_data;

    always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

    orr u_orr (
        .clk            (shift_clock),
        .rst_n          (1'b1),
        .ring_clk       (shift_clock),
        .ring_rst_n     (1'b1),
        .sample_valid   (1'b0),
        .sample_i       (10'd0),
        .sample_q       (10'd0),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .downlink_valid (downlink_valid),
        .downlink_data  (downlink_data),
        .downlink_ready (1'b0),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // -------------------------------------------------------------------------
    // Shift and compare
    // -------------------------------------------------------------------------

    // A bit driven at a falling edge is taken at the next rising edge and
    // leaves the chain after exactly as many rising edges as it has flip-flops,
    // where the falling edge that follows samples it.
    logic [CHAINS-1:0] sent     [$];
    logic [CHAINS-1:0] received [$];

    initial begin
        int errors;
        int first_error [CHAINS];
        int lag_found;

        #1;
        pattern_length = 2 * length.max()[0];
        cycles         = pattern_length + length.max()[0];

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge shift_clock);
            received.push_back(scan_out);
            scan_in = CHAINS'($urandom);
            sent.push_back(scan_in);
        end

        errors = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            first_error[chain] = -1;
            for (int bit_index = 0; bit_index < pattern_length; bit_index++) begin
                if (received[bit_index + length[chain]][chain] !== sent[bit_index][chain]) begin
                    first_error[chain] = bit_index;
                    break;
                end
            end

            if (first_error[chain] < 0) begin
                $display("pass  chain %0d: %0d bits out after %0d cycles", chain, pattern_length, length[chain]);
            end else begin
                errors++;
                lag_found = -1;
                for (int lag = 1; lag <= 2 * length[chain] && lag_found < 0; lag++) begin
                    lag_found = lag;
                    for (int bit_index = 0; bit_index < pattern_length - length[chain]; bit_index++) begin
                        if (received[bit_index + lag][chain] !== sent[bit_index][chain]) begin
                            lag_found = -1;
                            break;
                        end
                    end
                end
                $display("MISS  chain %0d: bit %0d sent %b, out %b after %0d cycles; pattern %s",
                         chain, first_error[chain], sent[first_error[chain]][chain],
                         received[first_error[chain] + length[chain]][chain], length[chain],
                         lag_found < 0 ? "found at no delay" : $sformatf("found after %0d cycles", lag_found));
            end
        end

        if (errors) begin
            $error("scan_shift_tb: %0d of %0d chains failed", errors, CHAINS);
            $finish;
        end
        $display("PASS  %0d chains shifted at %.0f ns", CHAINS, PERIOD_NS);
        $finish;
    end

endmodule
