// Snoop output port with credit counter

module snoop_port
    import sf_pkg::*;
(
    input  logic             clk,
    input  logic             reset,
    input  logic             send,
    input  logic [SNP_W-1:0] send_payload,
    input  logic             snp_credit,
    input  logic             ignore,
    output logic             snp_valid,
    output logic [SNP_W-1:0] snp_payload,
    output logic             credit_available
);

    localparam logic [2:0] CREDITS_AFTER_RESET = 3'd4;

    logic       credit_return;
    logic [2:0] credits;

    // Register the returned credit
    always_ff @(posedge clk) begin
        if (reset) begin
            credit_return <= 1'b0;
        end else begin
            credit_return <= snp_credit;
        end
    end

    // Count credits, held full while the channel is idle in lock mode
    always_ff @(posedge clk) begin
        if (reset || ignore) begin
            credits <= CREDITS_AFTER_RESET;
        end else begin
            credits <= credits + 3'(credit_return) - 3'(send);
        end
    end

    assign credit_available = credits != 3'd0;

    // Drive the output register
    always_ff @(posedge clk) begin
        if (reset) begin
            snp_valid <= 1'b0;
        end else begin
            snp_valid <= send;
        end
    end

    always_ff @(posedge clk) begin
        if (send) begin
            snp_payload <= send_payload;
        end
    end

endmodule
