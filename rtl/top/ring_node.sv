// Register ring node

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_reset,
    input  logic        ring_in_valid,
    input  logic [7:0]  ring_in_data,
    output logic        ring_out_valid,
    output logic [7:0]  ring_out_data,
    input  logic        core_clk,
    input  logic        core_reset,
    input  logic        core_rst_n,
    input  logic        test_mode,
    output logic        reg_request,
    output logic        reg_write,
    output logic [7:0]  reg_address,
    output logic [31:0] reg_write_data,
    input  logic        reg_done,
    input  logic [31:0] reg_read_data,
    input  logic [1:0]  reg_status
);

    localparam logic [1:0] KIND_READ     = 2'b01;
    localparam logic [1:0] KIND_WRITE    = 2'b10;
    localparam logic [1:0] KIND_RESPONSE = 2'b11;
    localparam logic [2:0] LAST_BYTE     = 3'd5;

    typedef enum logic [1:0] {
        RING_IDLE,
        RING_HOLD,
        RING_WAIT,
        RING_SEND
    } ring_state_t;

    ring_state_t ring_state;

    logic [2:0]  byte_index;
    logic        frame_taken;
    logic        frame_accepted;
    logic        frame_write;
    logic [7:0]  frame_address;
    logic [31:0] frame_data;
    logic [1:0]  frame_status;
    logic [2:0]  send_index;
    logic        ring_request;
    logic        acknowledge_seen;
    logic        core_rst_n_ring;
    logic        core_reset_seen;

    logic        core_acknowledge;
    logic        request_seen;
    logic        access_busy;
    logic        stale_request;
    logic        access_start;
    logic        access_end;
    logic [31:0] response_data;
    logic [1:0]  response_status;

    // Decode the incoming byte
    logic       header_byte;
    logic       last_byte;
    logic [1:0] header_kind;
    logic [5:0] header_hops;
    logic       header_is_request;
    logic       take_frame;
    logic       forward_byte;
    logic       output_free;
    logic       send_byte;

    assign header_byte       = byte_index == 3'd0;
    assign last_byte         = byte_index == LAST_BYTE;
    assign header_kind       = ring_in_data[7:6];
    assign header_hops       = ring_in_data[5:0];
    assign header_is_request = header_kind == KIND_READ || header_kind == KIND_WRITE;
    assign take_frame        = header_is_request && header_hops == 6'd0;
    assign forward_byte      = ring_in_valid && (header_byte ? !take_frame : !frame_taken);
    assign output_free       = !ring_in_valid && header_byte;
    assign send_byte         = ring_state == RING_SEND && (send_index != 3'd0 || (output_free && !core_reset_seen));

    // Track frame position
    always_ff @(posedge ring_clk) begin
        if (ring_reset || !ring_in_valid) begin
            byte_index     <= 3'd0;
            frame_taken    <= 1'b0;
            frame_accepted <= 1'b0;
        end else begin
            byte_index <= last_byte ? 3'd0 : byte_index + 3'd1;
            if (header_byte) begin
                frame_taken    <= take_frame;
                frame_accepted <= take_frame && ring_state == RING_IDLE;
            end
        end
    end

    // Hold the frame for the core
    // The response reuses frame_data, which the core has already copied once its acknowledge is seen.
    always_ff @(posedge ring_clk) begin
        if (ring_in_valid && header_byte && take_frame && ring_state == RING_IDLE) begin
            frame_write <= header_kind == KIND_WRITE;
        end
        if (ring_in_valid && frame_accepted) begin
            case (byte_index)
                3'd1: frame_address <= ring_in_data;
                3'd2: frame_data[7:0] <= ring_in_data;
                3'd3: frame_data[15:8] <= ring_in_data;
                3'd4: frame_data[23:16] <= ring_in_data;
                3'd5: frame_data[31:24] <= ring_in_data;
                default: ;
            endcase
        end
        if (ring_state == RING_WAIT && acknowledge_seen) begin
            frame_data   <= response_data;
            frame_status <= response_status;
        end

        // Ask again with a read after a core reset, because the register may have lost the write
        if (ring_state == RING_HOLD && core_reset_seen) begin
            frame_write <= 1'b0;
        end
    end

    // Run the ring side of the handshake
    // A new request waits until the core has dropped its previous acknowledge, which can still be high
    // after a ring reset alone. A core reset before the response's first byte has left returns the node to
    // RING_HOLD, which drops the response and raises the request again once the core is out of reset.
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_state   <= RING_IDLE;
            ring_request <= 1'b0;
            send_index   <= 3'd0;
        end else begin
            case (ring_state)
                RING_IDLE: begin
                    if (ring_in_valid && frame_accepted && last_byte) begin
                        ring_state <= RING_HOLD;
                    end
                end
                RING_HOLD: begin
                    if (!acknowledge_seen && !core_reset_seen) begin
                        ring_request <= 1'b1;
                        ring_state   <= RING_WAIT;
                    end
                end
                RING_WAIT: begin
                    if (core_reset_seen) begin
                        ring_request <= 1'b0;
                        ring_state   <= RING_HOLD;
                    end else if (acknowledge_seen) begin
                        ring_request <= 1'b0;
                        ring_state   <= RING_SEND;
                    end
                end
                RING_SEND: begin
                    if (send_byte) begin
                        send_index <= send_index == LAST_BYTE ? 3'd0 : send_index + 3'd1;
                    end
                    if (send_byte && send_index == LAST_BYTE) begin
                        ring_state <= RING_IDLE;
                    end
                    if (core_reset_seen && send_index == 3'd0) begin
                        ring_state <= RING_HOLD;
                    end
                end
            endcase
        end
    end

    // Drive the ring output
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_data  <= 8'h00;
        end else if (send_byte) begin
            ring_out_valid <= 1'b1;
            case (send_index)
                3'd0: ring_out_data <= {KIND_RESPONSE, 4'b0000, frame_status};
                3'd1: ring_out_data <= frame_address;
                3'd2: ring_out_data <= frame_data[7:0];
                3'd3: ring_out_data <= frame_data[15:8];
                3'd4: ring_out_data <= frame_data[23:16];
                default: ring_out_data <= frame_data[31:24];
            endcase
        end else if (forward_byte) begin
            ring_out_valid <= 1'b1;
            if (header_byte && header_is_request) begin
                ring_out_data <= {header_kind, header_hops - 6'd1};
            end else begin
                ring_out_data <= ring_in_data;
            end
        end else begin
            ring_out_valid <= 1'b0;
        end
    end

    // Synchronize the core reset into the ring domain
    // The synchronizer asserts its output as soon as core_rst_n falls, so a core reset that starts before the
    // response's first byte is already seen at the edge that would send that byte.
    reset_sync u_core_reset_sync (
        .clk       (ring_clk),
        .arst_n    (core_rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n_ring)
    );

    assign core_reset_seen = !core_rst_n_ring;

    // Synchronize the handshake levels
    sync_bits #(
        .WIDTH (1)
    ) u_request_sync (
        .clk (core_clk),
        .d   (ring_request),
        .q   (request_seen)
    );

    sync_bits #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk (ring_clk),
        .d   (core_acknowledge),
        .q   (acknowledge_seen)
    );

    assign access_start = request_seen && !core_acknowledge && !access_busy;
    assign access_end   = reg_done && access_busy;

    // Run the core side of the handshake
    // A request still raised when core reset ends was issued before or during that reset. It is served
    // as a read, so the ring gets the value after reset and no write is replayed.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            reg_request      <= 1'b0;
            access_busy      <= 1'b0;
            core_acknowledge <= 1'b0;
            stale_request    <= 1'b1;
        end else begin
            reg_request <= access_start;
            if (!request_seen) begin
                stale_request <= 1'b0;
            end
            if (access_start) begin
                access_busy <= 1'b1;
            end else if (access_end) begin
                access_busy <= 1'b0;
            end
            if (access_end) begin
                core_acknowledge <= 1'b1;
            end else if (!request_seen) begin
                core_acknowledge <= 1'b0;
            end
        end
    end

    // Copy the held request
    always_ff @(posedge core_clk) begin
        if (access_start) begin
            reg_write      <= frame_write && !stale_request;
            reg_address    <= frame_address;
            reg_write_data <= frame_data;
        end
    end

    // Hold the response
    always_ff @(posedge core_clk) begin
        if (access_end) begin
            response_data   <= reg_read_data;
            response_status <= reg_status;
        end
    end

endmodule
