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
        logic [7:0] snooped;
    } fill_t;

    fill_t fills [$];
    int    answers_used [CORES][line_t];

    function automatic int answers_left(int core, line_t line);
        int given = snoop_answers[core].exists(line) ? snoop_answers[core][line] : 0;
        int used = answers_used[core].exists(line) ? answers_used[core][line] : 0;
        return given - used;
    endfunction

    // Serve the completions of one line in order, each once its snooped cores have answered
    // A later read of a line can get its data only through the snoops of the reads ahead of it.
    function automatic int ready_fill();
        for (int i = 0; i < fills.size(); i++) begin
            bit blocked = fills[i].due > cycle;
            for (int j = 0; j < i && !blocked; j++) begin
                blocked = fills[j].line == fills[i].line;
            end
            for (int c = 0; c < CORES && !blocked; c++) begin
                blocked = fills[i].snooped[c] && answers_left(c, fills[i].line) == 0;
            end
            if (!blocked) begin
                return i;
            end
        end
        return -1;
    endfunction

    function automatic void use_answers(fill_t fill);
        for (int c = 0; c < CORES; c++) begin
            if (fill.snooped[c]) begin
                if (!answers_used[c].exists(fill.line)) begin
                    answers_used[c][fill.line] = 0;
                end
                answers_used[c][fill.line]++;
            end
        end
    endfunction

    initial begin
        home_ready = 1'b1;
        fill_valid = 1'b0;
        fill_core = '0;
        fill_line = '0;
    end

    always @(negedge core_rst_n) begin
        fills.delete();
        for (int c = 0; c < CORES; c++) begin
            answers_used[c].delete();
        end
    end

    always @(posedge core_clk) begin
        completion_t record;
        fill_t       fill;
        int          next;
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
                fill.snooped = home_payload[53:46];
                fills.push_back(fill);
            end

            // Deliver one fill per cycle
            fill_valid <= 1'b0;
            next = ready_fill();
            if (next >= 0) begin
                fill = fills[next];
                fills.delete(next);
                use_answers(fill);
                fill_valid <= 1'b1;
                fill_core <= fill.core;
                fill_line <= fill.line;
            end

            home_ready <= ($urandom_range(99) < home_ready_pct);
        end
    end

endmodule
