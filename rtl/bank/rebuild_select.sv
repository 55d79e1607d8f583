// Pairing change step for one set

module rebuild_select #(
    parameter int WAYS = 8
) (
    input  logic                   op_walk,
    input  logic                   unlock,
    input  logic [WAYS-1:0]        entry_valid,
    input  logic [WAYS-1:0]        entry_unique,
    input  logic [WAYS-1:0][30:0]  entry_tag,
    input  logic [WAYS-1:0][7:0]   entry_sharers,
    input  logic [WAYS-1:0]        to_mask,
    input  logic [7:0]             pair_old,
    input  logic [WAYS-1:0]        read_mover,

    output logic [WAYS-1:0]        remove,
    output logic [WAYS-1:0]        merge,
    output logic [WAYS-1:0]        move_in,
    output logic [WAYS-1:0][30:0]  move_tag,
    output logic [WAYS-1:0]        move_unique,
    output logic                   drop_valid,
    output logic [30:0]            drop_tag,
    output logic [7:0]             drop_vector,
    output logic                   again
);

    localparam int RANK_W = $clog2(WAYS + 1);

    // Count the bits below limit with an adder tree rather than a chain
    function automatic logic [RANK_W-1:0] count_below(input logic [WAYS-1:0] bits, input int limit);
        logic [15:0]     padded;
        logic [7:0][1:0] pairs;
        logic [3:0][2:0] quads;
        logic [1:0][3:0] octets;
        padded = '0;
        for (int k = 0; k < WAYS; k++) begin
            padded[k] = bits[k] && k < limit;
        end
        for (int k = 0; k < 8; k++) begin
            pairs[k] = {1'b0, padded[2*k]} + {1'b0, padded[2*k+1]};
        end
        for (int k = 0; k < 4; k++) begin
            quads[k] = {1'b0, pairs[2*k]} + {1'b0, pairs[2*k+1]};
        end
        for (int k = 0; k < 2; k++) begin
            octets[k] = {1'b0, quads[2*k]} + {1'b0, quads[2*k+1]};
        end
        return RANK_W'({1'b0, octets[0]} + {1'b0, octets[1]});
    endfunction

    // Keep the lowest set bit, with a prefix OR per bit instead of a carry chain
    function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] ways);
        logic [WAYS-1:0] below;
        for (int w = 0; w < WAYS; w++) begin
            below[w] = (ways & WAYS'((1 << w) - 1)) != '0;
        end
        return ways & ~below;
    endfunction

    logic [WAYS-1:0]            mover;
    logic [WAYS-1:0]            forced_drop;
    logic [WAYS-1:0]            to_valid;
    logic [WAYS-1:0]            free_ways;
    logic [WAYS-1:0][WAYS-1:0]  same_tag;
    logic [WAYS-1:0]            mergeable;
    logic [WAYS-1:0]            need_free;
    logic [WAYS-1:0][WAYS-1:0]  assign_way;
    logic [WAYS-1:0]            offered;
    logic [WAYS-1:0]            placed;
    logic [WAYS-1:0]            unplaced;
    logic [WAYS-1:0]            candidates;
    logic [WAYS-1:0]            drop_way;

    // Take the entries that hold the pair, found in L2
    assign mover = op_walk ? read_mover : '0;

    // Unfolding a unique entry drops it
    assign forced_drop = unlock ? mover & entry_unique : '0;
    assign to_valid    = entry_valid & to_mask;
    assign free_ways   = to_mask & ~entry_valid;

    // Compare tags between the groups
    for (genvar i = 0; i < WAYS; i++) begin : g_mover
        for (genvar j = 0; j < WAYS; j++) begin : g_target
            assign same_tag[i][j] = to_valid[j] && entry_tag[i] == entry_tag[j];
        end

        assign mergeable[i] = mover[i] && !forced_drop[i] && same_tag[i] != '0;
    end

    // Offer the n-th mover the n-th free way before the tag compare is known
    assign need_free = mover & ~forced_drop;

    for (genvar j = 0; j < WAYS; j++) begin : g_way

        logic [WAYS-1:0] merge_from;
        logic [30:0]     tag_in;
        logic            unique_in;

        // Merge into an entry of the same tag in the new group
        for (genvar i = 0; i < WAYS; i++) begin : g_source
            assign merge_from[i]    = mergeable[i] && same_tag[i][j];
            assign assign_way[j][i] = need_free[i] && free_ways[j]
                                   && count_below(need_free, i) == count_below(free_ways, j);
        end

        assign merge[j] = merge_from != '0;

        // Let a mergeable mover leave its offered way free
        always_comb begin
            tag_in    = '0;
            unique_in = 1'b0;
            for (int i = 0; i < WAYS; i++) begin
                tag_in    |= assign_way[j][i] ? entry_tag[i] : 31'd0;
                unique_in |= assign_way[j][i] && entry_unique[i];
            end
        end

        assign move_in[j]     = (assign_way[j] & ~mergeable) != '0;
        assign move_tag[j]    = tag_in;
        assign move_unique[j] = unique_in;

    end

    always_comb begin
        offered = '0;
        for (int j = 0; j < WAYS; j++) begin
            offered |= assign_way[j];
        end
    end

    assign placed   = offered & ~mergeable;
    assign unplaced = need_free & ~mergeable & ~offered;

    // Drop at most one entry per step and repeat the step for the rest.
    // A step that merged does not drop for lack of a way, because a merged mover may have held one back.
    assign candidates = forced_drop | (mergeable == '0 ? unplaced : '0);
    assign drop_way   = lowest_way(candidates);
    assign again      = ((forced_drop | unplaced) & ~drop_way) != '0;
    assign remove     = mergeable | placed | drop_way;
    assign drop_valid = drop_way != '0;

    always_comb begin
        drop_tag    = '0;
        drop_vector = '0;
        for (int w = 0; w < WAYS; w++) begin
            drop_tag    |= drop_way[w] ? entry_tag[w] : 31'd0;
            drop_vector |= drop_way[w] ? entry_sharers[w] & pair_old : 8'd0;
        end
    end

endmodule
