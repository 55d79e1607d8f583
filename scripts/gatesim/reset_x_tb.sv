// Reset from unknown state, four-state

`timescale 1ns/1ps

module reset_x_tb;

    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         tap_tck = 1'b0;
    logic         core_rst_n = 1'b1;
    logic         ring_rst_n = 1'b1;
    logic         tap_trst_n = 1'b1;
    logic [7:0]   req_ready;
    logic [7:0]   snp_valid;
    logic         home_valid;
    logic         ring_out_valid;
    logic         tap_tdo;
    logic [7:0]   ring_out_data;
    logic [15:0]  scan_out;
    logic [351:0] snp_payload;
    logic [71:0]  home_payload;
    int           errors = 0;
    int           watch_cycles = 600;
    bit           core_out_of_reset = 0;
    bit           ring_out_of_reset = 0;
    bit           tap_out_of_reset = 0;
    bit           core_in_reset = 0;
    int           ready_cycle = -1;
    string        skipped = "";

    snoop_filter dut (
        .req_valid      (8'd0),
        .req_ready      (req_ready),
        .req_payload    (384'd0),
        .snp_valid      (snp_valid),
        .snp_payload    (snp_payload),
        .snp_credit     (8'd0),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_in        (16'd0),
        .scan_out       (scan_out),
        .home_valid     (home_valid),
        .home_ready     (1'b1),
        .home_payload   (home_payload),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tap_tck        (tap_tck),
        .tap_trst_n     (tap_trst_n),
        .tap_tms        (1'b1),
        .tap_tdi        (1'b0),
        .tap_tdo        (tap_tdo),
        .scan_en        (1'b0),
        .test_mode      (1'b0)
    );

    always #0.625 core_clk = ~core_clk;
    always #5.0 ring_clk = ~ring_clk;
    always #20.0 tap_tck = ~tap_tck;

    function automatic void report(string what);
        errors++;
        if (errors <= 20) begin
            $display("reset x: at %0t %s", $realtime, what);
        end
    endfunction

    // Outputs forced low while the core reset is asserted
    always @(negedge core_clk) begin
        if (core_in_reset && (req_ready !== 8'd0 || snp_valid !== 8'd0 || home_valid !== 1'b0)) begin
            report($sformatf("during core reset req_ready %b snp_valid %b home_valid %b", req_ready, snp_valid, home_valid));
        end
    end

    // Control outputs known after each release
    always @(negedge core_clk) begin
        if (core_out_of_reset && ($isunknown(req_ready) || $isunknown(snp_valid) || $isunknown(home_valid))) begin
            report($sformatf("after core reset req_ready %b snp_valid %b home_valid %b", req_ready, snp_valid, home_valid));
        end
    end

    always @(negedge ring_clk) begin
        if (ring_out_of_reset && $isunknown(ring_out_valid)) begin
            report("after ring reset ring_out_valid is unknown");
        end
    end

    always @(posedge tap_tck) begin
        if (tap_out_of_reset && $isunknown(tap_tdo)) begin
            report("after TAP reset tap_tdo is unknown");
        end
    end

    // Assert all three resets together, release each after its minimum length
    initial begin
        void'($value$plusargs("watch=%d", watch_cycles));
        void'($value$plusargs("skip=%s", skipped));
        $timeformat(-9, 1, " ns", 0);
        #0.1;

        // A reset named by +skip stays released, to see the check fail
        core_rst_n = skipped == "core";
        ring_rst_n = skipped == "ring";
        tap_trst_n = skipped == "tap";
        core_in_reset = skipped != "core";
        if (skipped != "") begin
            $display("reset x: %s reset left out", skipped);
        end
        $display("reset x: resets asserted, every flop unknown");
        fork
            begin
                repeat (16) @(posedge core_clk);
                #0.3;
                core_rst_n = 1'b1;
                core_in_reset = 0;
                core_out_of_reset = 1;
                $display("reset x: core reset released after 16 core_clk cycles at %0t", $realtime);
            end
            begin
                repeat (4) @(posedge ring_clk);
                #2.5;
                ring_rst_n = 1'b1;
                ring_out_of_reset = 1;
                $display("reset x: ring reset released after 4 ring_clk cycles at %0t", $realtime);
            end
            begin
                repeat (2) @(posedge tap_tck);
                #10.0;
                tap_trst_n = 1'b1;
                @(negedge tap_tck);
                tap_out_of_reset = 1;
                $display("reset x: TAP reset released after 2 tap_tck cycles at %0t", $realtime);
            end
        join
    end

    // Watch the outputs through the initialization walk
    initial begin
        wait (core_out_of_reset);
        for (int cycle = 1; cycle <= watch_cycles; cycle++) begin
            @(posedge core_clk);
            if (ready_cycle < 0 && req_ready === 8'hFF) begin
                ready_cycle = cycle;
                $display("reset x: req_ready high %0d core_clk cycles after release", cycle);
            end
            if (cycle % 100 == 0) begin
                $display("reset x: %0d of %0d cycles after release, %0d unknown outputs seen", cycle, watch_cycles, errors);
            end
        end
        if (errors != 0) begin
            $display("reset x: FAIL, %0d unknown or wrong control outputs", errors);
            $fatal(1);
        end
        $display("reset x: PASS, req_ready, snp_valid, home_valid, ring_out_valid and tap_tdo known for %0d cycles after release",
                 watch_cycles);
        $finish;
    end

endmodule
