// L2 agent for one core channel

`timescale 1ns/1ps

module l2_agent
    import sf_tb_pkg::*;
#(
    parameter int CHANNEL = 0
) (
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic        req_valid,
    input  logic        req_ready,
    output logic [47:0] req_payload,
    input  logic        snp_valid,
    input  logic [43:0] snp_payload,
    output logic        snp_credit,
    input  logic        fill_valid,
    input  logic [2:0]  fill_core,
    input  logic [40:0] fill_line
);

    typedef struct packed {
        longint due;
        line_t  line;
    } pending_ack_t;

    int           credits = CREDITS;
    longint       credit_due [$];
    pending_ack_t ack_queue [$];
    bit           in_reset = 0;

    initial begin
        req_valid = 1'b0;
        req_payload = '0;
        snp_credit = 1'b0;
    end

    function automatic line_state_t state_of(line_t line);
        line_state_t state = '0;
        if (l2_line[CHANNEL].exists(line)) begin
            state = l2_line[CHANNEL][line];
        end
        return state;
    endfunction

    function automatic void store(line_t line, line_state_t state);
        if (state == '0) begin
            l2_line[CHANNEL].delete(line);
        end else begin
            l2_line[CHANNEL][line] = state;
        end
    endfunction

    function automatic void queue_ack(line_t line);
        pending_ack_t entry;
        entry.due = cycle + ack_delay[CHANNEL];
        entry.line = line;
        ack_queue.push_back(entry);
    endfunction

    // Finish a read once both GRANT and fill have arrived
    // A group without ways records no line and sends no GRANT, so its read ends at the fill and keeps no copy.
    function automatic void try_complete(line_t line);
        line_state_t state = state_of(line);
        bit          untracked = ways_in(group_of(CHANNEL)) == 0;
        if (state.read_pending && (state.granted || untracked) && state.filled) begin
            state.read_pending = 0;
            state.held = !untracked;
            state.unique_copy = state.read_unique && !state.share_on_fill;
            if (state.drop_on_fill || state.ack_owed) begin
                state.held = 0;
                state.unique_copy = 0;
            end
            if (state.ack_owed) begin
                queue_ack(line);
            end

            // Answer the snoops held for the fill
            repeat (state.answers_owed) answer_snoop(CHANNEL, line);
            state.answers_owed = 0;
            state.granted = 0;
            state.filled = 0;
            state.ack_owed = 0;
            state.drop_on_fill = 0;
            state.share_on_fill = 0;
            state.read_unique = 0;
            store(line, state);
            if (state.held) begin
                changed_lines.push_back(line);
            end
        end
    endfunction

    function automatic void take_snoop(logic [2:0] opcode, line_t line);
        line_state_t state = state_of(line);
        case (opcode)
            SNOOP_GRANT: begin
                if (!state.read_pending || state.granted) begin
                    fail($sformatf("GRANT on channel %0d for line %h without a read waiting for it", CHANNEL, line));
                end
                state.granted = 1;
                grants[CHANNEL]++;
                store(line, state);
                try_complete(line);
            end
            SNOOP_SHARED: begin
                if (state.read_pending && state.granted) begin
                    state.share_on_fill = 1;
                    state.answers_owed++;
                end else begin
                    state.unique_copy = 0;
                    answer_snoop(CHANNEL, line);
                end
                store(line, state);
            end
            SNOOP_INVALIDATE: begin
                if (state.read_pending && state.granted) begin
                    state.drop_on_fill = 1;
                    state.answers_owed++;
                end else begin
                    state.held = 0;
                    state.unique_copy = 0;
                    answer_snoop(CHANNEL, line);
                end
                store(line, state);
            end
            SNOOP_BACK_INVAL: begin
                bi_received[CHANNEL]++;

                // Defer the acknowledge after GRANT until the fill is in and invalidated
                if (state.read_pending && state.granted) begin
                    if (state.ack_owed) begin
                        fail($sformatf("second BACK_INVAL on channel %0d for line %h before its fill", CHANNEL, line));
                    end
                    state.ack_owed = 1;
                end else begin
                    state.held = 0;
                    state.unique_copy = 0;
                    queue_ack(line);
                end
                store(line, state);
            end
            default: begin
                fail($sformatf("reserved snoop opcode %0d on channel %0d", opcode, CHANNEL));
            end
        endcase
    endfunction

    // Pick a line of the pool that matches the wanted request
    function automatic bit pick_line(bit want_read, output line_t line);
        line_state_t state;
        if (pool[CHANNEL].size() == 0) begin
            return 0;
        end
        for (int attempt = 0; attempt < (bank_spread[CHANNEL] ? 32 : 6); attempt++) begin
            line = pool[CHANNEL][$urandom_range(pool[CHANNEL].size() - 1)];
            if (bank_spread[CHANNEL] && line[2:1] != spread_bank) begin
                continue;
            end
            state = state_of(line);
            if (want_read && !state.held && !state.read_pending) begin
                return 1;
            end
            if (!want_read && state.held) begin
                return 1;
            end
        end
        return 0;
    endfunction

    function automatic void present(logic [3:0] opcode, line_t line, logic [2:0] core_id = CHANNEL[2:0]);
        req_valid <= 1'b1;
        req_payload <= {opcode, core_id, line};
    endfunction

    function automatic void start_read(logic [3:0] opcode, line_t line);
        line_state_t state = state_of(line);
        state.read_pending = 1;
        state.read_unique = (opcode == OP_READ_UNIQUE);
        state.granted = 0;
        state.filled = 0;
        store(line, state);
        present(opcode, line);
    endfunction

    function automatic void start_evict(line_t line);
        line_state_t state = state_of(line);
        state.held = 0;
        state.unique_copy = 0;
        store(line, state);
        present(OP_EVICT, line);
    endfunction

    // Bank order of the balanced spread, a rotation that starts at the channel's own bank
    logic [1:0] spread_bank = CHANNEL[1:0];

    function automatic void advance_spread();
        spread_bank = spread_bank + 2'd1;
    endfunction

    // Choose the next request: acknowledges first, then directed, then random
    function automatic void choose_request();
        line_t     line;
        directed_t order;
        bit        want_read;
        if (ack_queue.size() > 0 && !ack_hold[CHANNEL] && ack_queue[0].due <= cycle) begin
            present(OP_BI_ACK, ack_queue[0].line);
            bi_acked[CHANNEL]++;
            void'(ack_queue.pop_front());
            return;
        end
        if (directed[CHANNEL].size() > 0 && !((directed[CHANNEL][0].opcode == OP_READ_SHARED
             || directed[CHANNEL][0].opcode == OP_READ_UNIQUE) && reads_pending(CHANNEL) >= MAX_READS)) begin
            order = directed[CHANNEL].pop_front();

            // Send a request with a foreign core ID as it is, since the slice drops it
            if (order.core_id != CHANNEL[2:0]) begin
                present(order.opcode, order.line, order.core_id);
            end else if (order.opcode == OP_READ_SHARED || order.opcode == OP_READ_UNIQUE) begin
                start_read(order.opcode, order.line);
            end else if (order.opcode == OP_EVICT) begin
                start_evict(order.line);
            end else begin
                present(order.opcode, order.line);
            end
            return;
        end
        if (!traffic_on[CHANNEL] || port_idle(CHANNEL)) begin
            return;
        end
        if ($urandom_range(99) >= offer_pct[CHANNEL]) begin
            return;
        end
        want_read = $urandom_range(99) < read_pct[CHANNEL];
        if (want_read && reads_pending(CHANNEL) >= MAX_READS) begin
            if (read_pct[CHANNEL] >= 100) begin
                return;
            end
            want_read = 0;
        end
        if (bank_spread[CHANNEL]) begin
            if (pick_line(want_read, line) || pick_line(!want_read, line)) begin
                if (!state_of(line).held && reads_pending(CHANNEL) < MAX_READS) begin
                    start_read($urandom_range(99) < unique_pct[CHANNEL] ? OP_READ_UNIQUE : OP_READ_SHARED, line);
                    advance_spread();
                end else if (state_of(line).held) begin
                    start_evict(line);
                    advance_spread();
                end
            end
            return;
        end
        if (pick_line(want_read, line)) begin
            if (want_read) begin
                start_read($urandom_range(99) < unique_pct[CHANNEL] ? OP_READ_UNIQUE : OP_READ_SHARED, line);
            end else begin
                start_evict(line);
            end
        end else if (!want_read && reads_pending(CHANNEL) < MAX_READS && pick_line(1, line)) begin
            start_read($urandom_range(99) < unique_pct[CHANNEL] ? OP_READ_UNIQUE : OP_READ_SHARED, line);
        end else if (want_read && read_pct[CHANNEL] < 100 && pick_line(0, line)) begin
            start_evict(line);
        end
    endfunction

    function automatic void reset_agent();
        clear_core(CHANNEL);
        credits = CREDITS;
        credit_due.delete();
        ack_queue.delete();
    endfunction

    // Clear the L2 side as soon as the core reset asserts
    always @(negedge core_rst_n) begin
        reset_agent();
        in_reset = 1;
    end

    always @(posedge core_clk) begin
        if (!core_rst_n) begin
            snp_credit <= 1'b0;

            // Offer one read across the reset when asked, so that it lands in the first ready cycle
            if (in_reset) begin
                in_reset = 0;
                req_valid <= 1'b0;
                if (offer_in_reset && pool[CHANNEL].size() > 0 && !port_idle(CHANNEL)) begin
                    start_read(OP_READ_SHARED, pool[CHANNEL][0]);
                end
            end
            if (req_valid && req_ready) begin
                fail($sformatf("request accepted on channel %0d during core reset", CHANNEL));
            end
            if (snp_valid) begin
                fail($sformatf("snoop sent on channel %0d during core reset", CHANNEL));
            end
        end else begin

            // Retire an accepted request
            if (req_valid && req_ready) begin
                req_valid <= 1'b0;
            end

            // Take a snoop against the credit count
            if (snp_valid) begin
                if (port_idle(CHANNEL)) begin
                    fail($sformatf("snoop on channel %0d of a locked pair", CHANNEL));
                end
                if (credits == 0) begin
                    fail($sformatf("snoop on channel %0d without a credit", CHANNEL));
                end
                credits--;
                credit_due.push_back(cycle + credit_delay[CHANNEL]);
                take_snoop(snp_payload[43:41], snp_payload[40:0]);
            end

            // Take a fill from the home agent
            if (fill_valid && fill_core == CHANNEL[2:0]) begin
                line_state_t state;
                state = state_of(fill_line);
                if (!state.read_pending || state.filled) begin
                    fail($sformatf("fill on core %0d for line %h without a read", CHANNEL, fill_line));
                end
                state.filled = 1;
                store(fill_line, state);
                try_complete(fill_line);
            end

            // Return one credit per cycle when due
            snp_credit <= 1'b0;
            if (port_idle(CHANNEL)) begin
                credits = CREDITS;
                credit_due.delete();
            end else if (credit_due.size() > 0 && !credit_hold[CHANNEL] && credit_due[0] <= cycle) begin
                void'(credit_due.pop_front());
                credits++;
                snp_credit <= 1'b1;
            end

            // Offer the next request
            if (!req_valid || req_ready) begin
                choose_request();
            end
        end
    end

endmodule
