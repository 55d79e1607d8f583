// SEC-DED (64,57) encoder

module secded_encode (
    input  logic [56:0] data,
    output logic [63:0] word
);

    // Select the data bits covered by Hamming check bit i
    function automatic logic [56:0] check_mask(input int check_index);
        logic [56:0] mask;
        int          data_index;
        mask       = '0;
        data_index = 0;
        for (int position = 1; position < 64; position++) begin
            if ((position & (position - 1)) != 0) begin
                mask[data_index] = ((position >> check_index) & 1) != 0;
                data_index++;
            end
        end
        return mask;
    endfunction

    // Select the data bits that reach the overall parity an odd number of times
    function automatic logic [56:0] parity_mask();
        logic [56:0] mask;
        mask = '1;
        for (int i = 0; i < 6; i++) begin
            mask ^= check_mask(i);
        end
        return mask;
    endfunction

    logic [5:0] check;

    // Compute Hamming check bits
    always_comb begin
        for (int i = 0; i < 6; i++) begin
            check[i] = ^(data & check_mask(i));
        end
    end

    // Compute overall parity from the data alone to keep one level of trees
    assign word[56:0]  = data;
    assign word[62:57] = check;
    assign word[63]    = ^(data & parity_mask());

endmodule
