// Clock gate wrapper

module clock_gate (
    input  logic clk_in,
    input  logic enable,
    input  logic test_enable,
    output logic clk_out
);

    ICGx1_ASAP7_75t_R u_icg (
        .CLK  (clk_in),
        .ENA  (enable),
        .SE   (test_enable),
        .GCLK (clk_out)
    );

endmodule
