// Snoop filter bank

module filter_bank
    import sf_pkg::*;
#(
    parameter int WAYS = 8
) (
    input  logic                      core_clk,
    input  logic                      bank_reset,
    input  logic                      scan_en,
    // Keep the test ports for scan insertion, which connects them after synthesis
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic                      test_mode,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic                      issue_slot,

    // Lookup request
    input  logic                      lookup_valid,
    input  logic [2:0]                lookup_opcode,
    input  logic                      lookup_wake,
    input  logic [2:0]                lookup_core,
    input  logic                      lookup_locked,
    input  logic [7:0]                lookup_set,
    input  logic [30:0]               lookup_tag,
    input  logic [4:0]                lookup_race,
    input  logic [1:0]                lookup_pair,
    input  logic [1:0]                lookup_inject,

    // Configuration
    input  logic                      cfg_load,
    input  logic [WAYS-1:0]           cfg_mask_lock,
    input  logic [WAYS-1:0]           cfg_mask_split,

    input  logic                      mbist_start,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [3:0]                scan_in,
    /* verilator lint_on UNUSEDSIGNAL */

    // Lookup result
    output logic                      result_valid,
    output logic [2:0]                result_opcode,
    output logic                      result_retry,
    output logic                      result_again,
    output logic [2:0]                result_core,
    output logic [4:0]                result_race,
    output logic [7:0]                result_set,
    output logic [30:0]               result_tag,
    output logic [7:0]                result_snoop_vector,
    output logic                      result_snoop_unique,
    output logic                      result_owner_valid,
    output logic [2:0]                result_owner,
    output logic [7:0]                result_sharers,
    output logic                      result_hit,
    output logic                      result_other_group,
    output logic                      result_victim_valid,
    output logic [30:0]               result_victim_tag,
    output logic [7:0]                result_victim_vector,
    output logic                      result_ecc_corrected,
    output logic                      result_ecc_uncorrectable,

    // Status and test
    output logic                      busy,
    output logic [WAYS/2-1:0]         mbist_done,
    output logic [WAYS/2-1:0]         mbist_fail,
    output logic [8*(WAYS/2)-1:0]     mbist_fail_addr,
    output logic [3:0]                scan_out
);

    localparam int MACROS = WAYS / 2;

    localparam logic [WAYS-1:0] LOWER_HALF = WAYS'((1 << (WAYS / 2)) - 1);

    // Keep the lowest set bit, with a prefix OR per bit instead of a carry chain
    function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] ways);
        logic [WAYS-1:0] below;
        for (int w = 0; w < WAYS; w++) begin
            below[w] = (ways & WAYS'((1 << w) - 1)) != '0;
        end
        return ways & ~below;
    endfunction

    logic bank_clk;
    logic wake;

    // Scan chains are stitched after synthesis
    assign scan_out = '0;

    // Open the bank clock for reset, commands and own work
    logic gate_enable;
    logic pipeline_empty;
    logic history_busy;

    always_ff @(posedge core_clk) begin
        if (bank_reset) begin
            wake <= 1'b0;
        end else begin
            wake <= lookup_wake;
        end
    end

    assign gate_enable = bank_reset || wake || cfg_load || busy || !pipeline_empty || result_valid || history_busy;

    clock_gate u_root_gate (
        .clk_in      (core_clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .clk_out     (bank_clk)
    );

    // Load the way masks
    logic [WAYS-1:0] mask_lock;
    logic [WAYS-1:0] mask_split;

    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            mask_lock  <= LOWER_HALF;
            mask_split <= ~LOWER_HALF;
        end else if (cfg_load) begin
            mask_lock  <= cfg_mask_lock;
            mask_split <= cfg_mask_split;
        end
    end

    // Sequence the initialization walk and MBIST
    logic             step_valid;
    logic [7:0]       step_set;
    logic             mbist_run;
    logic             mbist_select;
    logic [MACROS-1:0] mbist_active;

    bank_sequencer u_sequencer (
        .clk            (bank_clk),
        .reset          (bank_reset),
        .issue_slot     (issue_slot),
        .lookup_valid   (lookup_valid),
        .pipeline_empty (pipeline_empty),
        .mbist_start    (mbist_start),
        .mbist_active   (|mbist_active),
        .step_valid     (step_valid),
        .step_set       (step_set),
        .mbist_run      (mbist_run),
        .mbist_select   (mbist_select),
        .busy           (busy)
    );

    // L0 boundary register
    logic        l0_valid;
    logic        l0_internal;
    logic [2:0]  l0_opcode;
    logic [2:0]  l0_core;
    logic        l0_locked;
    logic [7:0]  l0_set;
    logic [30:0] l0_tag;
    logic [4:0]  l0_race;
    logic [1:0]  l0_pair;
    logic [1:0]  l0_inject;
    logic        accept;

    assign accept = lookup_valid && !step_valid && !mbist_select;

    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            l0_valid <= 1'b0;
        end else begin
            l0_valid <= step_valid || accept;
        end
    end

    always_ff @(posedge bank_clk) begin
        if (step_valid) begin
            l0_internal <= 1'b1;
            l0_opcode   <= LOOKUP_INIT;
            l0_set      <= step_set;
            l0_inject   <= '0;
        end else if (accept) begin
            l0_internal <= 1'b0;
            l0_opcode   <= lookup_opcode;
            l0_core     <= {lookup_core[2:1], lookup_core[0] && !lookup_locked};
            l0_locked   <= lookup_locked;
            l0_set      <= lookup_set;
            l0_tag      <= lookup_tag;
            l0_race     <= lookup_race;
            l0_pair     <= lookup_pair;
            l0_inject   <= lookup_inject;
        end
    end

    // L1 macro read
    logic        l1_valid;
    logic        l1_internal;
    logic [2:0]  l1_opcode;
    logic [2:0]  l1_core;
    logic        l1_locked;
    logic [7:0]  l1_set;
    logic [30:0] l1_tag;
    logic [4:0]  l1_race;
    logic [1:0]  l1_pair;
    logic [1:0]  l1_inject;
    logic        l1_forward;
    logic        l1_read;

    logic        l2_valid;
    logic [7:0]  l2_set;

    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            l1_valid <= 1'b0;
        end else begin
            l1_valid <= l0_valid;
        end
    end

    // Compare the set with the lookup two stages ahead, whose update the L2 register takes in place of the macro data
    always_ff @(posedge bank_clk) begin
        if (l0_valid) begin
            l1_internal <= l0_internal;
            l1_opcode   <= l0_opcode;
            l1_core     <= l0_core;
            l1_locked   <= l0_locked;
            l1_set      <= l0_set;
            l1_tag      <= l0_tag;
            l1_race     <= l0_race;
            l1_pair     <= l0_pair;
            l1_inject   <= l0_inject;
            l1_forward  <= l2_valid && l2_set == l0_set;
            l1_read     <= l0_opcode != LOOKUP_INIT;
        end
    end

    // L2 check and correct
    logic        l2_internal;
    logic [2:0]  l2_opcode;
    logic [2:0]  l2_core;
    logic        l2_locked;
    logic [30:0] l2_tag;
    logic [4:0]  l2_race;
    logic [1:0]  l2_pair;
    logic [1:0]  l2_inject;
    logic        l2_forward;
    logic        l2_read;
    logic        l2_forward_uncorrectable;
    logic [1:0]  l3_inject;

    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            l2_valid <= 1'b0;
        end else begin
            l2_valid <= l1_valid;
        end
    end

    // Read the set as invalid, without the forward, when the lookup ahead writes it with a double-bit flip.
    // The macro would return an uncorrectable codeword in every way, and the invalid read state gives the same
    // update, result and walk step as that read would.
    always_ff @(posedge bank_clk) begin
        if (l1_valid) begin
            l2_internal              <= l1_internal;
            l2_opcode                <= l1_opcode;
            l2_core                  <= l1_core;
            l2_locked                <= l1_locked;
            l2_set                   <= l1_set;
            l2_tag                   <= l1_tag;
            l2_race                  <= l1_race;
            l2_pair                  <= l1_pair;
            l2_inject                <= l1_inject;
            l2_forward               <= l1_forward && !l3_inject[1];
            l2_read                  <= l1_read && !(l1_forward && l3_inject[1]);
            l2_forward_uncorrectable <= l1_read && l1_forward && l3_inject[1];
        end
    end

    // Decode the request for L3
    logic [3:0]      victim_pointer;
    logic            l2_walk;
    logic            l2_target_lock;
    logic [WAYS-1:0] l2_own_mask;
    logic [WAYS-1:0] l2_at_pointer;
    logic [WAYS-1:0] l2_after_pointer;
    logic [7:0]      l2_pair_one;
    logic [7:0]      l2_pair_both;
    logic [7:0]      l2_walk_pair;
    logic [WAYS-1:0] l2_walk_from;

    assign l2_walk        = l2_opcode == LOOKUP_WALK_LOCK || l2_opcode == LOOKUP_WALK_UNLOCK;
    assign l2_target_lock = l2_walk ? l2_opcode == LOOKUP_WALK_LOCK : l2_locked;
    assign l2_own_mask    = l2_target_lock ? mask_lock : mask_split;
    assign l2_pair_one    = 8'b01 << {l2_pair, 1'b0};
    assign l2_pair_both   = 8'b11 << {l2_pair, 1'b0};
    assign l2_walk_pair   = (l2_opcode == LOOKUP_WALK_LOCK) ? l2_pair_both : l2_pair_one;
    assign l2_walk_from   = l2_walk ? (l2_target_lock ? mask_split : mask_lock) : '0;

    always_comb begin
        for (int w = 0; w < WAYS; w++) begin
            l2_at_pointer[w] = 4'(w) >= victim_pointer;
        end
    end

    assign l2_after_pointer = l2_own_mask & l2_at_pointer;

    // L3 registers
    logic            l3_valid;
    logic            l3_internal;
    logic [2:0]      l3_opcode;
    logic [2:0]      l3_core;
    logic [7:0]      l3_set;
    logic [30:0]     l3_tag;
    logic [4:0]      l3_race;
    logic            l3_forward;
    logic            l3_forward_corrected;
    logic            l3_forward_uncorrectable;
    logic [1:0]      l4_inject;
    logic            l3_read_shared;
    logic            l3_read_unique;
    logic            l3_evict;
    logic            l3_walk;
    logic            l3_unlock;
    logic            l3_init;
    logic [WAYS-1:0] l3_own_mask;
    logic [WAYS-1:0] l3_other_mask;
    logic [WAYS-1:0] l3_victim_way;
    logic [7:0]      l3_requester_bit;
    logic [7:0]      l3_pair_old;

    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            l3_valid <= 1'b0;
        end else begin
            l3_valid <= l2_valid;
        end
    end

    // Flag a single-bit flip of the forwarded update, which the lookup ahead writes in this cycle
    always_ff @(posedge bank_clk) begin
        if (l2_valid) begin
            l3_internal              <= l2_internal;
            l3_opcode                <= l2_opcode;
            l3_core                  <= l2_core;
            l3_set                   <= l2_set;
            l3_tag                   <= l2_tag;
            l3_race                  <= l2_race;
            l3_inject                <= l2_inject;
            l3_forward               <= l2_forward;
            l3_forward_corrected     <= l2_forward && l2_read && l4_inject == 2'd1;
            l3_forward_uncorrectable <= l2_forward_uncorrectable;
            l3_read_shared           <= l2_opcode == LOOKUP_READ_SHARED;
            l3_read_unique           <= l2_opcode == LOOKUP_READ_UNIQUE;
            l3_evict                 <= l2_opcode == LOOKUP_EVICT;
            l3_walk                  <= l2_walk;
            l3_unlock                <= l2_opcode == LOOKUP_WALK_UNLOCK;
            l3_init                  <= l2_opcode == LOOKUP_INIT;
            l3_own_mask              <= l2_own_mask;
            l3_other_mask            <= l2_target_lock ? mask_split : mask_lock;
            l3_victim_way            <= (l2_after_pointer != '0) ? lowest_way(l2_after_pointer) : lowest_way(l2_own_mask);
            if (l2_walk) begin
                l3_requester_bit <= (l2_opcode == LOOKUP_WALK_LOCK) ? l2_pair_one : l2_pair_both;
                l3_pair_old      <= l2_walk_pair;
            end else begin
                l3_requester_bit <= 8'd1 << l2_core;
                l3_pair_old      <= '0;
            end
        end
    end

    // Way slices and macros
    logic [WAYS-1:0]        entry_valid;
    logic [WAYS-1:0]        entry_unique;
    logic [WAYS-1:0][30:0]  entry_tag;
    logic [WAYS-1:0][7:0]   entry_sharers;
    logic [WAYS-1:0]        tag_match;
    logic [WAYS-1:0]        corrected;
    logic [WAYS-1:0]        uncorrectable;
    logic [WAYS-1:0]        read_mover;
    logic                   walk_step;
    logic                   walk_blocked;

    logic [WAYS-1:0]        own_hit;
    logic [WAYS-1:0]        other_hit;
    logic [WAYS-1:0]        allocate;
    logic [WAYS-1:0]        remove;
    logic [WAYS-1:0]        merge;
    logic [WAYS-1:0]        move_in;
    logic [WAYS-1:0][30:0]  move_tag;
    logic [WAYS-1:0]        move_unique;
    logic                   retry;

    logic                   l4_valid;
    logic                   l4_internal;
    logic [7:0]             l4_set;

    logic                   read_enable;
    logic                   write_enable;
    logic [7:0]             ram_address;

    assign read_enable  = l1_valid && l1_read;
    assign write_enable = l4_valid;
    assign ram_address  = write_enable ? l4_set : l1_set;

    for (genvar m = 0; m < MACROS; m++) begin : g_macro

        logic [127:0] read_data;
        logic [127:0] write_data;
        logic         mbist_read;
        logic         mbist_write;
        logic [7:0]   mbist_address;
        logic [127:0] mbist_write_data;

        way_slice u_slice (
            .clk                (bank_clk),
            .load_read          (l2_valid),
            .read_valid         (l2_read),
            .read_data          (read_data),
            .walk_pair          (l2_walk_pair),
            .walk_from          (l2_walk_from[2*m+1:2*m]),
            .forward            (l2_forward),
            .load_update        (l3_valid),
            .lookup_tag         (l3_tag),
            .op_read_shared     (l3_read_shared),
            .op_read_unique     (l3_read_unique),
            .op_evict           (l3_evict),
            .op_walk            (walk_step),
            .clear_all          (l3_init),
            .hold               (retry || walk_blocked),
            .requester_bit      (l3_requester_bit),
            .pair_old           (l3_pair_old),
            .pair_new           (l3_requester_bit),
            .own_hit            (own_hit[2*m+1:2*m]),
            .other_hit          (other_hit[2*m+1:2*m]),
            .allocate           (allocate[2*m+1:2*m]),
            .remove             (remove[2*m+1:2*m]),
            .merge              (merge[2*m+1:2*m]),
            .move_in            (move_in[2*m+1:2*m]),
            .move_tag           (move_tag[2*m+1:2*m]),
            .move_unique        (move_unique[2*m+1:2*m]),
            .entry_valid        (entry_valid[2*m+1:2*m]),
            .entry_unique       (entry_unique[2*m+1:2*m]),
            .entry_tag          (entry_tag[2*m+1:2*m]),
            .entry_sharers      (entry_sharers[2*m+1:2*m]),
            .tag_match          (tag_match[2*m+1:2*m]),
            .corrected          (corrected[2*m+1:2*m]),
            .uncorrectable      (uncorrectable[2*m+1:2*m]),
            .read_mover         (read_mover[2*m+1:2*m]),
            .flip_first         (l4_inject != 2'd0),
            .flip_second        (l4_inject[1]),
            .write_data         (write_data)
        );

        dir_ram u_ram (
            .clk              (bank_clk),
            .chip_enable      (read_enable || write_enable),
            .write_enable     (write_enable),
            .address          (ram_address),
            .write_data       (write_data),
            .read_data        (read_data),
            .mbist_select     (mbist_select),
            .mbist_read       (mbist_read),
            .mbist_write      (mbist_write),
            .mbist_address    (mbist_address),
            .mbist_write_data (mbist_write_data)
        );

        mbist_march #(
            .ADDR_WIDTH (8),
            .DATA_WIDTH (128),
            .DEPTH      (256)
        ) u_mbist (
            .clk        (bank_clk),
            .reset      (bank_reset),
            .start      (mbist_run),
            .active     (mbist_active[m]),
            .done       (mbist_done[m]),
            .fail       (mbist_fail[m]),
            .fail_addr  (mbist_fail_addr[8*m+7:8*m]),
            .mem_read   (mbist_read),
            .mem_write  (mbist_write),
            .mem_addr   (mbist_address),
            .mem_wdata  (mbist_write_data),
            .mem_rdata  (read_data),
            .slot       (issue_slot)
        );

    end

    // L3 victim tag window
    logic [3:0]        history_valid;
    logic [3:0][7:0]   history_set;
    logic [3:0][30:0]  history_tag;
    logic [3:0]        history_match;

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            history_match[k] = history_valid[k] && history_set[k] == l3_set && history_tag[k] == l3_tag;
        end
    end

    assign retry        = (l3_read_shared || l3_read_unique) && history_match != '0;
    assign history_busy = history_valid != '0;

    // L3 hit and victim choice
    logic        select_hit;
    logic        select_other_group;
    logic [7:0]  select_snoop_vector;
    logic        select_owner_valid;
    logic [2:0]  select_owner;
    logic [7:0]  select_sharers;
    logic        select_victim_valid;
    logic [30:0] select_victim_tag;
    logic [7:0]  select_victim_vector;

    way_select #(
        .WAYS (WAYS)
    ) u_select (
        .entry_valid    (entry_valid),
        .entry_unique   (entry_unique),
        .entry_tag      (entry_tag),
        .entry_sharers  (entry_sharers),
        .tag_match      (tag_match),
        .own_mask       (l3_own_mask),
        .other_mask     (l3_other_mask),
        .victim_way     (l3_victim_way),
        .requester_bit  (l3_requester_bit),
        .op_read_shared (l3_read_shared),
        .op_read_unique (l3_read_unique),
        .op_evict       (l3_evict),
        .retry          (retry),
        .own_hit        (own_hit),
        .other_hit      (other_hit),
        .allocate       (allocate),
        .hit            (select_hit),
        .other_group    (select_other_group),
        .snoop_vector   (select_snoop_vector),
        .owner_valid    (select_owner_valid),
        .owner          (select_owner),
        .sharers        (select_sharers),
        .victim_valid   (select_victim_valid),
        .victim_tag     (select_victim_tag),
        .victim_vector  (select_victim_vector)
    );

    // L3 pairing change.
    // A walk step right behind a lookup of the same set changes nothing and returns again, because its movers
    // are marked in L2 from the macro data, which that lookup has not yet written.
    assign walk_blocked = l3_walk && l3_forward;
    assign walk_step    = l3_walk && !l3_forward;

    logic        drop_valid;
    logic [30:0] drop_tag;
    logic [7:0]  drop_vector;
    logic        again;

    rebuild_select #(
        .WAYS (WAYS)
    ) u_rebuild (
        .op_walk       (walk_step),
        .unlock        (l3_unlock),
        .entry_valid   (entry_valid),
        .entry_unique  (entry_unique),
        .entry_tag     (entry_tag),
        .entry_sharers (entry_sharers),
        .to_mask       (l3_own_mask),
        .pair_old      (l3_pair_old),
        .read_mover    (read_mover),
        .remove        (remove),
        .merge         (merge),
        .move_in       (move_in),
        .move_tag      (move_tag),
        .move_unique   (move_unique),
        .drop_valid    (drop_valid),
        .drop_tag      (drop_tag),
        .drop_vector   (drop_vector),
        .again         (again)
    );

    // Advance the round-robin victim pointer
    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            victim_pointer <= '0;
        end else if (l3_valid && select_victim_valid) begin
            victim_pointer <= (victim_pointer == 4'(WAYS - 1)) ? 4'd0 : victim_pointer + 4'd1;
        end
    end

    // Hold victim and dropped tags for four lookup slots
    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            history_valid <= '0;
        end else if (issue_slot) begin
            history_valid <= {history_valid[2:0], l3_valid && (select_victim_valid || drop_valid)};
        end
    end

    always_ff @(posedge bank_clk) begin
        if (issue_slot) begin
            history_set <= {history_set[2:0], l3_set};
            history_tag <= {history_tag[2:0], select_victim_tag | drop_tag};
        end
    end

    // L4 registers, held as the result for one more cycle
    always_ff @(posedge bank_clk) begin
        if (bank_reset) begin
            l4_valid     <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            l4_valid     <= l3_valid;
            result_valid <= l4_valid && !l4_internal;
        end
    end

    always_ff @(posedge bank_clk) begin
        if (l3_valid) begin
            l4_internal              <= l3_internal;
            l4_set                   <= l3_set;
            l4_inject                <= l3_inject;
            result_opcode            <= l3_opcode;
            result_retry             <= retry;
            result_again             <= again || walk_blocked;
            result_core              <= l3_core;
            result_race              <= l3_race;
            result_tag               <= l3_tag;
            result_snoop_vector      <= select_snoop_vector;
            result_snoop_unique      <= l3_read_unique && !retry;
            result_owner_valid       <= select_owner_valid;
            result_owner             <= select_owner;
            result_sharers           <= select_sharers;
            result_hit               <= select_hit && !retry;
            result_other_group       <= select_other_group && !retry;
            result_victim_valid      <= select_victim_valid || drop_valid;
            result_victim_tag        <= select_victim_tag | drop_tag;
            result_victim_vector     <= select_victim_vector | drop_vector;
            result_ecc_corrected     <= l3_forward_corrected || (!l3_forward && corrected != '0);
            result_ecc_uncorrectable <= l3_forward_uncorrectable || (!l3_forward && uncorrectable != '0);
        end
    end

    assign result_set = l4_set;

    // Pipeline occupancy for the clock gate and MBIST start
    assign pipeline_empty = !(l0_valid || l1_valid || l2_valid || l3_valid || l4_valid);

    // Lookup protocol checks
    always @(posedge bank_clk) begin
        if (!bank_reset) begin
            assert (!(read_enable && write_enable));
            assert (!(l3_valid && (retry || walk_blocked || l3_init) && (allocate != '0 || move_in != '0)));
            assert (!lookup_valid || issue_slot);
            assert (!lookup_valid || accept);
            assert (!lookup_valid || wake);
            assert (!(lookup_valid && lookup_opcode <= LOOKUP_EVICT && lookup_locked) || !lookup_core[0]);
        end
    end

endmodule
