// Test access port controller

module tap_controller (
    input  logic         tap_tck,
    input  logic         tap_trst_n,
    input  logic         tap_tms,
    input  logic         tap_tdi,
    output logic         tap_tdo,
    output logic         mbist_start_pulse,
    input  logic [179:0] mbist_status
);

    localparam logic [3:0] INSTRUCTION_IDCODE       = 4'b0001;
    localparam logic [3:0] INSTRUCTION_MBIST_START  = 4'b1000;
    localparam logic [3:0] INSTRUCTION_MBIST_STATUS = 4'b1001;
    localparam logic [3:0] INSTRUCTION_CAPTURE      = 4'b0001;

    localparam logic [31:0] IDCODE = 32'h0534_6001;
    localparam int STATUS_BITS = 180;
    localparam int MACROS      = 18;

    localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
    localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
    localparam logic [3:0] SELECT_DR_SCAN   = 4'd2;
    localparam logic [3:0] CAPTURE_DR       = 4'd3;
    localparam logic [3:0] SHIFT_DR         = 4'd4;
    localparam logic [3:0] EXIT1_DR         = 4'd5;
    localparam logic [3:0] PAUSE_DR         = 4'd6;
    localparam logic [3:0] EXIT2_DR         = 4'd7;
    localparam logic [3:0] UPDATE_DR        = 4'd8;
    localparam logic [3:0] SELECT_IR_SCAN   = 4'd9;
    localparam logic [3:0] CAPTURE_IR       = 4'd10;
    localparam logic [3:0] SHIFT_IR         = 4'd11;
    localparam logic [3:0] EXIT1_IR         = 4'd12;
    localparam logic [3:0] PAUSE_IR         = 4'd13;
    localparam logic [3:0] EXIT2_IR         = 4'd14;
    localparam logic [3:0] UPDATE_IR        = 4'd15;

    logic [3:0] tap_state;
    logic [3:0] tap_state_next;

    logic [3:0]             instruction;
    logic [3:0]             instruction_shift;
    logic [STATUS_BITS-1:0] data_shift;
    logic [STATUS_BITS-1:0] data_shifted;
    logic [MACROS-1:0]      mbist_done;
    logic [MACROS-1:0]      mbist_done_seen;
    logic [STATUS_BITS-1:0] status_qualified;
    logic                   select_idcode;
    logic                   select_status;
    logic                   select_start;

    // Step the state machine
    always_comb begin
        case (tap_state)
            TEST_LOGIC_RESET: tap_state_next = tap_tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    tap_state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_DR_SCAN:   tap_state_next = tap_tms ? SELECT_IR_SCAN : CAPTURE_DR;
            CAPTURE_DR:       tap_state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         tap_state_next = tap_tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         tap_state_next = tap_tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         tap_state_next = tap_tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         tap_state_next = tap_tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        tap_state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
            SELECT_IR_SCAN:   tap_state_next = tap_tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       tap_state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         tap_state_next = tap_tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         tap_state_next = tap_tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         tap_state_next = tap_tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         tap_state_next = tap_tms ? UPDATE_IR : SHIFT_IR;
            UPDATE_IR:        tap_state_next = tap_tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            tap_state <= TEST_LOGIC_RESET;
        end else begin
            tap_state <= tap_state_next;
        end
    end

    // Shift the instruction
    always_ff @(posedge tap_tck) begin
        if (tap_state == CAPTURE_IR) begin
            instruction_shift <= INSTRUCTION_CAPTURE;
        end else if (tap_state == SHIFT_IR) begin
            instruction_shift <= {tap_tdi, instruction_shift[3:1]};
        end
    end

    always_ff @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            instruction <= INSTRUCTION_IDCODE;
        end else if (tap_state == TEST_LOGIC_RESET) begin
            instruction <= INSTRUCTION_IDCODE;
        end else if (tap_state == UPDATE_IR) begin
            instruction <= instruction_shift;
        end
    end

    // Decode the instruction
    // BYPASS (4'b1111) and every unused code select the one-bit path.
    assign select_idcode = instruction == INSTRUCTION_IDCODE;
    assign select_status = instruction == INSTRUCTION_MBIST_STATUS;
    assign select_start  = instruction == INSTRUCTION_MBIST_START;

    // Synchronize the done bits
    always_comb begin
        for (int macro = 0; macro < MACROS; macro++) begin
            mbist_done[macro] = mbist_status[10*macro];
        end
    end

    sync_bits #(
        .WIDTH (MACROS)
    ) u_done_sync (
        .clk (tap_tck),
        .d   (mbist_done),
        .q   (mbist_done_seen)
    );

    // Qualify each field by its done bit
    always_comb begin
        for (int macro = 0; macro < MACROS; macro++) begin
            status_qualified[10*macro +: 10] = '0;
            if (mbist_done_seen[macro]) begin
                status_qualified[10*macro +: 10] = {mbist_status[10*macro+1 +: 9], 1'b1};
            end
        end
    end

    // Shift the data registers
    // All data registers share one shift register, and TDI enters at the selected register's last bit.
    always_comb begin
        data_shifted = {tap_tdi, data_shift[STATUS_BITS-1:1]};
        if (select_idcode) begin
            data_shifted[31] = tap_tdi;
        end else if (!select_status) begin
            data_shifted[0] = tap_tdi;
        end
    end

    // Capture the data registers
    // The fail and address bits cross without a synchronizer. A field is loaded only after its done bit has
    // passed the synchronizer, because the core holds those bits from done until the next start.
    always_ff @(posedge tap_tck) begin
        if (tap_state == CAPTURE_DR) begin
            if (select_idcode) begin
                data_shift <= {{(STATUS_BITS - 32){1'b0}}, IDCODE};
            end else if (select_status) begin
                data_shift <= status_qualified;
            end else begin
                data_shift <= '0;
            end
        end else if (tap_state == SHIFT_DR) begin
            data_shift <= data_shifted;
        end
    end

    // Request MBIST
    // The pulse lasts one TCK cycle, which has no upper bound because TCK may stop in Run-Test/Idle. The
    // core starts on the rising edge alone and ignores the fall, whether at the next TCK edge or at tap_trst_n.
    always_ff @(posedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            mbist_start_pulse <= 1'b0;
        end else begin
            mbist_start_pulse <= tap_state == UPDATE_DR && select_start && data_shift[0];
        end
    end

    // Drive TDO on the falling edge
    always_ff @(negedge tap_tck or negedge tap_trst_n) begin
        if (!tap_trst_n) begin
            tap_tdo <= 1'b0;
        end else if (tap_state == SHIFT_IR) begin
            tap_tdo <= instruction_shift[0];
        end else if (tap_state == SHIFT_DR) begin
            tap_tdo <= data_shift[0];
        end else begin
            tap_tdo <= 1'b0;
        end
    end

endmodule
