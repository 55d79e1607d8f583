// Snoop filter slice

module snoop_filter
    import sf_pkg::*;
(
    input  logic                   core_clk,
    input  logic                   core_rst_n,
    input  logic [CORES-1:0]       req_valid,
    output logic [CORES-1:0]       req_ready,
    input  logic [CORES*REQ_W-1:0] req_payload,
    output logic [CORES-1:0]       snp_valid,
    output logic [CORES*SNP_W-1:0] snp_payload,
    input  logic [CORES-1:0]       snp_credit,
    output logic                   home_valid,
    input  logic                   home_ready,
    output logic [HOME_W-1:0]      home_payload,
    input  logic                   ring_clk,
    input  logic                   ring_rst_n,
    input  logic                   ring_in_valid,
    input  logic [7:0]             ring_in_data,
    output logic                   ring_out_valid,
    output logic [7:0]             ring_out_data,
    input  logic                   tap_tck,
    input  logic                   tap_trst_n,
    input  logic                   tap_tms,
    input  logic                   tap_tdi,
    output logic                   tap_tdo,
    input  logic                   scan_en,
    input  logic                   test_mode,
    input  logic [15:0]            scan_in,
    output logic [15:0]            scan_out
);

    // Ways per bank, equal to the bank default
    localparam int WAYS        = 8;
    localparam int BANK_MACROS = WAYS / 2;
    localparam int MACROS      = BANKS * BANK_MACROS + 2;

    // Resets
    logic core_rst_n_sync;
    logic ring_rst_n_sync;
    logic core_reset;
    logic ring_reset;

    reset_sync u_core_reset_sync (
        .clk       (core_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_sync)
    );

    reset_sync u_ring_reset_sync (
        .clk       (ring_clk),
        .arst_n    (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_rst_n_sync)
    );

    assign core_reset = !core_rst_n_sync;
    assign ring_reset = !ring_rst_n_sync;

    // Clock of the top's registers, gated at the root when the slice is idle
    logic top_clk;

    // Issue phase and staging load turn, never gated
    // Each bank takes its turn to load a parked read in every fourth cycle, which is all the rate a bank can take
    // from staging. The turn runs on the free clock, so that the order of parked reads does not depend on how long
    // the top's clock was gated.
    logic             phase;
    logic [1:0]       load_turn;
    logic [BANKS-1:0] issue_slot;
    logic [BANKS-1:0] arbitrate;

    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            phase      <= 1'b0;
            load_turn  <= '0;
            issue_slot <= 4'b0101;
        end else begin
            phase     <= !phase;
            load_turn <= load_turn + 2'd1;
            for (int bank = 0; bank < BANKS; bank++) begin
                issue_slot[bank] <= phase != bank[0];
            end
        end
    end

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbitrate
        assign arbitrate[bank] = phase == bank[0];
    end

    // Synchronize the reset beside every bank
    // Each bank has its own synchronizer on the raw pin, so that it is in reset from the moment
    // core_rst_n falls and its clock gate opens at the first edge.
    logic [BANKS-1:0] bank_reset_n;
    logic [BANKS-1:0] bank_reset;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_reset
        reset_sync u_bank_reset_sync (
            .clk       (core_clk),
            .arst_n    (core_rst_n),
            .test_mode (test_mode),
            .rst_n_out (bank_reset_n[bank])
        );

        assign bank_reset[bank] = !bank_reset_n[bank];
    end

    // Bank signals
    logic [BANKS-1:0]                  lookup_valid;
    logic [BANKS-1:0][2:0]             lookup_opcode;
    logic [BANKS-1:0]                  lookup_wake;
    logic [BANKS-1:0][2:0]             lookup_core;
    logic [BANKS-1:0]                  lookup_locked;
    logic [BANKS-1:0][SET_W-1:0]       lookup_set;
    logic [BANKS-1:0][TAG_W-1:0]       lookup_tag;
    logic [BANKS-1:0][4:0]             lookup_race;
    logic [BANKS-1:0][1:0]             lookup_pair;
    logic [BANKS-1:0][1:0]             lookup_inject;
    logic                              cfg_load;
    logic [PAIRS-1:0]                  cfg_pair_lock;
    logic [WAYS-1:0]                   cfg_mask_lock;
    logic [WAYS-1:0]                   cfg_mask_split;
    logic                              bank_mbist_start;

    logic [BANKS-1:0]                  result_valid;
    logic [BANKS-1:0][2:0]             result_opcode;
    logic [BANKS-1:0]                  result_retry;
    logic [BANKS-1:0]                  result_again;
    logic [BANKS-1:0][2:0]             result_core;
    logic [BANKS-1:0][4:0]             result_race;
    logic [BANKS-1:0][SET_W-1:0]       result_set;
    logic [BANKS-1:0][TAG_W-1:0]       result_tag;
    logic [BANKS-1:0][CORES-1:0]       result_snoop_vector;
    logic [BANKS-1:0]                  result_snoop_unique;
    logic [BANKS-1:0]                  result_owner_valid;
    logic [BANKS-1:0][2:0]             result_owner;
    logic [BANKS-1:0][CORES-1:0]       result_sharers;
    logic [BANKS-1:0]                  result_hit;
    logic [BANKS-1:0]                  result_other_group;
    logic [BANKS-1:0]                  result_victim_valid;
    logic [BANKS-1:0][TAG_W-1:0]       result_victim_tag;
    logic [BANKS-1:0][CORES-1:0]       result_victim_vector;
    logic [BANKS-1:0]                  result_ecc_corrected;
    logic [BANKS-1:0]                  result_ecc_uncorrectable;
    logic [BANKS-1:0]                  bank_busy;
    logic [BANKS-1:0][BANK_MACROS-1:0] bank_mbist_done;
    logic [BANKS-1:0][BANK_MACROS-1:0] bank_mbist_fail;
    logic [BANKS-1:0][8*BANK_MACROS-1:0] bank_mbist_fail_addr;
    logic [BANKS-1:0][3:0]             bank_scan_out;
    logic [15:0]                       bank_scan_in;

    // Enter each bank's chains through lockup latches
    // A latch passes the tester's bit while core_clk is low, so the bank's first scan flop, clocked late behind
    // the bank's own tree, captures it half a cycle after the launch.
    for (genvar chain = 0; chain < 16; chain++) begin : scan_lockup_entry
        scan_lockup u_lockup (
            .clk (core_clk),
            .d   (scan_in[chain]),
            .q   (bank_scan_in[chain])
        );
    end

    // Directory banks
    filter_bank u_bank_0 (
        .core_clk                 (core_clk),
        .bank_reset               (bank_reset[0]),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .issue_slot               (issue_slot[0]),
        .lookup_valid             (lookup_valid[0]),
        .lookup_opcode            (lookup_opcode[0]),
        .lookup_wake              (lookup_wake[0]),
        .lookup_core              (lookup_core[0]),
        .lookup_locked            (lookup_locked[0]),
        .lookup_set               (lookup_set[0]),
        .lookup_tag               (lookup_tag[0]),
        .lookup_race              (lookup_race[0]),
        .lookup_pair              (lookup_pair[0]),
        .lookup_inject            (lookup_inject[0]),
        .cfg_load                 (cfg_load),
        .cfg_mask_lock            (cfg_mask_lock),
        .cfg_mask_split           (cfg_mask_split),
        .mbist_start              (bank_mbist_start),
        .scan_in                  (bank_scan_in[3:0]),
        .result_valid             (result_valid[0]),
        .result_opcode            (result_opcode[0]),
        .result_retry             (result_retry[0]),
        .result_again             (result_again[0]),
        .result_core              (result_core[0]),
        .result_race              (result_race[0]),
        .result_set               (result_set[0]),
        .result_tag               (result_tag[0]),
        .result_snoop_vector      (result_snoop_vector[0]),
        .result_snoop_unique      (result_snoop_unique[0]),
        .result_owner_valid       (result_owner_valid[0]),
        .result_owner             (result_owner[0]),
        .result_sharers           (result_sharers[0]),
        .result_hit               (result_hit[0]),
        .result_other_group       (result_other_group[0]),
        .result_victim_valid      (result_victim_valid[0]),
        .result_victim_tag        (result_victim_tag[0]),
        .result_victim_vector     (result_victim_vector[0]),
        .result_ecc_corrected     (result_ecc_corrected[0]),
        .result_ecc_uncorrectable (result_ecc_uncorrectable[0]),
        .busy                     (bank_busy[0]),
        .mbist_done               (bank_mbist_done[0]),
        .mbist_fail               (bank_mbist_fail[0]),
        .mbist_fail_addr          (bank_mbist_fail_addr[0]),
        .scan_out                 (bank_scan_out[0])
    );

    filter_bank u_bank_1 (
        .core_clk                 (core_clk),
        .bank_reset               (bank_reset[1]),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .issue_slot               (issue_slot[1]),
        .lookup_valid             (lookup_valid[1]),
        .lookup_opcode            (lookup_opcode[1]),
        .lookup_wake              (lookup_wake[1]),
        .lookup_core              (lookup_core[1]),
        .lookup_locked            (lookup_locked[1]),
        .lookup_set               (lookup_set[1]),
        .lookup_tag               (lookup_tag[1]),
        .lookup_race              (lookup_race[1]),
        .lookup_pair              (lookup_pair[1]),
        .lookup_inject            (lookup_inject[1]),
        .cfg_load                 (cfg_load),
        .cfg_mask_lock            (cfg_mask_lock),
        .cfg_mask_split           (cfg_mask_split),
        .mbist_start              (bank_mbist_start),
        .scan_in                  (bank_scan_in[7:4]),
        .result_valid             (result_valid[1]),
        .result_opcode            (result_opcode[1]),
        .result_retry             (result_retry[1]),
        .result_again             (result_again[1]),
        .result_core              (result_core[1]),
        .result_race              (result_race[1]),
        .result_set               (result_set[1]),
        .result_tag               (result_tag[1]),
        .result_snoop_vector      (result_snoop_vector[1]),
        .result_snoop_unique      (result_snoop_unique[1]),
        .result_owner_valid       (result_owner_valid[1]),
        .result_owner             (result_owner[1]),
        .result_sharers           (result_sharers[1]),
        .result_hit               (result_hit[1]),
        .result_other_group       (result_other_group[1]),
        .result_victim_valid      (result_victim_valid[1]),
        .result_victim_tag        (result_victim_tag[1]),
        .result_victim_vector     (result_victim_vector[1]),
        .result_ecc_corrected     (result_ecc_corrected[1]),
        .result_ecc_uncorrectable (result_ecc_uncorrectable[1]),
        .busy                     (bank_busy[1]),
        .mbist_done               (bank_mbist_done[1]),
        .mbist_fail               (bank_mbist_fail[1]),
        .mbist_fail_addr          (bank_mbist_fail_addr[1]),
        .scan_out                 (bank_scan_out[1])
    );

    filter_bank u_bank_2 (
        .core_clk                 (core_clk),
        .bank_reset               (bank_reset[2]),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .issue_slot               (issue_slot[2]),
        .lookup_valid             (lookup_valid[2]),
        .lookup_opcode            (lookup_opcode[2]),
        .lookup_wake              (lookup_wake[2]),
        .lookup_core              (lookup_core[2]),
        .lookup_locked            (lookup_locked[2]),
        .lookup_set               (lookup_set[2]),
        .lookup_tag               (lookup_tag[2]),
        .lookup_race              (lookup_race[2]),
        .lookup_pair              (lookup_pair[2]),
        .lookup_inject            (lookup_inject[2]),
        .cfg_load                 (cfg_load),
        .cfg_mask_lock            (cfg_mask_lock),
        .cfg_mask_split           (cfg_mask_split),
        .mbist_start              (bank_mbist_start),
        .scan_in                  (bank_scan_in[11:8]),
        .result_valid             (result_valid[2]),
        .result_opcode            (result_opcode[2]),
        .result_retry             (result_retry[2]),
        .result_again             (result_again[2]),
        .result_core              (result_core[2]),
        .result_race              (result_race[2]),
        .result_set               (result_set[2]),
        .result_tag               (result_tag[2]),
        .result_snoop_vector      (result_snoop_vector[2]),
        .result_snoop_unique      (result_snoop_unique[2]),
        .result_owner_valid       (result_owner_valid[2]),
        .result_owner             (result_owner[2]),
        .result_sharers           (result_sharers[2]),
        .result_hit               (result_hit[2]),
        .result_other_group       (result_other_group[2]),
        .result_victim_valid      (result_victim_valid[2]),
        .result_victim_tag        (result_victim_tag[2]),
        .result_victim_vector     (result_victim_vector[2]),
        .result_ecc_corrected     (result_ecc_corrected[2]),
        .result_ecc_uncorrectable (result_ecc_uncorrectable[2]),
        .busy                     (bank_busy[2]),
        .mbist_done               (bank_mbist_done[2]),
        .mbist_fail               (bank_mbist_fail[2]),
        .mbist_fail_addr          (bank_mbist_fail_addr[2]),
        .scan_out                 (bank_scan_out[2])
    );

    filter_bank u_bank_3 (
        .core_clk                 (core_clk),
        .bank_reset               (bank_reset[3]),
        .scan_en                  (scan_en),
        .test_mode                (test_mode),
        .issue_slot               (issue_slot[3]),
        .lookup_valid             (lookup_valid[3]),
        .lookup_opcode            (lookup_opcode[3]),
        .lookup_wake              (lookup_wake[3]),
        .lookup_core              (lookup_core[3]),
        .lookup_locked            (lookup_locked[3]),
        .lookup_set               (lookup_set[3]),
        .lookup_tag               (lookup_tag[3]),
        .lookup_race              (lookup_race[3]),
        .lookup_pair              (lookup_pair[3]),
        .lookup_inject            (lookup_inject[3]),
        .cfg_load                 (cfg_load),
        .cfg_mask_lock            (cfg_mask_lock),
        .cfg_mask_split           (cfg_mask_split),
        .mbist_start              (bank_mbist_start),
        .scan_in                  (bank_scan_in[15:12]),
        .result_valid             (result_valid[3]),
        .result_opcode            (result_opcode[3]),
        .result_retry             (result_retry[3]),
        .result_again             (result_again[3]),
        .result_core              (result_core[3]),
        .result_race              (result_race[3]),
        .result_set               (result_set[3]),
        .result_tag               (result_tag[3]),
        .result_snoop_vector      (result_snoop_vector[3]),
        .result_snoop_unique      (result_snoop_unique[3]),
        .result_owner_valid       (result_owner_valid[3]),
        .result_owner             (result_owner[3]),
        .result_sharers           (result_sharers[3]),
        .result_hit               (result_hit[3]),
        .result_other_group       (result_other_group[3]),
        .result_victim_valid      (result_victim_valid[3]),
        .result_victim_tag        (result_victim_tag[3]),
        .result_victim_vector     (result_victim_vector[3]),
        .result_ecc_corrected     (result_ecc_corrected[3]),
        .result_ecc_uncorrectable (result_ecc_uncorrectable[3]),
        .busy                     (bank_busy[3]),
        .mbist_done               (bank_mbist_done[3]),
        .mbist_fail               (bank_mbist_fail[3]),
        .mbist_fail_addr          (bank_mbist_fail_addr[3]),
        .scan_out                 (bank_scan_out[3])
    );

    // Join each bank chain to its scan output
    // Scan insertion puts the top's segment of each chain behind the bank's scan output.
    assign scan_out = bank_scan_out;

    // Track the initialization walk of every bank
    logic [BANKS-1:0] init_seen;
    logic             init_done;

    always_ff @(posedge top_clk) begin
        for (int bank = 0; bank < BANKS; bank++) begin
            if (core_reset || bank_reset[bank]) begin
                init_seen[bank] <= 1'b0;
            end else if (bank_busy[bank]) begin
                init_seen[bank] <= 1'b1;
            end
        end
    end

    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            init_done <= 1'b0;
        end else if ((init_seen & ~bank_busy) == '1) begin
            init_done <= 1'b1;
        end
    end

    // Configuration and pairing state
    logic [PAIRS-1:0] pair_lock_requested;
    logic [PAIRS-1:0] pair_locked;
    logic             rebuild_busy;
    logic [CORES-1:0] changing_channels;
    logic [CORES-1:0] idle_channels;
    logic [WAYS-1:0]  way_mask_lock;
    logic [WAYS-1:0]  way_mask_split;
    logic [1:0]       inject_mode;
    logic [1:0]       inject_bank;
    logic             inject_taken;
    logic             mbist_busy;

    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_idle
        assign idle_channels[2 * pair]     = 1'b0;
        assign idle_channels[2 * pair + 1] = pair_locked[pair];
    end

    // Request ingress
    logic [CORES-1:0]                            ready_register;
    logic [CORES-1:0]                            accept_enable;
    logic [CORES-1:0][BANKS-1:0]                 head_valid;
    logic [CORES-1:0][BANKS-1:0][1:0]            head_opcode;
    logic [CORES-1:0][BANKS-1:0][1:0]            head_select;
    logic [CORES-1:0][BANKS-1:0][1:0][TAG_W-1:0] queue_tag;
    logic [CORES-1:0][BANKS-1:0][1:0][SET_W-1:0] queue_set;
    logic [CORES-1:0][BANKS-1:0]                 queue_pop;
    logic [CORES-1:0]                            ack_request;
    logic [CORES-1:0][1:0]                       ack_select;
    logic [CORES-1:0][1:0][LINE_W-1:0]           ack_lines;
    logic [CORES-1:0]                            ack_grant;
    logic [CORES-1:0]                            bad_request;
    logic [CORES-1:0]                            ingress_holding;
    logic [CORES-1:0][BANKS-1:0]                 ingress_waiting;

    // Accept requests only after initialization, outside MBIST, and never on the idle channel of a pair
    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            accept_enable <= '0;
        end else begin
            accept_enable <= {CORES{init_done && !mbist_busy}} & ~idle_channels;
        end
    end

    for (genvar channel = 0; channel < CORES; channel++) begin : g_ingress
        request_ingress #(
            .CHANNEL (channel)
        ) u_ingress (
            .clk           (core_clk),
            .reset         (core_reset),
            .req_valid     (req_valid[channel]),
            .req_payload   (req_payload[REQ_W*channel+REQ_W-1:REQ_W*channel]),
            .req_ready     (ready_register[channel]),
            .accept_enable (accept_enable[channel]),
            .head_valid    (head_valid[channel]),
            .head_opcode   (head_opcode[channel]),
            .head_select   (head_select[channel]),
            .queue_tag     (queue_tag[channel]),
            .queue_set     (queue_set[channel]),
            .queue_pop     (queue_pop[channel]),
            .ack_request   (ack_request[channel]),
            .ack_select    (ack_select[channel]),
            .ack_lines     (ack_lines[channel]),
            .ack_grant     (ack_grant[channel]),
            .bad_request   (bad_request[channel]),
            .holding       (ingress_holding[channel]),
            .waiting       (ingress_waiting[channel])
        );
    end

    // Clear ready at once while the core reset is asserted
    assign req_ready = ready_register & {CORES{core_rst_n}};

    // Take one acknowledge per cycle into the race table
    logic              ack_valid;
    logic [LINE_W-1:0] ack_selected_line;
    logic [2:0]        ack_channel;
    logic [LINE_W-1:0] ack_next_line;
    logic [2:0]        ack_next_channel;

    round_robin_arbiter #(
        .WIDTH (CORES)
    ) u_ack_arbiter (
        .clk     (top_clk),
        .reset   (core_reset),
        .request (ack_request),
        .advance (1'b1),
        .grant   (ack_grant)
    );

    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            ack_valid <= 1'b0;
        end else begin
            ack_valid <= ack_request != '0;
        end
    end

    // Merge the granted channel and its register in one select, since the grant is one-hot
    always_comb begin
        ack_next_line    = '0;
        ack_next_channel = '0;
        for (int channel = 0; channel < CORES; channel++) begin
            for (int slot = 0; slot < 2; slot++) begin
                ack_next_line = ack_next_line | ({LINE_W{ack_grant[channel] && ack_select[channel][slot]}} &
                                                 ack_lines[channel][slot]);
            end
            ack_next_channel = ack_next_channel | ({3{ack_grant[channel]}} & 3'(channel));
        end
    end

    always_ff @(posedge top_clk) begin
        if (ack_request != '0) begin
            ack_selected_line <= ack_next_line;
            ack_channel       <= ack_next_channel;
        end
    end

    // Shared reservation state
    logic                        race_free_ok;
    logic [4:0]                  race_free_low;
    logic [4:0]                  race_free_high;
    logic                        completion_ok;
    logic                        snoop_ok;
    logic                        snoop_empty;
    logic [CORES-1:0]            staging_channel_free;
    logic [CORES-1:0][2:0]       staging_free_slot;
    logic                        read_resources_ok;
    logic [BANKS-1:0]            walk_resources_ok;

    assign read_resources_ok = !rebuild_busy && race_free_ok && completion_ok && snoop_ok;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_walk_ok
        assign walk_resources_ok[bank] = snoop_ok && race_free_ok;
    end

    // Staged reads and walk steps per bank
    logic [BANKS-1:0]            staged_valid;
    logic [BANKS-1:0]            staged_unique;
    logic [BANKS-1:0][TAG_W-1:0] staged_tag;
    logic [BANKS-1:0][SET_W-1:0] staged_set;
    logic [BANKS-1:0][5:0]       staged_index;
    logic [BANKS-1:0]            staged_take;
    logic [BANKS-1:0]            walk_valid;
    logic [2:0]                  walk_opcode;
    logic [1:0]                  walk_pair;
    logic [BANKS-1:0][SET_W-1:0] walk_set;
    logic [BANKS-1:0]            walk_take;

    // Per-bank issue
    logic [BANKS-1:0]              want_read;
    logic [BANKS-1:0]              want_evict;
    logic [BANKS-1:0]              has_read;
    logic [1:0]                    read_first;
    logic [BANKS-1:0]              read_go;
    logic [1:0]                    pair_priority;
    logic [BANKS-1:0]              grant_any;
    logic [BANKS-1:0]              read_reserve;
    logic [BANKS-1:0]              walk_reserve;
    logic [BANKS-1:0]              race_pending;
    logic [BANKS-1:0][4:0]         race_pending_index;
    logic [BANKS-1:0][5:0]         issue_staging_index;
    logic [BANKS-1:0]              bank_inject_taken;
    logic [BANKS-1:0]              check_valid;
    logic [BANKS-1:0][LINE_W-1:0]  check_line;
    logic [BANKS-1:0][CORES-1:0]   check_mask;
    logic [1:0]                    race_check_valid;
    logic [1:0][LINE_W-1:0]        race_check_line;
    logic [1:0][CORES-1:0]         race_check_mask;
    logic [1:0]                    race_check_conflict;
    logic [1:0][4:0]               race_check_index;
    logic [BANKS-1:0]              outcome_valid;
    logic [BANKS-1:0][5:0]         outcome_index;
    logic [BANKS-1:0]              outcome_write;
    logic [BANKS-1:0][LINE_W:0]    outcome_payload;
    logic [BANKS-1:0]              outcome_hold;
    logic [BANKS-1:0]              outcome_block;
    logic [BANKS-1:0][4:0]         outcome_park_index;
    logic [BANKS-1:0]              cancel_valid;
    logic [BANKS-1:0]              bank_open;
    logic [CORES-1:0][BANKS-1:0]   queue_pop_by_bank;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_issue
        logic [CORES-1:0]                 bank_head_valid;
        logic [CORES-1:0][1:0]            bank_head_opcode;
        logic [CORES-1:0][1:0]            bank_head_select;
        logic [CORES-1:0][1:0][TAG_W-1:0] bank_queue_tag;
        logic [CORES-1:0][1:0][SET_W-1:0] bank_queue_set;
        logic [CORES-1:0]                 bank_pop;
        logic [CORES-1:0]                 bank_head_waiting;

        for (genvar channel = 0; channel < CORES; channel++) begin : g_heads
            assign bank_head_valid[channel]         = head_valid[channel][bank];
            assign bank_head_opcode[channel]        = head_opcode[channel][bank];
            assign bank_head_select[channel]        = head_select[channel][bank];
            assign bank_queue_tag[channel]          = queue_tag[channel][bank];
            assign bank_queue_set[channel]          = queue_set[channel][bank];
            assign bank_head_waiting[channel]       = ingress_waiting[channel][bank];
            assign queue_pop_by_bank[channel][bank] = bank_pop[channel];
        end

        assign bank_open[bank] = init_done && !mbist_busy && !bank_busy[bank] && !bank_reset[bank];

        bank_issue #(
            .BANK (bank)
        ) u_issue (
            .clk                   (top_clk),
            .reset                 (core_reset),
            .arbitrate             (arbitrate[bank]),
            .bank_open             (bank_open[bank]),
            .head_valid            (bank_head_valid),
            .head_opcode           (bank_head_opcode),
            .head_select           (bank_head_select),
            .queue_tag             (bank_queue_tag),
            .queue_set             (bank_queue_set),
            .head_waiting          (bank_head_waiting),
            .queue_pop             (bank_pop),
            .staged_valid          (staged_valid[bank]),
            .staged_unique         (staged_unique[bank]),
            .staged_tag            (staged_tag[bank]),
            .staged_set            (staged_set[bank]),
            .staged_index          (staged_index[bank]),
            .staged_take           (staged_take[bank]),
            .walk_valid            (walk_valid[bank]),
            .walk_opcode           (walk_opcode),
            .walk_set              (walk_set[bank]),
            .walk_pair             (walk_pair),
            .walk_take             (walk_take[bank]),
            .read_resources_ok     (read_resources_ok),
            .walk_resources_ok     (walk_resources_ok[bank]),
            .staging_channel_free  (staging_channel_free),
            .staging_free_slot     (staging_free_slot),
            .race_free_index       (bank < 2 ? race_free_low : race_free_high),
            .want_read             (want_read[bank]),
            .want_evict            (want_evict[bank]),
            .read_go               (read_go[bank]),
            .grant_any             (grant_any[bank]),
            .read_reserve          (read_reserve[bank]),
            .walk_reserve          (walk_reserve[bank]),
            .race_pending          (race_pending[bank]),
            .race_pending_index    (race_pending_index[bank]),
            .staging_index         (issue_staging_index[bank]),
            .pair_locked           (pair_locked),
            .changing_channels     (changing_channels),
            .inject_mode           (inject_mode),
            .inject_bank           (inject_bank),
            .inject_taken          (bank_inject_taken[bank]),
            .check_valid           (check_valid[bank]),
            .check_line            (check_line[bank]),
            .check_mask            (check_mask[bank]),
            .check_conflict        (race_check_conflict[bank / 2]),
            .check_index           (race_check_index[bank / 2]),
            .outcome_valid         (outcome_valid[bank]),
            .outcome_index         (outcome_index[bank]),
            .outcome_write         (outcome_write[bank]),
            .outcome_payload       (outcome_payload[bank]),
            .outcome_hold          (outcome_hold[bank]),
            .outcome_block         (outcome_block[bank]),
            .outcome_park_index    (outcome_park_index[bank]),
            .cancel_valid          (cancel_valid[bank]),
            .lookup_valid          (lookup_valid[bank]),
            .lookup_opcode         (lookup_opcode[bank]),
            .lookup_core           (lookup_core[bank]),
            .lookup_locked         (lookup_locked[bank]),
            .lookup_set            (lookup_set[bank]),
            .lookup_tag            (lookup_tag[bank]),
            .lookup_race           (lookup_race[bank]),
            .lookup_pair           (lookup_pair[bank]),
            .lookup_inject         (lookup_inject[bank])
        );
    end

    assign queue_pop    = queue_pop_by_bank;
    assign inject_taken = bank_inject_taken != '0;

    // Allow one read per cycle; a bank without evictions to offer gets it, else the priority alternates
    // The turn is decided as if both banks were open, and the banks' open checks come last, because they
    // follow the banks' busy outputs late in the cycle. A closed bank offers nothing, so its partner reads.
    assign has_read = want_read & bank_open;

    for (genvar pair = 0; pair < 2; pair++) begin : g_read_turn
        assign read_first[pair] = (want_evict[pair + 2] && !want_evict[pair]) ||
                                  (!(want_evict[pair] && !want_evict[pair + 2]) && pair_priority[pair]);
        assign read_go[pair]     = has_read[pair] &&
                                   (!bank_open[pair + 2] || read_first[pair] || !want_read[pair + 2]);
        assign read_go[pair + 2] = has_read[pair + 2] &&
                                   (!bank_open[pair] || !read_first[pair] || !want_read[pair]);
    end

    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            pair_priority <= '0;
        end else begin
            if (has_read[0] && has_read[2]) begin
                pair_priority[0] <= !pair_priority[0];
            end
            if (has_read[1] && has_read[3]) begin
                pair_priority[1] <= !pair_priority[1];
            end
        end
    end

    // Check banks 0 and 1 on the low port and 2 and 3 on the high port
    // Banks 0 and 2 check in the same cycle, so they must never share a port. Banks 0 and 1 alternate, and each
    // bank holds its check fields at zero when idle, so the two are merged with an OR instead of a late select.
    for (genvar port = 0; port < 2; port++) begin : g_race_check
        localparam int FIRST  = 2 * port;
        localparam int SECOND = 2 * port + 1;

        assign race_check_valid[port]   = check_valid[FIRST] || check_valid[SECOND];
        assign race_check_line[port]    = check_line[FIRST] | check_line[SECOND];
        assign race_check_mask[port]    = check_mask[FIRST] | check_mask[SECOND];
    end

    logic [1:0]                  race_port_pending;
    logic [1:0][4:0]             race_port_index;
    logic                        outcome_any;
    logic [5:0]                  outcome_any_index;
    logic                        outcome_any_write;
    logic [LINE_W:0]             outcome_any_payload;
    logic                        outcome_any_hold;
    logic                        outcome_any_block;
    logic [4:0]                  outcome_any_park_index;
    logic                        cancel_any;
    logic [2:0]                  snoop_reserve;

    // Allocate race entries at pre-issue, banks 0 and 1 on the low port and 2 and 3 on the high port
    for (genvar port = 0; port < 2; port++) begin : g_race_port
        localparam int FIRST  = 2 * port;
        localparam int SECOND = 2 * port + 1;

        assign race_port_pending[port] = race_pending[FIRST] || race_pending[SECOND];
        assign race_port_index[port]   = race_pending[FIRST] ? race_pending_index[FIRST] : race_pending_index[SECOND];
    end

    // Collect the single read of each cycle
    always_comb begin
        outcome_any            = 1'b0;
        outcome_any_index      = '0;
        outcome_any_write      = 1'b0;
        outcome_any_payload    = '0;
        outcome_any_hold       = 1'b0;
        outcome_any_block      = 1'b0;
        outcome_any_park_index = '0;
        cancel_any             = 1'b0;
        snoop_reserve          = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (outcome_valid[bank]) begin
                outcome_any            = 1'b1;
                outcome_any_index      = outcome_index[bank];
                outcome_any_write      = outcome_write[bank];
                outcome_any_payload    = outcome_payload[bank];
                outcome_any_hold       = outcome_hold[bank];
                outcome_any_block      = outcome_block[bank];
                outcome_any_park_index = outcome_park_index[bank];
            end
            cancel_any = cancel_any || cancel_valid[bank];
            snoop_reserve = snoop_reserve + (read_reserve[bank] ? 3'd2 : 3'd0) + 3'(walk_reserve[bank]);
        end
    end

    // Bank results
    logic [1:0]                  race_result_valid;
    logic [1:0][4:0]             race_result_index;
    logic [1:0]                  race_result_victim;
    logic [1:0][LINE_W-1:0]      race_result_victim_line;
    logic [1:0][CORES-1:0]       race_result_victim_vector;
    logic                        staging_result_valid;
    logic [5:0]                  staging_result_index;
    logic                        staging_result_retry;
    logic                        completion_write;
    logic [HOME_W-1:0]           completion_payload;
    logic                        completion_retry;
    logic                        read_push_valid;
    logic [LINE_W-1:0]           read_push_line;
    logic [2:0]                  read_push_opcode;
    logic [CORES-1:0]            read_push_targets;
    logic                        read_push_grant_valid;
    logic [2:0]                  read_push_grant_core;
    logic [2:0]                  snoop_release;
    logic [BANKS-1:0]            again_valid;
    logic [BANKS-1:0][SET_W-1:0] again_set;
    logic [2:0]                  ecc_corrected_count;
    logic [2:0]                  ecc_uncorrectable_count;

    result_stage u_result_stage (
        .clk                       (top_clk),
        .reset                     (core_reset),
        .result_valid              (result_valid),
        .result_opcode             (result_opcode),
        .result_retry              (result_retry),
        .result_again              (result_again),
        .result_core               (result_core),
        .result_race               (result_race),
        .result_set                (result_set),
        .result_tag                (result_tag),
        .result_snoop_vector       (result_snoop_vector),
        .result_snoop_unique       (result_snoop_unique),
        .result_owner_valid        (result_owner_valid),
        .result_owner              (result_owner),
        .result_sharers            (result_sharers),
        .result_hit                (result_hit),
        .result_other_group        (result_other_group),
        .result_victim_valid       (result_victim_valid),
        .result_victim_tag         (result_victim_tag),
        .result_victim_vector      (result_victim_vector),
        .result_ecc_corrected      (result_ecc_corrected),
        .result_ecc_uncorrectable  (result_ecc_uncorrectable),
        .pair_locked               (pair_locked),
        .race_result_valid         (race_result_valid),
        .race_result_index         (race_result_index),
        .race_result_victim        (race_result_victim),
        .race_result_victim_line   (race_result_victim_line),
        .race_result_victim_vector (race_result_victim_vector),
        .staging_result_valid      (staging_result_valid),
        .staging_result_retry      (staging_result_retry),
        .completion_write          (completion_write),
        .completion_payload        (completion_payload),
        .completion_retry          (completion_retry),
        .read_push_valid           (read_push_valid),
        .read_push_line            (read_push_line),
        .read_push_opcode          (read_push_opcode),
        .read_push_targets         (read_push_targets),
        .read_push_grant_valid     (read_push_grant_valid),
        .read_push_grant_core      (read_push_grant_core),
        .snoop_release             (snoop_release),
        .again_valid               (again_valid),
        .again_set                 (again_set),
        .ecc_corrected_count       (ecc_corrected_count),
        .ecc_uncorrectable_count   (ecc_uncorrectable_count)
    );

    // Carry the staging index of each issued read to the cycle after its result register
    // At most one read issues per cycle, since banks 0 and 2 (1 and 3) share an issue cycle and only one of them
    // takes the read turn. A lookup in the issue register in cycle t has its result registered in the top in t+7
    // (see the bank pipeline), so the index needs no table of its own.
    logic [5:0]      issue_staging;
    logic [6:0][5:0] staging_delay;

    always_comb begin
        issue_staging = '0;
        for (int bank = 0; bank < BANKS; bank++) begin
            if (lookup_valid[bank] && lookup_opcode[bank][2:1] == 2'b00) begin
                issue_staging = issue_staging | issue_staging_index[bank];
            end
        end
    end

    always_ff @(posedge top_clk) begin
        staging_delay <= {staging_delay[5:0], issue_staging};
    end

    assign staging_result_index = staging_delay[6];

    // Race table
    logic [4:0]        victim_read_index;
    logic [LINE_W-1:0] victim_read_line;
    logic [CORES-1:0]  victim_read_vector;
    logic              retire_valid;
    logic [4:0]        retire_index;
    logic              race_no_reads;
    logic [CORES-1:0]  race_pending_channels;
    logic              race_empty;

    race_table u_race_table (
        .clk                   (top_clk),
        .reset                 (core_reset),
        .free_ok               (race_free_ok),
        .free_low_index        (race_free_low),
        .free_high_index       (race_free_high),
        .pending_valid         (race_port_pending),
        .pending_index         (race_port_index),
        .check_valid           (race_check_valid),
        .check_line            (race_check_line),
        .check_mask            (race_check_mask),
        .check_conflict        (race_check_conflict),
        .check_index           (race_check_index),
        .result_valid          (race_result_valid),
        .result_index          (race_result_index),
        .result_victim         (race_result_victim),
        .result_victim_line    (race_result_victim_line),
        .result_victim_vector  (race_result_victim_vector),
        .victim_read_index     (victim_read_index),
        .victim_read_line      (victim_read_line),
        .victim_read_vector    (victim_read_vector),
        .ack_valid             (ack_valid),
        .ack_line              (ack_selected_line),
        .ack_channel           (ack_channel),
        .retire_valid          (retire_valid),
        .retire_index          (retire_index),
        .no_reads              (race_no_reads),
        .pending_channels      (race_pending_channels),
        .empty                 (race_empty)
    );

    // Staging of parked reads
    logic        staging_select;
    logic        staging_ram_write;
    logic [5:0]  staging_ram_write_address;
    logic [63:0] staging_ram_write_data;
    logic        staging_ram_read;
    logic [5:0]  staging_ram_read_address;
    logic [63:0] staging_ram_read_data;
    logic        staging_mbist_read;
    logic        staging_mbist_write;
    logic [5:0]  staging_mbist_address;
    logic [63:0] staging_mbist_write_data;
    logic        staging_empty;

    staging_buffer u_staging (
        .clk                (top_clk),
        .reset              (core_reset),
        .load_bank          (load_turn),
        .channel_free       (staging_channel_free),
        .free_slot          (staging_free_slot),
        .outcome_valid      (outcome_any),
        .outcome_index      (outcome_any_index),
        .outcome_write      (outcome_any_write),
        .outcome_payload    (outcome_any_payload),
        .outcome_hold       (outcome_any_hold),
        .outcome_block      (outcome_any_block),
        .outcome_park_index (outcome_any_park_index),
        .result_valid       (staging_result_valid),
        .result_index       (staging_result_index),
        .result_retry       (staging_result_retry),
        .retire_valid       (retire_valid),
        .retire_index       (retire_index),
        .head_valid         (staged_valid),
        .head_unique        (staged_unique),
        .head_tag           (staged_tag),
        .head_set           (staged_set),
        .head_index         (staged_index),
        .head_take          (staged_take),
        .ram_write_enable   (staging_ram_write),
        .ram_write_address  (staging_ram_write_address),
        .ram_write_data     (staging_ram_write_data),
        .ram_read_enable    (staging_ram_read),
        .ram_read_address   (staging_ram_read_address),
        .ram_read_data      (staging_ram_read_data),
        .empty              (staging_empty)
    );

    staging_ram u_staging_ram (
        .clk              (top_clk),
        .write_enable     (staging_ram_write),
        .write_address    (staging_ram_write_address),
        .write_data       (staging_ram_write_data),
        .read_enable      (staging_ram_read),
        .read_address     (staging_ram_read_address),
        .read_data        (staging_ram_read_data),
        .mbist_select     (staging_select),
        .mbist_write      (staging_mbist_write),
        .mbist_read       (staging_mbist_read),
        .mbist_address    (staging_mbist_address),
        .mbist_write_data (staging_mbist_write_data)
    );

    // Snoop and back-invalidation queue
    logic [CORES-1:0]            credit_available;
    logic [CORES-1:0]            snoop_send;
    logic [CORES-1:0][SNP_W-1:0] snoop_send_payload;
    logic                        biq_select;
    logic                        biq_ram_write;
    logic [6:0]                  biq_ram_write_address;
    logic [63:0]                 biq_ram_write_data;
    logic                        biq_ram_read;
    logic [6:0]                  biq_ram_read_address;
    logic [63:0]                 biq_ram_read_data;
    logic                        biq_mbist_read;
    logic                        biq_mbist_write;
    logic [6:0]                  biq_mbist_address;
    logic [63:0]                 biq_mbist_write_data;

    snoop_queue u_snoop_queue (
        .clk                   (top_clk),
        .reset                 (core_reset),
        .reserve_amount        (snoop_reserve),
        .release_amount        (snoop_release),
        .cancel                (cancel_any),
        .reserve_ok            (snoop_ok),
        .empty                 (snoop_empty),
        .read_push_valid       (read_push_valid),
        .read_push_line        (read_push_line),
        .read_push_opcode      (read_push_opcode),
        .read_push_targets     (read_push_targets),
        .read_push_grant_valid (read_push_grant_valid),
        .read_push_grant_core  (read_push_grant_core),
        .victim_valid          (race_result_valid & race_result_victim),
        .victim_index          (race_result_index),
        .victim_read_index     (victim_read_index),
        .victim_read_line      (victim_read_line),
        .victim_read_vector    (victim_read_vector),
        .credit_available      (credit_available),
        .send                  (snoop_send),
        .send_payload          (snoop_send_payload),
        .ram_write_enable      (biq_ram_write),
        .ram_write_address     (biq_ram_write_address),
        .ram_write_data        (biq_ram_write_data),
        .ram_read_enable       (biq_ram_read),
        .ram_read_address      (biq_ram_read_address),
        .ram_read_data         (biq_ram_read_data[61:0])
    );

    biq_ram u_biq_ram (
        .clk              (top_clk),
        .write_enable     (biq_ram_write),
        .write_address    (biq_ram_write_address),
        .write_data       (biq_ram_write_data),
        .read_enable      (biq_ram_read),
        .read_address     (biq_ram_read_address),
        .read_data        (biq_ram_read_data),
        .mbist_select     (biq_select),
        .mbist_write      (biq_mbist_write),
        .mbist_read       (biq_mbist_read),
        .mbist_address    (biq_mbist_address),
        .mbist_write_data (biq_mbist_write_data)
    );

    // Snoop ports
    logic [CORES-1:0] snp_valid_register;

    for (genvar channel = 0; channel < CORES; channel++) begin : g_snoop_port
        snoop_port u_port (
            .clk              (core_clk),
            .reset            (core_reset),
            .send             (snoop_send[channel]),
            .send_payload     (snoop_send_payload[channel]),
            .snp_credit       (snp_credit[channel]),
            .ignore           (idle_channels[channel]),
            .snp_valid        (snp_valid_register[channel]),
            .snp_payload      (snp_payload[SNP_W*channel+SNP_W-1:SNP_W*channel]),
            .credit_available (credit_available[channel])
        );
    end

    assign snp_valid = snp_valid_register & {CORES{core_rst_n}};

    // Completion queue
    logic home_valid_register;
    logic completion_empty;

    completion_queue u_completion_queue (
        .clk           (top_clk),
        .reset         (core_reset),
        .reserve       (read_reserve != '0),
        .cancel        (cancel_any),
        .retry         (completion_retry),
        .reserve_ok    (completion_ok),
        .write_valid   (completion_write),
        .write_payload (completion_payload),
        .home_valid    (home_valid_register),
        .home_payload  (home_payload),
        .home_ready    (home_ready),
        .empty         (completion_empty)
    );

    assign home_valid = home_valid_register && core_rst_n;

    // Pairing change
    rebuild_sequencer u_rebuild (
        .clk                   (top_clk),
        .reset                 (core_reset),
        .requested             (pair_lock_requested),
        .enable                (init_done && !mbist_busy),
        .race_no_reads         (race_no_reads),
        .race_pending_channels (race_pending_channels),
        .snoop_empty           (snoop_empty),
        .banks_busy            (bank_busy != '0),
        .walk_take             (walk_take),
        .again_valid           (again_valid),
        .again_set             (again_set),
        .active                (pair_locked),
        .busy                  (rebuild_busy),
        .changing_channels     (changing_channels),
        .walk_valid            (walk_valid),
        .walk_opcode           (walk_opcode),
        .walk_pair             (walk_pair),
        .walk_set              (walk_set)
    );

    // Send changed settings to the banks, one cycle after their wake
    logic cfg_dirty;
    logic cfg_stage;
    logic cfg_change;

    assign cfg_change = !cfg_stage && !cfg_load && bank_reset == '0 &&
                        (cfg_dirty || pair_locked != cfg_pair_lock || way_mask_lock != cfg_mask_lock ||
                         way_mask_split != cfg_mask_split);

    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            cfg_dirty <= 1'b1;
            cfg_stage <= 1'b0;
            cfg_load  <= 1'b0;
        end else begin
            if (cfg_change) begin
                cfg_dirty <= 1'b0;
            end
            cfg_stage <= cfg_change;
            cfg_load  <= cfg_stage;
        end
    end

    always_ff @(posedge top_clk) begin
        if (cfg_change) begin
            cfg_pair_lock  <= pair_locked;
            cfg_mask_lock  <= way_mask_lock;
            cfg_mask_split <= way_mask_split;
        end
    end

    // Start MBIST on the rising edge of the TAP's start pulse
    logic mbist_start_pulse;
    logic mbist_start_sync;
    logic mbist_start_seen;
    logic mbist_event;
    logic mbist_stage;
    logic mbist_ran;

    sync_bits #(
        .WIDTH (1)
    ) u_mbist_start_sync (
        .clk (core_clk),
        .d   (mbist_start_pulse),
        .q   (mbist_start_sync)
    );

    assign mbist_event = mbist_start_sync && !mbist_start_seen;

    // Leave core reset as if the pulse were already high
    // A pulse can stay high for as long as TCK is stopped, so one that began before or during the reset
    // must not start a run at its release. The next start needs the pulse low first.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            mbist_start_seen <= 1'b1;
        end else begin
            mbist_start_seen <= mbist_start_sync;
        end
    end

    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            mbist_stage      <= 1'b0;
            bank_mbist_start <= 1'b0;
            mbist_ran        <= 1'b0;
        end else begin
            mbist_stage      <= mbist_event;
            bank_mbist_start <= mbist_stage;
            mbist_ran        <= mbist_ran || mbist_event;
        end
    end

    // Wake each bank one cycle ahead of any command
    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            lookup_wake <= '0;
        end else begin
            lookup_wake <= grant_any | {BANKS{cfg_change || mbist_event}};
        end
    end

    // Test engines for the two-port macros
    logic       biq_mbist_done;
    logic       biq_mbist_fail;
    logic [6:0] biq_mbist_fail_addr;
    logic       staging_mbist_done;
    logic       staging_mbist_fail;
    logic [5:0] staging_mbist_fail_addr;

    mbist_march #(
        .ADDR_WIDTH (7),
        .DATA_WIDTH (64),
        .DEPTH      (128)
    ) u_mbist_biq (
        .clk       (top_clk),
        .reset     (core_reset),
        .start     (bank_mbist_start),
        .active    (biq_select),
        .done      (biq_mbist_done),
        .fail      (biq_mbist_fail),
        .fail_addr (biq_mbist_fail_addr),
        .mem_read  (biq_mbist_read),
        .mem_write (biq_mbist_write),
        .mem_addr  (biq_mbist_address),
        .mem_wdata (biq_mbist_write_data),
        .mem_rdata (biq_ram_read_data),
        .slot      (phase)
    );

    mbist_march #(
        .ADDR_WIDTH (6),
        .DATA_WIDTH (64),
        .DEPTH      (64)
    ) u_mbist_staging (
        .clk       (top_clk),
        .reset     (core_reset),
        .start     (bank_mbist_start),
        .active    (staging_select),
        .done      (staging_mbist_done),
        .fail      (staging_mbist_fail),
        .fail_addr (staging_mbist_fail_addr),
        .mem_read  (staging_mbist_read),
        .mem_write (staging_mbist_write),
        .mem_addr  (staging_mbist_address),
        .mem_wdata (staging_mbist_write_data),
        .mem_rdata (staging_ram_read_data),
        .slot      (phase)
    );

    // Hold traffic while any test or bank walk runs
    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            mbist_busy <= 1'b0;
        end else begin
            mbist_busy <= mbist_event || mbist_stage || bank_mbist_start || biq_select || staging_select ||
                          (init_done && bank_busy != '0);
        end
    end

    // Collect the MBIST status, bank macros first
    logic [MACROS*10-1:0] mbist_status_next;
    logic [MACROS*10-1:0] mbist_status;
    logic                 mbist_fail_any;

    always_comb begin
        for (int bank = 0; bank < BANKS; bank++) begin
            for (int macro = 0; macro < BANK_MACROS; macro++) begin
                mbist_status_next[10*(BANK_MACROS*bank+macro) +: 10] = {
                    bank_mbist_fail_addr[bank][8*macro +: 8],
                    bank_mbist_fail[bank][macro],
                    bank_mbist_done[bank][macro]
                };
            end
        end
        mbist_status_next[10*(MACROS-2) +: 10] = {1'b0, biq_mbist_fail_addr, biq_mbist_fail, biq_mbist_done};
        mbist_status_next[10*(MACROS-1) +: 10] = {2'b0, staging_mbist_fail_addr, staging_mbist_fail, staging_mbist_done};
    end

    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            mbist_status   <= '0;
            mbist_fail_any <= 1'b0;
        end else begin
            mbist_status   <= mbist_status_next;
            mbist_fail_any <= (bank_mbist_fail != '0) || biq_mbist_fail || staging_mbist_fail;
        end
    end

    // Status inputs of the configuration registers
    logic       traffic_seen;
    logic [3:0] bad_request_sum;
    logic [3:0] bad_request_count;

    always_comb begin
        bad_request_sum = '0;
        for (int channel = 0; channel < CORES; channel++) begin
            bad_request_sum = bad_request_sum + 4'(bad_request[channel]);
        end
    end

    always_ff @(posedge top_clk) begin
        if (core_reset) begin
            traffic_seen      <= 1'b0;
            bad_request_count <= '0;
        end else begin
            traffic_seen      <= traffic_seen || ingress_holding != '0;
            bad_request_count <= bad_request_sum;
        end
    end

    // Register ring and configuration
    logic        reg_request;
    logic        reg_write;
    logic [7:0]  reg_address;
    logic [31:0] reg_write_data;
    logic        reg_done;
    logic [31:0] reg_read_data;
    logic [1:0]  reg_status;
    logic        ring_out_valid_register;

    ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid_register),
        .ring_out_data  (ring_out_data),
        .core_clk       (core_clk),
        .core_reset     (core_reset),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .reg_request    (reg_request),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_write_data (reg_write_data),
        .reg_done       (reg_done),
        .reg_read_data  (reg_read_data),
        .reg_status     (reg_status)
    );

    // Clear the ring output at once while the ring reset is asserted
    assign ring_out_valid = ring_out_valid_register && ring_rst_n;

    config_regs #(
        .WAYS (WAYS)
    ) u_config_regs (
        .core_clk                          (top_clk),
        .core_reset                        (core_reset),
        .reg_request                       (reg_request),
        .reg_write                         (reg_write),
        .reg_address                       (reg_address),
        .reg_write_data                    (reg_write_data),
        .reg_done                          (reg_done),
        .reg_read_data                     (reg_read_data),
        .reg_status                        (reg_status),
        .pair_lock_requested               (pair_lock_requested),
        .pair_lock_active                  (pair_locked),
        .pairing_change_busy               (rebuild_busy),
        .traffic_seen                      (traffic_seen),
        .way_mask_lock                     (way_mask_lock),
        .way_mask_split                    (way_mask_split),
        .inject_mode                       (inject_mode),
        .inject_bank                       (inject_bank),
        .inject_taken                      (inject_taken),
        .init_done                         (init_done),
        .ecc_corrected_count_increment     (ecc_corrected_count),
        .ecc_uncorrectable_count_increment (ecc_uncorrectable_count),
        .bad_request_count_increment       (bad_request_count),
        .mbist_ran                         (mbist_ran),
        .mbist_fail_any                    (mbist_fail_any)
    );

    // Open the top's clock for reset, arriving traffic and any work in progress
    // The ingress units and snoop ports run on the ungated clock, since a port input arrives too late in the
    // cycle for the gate's enable at the root. A request held in an ingress unit, a register access or an
    // MBIST start opens the gate in the next cycle, which is the first in which the units behind them act.
    // Any of them, or any state still held, keeps it open for a further QUIET_CYCLES, which covers the seven
    // cycles from a lookup's issue to its result and the result stage's registers behind it. Every pulse
    // between the top's units has settled before the gate closes.
    localparam int QUIET_CYCLES = 16;

    logic       traffic_arriving;
    logic       work_held;
    logic [4:0] quiet_count;
    logic       gate_enable;

    assign traffic_arriving = ingress_holding != '0 || head_valid != '0 || ack_request != '0 || reg_request ||
                              mbist_event;

    assign work_held = !init_done || ingress_holding != '0 || head_valid != '0 || lookup_valid != '0 ||
                       lookup_wake != '0 || result_valid != '0 || bank_busy != '0 || !race_empty ||
                       !staging_empty || !completion_empty || !snoop_empty || snp_valid_register != '0 ||
                       rebuild_busy || mbist_busy || mbist_stage || bank_mbist_start || biq_select ||
                       staging_select || cfg_dirty || cfg_stage || cfg_load || cfg_change;

    always_ff @(posedge core_clk) begin
        if (core_reset || traffic_arriving || work_held) begin
            quiet_count <= 5'(QUIET_CYCLES);
        end else if (quiet_count != '0) begin
            quiet_count <= quiet_count - 5'd1;
        end
    end

    assign gate_enable = core_reset || bank_reset != '0 || traffic_arriving || quiet_count != '0;

    clock_gate u_root_gate (
        .clk_in      (core_clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .clk_out     (top_clk)
    );

    // TAP controller
    tap_controller u_tap (
        .tap_tck            (tap_tck),
        // IEEE 1149.1 takes TRST asynchronously, with TMS held high at release
        .tap_trst_n         (tap_trst_n),
        .tap_tms            (tap_tms),
        .tap_tdi            (tap_tdi),
        .tap_tdo            (tap_tdo),
        .mbist_start_pulse  (mbist_start_pulse),
        .mbist_status       (mbist_status)
    );

endmodule
