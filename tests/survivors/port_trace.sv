// Port trace of the top for the mutant survivor comparison

// Print every output port of the slice whenever any of them changes, sampled at both edges of core_clk.
// The ring and TAP outputs change on edges of slower clocks, so each of their values lasts for many samples.
module port_trace (
    input logic         core_clk,
    input logic [7:0]   req_ready,
    input logic [7:0]   snp_valid,
    input logic [351:0] snp_payload,
    input logic         home_valid,
    input logic [71:0]  home_payload,
    input logic         ring_out_valid,
    input logic [7:0]   ring_out_data,
    input logic         tap_tdo,
    input logic [15:0]  scan_out
);

    logic [466:0] ports;
    logic [466:0] printed;
    bit           started = 1'b0;

    assign ports = {req_ready, snp_valid, snp_payload, home_valid, home_payload, ring_out_valid, ring_out_data, tap_tdo,
                    scan_out};

    always @(posedge core_clk or negedge core_clk) begin
        if (!started || ports !== printed) begin
            $display("TRACE %0.4f %h", $realtime, ports);
            printed = ports;
            started = 1'b1;
        end
    end

endmodule

bind snoop_filter_tb port_trace u_port_trace (.*);
