// Hit, allocation and victim choice

module way_select #(
    parameter int WAYS = 8
) (
    input  logic [WAYS-1:0]        entry_valid,
    input  logic [WAYS-1:0]        entry_unique,
    input  logic [WAYS-1:0][30:0]  entry_tag,
    input  logic [WAYS-1:0][7:0]   entry_sharers,
    input  logic [WAYS-1:0]        tag_match,
    input  logic [WAYS-1:0]        own_mask,
    input  logic [WAYS-1:0]        other_mask,
    input  logic [WAYS-1:0]        victim_way,
    input  logic [7:0]             requester_bit,
    input  logic                   op_read_shared,
    input  logic                   op_read_unique,
    input  logic                   op_evict,
    input  logic                   retry,

    output logic [WAYS-1:0]        own_hit,
    output logic [WAYS-1:0]        other_hit,
    output logic [WAYS-1:0]        allocate,
    output logic                   hit,
    output logic                   other_group,
    output logic [7:0]             snoop_vector,
    output logic                   owner_valid,
    output logic [2:0]             owner,
    output logic [7:0]             sharers,
    output logic                   victim_valid,
    output logic [30:0]            victim_tag,
    output logic [7:0]             victim_vector
);

    // Keep the lowest set bit, with a prefix OR per bit instead of a carry chain
    function automatic logic [WAYS-1:0] lowest_way(input logic [WAYS-1:0] ways);
        logic [WAYS-1:0] below;
        for (int w = 0; w < WAYS; w++) begin
            below[w] = (ways & WAYS'((1 << w) - 1)) != '0;
        end
        return ways & ~below;
    endfunction

    logic            op_read;
    logic [7:0]      own_sharers;
    logic [7:0]      other_sharers;
    logic            own_unique;
    logic            other_unique;
    logic [7:0]      own_others;
    logic [WAYS-1:0] free_ways;
    logic [WAYS-1:0] free_first;
    logic            miss_allocate;
    logic            victimize;
    logic [7:0]      owner_vector;
    logic [30:0]     chosen_tag;
    logic [7:0]      chosen_sharers;

    assign op_read = op_read_shared || op_read_unique;

    // Split the matches by group
    assign own_hit   = (op_read || op_evict) ? tag_match & own_mask : '0;
    assign other_hit = op_read ? tag_match & other_mask : '0;

    // Gather the matching entries of both groups
    always_comb begin
        own_sharers    = '0;
        other_sharers  = '0;
        chosen_tag     = '0;
        chosen_sharers = '0;
        for (int w = 0; w < WAYS; w++) begin
            own_sharers    |= own_hit[w] ? entry_sharers[w] : 8'd0;
            other_sharers  |= other_hit[w] ? entry_sharers[w] : 8'd0;
            chosen_tag     |= victim_way[w] ? entry_tag[w] : 31'd0;
            chosen_sharers |= victim_way[w] ? entry_sharers[w] : 8'd0;
        end
    end

    assign own_unique   = |(own_hit & entry_unique);
    assign other_unique = |(other_hit & entry_unique);
    assign own_others   = own_sharers & ~requester_bit;
    assign hit          = |own_hit;
    assign other_group  = |other_hit;

    // Allocate in the lowest free way, else in the round-robin way
    assign free_ways     = own_mask & ~entry_valid;
    assign free_first    = lowest_way(free_ways);
    assign miss_allocate = op_read && !hit && (own_mask != '0) && !retry;
    assign victimize     = miss_allocate && (free_ways == '0);
    assign allocate      = miss_allocate ? ((free_ways != '0) ? free_first : victim_way) : '0;

    // Snoop the owner on a shared read, every other holder on a unique read
    assign owner_vector = (op_read && !retry) ? (own_unique ? own_others : 8'd0) | (other_unique ? other_sharers : 8'd0) : 8'd0;

    always_comb begin
        owner = '0;
        for (int c = 0; c < 8; c++) begin
            owner |= owner_vector[c] ? 3'(c) : 3'd0;
        end
    end

    always_comb begin
        snoop_vector = '0;
        owner_valid  = 1'b0;
        sharers      = '0;
        if (!retry) begin
            if (op_read_shared) begin
                snoop_vector = owner_vector;
            end else if (op_read_unique) begin
                snoop_vector = own_others | other_sharers;
            end
            owner_valid = owner_vector != 8'd0;

            if (miss_allocate) begin
                sharers = requester_bit;
            end else if (hit && op_read_shared) begin
                sharers = own_sharers | requester_bit;
            end else if (hit && op_read_unique) begin
                sharers = requester_bit;
            end else if (hit && op_evict) begin
                sharers = own_others;
            end
        end
    end

    // Report the victim for back-invalidation
    assign victim_valid  = victimize;
    assign victim_tag    = victimize ? chosen_tag : '0;
    assign victim_vector = victimize ? chosen_sharers : '0;

endmodule
