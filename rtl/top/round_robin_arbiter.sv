// Round-robin arbiter

module round_robin_arbiter #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,
    input  logic [WIDTH-1:0] request,
    input  logic             advance,
    output logic [WIDTH-1:0] grant
);

    logic [WIDTH-1:0] priority_mask;
    logic [WIDTH-1:0] masked_request;
    logic [WIDTH-1:0] masked_grant;
    logic [WIDTH-1:0] plain_grant;

    // Pick the lowest request at or above the pointer, else the lowest overall
    assign masked_request = request & priority_mask;
    assign masked_grant   = masked_request & (~masked_request + WIDTH'(1));
    assign plain_grant    = request & (~request + WIDTH'(1));
    assign grant          = (masked_request != '0) ? masked_grant : plain_grant;

    // Move the pointer past the winner
    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= '1;
        end else if (advance && grant != '0) begin
            priority_mask <= ~(grant | (grant - WIDTH'(1)));
        end
    end

endmodule
