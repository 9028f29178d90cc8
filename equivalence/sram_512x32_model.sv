// -----------------------------------------------------------------------------
// sram_512x32_model.sv
// Read and write behaviour of the 512x32 SRAM for proofs
// -----------------------------------------------------------------------------

// The kit's model updates its output only at an edge that reads, and keeps it
// through writes and idle cycles. The proofs of the window store take this
// model in place of the macro, whose pins alone would leave the output free in
// every cycle. Eight words stand for the 512, so that synthesis can expand the
// array. The proof therefore covers the hold of the output, not the depth.
module orr_sram_512x32 (
    input  logic        clk,
    input  logic        enable,
    input  logic        write_enable,
    input  logic [8:0]  address,
    input  logic [31:0] write_data,
    output logic [31:0] read_data
);

    logic [31:0] memory [8];

    always_ff @(posedge clk) begin
        if (enable && write_enable) begin
            memory[address[2:0]] <= write_data;
        end else if (enable) begin
            read_data <= memory[address[2:0]];
        end
    end

endmodule
