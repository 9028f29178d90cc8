// -----------------------------------------------------------------------------
// orr_reset_sync.sv
// Reset synchroniser with synchronous assertion and release
// -----------------------------------------------------------------------------

module orr_reset_sync (
    input  logic clk,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic first;
    logic second;

    // No reset on these flops, so assertion waits for a clock edge too
    always_ff @(posedge clk) begin
        first  <= reset_n_in;
        second <= first;
    end

    // Scan bypass
    assign reset_n_out = test_mode ? reset_n_in : second;

endmodule
