// Scan flush testbench

`timescale 1ns/1ps

module scan_flush_tb;

`ifdef BANK_ALONE
    localparam int CHAINS = 4;
`else
    localparam int CHAINS = 16;
`endif
    localparam int DEPTH = 8192;
    localparam int COMPARED = 400;
    localparam int SLACK = 64;

    logic              clock = 1'b0;
    logic              scan_en = 1'b1;
    logic              test_mode = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    logic [CHAINS-1:0] scan_out;

`ifdef BANK_ALONE
    filter_bank dut (
        .core_clk      (clock),
        .bank_reset    (1'b0),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .issue_slot    (1'b0),
        .lookup_valid  (1'b0),
        .lookup_opcode (3'd0),
        .lookup_wake   (1'b0),
        .lookup_core   (3'd0),
        .lookup_locked (1'b0),
        .lookup_set    (8'd0),
        .lookup_tag    (31'd0),
        .lookup_race   (5'd0),
        .lookup_pair   (2'd0),
        .lookup_inject (2'd0),
        .cfg_load      (1'b0),
        .cfg_mask_lock (8'd0),
        .cfg_mask_split(8'd0),
        .mbist_start   (1'b0),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .result_valid  (),
        .result_opcode (),
        .result_retry  (),
        .result_again  (),
        .result_core   (),
        .result_race   (),
        .result_set    (),
        .result_tag    (),
        .result_snoop_vector (),
        .result_snoop_unique (),
        .result_owner_valid  (),
        .result_owner  (),
        .result_sharers(),
        .result_hit    (),
        .result_other_group  (),
        .result_victim_valid (),
        .result_victim_tag   (),
        .result_victim_vector(),
        .result_ecc_corrected(),
        .result_ecc_uncorrectable(),
        .busy          (),
        .mbist_done    (),
        .mbist_fail    (),
        .mbist_fail_addr()
    );
`else
    // Every clock pin takes the shift clock, in phase
    snoop_filter dut (
        .req_valid      (8'd0),
        .req_ready      (),
        .req_payload    (384'd0),
        .snp_valid      (),
        .snp_payload    (),
        .snp_credit     (8'd0),
        .core_clk       (clock),
        .core_rst_n     (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .home_valid     (),
        .home_ready     (1'b0),
        .home_payload   (),
        .ring_clk       (clock),
        .ring_rst_n     (1'b1),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (),
        .ring_out_data  (),
        .tap_tck        (clock),
        .tap_trst_n     (1'b1),
        .tap_tms        (1'b1),
        .tap_tdi        (1'b0),
        .tap_tdo        (),
        .scan_en        (scan_en),
        .test_mode      (test_mode)
    );
`endif

    int length [CHAINS];
    int parity [CHAINS];
    int flops [CHAINS];
    bit pattern [CHAINS][DEPTH];
    bit observed [CHAINS][DEPTH];

    // Count the bits of a chain that match the pattern delayed and inverted as given
    function automatic int agreeing_bits(int chain, int offset, int invert, int first, int last);
        int count = 0;
        for (int i = first; i <= last; i++) begin
            count += int'(observed[chain][i] == (pattern[chain][i - offset + 1] ^ invert[0]));
        end
        return count;
    endfunction

    initial begin
        string table_path;
        int    file;
        int    seed = 1;
        int    longest = 0;
        int    cycles;
        int    failures = 0;
        int    first;
        int    last;
        int    good;
        int    fit_delay;
        int    fit_invert;

        // Read the traced chain table
        if (!$value$plusargs("chains=%s", table_path)) begin
            $fatal(1, "scan flush: FAIL, no +chains=<table>");
        end
        void'($value$plusargs("seed=%d", seed));
        file = $fopen(table_path, "r");
        if (file == 0) begin
            $fatal(1, "scan flush: FAIL, cannot open %s", table_path);
        end
        for (int k = 0; k < CHAINS; k++) begin
            int number;
            if ($fscanf(file, "%d %d %d %d", number, length[k], parity[k], flops[k]) != 4 || number != k || length[k] < 1) begin
                $fatal(1, "scan flush: FAIL, bad line %0d in %s", k, table_path);
            end
            longest = length[k] > longest ? length[k] : longest;
        end
        $fclose(file);
        cycles = longest + SLACK + COMPARED;
        if (cycles > DEPTH) begin
            $fatal(1, "scan flush: FAIL, chains longer than %0d", DEPTH - SLACK - COMPARED);
        end

        // Draw the pattern
        void'($urandom(seed));
        for (int k = 0; k < CHAINS; k++) begin
            for (int i = 0; i < DEPTH; i++) begin
                pattern[k][i] = 1'($urandom);
            end
        end
        $display("scan flush: %0d chains, longest %0d, shifting %0d cycles with seed %0d", CHAINS, longest, cycles, seed);

        // Shift: drive with the clock low, capture on the rise, sample late in the low phase after the lockup latches
        for (int i = 0; i < cycles; i++) begin
            for (int k = 0; k < CHAINS; k++) begin
                scan_in[k] = pattern[k][i];
            end
            #3;
            clock = 1'b1;
            #5;
            clock = 1'b0;
            #1;
            for (int k = 0; k < CHAINS; k++) begin
                observed[k][i] = scan_out[k];
            end
            #1;
            if ((i + 1) % 500 == 0) begin
                $display("scan flush: %0d of %0d cycles shifted", i + 1, cycles);
            end
        end

        // Compare each chain and name the offset that fits a failing one
        for (int k = 0; k < CHAINS; k++) begin
            first = length[k] - 1;
            last = length[k] - 1 + COMPARED - 1;
            good = agreeing_bits(k, length[k], parity[k], first, last);
            if (good == COMPARED) begin
                $display("scan flush: chain %2d passes, %0d bits through %0d flops in %0d cycles, parity %0d",
                         k, COMPARED, flops[k], length[k], parity[k]);
            end else begin
                fit_delay = -1;
                fit_invert = 0;
                for (int offset = 1; offset <= longest + SLACK && fit_delay < 0; offset++) begin
                    for (int invert = 0; invert < 2; invert++) begin
                        if (agreeing_bits(k, offset, invert, cycles - COMPARED, cycles - 1) == COMPARED) begin
                            fit_delay = offset;
                            fit_invert = invert;
                        end
                    end
                end
                failures++;
                if (fit_delay > 0) begin
                    $display("scan flush: chain %2d FAILS, %0d of %0d bits wrong; it shifts in %0d cycles with parity %0d, the trace says %0d with parity %0d",
                             k, COMPARED - good, COMPARED, fit_delay, fit_invert, length[k], parity[k]);
                end else begin
                    $display("scan flush: chain %2d FAILS, %0d of %0d bits wrong, and no offset up to %0d fits",
                             k, COMPARED - good, COMPARED, longest + SLACK);
                end
            end
        end

        if (failures != 0) begin
            $fatal(1, "scan flush: FAIL, %0d of %0d chains", failures, CHAINS);
        end
        $display("scan flush: PASS, %0d chains", CHAINS);
        $finish;
    end

endmodule
