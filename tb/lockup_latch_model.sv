// Lockup latch cell model

// Model the kit's lockup latch for the bank's own sign-off, whose cell models cover only the kit cells of the
// bank's RTL. The top's RTL, which stands around the bank in that bench, places one ahead of each scan input.
module DLLx1_ASAP7_75t_R (
    output logic Q,
    input  logic CLK,
    input  logic D
);

    // Pass the input while the clock is low
    always_latch begin
        if (!CLK) begin
            Q = D;
        end
    end

endmodule
