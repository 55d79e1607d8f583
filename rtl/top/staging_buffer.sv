// Staging of parked reads

module staging_buffer
    import sf_pkg::*;
(
    input  logic                        clk,
    input  logic                        reset,
    input  logic [1:0]                  load_bank,
    output logic [CORES-1:0]            channel_free,
    output logic [CORES-1:0][2:0]       free_slot,
    input  logic                        outcome_valid,
    input  logic [5:0]                  outcome_index,
    input  logic                        outcome_write,
    input  logic [LINE_W:0]             outcome_payload,
    input  logic                        outcome_hold,
    input  logic                        outcome_block,
    input  logic [4:0]                  outcome_park_index,
    input  logic                        result_valid,
    input  logic [5:0]                  result_index,
    input  logic                        result_retry,
    input  logic                        retire_valid,
    input  logic [4:0]                  retire_index,
    output logic [BANKS-1:0]            head_valid,
    output logic [BANKS-1:0]            head_unique,
    output logic [BANKS-1:0][TAG_W-1:0] head_tag,
    output logic [BANKS-1:0][SET_W-1:0] head_set,
    output logic [BANKS-1:0][5:0]       head_index,
    input  logic [BANKS-1:0]            head_take,
    output logic                        ram_write_enable,
    output logic [5:0]                  ram_write_address,
    output logic [63:0]                 ram_write_data,
    output logic                        ram_read_enable,
    output logic [5:0]                  ram_read_address,
    input  logic [63:0]                 ram_read_data,
    output logic                        empty
);

    localparam int ENTRIES = 64;

    localparam logic [1:0] STATE_FREE     = 2'd0;
    localparam logic [1:0] STATE_INFLIGHT = 2'd1;
    localparam logic [1:0] STATE_PARKED   = 2'd2;
    localparam logic [1:0] STATE_HEAD     = 2'd3;

    logic [ENTRIES-1:0][1:0] state;
    logic [ENTRIES-1:0][1:0] bank;
    logic [ENTRIES-1:0]      blocked;
    logic [ENTRIES-1:0][4:0] block_index;

    logic [ENTRIES-1:0] ready;
    logic [ENTRIES-1:0] block_hold;
    logic [ENTRIES-1:0] still_blocked;
    logic [ENTRIES-1:0] load_select;
    logic [BANKS-1:0]   head_loading;
    logic [BANKS-1:0]   bank_wants;
    logic [BANKS-1:0][5:0] last_entry;
    logic [ENTRIES-1:0] entry_after;
    logic [ENTRIES-1:0] after_select;
    logic [ENTRIES-1:0] first_select;
    logic [5:0]         load_index;
    logic               load_valid;
    logic               load_pending;
    logic [5:0]         pending_index;
    logic [1:0]         pending_bank;
    logic               retire_seen;
    logic [4:0]         retire_seen_index;
    logic               block_race_retired;
    logic               block_valid;
    logic [5:0]         block_entry;
    logic [4:0]         block_race;

    // Find a free entry per channel, skipping the one claimed at pre-issue
    for (genvar channel = 0; channel < CORES; channel++) begin : g_free
        logic [7:0] slot_free;
        logic       free_any;
        logic       free_two;

        for (genvar slot = 0; slot < 8; slot++) begin : g_slot
            assign slot_free[slot] = state[8 * channel + slot] == STATE_FREE &&
                                     !(outcome_valid && outcome_write && outcome_index == 6'(8 * channel + slot));
        end

        always_comb begin
            free_slot[channel] = '0;
            free_any           = 1'b0;
            free_two           = 1'b0;
            for (int slot = 7; slot >= 0; slot--) begin
                if (slot_free[slot]) begin
                    free_slot[channel] = 3'(slot);
                end
                free_two = free_two || (free_any && slot_free[slot]);
                free_any = free_any || slot_free[slot];
            end
        end

        // Offer reads from a channel with two free entries, since the flag is a cycle old
        always_ff @(posedge clk) begin
            if (reset) begin
                channel_free[channel] <= 1'b0;
            end else begin
                channel_free[channel] <= free_two;
            end
        end
    end

    // Pick one ready entry for the bank in turn if its head register is empty
    assign bank_wants = ~head_valid & ~head_loading;

    // Count an entry parked on a conflict as parked and blocked in the cycle after its outcome
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_ready
        assign block_hold[entry]    = block_valid && block_entry == 6'(entry);
        assign still_blocked[entry] = blocked[entry] && !(retire_seen && retire_seen_index == block_index[entry]);
        assign ready[entry]         = (state[entry] == STATE_PARKED || block_hold[entry]) && !still_blocked[entry] &&
                                      !(block_hold[entry] && !block_race_retired) && bank[entry] == load_bank &&
                                      bank_wants[load_bank];
    end

    // Take the entries in turn per bank, from the one after the entry that bank loaded last
    // Entries are numbered 8 x channel + slot, so the turn passes every slot of every channel.
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_after
        assign entry_after[entry] = 6'(entry) > last_entry[load_bank];
    end

    priority_select #(
        .WIDTH (ENTRIES),
        .GROUP (8)
    ) u_after_select (
        .request (ready & entry_after),
        .select  (after_select)
    );

    priority_select #(
        .WIDTH (ENTRIES),
        .GROUP (8)
    ) u_first_select (
        .request (ready),
        .select  (first_select)
    );

    assign load_select = (after_select != '0) ? after_select : first_select;
    assign load_valid  = ready != '0;

    always_comb begin
        load_index = '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            load_index = load_index | ({6{load_select[entry]}} & 6'(entry));
        end
    end

    // Remember the entry that each bank loaded last
    always_ff @(posedge clk) begin
        if (reset) begin
            last_entry <= '0;
        end else if (load_valid) begin
            last_entry[load_bank] <= load_index;
        end
    end

    assign ram_read_enable  = load_valid;
    assign ram_read_address = load_index;

    // Write every read that leaves a channel queue
    assign ram_write_enable  = outcome_valid && outcome_write;
    assign ram_write_address = outcome_index;
    assign ram_write_data    = {{(63 - LINE_W){1'b0}}, outcome_payload};

    // Register the conflict of a parked read and every retire, and apply them one cycle later
    // The conflict and its race index arrive late from the check, and a retire late from the acknowledge match,
    // so neither is decoded into every entry in the cycle it arrives. The load select takes both into account
    // in the next cycle, so that it sees the same entries as with the state updated at once.
    always_ff @(posedge clk) begin
        if (reset) begin
            block_valid <= 1'b0;
            retire_seen <= 1'b0;
        end else begin
            block_valid <= outcome_valid && outcome_block;
            retire_seen <= retire_valid;
        end
    end

    always_ff @(posedge clk) begin
        retire_seen_index <= retire_index;
    end

    assign block_race_retired = retire_seen && retire_seen_index == block_race;

    always_ff @(posedge clk) begin
        block_entry <= outcome_index;
        block_race  <= outcome_park_index;
    end

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
        logic outcome_hit;
        logic result_hit;

        assign outcome_hit  = outcome_valid && outcome_index == 6'(entry);
        assign result_hit   = result_valid && result_index == 6'(entry);

        always_ff @(posedge clk) begin
            if (reset) begin
                state[entry]   <= STATE_FREE;
                blocked[entry] <= 1'b0;
            end else begin
                if (outcome_hit) begin
                    state[entry] <= outcome_hold ? STATE_PARKED : STATE_INFLIGHT;
                end else if (result_hit) begin
                    state[entry] <= result_retry ? STATE_PARKED : STATE_FREE;
                end else if (load_select[entry]) begin
                    state[entry] <= STATE_HEAD;
                end else if (block_hold[entry]) begin
                    state[entry] <= STATE_PARKED;
                end
                if (outcome_hit || result_hit) begin
                    blocked[entry] <= 1'b0;
                end else if (block_hold[entry]) begin
                    blocked[entry] <= !block_race_retired;
                end else begin
                    blocked[entry] <= still_blocked[entry];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (block_hold[entry]) begin
                block_index[entry] <= block_race;
            end
            if (outcome_hit && outcome_write) begin
                bank[entry] <= line_bank(outcome_payload[LINE_W-1:0]);
            end
        end
    end

    // Report an empty buffer to the clock gate
    always_comb begin
        empty = !load_pending && !block_valid && !retire_seen && head_valid == '0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
            empty = empty && state[entry] == STATE_FREE;
        end
    end

    // Fill the head register one cycle after the read
    always_ff @(posedge clk) begin
        if (reset) begin
            load_pending <= 1'b0;
        end else begin
            load_pending <= load_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (load_valid) begin
            pending_index <= load_index;
            pending_bank  <= load_bank;
        end
    end

    for (genvar head = 0; head < BANKS; head++) begin : g_head
        logic fill;

        assign head_loading[head] = load_pending && pending_bank == 2'(head);
        assign fill               = head_loading[head];

        always_ff @(posedge clk) begin
            if (reset) begin
                head_valid[head] <= 1'b0;
            end else if (fill) begin
                head_valid[head] <= 1'b1;
            end else if (head_take[head]) begin
                head_valid[head] <= 1'b0;
            end
        end

        always_ff @(posedge clk) begin
            if (fill) begin
                head_unique[head] <= ram_read_data[LINE_W];
                head_tag[head]    <= line_tag(ram_read_data[LINE_W-1:0]);
                head_set[head]    <= line_set(ram_read_data[LINE_W-1:0]);
                head_index[head]  <= pending_index;
            end
        end
    end

endmodule
