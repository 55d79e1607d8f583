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
    logic                           transfer_seen;
    logic [POINTER_W:0]             stored_loaded;
    logic [POINTER_W:0]             stored_held;
    logic [POINTER_W-1:0]           write_pointer_loaded;
    logic [POINTER_W-1:0]           write_pointer_held;
    logic [POINTER_W-1:0]           read_pointer_loaded;

    // Let home_ready load the output register directly
    assign output_load = home_ready || !home_valid;
    assign fifo_empty  = stored == '0;
    assign pop         = output_load && !fifo_empty;
    assign direct      = output_load && fifo_empty && write_valid;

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

    // Form the count and pointers for both values of the load enable, which home_ready picks late.
    // When the output register loads, a completion from a non-empty queue pops and a new one is stored,
    // and an empty queue sends the new one direct. When it holds, a new completion is stored.
    assign stored_loaded        = fifo_empty ? stored : stored + (POINTER_W + 1)'(write_valid) - (POINTER_W + 1)'(1);
    assign stored_held          = stored + (POINTER_W + 1)'(write_valid);
    assign write_pointer_loaded = write_valid && !fifo_empty ? write_pointer + POINTER_W'(1) : write_pointer;
    assign write_pointer_held   = write_valid ? write_pointer + POINTER_W'(1) : write_pointer;
    assign read_pointer_loaded  = fifo_empty ? read_pointer : read_pointer + POINTER_W'(1);

    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored        <= '0;
        end else if (output_load) begin
            write_pointer <= write_pointer_loaded;
            read_pointer  <= read_pointer_loaded;
            stored        <= stored_loaded;
        end else begin
            write_pointer <= write_pointer_held;
            stored        <= stored_held;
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
