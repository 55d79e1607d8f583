// Testbench shared state

`timescale 1ns/1ps

package sf_tb_pkg;

    typedef logic [40:0] line_t;

    // Request opcodes
    localparam logic [3:0] OP_READ_SHARED = 4'h1;
    localparam logic [3:0] OP_READ_UNIQUE = 4'h2;
    localparam logic [3:0] OP_EVICT       = 4'h3;
    localparam logic [3:0] OP_BI_ACK      = 4'h4;

    // Snoop opcodes
    localparam logic [2:0] SNOOP_SHARED     = 3'h1;
    localparam logic [2:0] SNOOP_INVALIDATE = 3'h2;
    localparam logic [2:0] SNOOP_BACK_INVAL = 3'h3;
    localparam logic [2:0] SNOOP_GRANT      = 3'h4;

    // Register indices
    localparam logic [7:0] REG_ID               = 8'h00;
    localparam logic [7:0] REG_PAIR_LOCK        = 8'h01;
    localparam logic [7:0] REG_WAY_MASK_LOCK    = 8'h02;
    localparam logic [7:0] REG_WAY_MASK_SPLIT   = 8'h03;
    localparam logic [7:0] REG_STATUS           = 8'h04;
    localparam logic [7:0] REG_ECC_CORRECTED    = 8'h05;
    localparam logic [7:0] REG_ECC_UNCORRECTABLE = 8'h06;
    localparam logic [7:0] REG_BAD_REQUEST      = 8'h07;
    localparam logic [7:0] REG_ECC_INJECT       = 8'h08;
    localparam logic [7:0] REG_CLEAR            = 8'h09;

    localparam int CORES       = 8;
    localparam int CREDITS     = 4;
    localparam int MAX_READS   = 8;
    localparam int GROUP_SPLIT = 0;
    localparam int GROUP_LOCK  = 1;

    // Line held by one L2
    typedef struct packed {
        logic held;
        logic unique_copy;
        logic read_pending;
        logic read_unique;
        logic granted;
        logic filled;
        logic ack_owed;
        logic drop_on_fill;
        logic share_on_fill;
        logic [1:0] answers_owed;
    } line_state_t;

    typedef struct packed {
        logic [3:0] opcode;
        logic [2:0] core_id;
        line_t      line;
    } directed_t;

    typedef struct packed {
        longint     cycle;
        logic [71:0] payload;
    } completion_t;

    // Cycle count and run state
    longint cycle = 0;
    bit     finishing = 0;

    // Pairing and way masks as the bench expects them
    // The directory model takes a new pairing when it is written, the ports when the change is seen done.
    logic [3:0] active_lock = 4'h0;
    logic [3:0] port_lock   = 4'h0;
    logic [7:0] mask_lock   = 8'h0F;
    logic [7:0] mask_split  = 8'hF0;

    // L2 contents per core
    line_state_t l2_line [CORES][line_t];

    // Traffic controls per core
    line_t     pool [CORES][$];
    directed_t directed [CORES][$];
    bit        traffic_on   [CORES] = '{default: 0};
    int        offer_pct    [CORES] = '{default: 100};
    int        read_pct     [CORES] = '{default: 50};
    int        unique_pct   [CORES] = '{default: 30};
    int        credit_delay [CORES] = '{default: 1};
    bit        credit_hold  [CORES] = '{default: 0};
    int        ack_delay    [CORES] = '{default: 0};
    bit        ack_hold     [CORES] = '{default: 0};
    bit        offer_in_reset = 0;
    bit        bank_spread  [CORES] = '{default: 0};

    // Observed traffic
    int          bi_received [CORES] = '{default: 0};
    int          bi_acked    [CORES] = '{default: 0};
    int          grants      [CORES] = '{default: 0};
    int          snoop_answers [CORES][line_t];
    completion_t completions [$];
    line_t       changed_lines [$];

    // Home agent controls
    int home_ready_pct = 100;
    int fill_delay     = 2;

    function automatic logic [1:0] line_bank(line_t line);
        return line[2:1];
    endfunction

    function automatic logic [7:0] line_set(line_t line);
        return line[10:3];
    endfunction

    function automatic line_t make_line(logic [30:0] tag, logic [7:0] set, logic [1:0] bank);
        return {tag[30:1], set, bank, tag[0]};
    endfunction

    function automatic void fail(string reason);
        if (!finishing) begin
            finishing = 1;
            $display("BENCH FAIL: cycle %0d: %s", cycle, reason);
            $finish;
        end
    endfunction

    function automatic bit is_locked(int core);
        return active_lock[core / 2];
    endfunction

    // Channel idle at the ports as the odd core of a locked pair
    function automatic bit port_idle(int core);
        return port_lock[core / 2] && core % 2 == 1;
    endfunction

    // Requester identity in the directory: a locked pair acts as its even core
    function automatic int requester(int core);
        return is_locked(core) ? (core & ~1) : core;
    endfunction

    function automatic int group_of(int core);
        return is_locked(core) ? GROUP_LOCK : GROUP_SPLIT;
    endfunction

    function automatic int ways_in(int group);
        return $countones(group == GROUP_LOCK ? mask_lock : mask_split);
    endfunction

    function automatic int reads_pending(int core);
        int count = 0;
        foreach (l2_line[core][line]) begin
            if (l2_line[core][line].read_pending) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic void clear_core(int core);
        l2_line[core].delete();
        directed[core].delete();
        snoop_answers[core].delete();
    endfunction

    // Count a snoop answered by an L2, which the home agent waits for
    function automatic void answer_snoop(int core, line_t line);
        if (!snoop_answers[core].exists(line)) begin
            snoop_answers[core][line] = 0;
        end
        snoop_answers[core][line]++;
    endfunction

endpackage
