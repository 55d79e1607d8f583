// March C- memory test engine

module mbist_march #(
    parameter int ADDR_WIDTH = 8,
    parameter int DATA_WIDTH = 128,
    parameter int DEPTH      = 256
) (
    input  logic                  clk,
    input  logic                  reset,
    input  logic                  start,
    output logic                  active,
    output logic                  done,
    output logic                  fail,
    output logic [ADDR_WIDTH-1:0] fail_addr,
    output logic                  mem_read,
    output logic                  mem_write,
    output logic [ADDR_WIDTH-1:0] mem_addr,
    output logic [DATA_WIDTH-1:0] mem_wdata,
    input  logic [DATA_WIDTH-1:0] mem_rdata,
    input  logic                  slot
);

    localparam logic [ADDR_WIDTH-1:0] LAST_ADDR = ADDR_WIDTH'(DEPTH - 1);

    // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0), then one cycle for the last compare
    localparam logic [2:0] ELEMENT_LAST   = 3'd5;
    localparam logic [2:0] ELEMENT_FINISH = 3'd6;

    logic [2:0]            element;
    logic [ADDR_WIDTH-1:0] address;
    logic                  write_pending;
    logic                  check_valid;
    logic                  check_value;
    logic [ADDR_WIDTH-1:0] check_addr;

    logic                  element_reads;
    logic                  element_writes;
    logic                  element_down;
    logic                  read_value;
    logic                  write_value;
    logic                  step_done;
    logic                  last_address;
    logic                  mismatch;

    // Decode the current element
    always_comb begin
        element_reads  = element != 3'd0 && element != ELEMENT_FINISH;
        element_writes = element != ELEMENT_LAST && element != ELEMENT_FINISH;
        element_down   = element == 3'd3 || element == 3'd4;
        read_value     = element == 3'd2 || element == 3'd4;
        write_value    = element == 3'd1 || element == 3'd3;
    end

    // Issue reads in read slots and writes in write slots
    assign mem_read  = active && slot && element_reads && !write_pending;
    assign mem_write = active && !slot && element_writes && (write_pending || !element_reads);
    assign mem_addr  = address;
    assign mem_wdata = {DATA_WIDTH{write_value}};

    assign step_done    = element_writes ? mem_write : mem_read;
    assign last_address = element_down ? (address == '0) : (address == LAST_ADDR);

    // Walk the elements and addresses
    always_ff @(posedge clk) begin
        if (reset) begin
            active        <= 1'b0;
            element       <= '0;
            address       <= '0;
            write_pending <= 1'b0;
        end else if (!active) begin
            if (start) begin
                active        <= 1'b1;
                element       <= '0;
                address       <= '0;
                write_pending <= 1'b0;
            end
        end else if (element == ELEMENT_FINISH) begin
            active <= 1'b0;
        end else begin
            if (mem_read && element_writes) begin
                write_pending <= 1'b1;
            end

            if (mem_write) begin
                write_pending <= 1'b0;
            end

            if (step_done) begin
                if (last_address) begin
                    element <= element + 3'd1;
                    address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDR : '0;
                end else if (element_down) begin
                    address <= address - 1'b1;
                end else begin
                    address <= address + 1'b1;
                end
            end
        end
    end

    // Compare read data one cycle after the read
    always_ff @(posedge clk) begin
        if (reset) begin
            check_valid <= 1'b0;
        end else begin
            check_valid <= mem_read;
        end
    end

    always_ff @(posedge clk) begin
        if (mem_read) begin
            check_value <= read_value;
            check_addr  <= address;
        end
    end

    assign mismatch = check_valid && (mem_rdata != {DATA_WIDTH{check_value}});

    // Hold done, fail and the first failing address until the next start
    always_ff @(posedge clk) begin
        if (reset) begin
            done      <= 1'b0;
            fail      <= 1'b0;
            fail_addr <= '0;
        end else if (start && !active) begin
            done      <= 1'b0;
            fail      <= 1'b0;
            fail_addr <= '0;
        end else begin
            if (active && element == ELEMENT_FINISH) begin
                done <= 1'b1;
            end

            if (mismatch && !fail) begin
                fail      <= 1'b1;
                fail_addr <= check_addr;
            end
        end
    end

endmodule
