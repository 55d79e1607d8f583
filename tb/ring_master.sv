// Register ring master

`timescale 1ns/1ps

module ring_master
    import sf_tb_pkg::*;
(
    input  logic       ring_clk,
    input  logic       ring_rst_n,
    output logic       ring_in_valid,
    output logic [7:0] ring_in_data,
    input  logic       ring_out_valid,
    input  logic [7:0] ring_out_data
);

    logic [7:0] frame_bytes [6];
    int         frame_count = 0;
    logic [7:0] last_frame [6];
    int         frames_seen = 0;
    int         reset_edges = 0;

    initial begin
        ring_in_valid = 1'b0;
        ring_in_data = '0;
        foreach (frame_bytes[i]) begin
            frame_bytes[i] = '0;
            last_frame[i] = '0;
        end
    end

    bit trace = 0;
    initial trace = $test$plusargs("ring_trace");

    // Collect frames leaving the node
    always @(posedge ring_clk) begin
        if (trace && (ring_out_valid || ring_in_valid)) begin
            $display("ring at %0t: in %b %h out %b %h", $realtime, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);
        end
        if (ring_rst_n) begin
            reset_edges = 0;
        end
        if (!ring_rst_n) begin
            // The node's output register clears on the first edge of the reset
            if (ring_out_valid && reset_edges > 0) begin
                fail("ring output valid during ring reset");
            end
            reset_edges++;
            frame_count = 0;
        end else if (ring_out_valid) begin
            frame_bytes[frame_count] = ring_out_data;
            frame_count++;
            if (frame_count == 6) begin
                last_frame = frame_bytes;
                frames_seen++;
                frame_count = 0;
            end
        end else begin
            frame_count = 0;
        end
    end

    // Send one frame, optionally cut short after some bytes
    // Drive each byte shortly after the edge, as the input delay allows. Verilator resumes a task
    // waiting on the edge in the same pass as the node's flops, and a nonblocking drive from it reached
    // some of them at that edge and not others.
    localparam real DRIVE_DELAY_NS = 1.0;

    task automatic send_frame(logic [7:0] header, logic [7:0] address, logic [31:0] data, int length = 6);
        logic [7:0] bytes [6];
        bytes[0] = header;
        bytes[1] = address;
        bytes[2] = data[7:0];
        bytes[3] = data[15:8];
        bytes[4] = data[23:16];
        bytes[5] = data[31:24];
        for (int i = 0; i < length; i++) begin
            @(posedge ring_clk);
            #(DRIVE_DELAY_NS);
            ring_in_valid = 1'b1;
            ring_in_data = bytes[i];
        end
        @(posedge ring_clk);
        #(DRIVE_DELAY_NS);
        ring_in_valid = 1'b0;
        ring_in_data = '0;
    endtask

    // Wait for the next whole frame, or give up after a number of ring cycles
    task automatic wait_frame(int limit, output bit seen, output logic [7:0] bytes [6]);
        int start = frames_seen;
        seen = 0;
        for (int i = 0; i < limit; i++) begin
            @(posedge ring_clk);
            #0.01;
            if (frames_seen != start) begin
                seen = 1;
                bytes = last_frame;
                return;
            end
        end
    endtask

    // Serve register accesses from one process, so that callers stay small
    bit          access_write;
    logic [7:0]  access_address;
    logic [31:0] access_wdata;
    int          access_limit;
    bit          access_seen;
    logic [5:0]  access_status;
    logic [31:0] access_rdata;
    bit          access_busy = 0;
    event        access_start;

    always begin
        logic [7:0] bytes [6];
        @(access_start);
        send_frame({access_write ? 2'b10 : 2'b01, 6'd0}, access_address, access_wdata);
        wait_frame(access_limit, access_seen, bytes);
        access_status = bytes[0][5:0];
        access_rdata = {bytes[5], bytes[4], bytes[3], bytes[2]};
        if (access_seen && (bytes[0][7:6] != 2'b11 || bytes[1] != access_address)) begin
            fail($sformatf("ring response header %h address %h for address %h", bytes[0], bytes[1], access_address));
        end
        access_busy = 0;
    end

    task automatic access(bit write, logic [7:0] address, logic [31:0] wdata,
                          output bit seen, output logic [5:0] status, output logic [31:0] rdata,
                          input int limit = 400);
        access_write = write;
        access_address = address;
        access_wdata = wdata;
        access_limit = limit;
        access_busy = 1;
        ->access_start;
        wait (!access_busy);
        seen = access_seen;
        status = access_status;
        rdata = access_rdata;
    endtask

    task automatic read_reg(logic [7:0] address, output logic [31:0] rdata);
        bit         seen;
        logic [5:0] status;
        access(0, address, '0, seen, status, rdata);
        if (!seen) begin
            fail($sformatf("no ring response to a read of register %h", address));
        end
        if (status != 0) begin
            fail($sformatf("ring read of register %h returned status %0d", address, status));
        end
    endtask

    task automatic write_reg(logic [7:0] address, logic [31:0] wdata, output logic [5:0] status);
        bit          seen;
        logic [31:0] rdata;
        access(1, address, wdata, seen, status, rdata);
        if (!seen) begin
            fail($sformatf("no ring response to a write of register %h", address));
        end
    endtask

endmodule
