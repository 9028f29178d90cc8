// -----------------------------------------------------------------------------
// orr_centroid_step.sv
// Centroid update adder with kept step operand
// -----------------------------------------------------------------------------

module orr_centroid_step (
    input  logic signed [9:0]  value,
    input  logic signed [13:0] centre,
    output logic signed [13:0] moved
);

    // Both are kept, so that synthesis builds a subtractor and an adder with
    // the step operand between them. One carry network would leave no net on
    // which a later step select can sit. In the netlist the step is one net
    // with difference bits 14 to 4 and carries their names, and keeping it
    // stops the adder from folding its four sign bits into one input.
    (* dont_touch *) logic signed [14:2] difference;
    (* dont_touch *) logic signed [13:0] step;
    logic                   [1:0]  remainder;

    // 16 x - c
    assign {difference, remainder} = {value[9], value, 4'd0} - {centre[13], centre};

    // (16 x - c) >>> 4, the adder's operand
    assign step  = {{3{difference[14]}}, difference[14:4]};
    assign moved = centre + step;

endmodule
