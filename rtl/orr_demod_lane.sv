// -----------------------------------------------------------------------------
// orr_demod_lane.sv
// One sample projected onto one reply
// -----------------------------------------------------------------------------

module orr_demod_lane (
    input  logic               clk,
    input  logic               rst_n,

    input  logic signed [9:0]  sample_i,
    input  logic signed [9:0]  sample_q,
    input  logic               other_present,
    input  logic signed [9:0]  reference_i,
    input  logic signed [9:0]  reference_q,
    input  logic signed [9:0]  other_i,
    input  logic signed [9:0]  other_q,

    output logic signed [20:0] projection
);

    // A remainder stays within 1023 and a reference within 512, so each
    // product fits 20 bits and their sum 21.
    logic signed [10:0] remainder_i;
    logic signed [10:0] remainder_q;
    logic signed [19:0] product_i;
    logic signed [19:0] product_q;

    // Other reply removed
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder_i <= '0;
            remainder_q <= '0;
        end else if (other_present) begin
            remainder_i <= 11'(sample_i) - 11'(other_i);
            remainder_q <= 11'(sample_q) - 11'(other_q);
        end else begin
            remainder_i <= 11'(sample_i);
            remainder_q <= 11'(sample_q);
        end
    end

    // Products
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_i <= '0;
            product_q <= '0;
        end else begin
            product_i <= 20'(remainder_i * reference_i);
            product_q <= 20'(remainder_q * reference_q);
        end
    end

    // Sum
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            projection <= '0;
        end else begin
            projection <= 21'(product_i) + 21'(product_q);
        end
    end

endmodule
