// Snoop and back-invalidation queue

module snoop_queue
    import sf_pkg::*;
#(
    parameter int DEPTH         = 128,
    parameter int SNOOP_ENTRY_W = 3 + 1 + CORES + 1 + LINE_W + 1 + 6 + 1
) (
    input  logic                        clk,
    input  logic                        reset,
    input  logic [2:0]                  reserve_amount,
    input  logic [2:0]                  release_amount,
    input  logic                        cancel,
    output logic                        reserve_ok,
    output logic                        empty,
    input  logic                        read_push_valid,
    input  logic [LINE_W-1:0]           read_push_line,
    input  logic [2:0]                  read_push_opcode,
    input  logic [CORES-1:0]            read_push_targets,
    input  logic                        read_push_grant_valid,
    input  logic [2:0]                  read_push_grant_core,
    input  logic [1:0]                  victim_valid,
    input  logic [1:0][4:0]             victim_index,
    output logic [4:0]                  victim_read_index,
    input  logic [LINE_W-1:0]           victim_read_line,
    input  logic [CORES-1:0]            victim_read_vector,
    input  logic [CORES-1:0]            credit_available,
    output logic [CORES-1:0]            send,
    output logic [CORES-1:0][SNP_W-1:0] send_payload,
    output logic                        ram_write_enable,
    output logic [6:0]                  ram_write_address,
    output logic [63:0]                 ram_write_data,
    output logic                        ram_read_enable,
    output logic [6:0]                  ram_read_address,
    input  logic [SNOOP_ENTRY_W-1:0]    ram_read_data
);

    // Queue entry: the read result of one cycle and the back-invalidations of that cycle's victims
    // The victims' lines and vectors stay in their race-table entries, which the queue reads when it sends them.
    // Two victims in one cycle come only from walk steps, which never meet a read result, so the second index
    // travels in the unused line field.
    typedef struct packed {
        logic [2:0]        grant_core;
        logic              grant_valid;
        logic [CORES-1:0]  targets;
        logic              read_unique;
        logic [LINE_W-1:0] line;
        logic              read;
        logic              first_valid;
        logic [4:0]        first_index;
        logic              second_valid;
    } entry_t;

    logic [7:0]         reserved;
    logic [7:0]         reserved_next;
    logic [7:0]         reserved_kept;
    logic [7:0]         reserved_cancel;
    logic [2:0]         cancel_amount;
    logic [7:0]         stored;
    logic [6:0]         write_pointer;
    logic [6:0]         read_pointer;

    logic               head_valid;
    entry_t             head;
    logic               head_read_done;
    logic               head_first_done;
    logic               prefetch_valid;

    logic               push_valid;
    entry_t             push_entry;
    logic               queue_empty;
    logic               bypass;
    entry_t             candidate;
    logic               candidate_valid;
    logic               candidate_read_done;
    logic               candidate_first_done;
    logic               part_read;
    logic               part_first;
    logic               part_last;
    logic [CORES-1:0]   grant_onehot;
    logic [CORES-1:0]   destinations;
    logic [2:0]         read_opcode;
    logic               sending;
    logic               sent;
    logic               head_free;
    logic               consumed;
    logic               prefetch_consume;
    logic               push_to_head;
    logic               ram_write;
    logic               ram_read;

    // Count reserved slots, releasing a sent entry one cycle late to keep the send decision off the counter
    always_ff @(posedge clk) begin
        if (reset) begin
            sent <= 1'b0;
        end else begin
            sent <= sending;
        end
    end

    // Form both counts ahead and let a cancelled read, which arrives late from the race check, pick one
    assign cancel_amount   = release_amount + 3'd2;
    assign reserved_kept   = reserved + 8'(reserve_amount) - 8'(release_amount) - 8'(sent);
    assign reserved_cancel = reserved + 8'(reserve_amount) - 8'(cancel_amount) - 8'(sent);
    assign reserved_next   = cancel ? reserved_cancel : reserved_kept;

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved   <= '0;
            reserve_ok <= 1'b0;
        end else begin
            reserved   <= reserved_next;
            reserve_ok <= cancel ? reserved_cancel <= 8'(DEPTH - 4) : reserved_kept <= 8'(DEPTH - 4);
        end
    end

    assign empty = reserved == '0;

    // Push the read result and its cycle's victims as one entry, so that every snoop keeps the order of its result
    // A read's victim is sent right after the read's snoops and GRANT, and ahead of every later result.
    assign push_valid = read_push_valid || victim_valid != '0;

    always_comb begin
        push_entry              = '0;
        push_entry.grant_core   = read_push_grant_core;
        push_entry.grant_valid  = read_push_grant_valid;
        push_entry.targets      = read_push_targets;
        push_entry.read_unique  = read_push_opcode == SNP_INVALIDATE;
        push_entry.line         = read_push_valid ? read_push_line : LINE_W'(victim_index[1]);
        push_entry.read         = read_push_valid;
        push_entry.first_valid  = victim_valid != '0;
        push_entry.first_index  = victim_valid[0] ? victim_index[0] : victim_index[1];
        push_entry.second_valid = victim_valid == 2'b11;
    end

    // Send the head, or the read of a pushed entry when the queue is empty
    // A victim is never sent on the push, because its race-table entry is written at the end of that cycle.
    assign queue_empty          = !head_valid && !prefetch_valid && stored == '0;
    assign bypass               = queue_empty && push_valid;
    assign candidate            = head_valid ? head : push_entry;
    assign candidate_valid      = head_valid || (bypass && push_entry.read);
    assign candidate_read_done  = head_valid && head_read_done;
    assign candidate_first_done = head_valid && head_first_done;

    // Send the read first, then the first victim, then the second
    assign part_read  = candidate.read && !candidate_read_done;
    assign part_first = !part_read && candidate.first_valid && !candidate_first_done;
    assign part_last  = part_read  ? !candidate.first_valid :
                        part_first ? !candidate.second_valid : 1'b1;

    assign victim_read_index = part_first ? candidate.first_index : candidate.line[4:0];

    assign grant_onehot = candidate.grant_valid ? (CORES'(1) << candidate.grant_core) : '0;
    assign destinations = part_read ? candidate.targets | grant_onehot : victim_read_vector;
    assign read_opcode  = candidate.read_unique ? SNP_INVALIDATE : SNP_SHARED;
    assign sending      = candidate_valid && (destinations & ~credit_available) == '0;

    for (genvar channel = 0; channel < CORES; channel++) begin : g_send
        assign send[channel]         = sending && destinations[channel];
        assign send_payload[channel] = !part_read           ? {SNP_BACK_INVAL, victim_read_line} :
                                       grant_onehot[channel] ? {SNP_GRANT, candidate.line} :
                                                               {read_opcode, candidate.line};
    end

    // Keep queue order through head, prefetch and memory
    assign head_free        = !head_valid || (sending && part_last);
    assign consumed         = bypass && sending && part_last;
    assign prefetch_consume = head_free && prefetch_valid;
    assign push_to_head     = head_free && !prefetch_valid && stored == '0 && push_valid && !consumed;
    assign ram_write        = push_valid && !consumed && !push_to_head;
    assign ram_read         = stored != '0 && (!prefetch_valid || prefetch_consume);

    always_ff @(posedge clk) begin
        if (reset) begin
            head_valid <= 1'b0;
        end else if (head_free) begin
            head_valid <= prefetch_valid || push_to_head;
        end
    end

    always_ff @(posedge clk) begin
        if (prefetch_consume) begin
            head <= ram_read_data;
        end else if (push_to_head) begin
            head <= push_entry;
        end
    end

    // Mark the parts of the head already sent
    always_ff @(posedge clk) begin
        if (head_free) begin
            head_read_done  <= bypass && sending;
            head_first_done <= 1'b0;
        end else if (sending) begin
            head_read_done  <= 1'b1;
            head_first_done <= part_first;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            prefetch_valid <= 1'b0;
            stored         <= '0;
            write_pointer  <= '0;
            read_pointer   <= '0;
        end else begin
            prefetch_valid <= ram_read || (prefetch_valid && !prefetch_consume);
            stored         <= stored + 8'(ram_write) - 8'(ram_read);
            if (ram_write) begin
                write_pointer <= write_pointer + 7'd1;
            end
            if (ram_read) begin
                read_pointer <= read_pointer + 7'd1;
            end
        end
    end

    assign ram_write_enable  = ram_write;
    assign ram_write_address = write_pointer;
    assign ram_write_data    = {{(64 - SNOOP_ENTRY_W){1'b0}}, push_entry};
    assign ram_read_enable   = ram_read;
    assign ram_read_address  = read_pointer;

    // Two victims come only from walk steps, never with a read result
    always @(posedge clk) begin
        if (!reset) begin
            assert (!(read_push_valid && victim_valid == 2'b11));
        end
    end

endmodule
