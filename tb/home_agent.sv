// Home agent model

`timescale 1ns/1ps

module home_agent
    import sf_tb_pkg::*;
(
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        home_valid,
    output logic        home_ready,
    input  logic [71:0] home_payload,
    output logic        fill_valid,
    output logic [2:0]  fill_core,
    output logic [40:0] fill_line
);

    typedef struct packed {
        longint     due;
        logic [2:0] core;
        line_t      line;
    } fill_t;

    fill_t fills [$];

    initial begin
        home_ready = 1'b1;
        fill_valid = 1'b0;
        fill_core = '0;
        fill_line = '0;
    end

    always @(negedge core_rst_n) begin
        fills.delete();
    end

    always @(posedge core_clk) begin
        completion_t record;
        fill_t       fill;
        if (!core_rst_n) begin
            if (home_valid) begin
                fail("completion valid during core reset");
            end
            fill_valid <= 1'b0;
        end else begin

            // Log an accepted completion and schedule its fill
            if (home_valid && home_ready) begin
                record.cycle = cycle;
                record.payload = home_payload;
                completions.push_back(record);
                fill.due = cycle + fill_delay;
                fill.core = home_payload[43:41];
                fill.line = home_payload[40:0];
                fills.push_back(fill);
            end

            // Deliver one fill per cycle
            fill_valid <= 1'b0;
            if (fills.size() > 0 && fills[0].due <= cycle) begin
                fill = fills.pop_front();
                fill_valid <= 1'b1;
                fill_core <= fill.core;
                fill_line <= fill.line;
            end

            home_ready <= ($urandom_range(99) < home_ready_pct);
        end
    end

endmodule
