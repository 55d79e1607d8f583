// Clock gate and lockup latch cell models

// Model the kit's latch-based gate for simulation only, because the kit's own model needs timing checks.
module ICGx1_ASAP7_75t_R (
    output logic GCLK,
    input  logic CLK,
    input  logic ENA,
    input  logic SE
);

    logic enable_latched;

    // Pass enable while the clock is low
    always_latch begin
        if (!CLK) begin
            enable_latched = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule

// Model the kit's lockup latch, which is open while the clock is low
module DLLx1_ASAP7_75t_R (
    output logic Q,
    input  logic CLK,
    input  logic D
);

    always_latch begin
        if (!CLK) begin
            Q = D;
        end
    end

endmodule
