// Race table

module race_table
    import sf_pkg::*;
#(
    parameter int ENTRIES = 32
) (
    input  logic                         clk,
    input  logic                         reset,
    output logic                         free_ok,
    output logic [4:0]                   free_low_index,
    output logic [4:0]                   free_high_index,
    input  logic [1:0]                   pending_valid,
    input  logic [1:0][4:0]              pending_index,
    input  logic [1:0]                   check_valid,
    input  logic [1:0][LINE_W-1:0]       check_line,
    input  logic [1:0][CORES-1:0]        check_mask,
    output logic [1:0]                   check_conflict,
    output logic [1:0][4:0]              check_index,
    input  logic [1:0]                   result_valid,
    input  logic [1:0][4:0]              result_index,
    input  logic [1:0]                   result_victim,
    input  logic [1:0][LINE_W-1:0]       result_victim_line,
    input  logic [1:0][CORES-1:0]        result_victim_vector,
    input  logic [4:0]                   victim_read_index,
    output logic [LINE_W-1:0]            victim_read_line,
    output logic [CORES-1:0]             victim_read_vector,
    input  logic                         ack_valid,
    input  logic [LINE_W-1:0]            ack_line,
    input  logic [2:0]                   ack_channel,
    output logic                         retire_valid,
    output logic [4:0]                   retire_index,
    output logic                         no_reads,
    output logic [CORES-1:0]             pending_channels,
    output logic                         empty
);

    localparam logic [1:0] STATE_FREE = 2'd0;
    localparam logic [1:0] STATE_READ = 2'd1;
    localparam logic [1:0] STATE_WAIT = 2'd2;

    logic [ENTRIES-1:0][1:0]        state;
    logic [ENTRIES-1:0][LINE_W-1:0] line;
    logic [ENTRIES-1:0][CORES-1:0]  vector;

    logic [ENTRIES-1:0] free;
    logic [ENTRIES-1:0] pending;
    logic [5:0]         free_count;
    logic [ENTRIES-1:0] reading;
    logic [ENTRIES-1:0] holding;
    logic [ENTRIES-1:0] victim_select;
    logic [ENTRIES-1:0] ack_match;
    logic [ENTRIES-1:0] retire;
    logic [1:0][ENTRIES-1:0] check_match;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_status
        assign pending[entry] = (pending_valid[0] && pending_index[0] == 5'(entry)) ||
                                (pending_valid[1] && pending_index[1] == 5'(entry));
        assign free[entry]    = state[entry] == STATE_FREE && !pending[entry];
        assign reading[entry] = state[entry] == STATE_READ;
        assign holding[entry] = state[entry] == STATE_WAIT;
    end

    // Find free entries from both ends
    always_comb begin
        free_low_index  = '0;
        free_high_index = '0;
        for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
            if (free[entry]) begin
                free_low_index = 5'(entry);
            end
        end
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (free[entry]) begin
                free_high_index = 5'(entry);
            end
        end
    end

    // Require four free entries, since the flag is a cycle old and up to two are claimed meanwhile
    always_comb begin
        free_count = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            free_count = free_count + 6'(free[entry]);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            free_ok <= 1'b0;
        end else begin
            free_ok <= free_count >= 6'd4;
        end
    end

    // Encode the highest set bit in a tree of halves
    // A chain of 32 selects, as a loop over the entries builds it, takes longer than the cycle after the compare.
    function automatic logic [4:0] highest_entry(input logic [31:0] request);
        logic [15:0] half;
        logic [7:0]  quarter;
        logic [3:0]  eighth;
        logic [1:0]  pair;

        highest_entry[4] = request[31:16] != '0;
        half             = highest_entry[4] ? request[31:16] : request[15:0];
        highest_entry[3] = half[15:8] != '0;
        quarter          = highest_entry[3] ? half[15:8] : half[7:0];
        highest_entry[2] = quarter[7:4] != '0;
        eighth           = highest_entry[2] ? quarter[7:4] : quarter[3:0];
        highest_entry[1] = eighth[3:2] != '0;
        pair             = highest_entry[1] ? eighth[3:2] : eighth[1:0];
        highest_entry[0] = pair[1];
    endfunction

    // Compare the lines about to issue
    // Victims written in this cycle are compared too, so that the check in the cycle that registers a result
    // already sees its entry. The bank's hold window is sized on that, and the entry state follows a cycle later.
    for (genvar port = 0; port < 2; port++) begin : g_check
        logic [1:0] arriving_match;

        for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
            assign check_match[port][entry] = holding[entry] && line[entry] == check_line[port] &&
                                              (vector[entry] & check_mask[port]) != '0;
        end

        for (genvar source = 0; source < 2; source++) begin : g_arriving
            assign arriving_match[source] = result_valid[source] && result_victim[source] &&
                                            result_victim_line[source] == check_line[port] &&
                                            (result_victim_vector[source] & check_mask[port]) != '0;
        end

        assign check_conflict[port] = check_valid[port] && (check_match[port] != '0 || arriving_match != '0);

        // Take an arriving victim first, else the highest matching entry
        always_comb begin
            if (arriving_match[1]) begin
                check_index[port] = result_index[1];
            end else if (arriving_match[0]) begin
                check_index[port] = result_index[0];
            end else begin
                check_index[port] = highest_entry(check_match[port]);
            end
        end
    end

    // Read the victim that the snoop queue sends
    // The queue carries only the entry's index, in the order of the results.
    assign victim_select = ENTRIES'(1) << victim_read_index;

    always_comb begin
        victim_read_line   = '0;
        victim_read_vector = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            victim_read_line   = victim_read_line   | ({LINE_W{victim_select[entry]}} & line[entry]);
            victim_read_vector = victim_read_vector | ({CORES{victim_select[entry]}} & vector[entry]);
        end
    end

    // Match acknowledges and retire emptied entries
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ack
        assign ack_match[entry] = ack_valid && holding[entry] && line[entry] == ack_line &&
                                  vector[entry][ack_channel];
        assign retire[entry]    = ack_match[entry] && (vector[entry] & ~(CORES'(1) << ack_channel)) == '0;
    end

    assign retire_valid = retire != '0;

    always_comb begin
        retire_index = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            if (retire[entry]) begin
                retire_index = 5'(entry);
            end
        end
    end

    // Take a pending entry unless its own port's check conflicts
    // A pending entry is always free and walk steps carry no check, so the conflict alone decides, as the last
    // gate ahead of the state register.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic low_hit;
        logic high_hit;
        logic [1:0] result_hit;

        assign low_hit       = pending_valid[0] && pending_index[0] == 5'(entry);
        assign high_hit      = pending_valid[1] && pending_index[1] == 5'(entry);
        assign result_hit[0] = result_valid[0] && result_index[0] == 5'(entry);
        assign result_hit[1] = result_valid[1] && result_index[1] == 5'(entry);

        always_ff @(posedge clk) begin
            if (reset) begin
                state[entry] <= STATE_FREE;
            end else if (low_hit) begin
                state[entry] <= check_conflict[0] ? STATE_FREE : STATE_READ;
            end else if (high_hit) begin
                state[entry] <= check_conflict[1] ? STATE_FREE : STATE_READ;
            end else if (result_hit[0]) begin
                state[entry] <= result_victim[0] ? STATE_WAIT : STATE_FREE;
            end else if (result_hit[1]) begin
                state[entry] <= result_victim[1] ? STATE_WAIT : STATE_FREE;
            end else if (retire[entry]) begin
                state[entry] <= STATE_FREE;
            end
        end

        always_ff @(posedge clk) begin
            if (result_hit[0]) begin
                line[entry]   <= result_victim_line[0];
                vector[entry] <= result_victim_vector[0];
            end else if (result_hit[1]) begin
                line[entry]   <= result_victim_line[1];
                vector[entry] <= result_victim_vector[1];
            end else if (ack_match[entry]) begin
                vector[entry] <= vector[entry] & ~(CORES'(1) << ack_channel);
            end
        end
    end

    // Report an empty table to the clock gate
    always_comb begin
        empty = 1'b1;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            empty = empty && state[entry] == STATE_FREE;
        end
    end

    // Report what the pairing change waits for
    assign no_reads = reading == '0;

    always_comb begin
        pending_channels = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            pending_channels = pending_channels | ({CORES{holding[entry]}} & vector[entry]);
        end
    end

endmodule
