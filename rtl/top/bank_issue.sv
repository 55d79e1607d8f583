// Lookup arbitration and issue for one bank

module bank_issue
    import sf_pkg::*;
#(
    parameter int BANK        = 0,
    parameter int EARLY_LIMIT = 15
) (
    input  logic                             clk,
    input  logic                             reset,
    input  logic                             arbitrate,
    input  logic                             bank_open,
    input  logic [CORES-1:0]                 head_valid,
    input  logic [CORES-1:0][1:0]            head_opcode,
    input  logic [CORES-1:0][1:0]            head_select,
    input  logic [CORES-1:0][1:0][TAG_W-1:0] queue_tag,
    input  logic [CORES-1:0][1:0][SET_W-1:0] queue_set,
    input  logic [CORES-1:0]                 head_waiting,
    output logic [CORES-1:0]                 queue_pop,
    input  logic                             staged_valid,
    input  logic                             staged_unique,
    input  logic [TAG_W-1:0]                 staged_tag,
    input  logic [SET_W-1:0]                 staged_set,
    input  logic [5:0]                       staged_index,
    output logic                             staged_take,
    input  logic                             walk_valid,
    input  logic [2:0]                       walk_opcode,
    input  logic [SET_W-1:0]                 walk_set,
    input  logic [1:0]                       walk_pair,
    output logic                             walk_take,
    input  logic                             read_resources_ok,
    input  logic                             walk_resources_ok,
    input  logic [CORES-1:0]                 staging_channel_free,
    input  logic [CORES-1:0][2:0]            staging_free_slot,
    input  logic [4:0]                       race_free_index,
    output logic                             want_read,
    output logic                             want_evict,
    input  logic                             read_go,
    output logic                             grant_any,
    output logic                             read_reserve,
    output logic                             walk_reserve,
    output logic                             race_pending,
    output logic [4:0]                       race_pending_index,
    output logic [5:0]                       staging_index,
    input  logic [PAIRS-1:0]                 pair_locked,
    input  logic [CORES-1:0]                 changing_channels,
    input  logic [1:0]                       inject_mode,
    input  logic [1:0]                       inject_bank,
    output logic                             inject_taken,
    output logic                             check_valid,
    output logic [LINE_W-1:0]                check_line,
    output logic [CORES-1:0]                 check_mask,
    input  logic                             check_conflict,
    input  logic [4:0]                       check_index,
    output logic                             outcome_valid,
    output logic [5:0]                       outcome_index,
    output logic                             outcome_write,
    output logic [LINE_W:0]                  outcome_payload,
    output logic                             outcome_hold,
    output logic                             outcome_block,
    output logic [4:0]                       outcome_park_index,
    output logic                             cancel_valid,
    output logic                             lookup_valid,
    output logic [2:0]                       lookup_opcode,
    output logic [2:0]                       lookup_core,
    output logic                             lookup_locked,
    output logic [SET_W-1:0]                 lookup_set,
    output logic [TAG_W-1:0]                 lookup_tag,
    output logic [4:0]                       lookup_race,
    output logic [1:0]                       lookup_pair,
    output logic [1:0]                       lookup_inject
);

    localparam logic [1:0] KIND_QUEUE_READ  = 2'd0;
    localparam logic [1:0] KIND_STAGED_READ = 2'd1;
    localparam logic [1:0] KIND_EVICT       = 2'd2;
    localparam logic [1:0] KIND_WALK        = 2'd3;

    localparam int EARLY_W         = $clog2(EARLY_LIMIT + 1);
    localparam int SOURCES         = CORES + 2;
    localparam int SOURCE_STAGED   = CORES;
    localparam int SOURCE_WALK     = CORES + 1;
    localparam int CANDIDATES      = 2;
    localparam int CANDIDATE_EVICT = 0;
    localparam int CANDIDATE_READ  = 1;

    // Pre-issue register fields other than the valid bit
    typedef struct packed {
        logic [4:0]       race;
        logic             hold;
        logic [1:0]       kind;
        logic [2:0]       opcode;
        logic [SET_W-1:0] set;
        logic [1:0]       pair;
        logic [5:0]       staging;
        logic [2:0]       channel;
        logic             locked;
        logic [2:0]       core;
    } pre_fields_t;

    logic               open_slot;
    logic               serve;
    logic               served;
    logic               picked;
    logic [SOURCES-1:0] read_request;
    logic [SOURCES-1:0] hold_request;
    logic [SOURCES-1:0] evict_request;
    logic [SOURCES-1:0] walk_request;
    logic [SOURCES-1:0] grant;
    logic [CORES-1:0]   head_read;
    logic               request_check;
    logic [TAG_W-1:0]   request_tag;
    logic [SET_W-1:0]   request_set;
    logic [CORES-1:0]   request_mask;
    logic [TAG_W-1:0]   check_tag;
    logic [SET_W-1:0]   check_set;
    logic [CANDIDATES-1:0][SOURCES-1:0] priority_mask;
    logic [CANDIDATES-1:0][EARLY_W-1:0]  early_count;
    logic [SOURCES-1:0]                 early_mask;
    logic [CANDIDATES-1:0][SOURCES-1:0] candidate_after;
    pre_fields_t        pre_current;
    pre_fields_t        pre_next;

    logic [CORES-1:0][TAG_W-1:0] head_tag;
    logic [CORES-1:0][SET_W-1:0] head_set;

    // Per candidate class
    logic [CANDIDATES-1:0][SOURCES-1:0] candidate_request;
    logic [CANDIDATES-1:0][SOURCES-1:0] candidate_grant;
    logic [CANDIDATES-1:0]              candidate_any;
    logic [CANDIDATES-1:0]              candidate_check;
    logic [CANDIDATES-1:0][SOURCES-1:0] candidate_priority;
    logic [CANDIDATES-1:0]              candidate_early;
    logic [CANDIDATES-1:0][TAG_W-1:0]   candidate_tag;
    logic [CANDIDATES-1:0][SET_W-1:0]   candidate_set;
    logic [CANDIDATES-1:0][CORES-1:0]   candidate_mask;
    pre_fields_t [CANDIDATES-1:0]       candidate_pre;

    // Pre-issue register
    logic             pre_valid;
    logic [1:0]       pre_kind;
    logic [2:0]       pre_opcode;
    logic [2:0]       pre_channel;
    logic [2:0]       pre_core;
    logic             pre_locked;
    logic [SET_W-1:0] pre_set;
    logic [4:0]       pre_race;
    logic [5:0]       pre_staging;
    logic [1:0]       pre_pair;
    logic             pre_hold;

    logic pre_is_read;
    logic park;
    logic issue;
    logic issue_clear;
    logic inject_armed;
    logic inject_hit;
    logic inject_used;

    // Collect the candidates
    for (genvar channel = 0; channel < CORES; channel++) begin : g_request
        assign read_request[channel]  = head_valid[channel] && head_opcode[channel] != LOOKUP_EVICT[1:0] &&
                                        staging_channel_free[channel];
        assign evict_request[channel] = head_valid[channel] && head_opcode[channel] == LOOKUP_EVICT[1:0];
        assign head_read[channel]     = head_opcode[channel] != LOOKUP_EVICT[1:0];
        assign head_tag[channel]      = ({TAG_W{head_select[channel][0]}} & queue_tag[channel][0]) |
                                        ({TAG_W{head_select[channel][1]}} & queue_tag[channel][1]);
        assign head_set[channel]      = ({SET_W{head_select[channel][0]}} & queue_set[channel][0]) |
                                        ({SET_W{head_select[channel][1]}} & queue_set[channel][1]);
    end
    assign read_request[SOURCE_STAGED]  = staged_valid;
    assign read_request[SOURCE_WALK]    = 1'b0;
    assign evict_request[SOURCE_STAGED] = 1'b0;
    assign evict_request[SOURCE_WALK]   = 1'b0;

    // Move queued reads to staging while their resources are short, so that evictions and BI_ACKs behind them flow
    assign hold_request = {2'b00, read_request[CORES-1:0]};

    // Offer walk steps as the tenth requester of both classes
    assign walk_request = {walk_valid && walk_resources_ok, {(SOURCES - 1){1'b0}}};

    // Offer reads when allowed, else evictions
    // The slot's wishes leave without the bank's open check, which the top applies last to the read turn.
    assign open_slot  = arbitrate && bank_open;
    assign want_read  = arbitrate && (read_resources_ok ? read_request != '0 : hold_request != '0);
    assign want_evict = arbitrate && evict_request != '0;

    // Offer the reads, or held reads with evictions while resources are short, against evictions alone
    assign candidate_request[CANDIDATE_READ]  = (read_resources_ok ? read_request : hold_request | evict_request) |
                                                walk_request;
    assign candidate_request[CANDIDATE_EVICT] = evict_request | walk_request;

    // Keep the current fields unless a grant loads them
    assign pre_current = {pre_race, pre_hold, pre_kind, pre_opcode, pre_set, pre_pair, pre_staging, pre_channel,
                          pre_locked, pre_core};

    // Arbitrate both candidate classes ahead of the late slot and read decisions
    // Each class runs the full arbitration, head select and register load from its own pointer, and bank_open
    // and read_go only select between the finished next states. This keeps the bank's late busy output off the
    // arbitration.
    for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
        logic [SOURCES-1:0] request;
        logic [SOURCES-1:0] waiting_request;
        logic               early;
        logic [SOURCES-1:0] masked_request;
        logic [SOURCES-1:0] winner;
        logic [2:0]         chosen_channel;
        logic [1:0]         chosen_opcode;
        logic [TAG_W-1:0]   chosen_tag;
        logic [SET_W-1:0]   chosen_set;
        logic [2:0]         chosen_slot;
        logic [2:0]         request_channel;
        logic               request_locked;
        logic [2:0]         request_core;
        logic               request_read;
        logic               request_evict;
        pre_fields_t        fields;

        assign request = candidate_request[candidate];

        // Serve a channel whose ingress register waits on this bank ahead of its turn, while early grants are left
        // of the EARLY_LIMIT that each grant in turn restores
        // A waiting ingress register holds back the channel's requests for the other banks, so serving it first
        // keeps their slots filled. Such grants take the waiting channels in the order of a pointer that both
        // classes share, and leave the class's turn where it is, which bounds every requester's wait.
        assign waiting_request = request & {2'b00, head_waiting};
        assign early           = waiting_request != '0 && early_count[candidate] != '0;

        // Pick the lowest request at or above the pointer, else the lowest overall
        assign masked_request = early ? waiting_request & early_mask : request & priority_mask[candidate];
        assign winner         = (masked_request != '0) ? masked_request & (~masked_request + SOURCES'(1)) :
                                early ? waiting_request & (~waiting_request + SOURCES'(1)) :
                                        request & (~request + SOURCES'(1));

        assign candidate_grant[candidate] = winner;
        assign candidate_any[candidate]   = request != '0;
        assign candidate_check[candidate] = candidate_any[candidate] && !winner[SOURCE_WALK];

        // Move the turn past a winner in turn, and the shared pointer past every winner
        assign candidate_early[candidate]    = early;
        assign candidate_after[candidate]    = ~(winner | (winner - SOURCES'(1)));
        assign candidate_priority[candidate] = !candidate_any[candidate] || early ? priority_mask[candidate] :
                                               candidate_after[candidate];

        // Select the winning queue head
        always_comb begin
            chosen_channel = '0;
            chosen_opcode  = '0;
            chosen_tag     = '0;
            chosen_set     = '0;
            chosen_slot    = '0;
            for (int channel = 0; channel < CORES; channel++) begin
                chosen_channel = chosen_channel | ({3{winner[channel]}} & 3'(channel));
                chosen_opcode  = chosen_opcode  | ({2{winner[channel]}} & head_opcode[channel]);
                chosen_tag     = chosen_tag     | ({TAG_W{winner[channel]}} & head_tag[channel]);
                chosen_set     = chosen_set     | ({SET_W{winner[channel]}} & head_set[channel]);
                chosen_slot    = chosen_slot    | ({3{winner[channel]}} & staging_free_slot[channel]);
            end
        end

        // Lock pairs issue as core 2p, and walk steps carry channel 0 and the lock bit of pair 0
        assign request_channel = winner[SOURCE_STAGED] ? staged_index[5:3] : chosen_channel;
        assign request_locked  = pair_locked[request_channel[2:1]];
        assign request_core    = request_locked ? {request_channel[2:1], 1'b0} : request_channel;

        always_comb begin
            fields         = '0;
            fields.race    = race_free_index;
            fields.hold    = !read_resources_ok;
            fields.channel = request_channel;
            fields.locked  = request_locked;
            fields.core    = request_core;
            if (winner[SOURCE_WALK]) begin
                fields.kind    = KIND_WALK;
                fields.opcode  = walk_opcode;
                fields.set     = walk_set;
                fields.pair    = walk_pair;
            end else if (winner[SOURCE_STAGED]) begin
                fields.kind    = KIND_STAGED_READ;
                fields.opcode  = staged_unique ? LOOKUP_READ_UNIQUE : LOOKUP_READ_SHARED;
                fields.set     = staged_set;
                fields.staging = staged_index;
            end else if (candidate == CANDIDATE_EVICT) begin
                // Only evictions compete in this class, and an eviction takes no staging entry
                fields.kind    = KIND_EVICT;
                fields.opcode  = LOOKUP_EVICT;
                fields.set     = chosen_set;
            end else begin
                fields.kind    = (chosen_opcode == LOOKUP_EVICT[1:0]) ? KIND_EVICT : KIND_QUEUE_READ;
                fields.opcode  = {1'b0, chosen_opcode};
                fields.set     = chosen_set;
                fields.staging = {chosen_channel, chosen_slot};
            end
        end

        // Load the winner, else hold
        assign candidate_pre[candidate] = candidate_any[candidate] ? fields : pre_current;

        // Mask every core for a read and the requester for an eviction
        if (candidate == CANDIDATE_EVICT) begin : g_evict_mask
            assign request_read  = 1'b0;
            assign request_evict = winner[CORES-1:0] != '0;
        end else begin : g_read_mask
            assign request_read  = winner[SOURCE_STAGED] || (winner[CORES-1:0] & head_read) != '0;
            assign request_evict = (winner[CORES-1:0] & ~head_read) != '0;
        end

        assign candidate_tag[candidate]  = winner[SOURCE_STAGED] ? staged_tag : chosen_tag;
        assign candidate_set[candidate]  = fields.set;
        assign candidate_mask[candidate] = {CORES{request_read}} |
                                           ({CORES{request_evict}} & (CORES'(1) << request_core));
    end

    // Pick the finished candidate with the late decisions
    assign picked = read_go ? 1'(CANDIDATE_READ) : 1'(CANDIDATE_EVICT);
    assign serve  = open_slot;
    assign served = serve && candidate_any[picked];
    assign grant  = {SOURCES{serve}} & candidate_grant[picked];

    assign queue_pop    = grant[CORES-1:0];
    assign staged_take  = grant[SOURCE_STAGED];
    assign walk_take    = grant[SOURCE_WALK];
    assign grant_any    = served;
    assign walk_reserve = grant[SOURCE_WALK];

    // Walk steps come only during a pairing change, in which read_resources_ok stays low
    assign read_reserve = read_go && read_resources_ok;

    // Select the pre-issue fields last
    assign pre_next = open_slot ? candidate_pre[picked] : pre_current;

    // Move only the turn of the class that took the slot
    // Each class keeps its own turn, so an eviction taken while the partner bank holds the read turn never
    // moves the read class past a waiting read.
    always_ff @(posedge clk) begin
        if (reset) begin
            priority_mask <= '1;
            early_count   <= {CANDIDATES{EARLY_W'(EARLY_LIMIT)}};
            early_mask    <= '1;
        end else if (open_slot) begin
            priority_mask[picked] <= candidate_priority[picked];
            if (candidate_any[picked]) begin
                early_mask          <= candidate_after[picked];
                early_count[picked] <= candidate_early[picked] ? early_count[picked] - EARLY_W'(1) : EARLY_W'(EARLY_LIMIT);
            end
        end
    end

    // Load the pre-issue register
    always_ff @(posedge clk) begin
        if (reset) begin
            pre_valid <= 1'b0;
        end else begin
            pre_valid <= grant_any;
        end
    end

    always_ff @(posedge clk) begin
        pre_race    <= pre_next.race;
        pre_hold    <= pre_next.hold;
        pre_kind    <= pre_next.kind;
        pre_opcode  <= pre_next.opcode;
        pre_set     <= pre_next.set;
        pre_pair    <= pre_next.pair;
        pre_staging <= pre_next.staging;
        pre_channel <= pre_next.channel;
        pre_locked  <= pre_next.locked;
        pre_core    <= pre_next.core;
    end

    // Prepare the race check of the next cycle
    // The check fields are zero when no check is due, because the top merges the two banks of a port with an OR.
    // A walk step takes no check and its tag is zero, so the tag register also serves the issue register.
    assign request_check = serve && candidate_check[picked];
    assign request_tag   = {TAG_W{request_check}} & candidate_tag[picked];
    assign request_set   = {SET_W{request_check}} & candidate_set[picked];
    assign request_mask  = {CORES{request_check}} & candidate_mask[picked];

    always_ff @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= request_check;
        end
    end

    always_ff @(posedge clk) begin
        check_tag  <= request_tag;
        check_set  <= request_set;
        check_mask <= request_mask;
    end

    assign check_line = make_line(check_tag, check_set, check_valid ? 2'(BANK) : 2'd0);

    // Resolve the race check
    assign pre_is_read = pre_kind == KIND_QUEUE_READ || pre_kind == KIND_STAGED_READ;

    assign park        = pre_valid && pre_is_read && (check_conflict || pre_hold);
    assign issue_clear = pre_valid && !(pre_is_read && pre_hold) &&
                         !(pre_kind == KIND_EVICT && changing_channels[pre_channel]);

    // Apply the conflict last, since it arrives late from the race table
    assign issue = issue_clear && !(check_valid && check_conflict);

    // Record every read in staging, parking it on a conflict
    assign outcome_valid      = pre_valid && pre_is_read;
    assign outcome_index      = pre_staging;
    assign outcome_write      = pre_kind == KIND_QUEUE_READ;
    assign outcome_payload    = {pre_opcode == LOOKUP_READ_UNIQUE, make_line(check_tag, pre_set, 2'(BANK))};
    assign outcome_hold       = pre_hold;
    assign outcome_block      = check_conflict;
    assign outcome_park_index = check_index;
    assign cancel_valid       = park && !pre_hold;

    // Offer the race entry of a read or walk step, which the race table takes unless the check conflicts
    assign race_pending       = pre_valid && ((pre_is_read && !pre_hold) || pre_kind == KIND_WALK);
    assign race_pending_index = pre_race;

    // Offer the staging index of the lookup in the issue register, which the pre-issue register still holds,
    // since a bank takes a grant only every second cycle
    assign staging_index = pre_staging;

    // Attach an armed error injection to the next lookup of this bank
    assign inject_armed = inject_mode != 2'd0 && inject_bank == 2'(BANK) && !inject_used;
    assign inject_hit   = issue && inject_armed;

    always_ff @(posedge clk) begin
        if (reset) begin
            inject_used  <= 1'b0;
            inject_taken <= 1'b0;
        end else begin
            inject_used  <= inject_mode != 2'd0 && (inject_used || inject_hit);
            inject_taken <= inject_hit;
        end
    end

    // Load the issue register
    always_ff @(posedge clk) begin
        if (reset) begin
            lookup_valid <= 1'b0;
        end else begin
            lookup_valid <= issue;
        end
    end

    // Load the injection without waiting for the race check, because the bank takes it only with lookup_valid
    always_ff @(posedge clk) begin
        if (pre_valid) begin
            lookup_opcode <= pre_opcode;
            lookup_core   <= pre_core;
            lookup_locked <= pre_locked;
            lookup_set    <= pre_set;
            lookup_tag    <= check_tag;
            lookup_race   <= pre_race;
            lookup_pair   <= pre_pair;
            lookup_inject <= inject_armed ? inject_mode : 2'd0;
        end
    end

endmodule
