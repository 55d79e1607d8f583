// Clock gate and lockup latch models

`timescale 1ns/1ps

// Read_liberty skips integrated clock gates, so the latch is written out here.
module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable_latch;

    always @(*) begin
        if (!CLK) begin
            enable_latch = ENA | SE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// The stronger gate that the flow puts at the top's clock root
module ICGx4_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    ICGx1_ASAP7_75t_R u_gate (
        .CLK  (CLK),
        .ENA  (ENA),
        .SE   (SE),
        .GCLK (GCLK)
    );

endmodule

// The lockup latch opens on the edge that a falling-edge flop after it captures on. Its output
// lags by 100 ps, so the flop keeps the old value, as its hold time makes it do in silicon.
module DLLx1_ASAP7_75t_R (
    input  CLK,
    input  D,
    output Q
);

    reg state;

    always @(*) begin
        if (!CLK) begin
            state = D;
        end
    end

    assign #0.1 Q = state;

endmodule

module DLLx1_ASAP7_75t_L (
    input  CLK,
    input  D,
    output Q
);

    DLLx1_ASAP7_75t_R u_latch (
        .CLK (CLK),
        .D   (D),
        .Q   (Q)
    );

endmodule

module DLLx1_ASAP7_75t_SL (
    input  CLK,
    input  D,
    output Q
);

    DLLx1_ASAP7_75t_R u_latch (
        .CLK (CLK),
        .D   (D),
        .Q   (Q)
    );

endmodule
