// Snoop and back-invalidation queue

module snoop_queue
    import sf_pkg::*;
#(
    parameter int DEPTH         = 128,
    parameter int SNOOP_ENTRY_W = 3 + 1 + CORES + 3 + LINE_W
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
    input  logic                        bi_push_valid,
    input  logic [LINE_W-1:0]           bi_push_line,
    input  logic [CORES-1:0]            bi_push_targets,
    output logic                        bi_push_accept,
    input  logic [CORES-1:0]            credit_available,
    output logic [CORES-1:0]            send,
    output logic [CORES-1:0][SNP_W-1:0] send_payload,
    output logic                        ram_write_enable,
    output logic [6:0]                  ram_write_address,
    output logic [63:0]                 ram_write_data,
    output logic                        ram_read_enable,
    output logic [6:0]                  ram_read_address,
    input  logic [SNOOP_ENTRY_W-1:0]      ram_read_data
);

    logic [7:0]         reserved;
    logic [7:0]         reserved_next;
    logic [7:0]         reserved_kept;
    logic [7:0]         reserved_cancel;
    logic [2:0]         cancel_amount;
    logic [7:0]         stored;
    logic [6:0]         write_pointer;
    logic [6:0]         read_pointer;

    logic               head_valid;
    logic [SNOOP_ENTRY_W-1:0] head;
    logic               prefetch_valid;

    logic               push_valid;
    logic [SNOOP_ENTRY_W-1:0] push_entry;
    logic [SNOOP_ENTRY_W-1:0] read_entry;
    logic [SNOOP_ENTRY_W-1:0] bi_entry;
    logic               held_valid;
    logic [SNOOP_ENTRY_W-1:0] held_entry;
    logic               queue_empty;
    logic               bypass;
    logic [SNOOP_ENTRY_W-1:0] candidate;
    logic               candidate_valid;
    logic [LINE_W-1:0]  candidate_line;
    logic [2:0]         candidate_opcode;
    logic [CORES-1:0]   candidate_targets;
    logic               candidate_grant_valid;
    logic [2:0]         candidate_grant_core;
    logic [CORES-1:0]   grant_onehot;
    logic [CORES-1:0]   destinations;
    logic               sending;
    logic               sent;
    logic               head_free;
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

    // Push a held read first, then a back-invalidation, then the read of this cycle
    // A back-invalidation is offered from the cycle after its result, so it is older than the read result that
    // arrives with it. That read waits one cycle in the held register. While a read is held, a new
    // back-invalidation waits in the race table, so it can still fall behind reads that keep arriving every cycle.
    assign read_entry = {read_push_grant_core, read_push_grant_valid, read_push_targets, read_push_opcode,
                         read_push_line};
    assign bi_entry   = {3'd0, 1'b0, bi_push_targets, SNP_BACK_INVAL, bi_push_line};

    assign push_valid     = held_valid || bi_push_valid || read_push_valid;
    assign bi_push_accept = bi_push_valid && !held_valid;
    assign push_entry     = held_valid    ? held_entry :
                            bi_push_valid ? bi_entry   : read_entry;

    always_ff @(posedge clk) begin
        if (reset) begin
            held_valid <= 1'b0;
        end else begin
            held_valid <= read_push_valid && (held_valid || bi_push_valid);
        end
    end

    always_ff @(posedge clk) begin
        if (read_push_valid) begin
            held_entry <= read_entry;
        end
    end

    // Send the head, or the pushed entry when the queue is empty
    assign queue_empty     = !head_valid && !prefetch_valid && stored == '0;
    assign bypass          = queue_empty && push_valid;
    assign candidate       = head_valid ? head : push_entry;
    assign candidate_valid = head_valid || bypass;

    assign {candidate_grant_core, candidate_grant_valid, candidate_targets, candidate_opcode, candidate_line} = candidate;

    assign grant_onehot = candidate_grant_valid ? (CORES'(1) << candidate_grant_core) : '0;
    assign destinations = candidate_targets | grant_onehot;
    assign sending      = candidate_valid && (destinations & ~credit_available) == '0;

    for (genvar channel = 0; channel < CORES; channel++) begin : g_send
        assign send[channel]         = sending && destinations[channel];
        assign send_payload[channel] = {grant_onehot[channel] ? SNP_GRANT : candidate_opcode, candidate_line};
    end

    // Keep queue order through head, prefetch and memory
    assign head_free        = !head_valid || sending;
    assign prefetch_consume = head_free && prefetch_valid;
    assign push_to_head     = head_free && !prefetch_valid && stored == '0 && push_valid && !(bypass && sending);
    assign ram_write        = push_valid && !(bypass && sending) && !push_to_head;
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

endmodule
