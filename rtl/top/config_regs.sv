// Configuration and status registers

module config_regs #(
    parameter int WAYS = 8
) (
    input  logic            core_clk,
    input  logic            core_reset,
    input  logic            reg_request,
    input  logic            reg_write,
    input  logic [7:0]      reg_address,
    // Bits above the widest field are ignored on write
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]     reg_write_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic            reg_done,
    output logic [31:0]     reg_read_data,
    output logic [1:0]      reg_status,
    output logic [3:0]      pair_lock_requested,
    input  logic [3:0]      pair_lock_active,
    input  logic            pairing_change_busy,
    input  logic            traffic_seen,
    output logic [WAYS-1:0] way_mask_lock,
    output logic [WAYS-1:0] way_mask_split,
    output logic [1:0]      inject_mode,
    output logic [1:0]      inject_bank,
    input  logic            inject_taken,
    input  logic            init_done,
    input  logic [2:0]      ecc_corrected_count_increment,
    input  logic [2:0]      ecc_uncorrectable_count_increment,
    input  logic [3:0]      bad_request_count_increment,
    input  logic            mbist_ran,
    input  logic            mbist_fail_any
);

    localparam logic [7:0] ADDRESS_ID                = 8'h00;
    localparam logic [7:0] ADDRESS_PAIR_LOCK         = 8'h01;
    localparam logic [7:0] ADDRESS_WAY_MASK_LOCK     = 8'h02;
    localparam logic [7:0] ADDRESS_WAY_MASK_SPLIT    = 8'h03;
    localparam logic [7:0] ADDRESS_STATUS            = 8'h04;
    localparam logic [7:0] ADDRESS_ECC_CORRECTED     = 8'h05;
    localparam logic [7:0] ADDRESS_ECC_UNCORRECTABLE = 8'h06;
    localparam logic [7:0] ADDRESS_BAD_REQUEST       = 8'h07;
    localparam logic [7:0] ADDRESS_ECC_INJECT        = 8'h08;
    localparam logic [7:0] ADDRESS_CLEAR             = 8'h09;

    localparam logic [1:0] STATUS_DONE       = 2'd0;
    localparam logic [1:0] STATUS_NOT_MAPPED = 2'd1;
    localparam logic [1:0] STATUS_REFUSED    = 2'd2;

    localparam logic [23:0]     ID_PREFIX       = 24'h534601;
    localparam logic [WAYS-1:0] MASK_LOCK_RESET = WAYS'((1 << (WAYS / 2)) - 1);

    logic        mask_refused;
    logic        uncorrectable_seen;
    logic [15:0] ecc_corrected_count;
    logic [15:0] ecc_uncorrectable_count;
    logic [15:0] bad_request_count;

    logic        access_pending;
    logic [7:0]  access_address;
    logic [1:0]  access_status;

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [3:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + {13'd0, increment};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // Decode the access
    logic            write_access;
    logic            address_mapped;
    logic            address_writable;
    logic [WAYS-1:0] new_mask;
    logic            mask_write;
    logic            mask_overlap;
    logic            mask_write_refused;
    logic            inject_write_refused;
    logic [1:0]      status_next;
    logic            write_accepted;
    logic            clear_refused;
    logic            clear_errors;
    logic            change_in_progress;

    assign write_access     = reg_request && reg_write;
    assign address_mapped   = reg_address <= ADDRESS_CLEAR;
    assign address_writable = reg_address == ADDRESS_PAIR_LOCK
                           || reg_address == ADDRESS_WAY_MASK_LOCK
                           || reg_address == ADDRESS_WAY_MASK_SPLIT
                           || reg_address == ADDRESS_ECC_INJECT
                           || reg_address == ADDRESS_CLEAR;
    assign new_mask         = reg_write_data[WAYS-1:0];
    assign mask_write       = reg_address == ADDRESS_WAY_MASK_LOCK || reg_address == ADDRESS_WAY_MASK_SPLIT;
    assign mask_overlap     = reg_address == ADDRESS_WAY_MASK_LOCK
                            ? (new_mask & way_mask_split) != '0
                            : (new_mask & way_mask_lock) != '0;

    assign mask_write_refused   = write_access && mask_write && (mask_overlap || traffic_seen);
    assign inject_write_refused = write_access && reg_address == ADDRESS_ECC_INJECT && reg_write_data[1:0] == 2'd3;

    always_comb begin
        if (!address_mapped) begin
            status_next = STATUS_NOT_MAPPED;
        end else if (reg_write && !address_writable) begin
            status_next = STATUS_REFUSED;
        end else if (mask_write_refused || inject_write_refused) begin
            status_next = STATUS_REFUSED;
        end else begin
            status_next = STATUS_DONE;
        end
    end

    assign write_accepted     = write_access && status_next == STATUS_DONE;
    assign clear_refused      = write_accepted && reg_address == ADDRESS_CLEAR && reg_write_data[0];
    assign clear_errors       = write_accepted && reg_address == ADDRESS_CLEAR && reg_write_data[1];
    assign change_in_progress = pairing_change_busy || pair_lock_requested != pair_lock_active;

    // Update the settings
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            pair_lock_requested <= 4'h0;
            way_mask_lock       <= MASK_LOCK_RESET;
            way_mask_split      <= ~MASK_LOCK_RESET;
            inject_mode         <= 2'd0;
            inject_bank         <= 2'd0;
        end else begin
            if (write_accepted && reg_address == ADDRESS_PAIR_LOCK) begin
                pair_lock_requested <= reg_write_data[3:0];
            end
            if (write_accepted && reg_address == ADDRESS_WAY_MASK_LOCK) begin
                way_mask_lock <= new_mask;
            end
            if (write_accepted && reg_address == ADDRESS_WAY_MASK_SPLIT) begin
                way_mask_split <= new_mask;
            end

            // A write in the same cycle as inject_taken arms a new injection, so the write wins
            if (write_accepted && reg_address == ADDRESS_ECC_INJECT) begin
                inject_mode <= reg_write_data[1:0];
                inject_bank <= reg_write_data[3:2];
            end else if (inject_taken) begin
                inject_mode <= 2'd0;
            end
        end
    end

    // Collect the status
    // A clear keeps the events of its own cycle, so no error is lost.
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            mask_refused            <= 1'b0;
            uncorrectable_seen      <= 1'b0;
            ecc_corrected_count     <= 16'd0;
            ecc_uncorrectable_count <= 16'd0;
            bad_request_count       <= 16'd0;
        end else begin
            if (mask_write_refused) begin
                mask_refused <= 1'b1;
            end else if (clear_refused) begin
                mask_refused <= 1'b0;
            end
            if (ecc_uncorrectable_count_increment != 3'd0) begin
                uncorrectable_seen <= 1'b1;
            end else if (clear_errors) begin
                uncorrectable_seen <= 1'b0;
            end
            ecc_corrected_count <= saturating_add(clear_errors ? 16'd0 : ecc_corrected_count,
                                                  {1'b0, ecc_corrected_count_increment});
            ecc_uncorrectable_count <= saturating_add(clear_errors ? 16'd0 : ecc_uncorrectable_count,
                                                      {1'b0, ecc_uncorrectable_count_increment});
            bad_request_count <= saturating_add(clear_errors ? 16'd0 : bad_request_count,
                                                bad_request_count_increment);
        end
    end

    // Register the access
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            access_pending <= 1'b0;
        end else begin
            access_pending <= reg_request;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reg_request) begin
            access_address <= reg_address;
            access_status  <= status_next;
        end
    end

    // Read back after the update
    logic [31:0] read_value;

    always_comb begin
        case (access_address)
            ADDRESS_ID:                read_value = {ID_PREFIX, 8'(WAYS)};
            ADDRESS_PAIR_LOCK:         read_value = {23'd0, change_in_progress, pair_lock_requested, pair_lock_active};
            ADDRESS_WAY_MASK_LOCK:     read_value = 32'(way_mask_lock);
            ADDRESS_WAY_MASK_SPLIT:    read_value = 32'(way_mask_split);
            ADDRESS_STATUS:            read_value = {26'd0, mbist_fail_any, mbist_ran, uncorrectable_seen,
                                                     mask_refused, change_in_progress, init_done};
            ADDRESS_ECC_CORRECTED:     read_value = {16'd0, ecc_corrected_count};
            ADDRESS_ECC_UNCORRECTABLE: read_value = {16'd0, ecc_uncorrectable_count};
            ADDRESS_BAD_REQUEST:       read_value = {16'd0, bad_request_count};
            ADDRESS_ECC_INJECT:        read_value = {28'd0, inject_bank, inject_mode};
            default:                   read_value = 32'd0;
        endcase
    end

    // Return the response
    always_ff @(posedge core_clk) begin
        if (core_reset) begin
            reg_done      <= 1'b0;
            reg_read_data <= 32'd0;
            reg_status    <= STATUS_DONE;
        end else begin
            reg_done <= access_pending;
            if (access_pending) begin
                reg_read_data <= read_value;
                reg_status    <= access_status;
            end
        end
    end

endmodule
