// Request ingress for one core channel

module request_ingress
    import sf_pkg::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic                        req_valid,
    input  logic [REQ_W-1:0]            req_payload,
    output logic                        req_ready,
    input  logic                        accept_enable,
    output logic [BANKS-1:0]            head_valid,
    output logic [BANKS-1:0][1:0]       head_opcode,
    output logic [BANKS-1:0][TAG_W-1:0] head_tag,
    output logic [BANKS-1:0][SET_W-1:0] head_set,
    input  logic [BANKS-1:0]            queue_pop,
    output logic                        ack_request,
    output logic [LINE_W-1:0]           ack_line,
    input  logic                        ack_grant,
    output logic                        bad_request,
    output logic                        holding,
    output logic [BANKS-1:0]            waiting
);

    localparam int QUEUE_ENTRY_W = 2 + TAG_W + SET_W;

    // Ingress register pair, older request in slot 0
    logic             slot0_valid;
    logic             slot1_valid;
    logic [REQ_W-1:0] slot0;
    logic [REQ_W-1:0] slot1;
    logic             incoming;

    logic [1:0]              slot_queued;
    logic [1:0]              slot_ack;
    logic                    head_ack;
    logic                    second_ack;
    logic                    head_bad;
    logic [1:0][1:0]         slot_opcode;
    logic [1:0][1:0]         slot_bank;
    logic [1:0][QUEUE_ENTRY_W-1:0] slot_entry;
    logic                    move0;
    logic                    move1;
    logic [BANKS-1:0]        push0;
    logic [BANKS-1:0]        push1;
    logic [BANKS-1:0]        push;
    logic [1:0]              worst_count;

    // Per-bank queues, head in entry 0
    logic [BANKS-1:0]                    entry0_valid;
    logic [BANKS-1:0]                    entry1_valid;
    logic [BANKS-1:0][QUEUE_ENTRY_W-1:0] entry0;
    logic [BANKS-1:0][QUEUE_ENTRY_W-1:0] entry1;
    logic [BANKS-1:0][QUEUE_ENTRY_W-1:0] new_entry;
    logic [BANKS-1:0]                    evict_ahead;

    assign incoming = req_ready && req_valid;

    // Decode both slots
    for (genvar slot = 0; slot < 2; slot++) begin : g_decode
        logic [REQ_W-1:0]  request;
        logic [LINE_W-1:0] line;

        assign request = (slot == 0) ? slot0 : slot1;
        assign line    = request[LINE_W-1:0];

        always_comb begin
            slot_queued[slot] = 1'b0;
            slot_opcode[slot] = LOOKUP_READ_SHARED[1:0];
            if (request[43:41] == 3'(CHANNEL)) begin
                case (request[REQ_W-1:REQ_W-4])
                    REQ_READ_SHARED: begin
                        slot_queued[slot] = 1'b1;
                    end
                    REQ_READ_UNIQUE: begin
                        slot_queued[slot] = 1'b1;
                        slot_opcode[slot] = LOOKUP_READ_UNIQUE[1:0];
                    end
                    REQ_EVICT: begin
                        slot_queued[slot] = 1'b1;
                        slot_opcode[slot] = LOOKUP_EVICT[1:0];
                    end
                    default: begin
                    end
                endcase
            end
        end

        assign slot_ack[slot]   = request[REQ_W-1:REQ_W-4] == REQ_BI_ACK && request[43:41] == 3'(CHANNEL);
        assign slot_bank[slot]  = line_bank(line);
        assign slot_entry[slot] = {slot_opcode[slot], line_tag(line), line_set(line)};
    end

    assign head_ack = slot_ack[0];
    assign head_bad = !slot_queued[0] && !head_ack;

    // Take a younger BI_ACK past a held request, since a full race table may be waiting for it
    assign second_ack = slot1_valid && slot_ack[1] && !(slot0_valid && head_ack);

    // Move the older request to its bank queue, the race table or the error counter
    always_comb begin
        push0 = '0;
        move0 = 1'b0;
        if (slot0_valid) begin
            if (head_bad) begin
                move0 = 1'b1;
            end else if (head_ack) begin
                move0 = ack_grant;
            end else if (!entry1_valid[slot_bank[0]]) begin
                push0[slot_bank[0]] = 1'b1;
                move0 = 1'b1;
            end
        end
    end

    // Let the younger request pass a held one for another bank, since order matters only per line
    always_comb begin
        push1 = '0;
        move1 = 1'b0;
        if (second_ack) begin
            move1 = ack_grant;
        end else if (slot1_valid && slot_queued[1] && !entry1_valid[slot_bank[1]] &&
                     !(slot_queued[0] && slot_bank[0] == slot_bank[1])) begin
            push1[slot_bank[1]] = 1'b1;
            move1 = 1'b1;
        end
    end

    assign push = push0 | push1;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_new_entry
        assign new_entry[bank] = push0[bank] ? slot_entry[0] : slot_entry[1];
    end

    // Flag the bank whose full queue holds up this channel
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_waiting
        assign waiting[bank] = slot0_valid && slot_queued[0] && slot_bank[0] == 2'(bank) && entry1_valid[bank];
    end

    assign ack_request = (slot0_valid && head_ack) || second_ack;
    assign ack_line    = second_ack ? slot1[LINE_W-1:0] : slot0[LINE_W-1:0];
    assign bad_request = slot0_valid && head_bad;
    assign holding     = slot0_valid;

    // Fill the ingress pair
    always_ff @(posedge clk) begin
        if (reset) begin
            slot0_valid <= 1'b0;
            slot1_valid <= 1'b0;
        end else if (move0) begin
            slot0_valid <= (slot1_valid && !move1) || incoming;
            slot1_valid <= slot1_valid && !move1 && incoming;
        end else if (move1) begin
            slot1_valid <= incoming;
        end else if (!slot0_valid) begin
            slot0_valid <= incoming;
        end else if (!slot1_valid) begin
            slot1_valid <= incoming;
        end
    end

    always_ff @(posedge clk) begin
        if (move0) begin
            if (slot1_valid && !move1) begin
                slot0 <= slot1;
            end else if (incoming) begin
                slot0 <= req_payload;
            end
        end else if (!slot0_valid && incoming) begin
            slot0 <= req_payload;
        end
        if (incoming && slot0_valid && (move1 || (slot1_valid && !move1 && move0) || (!slot1_valid && !move0))) begin
            slot1 <= req_payload;
        end
    end

    // Offer ready only when a slot is free even if this cycle's offer is taken
    assign worst_count = 2'(slot0_valid) + 2'(slot1_valid) + 2'(req_ready) - 2'(move0) - 2'(move1);

    always_ff @(posedge clk) begin
        if (reset) begin
            req_ready <= 1'b0;
        end else begin
            req_ready <= accept_enable && worst_count <= 2'd1;
        end
    end

    // Update the bank queues
    for (genvar bank = 0; bank < BANKS; bank++) begin : g_queue
        always_ff @(posedge clk) begin
            if (reset) begin
                entry0_valid[bank] <= 1'b0;
                entry1_valid[bank] <= 1'b0;
            end else if (queue_pop[bank]) begin
                entry0_valid[bank] <= entry1_valid[bank] || push[bank];
                entry1_valid[bank] <= 1'b0;
            end else if (push[bank]) begin
                entry0_valid[bank] <= 1'b1;
                entry1_valid[bank] <= entry0_valid[bank];
            end
        end

        // Put an eviction ahead of a queued read, which is safe because the L2 never evicts a line it is reading
        assign evict_ahead[bank] = new_entry[bank][QUEUE_ENTRY_W-1:QUEUE_ENTRY_W-2] == LOOKUP_EVICT[1:0] &&
                                   entry0[bank][QUEUE_ENTRY_W-1:QUEUE_ENTRY_W-2] != LOOKUP_EVICT[1:0];

        always_ff @(posedge clk) begin
            if (queue_pop[bank]) begin
                if (entry1_valid[bank]) begin
                    entry0[bank] <= entry1[bank];
                end else if (push[bank]) begin
                    entry0[bank] <= new_entry[bank];
                end
            end else if (push[bank] && (!entry0_valid[bank] || evict_ahead[bank])) begin
                entry0[bank] <= new_entry[bank];
            end
            if (push[bank] && entry0_valid[bank] && !queue_pop[bank]) begin
                entry1[bank] <= evict_ahead[bank] ? entry0[bank] : new_entry[bank];
            end
        end

        assign head_valid[bank]  = entry0_valid[bank];
        assign head_opcode[bank] = entry0[bank][QUEUE_ENTRY_W-1:QUEUE_ENTRY_W-2];
        assign head_tag[bank]    = entry0[bank][SET_W+TAG_W-1:SET_W];
        assign head_set[bank]    = entry0[bank][SET_W-1:0];
    end

endmodule
