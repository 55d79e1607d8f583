// Pairing change sequencer

module rebuild_sequencer
    import sf_pkg::*;
(
    input  logic                        clk,
    input  logic                        reset,
    input  logic [PAIRS-1:0]            requested,
    input  logic                        enable,
    input  logic                        race_no_reads,
    input  logic [CORES-1:0]            race_pending_channels,
    input  logic                        snoop_empty,
    input  logic                        banks_busy,
    input  logic [BANKS-1:0]            walk_take,
    input  logic [BANKS-1:0]            again_valid,
    input  logic [BANKS-1:0][SET_W-1:0] again_set,
    output logic [PAIRS-1:0]            active,
    output logic                        busy,
    output logic [CORES-1:0]            changing_channels,
    output logic [BANKS-1:0]            walk_valid,
    output logic [2:0]                  walk_opcode,
    output logic [1:0]                  walk_pair,
    output logic [BANKS-1:0][SET_W-1:0] walk_set
);

    localparam logic [1:0] STATE_IDLE  = 2'd0;
    localparam logic [1:0] STATE_STOP  = 2'd1;
    localparam logic [1:0] STATE_WALK  = 2'd2;
    localparam logic [1:0] STATE_DRAIN = 2'd3;

    localparam int REPEATS = 4;

    logic [1:0]       state;
    logic [PAIRS-1:0] target;
    logic [PAIRS-1:0] remaining;
    logic [PAIRS-1:0] remaining_after;
    logic [1:0]       next_pair;
    logic             quiet;
    logic             walk_done;

    logic [BANKS-1:0][SET_W:0]                    next_set;
    logic [BANKS-1:0][REPEATS-1:0][SET_W-1:0]     repeat_set;
    logic [BANKS-1:0][1:0]                        repeat_read;
    logic [BANKS-1:0][1:0]                        repeat_write;
    logic [BANKS-1:0][2:0]                        repeat_count;
    logic [BANKS-1:0]                             bank_finished;

    assign busy = state != STATE_IDLE;

    // Mark both channels of every pair that changes
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_changing
        assign changing_channels[2 * pair]     = busy && (target[pair] != active[pair]);
        assign changing_channels[2 * pair + 1] = busy && (target[pair] != active[pair]);
    end

    // Wait for reads in flight, bank activity and the changing cores' acknowledges
    assign quiet = race_no_reads && !banks_busy && snoop_empty && (race_pending_channels & changing_channels) == '0;

    // Pick the lowest pair still to walk
    always_comb begin
        next_pair = '0;
        for (int pair = PAIRS - 1; pair >= 0; pair--) begin
            if (remaining_after[pair]) begin
                next_pair = 2'(pair);
            end
        end
    end

    assign remaining_after = (state == STATE_STOP) ? remaining : (remaining & ~(PAIRS'(1) << walk_pair));

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_finished
        assign bank_finished[bank] = next_set[bank][SET_W] && repeat_count[bank] == '0;
    end

    assign walk_done = state == STATE_WALK && bank_finished == '1 && race_no_reads;

    always_ff @(posedge clk) begin
        if (reset) begin
            state     <= STATE_IDLE;
            active    <= '0;
            target    <= '0;
            remaining <= '0;
            walk_pair <= '0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (enable && requested != active) begin
                        target    <= requested;
                        remaining <= requested ^ active;
                        state     <= STATE_STOP;
                    end
                end
                STATE_STOP: begin
                    if (quiet) begin
                        walk_pair <= next_pair;
                        state     <= STATE_WALK;
                    end
                end
                STATE_WALK: begin
                    if (walk_done) begin
                        remaining <= remaining_after;
                        walk_pair <= next_pair;
                        if (remaining_after == '0) begin
                            state <= STATE_DRAIN;
                        end
                    end
                end
                default: begin
                    if (quiet) begin
                        active <= target;
                        state  <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    assign walk_opcode = target[walk_pair] ? LOOKUP_WALK_LOCK : LOOKUP_WALK_UNLOCK;

    // Step every bank through its sets, repeating those that report more work
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_walk
        logic from_repeat;

        assign from_repeat      = repeat_count[bank] != '0;
        assign walk_valid[bank] = state == STATE_WALK && !bank_finished[bank];
        assign walk_set[bank]   = from_repeat ? repeat_set[bank][repeat_read[bank]] : next_set[bank][SET_W-1:0];

        always_ff @(posedge clk) begin
            if (reset) begin
                next_set[bank]     <= '0;
                repeat_read[bank]  <= '0;
                repeat_write[bank] <= '0;
                repeat_count[bank] <= '0;
            end else begin
                if (state == STATE_STOP || walk_done) begin
                    next_set[bank] <= '0;
                end else if (walk_take[bank] && !from_repeat) begin
                    next_set[bank] <= next_set[bank] + (SET_W + 1)'(1);
                end
                if (walk_take[bank] && from_repeat) begin
                    repeat_read[bank] <= repeat_read[bank] + 2'd1;
                end
                if (again_valid[bank]) begin
                    repeat_write[bank] <= repeat_write[bank] + 2'd1;
                end
                repeat_count[bank] <= repeat_count[bank] + 3'(again_valid[bank]) - 3'(walk_take[bank] && from_repeat);
            end
        end

        always_ff @(posedge clk) begin
            if (again_valid[bank]) begin
                repeat_set[bank][repeat_write[bank]] <= again_set[bank];
            end
        end
    end

endmodule
