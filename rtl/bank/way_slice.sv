// Directory way slice

module way_slice
    import sf_pkg::*;
(
    input  logic              clk,

    // L2 read and check
    input  logic              load_read,
    input  logic              read_valid,
    input  logic [127:0]      read_data,
    input  logic [7:0]        walk_pair,
    input  logic [1:0]        walk_from,
    input  logic              forward,

    // L3 compare and update
    input  logic              load_update,
    input  logic [30:0]       lookup_tag,
    input  logic              op_read_shared,
    input  logic              op_read_unique,
    input  logic              op_evict,
    input  logic              op_walk,
    input  logic              clear_all,
    input  logic              hold,
    input  logic [7:0]        requester_bit,
    input  logic [7:0]        pair_old,
    input  logic [7:0]        pair_new,
    input  logic [1:0]        own_hit,
    input  logic [1:0]        other_hit,
    input  logic [1:0]        allocate,
    input  logic [1:0]        remove,
    input  logic [1:0]        merge,
    input  logic [1:0]        move_in,
    input  logic [1:0][30:0]  move_tag,
    input  logic [1:0]        move_unique,

    // L3 entries
    output logic [1:0]        entry_valid,
    output logic [1:0]        entry_unique,
    output logic [1:0][30:0]  entry_tag,
    output logic [1:0][7:0]   entry_sharers,
    output logic [1:0]        tag_match,
    output logic [1:0]        corrected,
    output logic [1:0]        uncorrectable,
    output logic [1:0]        read_mover,

    // L4 write
    input  logic              flip_first,
    input  logic              flip_second,
    output logic [127:0]      write_data
);

    logic [1:0][56:0] decoded;
    logic [1:0]       single_error;
    logic [1:0]       double_error;

    logic [1:0][1:0]  read_state;
    logic [1:0][30:0] read_tag;
    logic [1:0][7:0]  read_sharers;

    logic [1:0][1:0]  update_state;
    logic [1:0][30:0] update_tag;
    logic [1:0][7:0]  update_sharers;

    logic [1:0][1:0]  next_state;
    logic [1:0][30:0] next_tag;
    logic [1:0][7:0]  next_sharers;

    logic [1:0]       update_valid;

    for (genvar e = 0; e < 2; e++) begin : g_entry

        logic [1:0]  checked_state;
        logic        bad_state;
        logic        entry_ok;
        logic [7:0]  walk_sharers;
        logic [7:0]  evict_sharers;
        logic        read_alone;
        logic [30:0] write_tag;
        logic [7:0]  write_sharers;
        logic [63:0] codeword;

        // Correct the entry
        secded_decode u_decode (
            .word         (read_data[64*e+63:64*e]),
            .data         (decoded[e]),
            .single_error (single_error[e]),
            .double_error (double_error[e])
        );

        // Treat an uncorrectable entry or state 2'b11 as invalid, and mark the entries a walk moves
        assign checked_state = decoded[e][32:31];
        assign bad_state     = checked_state == 2'b11;
        assign entry_ok      = read_valid && !double_error[e] && !bad_state && checked_state != STATE_INVALID;

        // Take the update of the lookup two ahead in place of the macro data when it wrote the same set.
        // Only the state of an invalid entry is cleared, because tag and sharers are always qualified by it.
        always_ff @(posedge clk) begin
            if (load_read) begin
                corrected[e]     <= read_valid && single_error[e];
                uncorrectable[e] <= read_valid && (double_error[e] || bad_state);
                read_mover[e]    <= entry_ok && walk_from[e] && (decoded[e][40:33] & walk_pair) != 8'd0;
                if (forward) begin
                    read_state[e]   <= update_state[e];
                    read_tag[e]     <= update_tag[e];
                    read_sharers[e] <= update_sharers[e];
                end else begin
                    read_state[e]   <= entry_ok ? checked_state : STATE_INVALID;
                    read_tag[e]     <= decoded[e][30:0];
                    read_sharers[e] <= decoded[e][40:33];
                end
            end
        end

        // Compare the entry
        assign entry_valid[e]   = read_state[e] != STATE_INVALID;
        assign entry_unique[e]  = read_state[e] == STATE_UNIQUE;
        assign entry_tag[e]     = read_tag[e];
        assign entry_sharers[e] = read_sharers[e];
        assign tag_match[e]     = entry_valid[e] && read_tag[e] == lookup_tag;

        // Build the updated entry
        assign read_alone    = (entry_sharers[e] & ~requester_bit) == 8'd0;
        assign evict_sharers = entry_sharers[e] & ~requester_bit;
        assign walk_sharers  = (remove[e] ? entry_sharers[e] & ~pair_old : entry_sharers[e])
                             | (merge[e] ? pair_new : 8'd0);

        // Select the tag with allocate and move_in alone. Neither is raised in a held or clearing step, and the
        // tag of an invalid entry is never read, so the longer priority of the state is not needed here.
        always_comb begin
            if (allocate[e]) begin
                next_tag[e] = lookup_tag;
            end else if (move_in[e]) begin
                next_tag[e] = move_tag[e];
            end else begin
                next_tag[e] = entry_tag[e];
            end
        end

        always_comb begin
            next_state[e]   = read_state[e];
            next_sharers[e] = entry_sharers[e];

            if (clear_all) begin
                next_state[e] = STATE_INVALID;
            end else if (hold) begin
                next_state[e] = read_state[e];
            end else if (allocate[e]) begin
                next_state[e]   = op_read_unique ? STATE_UNIQUE : STATE_SHARED;
                next_sharers[e] = requester_bit;
            end else if (move_in[e]) begin
                next_state[e]   = move_unique[e] ? STATE_UNIQUE : STATE_SHARED;
                next_sharers[e] = pair_new;
            end else if (own_hit[e]) begin
                if (op_read_shared) begin
                    next_state[e]   = (entry_unique[e] && read_alone) ? STATE_UNIQUE : STATE_SHARED;
                    next_sharers[e] = entry_sharers[e] | requester_bit;
                end else if (op_read_unique) begin
                    next_state[e]   = STATE_UNIQUE;
                    next_sharers[e] = requester_bit;
                end else if (op_evict) begin
                    next_sharers[e] = evict_sharers;
                    if (evict_sharers == 8'd0) begin
                        next_state[e] = STATE_INVALID;
                    end
                end
            end else if (other_hit[e]) begin
                if (op_read_unique) begin
                    next_state[e] = STATE_INVALID;
                end else if (op_read_shared) begin
                    next_state[e] = STATE_SHARED;
                end
            end else if (op_walk && (remove[e] || merge[e])) begin
                next_sharers[e] = walk_sharers;
                if (walk_sharers == 8'd0) begin
                    next_state[e] = STATE_INVALID;
                end
            end
        end

        // Register the updated entry
        always_ff @(posedge clk) begin
            if (load_update) begin
                update_state[e]   <= next_state[e];
                update_tag[e]     <= next_tag[e];
                update_sharers[e] <= next_sharers[e];
            end
        end

        // Clear tag and sharers of an invalid entry here, after the register, because an invalid entry is
        // written as the all-zero codeword.
        assign update_valid[e] = update_state[e] != STATE_INVALID;
        assign write_tag     = update_valid[e] ? update_tag[e] : 31'd0;
        assign write_sharers = update_valid[e] ? update_sharers[e] : 8'd0;

        // Encode and inject errors for the write
        secded_encode u_encode (
            .data ({16'd0, write_sharers, update_state[e], write_tag}),
            .word (codeword)
        );

        assign write_data[64*e+63:64*e] = codeword ^ {62'd0, flip_second, flip_first};

    end

endmodule
