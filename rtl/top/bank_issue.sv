// Lookup arbitration and issue for one bank

module bank_issue
    import sf_pkg::*;
#(
    parameter int BANK = 0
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
    output logic                             has_read,
    output logic                             has_evict,
    input  logic                             read_go,
    output logic                             grant_any,
    output logic                             read_reserve,
    output logic                             walk_reserve,
    output logic                             race_pending,
    output logic [4:0]                       race_pending_index,
    output logic [5:0]                       race_allocate_staging,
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

    logic             open_slot;
    logic             walk_go;
    logic [CORES:0]   read_request;
    logic [CORES:0]   hold_request;
    logic [CORES:0]   evict_request;
    logic [CORES:0]   class_request;
    logic [CORES:0]   waiting_request;
    logic [CORES:0]   request;
    logic [CORES:0]   grant;
    logic [2:0]       chosen_channel;
    logic [1:0]       chosen_opcode;
    logic [TAG_W-1:0] chosen_tag;
    logic [SET_W-1:0] chosen_set;
    logic [2:0]       chosen_slot;
    logic [2:0]       request_channel;
    logic [5:0]       reserve_staging_index;
    logic             request_locked;
    logic [2:0]       request_core;
    logic [CORES-1:0] head_read;
    logic             request_check;
    logic             request_read;
    logic             request_evict;
    logic [TAG_W-1:0] check_tag;
    logic [SET_W-1:0] check_set;
    logic [TAG_W-1:0] request_tag;
    logic [SET_W-1:0] request_set;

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
    end
    assign read_request[CORES]  = staged_valid;
    assign evict_request[CORES] = 1'b0;

    // Move queued reads to staging while their resources are short, so that evictions and BI_ACKs behind them flow
    assign hold_request = {1'b0, read_request[CORES-1:0]};

    // Give walk steps the slot first, then reads when allowed, then evictions
    assign open_slot = arbitrate && bank_open;
    assign has_read  = open_slot && (read_resources_ok ? read_request != '0 : hold_request != '0);
    assign has_evict = open_slot && evict_request != '0;
    assign walk_go   = open_slot && walk_valid && walk_resources_ok;

    always_comb begin
        if (walk_go || !open_slot) begin
            class_request = '0;
        end else if (read_go && read_resources_ok) begin
            class_request = read_request;
        end else if (read_go) begin
            class_request = hold_request | evict_request;
        end else begin
            class_request = evict_request;
        end
    end

    // Serve first the channels whose ingress waits on this bank, to keep them flowing
    assign waiting_request = class_request & {1'b0, head_waiting};
    assign request         = (waiting_request != '0) ? waiting_request : class_request;

    round_robin_arbiter #(
        .WIDTH (CORES + 1)
    ) u_arbiter (
        .clk     (clk),
        .reset   (reset),
        .request (request),
        .advance (1'b1),
        .grant   (grant)
    );

    assign queue_pop    = grant[CORES-1:0];
    assign staged_take  = grant[CORES];
    assign walk_take    = walk_go;
    assign grant_any    = walk_go || grant != '0;
    assign read_reserve = !walk_go && read_go && read_resources_ok;
    assign walk_reserve = walk_go;

    // Select the winning queue head
    always_comb begin
        chosen_channel = '0;
        chosen_opcode  = '0;
        chosen_tag     = '0;
        chosen_set     = '0;
        chosen_slot    = '0;
        for (int channel = 0; channel < CORES; channel++) begin
            chosen_channel = chosen_channel | ({3{grant[channel]}} & 3'(channel));
            chosen_opcode  = chosen_opcode  | ({2{grant[channel]}} & head_opcode[channel]);
            for (int slot = 0; slot < 2; slot++) begin
                chosen_tag = chosen_tag | ({TAG_W{grant[channel] && head_select[channel][slot]}} &
                                           queue_tag[channel][slot]);
                chosen_set = chosen_set | ({SET_W{grant[channel] && head_select[channel][slot]}} &
                                           queue_set[channel][slot]);
            end
            chosen_slot    = chosen_slot    | ({3{grant[channel]}} & staging_free_slot[channel]);
        end
    end

    assign reserve_staging_index = grant[CORES] ? staged_index : {chosen_channel, chosen_slot};

    // Lock pairs issue as core 2p
    assign request_channel = grant[CORES] ? staged_index[5:3] : chosen_channel;
    assign request_locked  = pair_locked[request_channel[2:1]];
    assign request_core    = request_locked ? {request_channel[2:1], 1'b0} : request_channel;

    // Load the pre-issue register
    always_ff @(posedge clk) begin
        if (reset) begin
            pre_valid <= 1'b0;
        end else begin
            pre_valid <= grant_any;
        end
    end

    always_ff @(posedge clk) begin
        if (grant_any) begin
            pre_race    <= race_free_index;
            pre_staging <= reserve_staging_index;
            pre_channel <= request_channel;
            pre_locked  <= request_locked;
            pre_hold    <= !read_resources_ok;
            pre_core    <= request_core;
            if (walk_go) begin
                pre_kind   <= KIND_WALK;
                pre_opcode <= walk_opcode;
                pre_set    <= walk_set;
                pre_pair   <= walk_pair;
            end else if (grant[CORES]) begin
                pre_kind   <= KIND_STAGED_READ;
                pre_opcode <= staged_unique ? LOOKUP_READ_UNIQUE : LOOKUP_READ_SHARED;
                pre_set    <= staged_set;
                pre_pair   <= '0;
            end else begin
                pre_kind   <= (chosen_opcode == LOOKUP_EVICT[1:0]) ? KIND_EVICT : KIND_QUEUE_READ;
                pre_opcode <= {1'b0, chosen_opcode};
                pre_set    <= chosen_set;
                pre_pair   <= '0;
            end
        end
    end

    // Prepare the race check of the next cycle
    // The check fields are zero when no check is due, because the top merges the two banks of a port with an OR.
    // Without a grant the tag, set and masks are zero already. A walk step's tag is zero as well, so the tag
    // register also serves the issue register.
    for (genvar channel = 0; channel < CORES; channel++) begin : g_head_read
        assign head_read[channel] = head_opcode[channel] != LOOKUP_EVICT[1:0];
    end

    assign request_check = grant_any && !walk_go;
    assign request_read  = grant[CORES] || (grant[CORES-1:0] & head_read) != '0;
    assign request_evict = (grant[CORES-1:0] & ~head_read) != '0;
    assign request_tag   = grant[CORES] ? staged_tag : chosen_tag;
    assign request_set   = grant[CORES] ? staged_set : chosen_set;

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
        check_mask <= {CORES{request_read}} | ({CORES{request_evict}} & (CORES'(1) << request_core));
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
    assign race_pending          = pre_valid && ((pre_is_read && !pre_hold) || pre_kind == KIND_WALK);
    assign race_pending_index    = pre_race;
    assign race_allocate_staging = pre_staging;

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
