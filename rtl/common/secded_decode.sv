// SEC-DED (64,57) decoder

module secded_decode (
    input  logic [63:0] word,
    output logic [56:0] data,
    output logic        single_error,
    output logic        double_error
);

    // Return the codeword position of data bit index
    function automatic logic [5:0] data_position(input int index);
        int data_index;
        logic [5:0] found;
        data_index = 0;
        found      = '0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                if (data_index == index) begin
                    found = 6'(position);
                end
                data_index++;
            end
        end
        return found;
    endfunction

    // Only the recomputed check bits of the encoder are used
    /* verilator lint_off UNUSEDSIGNAL */
    logic [63:0] expected;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [5:0]  syndrome;
    logic        overall;

    // Recompute check bits from the received data
    secded_encode u_check (
        .data (word[56:0]),
        .word (expected)
    );

    assign syndrome = expected[62:57] ^ word[62:57];
    assign overall  = ^word;

    // Flip the data bit named by the syndrome
    always_comb begin
        for (int j = 0; j < 57; j++) begin
            data[j] = word[j] ^ (overall && (syndrome == data_position(j)));
        end
    end

    assign single_error = overall;
    assign double_error = !overall && (syndrome != 6'd0);

endmodule
