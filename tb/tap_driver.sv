// TAP driver

`timescale 1ns/1ps

module tap_driver
    import sf_tb_pkg::*;
(
    input  logic tap_tck,
    output logic tap_tms,
    output logic tap_tdi,
    input  logic tap_tdo
);

    initial begin
        tap_tms = 1'b1;
        tap_tdi = 1'b0;
    end

    // Hold TMS high around a test reset release, over any shift in progress
    bit tms_high = 0;

    function automatic void hold_tms_high(bit on);
        tms_high = on;
        if (on) begin
            tap_tms = 1'b1;
        end
    endfunction

    // Drive on the falling edge, sample on the rising edge
    task automatic step(logic tms, logic tdi, output logic tdo);
        @(negedge tap_tck);
        tap_tms <= tms || tms_high;
        tap_tdi <= tdi;
        @(posedge tap_tck);
        tdo = tap_tdo;
    endtask

    task automatic clock(int count, logic tms);
        logic tdo;
        for (int i = 0; i < count; i++) begin
            step(tms, 1'b0, tdo);
        end
    endtask

    // Reach Run-Test/Idle through Test-Logic-Reset
    task automatic go_idle();
        clock(5, 1'b1);
        clock(1, 1'b0);
    endtask

    // Shift a register from Run-Test/Idle and return to it, served by one process
    bit           shift_instruction;
    int           shift_length;
    logic [255:0] shift_in;
    logic [255:0] shift_out;
    bit           shift_busy = 0;
    event         shift_start;

    always begin
        logic tdo;
        @(shift_start);
        shift_out = '0;
        step(1'b1, 1'b0, tdo);
        if (shift_instruction) begin
            step(1'b1, 1'b0, tdo);
        end
        step(1'b0, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);
        for (int i = 0; i < shift_length; i++) begin
            step(i == shift_length - 1, shift_in[i], tdo);
            shift_out[i] = tdo;
        end
        step(1'b1, 1'b0, tdo);
        step(1'b0, 1'b0, tdo);
        shift_busy = 0;
    end

    task automatic shift(bit instruction, int length, logic [255:0] data_in, output logic [255:0] data_out);
        shift_instruction = instruction;
        shift_length = length;
        shift_in = data_in;
        shift_busy = 1;
        ->shift_start;
        wait (!shift_busy);
        data_out = shift_out;
    endtask

    task automatic load_ir(logic [3:0] code);
        logic [255:0] captured;
        shift(1, 4, {252'd0, code}, captured);
        if (captured[3:0] != 4'b0001) begin
            fail($sformatf("Capture-IR shifted out %b, expected 0001", captured[3:0]));
        end
    endtask

    task automatic scan_dr(int length, logic [255:0] data_in, output logic [255:0] data_out);
        shift(0, length, data_in, data_out);
    endtask

endmodule
