// MBIST through the TAP on the gate netlist

`timescale 1ns/1ps

module mbist_gate_tb;

    localparam int MACROS = 18;

    logic         core_clk = 1'b0;
    logic         ring_clk = 1'b0;
    logic         tap_tck = 1'b0;
    logic         core_rst_n = 1'b0;
    logic         ring_rst_n = 1'b0;
    logic         tap_trst_n = 1'b0;
    logic         tap_tms = 1'b1;
    logic         tap_tdi = 1'b0;
    logic         tap_tdo;
    logic [7:0]   req_ready;
    logic [7:0]   snp_valid;
    logic         home_valid;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic [15:0]  scan_out;
    logic [351:0] snp_payload;
    logic [71:0]  home_payload;
    longint       cycle = 0;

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
        .tap_tms        (tap_tms),
        .tap_tdi        (tap_tdi),
        .tap_tdo        (tap_tdo),
        .scan_en        (1'b0),
        .test_mode      (1'b0)
    );

    // Clocks at their functional rates
    always #0.625 core_clk = ~core_clk;
    always #5.0 ring_clk = ~ring_clk;
    always #20.0 tap_tck = ~tap_tck;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // Drive TMS and TDI on the falling edge and sample TDO on the rising edge
    task automatic step(input logic tms, input logic tdi, output logic tdo);
        @(negedge tap_tck);
        tap_tms = tms;
        tap_tdi = tdi;
        @(posedge tap_tck);
        tdo = tap_tdo;
    endtask

    // Shift an instruction or data register from Run-Test/Idle back to Run-Test/Idle
    task automatic shift(input bit instruction, input int length, input logic [255:0] data_in,
                         output logic [255:0] data_out);
        logic tdo;
        data_out = '0;
        step(1'b1, 1'b0, tdo);
        if (instruction) begin
            step(1'b1, 1'b0, tdo);
        end
        step(1'b0, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);
        for (int i = 0; i < length; i++) begin
            step(i == length - 1, data_in[i], tdo);
            data_out[i] = tdo;
        end
        step(1'b1, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);
    endtask

    task automatic load_instruction(input logic [3:0] code);
        logic [255:0] captured;
        shift(1'b1, 4, {252'd0, code}, captured);
        if (captured[3:0] !== 4'b0001) begin
            $fatal(1, "mbist gate: FAIL, Capture-IR shifted out %b", captured[3:0]);
        end
    endtask

    task automatic wait_cycles(input int count);
        repeat (count) @(posedge core_clk);
    endtask

    initial begin
        logic [255:0] captured;
        logic [179:0] status;
        int           fault_index = -1;
        int           fault_address = 0;
        longint       start;
        bit           done;
        int           failures = 0;

        void'($value$plusargs("fault_index=%d", fault_index));
        void'($value$plusargs("fault_address=%d", fault_address));
        if (fault_index >= 0) begin
            $display("mbist gate: expecting a failure in macro %0d at address %0d", fault_index, fault_address);
        end else begin
            $display("mbist gate: expecting every macro to pass");
        end

        // Reset every domain for longer than its minimum
        repeat (3) @(posedge tap_tck);
        #11.0;
        tap_trst_n = 1'b1;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        @(negedge core_clk);
        core_rst_n = 1'b1;
        start = cycle;
        while (req_ready[0] !== 1'b1) begin
            wait_cycles(1);
            if (cycle - start > 3000) begin
                $fatal(1, "mbist gate: FAIL, request channels not ready %0d cycles after reset", cycle - start);
            end
        end
        $display("mbist gate: initialization walk done %0d cycles after reset", cycle - start);

        // Reach Run-Test/Idle and read IDCODE
        for (int i = 0; i < 5; i++) begin
            logic tdo;
            step(1'b1, 1'b0, tdo);
        end
        begin
            logic tdo;
            step(1'b0, 1'b0, tdo);
        end
        shift(1'b0, 32, '0, captured);
        if (captured[31:0] !== 32'h0534_6001) begin
            $fatal(1, "mbist gate: FAIL, IDCODE reads %h", captured[31:0]);
        end
        $display("mbist gate: IDCODE %h", captured[31:0]);

        // Start MBIST
        load_instruction(4'b1000);
        shift(1'b0, 1, 256'h1, captured);
        start = cycle;
        $display("mbist gate: MBIST started at cycle %0d", cycle);

        // Poll the status until every macro is done
        wait_cycles(3000);
        do begin
            load_instruction(4'b1001);
            shift(1'b0, 180, '0, captured);
            status = captured[179:0];
            done = 1'b1;
            for (int k = 0; k < MACROS; k++) begin
                done &= status[10 * k] === 1'b1;
            end
            $display("mbist gate: status read %0d cycles after start, %s", cycle - start, done ? "all done" : "running");
            if (!done && cycle - start > 40000) begin
                $fatal(1, "mbist gate: FAIL, MBIST not done %0d cycles after start", cycle - start);
            end
            if (!done) begin
                wait_cycles(1000);
            end
        end while (!done);

        // Compare every macro with the expectation
        for (int k = 0; k < MACROS; k++) begin
            automatic logic       fail = status[10 * k + 1];
            automatic logic [7:0] address = status[10 * k + 2 +: 8];
            automatic bit         expected_fail = k == fault_index;
            automatic bit         good = fail === expected_fail && address === (expected_fail ? 8'(fault_address) : 8'd0);
            if (good) begin
                $display("mbist gate: macro %2d done %b fail %b address %0d as expected", k, status[10 * k], fail, address);
            end else begin
                $display("mbist gate: macro %2d done %b fail %b address %0d WRONG", k, status[10 * k], fail, address);
            end
            failures += int'(!good);
        end
        if (failures != 0) begin
            $fatal(1, "mbist gate: FAIL, %0d macros not as expected", failures);
        end

        // The banks walk their sets again after MBIST
        start = cycle;
        while (req_ready[0] !== 1'b1) begin
            wait_cycles(1);
            if (cycle - start > 3000) begin
                $fatal(1, "mbist gate: FAIL, request channels not ready %0d cycles after the status read", cycle - start);
            end
        end
        $display("mbist gate: channels ready again %0d cycles after the status read", cycle - start);
        $display("mbist gate: PASS, 18 macros read as expected");
        $finish;
    end

endmodule
