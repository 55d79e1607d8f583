// Bank initialization and MBIST sequencer

module bank_sequencer (
    input  logic       clk,
    input  logic       reset,
    input  logic       issue_slot,
    input  logic       lookup_valid,
    input  logic       pipeline_empty,
    input  logic       mbist_start,
    input  logic       mbist_active,

    output logic       step_valid,
    output logic [7:0] step_set,
    output logic       mbist_run,
    output logic       mbist_select,
    output logic       busy
);

    typedef enum logic [2:0] {
        INIT_WALK,
        INIT_DRAIN,
        IDLE,
        MBIST_WAIT,
        MBIST_RUN
    } sequencer_state_t;

    sequencer_state_t state;
    logic             mbist_pending;

    // Write one set in every issue slot
    assign step_valid = state == INIT_WALK && issue_slot;

    // Start the engines once the pipeline has drained
    assign mbist_run    = state == MBIST_WAIT && pipeline_empty && !lookup_valid;
    assign busy         = state != IDLE || mbist_pending;

    // Keep the macro select in its own register, so that the MBIST mode can hold it by case analysis
    always_ff @(posedge clk) begin
        if (reset) begin
            mbist_select <= 1'b0;
        end else if (mbist_run) begin
            mbist_select <= 1'b1;
        end else if (state == MBIST_RUN && !mbist_active) begin
            mbist_select <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            state         <= INIT_WALK;
            step_set      <= '0;
            mbist_pending <= 1'b0;
        end else begin
            if (mbist_start && state != MBIST_RUN) begin
                mbist_pending <= 1'b1;
            end

            case (state)
                INIT_WALK: begin
                    if (step_valid) begin
                        step_set <= step_set + 8'd1;
                        if (step_set == 8'hff) begin
                            state <= INIT_DRAIN;
                        end
                    end
                end

                INIT_DRAIN: begin
                    if (pipeline_empty) begin
                        state <= IDLE;
                    end
                end

                IDLE: begin
                    if (mbist_pending || mbist_start) begin
                        state <= MBIST_WAIT;
                    end
                end

                MBIST_WAIT: begin
                    if (mbist_run) begin
                        state         <= MBIST_RUN;
                        mbist_pending <= 1'b0;
                    end
                end

                MBIST_RUN: begin
                    if (!mbist_active) begin
                        state <= INIT_WALK;
                    end
                end

                default: begin
                    state <= INIT_WALK;
                end
            endcase
        end
    end

endmodule
