// Completion queue to the home agent

module completion_queue
    import sf_pkg::*;
#(
    parameter int DEPTH = 16
) (
    input  logic              clk,
    input  logic              reset,
    input  logic              reserve,
    input  logic              cancel,
    input  logic              retry,
    output logic              reserve_ok,
    input  logic              write_valid,
    input  logic [HOME_W-1:0] write_payload,
    output logic              home_valid,
    output logic [HOME_W-1:0] home_payload,
    input  logic              home_ready,
    output logic              empty
);

    localparam int POINTER_W = $clog2(DEPTH);
    localparam int STORED_W  = HOME_W - 2;

    logic [DEPTH-1:0][STORED_W-1:0] entries;
    logic [STORED_W-1:0]            read_entry;
    logic [POINTER_W-1:0]           write_pointer;
    logic [POINTER_W-1:0]           read_pointer;
    logic [POINTER_W:0]             stored;
    logic [POINTER_W:0]             reserved;
    logic [POINTER_W:0]             reserved_next;
    logic [POINTER_W:0]             reserved_kept;
    logic [POINTER_W:0]             reserved_cancel;
    logic                           output_load;
    logic                           fifo_empty;
    logic                           pop;
    logic                           direct;
    logic                           push;
    logic                           transfer_seen;

    // Let home_ready load the output register directly
    assign output_load = home_ready || !home_valid;
    assign fifo_empty  = stored == '0;
    assign pop         = output_load && !fifo_empty;
    assign direct      = output_load && fifo_empty && write_valid;
    assign push        = write_valid && !direct;

    always_ff @(posedge clk) begin
        if (reset) begin
            home_valid <= 1'b0;
        end else if (output_load) begin
            home_valid <= !fifo_empty || write_valid;
        end
    end

    assign empty = fifo_empty && !home_valid && reserved == '0;

    // Restore the bank number from line address bits [2:1]
    assign read_entry = entries[read_pointer];

    always_ff @(posedge clk) begin
        if (pop) begin
            home_payload <= {read_entry[STORED_W-1], read_entry[2:1], read_entry[STORED_W-2:0]};
        end else if (direct) begin
            home_payload <= write_payload;
        end
    end

    // Store completions behind the output register, without the bank number
    // Every completion is written, because home_ready arrives too late to steer the stores. A direct one lands
    // in the free entry at the write pointer and is left there, since the pointer doesn't move.
    always_ff @(posedge clk) begin
        if (write_valid) begin
            entries[write_pointer] <= {write_payload[HOME_W-1], write_payload[STORED_W-2:0]};
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored        <= '0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + POINTER_W'(1);
            end
            if (pop) begin
                read_pointer <= read_pointer + POINTER_W'(1);
            end
            stored <= stored + (POINTER_W + 1)'(push) - (POINTER_W + 1)'(pop);
        end
    end

    // Release a reservation one cycle after its transfer, from a registered copy of the handshake
    always_ff @(posedge clk) begin
        if (reset) begin
            transfer_seen <= 1'b0;
        end else begin
            transfer_seen <= home_ready && home_valid;
        end
    end

    // Count reserved entries
    // Both counts are formed ahead and the cancel picks one, because it arrives late from the race check.
    assign reserved_kept   = reserved + (POINTER_W + 1)'(reserve) - (POINTER_W + 1)'(retry)
                           - (POINTER_W + 1)'(transfer_seen);
    assign reserved_cancel = reserved_kept - (POINTER_W + 1)'(1);
    assign reserved_next   = cancel ? reserved_cancel : reserved_kept;

    always_ff @(posedge clk) begin
        if (reset) begin
            reserved   <= '0;
            reserve_ok <= 1'b0;
        end else begin
            reserved   <= reserved_next;
            reserve_ok <= cancel ? reserved_cancel < (POINTER_W + 1)'(DEPTH)
                                 : reserved_kept < (POINTER_W + 1)'(DEPTH);
        end
    end

endmodule
