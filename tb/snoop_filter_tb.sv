// Snoop filter top testbench

`timescale 1ns/1ps

module snoop_filter_tb;

    import sf_tb_pkg::*;

    logic [7:0]   req_valid;
    logic [7:0]   req_ready;
    logic [383:0] req_payload;
    logic [7:0]   snp_valid;
    logic [351:0] snp_payload;
    logic [7:0]   snp_credit;
    logic         core_clk = 1'b0;
    logic         core_rst_n = 1'b1;
    logic [15:0]  scan_in = '0;
    logic [15:0]  scan_out;
    logic         home_valid;
    logic         home_ready;
    logic [71:0]  home_payload;
    logic         ring_clk = 1'b0;
    logic         ring_rst_n = 1'b1;
    logic         ring_in_valid;
    logic [7:0]   ring_in_data;
    logic         ring_out_valid;
    logic [7:0]   ring_out_data;
    logic         tap_tck = 1'b0;
    logic         tap_trst_n = 1'b1;
    logic         tap_tms;
    logic         tap_tdi;
    logic         tap_tdo;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic         fill_valid;
    logic [2:0]   fill_core;
    logic [40:0]  fill_line;

    real          period_ns = 1.25;
    string        test_name = "workload";
    int           ways = 8;

    snoop_filter dut (
        .req_valid      (req_valid),
        .req_ready      (req_ready),
        .req_payload    (req_payload),
        .snp_valid      (snp_valid),
        .snp_payload    (snp_payload),
        .snp_credit     (snp_credit),
        .core_clk       (core_clk),
        .core_rst_n     (core_rst_n),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .home_valid     (home_valid),
        .home_ready     (home_ready),
        .home_payload   (home_payload),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .tap_tck        (tap_tck),
        .tap_trst_n     (tap_trst_n),
        .tap_tms        (tap_tms),
        .tap_tdi        (tap_tdi),
        .tap_tdo        (tap_tdo),
        .scan_en        (scan_en),
        .test_mode      (test_mode)
    );

    for (genvar c = 0; c < CORES; c++) begin : g_l2
        l2_agent #(.CHANNEL(c)) u_agent (
            .core_clk    (core_clk),
            .core_rst_n  (core_rst_n),
            .req_valid   (req_valid[c]),
            .req_ready   (req_ready[c]),
            .req_payload (req_payload[48 * c +: 48]),
            .snp_valid   (snp_valid[c]),
            .snp_payload (snp_payload[44 * c +: 44]),
            .snp_credit  (snp_credit[c]),
            .fill_valid  (fill_valid),
            .fill_core   (fill_core),
            .fill_line   (fill_line)
        );
    end

    home_agent u_home (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .home_valid   (home_valid),
        .home_ready   (home_ready),
        .home_payload (home_payload),
        .fill_valid   (fill_valid),
        .fill_core    (fill_core),
        .fill_line    (fill_line)
    );

    ring_master u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    tap_driver u_tap (
        .tap_tck (tap_tck),
        .tap_tms (tap_tms),
        .tap_tdi (tap_tdi),
        .tap_tdo (tap_tdo)
    );

    directory_scoreboard u_board (
        .core_clk     (core_clk),
        .core_rst_n   (core_rst_n),
        .req_valid    (req_valid),
        .req_ready    (req_ready),
        .req_payload  (req_payload),
        .snp_valid    (snp_valid),
        .snp_payload  (snp_payload),
        .home_valid   (home_valid),
        .home_ready   (home_ready),
        .home_payload (home_payload)
    );

    // Clocks on unrelated phases
    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        #0.31;
        forever #(period_ns / 2.0) core_clk = ~core_clk;
    end

    // Ring and test clocks whose period a case may change, and TCK that may stop in its low phase
    // TCK advances in steps of one half period (20 ns unless a case changes it), so a slow half period ends at
    // the next step once tck_steps is lowered.
    real ring_half_ns = 5.0;
    real tck_half_ns = 20.0;
    int  tck_steps = 1;
    bit  tck_stopped = 0;

    initial begin
        #1.77;
        forever #(ring_half_ns) ring_clk = ~ring_clk;
    end

    initial begin
        int steps;
        #3.13;
        forever begin
            steps = 0;
            while (steps < tck_steps) begin
                #(tck_half_ns);
                steps++;
            end
            if (tap_tck || !tck_stopped) tap_tck = ~tap_tck;
        end
    end

    always @(negedge core_clk) begin
        cycle = cycle + 1;
    end

    // Ports fall at once when their reset asserts
    always @(negedge core_rst_n) begin
        #0.02;
        if (req_ready !== 8'h00 || snp_valid !== 8'h00 || home_valid !== 1'b0) begin
            fail($sformatf("core reset did not clear req_ready %b snp_valid %b home_valid %b at once",
                           req_ready, snp_valid, home_valid));
        end
    end

    // Time the opening of the request channels after every core reset
    // Expect one fixed cycle count, because the phase counter and the four walks all restart from reset.
    // With test_mode high the release skips the two cycles of the reset synchronizer.
    // A case that lets an MBIST start reach the core in the walk after the release sets release_runs_mbist, and
    // the run then keeps the channels closed until its own walk has ended, which the case checks itself.
    localparam int READY_AFTER_RESET = 524;
    longint core_released = 0;
    bit     release_runs_mbist = 0;

    always @(posedge core_rst_n) begin
        int    expected;
        string mode;
        expected = READY_AFTER_RESET;
        mode = "";
        if (test_mode) begin
            expected = READY_AFTER_RESET - 2;
            mode = " in test mode";
        end
        core_released = cycle;
        while (core_rst_n && req_ready == 8'h00 && (cycle - core_released <= 3000 || release_runs_mbist && cycle - core_released <= 8000)) begin
            @(posedge core_clk);
        end
        if (core_rst_n && release_runs_mbist) begin
            $display("request channels open %0d cycles after core reset release and an MBIST run", cycle - core_released);
        end else if (core_rst_n && req_ready == 8'h00) begin
            fail($sformatf("request channels still closed %0d cycles after core reset release%s", cycle - core_released, mode));
        end else if (core_rst_n) begin
            $display("request channels open %0d cycles after core reset release%s", cycle - core_released, mode);
            if (cycle - core_released != expected) begin
                fail($sformatf("request channels opened %0d cycles after core reset release%s, expected %0d",
                               cycle - core_released, mode, expected));
            end
        end
    end

    // Lookups per bank for the throughput figure
    bit     counting = 0;
    longint bank_lookups [4];
    longint last_completion = 0;
    longint completion_gap = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && counting) begin
            for (int c = 0; c < CORES; c++) begin
                logic [3:0] opcode;
                opcode = req_payload[48 * c + 44 +: 4];
                if (req_valid[c] && req_ready[c]
                    && (opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE || opcode == OP_EVICT)) begin
                    bank_lookups[req_payload[48 * c + 1 +: 2]]++;
                end
            end
        end
        if (core_rst_n && home_valid && home_ready) begin
            if (counting && cycle - last_completion > completion_gap) begin
                completion_gap = cycle - last_completion;
            end
            last_completion = cycle;
        end
    end

    // Steps shared by the tests
    task automatic wait_cycles(int count);
        repeat (count) @(posedge core_clk);
    endtask

    task automatic core_reset(int length);
        @(posedge core_clk);
        #(period_ns * $urandom_range(90, 10) / 100.0);
        core_rst_n = 1'b0;
        repeat (length) @(posedge core_clk);
        #(period_ns * 0.3);
        core_rst_n = 1'b1;
    endtask

    // Return one edge after the release, so that a frame started next has its first byte on the
    // third edge, the first one that the node takes
    task automatic ring_reset(int length);
        @(posedge ring_clk);
        #2.9;
        ring_rst_n = 1'b0;
        repeat (length) @(posedge ring_clk);
        #3.3;
        ring_rst_n = 1'b1;
        @(posedge ring_clk);
    endtask

    task automatic tap_reset(int length);
        @(posedge tap_tck);
        #7.0;
        tap_trst_n = 1'b0;
        u_tap.hold_tms_high(1);
        repeat (length) @(posedge tap_tck);
        #11.0;
        tap_trst_n = 1'b1;
        u_tap.hold_tms_high(0);
    endtask

    // Wait for the initialization walk to open the request channels
    task automatic wait_init(string where);
        longint start = cycle;
        while (req_ready[0] !== 1'b1 && req_ready[2] !== 1'b1) begin
            @(posedge core_clk);
            if (cycle - start > 3000) begin
                fail($sformatf("%s: request channels still not ready %0d cycles after reset", where, cycle - start));
            end
        end
        $display("%s: channels ready %0d cycles after core reset release", where, cycle - start);
    endtask

    task automatic read_reg(logic [7:0] address, output logic [31:0] value);
        u_ring.read_reg(address, value);
    endtask

    task automatic write_reg(logic [7:0] address, logic [31:0] value, logic [5:0] want);
        logic [5:0] status;
        u_ring.write_reg(address, value, status);
        if (status != want) begin
            fail($sformatf("write of register %h with %h returned status %0d, expected %0d", address, value, status, want));
        end
    endtask

    function automatic void compare_reg(logic [7:0] address, logic [31:0] value, logic [31:0] mask, logic [31:0] want);
        if ((value & mask) != want) begin
            fail($sformatf("register %h reads %h, expected %h under mask %h", address, value, want, mask));
        end
    endfunction

    task automatic expect_reg(logic [7:0] address, logic [31:0] mask, logic [31:0] want);
        logic [31:0] value;
        read_reg(address, value);
        compare_reg(address, value, mask, want);
    endtask

    // Read the identity and masks that the slice starts with
    task automatic check_config_reset();
        logic [31:0] value;
        read_reg(REG_ID, value);
        if (value[31:8] != 24'h534601 || value[7:0] < 6 || value[7:0] > 12 || value[0]) begin
            fail($sformatf("ID register reads %h", value));
        end
        ways = value[7:0];
        expect_reg(REG_WAY_MASK_LOCK, 32'hFFFF_FFFF, (32'd1 << (ways / 2)) - 1);
        expect_reg(REG_WAY_MASK_SPLIT, 32'hFFFF_FFFF, ((32'd1 << ways) - 1) & ~((32'd1 << (ways / 2)) - 1));
        expect_reg(REG_PAIR_LOCK, 32'h1FF, 32'h0);
        expect_reg(REG_STATUS, 32'h7, 32'h1);
        mask_lock = 8'((32'd1 << (ways / 2)) - 1);
        mask_split = 8'(((32'd1 << ways) - 1) & ~((32'd1 << (ways / 2)) - 1));
        active_lock = 4'h0;
        port_lock = 4'h0;
    endtask

    task automatic start_slice(string where);
        core_reset(20);
        wait_init(where);
        check_config_reset();
    endtask

    // Stop the traffic and let every request finish, served by one process
    string quiesce_where;
    bit    quiesce_busy = 0;
    event  quiesce_start;

    function automatic bit slice_busy();
        bit busy = (req_valid != 0) || (snp_valid != 0) || home_valid;
        for (int c = 0; c < CORES; c++) begin
            busy |= reads_pending(c) != 0 || directed[c].size() != 0 || bi_received[c] != bi_acked[c];
        end
        return busy;
    endfunction

    function automatic void report_stuck();
        for (int c = 0; c < CORES; c++) begin
            $display("core %0d: reads pending %0d, directed %0d, BACK_INVAL %0d acknowledged %0d",
                     c, reads_pending(c), directed[c].size(), bi_received[c], bi_acked[c]);
        end
        fail($sformatf("%s: traffic did not drain", quiesce_where));
    endfunction

    function automatic void stop_traffic();
        for (int c = 0; c < CORES; c++) begin
            traffic_on[c] = 0;
            credit_hold[c] = 0;
            ack_hold[c] = 0;
        end
        home_ready_pct = 100;
    endfunction

    always begin
        longint start;
        int     quiet;
        @(quiesce_start);
        start = cycle;
        quiet = 0;
        stop_traffic();
        while (quiet < 64) begin
            quiet = slice_busy() ? 0 : quiet + 1;
            @(posedge core_clk);
            if (cycle - start > 20000) begin
                report_stuck();
            end
        end
        u_board.drain_check(quiesce_where);
        $display("%s: drained and checked at cycle %0d, %0d completions so far", quiesce_where, cycle, u_board.reads_checked);
        quiesce_busy = 0;
    end

    task automatic quiesce(string where);
        quiesce_where = where;
        quiesce_busy = 1;
        ->quiesce_start;
        wait (!quiesce_busy);
    endtask

    function automatic void send(int core, logic [3:0] opcode, line_t line, int core_id = core);
        directed_t order;
        order.opcode = opcode;
        order.core_id = 3'(core_id);
        order.line = line;
        directed[core].push_back(order);
    endfunction

    // Latest completion of a line for a core
    function automatic completion_t completion_of(int core, line_t line);
        for (int i = completions.size() - 1; i >= 0; i--) begin
            if (completions[i].payload[40:0] == line && completions[i].payload[43:41] == core) begin
                return completions[i];
            end
        end
        fail($sformatf("no completion of line %h for core %0d", line, core));
        return '0;
    endfunction

    // Compare the fields of a completion that a case decides
    function automatic void expect_completion(string where, int core, line_t line, logic [7:0] snooped,
                                              bit owner_valid, int owner, logic [7:0] sharers, bit hit, bit other);
        completion_t found = completion_of(core, line);
        logic [71:0] payload = found.payload;
        if (payload[53:46] != snooped || payload[54] != owner_valid || payload[57:55] != 3'(owner)
            || payload[65:58] != sharers || payload[66] != hit || payload[71] != other) begin
            fail($sformatf("%s: completion of line %h for core %0d gives snoops %b owner %0d/%0d sharers %b hit %0d other %0d, expected %b %0d/%0d %b %0d %0d",
                           where, line, core, payload[53:46], payload[54], payload[57:55], payload[65:58], payload[66],
                           payload[71], snooped, owner_valid, owner, sharers, hit, other));
        end
        $display("%s: completion of line %h for core %0d as expected at cycle %0d", where, line, core, found.cycle);
    endfunction

    task automatic wait_idle_core(int core);
        longint start = cycle;
        while (directed[core].size() != 0 || reads_pending(core) != 0 || req_valid[core]) begin
            @(posedge core_clk);
            if (cycle - start > 4000) begin
                fail($sformatf("core %0d did not finish its directed requests", core));
            end
        end
    endtask

    // Address sets
    // Loop bounds stay in variables, because Verilator unrolls constant loops into one very large function.
    int pool_lines;
    int pool_sets;
    int pool_tag_base;

    function automatic void build_private_pools();
        for (int c = 0; c < CORES; c++) begin
            pool[c].delete();
            for (int b = 0; b < 4; b++) begin
                for (int i = 0; i < pool_lines; i++) begin
                    pool[c].push_back(make_line(31'(4096 + c * 1024 + b * 256 + i), 8'((c * pool_lines + i) % 256), 2'(b)));
                end
            end
        end
    endfunction

    function automatic void build_shared_pools();
        for (int c = 0; c < CORES; c++) begin
            pool[c].delete();
        end
        for (int b = 0; b < 4; b++) begin
            for (int i = 0; i < pool_lines; i++) begin
                line_t line = make_line(31'(pool_tag_base + b * 256 + i), 8'((i % pool_sets) * 7 + 3), 2'(b));
                for (int c = 0; c < CORES; c++) begin
                    pool[c].push_back(line);
                end
            end
        end
    endfunction

    task automatic pools_private(int per_bank);
        pool_lines = per_bank;
        build_private_pools();
    endtask

    task automatic pools_shared(int per_bank, int sets_used, int tag_base);
        pool_lines = per_bank;
        pool_sets = sets_used;
        pool_tag_base = tag_base;
        build_shared_pools();
    endtask

    function automatic void all_traffic(bit on);
        for (int c = 0; c < CORES; c++) begin
            traffic_on[c] = on;
        end
    endfunction

    // Fold or unfold the L2 copies of a pair as the lockstep logic does
    function automatic void merge_pair(int pair);
        line_t lines [$];
        foreach (l2_line[2 * pair + 1][line]) lines.push_back(line);
        foreach (lines[i]) begin
            line_state_t odd = l2_line[2 * pair + 1][lines[i]];
            line_state_t even = '0;
            if (l2_line[2 * pair].exists(lines[i])) even = l2_line[2 * pair][lines[i]];
            if (odd.held) begin
                even.unique_copy = even.held ? (even.unique_copy | odd.unique_copy) : odd.unique_copy;
                even.held = 1;
                l2_line[2 * pair][lines[i]] = even;
            end
        end
        l2_line[2 * pair + 1].delete();
        foreach (pool[2 * pair + 1][i]) pool[2 * pair].push_back(pool[2 * pair + 1][i]);
        pool[2 * pair + 1] = pool[2 * pair];
    endfunction

    function automatic void split_pair(int pair);
        foreach (l2_line[2 * pair][line]) begin
            line_state_t state = l2_line[2 * pair][line];
            if (state.held && !state.unique_copy) begin
                l2_line[2 * pair + 1][line] = state;
            end
        end
    endfunction

    bit     without_drops = 0;
    int     changed_pairs = 0;
    longint pairing_start = 0;

    // Start a pairing change from a quiet slice
    task automatic start_pairing(logic [3:0] next_lock, bit traffic_during);
        changed_pairs = $countones(active_lock ^ next_lock);
        if (traffic_during) begin
            for (int c = 0; c < CORES; c++) begin
                traffic_on[c] = (active_lock[c / 2] == next_lock[c / 2]) && !(next_lock[c / 2] && c % 2 == 1);
                read_pct[c] = 100;
            end
        end
        u_board.change_pairing(next_lock);
        u_board.walk_window = 1;
        without_drops = (u_board.drops_expected.size() == 0 && u_board.walk_drops_total() == 0);
        completion_gap = 0;
        last_completion = cycle;
        counting = 1;
        pairing_start = cycle;
        write_reg(REG_PAIR_LOCK, {28'd0, next_lock}, 0);
    endtask

    // Wait for the walk, then fold or unfold the L2 copies as the switch does
    task automatic finish_pairing(logic [3:0] next_lock, bit traffic_during, output longint change_cycles);
        logic [31:0] value;
        longint      start = pairing_start;
        do begin
            read_reg(REG_PAIR_LOCK, value);
            if (cycle - start > 6000) begin
                fail($sformatf("pairing change to %b still in progress after %0d cycles (PAIR_LOCK %h)", next_lock, cycle - start, value));
            end
        end while (value[8] || value[3:0] != next_lock);
        if (value[7:4] != next_lock) begin
            fail($sformatf("PAIR_LOCK reads requested pairing %b, expected %b", value[7:4], next_lock));
        end
        change_cycles = cycle - start;
        counting = 0;
        for (int pair = 0; pair < 4; pair++) begin
            if (port_lock[pair] != next_lock[pair] && next_lock[pair]) merge_pair(pair);
            if (port_lock[pair] != next_lock[pair] && !next_lock[pair]) split_pair(pair);
        end
        port_lock = next_lock;
        wait_cycles(40);
        u_board.check_walk_drops($sformatf("pairing %b", next_lock), !traffic_during);
        u_board.walk_window = 0;
        for (int c = 0; c < CORES; c++) begin
            read_pct[c] = 50;
        end
        $display("pairing %b active after %0d cycles, widest completion gap %0d cycles", next_lock, change_cycles, completion_gap);

        // Hold a change without drops to the walk limit, plus the read latency, for each changed pair
        if (traffic_during && without_drops && completion_gap > changed_pairs * 640) begin
            fail($sformatf("reads stopped for %0d cycles over the change to pairing %b without drops, limit %0d x (600 plus 40 of read latency)",
                           completion_gap, next_lock, changed_pairs));
        end
    endtask

    task automatic change_pairing(logic [3:0] next_lock, bit traffic_during, output longint change_cycles);
        start_pairing(next_lock, traffic_during);
        finish_pairing(next_lock, traffic_during, change_cycles);
    endtask

    // Sustained workload for the throughput figure
    // The lowest bank must reach a floor of 498 lookups per 1,000 cycles (+workload_floor=N sets another), while
    // the goal of 500 is only reported.
    task automatic test_workload();
        longint lowest;
        longint rate;
        longint warm_up = 3000;
        longint window = 30000;
        longint power_window = 3000;
        longint window_start;
        longint power_end;
        int     lookup_floor = 498;
        void'($value$plusargs("workload_floor=%d", lookup_floor));
        start_slice("workload");
        u_board.no_victims = 1;

        // Use the goal's workload of 16 private lines per bank (64 per channel)
        pools_private(16);
        for (int c = 0; c < CORES; c++) begin
            read_pct[c] = 50;
            unique_pct[c] = 50;
            offer_pct[c] = 100;
            credit_delay[c] = 1;
            bank_spread[c] = 1;
        end
        home_ready_pct = 100;
        all_traffic(1);
        wait_cycles(int'(warm_up));
        $display("workload: steady-state window of %0d cycles opens at cycle %0d", window, cycle);
        window_start = longint'($realtime);
        foreach (bank_lookups[b]) bank_lookups[b] = 0;
        counting = 1;

        // Keep the power window at the first 3,000 cycles of the count, the length that the power figures rest on
        wait_cycles(int'(power_window));
        power_end = longint'($realtime);
        $display("workload: power window closes at cycle %0d", cycle);
        wait_cycles(int'(window - power_window));
        counting = 0;
        $display("FIGURE window_start_ns %0d", window_start);
        $display("FIGURE window_end_ns %0d", power_end);

        // Judge the lowest bank
        lowest = bank_lookups[0];
        foreach (bank_lookups[b]) begin
            $display("workload: bank %0d accepted %0d lookups in %0d cycles", b, bank_lookups[b], window);
            if (bank_lookups[b] < lowest) lowest = bank_lookups[b];
        end
        rate = lowest * 1000 / window;
        $display("FIGURE bank_lookups_per_kcycle %0d", rate);
        if (rate < 500) begin
            $display("workload: lowest bank below the goal of 500 lookups per 1000 cycles");
        end
        if (rate < lookup_floor) begin
            fail($sformatf("workload: lowest bank took %0d lookups per 1000 cycles, below the floor of %0d", rate,
                           lookup_floor));
        end else begin
            $display("workload: lowest bank at or above the floor of %0d lookups per 1000 cycles", lookup_floor);
        end
        for (int c = 0; c < CORES; c++) begin
            bank_spread[c] = 0;
        end
        quiesce("workload");
    endtask

    // No requests after initialization
    task automatic test_idle();
        longint start;
        start_slice("idle");
        start = cycle;
        $display("FIGURE idle_start_ns %0d", longint'($realtime));
        while (cycle - start < 4000) begin
            @(posedge core_clk);
            if (snp_valid != 0 || home_valid !== 1'b0) begin
                fail("snoop or completion sent while idle");
            end
            if (req_ready !== 8'hFF) begin
                fail($sformatf("req_ready %b dropped while idle", req_ready));
            end
        end
        $display("FIGURE idle_end_ns %0d", longint'($realtime));
        expect_reg(REG_STATUS, 32'h3F, 32'h1);
        expect_reg(REG_BAD_REQUEST, 32'hFFFF, 32'h0);
        quiesce("idle");
    endtask

    // Lock mode and pairing changes with traffic queued
    task automatic test_pairing();
        longint change_cycles;
        start_slice("pairing");
        u_board.no_victims = 1;
        pools_private(32);
        all_traffic(1);
        wait_cycles(1500);
        quiesce("split traffic");

        change_pairing(4'b0001, 1, change_cycles);
        $display("FIGURE pairing_change_cycles %0d", completion_gap);
        all_traffic(1);
        wait_cycles(1500);
        quiesce("lock traffic");

        change_pairing(4'b1011, 1, change_cycles);
        all_traffic(1);
        wait_cycles(1200);
        quiesce("three pairs locked");

        change_pairing(4'b0010, 1, change_cycles);
        all_traffic(1);
        wait_cycles(1200);
        quiesce("pair 1 locked");
        expect_reg(REG_STATUS, 32'h3E, 32'h0);

        // Case unlock into free ways: shared lines of the pair move beside a split line without a drop
        flush_all();
        for (int b = 0; b < 4; b++) begin
            send(4, OP_READ_SHARED, make_line(31'(1300 + b), 8'(200 + b), 2'(b)));
        end
        wait_idle_core(4);
        for (int b = 0; b < 4; b++) begin
            send(2, OP_READ_SHARED, make_line(31'(1310 + b), 8'(200 + b), 2'(b)));
        end
        wait_idle_core(2);
        change_pairing(4'b0000, 0, change_cycles);
        quiesce("case unlock into free ways");
        pairing_cases();
        walk_cases("walk cases", 8'h0F, 8'hF0);
        walk_cases("walk cases with interleaved masks", 8'h55, 8'hAA);
        walk_slot_traffic();
        walk_freed_way();
        pairing_switch_reads();
    endtask

    // Check that a pairing change still waits, with the old pairing active
    task automatic expect_change_waiting(string where, logic [3:0] active);
        logic [31:0] value;
        read_reg(REG_PAIR_LOCK, value);
        if (!value[8] || value[3:0] != active) begin
            fail($sformatf("%s: PAIR_LOCK reads %h while a BACK_INVAL to the pair is outstanding", where, value[8:0]));
        end
        $display("%s: change still waiting at cycle %0d, PAIR_LOCK %h", where, cycle, value[8:0]);
    endtask

    // Use up a channel's credits with GRANTs, so that its next snoop stays in the slice
    task automatic spend_credits(int core, int count, int tag_base, logic [1:0] bank, logic [7:0] set_base);
        credit_hold[core] = 1;
        for (int i = 0; i < count; i++) begin
            send(core, OP_READ_SHARED, make_line(31'(tag_base + i), 8'(set_base + i), bank));
        end
        wait_idle_core(core);
    endtask

    // Pairing changes with a back-invalidation to the changing pair held back
    task automatic pairing_cases();
        line_t       line_a;
        line_t       line_b;
        longint      change_cycles;
        int          received;
        start_slice("pairing cases");
        u_board.no_victims = 0;
        write_reg(REG_WAY_MASK_LOCK, 32'h01, 0);
        write_reg(REG_WAY_MASK_SPLIT, 32'h80, 0);
        mask_lock = 8'h01;
        mask_split = 8'h80;

        // Case lock with a back-invalidation pending on channel 1
        line_a = make_line(31'(1000), 8'd30, 2'd0);
        line_b = make_line(31'(1001), 8'd30, 2'd0);
        spend_credits(1, 3, 1010, 2'd0, 8'd31);
        send(1, OP_READ_SHARED, line_b);
        wait_idle_core(1);
        received = bi_received[1];
        send(0, OP_READ_SHARED, line_a);
        wait_idle_core(0);
        wait_cycles(40);
        if (bi_received[1] != received) fail("case lock with a back-invalidation pending: BACK_INVAL left without a credit");
        u_board.settle_victim(GROUP_SPLIT, line_b, 8'h02);
        start_pairing(4'b0001, 0);
        wait_cycles(1200);
        expect_change_waiting("case lock with a back-invalidation pending", 4'b0000);
        if (req_ready[1] !== 1'b1) fail("case lock with a back-invalidation pending: channel 1 not ready during the change");
        credit_hold[1] = 0;
        finish_pairing(4'b0001, 0, change_cycles);
        if (bi_received[1] != received + 1 || !u_board.bi_ack_cycle[1].exists(line_b)) begin
            fail("case lock with a back-invalidation pending: switched before BI_ACK returned on channel 1");
        end
        send(0, OP_READ_SHARED, line_b);
        wait_idle_core(0);
        $display("case lock with a back-invalidation pending: BI_ACK at cycle %0d, switch after %0d cycles, read of the victim issued",
                 u_board.bi_ack_cycle[1][line_b], change_cycles);
        quiesce("case lock with a back-invalidation pending");

        // Case unlock with a back-invalidation pending on channel 0
        line_a = make_line(31'(1100), 8'd40, 2'd1);
        line_b = make_line(31'(1101), 8'd40, 2'd1);
        credit_hold[0] = 1;
        send(0, OP_READ_SHARED, line_a);
        spend_credits(0, 2, 1110, 2'd1, 8'd41);
        send(0, OP_READ_SHARED, line_b);
        wait_idle_core(0);
        received = bi_received[0];
        wait_cycles(40);
        if (bi_received[0] != received) fail("case unlock with a back-invalidation pending: BACK_INVAL left without a credit");
        u_board.settle_victim(GROUP_LOCK, line_a, 8'h01);
        start_pairing(4'b0000, 0);
        wait_cycles(1200);
        expect_change_waiting("case unlock with a back-invalidation pending", 4'b0001);
        credit_hold[0] = 0;
        finish_pairing(4'b0000, 0, change_cycles);
        if (bi_received[0] != received + 1 || !u_board.bi_ack_cycle[0].exists(line_a)) begin
            fail("case unlock with a back-invalidation pending: switched before BI_ACK returned on channel 0");
        end
        send(2, OP_READ_UNIQUE, line_b);
        wait_idle_core(2);
        send(3, OP_READ_SHARED, line_a);
        wait_idle_core(3);
        wait_cycles(10);
        expect_completion("case unlock with a back-invalidation pending", 2, line_b, 8'h03, 0, 0, 8'h04, 1, 0);
        expect_completion("case unlock with a back-invalidation pending", 3, line_a, 8'h00, 0, 0, 8'h08, 0, 0);
        quiesce("case unlock with a back-invalidation pending");
        flush_all();

        // Case unlock with a unique line
        change_pairing(4'b0001, 0, change_cycles);
        line_a = make_line(31'(1200), 8'd50, 2'd2);
        credit_hold[0] = 1;
        send(0, OP_READ_UNIQUE, line_a);
        spend_credits(0, 3, 1210, 2'd2, 8'd51);
        received = bi_received[0];
        start_pairing(4'b0000, 0);
        wait_cycles(1200);
        expect_change_waiting("case unlock with a unique line", 4'b0001);
        ack_hold[0] = 1;
        credit_hold[0] = 0;
        wait_cycles(300);
        if (bi_received[0] != received + 1) fail("case unlock with a unique line: BACK_INVAL of the unique line not sent");
        expect_change_waiting("case unlock with a unique line", 4'b0001);
        ack_hold[0] = 0;
        finish_pairing(4'b0000, 0, change_cycles);
        send(4, OP_READ_SHARED, line_a);
        wait_idle_core(4);
        wait_cycles(10);
        expect_completion("case unlock with a unique line", 4, line_a, 8'h00, 0, 0, 8'h10, 0, 0);
        quiesce("case unlock with a unique line");
    endtask

    // Pick a core of a group that may read a line it does not hold
    int probe_turn = 0;

    function automatic int probe_core(int group, line_t line);
        for (int i = 0; i < CORES; i++) begin
            int core = (probe_turn + i) % CORES;
            if (port_idle(core) || requester(core) != core || group_of(core) != group) continue;
            if (l2_line[core].exists(line) && (l2_line[core][line].held || l2_line[core][line].read_pending)) continue;
            probe_turn = core + 1;
            return core;
        end
        return -1;
    endfunction

    // Read every tracked line of some sets from each group through a core that does not hold it
    // A read shows whether each group has an entry, the entry's sharers and whether it is unique, and the
    // scoreboard holds all of that against the directory. Reads of the entry's own group come first, because
    // they only hit, while a read from the other group may allocate and take a victim.
    task automatic probe_sets(string where, logic [3:0] banks, int first_set, int last_set);
        line_t lines [$];
        int    probes = 0;
        foreach (u_board.dir_split[line]) begin
            if (banks[line_bank(line)] && line_set(line) >= first_set && line_set(line) <= last_set) lines.push_back(line);
        end
        foreach (u_board.dir_lock[line]) begin
            if (banks[line_bank(line)] && line_set(line) >= first_set && line_set(line) <= last_set
                && !u_board.dir_split.exists(line)) lines.push_back(line);
        end

        // Probe each entry from its own group
        foreach (lines[i]) begin
            for (int group = 0; group < 2; group++) begin
                int core;
                if (group == GROUP_SPLIT && !u_board.dir_split.exists(lines[i])) continue;
                if (group == GROUP_LOCK && !u_board.dir_lock.exists(lines[i])) continue;
                core = probe_core(group, lines[i]);
                if (core < 0) continue;
                send(core, OP_READ_SHARED, lines[i]);
                probes++;
            end
        end
        for (int c = 0; c < CORES; c++) wait_idle_core(c);

        // Probe each line from the group that has no entry for it, one set of each bank at a time
        for (int set = first_set; set <= last_set; set++) begin
            foreach (lines[i]) begin
                if (line_set(lines[i]) != set) continue;
                for (int group = 0; group < 2; group++) begin
                    int core;
                    if (ways_in(group) == 0) continue;
                    if (group == GROUP_SPLIT && u_board.dir_split.exists(lines[i])) continue;
                    if (group == GROUP_LOCK && u_board.dir_lock.exists(lines[i])) continue;
                    core = probe_core(group, lines[i]);
                    if (core < 0) continue;
                    send(core, OP_READ_SHARED, lines[i]);
                    wait_idle_core(core);
                    probes++;
                end
            end
        end
        quiesce(where);
        $display("%s: %0d lines of sets %0d to %0d probed with %0d reads", where, lines.size(), first_set, last_set, probes);
    endtask

    // Tags spread over the whole tag space, so that every tag bit is seen as 0 and as 1
    function automatic logic [30:0] spread_tag(int index);
        logic [31:0] mixed = 32'h9E37_79B9 * 32'(index + 1);
        return mixed[31:1];
    endfunction

    // Allocate four lines of each set in way order, then evict some to leave the wanted entries
    // Lines marked to stay are kept, the others are evicted again, so that the kept entries sit in their
    // own ways with gaps between them.
    task automatic place_lines(int core, line_t lines [64][4], logic [3:0] keep [64], logic [3:0] unique_ways [64]);
        for (int k = 0; k < 4; k++) begin
            foreach (lines[q]) send(core, unique_ways[q][k] ? OP_READ_UNIQUE : OP_READ_SHARED, lines[q][k]);
            wait_idle_core(core);
        end
        foreach (lines[q]) begin
            for (int k = 0; k < 4; k++) if (!keep[q][k]) send(core, OP_EVICT, lines[q][k]);
        end
        wait_idle_core(core);
    endtask

    // Pairing walks over sets with every amount of room in the new group and movers in every way
    // Way k of a group below is the group's k-th way in its mask. Sets 100 to 115 of every bank are for the
    // lock of pair 0: set s has s % 4 entries of pair 1 in the lock ways, with gaps in the upper eight, and
    // four split lines of which the pattern s / 4 are held by pair 0. In sets with odd room one line of pair 1
    // is also read by pair 0, so that the lock merges with it. Sets 116 to 131 are for the unlock of pair 1,
    // with its lines in the lock ways of the pattern and u % 4 split entries beside them. These lines are
    // shared, so that they move, except one unique line in three sets, which the unlock drops. One moving line
    // of each set has tag 0, the tag of a cleared entry.
    task automatic walk_cases(string where, logic [7:0] lock_ways, logic [7:0] split_ways);
        longint      change_cycles;
        logic [3:0]  movers [4] = '{4'b1111, 4'b0101, 4'b1110, 4'b1001};
        logic [3:0]  room_kept [8] = '{4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b0000, 4'b0100, 4'b0101, 4'b1101};
        line_t       lock_lines [64][4];
        line_t       split_lines [64][4];
        line_t       unlock_lines [64][4];
        line_t       beside_lines [64][4];
        logic [3:0]  lock_kept [64];
        logic [3:0]  beside_kept [64];
        logic [3:0]  unlock_kept [64];
        logic [3:0]  lock_unique [64];
        logic [3:0]  unlock_unique [64];
        start_slice(where);

        // Move the masks in three writes, since a write that makes them overlap is refused
        if (lock_ways != mask_lock || split_ways != mask_split) begin
            write_reg(REG_WAY_MASK_LOCK, {24'd0, lock_ways & ~mask_split}, 0);
            write_reg(REG_WAY_MASK_SPLIT, {24'd0, split_ways}, 0);
            write_reg(REG_WAY_MASK_LOCK, {24'd0, lock_ways}, 0);
            mask_lock = lock_ways;
            mask_split = split_ways;
        end
        change_pairing(4'b0010, 0, change_cycles);

        // Place the lock entries of pair 1
        for (int q = 0; q < 64; q++) begin
            int s = q % 16;
            for (int k = 0; k < 4; k++) begin
                lock_lines[q][k] = make_line(spread_tag(q * 16 + k), 8'(100 + s), 2'(q / 16));
                unlock_lines[q][k] = make_line(k == 3 - s / 4 ? 31'd0 : spread_tag(q * 16 + 8 + k), 8'(116 + s), 2'(q / 16));
                beside_lines[q][k] = make_line(spread_tag(q * 16 + 12 + k), 8'(116 + s), 2'(q / 16));
            end
            lock_kept[q] = s < 8 ? room_kept[s % 4] : room_kept[4 + s % 4];
            unlock_kept[q] = movers[s / 4];
            beside_kept[q] = s < 8 ? room_kept[s % 4] : room_kept[4 + s % 4];
            lock_unique[q] = 4'b1010;
            unlock_unique[q] = (s == 4 || s == 11 || s == 13) ? unlock_kept[q] & ~(unlock_kept[q] - 4'd1) : 4'b0000;
        end
        place_lines(2, lock_lines, lock_kept, lock_unique);
        place_lines(2, unlock_lines, unlock_kept, unlock_unique);

        // Place the split lines in way order, with pair 0 on the movers
        for (int k = 0; k < 4; k++) begin
            for (int q = 0; q < 64; q++) begin
                int s = q % 16;
                bit mover = movers[s / 4][k];
                split_lines[q][k] = make_line(k == 3 - s / 4 ? 31'd0 : spread_tag(q * 16 + 4 + k), 8'(100 + s), 2'(q / 16));
                if (k == 0 && s % 2 == 1 && mover) begin
                    split_lines[q][k] = lock_lines[q][s >= 8 ? 2 : 0];
                end
                if (mover) begin
                    send(k % 2, k == 1 ? OP_READ_UNIQUE : OP_READ_SHARED, split_lines[q][k]);
                    if (k == 2) send(5, OP_READ_SHARED, split_lines[q][k]);
                end else begin
                    send(4 + k, k % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, split_lines[q][k]);
                end
            end
            for (int c = 0; c < CORES; c++) wait_idle_core(c);
        end
        place_lines(6, beside_lines, beside_kept, '{default: 4'b0000});
        quiesce({where, " set up"});

        // Lock pair 0 into the lock ways of pair 1
        change_pairing(4'b0011, 0, change_cycles);
        probe_sets({where, ", pair 0 locked"}, 4'hF, 100, 115);

        // Unlock pair 1 into the split ways
        change_pairing(4'b0001, 0, change_cycles);
        probe_sets({where, ", pair 1 unlocked"}, 4'hF, 100, 131);

        // Lock pair 2 beside the entries of pair 0, then unlock it again
        change_pairing(4'b0101, 0, change_cycles);
        probe_sets({where, ", pair 2 locked"}, 4'hF, 100, 131);
        change_pairing(4'b0001, 0, change_cycles);
        probe_sets({where, ", pair 2 unlocked"}, 4'hF, 100, 131);
        change_pairing(4'b0000, 0, change_cycles);
        probe_sets({where, ", all split"}, 4'hF, 100, 131);
        $display("%s: %0d walk drops matched", where, u_board.drops_seen);
        flush_all();
    endtask

    // Reads across the groups of lines held shared or unique in every way of the other group
    // The two sets swap which ways hold unique lines, so each way is read in both states.
    task automatic cross_group_ways(logic [1:0] bank, int tag_base);
        for (int round = 0; round < 2; round++) begin
            logic [7:0] set = 8'(160 + round);
            line_t      split_held [4];
            line_t      lock_held [4];

            // Fill the split ways, a shared line beside each unique one
            for (int k = 0; k < 4; k++) begin
                bit unique_line = (k + round) % 2 == 1;
                split_held[k] = make_line(spread_tag(tag_base + round * 8 + k), set, bank);
                send(2 + k, unique_line ? OP_READ_UNIQUE : OP_READ_SHARED, split_held[k]);
                wait_idle_core(2 + k);
                if (!unique_line) begin
                    send(6, OP_READ_SHARED, split_held[k]);
                    wait_idle_core(6);
                end
            end

            // Fill the lock ways through pair 0
            for (int k = 0; k < 4; k++) begin
                lock_held[k] = make_line(spread_tag(tag_base + round * 8 + 4 + k), set, bank);
                send(0, (k + round) % 2 == 1 ? OP_READ_UNIQUE : OP_READ_SHARED, lock_held[k]);
                wait_idle_core(0);
            end

            // Read every line from the other group
            for (int k = 0; k < 4; k++) begin
                send(0, OP_READ_SHARED, split_held[k]);
                wait_idle_core(0);
                send(7, OP_READ_SHARED, lock_held[k]);
                wait_idle_core(7);
            end
            quiesce($sformatf("case reads across the groups in every way, round %0d", round));
            flush_all();
        end
    endtask

    // Evictions right behind another core's lookup of the same set
    // Only a victim's line is held back in the window after a lookup, so each eviction must take effect.
    // The tags include both ends of the tag range, because a cleared entry carries tag 0.
    task automatic evict_behind_lookup(logic [1:0] bank, logic [7:0] set);
        logic [30:0] tags [3] = '{31'd0, 31'h7FFF_FFFF, spread_tag(900)};
        for (int i = 0; i < 3; i++) begin
            line_t line = make_line(tags[i], set, bank);
            send(1, OP_READ_SHARED, line);
            wait_idle_core(1);
            @(posedge core_clk);
            send(2, OP_READ_SHARED, make_line(spread_tag(910 + i), set, bank));
            wait_cycles(1);
            send(1, OP_EVICT, line);
            wait_idle_core(2);
            wait_idle_core(1);

            // Settle the eviction with a later request of the same channel to the bank
            send(1, OP_READ_SHARED, make_line(spread_tag(920 + i), 8'(set + 1), bank));
            wait_idle_core(1);
            send(3, OP_READ_UNIQUE, line);
            wait_idle_core(3);
            wait_cycles(10);
            expect_completion("case eviction behind a lookup", 3, line, 8'h00, 0, 0, 8'h08, 0, 0);
            flush_all();
        end
    endtask

    // Victims of one full set follow the round-robin pointer
    // The bench does not know the pointer's value at the start, so every start value stays a candidate
    // until a victim rules it out. The pointer may wrap at WAYS or at 16, so both are candidates too.
    task automatic victim_order(string where, int core, logic [1:0] bank, logic [7:0] set, int tag_base, int count);
        logic [7:0] mask = group_of(core) == GROUP_LOCK ? mask_lock : mask_split;
        line_t      way_line [8];
        int         candidates [$];
        int         next [$];
        int         allocated = 0;

        // Fill the group's ways of the set in way order
        for (int w = 0; w < ways; w++) begin
            if (!mask[w]) continue;
            way_line[w] = make_line(spread_tag(tag_base + allocated), set, bank);
            allocated++;
            send(core, OP_READ_SHARED, way_line[w]);
            wait_idle_core(core);
        end
        for (int modulus = ways; modulus <= 16; modulus += 16 - ways) begin
            for (int start = 0; start < modulus; start++) candidates.push_back(start * 32 + modulus);
        end

        // Take one victim per read and keep the pointer values that choose it
        for (int i = 0; i < count; i++) begin
            line_t fresh = make_line(spread_tag(tag_base + 16 + i), set, bank);
            int    victim = -1;
            send(core, OP_READ_SHARED, fresh);
            wait_idle_core(core);
            wait_cycles(30);
            for (int w = 0; w < ways; w++) begin
                if (!mask[w] || l2_line[core].exists(way_line[w]) && l2_line[core][way_line[w]].held) continue;
                if (victim >= 0) fail($sformatf("%s: one read into a full set victimized ways %0d and %0d", where, victim, w));
                victim = w;
            end
            if (victim < 0) fail($sformatf("%s: read %0d into a full set victimized no way", where, i));
            next.delete();
            foreach (candidates[j]) begin
                int pointer = candidates[j] / 32;
                int modulus = candidates[j] % 32;
                int chosen = -1;
                for (int w = ways - 1; w >= 0; w--) begin
                    if (mask[w] && w >= pointer) chosen = w;
                end
                if (chosen < 0) begin
                    for (int w = ways - 1; w >= 0; w--) if (mask[w]) chosen = w;
                end
                if (chosen == victim) next.push_back(((pointer + 1) % modulus) * 32 + modulus);
            end
            if (next.size() == 0) begin
                fail($sformatf("%s: victim %0d is way %0d, which no round-robin pointer gives after the earlier victims", where, i, victim));
            end
            candidates = next;
            way_line[victim] = fresh;
        end
        $display("%s: %0d victims in round-robin order, %0d pointer values still fit", where, count, candidates.size());
        quiesce(where);
        flush_all();
    endtask

    // Single errors in every way of full sets, each entry read back after the correction
    task automatic ecc_full_sets();
        longint      change_cycles;
        logic [31:0] value;
        start_slice("ecc in full sets");
        change_pairing(4'b0011, 0, change_cycles);
        for (int b = 0; b < 2; b++) begin
            logic [7:0] set = 8'(30 + b);
            line_t      lines [8];
            int         first;

            // Fill the lock ways through pair 0 and the split ways through cores 4 to 7
            for (int k = 0; k < 4; k++) begin
                lines[k] = make_line(spread_tag(600 + b * 8 + k), set, 2'(b));
                send(0, k % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, lines[k]);
                wait_idle_core(0);
            end
            for (int k = 0; k < 4; k++) begin
                lines[4 + k] = make_line(spread_tag(604 + b * 8 + k), set, 2'(b));
                send(4 + k, k % 2 ? OP_READ_UNIQUE : OP_READ_SHARED, lines[4 + k]);
                wait_idle_core(4 + k);
            end
            quiesce("full set before the error");

            // Flip a bit in every way with the next lookup write of the set
            u_board.ecc_allowed = 1;
            write_reg(REG_ECC_INJECT, {28'd0, 2'(b), 2'd1}, 0);
            send(2, OP_READ_SHARED, lines[0]);
            wait_idle_core(2);
            expect_reg(REG_ECC_INJECT, 32'h3, 32'h0);
            write_reg(REG_CLEAR, 32'h2, 0);

            // Read back every entry, the first read correcting all ways of the set
            first = completions.size();
            probe_sets($sformatf("single errors in a full set of bank %0d", b), 4'(1 << b), set, set);
            if (completions.size() == first || !completions[first].payload[67]) begin
                fail($sformatf("first lookup of a full set of bank %0d after the injection flags no corrected error", b));
            end
            for (int i = first + 1; i < completions.size(); i++) begin
                if (completions[i].payload[68:67] != 0) fail($sformatf("lookup %0d after the correction still flags ECC", i - first));
            end
            read_reg(REG_ECC_CORRECTED, value);
            if (value[15:0] != 1) fail($sformatf("ECC_CORRECTED counts %0d after one correcting lookup", value[15:0]));
            u_board.ecc_allowed = 0;
            flush_all();
        end
        change_pairing(4'b0000, 0, change_cycles);
        quiesce("ecc in full sets");
    endtask

    // Fill one set of a bank for a core
    task automatic fill_set(int core, logic [1:0] bank, logic [7:0] set, int tag_base, int count, logic [3:0] opcode);
        for (int i = 0; i < count; i++) begin
            send(core, opcode, make_line(31'(tag_base + i), set, bank));
        end
        wait_idle_core(core);
    endtask

    // Victims from one full set, made one at a time so that each takes the next race-table entry
    // The acknowledges of both the owner and the reader are held, so every victim keeps its entry.
    task automatic hold_victims(logic [1:0] bank, logic [7:0] set, int tag_base, int count, output line_t victims [$]);
        ack_hold[1] = 1;
        ack_hold[3] = 1;
        fill_set(1, bank, set, tag_base, 4, OP_READ_SHARED);
        victims.delete();
        for (int i = 0; i < count; i++) begin
            int sent_before = 0;
            int sent_after = 0;
            for (int c = 0; c < CORES; c++) sent_before += bi_received[c];
            send(3, OP_READ_SHARED, make_line(31'(tag_base + 4 + i), set, bank));
            wait_cycles(40);
            for (int c = 0; c < CORES; c++) sent_after += bi_received[c];
            if (sent_after != sent_before + 1) begin
                fail($sformatf("read %0d into the full set %0d of bank %0d sent %0d BACK_INVAL", i, set, bank, sent_after - sent_before));
            end
        end
        foreach (u_board.bi_open[1][line]) if (line_bank(line) == bank) victims.push_back(line);
        foreach (u_board.bi_open[3][line]) if (line_bank(line) == bank) victims.push_back(line);
    endtask

    // Many race-table entries waiting for BI_ACK at once
    task automatic race_entries_in_use();
        line_t low_victims [$];
        line_t high_victims [$];
        line_t bank_2_victims [$];
        line_t bank_3_victims [$];

        // Case entries 0 to 17 and 22 to 31 held: a read of bank 0 takes entry 18, not a held one
        hold_victims(2'd0, 8'd160, 1600, 18, low_victims);
        hold_victims(2'd2, 8'd161, 1700, 10, high_victims);
        send(4, OP_READ_SHARED, make_line(31'(1680), 8'd170, 2'd0));
        wait_cycles(60);
        for (int i = 0; i < high_victims.size(); i++) send(5 + i % 3, OP_READ_SHARED, high_victims[i]);
        wait_cycles(300);
        if (reads_pending(5) + reads_pending(6) + reads_pending(7) != high_victims.size()) begin
            fail("case entries 0 to 17 held: a read of a victim completed before its BI_ACK");
        end
        $display("races: %0d BACK_INVAL held, %0d reads of victims held back", bi_received[1] + bi_received[3] - bi_acked[1] - bi_acked[3],
                 reads_pending(5) + reads_pending(6) + reads_pending(7));
        ack_hold[1] = 0;
        ack_hold[3] = 0;
        quiesce("case entries 0 to 17 held");
        flush_all();

        // Case one channel parked eight times on high entries: every read resumes at its BI_ACK
        // Send the last two a cycle apart to banks of both phases, so that they take the last two staging slots.
        hold_victims(2'd2, 8'd180, 1800, 4, bank_2_victims);
        hold_victims(2'd3, 8'd184, 1840, 4, bank_3_victims);
        for (int i = 0; i < 3; i++) begin
            send(7, OP_READ_SHARED, bank_2_victims[i]);
            send(7, OP_READ_SHARED, bank_3_victims[i]);
        end
        wait_cycles(50);
        send(7, OP_READ_SHARED, bank_2_victims[3]);
        send(7, OP_READ_SHARED, bank_3_victims[3]);
        wait_cycles(200);
        if (reads_pending(7) != 8) begin
            fail("case one channel parked eight times: a read of a victim completed before its BI_ACK");
        end
        ack_hold[1] = 0;
        ack_hold[3] = 0;
        quiesce("case one channel parked eight times");
        flush_all();
    endtask

    // Round robin at one bank
    // The bank's arbiter serves ten requesters in turn (eight queue heads, staging and the walk). A channel whose
    // ingress register holds a request for the bank while its queue for the bank is full may be served ahead of
    // its turn, at most 15 times between two grants in turn, and reads and evictions keep separate turns. A
    // channel that keeps offering to a busy bank therefore waits for at most 9 + 15 x 10 = 159 lookups of others in
    // its class between two of its own. A request is accepted as soon as its queue has a slot, so the acceptances
    // follow the issues. The first four requests of a channel fill its ingress register and queue at once and are
    // left out.
    localparam int ARBITER_REQUESTERS = 10;
    localparam int AHEAD_OF_TURN = 15;
    localparam int TURN_LIMIT = ARBITER_REQUESTERS - 1 + AHEAD_OF_TURN * ARBITER_REQUESTERS;
    localparam int TURN_FILL = 4;

    int         fair_bank = -1;
    logic [3:0] fair_opcode = OP_EVICT;
    int         fair_limit = TURN_LIMIT;
    int         fair_fill = TURN_FILL;
    string      fair_where = "";
    int         fair_taken [CORES];
    int         fair_others [CORES];
    int         fair_worst = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && fair_bank >= 0) begin
            logic [7:0] taken = '0;
            logic [7:0] steady = '0;
            for (int c = 0; c < CORES; c++) begin
                taken[c] = req_valid[c] && req_ready[c] && req_payload[48 * c + 1 +: 2] == 2'(fair_bank)
                           && req_payload[48 * c + 44 +: 4] == fair_opcode;
            end

            // Leave out the requests that fill a channel's ingress at once
            for (int c = 0; c < CORES; c++) begin
                steady[c] = taken[c] && fair_taken[c] >= fair_fill;
            end
            for (int c = 0; c < CORES; c++) begin
                if (!taken[c]) continue;
                if (steady[c]) begin
                    if (fair_others[c] > fair_worst) fair_worst = fair_others[c];
                    if (fair_others[c] > fair_limit) begin
                        fail($sformatf("%s: %0d requests of other channels taken between two of channel %0d, round robin allows %0d",
                                       fair_where, fair_others[c], c, fair_limit));
                    end
                end
                fair_taken[c]++;
                fair_others[c] = 0;
            end
            for (int c = 0; c < CORES; c++) begin
                fair_others[c] += $countones(steady & ~(8'(1) << c));
            end
        end
    end

    // Start counting the requests of one opcode and bank taken from every channel
    task automatic start_fairness(string where, logic [1:0] bank, logic [3:0] opcode, int limit, int fill);
        for (int c = 0; c < CORES; c++) begin
            fair_taken[c] = 0;
            fair_others[c] = 0;
        end
        fair_worst = 0;
        fair_where = where;
        fair_opcode = opcode;
        fair_limit = limit;
        fair_fill = fill;
        fair_bank = bank;
    endtask

    // Flood one bank from every channel with evictions of lines that no core holds, which the bank ignores
    // Each channel sends 64, so that a channel held back until the others finish sees 7 x 60 of theirs, well past
    // TURN_LIMIT.
    task automatic round_robin_case(logic [1:0] bank, int tag_base);
        int evictions = 64;
        start_fairness($sformatf("case round robin at bank %0d", bank), bank, OP_EVICT, TURN_LIMIT, TURN_FILL);
        for (int i = 0; i < evictions; i++) begin
            for (int c = 0; c < CORES; c++) begin
                send(c, OP_EVICT, make_line(31'(tag_base + c * 64 + i), 8'(i * 8 + c), bank));
            end
        end
        for (int c = 0; c < CORES; c++) wait_idle_core(c);
        fair_bank = -1;
        $display("case round robin at bank %0d: at most %0d requests of other channels between two of one channel",
                 bank, fair_worst);
        quiesce($sformatf("case round robin at bank %0d", bank));
    endtask

    // Round robin of the BI_ACKs
    // Every channel offers BI_ACKs that match no race-table entry, which the slice drops. The slice takes one
    // BI_ACK per cycle and serves the eight channels in turn, so at most seven BI_ACKs of other channels are
    // taken between two of one channel. A BI_ACK never enters a bank queue, so only the first two BI_ACKs of a
    // channel, which its ingress takes at once, are left out. Leaving out four, as at the bank queues, would hide
    // a channel that is starved from its third BI_ACK on.
    localparam int ACK_TURN_LIMIT = 7;
    localparam int ACK_FILL = 2;

    task automatic ack_round_robin_case(logic [1:0] bank, int tag_base);
        string where = $sformatf("case round robin of BI_ACKs to bank %0d", bank);
        u_board.unmatched_acks = 1;
        start_fairness(where, bank, OP_BI_ACK, ACK_TURN_LIMIT, ACK_FILL);
        for (int i = 0; i < 24; i++) begin
            for (int c = 0; c < CORES; c++) begin
                send(c, OP_BI_ACK, make_line(31'(tag_base + c * 32 + i), 8'(i * 8 + c), bank));
            end
        end
        for (int c = 0; c < CORES; c++) wait_idle_core(c);
        fair_bank = -1;
        $display("%s: at most %0d BI_ACKs of other channels between two of one channel", where, fair_worst);
        quiesce(where);
        u_board.unmatched_acks = 0;
    endtask

    // Reads of every channel queued behind each other at one busy bank
    // All eight channels send four reads each to one bank, so each queue holds a read behind a read that
    // waits for its turn. Only an eviction may pass a queued read, so every channel's reads complete in the
    // order sent, the first one unique and the rest shared.
    task automatic read_order_case(logic [1:0] bank, int tag_base);
        string where = $sformatf("case read order at bank %0d", bank);
        line_t sent [CORES][$];
        int    first = completions.size();
        for (int i = 0; i < 4; i++) begin
            for (int c = 0; c < CORES; c++) begin
                line_t line = make_line(31'(tag_base + c * 8 + i), 8'(100 + c * 4 + i), bank);
                send(c, i == 0 ? OP_READ_UNIQUE : OP_READ_SHARED, line);
                sent[c].push_back(line);
            end
        end
        for (int c = 0; c < CORES; c++) wait_idle_core(c);
        wait_cycles(10);

        // Match each channel's completions of this bank against its send order
        for (int i = first; i < completions.size(); i++) begin
            logic [71:0] payload = completions[i].payload;
            int          core = payload[43:41];
            if (payload[70:69] != bank || sent[core].size() == 0) continue;
            if (payload[40:0] != sent[core][0]) begin
                fail($sformatf("%s: channel %0d completed line %h ahead of line %h, sent earlier", where, core, payload[40:0], sent[core][0]));
            end
            void'(sent[core].pop_front());
        end
        for (int c = 0; c < CORES; c++) begin
            if (sent[c].size() != 0) fail($sformatf("%s: %0d reads of channel %0d without completion", where, sent[c].size(), c));
        end
        $display("%s: 32 reads completed in the order of each channel", where);
        flush_all();
    endtask

    // Read turn of the two banks that share an issue cycle
    // Banks b and b^2 issue in the same cycles, and only one of them takes the read turn. Evictions move ahead
    // of reads in the bank queues so that the other bank still has work, so with reads alone queued for one
    // bank and evictions at heads of its partner, the reading bank gets the turn and both banks take a lookup
    // in every slot (500 per 1,000 cycles). In the mixed form the partner also has reads at other heads.
    int turn_bank = 0;
    int turn_evictions = 0;
    bit turn_counting = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && turn_counting) begin
            for (int c = 0; c < CORES; c++) begin
                if (req_valid[c] && req_ready[c] && req_payload[48 * c + 44 +: 4] == OP_EVICT
                    && req_payload[48 * c + 1 +: 2] == 2'(turn_bank)) begin
                    turn_evictions++;
                end
            end
        end
    end

    task automatic read_turn_case(logic [1:0] reading, logic [1:0] evicting, bit mixed, int tag_base);
        string  where = $sformatf("case read turn of banks %0d and %0d", reading, evicting);
        int     window = 200;
        int     first;
        int     reads = 0;
        longint window_open;
        if (mixed) where = {where, ", mixed"};

        // Queue reads on channels 0 to 3, evictions on 4 and 5, and evictions or reads on 6 and 7
        for (int i = 0; i < 128; i++) begin
            for (int c = 0; c < CORES; c++) begin
                line_t line = make_line(31'(tag_base + c * 128 + i), 8'(c * 32 + i), c < 4 ? reading : evicting);
                if (c < 4) begin
                    if (i < 64) send(c, OP_READ_SHARED, line);
                end else if (mixed && c >= 6) begin
                    if (i < 32) send(c, OP_READ_SHARED, line);
                end else if (mixed || i < 64) begin
                    send(c, OP_EVICT, line);
                end
            end
        end

        // Count the reading bank's completions and the partner's accepted evictions once the queues are full
        wait_cycles(60);
        first = completions.size();
        window_open = cycle;
        turn_bank = evicting;
        turn_evictions = 0;
        turn_counting = 1;
        wait_cycles(window);
        turn_counting = 0;
        for (int i = first; i < completions.size(); i++) begin
            if (completions[i].payload[70:69] == reading && completions[i].cycle > window_open) reads++;
        end
        $display("%s: bank %0d completed %0d reads and bank %0d took %0d evictions in %0d cycles",
                 where, reading, reads, evicting, turn_evictions, window);
        if (reads < window / 2 - 2 || turn_evictions < window / 2 - 2) begin
            fail($sformatf("%s: bank %0d completed %0d reads and bank %0d took %0d evictions in %0d cycles, expected a lookup in every slot of both",
                           where, reading, reads, evicting, turn_evictions, window));
        end
        for (int c = 0; c < CORES; c++) wait_idle_core(c);
        quiesce(where);
        flush_all();
    endtask

    // Races at the race table and the victim window
    task automatic test_races();
        line_t  line;
        start_slice("races");
        for (int c = 0; c < CORES; c++) begin
            pool[c].delete();
        end

        // Check latency of a lone read on every channel and bank
        u_board.latency_check = 1;
        for (int c = 0; c < CORES; c++) begin
            for (int b = 0; b < 4; b++) begin
                send(c, OP_READ_UNIQUE, make_line(31'(200 + c * 4 + b), 8'(40 + c), 2'(b)));
                wait_idle_core(c);
                wait_cycles(4);
            end
        end
        u_board.latency_check = 0;
        $display("races: worst request to GRANT latency %0d cycles", u_board.latency_worst);
        for (int c = 0; c < CORES; c++) begin
            for (int b = 0; b < 4; b++) begin
                send(c, OP_EVICT, make_line(31'(200 + c * 4 + b), 8'(40 + c), 2'(b)));
            end
        end
        quiesce("latency probes");

        // Cases arbitration at one bank and between the banks of a pair
        for (int b = 0; b < 4; b++) round_robin_case(2'(b), 2000 + b * 512);
        ack_round_robin_case(2'd0, 14000);
        for (int b = 0; b < 4; b++) read_order_case(2'(b), 13000 + b * 64);
        for (int mixed = 0; mixed < 2; mixed++) begin
            for (int b = 0; b < 4; b++) read_turn_case(2'(b), 2'(b ^ 2), mixed[0], 4000 + (mixed * 4 + b) * 1024);
        end

        // Case eviction behind a lookup of the same set
        evict_behind_lookup(2'd0, 8'd66);
        evict_behind_lookup(2'd1, 8'd66);

        // Case forward: a lookup two cycles behind an update of its set
        line = make_line(31'(1500), 8'd70, 2'd0);
        send(0, OP_READ_SHARED, line);
        send(1, OP_READ_SHARED, line);
        wait_idle_core(0);
        wait_idle_core(1);
        wait_cycles(10);
        begin
            completion_t first = completion_of(0, line);
            completion_t second = completion_of(1, line);
            int          later = 1;
            if (first.cycle > second.cycle) begin
                completion_t swap = first;
                first = second;
                second = swap;
                later = 0;
            end
            if (second.cycle - first.cycle != 2) begin
                fail($sformatf("case forward: completions %0d cycles apart, so the lookups did not issue in consecutive slots",
                               second.cycle - first.cycle));
            end
            expect_completion("case forward", 1 - later, line, 8'h00, 0, 0, 8'(1) << (1 - later), 0, 0);
            expect_completion("case forward", later, line, 8'h00, 0, 0, 8'h03, 1, 0);
        end
        quiesce("case forward");

        // Case fill order per line: a read behind a downgrade is filled only after the owner's data
        line = make_line(31'(1510), 8'd71, 2'd1);
        credit_hold[2] = 1;
        send(2, OP_READ_UNIQUE, line);
        for (int i = 0; i < 3; i++) send(2, OP_READ_SHARED, make_line(31'(1520 + i), 8'(72 + i), 2'd1));
        wait_idle_core(2);
        send(0, OP_READ_SHARED, line);
        wait_cycles(30);
        send(1, OP_READ_SHARED, line);
        wait_cycles(300);
        if (reads_pending(0) != 1 || reads_pending(1) != 1) begin
            fail("case fill order per line: a read of the line finished before the owner answered its snoop");
        end
        credit_hold[2] = 0;
        wait_idle_core(0);
        wait_idle_core(1);
        wait_cycles(10);
        expect_completion("case fill order per line", 0, line, 8'h04, 1, 2, 8'h05, 1, 0);
        expect_completion("case fill order per line", 1, line, 8'h00, 0, 0, 8'h07, 1, 0);
        if (completion_of(0, line).cycle >= completion_of(1, line).cycle) begin
            fail("case fill order per line: completions left out of order");
        end
        if (l2_line[2][line].unique_copy) fail("case fill order per line: the owner kept the line unique");
        quiesce("case fill order per line");
        flush_all();

        // Evictions crossing back-invalidations
        for (int round = 0; round < 4; round++) begin
            logic [7:0] set = 8'(60 + round);
            fill_set(1, 2'd1, set, 300, 4, round % 2 ? OP_READ_UNIQUE : OP_READ_SHARED);
            ack_delay[1] = round * 6;
            for (int i = 0; i < 4; i++) begin
                send(1, OP_EVICT, make_line(31'(300 + (i + round) % 4), set, 2'd1));
            end
            send(2, OP_READ_SHARED, make_line(31'(400), set, 2'd1));
            send(3, OP_READ_UNIQUE, make_line(31'(401), set, 2'd1));
            quiesce($sformatf("evictions crossing victims, round %0d", round));
            flush_all();
        end
        ack_delay[1] = 0;

        // Case victim read behind: reads of the victim two and four cycles behind the victimizing read
        // The owner acknowledges late, so that a read let through by the hold would complete first.
        ack_delay[3] = 24;
        for (int round = 0; round < 4; round++) begin
            logic [7:0] set = 8'(90 + round);
            int         readers [4] = '{5, 6, 7, 0};
            fill_set(3, 2'd2, set, 500, 4, OP_READ_UNIQUE);
            wait_cycles(20);
            @(posedge core_clk);
            send(4, OP_READ_SHARED, make_line(31'(600), set, 2'd2));
            wait_cycles(2);
            send(5, OP_READ_UNIQUE, make_line(31'(500 + round % 4), set, 2'd2));
            send(6, OP_READ_SHARED, make_line(31'(500 + (round + 1) % 4), set, 2'd2));
            wait_cycles(2);
            send(7, OP_READ_UNIQUE, make_line(31'(500 + (round + 2) % 4), set, 2'd2));
            send(0, OP_READ_UNIQUE, make_line(31'(500 + (round + 3) % 4), set, 2'd2));
            quiesce($sformatf("case victim read behind, round %0d", round));

            // Check that the read of the victim waited for its BI_ACK, then missed and allocated
            for (int k = 0; k < 4; k++) begin
                line_t       victim = make_line(31'(500 + (round + k) % 4), set, 2'd2);
                completion_t read;
                if (!u_board.bi_ack_cycle[3].exists(victim)) continue;
                read = completion_of(readers[k], victim);
                if (read.cycle <= u_board.bi_ack_cycle[3][victim] || read.payload[66] || read.payload[65:58] != 8'(1) << readers[k]) begin
                    fail($sformatf("case victim read behind: read of victim %h by core %0d completed at cycle %0d with hit %0d sharers %b, BI_ACK at cycle %0d",
                                   victim, readers[k], read.cycle, read.payload[66], read.payload[65:58], u_board.bi_ack_cycle[3][victim]));
                end
                $display("case victim read behind, round %0d: victim %h read by core %0d completed at cycle %0d, after its BI_ACK at cycle %0d",
                         round, victim, readers[k], read.cycle, u_board.bi_ack_cycle[3][victim]);
            end
            flush_all();
        end
        ack_delay[3] = 0;

        // Fill the race table with back-invalidations held unacknowledged
        for (int s = 0; s < 16; s++) begin
            fill_set(1, 2'(s % 4), 8'(120 + s), 700, 4, OP_READ_SHARED);
        end
        ack_hold[1] = 1;
        for (int round = 0; round < 8 && bi_received[1] - bi_acked[1] < 32; round++) begin
            for (int s = 0; s < 16; s++) begin
                send(2 + (s + round) % 6, OP_READ_SHARED, make_line(31'(800 + round), 8'(120 + s), 2'(s % 4)));
            end
            wait_cycles(300);
        end
        for (int s = 0; s < 16; s++) begin
            send(2 + s % 6, OP_READ_UNIQUE, make_line(31'(700 + s % 4), 8'(120 + s), 2'(s % 4)));
            send(1, OP_EVICT, make_line(31'(700 + (s + 1) % 4), 8'(120 + s), 2'(s % 4)));
        end
        wait_cycles(400);
        begin
            int parked = 0;
            for (int c = 2; c < CORES; c++) parked += reads_pending(c);
            $display("races: %0d BACK_INVAL wait for core 1 with acknowledges held, %0d reads held back", bi_received[1] - bi_acked[1], parked);
            if (bi_received[1] - bi_acked[1] > 32) begin
                fail($sformatf("%0d back-invalidations wait for core 1, more than the 32 race-table entries", bi_received[1] - bi_acked[1]));
            end
            if (parked == 0) begin
                fail("no read held back while core 1 withholds its acknowledges, race table never filled");
            end
        end
        ack_hold[1] = 0;
        quiesce("full race table");
        flush_all();
        race_entries_in_use();

        // A line shared by a locked pair and a split core
        begin
            longint change_cycles;
            change_pairing(4'b0001, 0, change_cycles);
        end
        line = make_line(31'(900), 8'd150, 2'd3);
        send(0, OP_READ_SHARED, line);
        wait_idle_core(0);
        send(4, OP_READ_SHARED, line);
        wait_idle_core(4);
        fill_set(0, 2'd3, 8'd150, 901, 4, OP_READ_SHARED);
        quiesce("lock group victims");
        for (int c = 2; c < 8; c++) begin
            send(c, OP_READ_SHARED, make_line(31'(920 + c), 8'd150, 2'd3));
        end
        quiesce("split group victims");
        // Case split read of a lock unique line: the pair is snooped, becomes shared and is named owner
        line = make_line(31'(950), 8'd151, 2'd0);
        send(0, OP_READ_UNIQUE, line);
        wait_idle_core(0);
        send(5, OP_READ_SHARED, line);
        wait_idle_core(5);
        wait_cycles(10);
        expect_completion("case split read of a lock unique line", 5, line, 8'h01, 1, 0, 8'h20, 0, 1);
        if (!l2_line[0].exists(line) || !l2_line[0][line].held || l2_line[0][line].unique_copy) begin
            fail("case split read of a lock unique line: the pair did not keep a shared copy");
        end
        send(6, OP_READ_UNIQUE, line);
        wait_idle_core(6);
        line = make_line(31'(951), 8'd151, 2'd0);
        send(0, OP_READ_SHARED, line);
        wait_idle_core(0);
        send(3, OP_READ_UNIQUE, line);
        wait_idle_core(3);
        line = make_line(31'(952), 8'd151, 2'd0);
        send(5, OP_READ_UNIQUE, line);
        wait_idle_core(5);
        send(0, OP_READ_SHARED, line);
        wait_idle_core(0);
        quiesce("pair and split sharing");
        flush_all();
        cross_group_ways(2'd0, 1000);
        victim_order("case lock victims in pointer order", 0, 2'd0, 8'd171, 1100, 10);
        begin
            longint change_cycles;
            change_pairing(4'b0000, 0, change_cycles);
        end
        quiesce("unlocked");
        $display("races: %0d victims and %0d walk drops matched", u_board.victims_matched, u_board.drops_seen);
        victim_snoop_order_cases();
        queued_reads_beside_traffic(6);
        reads_beside_lost_turns_cases();
    endtask

    // Case parked reads of every channel
    // Every core streams reads of its own new lines, eight outstanding, with the i-th lines of all cores in one
    // set, so reads victimize each other's lines and the race table fills with back-invalidations acknowledged
    // 28 cycles late. Reads that find no resource park in staging, whose parked reads are one requester of each
    // bank's arbiter, so every channel's parked reads must get their turn. Each channel must take at least a third
    // of the mean count of GRANTs in the window of 2,500 cycles, and no read may wait longer than the window.
    localparam int PARKED_WINDOW = 2500;

    task automatic parked_read_turns();
        string  where = "case parked reads of every channel";
        int     grants_before [CORES];
        int     taken [CORES];
        int     total = 0;
        int     first;
        longint longest = 0;
        longint start;
        for (int c = 0; c < CORES; c++) begin
            ack_delay[c] = 28;
            credit_delay[c] = 1;
            for (int i = 0; i < 800; i++) send(c, OP_READ_SHARED, make_line(31'(40000 + i * 8 + c), 8'((i / 4) % 32), 2'(i % 4)));
        end
        home_ready_pct = 100;
        first = completions.size();
        foreach (grants_before[c]) grants_before[c] = grants[c];
        start = cycle;
        wait_cycles(PARKED_WINDOW);
        for (int c = 0; c < CORES; c++) begin
            taken[c] = grants[c] - grants_before[c];
            total += taken[c];
        end
        $display("%s: GRANTs per channel in %0d cycles %0d %0d %0d %0d %0d %0d %0d %0d", where, PARKED_WINDOW,
                 taken[0], taken[1], taken[2], taken[3], taken[4], taken[5], taken[6], taken[7]);
        for (int c = 0; c < CORES; c++) begin
            if (3 * taken[c] * CORES < total) begin
                fail($sformatf("%s: channel %0d took %0d GRANTs in %0d cycles, below a third of the mean of %0d", where, c, taken[c],
                               PARKED_WINDOW, total / CORES));
            end
        end

        // Keep the streams going, so that a read taken in the window cannot finish early for lack of other traffic
        wait_cycles(1000);

        // Find the longest wait of the reads taken in the window, those still outstanding counted until now
        for (int i = first; i < completions.size(); i++) begin
            int    core = completions[i].payload[43:41];
            line_t line = completions[i].payload[40:0];
            if (!u_board.accept_cycle[core].exists(line) || u_board.accept_cycle[core][line] > start + PARKED_WINDOW) continue;
            if (completions[i].cycle - u_board.accept_cycle[core][line] > longest) begin
                longest = completions[i].cycle - u_board.accept_cycle[core][line];
            end
        end
        for (int c = 0; c < CORES; c++) begin
            foreach (u_board.reads[c][i]) begin
                if (u_board.reads[c][i].cycle <= start + PARKED_WINDOW && cycle - u_board.reads[c][i].cycle > longest) begin
                    longest = cycle - u_board.reads[c][i].cycle;
                end
            end
        end
        $display("%s: longest wait of a read taken in the window %0d cycles", where, longest);
        if (longest > PARKED_WINDOW) fail($sformatf("%s: a read waited %0d cycles, longer than the window of %0d", where, longest, PARKED_WINDOW));
        for (int c = 0; c < CORES; c++) directed[c].delete();
        quiesce(where);
        for (int c = 0; c < CORES; c++) ack_delay[c] = 0;
    endtask

    // Case victim order on its channel
    // Core 5 holds the four lines of a full split set. At one edge core 2 reads a new line of the set, which
    // victimizes a line of core 5, and core 5 reads a line of the partner bank of the other phase. The victim's
    // BACK_INVAL is produced with core 2's result and core 5's GRANT with its own, and completions leave in the
    // order of the results, so on channel 5 the two must leave in the order of the two completions.
    int         order_core = -1;
    logic [1:0] order_bank;
    logic [7:0] order_set;
    line_t      order_read;
    int         order_back_invals;
    longint     order_back_inval;
    longint     order_grant;
    int         order_victim_first = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && order_core >= 0 && snp_valid[order_core]) begin
            logic [2:0] opcode;
            line_t      line;
            opcode = snp_payload[44 * order_core + 41 +: 3];
            line = snp_payload[44 * order_core +: 41];
            if (opcode == SNOOP_BACK_INVAL && line_bank(line) == order_bank && line_set(line) == order_set) begin
                order_back_invals++;
                order_back_inval = cycle;
            end
            if (opcode == SNOOP_GRANT && line == order_read) order_grant = cycle;
        end
    end

    task automatic victim_snoop_order(logic [1:0] bank, int parity, int tag);
        string       where = $sformatf("case victim order on its channel, bank %0d phase %0d", bank, parity);
        logic [7:0]  set = 8'(210 + bank * 2 + parity);
        line_t       reader = make_line(31'(tag + 4), set, bank);
        completion_t victimizing;
        completion_t later;
        fill_set(5, bank, set, tag, 4, OP_READ_SHARED);
        wait_cycles(10);
        order_core = 5;
        order_bank = bank;
        order_set = set;
        order_read = make_line(31'(tag + 5), set, bank ^ 2'd1);
        order_back_invals = 0;
        order_back_inval = 0;
        order_grant = 0;

        // Offer both reads at one edge of the given parity
        @(posedge core_clk);
        #(period_ns / 4.0);
        if (cycle % 2 != longint'(parity)) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
        end
        send(2, OP_READ_SHARED, reader);
        send(5, OP_READ_SHARED, order_read);
        wait_idle_core(2);
        wait_idle_core(5);
        wait_cycles(20);
        order_core = -1;
        if (u_board.accept_cycle[2][reader] != u_board.accept_cycle[5][order_read]) begin
            fail($sformatf("%s: reads accepted in cycles %0d and %0d, not in one", where,
                           u_board.accept_cycle[2][reader], u_board.accept_cycle[5][order_read]));
        end
        if (order_back_invals != 1 || order_grant == 0) begin
            fail($sformatf("%s: channel 5 took %0d BACK_INVAL of set %0d and %0d GRANT of its read, expected one each",
                           where, order_back_invals, set, order_grant != 0));
        end

        // Hold the order on channel 5 to the order of the completions
        victimizing = completion_of(2, reader);
        later = completion_of(5, order_read);
        if ((victimizing.cycle < later.cycle) != (order_back_inval < order_grant)) begin
            fail($sformatf("%s: completions of cores 2 and 5 left at cycles %0d and %0d, but on channel 5 the BACK_INVAL left at cycle %0d and the GRANT at %0d",
                           where, victimizing.cycle, later.cycle, order_back_inval, order_grant));
        end
        if (victimizing.cycle < later.cycle) order_victim_first++;
        $display("%s: completions at cycles %0d and %0d, BACK_INVAL at %0d and GRANT at %0d on channel 5",
                 where, victimizing.cycle, later.cycle, order_back_inval, order_grant);
        quiesce(where);
        flush_all();
    endtask

    // Banks 0 and 1, each read pair sent at both cycle parities
    task automatic victim_snoop_order_cases();
        order_victim_first = 0;
        for (int bank = 0; bank < 2; bank++) begin
            for (int parity = 0; parity < 2; parity++) victim_snoop_order(2'(bank), parity, 29000 + bank * 16 + parity * 8);
        end
        if (order_victim_first == 0) fail("case victim order on its channel: no victimizing read completed first, so no case showed the order");
    endtask

    // Case two queued reads beside seven busy channels
    // Channels 1 to 7 stream reads of new lines of bank 0, eight outstanding, and channel 0 sends two reads of bank 0
    // at consecutive edges and nothing else, so both wait in its bank 0 queue with its ingress register empty. The
    // busy channels hold their ingress on bank 0 and may be served ahead of their turn, but channel 0 is served in
    // turn. At most the four lookups already in the bank and 159 of others complete ahead of the first read (163),
    // and at most 159 between the two. A channel 0 starved past its turn fails here.
    localparam int QUEUED_AHEAD_LIMIT = 4 + TURN_LIMIT;
    localparam int QUEUED_BETWEEN_LIMIT = TURN_LIMIT;

    task automatic queued_reads_beside_traffic(int rounds);
        string where = "case two queued reads beside seven busy channels";
        int    reads = 320;
        int    victims;

        // Start from reset with every way in the split group, so that the busy channels' new lines find free ways
        // Six rounds near the bound take more lines than the split group's four reset ways hold, and the race-table
        // entry of a victim could park channel 0's reads.
        start_slice(where);
        write_reg(REG_WAY_MASK_LOCK, 32'h00, 0);
        write_reg(REG_WAY_MASK_SPLIT, (32'd1 << ways) - 1, 0);
        mask_lock = 8'h00;
        mask_split = 8'((32'd1 << ways) - 1);
        victims = u_board.victims_matched;

        for (int c = 1; c < CORES; c++) begin
            for (int i = 0; i < reads; i++) send(c, OP_READ_SHARED, make_line(31'(30000 + c * 512 + i), 8'(c * 37 + i), 2'd0));
        end
        wait_cycles(60);
        for (int round = 0; round < rounds; round++) begin
            line_t  first_line = make_line(31'(30000 + round * 2), 8'(160 + round * 2), 2'd0);
            line_t  second_line = make_line(31'(30001 + round * 2), 8'(161 + round * 2), 2'd0);
            int     seen = completions.size();
            int     ahead = 0;
            int     between = 0;
            bit     first_done = 0;
            bit     second_done = 0;
            longint start = cycle;
            longint taken;
            int     queued = 0;
            for (int c = 1; c < CORES; c++) begin
                if (directed[c].size() == 0) fail($sformatf("%s: round %0d, the reads of channel %0d ran out", where, round, c));
                queued += directed[c].size();
            end
            send(0, OP_READ_SHARED, first_line);
            send(0, OP_READ_SHARED, second_line);

            // Count the bank 0 completions of other channels until both reads have completed
            while (!second_done) begin
                @(posedge core_clk);
                #(period_ns / 4.0);
                if (cycle - start > 5000) fail($sformatf("%s: round %0d not done after %0d cycles", where, round, cycle - start));
                if (!u_board.accept_cycle[0].exists(first_line)) continue;
                taken = u_board.accept_cycle[0][first_line];
                for (; seen < completions.size(); seen++) begin
                    logic [71:0] payload = completions[seen].payload;
                    if (payload[43:41] == 0 && payload[40:0] == first_line) begin
                        first_done = 1;
                    end else if (payload[43:41] == 0 && payload[40:0] == second_line) begin
                        second_done = 1;
                    end else if (payload[70:69] == 0 && completions[seen].cycle > taken) begin
                        if (!first_done) ahead++;
                        else between++;
                    end
                end
                if (ahead > QUEUED_AHEAD_LIMIT || between > QUEUED_BETWEEN_LIMIT) begin
                    fail($sformatf("%s: round %0d, %0d reads of other channels completed ahead of channel 0's first and %0d between its two, limits %0d and %0d",
                                   where, round, ahead, between, QUEUED_AHEAD_LIMIT, QUEUED_BETWEEN_LIMIT));
                end
            end
            if (u_board.accept_cycle[0][second_line] != taken + 1) begin
                fail($sformatf("%s: round %0d, channel 0's reads taken in cycles %0d and %0d, not consecutive", where, round,
                               taken, u_board.accept_cycle[0][second_line]));
            end
            $display("%s: round %0d, %0d reads of other channels ahead of the first and %0d between the two, %0d still to send",
                     where, round, ahead, between, queued);
            wait_cycles(20 + round * 7);
        end
        for (int c = 1; c < CORES; c++) directed[c].delete();
        quiesce(where);
        $display("%s: %0d victims", where, u_board.victims_matched - victims);
        flush_all();
    endtask

    // Case reads beside lost read turns
    // Two channels keep reads of one bank outstanding and a third streams evictions to it, while the partner bank of
    // the same issue cycle has reads and evictions of its own, so the read turn alternates and the bank takes an
    // eviction in every slot it loses. A channel that keeps offering waits for at most 159 lookups of others between
    // two of its own, and a lookup of the bank is at worst four cycles after the last while the turn alternates, so
    // the channel takes a lookup within every 640 cycles. A read accepted behind the two reads of its bank queue must
    // therefore complete within three such spans and the 14 cycles of an uncontended read. The window spans two
    // such spans, so every reader must complete at least one read in it.
    localparam int READ_TURN_SPAN = (TURN_LIMIT + 1) * 4;
    localparam int READ_TURN_WINDOW = 2 * READ_TURN_SPAN;
    localparam int READ_TURN_WAIT_LIMIT = 3 * READ_TURN_SPAN + 14;
    localparam int READ_TURN_READS_MIN = READ_TURN_WINDOW / READ_TURN_SPAN - 1;

    task automatic reads_beside_lost_turns(logic [1:0] bank, int offset, int parity, int tag);
        logic [1:0] partner = bank ^ 2'd2;
        int         readers [5];
        logic [1:0] read_banks [5];
        int         evictors [2];
        int         done [5] = '{default: 0};
        int         longest [5] = '{default: 0};
        int         first;
        string      where;

        // Place the bank's readers on channels 3 and 6 and its evictions on 5, the partner's readers on 0, 1 and 4 and
        // its evictions on 7, all rotated by the offset
        readers = '{(3 + offset) % CORES, (6 + offset) % CORES, offset % CORES, (1 + offset) % CORES, (4 + offset) % CORES};
        read_banks = '{bank, bank, partner, partner, partner};
        evictors = '{(5 + offset) % CORES, (7 + offset) % CORES};
        where = $sformatf("case reads beside lost read turns, bank %0d readers %0d and %0d evictor %0d phase %0d",
                          bank, readers[0], readers[1], evictors[0], parity);

        // Start every stream at one edge of the given parity
        @(posedge core_clk);
        #(period_ns / 4.0);
        if (cycle % 2 != longint'(parity)) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
        end
        for (int r = 0; r < 5; r++) begin
            int lines = 512;
            int base = r * 512;
            for (int i = 0; i < lines; i++) begin
                send(readers[r], OP_READ_SHARED, make_line(31'(tag + base + i), 8'(base + i), read_banks[r]));
            end
        end
        eviction_stream(evictors[0], bank, tag + 4096, 768);
        eviction_stream(evictors[1], partner, tag + 4096, 768);

        // Count the completions and the longest wait of every reader in the window, traffic still flowing
        wait_cycles(40);
        first = completions.size();
        wait_cycles(READ_TURN_WINDOW);
        for (int i = first; i < completions.size(); i++) begin
            int    core = completions[i].payload[43:41];
            line_t line = completions[i].payload[40:0];
            for (int r = 0; r < 5; r++) begin
                if (core != readers[r] || completions[i].payload[70:69] != read_banks[r]) continue;
                done[r]++;
                if (completions[i].cycle - u_board.accept_cycle[core][line] > longest[r]) begin
                    longest[r] = int'(completions[i].cycle - u_board.accept_cycle[core][line]);
                end
            end
        end
        for (int r = 0; r < 5; r++) begin
            foreach (u_board.reads[readers[r]][i]) begin
                if (cycle - u_board.reads[readers[r]][i].cycle > longest[r]) longest[r] = int'(cycle - u_board.reads[readers[r]][i].cycle);
            end
        end
        $display("%s: reads completed in %0d cycles %0d %0d of bank %0d and %0d %0d %0d of bank %0d, longest waits %0d %0d and %0d %0d %0d cycles",
                 where, READ_TURN_WINDOW, done[0], done[1], bank, done[2], done[3], done[4], partner,
                 longest[0], longest[1], longest[2], longest[3], longest[4]);
        for (int r = 0; r < 5; r++) begin
            if (done[r] < READ_TURN_READS_MIN) begin
                fail($sformatf("%s: channel %0d completed %0d reads of bank %0d in %0d cycles, at least %0d expected",
                               where, readers[r], done[r], read_banks[r], READ_TURN_WINDOW, READ_TURN_READS_MIN));
            end
            if (longest[r] > READ_TURN_WAIT_LIMIT) begin
                fail($sformatf("%s: a read of channel %0d to bank %0d waited %0d cycles, limit %0d",
                               where, readers[r], read_banks[r], longest[r], READ_TURN_WAIT_LIMIT));
            end
        end
        for (int r = 0; r < 5; r++) begin
            if (directed[readers[r]].size() == 0) fail($sformatf("%s: the reads of channel %0d ran out", where, readers[r]));
        end
        foreach (evictors[e]) begin
            if (directed[evictors[e]].size() == 0) fail($sformatf("%s: the evictions of channel %0d ran out", where, evictors[e]));
        end
        for (int c = 0; c < CORES; c++) directed[c].delete();
        quiesce(where);
        flush_all();
    endtask

    // Rotate the evictor over every channel, on both bank pairs and both phases
    task automatic reads_beside_lost_turns_cases();
        int rounds = CORES;
        for (int offset = 0; offset < rounds; offset++) begin
            reads_beside_lost_turns(2'(offset % 4), offset, (offset + offset / 4) % 2, 50000 + offset * 8192);
        end
    endtask

    // Injected error seen by a lookup in the next slot of its bank
    // Two channels read one line at one edge, so the two lookups take consecutive slots of the bank. The first
    // takes the armed injection with its write, and the second reads the set two cycles later. It must see the
    // flipped codewords: code 2 as an uncorrectable error with the entry treated as invalid, so the read misses,
    // and code 1 as a corrected error with the hit kept.
    task automatic ecc_next_slot(logic [1:0] bank, logic [1:0] code, int tag);
        string       where = $sformatf("case ECC code %0d in the next slot of bank %0d", code, bank);
        line_t       line = make_line(31'(tag), 8'd90, bank);
        completion_t first;
        completion_t second;
        int          first_core = 3;
        int          second_core = 4;
        logic [31:0] corrected;
        logic [31:0] uncorrectable;
        logic [31:0] status;
        u_board.ecc_allowed = 1;
        write_reg(REG_CLEAR, 32'h2, 0);
        send(2, OP_READ_SHARED, line);
        wait_idle_core(2);
        write_reg(REG_ECC_INJECT, {28'd0, bank, code}, 0);

        // Read the line from two channels at one edge
        send(3, OP_READ_SHARED, line);
        send(4, OP_READ_SHARED, line);
        wait_idle_core(3);
        wait_idle_core(4);
        wait_cycles(10);
        first = completion_of(3, line);
        second = completion_of(4, line);
        if (first.cycle > second.cycle) begin
            completion_t swap = first;
            first = second;
            second = swap;
            first_core = 4;
            second_core = 3;
        end
        if (second.cycle - first.cycle != 2) begin
            fail($sformatf("%s: completions %0d cycles apart, so the lookups did not issue in consecutive slots",
                           where, second.cycle - first.cycle));
        end
        if (first.payload[68:67] != 0) begin
            fail($sformatf("%s: lookup that took the injection flags corrected %0d uncorrectable %0d", where,
                           first.payload[67], first.payload[68]));
        end
        expect_completion(where, first_core, line, 8'h00, 0, 0, 8'h04 | 8'(1) << first_core, 1, 0);

        // Hold the lookup behind to the error in every way, then the counters and STATUS[3] to one lookup
        if (second.payload[68:67] != (code == 2'd2 ? 2'b10 : 2'b01)) begin
            fail($sformatf("%s: lookup in the next slot flags corrected %0d uncorrectable %0d, expected %0d and %0d", where,
                           second.payload[67], second.payload[68], code == 2'd1, code == 2'd2));
        end
        if (code == 2'd2) begin
            expect_completion(where, second_core, line, 8'h00, 0, 0, 8'(1) << second_core, 0, 0);
        end else begin
            expect_completion(where, second_core, line, 8'h00, 0, 0, 8'h1C, 1, 0);
        end
        read_reg(REG_ECC_CORRECTED, corrected);
        read_reg(REG_ECC_UNCORRECTABLE, uncorrectable);
        read_reg(REG_STATUS, status);
        if (corrected[15:0] != (code == 2'd1 ? 1 : 0) || uncorrectable[15:0] != (code == 2'd2 ? 1 : 0)
            || status[3] != (code == 2'd2)) begin
            fail($sformatf("%s: ECC_CORRECTED %0d, ECC_UNCORRECTABLE %0d, STATUS[3] %0d after the two lookups, expected %0d, %0d, %0d",
                           where, corrected[15:0], uncorrectable[15:0], status[3], code == 2'd1, code == 2'd2, code == 2'd2));
        end
        $display("%s: lookup %0d cycles behind the injecting one flags the error, counters %0d and %0d",
                 where, second.cycle - first.cycle, corrected[15:0], uncorrectable[15:0]);

        // Drop the copies that the lost entry tracked, as the system does after an uncorrectable error
        if (code == 2'd2) begin
            l2_line[2].delete(line);
            l2_line[first_core].delete(line);
        end
        flush_all();
        u_board.ecc_allowed = 0;
    endtask

    // Both codes on banks of both issue phases
    task automatic ecc_next_slot_cases();
        ecc_next_slot(2'd0, 2'd2, 27000);
        ecc_next_slot(2'd1, 2'd2, 27001);
        ecc_next_slot(2'd2, 2'd1, 27002);
        ecc_next_slot(2'd3, 2'd1, 27003);
    endtask

    // Completion of a read recorded for a locked pair, a miss of a new line
    function automatic void expect_locked_read(string where, int even, line_t line);
        completion_t found = completion_of(even, line);
        if (!found.payload[45] || found.payload[44]) begin
            fail($sformatf("%s: completion of line %h for core %0d gives locked %0d unique %0d, expected 1 and 0",
                           where, line, even, found.payload[45], found.payload[44]));
        end
        expect_completion(where, even, line, 8'h00, 0, 0, 8'(1) << even, 0, 0);
    endfunction

    // Channels outside a changing pair during its walk
    // A bank queue and the ingress register hold three requests, so the fourth read to a bank is taken only
    // once a queued read has moved to staging. A channel waits for at most 159 lookups of others between two of
    // its own at one lookup per two cycles, so three rounds take 960 cycles, which covers the moves to staging and
    // the evictions behind them. This limit is longer than the walk's 519 cycles, so a channel held until the walk
    // ends is caught by its evictions instead, which must all be taken while the change is still in progress.
    localparam int WALK_READY_LIMIT = 3 * (TURN_LIMIT + 1) * 2;

    logic [7:0] walk_watch = '0;
    int         walk_low [CORES];
    int         walk_low_worst = 0;
    int         walk_evictions = 0;

    always @(posedge core_clk) begin
        if (core_rst_n && walk_watch != 0) begin
            for (int c = 0; c < CORES; c++) begin
                if (!walk_watch[c]) continue;
                walk_low[c] = req_ready[c] ? 0 : walk_low[c] + 1;
                if (walk_low[c] > walk_low_worst) walk_low_worst = walk_low[c];
                if (walk_low[c] > WALK_READY_LIMIT) begin
                    fail($sformatf("case traffic beside a walk: req_ready of channel %0d low for %0d cycles in a row during the walk, limit %0d",
                                   c, walk_low[c], WALK_READY_LIMIT));
                end
                if (req_valid[c] && req_ready[c] && req_payload[48 * c + 44 +: 4] == OP_EVICT) walk_evictions++;
            end
        end
    end

    // Case traffic beside a walk
    // Right after the write that locks pair 0, channels 2 to 7 each send four reads of new lines to bank 0 and
    // then evictions of four lines they hold in banks 1 to 3. Every channel must stay ready, and every eviction
    // must be taken while the change is still in progress.
    task automatic walk_slot_traffic();
        string       where = "case traffic beside a walk";
        longint      change_cycles;
        longint      start;
        logic [31:0] value;
        for (int c = 2; c < CORES; c++) begin
            for (int k = 0; k < 4; k++) send(c, OP_READ_SHARED, make_line(31'(28000 + c * 16 + k), 8'(200 + c), 2'(1 + k % 3)));
        end
        for (int c = 2; c < CORES; c++) wait_idle_core(c);

        // Send the reads and evictions with the write's response
        start_pairing(4'b0001, 0);
        for (int c = 0; c < CORES; c++) walk_low[c] = 0;
        walk_low_worst = 0;
        walk_evictions = 0;
        walk_watch = 8'hFC;
        for (int c = 2; c < CORES; c++) begin
            for (int k = 0; k < 4; k++) send(c, OP_READ_SHARED, make_line(31'(28008 + c * 16 + k), 8'(100 + c * 4 + k), 2'd0));
            for (int k = 0; k < 4; k++) send(c, OP_EVICT, make_line(31'(28000 + c * 16 + k), 8'(200 + c), 2'(1 + k % 3)));
        end
        start = cycle;
        while (walk_evictions < 24) begin
            @(posedge core_clk);
            if (cycle - start > 3000) fail($sformatf("%s: %0d of 24 evictions taken after %0d cycles", where, walk_evictions, cycle - start));
        end
        $display("%s: 24 evictions taken within %0d cycles of the write's response", where, cycle - start);
        read_reg(REG_PAIR_LOCK, value);
        if (!value[8]) fail($sformatf("%s: PAIR_LOCK reads %h after the last eviction, so the walk ended first", where, value[8:0]));
        finish_pairing(4'b0001, 0, change_cycles);
        walk_watch = '0;
        $display("%s: channels 2 to 7 ready again within %0d cycles throughout the walk", where, walk_low_worst);
        quiesce(where);
    endtask

    // Case unlock into a way freed during the walk
    // Pair 0 holds line X shared in set 250 of bank 2, whose split ways hold lines of cores 2 to 5. With the
    // unlocking write's response core 3 evicts its line, about 400 cycles before the walk reaches the set, so
    // X must move into the freed way and keep both copies.
    task automatic walk_freed_way();
        string  where = "case unlock into a way freed during the walk";
        line_t  shared_line = make_line(31'(28500), 8'd250, 2'd2);
        line_t  split_held [4];
        int     received;
        longint change_cycles;
        longint evicted;
        send(0, OP_READ_SHARED, shared_line);
        wait_idle_core(0);
        for (int k = 0; k < 4; k++) begin
            split_held[k] = make_line(31'(28501 + k), 8'd250, 2'd2);
            send(2 + k, OP_READ_SHARED, split_held[k]);
        end
        for (int k = 0; k < 4; k++) wait_idle_core(2 + k);
        received = bi_received[0] + bi_received[1];

        // Evict with the response, and let the walk treat the eviction as traffic that may spare a drop
        start_pairing(4'b0000, 0);
        send(3, OP_EVICT, split_held[1]);
        evicted = cycle - pairing_start;
        finish_pairing(4'b0000, 1, change_cycles);
        if (bi_received[0] + bi_received[1] != received) begin
            fail($sformatf("%s: line %h dropped with BACK_INVAL although core 3 evicted a line of its set %0d cycles after the write began",
                           where, shared_line, evicted));
        end
        send(6, OP_READ_SHARED, shared_line);
        wait_idle_core(6);
        wait_cycles(10);
        expect_completion(where, 6, shared_line, 8'h00, 0, 0, 8'h43, 1, 0);
        $display("%s: eviction %0d cycles after the write began, switch after %0d, line kept by both cores", where, evicted, change_cycles);
        flush_all();
    endtask

    // Reads held over the switch of a locking change
    // After the PAIR_LOCK write core 2p reads from one of banks 0 and 1 and core 2p+1 from the other, and both
    // reads wait for the switch. The changes run twice, after core resets whose releases differ by one cycle
    // against the ring clock, and the reads leave one cycle later in the second pass, so that the switch meets
    // both issue phases. Every read must complete for channel 2p with the lock bit set, and no design assertion
    // may fire.
    task automatic pairing_switch_reads();
        longint change_cycles;
        for (int phase = 0; phase < 2; phase++) begin
            @(posedge ring_clk);
            core_reset(16 + phase);
            wait_init($sformatf("case reads across a lock, phase %0d", phase));
            check_config_reset();
            for (int pair = 0; pair < 4; pair++) begin
                string       where = $sformatf("case reads across the lock of pair %0d, phase %0d", pair, phase);
                logic [3:0]  next_lock = active_lock | 4'(1 << pair);
                int          even = 2 * pair;
                line_t       even_line = make_line(31'(26000 + phase * 16 + pair * 2), 8'(180 + pair), 2'(phase));
                line_t       odd_line = make_line(31'(26001 + phase * 16 + pair * 2), 8'(180 + pair), 2'(1 - phase));
                logic [31:0] value;
                longint      start;
                start_pairing(next_lock, 0);
                wait_cycles(phase);
                send(even, OP_READ_SHARED, even_line);
                send(even + 1, OP_READ_SHARED, odd_line);
                start = cycle;
                while (!u_board.accept_cycle[even].exists(even_line) || !u_board.accept_cycle[even].exists(odd_line)) begin
                    @(posedge core_clk);
                    if (cycle - start > 100) fail($sformatf("%s: reads not accepted during the change", where));
                end

                // Hand the odd core's read to the even core's L2, which takes the pair's GRANT and fill
                l2_line[even][odd_line] = l2_line[even + 1][odd_line];
                l2_line[even + 1].delete(odd_line);
                read_reg(REG_PAIR_LOCK, value);
                if (!value[8] || reads_pending(even) != 2) begin
                    fail($sformatf("%s: %0d reads still wait with PAIR_LOCK at %h, expected 2 before the switch",
                                   where, reads_pending(even), value[8:0]));
                end
                finish_pairing(next_lock, 0, change_cycles);
                wait_idle_core(even);
                wait_cycles(10);

                // Check that both reads are recorded for the pair
                expect_locked_read(where, even, even_line);
                expect_locked_read(where, even, odd_line);
            end
            quiesce($sformatf("case reads across a lock, phase %0d", phase));
        end
    endtask

    // Evict every line the L2s hold
    task automatic flush_all();
        for (int c = 0; c < CORES; c++) begin
            foreach (l2_line[c][line]) begin
                if (l2_line[c][line].held && !port_idle(c)) begin
                    send(c, OP_EVICT, line);
                end
            end
        end
        quiesce("flush");
    endtask

    // ECC errors injected over the ring
    task automatic test_ecc();
        logic [31:0] value;
        completion_t last;
        start_slice("ecc");

        // Program masks before traffic, and see an overlap refused
        write_reg(REG_WAY_MASK_LOCK, 32'h1F, 2);
        expect_reg(REG_STATUS, 32'h4, 32'h4);
        write_reg(REG_CLEAR, 32'h1, 0);
        expect_reg(REG_STATUS, 32'h4, 32'h0);
        write_reg(REG_WAY_MASK_LOCK, 32'h07, 0);
        write_reg(REG_WAY_MASK_SPLIT, 32'hF8, 0);
        mask_lock = 8'h07;
        mask_split = 8'hF8;
        expect_reg(REG_WAY_MASK_SPLIT, 32'hFF, 32'hF8);

        // Single error: inject on one lookup, correct on the next of that set
        u_board.ecc_allowed = 1;
        send(2, OP_READ_SHARED, make_line(31'd10, 8'd5, 2'd1));
        wait_idle_core(2);
        write_reg(REG_ECC_INJECT, 32'h5, 0);
        expect_reg(REG_ECC_INJECT, 32'hF, 32'h5);
        send(2, OP_READ_SHARED, make_line(31'd11, 8'd5, 2'd1));
        wait_idle_core(2);
        expect_reg(REG_ECC_INJECT, 32'h3, 32'h0);
        completions.delete();
        send(3, OP_READ_SHARED, make_line(31'd10, 8'd5, 2'd1));
        wait_idle_core(3);
        wait_cycles(10);
        last = completions[$];
        if (!last.payload[67] || last.payload[68]) begin
            fail($sformatf("lookup after a single-bit injection flags corrected %0d uncorrectable %0d", last.payload[67], last.payload[68]));
        end
        read_reg(REG_ECC_CORRECTED, value);
        $display("ecc: %0d lookups corrected", value[15:0]);
        if (value[15:0] != 1) fail($sformatf("ECC_CORRECTED counts %0d after one lookup that corrected all %0d ways, expected 1", value[15:0], ways));
        completions.delete();
        send(4, OP_READ_SHARED, make_line(31'd11, 8'd5, 2'd1));
        wait_idle_core(4);
        wait_cycles(10);
        if (completions[$].payload[68:67] != 0) fail("set still flags ECC after correction");
        expect_reg(REG_STATUS, 32'h8, 32'h0);

        // Double error: the set is lost and flagged
        send(2, OP_READ_SHARED, make_line(31'd20, 8'd9, 2'd1));
        wait_idle_core(2);
        write_reg(REG_ECC_INJECT, 32'h6, 0);
        send(2, OP_READ_SHARED, make_line(31'd21, 8'd9, 2'd1));
        wait_idle_core(2);
        completions.delete();
        send(5, OP_READ_SHARED, make_line(31'd22, 8'd9, 2'd1));
        wait_idle_core(5);
        wait_cycles(10);
        if (!completions[$].payload[68]) fail("lookup after a double-bit injection does not flag uncorrectable");
        l2_line[2].delete(make_line(31'd20, 8'd9, 2'd1));
        l2_line[2].delete(make_line(31'd21, 8'd9, 2'd1));
        expect_reg(REG_STATUS, 32'h8, 32'h8);
        read_reg(REG_ECC_UNCORRECTABLE, value);
        $display("ecc: %0d lookups uncorrectable", value[15:0]);
        if (value[15:0] != 1) fail($sformatf("ECC_UNCORRECTABLE counts %0d after one lookup that found all %0d ways uncorrectable, expected 1", value[15:0], ways));
        send(6, OP_READ_SHARED, make_line(31'd22, 8'd9, 2'd1));
        wait_idle_core(6);
        quiesce("ecc errors");
        u_board.ecc_allowed = 0;

        // Clear the flags and counters
        write_reg(REG_CLEAR, 32'h2, 0);
        expect_reg(REG_STATUS, 32'h8, 32'h0);
        expect_reg(REG_ECC_CORRECTED, 32'hFFFF, 32'h0);
        expect_reg(REG_ECC_UNCORRECTABLE, 32'hFFFF, 32'h0);

        // Reserved opcodes are dropped and counted, and masks are locked after traffic
        send(3, 4'h0, make_line(31'd30, 8'd12, 2'd0));
        send(3, 4'h7, make_line(31'd31, 8'd12, 2'd0));
        send(3, OP_READ_SHARED, make_line(31'd32, 8'd12, 2'd0), 5);
        send(6, OP_EVICT, make_line(31'd33, 8'd12, 2'd0), 1);
        wait_idle_core(3);
        wait_idle_core(6);
        wait_cycles(20);
        expect_reg(REG_BAD_REQUEST, 32'hFFFF, 32'h4);
        write_reg(REG_WAY_MASK_LOCK, 32'h03, 2);
        expect_reg(REG_STATUS, 32'h4, 32'h4);
        expect_reg(REG_WAY_MASK_LOCK, 32'hFF, 32'h07);
        pools_shared(12, 12, 3000);
        all_traffic(1);
        wait_cycles(1500);
        quiesce("traffic with programmed masks");
        ecc_full_sets();
        group_without_ways();
        masks_after_pairing();
        ecc_next_slot_cases();
    endtask

    // Masks written after a pairing change, still before any request, must reach the banks
    task automatic masks_after_pairing();
        longint change_cycles;
        start_slice("case masks after a pairing change");
        change_pairing(4'b0001, 0, change_cycles);
        write_reg(REG_WAY_MASK_LOCK, 32'h04, 0);
        write_reg(REG_WAY_MASK_SPLIT, 32'hDB, 0);
        write_reg(REG_WAY_MASK_LOCK, 32'h24, 0);
        mask_lock = 8'h24;
        mask_split = 8'hDB;
        victim_order("case lock victims under masks written after a pairing change", 0, 2'd1, 8'd77, 1400, 4);
        victim_order("case split victims under masks written after a pairing change", 4, 2'd3, 8'd78, 1500, 8);
        change_pairing(4'b0000, 0, change_cycles);
        quiesce("case masks after a pairing change");
    endtask

    // Reads of a locked pair whose group has no ways: snoops and a completion, but no GRANT
    task automatic group_without_ways();
        line_t  line = make_line(31'd40, 8'd20, 2'd2);
        longint change_cycles;
        int     grants_before;
        start_slice("case group without ways");
        write_reg(REG_WAY_MASK_LOCK, 32'h00, 0);
        write_reg(REG_WAY_MASK_SPLIT, 32'hFF, 0);
        mask_lock = 8'h00;
        mask_split = 8'hFF;
        change_pairing(4'b0001, 0, change_cycles);
        send(4, OP_READ_UNIQUE, line);
        wait_idle_core(4);
        grants_before = grants[0];
        send(0, OP_READ_SHARED, line);
        wait_idle_core(0);
        wait_cycles(10);
        expect_completion("case group without ways", 0, line, 8'h10, 1, 4, 8'h00, 0, 1);
        send(0, OP_READ_UNIQUE, line);
        wait_idle_core(0);
        wait_cycles(10);
        expect_completion("case group without ways", 0, line, 8'h10, 0, 0, 8'h00, 0, 1);
        if (grants[0] != grants_before) fail("case group without ways: GRANT sent to a group without ways");
        if (l2_line[4].exists(line)) fail("case group without ways: READ_UNIQUE left the split core's copy");
        quiesce("case group without ways");
        change_pairing(4'b0000, 0, change_cycles);
        quiesce("case group without ways, unlocked");
    endtask

    // Credit starvation and a random home agent
    task automatic test_credits();
        start_slice("credits");
        u_board.no_victims = 1;
        pools_shared(16, 16, 5000);
        for (int c = 0; c < CORES; c++) begin
            unique_pct[c] = 40;
            credit_delay[c] = (c % 3) * 7 + 1;
        end
        home_ready_pct = 35;
        fill_delay = 6;
        all_traffic(1);
        wait_cycles(800);
        credit_hold[3] = 1;
        credit_hold[6] = 1;
        wait_cycles(400);
        credit_hold[3] = 0;
        credit_hold[6] = 0;
        home_ready_pct = 0;
        wait_cycles(300);
        for (int c = 0; c < CORES; c++) credit_hold[c] = 1;
        home_ready_pct = 60;
        wait_cycles(300);
        for (int c = 0; c < CORES; c++) credit_hold[c] = 0;
        wait_cycles(800);
        quiesce("credits and home stalls");
    endtask

    // Core reset in mid-traffic and in each cycle of a request
    task automatic test_reset_core();
        logic [31:0] value;
        start_slice("reset_core");
        pools_shared(16, 16, 6000);
        all_traffic(1);
        wait_cycles(700);

        // Reset alone in mid-traffic, offering a request across the reset
        offer_in_reset = 1;
        core_reset(16);
        offer_in_reset = 0;
        active_lock = 0;
        port_lock = 0;
        wait_init("core reset in traffic");
        check_config_reset();
        wait_cycles(600);
        quiesce("after core reset");

        // Reset in each cycle of a read's way to its snoop port
        for (int offset = 0; offset < 16; offset++) begin
            longint start;
            send(2, OP_READ_UNIQUE, make_line(31'(7000 + offset), 8'(offset), 2'(offset % 4)));
            start = cycle;
            while (!(req_valid[2] && req_ready[2])) begin
                @(posedge core_clk);
                if (cycle - start > 200) fail("directed read not accepted");
            end
            wait_cycles(offset);
            offer_in_reset = (offset % 2 == 0);
            core_reset(16);
            offer_in_reset = 0;
            wait_init($sformatf("core reset %0d cycles into a read", offset));
            quiesce("after reset in a read");
        end

        // Core reset alone while a ring access is in flight
        fork
            begin
                bit          seen;
                logic [5:0]  status;
                u_ring.access(0, REG_WAY_MASK_SPLIT, '0, seen, status, value);
                if (seen && status != 0) fail($sformatf("ring access across a core reset returned status %0d", status));
                $display("reset_core: ring read across core reset %s", seen ? "completed" : "dropped");
            end
            begin
                #45.0;
                core_reset(16);
            end
        join
        wait_init("core reset under a ring access");
        check_config_reset();
        pools_shared(16, 16, 6000);
        all_traffic(1);
        wait_cycles(800);
        quiesce("traffic after core resets");

        // Core and ring resets with test_mode high, which hands the reset pins straight to the logic
        test_mode = 1'b1;
        core_reset(16);
        active_lock = 0;
        port_lock = 0;
        wait_init("core reset in test mode");
        ring_reset(4);
        check_config_reset();
        pools_shared(16, 16, 6500);
        all_traffic(1);
        wait_cycles(600);
        quiesce("traffic in test mode");
        test_mode = 1'b0;
        core_reset(16);
        wait_init("core reset after test mode");
        check_config_reset();
        ring_reset_sweep();
    endtask

    // Ring reset alone, mid-traffic and in each byte of a frame
    task automatic test_reset_ring();
        logic [31:0]  value;
        logic [7:0]   bytes [6];
        bit           seen;
        logic [5:0]   status;
        longint       change_cycles;
        start_slice("reset_ring");
        change_pairing(4'b0100, 0, change_cycles);
        pools_private(16);
        all_traffic(1);
        wait_cycles(300);

        // Reset the ring alone while requests flow
        ring_reset(4);
        wait_cycles(300);
        expect_reg(REG_PAIR_LOCK, 32'h1FF, 32'h044);
        expect_reg(REG_WAY_MASK_LOCK, 32'hFF, {24'd0, mask_lock});
        quiesce("ring reset in traffic");

        // Forward frames addressed past this node
        fork
            u_ring.send_frame(8'h41, REG_STATUS, 32'h1234_5678);
            u_ring.wait_frame(60, seen, bytes);
        join
        if (!seen || bytes[0] != 8'h40 || bytes[1] != REG_STATUS || {bytes[5], bytes[4], bytes[3], bytes[2]} != 32'h1234_5678) begin
            fail($sformatf("request with hop count 1 forwarded as %h %h", bytes[0], bytes[1]));
        end
        fork
            u_ring.send_frame(8'hC0, 8'h33, 32'h0BAD_F00D);
            u_ring.wait_frame(60, seen, bytes);
        join
        if (!seen || bytes[0] != 8'hC0 || bytes[1] != 8'h33) begin
            fail("response frame not forwarded unchanged");
        end

        // Unmapped register and a short frame
        u_ring.access(0, 8'h3F, '0, seen, status, value);
        if (!seen || status != 1) fail($sformatf("read of an unmapped register returned status %0d", status));
        u_ring.send_frame(8'h80, REG_ECC_INJECT, 32'h5, 4);
        u_ring.wait_frame(100, seen, bytes);
        if (seen) fail("a short frame was answered");
        expect_reg(REG_ECC_INJECT, 32'hF, 32'h0);

        // Reset in each ring cycle of an access, then access in the first cycle after
        // The frame at offset 0 is cut by one byte, because its last byte would fall in the cycle that
        // the next frame starts, and the node drops all of it in reset anyway.
        for (int offset = 0; offset < 14; offset++) begin
            fork
                u_ring.send_frame(8'h80, REG_ECC_INJECT, 32'h0, offset == 0 ? 5 : 6);
                begin
                    repeat (offset + 1) @(posedge ring_clk);
                    #2.9;
                    ring_rst_n = 1'b0;
                    repeat (4) @(posedge ring_clk);
                    #3.3;
                    ring_rst_n = 1'b1;

                    // Put the first byte on the third edge after the release
                    @(posedge ring_clk);
                    u_ring.access(0, REG_PAIR_LOCK, '0, seen, status, value, 60);
                end
            join
            if (!seen || status != 0 || value[8:0] != 9'h044) begin
                fail($sformatf("read on the third edge after a ring reset at cycle %0d of a write: seen %0d status %0d data %h",
                               offset, seen, status, value));
            end
            $display("reset_ring: reset at cycle %0d of a write, read on the third edge after release answered", offset);
            expect_reg(REG_PAIR_LOCK, 32'h1FF, 32'h044);
        end
        all_traffic(1);
        wait_cycles(400);
        quiesce("ring resets");
        change_pairing(4'b0000, 0, change_cycles);
        quiesce("unlocked");
        ring_reset_in_response();
    endtask

    // Shift IDCODE from Test-Logic-Reset
    task automatic check_idcode(string where);
        logic [255:0] captured;
        u_tap.clock(1, 1'b0);
        u_tap.scan_dr(32, '0, captured);
        if (captured[31:0] != 32'h0534_6001) begin
            fail($sformatf("%s: IDCODE reads %h", where, captured[31:0]));
        end
    endtask

    // TAP reset alone, mid-traffic and in each cycle of a shift
    task automatic test_reset_tap();
        logic [255:0] captured;
        start_slice("reset_tap");
        tap_reset(2);
        u_tap.clock(5, 1'b1);
        check_idcode("after power-up");
        pools_shared(16, 16, 8000);
        all_traffic(1);

        // BYPASS is one bit long
        u_tap.load_ir(4'b1111);
        u_tap.scan_dr(8, 256'hA5, captured);
        if (captured[7:0] != 8'h4A) fail($sformatf("BYPASS shifted %h for A5", captured[7:0]));
        u_tap.load_ir(4'b0110);
        u_tap.scan_dr(8, 256'h3C, captured);
        if (captured[7:0] != 8'h78) fail($sformatf("unused instruction shifted %h for 3C, expected BYPASS", captured[7:0]));

        // Reset in each TCK cycle of an instruction and data shift
        for (int offset = 0; offset < 24; offset += (offset < 12 ? 1 : 4)) begin
            fork
                begin
                    u_tap.shift(1, 4, 256'hF, captured);
                    u_tap.scan_dr(8, 256'hFF, captured);
                end
                begin
                    repeat (offset + 1) @(negedge tap_tck);
                    #3.0;
                    tap_trst_n = 1'b0;
                    u_tap.hold_tms_high(1);
                    repeat (2) @(posedge tap_tck);
                    #11.0;
                    tap_trst_n = 1'b1;
                    u_tap.hold_tms_high(0);
                end
            join
            u_tap.clock(5, 1'b1);
            check_idcode($sformatf("after TAP reset at cycle %0d", offset));
        end

        // Access in the first cycle after the reset ends
        tap_reset(2);
        check_idcode("first cycle after TAP reset");
        quiesce("TAP resets in traffic");
    endtask

    // Read every macro's MBIST status
    task automatic read_mbist(output logic [179:0] status);
        logic [255:0] captured;
        u_tap.load_ir(4'b1001);
        u_tap.scan_dr(180, '0, captured);
        status = captured[179:0];
    endtask

    // Words per field: 16 directory macros, the back-invalidation queue, the staging
    function automatic int mbist_words(int k);
        return k < 16 ? 256 : (k == 16 ? 128 : 64);
    endfunction

    // Fields seen done since the last start
    logic [179:0] mbist_seen;
    logic [17:0]  mbist_seen_done;

    // Hold every field to the status rules and to the fields already seen done
    function automatic logic [17:0] check_mbist_fields(string where, logic [179:0] status);
        logic [17:0] done_mask = '0;
        for (int k = 0; k < 18; k++) begin
            logic [9:0] field = status[10 * k +: 10];
            if (!field[0] && field[9:1] != 0) begin
                fail($sformatf("%s: macro %0d reports fail %0d address %0d before it is done", where, k, field[1], field[9:2]));
            end
            if (field[0] && field[9:2] >= mbist_words(k)) begin
                fail($sformatf("%s: macro %0d reports failing address %0d beyond its %0d words", where, k, field[9:2], mbist_words(k)));
            end
            if (mbist_seen_done[k] && field != mbist_seen[10 * k +: 10]) begin
                fail($sformatf("%s: macro %0d field changed from %h to %h after it was done, without a new start",
                               where, k, mbist_seen[10 * k +: 10], field));
            end
            if (field[0]) begin
                done_mask[k] = 1'b1;
                mbist_seen_done[k] = 1'b1;
                mbist_seen[10 * k +: 10] = field;
            end
        end
        return done_mask;
    endfunction

    // Read the status while MBIST runs
    // Every element takes two cycles per address, because reads use only read slots and writes only write slots,
    // so a macro of N words needs 12 x N cycles. The start is taken in the last TCK cycle of the MBIST_START
    // scan, and the capture in the second TCK cycle of the status scan. A field that is done before its
    // macro's 12 x N cycles, less 100 of margin, fails.
    task automatic check_mbist_midway(string where, longint started, int read_after);
        logic [255:0] captured;
        logic [17:0]  done_mask;
        int           tck = int'(40.0 / period_ns);
        longint       capture_from;
        longint       earliest;
        longint       latest;
        while (cycle - started < read_after) @(posedge core_clk);
        u_tap.load_ir(4'b1001);
        capture_from = cycle;
        u_tap.scan_dr(180, '0, captured);
        earliest = capture_from + tck - started - 4;
        latest = capture_from + 3 * tck - started + 2 * tck;
        if (latest > 12 * 256 - 100) begin
            fail($sformatf("%s: status capture between %0d and %0d cycles after the MBIST start leaves no margin", where, earliest, latest));
        end

        // Capture at least 18 TCK cycles after the start, because the engines may clear their status up to 16 TCK
        // cycles after it and the done bits take two more to reach the TAP
        if (earliest < 18 * tck) begin
            fail($sformatf("%s: status capture %0d cycles after the MBIST start may still show the previous run", where, earliest));
        end

        done_mask = check_mbist_fields(where, captured[179:0]);
        for (int k = 0; k < 18; k++) begin
            if (done_mask[k] && latest < 12 * mbist_words(k) - 100) begin
                fail($sformatf("%s: macro %0d of %0d words reports MBIST done at most %0d cycles after the start, before 12 x %0d",
                               where, k, mbist_words(k), latest, mbist_words(k)));
            end
        end
        $display("%s: MBIST status read while running, %0d to %0d cycles after the start, %0d of 18 fields done (mask %05h)",
                 where, earliest, latest, $countones(done_mask), done_mask);
    endtask

    task automatic run_mbist(string where, bit reset_tap_midway, int read_after);
        logic [179:0] status;
        logic [17:0]  done_mask;
        longint       start = cycle;
        u_tap.load_ir(4'b1000);
        begin
            logic [255:0] captured;
            u_tap.scan_dr(1, 256'h1, captured);
        end
        mbist_seen = '0;
        mbist_seen_done = '0;
        check_mbist_midway(where, cycle, read_after);
        if (reset_tap_midway) begin
            tap_reset(2);
            u_tap.clock(5, 1'b1);
            u_tap.clock(1, 1'b0);
        end

        // Read again until every macro is done
        forever begin
            read_mbist(status);
            done_mask = check_mbist_fields(where, status);
            if (done_mask == '1) break;
            if (cycle - start > 40000) fail($sformatf("%s: MBIST not done after %0d cycles", where, cycle - start));
            wait_cycles(2000);
        end
        for (int k = 0; k < 18; k++) begin
            if (status[10 * k + 1] || status[10 * k + 2 +: 8] != 0) begin
                fail($sformatf("%s: MBIST macro %0d fails at address %0d", where, k, status[10 * k + 2 +: 8]));
            end
        end
        $display("%s: MBIST of 18 macros passed within %0d cycles", where, cycle - start);
    endtask

    // MBIST through the TAP
    // A status scan of 180 bits takes about 6,000 core_clk cycles, longer than the march itself, so each start
    // allows only one read while it runs. Run it twice to read once early and once late.
    task automatic test_mbist();
        start_slice("mbist");
        tap_reset(2);
        u_tap.clock(5, 1'b1);
        check_idcode("mbist");
        expect_reg(REG_STATUS, 32'h30, 32'h00);

        // Read early, after the staging's march and before the queue's
        run_mbist("mbist early read", 1, 700);
        expect_reg(REG_STATUS, 32'h31, 32'h11);

        // Read late, after both register files and before the directory
        run_mbist("mbist late read", 0, 1950);
        expect_reg(REG_STATUS, 32'h31, 32'h11);

        wait_init("after MBIST");
        pools_private(16);
        all_traffic(1);
        wait_cycles(800);
        quiesce("traffic after MBIST");
        mbist_during_pairing();
        mbist_tck_stopped();
        mbist_slow_tck();
    endtask

    // MBIST started while a pairing change walks the empty directory
    // The change must still finish, after MBIST and the initialization walks, and the slice must then serve the
    // new pairing. The walk alone takes 519 cycles, so a start within 500 cycles of the write lands inside it.
    task automatic mbist_during_pairing();
        string        where = "case MBIST during a pairing change";
        logic [255:0] captured;
        logic [179:0] status;
        longint       change_cycles;
        longint       started;
        start_slice(where);
        u_tap.load_ir(4'b1000);
        start_pairing(4'b0001, 0);
        u_tap.scan_dr(1, 256'h1, captured);
        started = cycle - pairing_start;
        $display("%s: MBIST started %0d cycles after the PAIR_LOCK write began", where, started);
        if (started > 500) fail($sformatf("%s: MBIST started %0d cycles after the PAIR_LOCK write, after the walk", where, started));

        // Wait for the change, then for every macro's status
        finish_pairing(4'b0001, 0, change_cycles);
        mbist_seen = '0;
        mbist_seen_done = '0;
        forever begin
            read_mbist(status);
            if (check_mbist_fields(where, status) == '1) break;
            if (cycle - pairing_start > 40000) fail($sformatf("%s: MBIST not done after %0d cycles", where, cycle - pairing_start));
        end
        for (int k = 0; k < 18; k++) begin
            if (status[10 * k + 1]) fail($sformatf("%s: MBIST macro %0d fails at address %0d", where, k, status[10 * k + 2 +: 8]));
        end
        expect_reg(REG_STATUS, 32'h33, 32'h11);
        $display("%s: pairing 0001 active %0d cycles after the write, MBIST passed", where, change_cycles);

        // Serve traffic under the new pairing, then return to split
        wait_init(where);
        pools_private(16);
        all_traffic(1);
        wait_cycles(800);
        quiesce({where, ", lock traffic"});
        change_pairing(4'b0000, 0, change_cycles);
        quiesce({where, ", unlocked"});
    endtask

    // Each reset at its minimum length, alone and together, from a random state
    task automatic test_reset_min();
        logic [255:0] captured;
        fork
            begin
                repeat (16) @(posedge core_clk);
                #(period_ns * 0.3);
                core_rst_n = 1'b1;
            end
            begin
                repeat (4) @(posedge ring_clk);
                #3.3;
                ring_rst_n = 1'b1;
            end
            begin
                repeat (2) @(posedge tap_tck);
                #11.0;
                tap_trst_n = 1'b1;
            end
        join
        wait_init("minimum resets from a random start");
        check_config_reset();
        u_tap.clock(5, 1'b1);
        check_idcode("minimum resets from a random start");
        pools_shared(16, 16, 9000);
        all_traffic(1);
        wait_cycles(500);

        // Core reset alone at its minimum length
        core_reset(16);
        active_lock = 0;
        port_lock = 0;
        wait_init("minimum core reset");
        check_config_reset();
        wait_cycles(300);

        // Ring and TAP resets alone at their minimum lengths
        ring_reset(4);
        expect_reg(REG_STATUS, 32'h1, 32'h1);
        tap_reset(2);
        u_tap.clock(5, 1'b1);
        check_idcode("minimum TAP reset");
        wait_cycles(300);

        // All three together in mid-traffic
        fork
            core_reset(16);
            ring_reset(4);
            tap_reset(2);
        join
        wait_init("minimum resets together");
        check_config_reset();
        u_tap.clock(5, 1'b1);
        check_idcode("minimum resets together");
        wait_cycles(500);
        quiesce("minimum resets");
        mbist_reset_sweep();
    endtask

    // Resets and TCK against the ring and MBIST crossings

    // Request channels closing and opening outside core reset
    longint ready_closings [$];
    longint ready_opened = 0;
    bit     ready_open = 0;
    bit     ready_hold = 0;
    string  ready_hold_where;

    always @(posedge core_clk) begin
        bit open_now;
        open_now = core_rst_n && req_ready == 8'hFF;
        if (core_rst_n && ready_open && req_ready == 8'h00) begin
            ready_closings.push_back(cycle);
        end
        if (open_now && !ready_open) begin
            ready_opened = cycle;
        end
        if (ready_hold && core_rst_n && req_ready != 8'hFF) begin
            fail($sformatf("%s: request channels closed (req_ready %b), so MBIST started again", ready_hold_where, req_ready));
        end
        ready_open = open_now;
    end

    // Channels closed for one MBIST run and the initialization walk after it, at least 12 x 256 + 519 cycles
    localparam int MBIST_CLOSED_MIN = 3591;
    localparam int MBIST_CLOSED_MAX = 3700;

    function automatic int tck_cycles();
        return int'(2.0 * tck_half_ns * tck_steps / period_ns);
    endfunction

    // Latest closing after the rising edge into Update-DR: the state's TCK period, two synchronizer cycles and
    // half a TCK period of margin
    function automatic int mbist_start_limit();
        return tck_cycles() * 3 / 2 + 2;
    endfunction

    // Shift a 1 into MBIST_START from Run-Test/Idle up to Exit1-DR, with the instruction already loaded
    task automatic mbist_scan_to_exit();
        logic tdo;
        u_tap.step(1'b1, 1'b0, tdo);
        u_tap.step(1'b0, 1'b0, tdo);
        u_tap.step(1'b0, 1'b0, tdo);
        u_tap.step(1'b1, 1'b1, tdo);
    endtask

    // Pass Update-DR into Run-Test/Idle and give the cycle of the rising edge that enters Update-DR
    task automatic mbist_update(output longint updated);
        logic tdo;
        u_tap.step(1'b1, 1'b0, tdo);
        updated = cycle;
        u_tap.step(1'b0, 1'b0, tdo);
    endtask

    // Wait for the channels to close after an MBIST start and to open again
    task automatic wait_mbist_open(string where, int mark, longint updated, int limit);
        while (ready_closings.size() == mark) begin
            @(posedge core_clk);
            if (cycle - updated > limit) begin
                fail($sformatf("%s: request channels still open %0d cycles after Update-DR of MBIST_START", where, cycle - updated));
            end
        end
        while (!ready_open) begin
            @(posedge core_clk);
            if (cycle - ready_closings[mark] > MBIST_CLOSED_MAX) begin
                fail($sformatf("%s: request channels still closed %0d cycles after MBIST started, limit %0d",
                               where, cycle - ready_closings[mark], MBIST_CLOSED_MAX));
            end
        end
    endtask

    // Judge the closings since mark as exactly one run started by the Update-DR edge, and give its start delay
    function automatic int judge_one_run(string where, int mark, longint updated, int limit);
        int     closings = ready_closings.size() - mark;
        longint delay = closings > 0 ? ready_closings[mark] - updated : 0;
        longint closed = closings > 0 ? ready_opened - ready_closings[mark] : 0;
        if (closings != 1) begin
            fail($sformatf("%s: request channels closed %0d times for one Update-DR of MBIST_START (first %0d cycles after it), so MBIST ran %0d times",
                           where, closings, delay, closings));
        end else if (!ready_open) begin
            fail($sformatf("%s: request channels still closed %0d cycles after MBIST started", where, cycle - ready_closings[mark]));
        end else if (delay < 0 || delay > limit) begin
            fail($sformatf("%s: request channels closed %0d cycles after Update-DR of MBIST_START, limit %0d", where, delay, limit));
        end else if (closed < MBIST_CLOSED_MIN || closed > MBIST_CLOSED_MAX) begin
            fail($sformatf("%s: request channels closed for %0d cycles for one MBIST run, expected %0d to %0d",
                           where, closed, MBIST_CLOSED_MIN, MBIST_CLOSED_MAX));
        end else begin
            $display("%s: one MBIST run, channels closed %0d cycles after Update-DR and open again %0d cycles later", where, delay, closed);
        end
        return int'(delay);
    endfunction

    // Start MBIST from Run-Test/Idle with the instruction loaded, and require exactly one run
    task automatic mbist_once(string where, output int delay);
        int     mark = ready_closings.size();
        longint updated;
        mbist_scan_to_exit();
        mbist_update(updated);
        wait_mbist_open(where, mark, updated, mbist_start_limit());
        wait_cycles(2 * tck_cycles());
        delay = judge_one_run(where, mark, updated, mbist_start_limit());
        expect_reg(REG_STATUS, 32'h31, 32'h11);
    endtask

    // MBIST_START with TCK stopped low after one rising edge into Run-Test/Idle, then resumed
    // IEEE 1149.1 lets TCK stop in its low phase. The run, its walk and a read by core 0 finish while TCK is
    // stopped. Resuming TCK must start nothing: the channels stay open, every MBIST_STATUS field stays done, and
    // the directory still holds core 0's line, so core 1's READ_UNIQUE of it snoops core 0.
    task automatic mbist_tck_stopped();
        string        where = "case TCK stopped after MBIST_START";
        line_t        line = make_line(31'(25000), 8'd17, 2'd1);
        logic [179:0] status;
        logic [17:0]  done_mask;
        longint       updated;
        int           mark;
        int           delay;
        int           granted;
        flush_all();
        u_tap.load_ir(4'b1000);
        mark = ready_closings.size();
        mbist_scan_to_exit();
        mbist_update(updated);
        tck_stopped = 1;
        wait_mbist_open(where, mark, updated, mbist_start_limit());
        delay = judge_one_run(where, mark, updated, mbist_start_limit());

        // Read a line as core 0 with TCK stopped
        granted = grants[0];
        send(0, OP_READ_UNIQUE, line);
        wait_idle_core(0);
        if (grants[0] != granted + 1) fail($sformatf("%s: %0d GRANTs on channel 0 for one read", where, grants[0] - granted));
        expect_completion(where, 0, line, 8'h00, 0, 0, 8'h01, 0, 0);

        // Resume TCK in Run-Test/Idle and hold the channels open from here on
        ready_hold_where = {where, ", TCK resumed"};
        ready_hold = 1;
        tck_stopped = 0;
        $display("%s: TCK resumed in Run-Test/Idle at cycle %0d", where, cycle);
        u_tap.clock(4, 1'b0);
        wait_cycles(64);

        // Read the status of the one run
        mbist_seen = '0;
        mbist_seen_done = '0;
        read_mbist(status);
        done_mask = check_mbist_fields(where, status);
        if (done_mask != '1) begin
            fail($sformatf("%s: MBIST_STATUS done mask %05h after TCK resumed, expected all 18 fields done", where, done_mask));
        end
        for (int k = 0; k < 18; k++) begin
            if (status[10 * k + 1]) fail($sformatf("%s: MBIST macro %0d fails at address %0d", where, k, status[10 * k + 2 +: 8]));
        end

        // Take the line as core 1, which must snoop core 0
        send(1, OP_READ_UNIQUE, line);
        wait_idle_core(1);
        expect_completion(where, 1, line, 8'h01, 1, 0, 8'h02, 1, 0);
        ready_hold = 0;

        // Leave the L2s without lines for the next start
        send(1, OP_EVICT, line);
        quiesce(where);
    endtask

    // MBIST_START at a TCK of 200 kHz, whose 5 us period is longer than one run and its walk
    // TCK turns slow at the falling edge in Exit1-DR and stays slow for Update-DR and two cycles in Run-Test/Idle,
    // so the start is followed by at least one whole slow period before TCK returns to 25 MHz.
    task automatic mbist_slow_tck();
        string  where = "case MBIST_START at a 200 kHz TCK";
        longint updated;
        int     mark;
        int     delay;
        u_tap.load_ir(4'b1000);
        mark = ready_closings.size();
        mbist_scan_to_exit();
        fork
            mbist_update(updated);
            begin
                @(negedge tap_tck);
                tck_steps = 125;
            end
        join
        u_tap.clock(1, 1'b0);
        tck_steps = 1;
        wait_cycles(64);
        delay = judge_one_run(where, mark, updated, 125 * tck_cycles() * 3 / 2 + 2);
        expect_reg(REG_STATUS, 32'h31, 32'h11);
    endtask

    // Core reset after a start, judged once the walk after the release has opened the channels
    task automatic expect_no_run(string where, int offset, longint released, int mark);
        while (cycle < released + READY_AFTER_RESET + 16) @(posedge core_clk);
        if (ready_closings.size() != mark) begin
            fail($sformatf("%s: core reset %0d cycles after Update-DR, channels closed again %0d cycles after the release, so MBIST ran after the reset",
                           where, offset, ready_closings[mark] - released));
        end else if (!ready_open || ready_opened < released) begin
            fail($sformatf("%s: core reset %0d cycles after Update-DR, channels still closed %0d cycles after the release, so MBIST ran after the reset",
                           where, offset, cycle - released));
        end else if (ready_opened - released != READY_AFTER_RESET) begin
            fail($sformatf("%s: core reset %0d cycles after Update-DR, channels opened %0d cycles after the release, expected %0d",
                           where, offset, ready_opened - released, READY_AFTER_RESET));
        end else begin
            $display("%s: core reset %0d cycles after Update-DR, no MBIST after the release", where, offset);
        end
    endtask

    // MBIST_START with a 16-cycle core reset in every core cycle around the start's crossing to the core
    // Offsets count core cycles from the rising edge into Update-DR. A start without reset gives the cycle in which
    // the channels close, which bounds the start's arrival at the core, and the Update-DR edge is the last TCK edge
    // at least two synchronizer cycles before it. The sweep runs from resets that end before the start's pulse
    // rises up to one TCK period after the arrival. TCK runs at 40.3 ns, so the Update-DR edge falls at a
    // different core_clk phase in every offset.
    // The release and the pulse both pass two core_clk stages, so the start must run once exactly when the pulse
    // rises after the first core_clk edge that sees core_rst_n high. Otherwise it arrives in the reset or runs
    // before it, and no run may follow the release. The next scan starts during the walk, timed so that its start
    // reaches the core after the walk and the check.
    localparam real MBIST_SWEEP_TCK_HALF_NS = 20.15;
    localparam int  MBIST_SWEEP_BEFORE = 18;

    task automatic mbist_reset_sweep();
        string  where = "MBIST_START under core reset";
        int     arrival;
        int     update;
        int     offsets [$];
        int     judged = 0;
        int     mark = 0;
        int     first_cleared = -1;
        int     runs = 0;
        int     cleared = 0;
        int     restarts = 0;
        int     phases [int];
        int     first_phase;
        int     last_phase;
        longint released = -1;
        longint updated;
        flush_all();
        u_tap.load_ir(4'b1000);
        tck_half_ns = MBIST_SWEEP_TCK_HALF_NS;
        mbist_once({where, ", start without reset"}, arrival);
        update = (arrival - 2) / (tck_cycles() / 2) * (tck_cycles() / 2);
        for (int offset = update - MBIST_SWEEP_BEFORE; offset <= arrival + tck_cycles() + 1; offset++) offsets.push_back(offset);
        $display("%s: TCK %0.2f ns, Update-DR edge %0d cycles and channels closed %0d cycles after the rising edge into Update-DR, %0d offsets from %0d to %0d",
                 where, 2.0 * tck_half_ns, update, arrival, offsets.size(), offsets[0], offsets[$]);
        foreach (offsets[i]) begin
            int      offset = offsets[i];
            realtime exit_time;
            realtime wait_time;
            realtime pulse_time;
            realtime release_edge;
            bit      exited;
            longint  ended;
            exited = 0;
            fork
                begin
                    if (released >= 0) begin
                        while (cycle < released + READY_AFTER_RESET + 17 - 9 * tck_cycles() / 2 - offsets[0]) @(posedge core_clk);
                    end
                    mbist_scan_to_exit();
                    exit_time = $realtime;
                    exited = 1;
                    mbist_update(updated);
                    pulse_time = $realtime;
                end
                begin
                    if (released >= 0) expect_no_run(where, judged, released, mark);
                    wait (exited);
                    wait_time = exit_time + 2.0 * tck_half_ns * tck_steps + (offset + 0.5) * period_ns - $realtime;
                    if (wait_time < 0) fail($sformatf("%s: core reset %0d cycles after Update-DR placed too late", where, offset));
                    #(wait_time);
                    core_rst_n = 1'b0;
                    repeat (16) @(posedge core_clk);
                    #(period_ns * 0.3);
                    core_rst_n = 1'b1;
                    ended = cycle;
                    @(posedge core_clk);
                    release_edge = $realtime;
                end
            join
            mark = ready_closings.size();
            phases[int'((pulse_time - release_edge + 100.0 * period_ns) * 1000.0) % int'(period_ns * 1000.0)] = 1;

            // Require one run of a start whose pulse rose after the release
            // The start reaches the core in the walk, so the channels stay closed through the walk, the run and
            // the walk after it, and must not close again once open.
            if (pulse_time > release_edge) begin
                string run_where = $sformatf("%s, reset %0d cycles after Update-DR ending %0.2f ns before the pulse",
                                             where, offset, pulse_time - release_edge);
                release_runs_mbist = 1;
                while (!ready_open) begin
                    @(posedge core_clk);
                    if (cycle - ended > READY_AFTER_RESET + MBIST_CLOSED_MAX) begin
                        fail($sformatf("%s: request channels still closed %0d cycles after the release", run_where, cycle - ended));
                    end
                end
                release_runs_mbist = 0;
                wait_cycles(2 * tck_cycles());
                if (ready_closings.size() != mark) begin
                    fail($sformatf("%s: request channels closed %0d times after the release, so MBIST ran more than once",
                                   run_where, ready_closings.size() - mark));
                end else if (ready_opened - ended < READY_AFTER_RESET + MBIST_CLOSED_MIN) begin
                    fail($sformatf("%s: request channels opened %0d cycles after the release, expected at least %0d for the walk and one run",
                                   run_where, ready_opened - ended, READY_AFTER_RESET + MBIST_CLOSED_MIN));
                end else if (!ready_open) begin
                    fail($sformatf("%s: request channels closed again after the run", run_where));
                end else begin
                    $display("%s: one MBIST run, channels open %0d cycles after the release", run_where, ready_opened - ended);
                end
                expect_reg(REG_STATUS, 32'h31, 32'h11);
                runs++;
                released = -1;
                continue;
            end
            if (first_cleared < 0) first_cleared = offset;
            cleared++;
            released = ended;
            judged = offset;

            // Start once more without reset after the first reset that cleared the start, after the one before
            // the arrival and after the last, because a run costs about 3,600 cycles
            if (offset == first_cleared || offset == arrival - 1 || i == offsets.size() - 1) begin
                int delay;
                expect_no_run(where, judged, released, mark);
                mbist_once($sformatf("%s, start after the reset at %0d", where, offset), delay);
                restarts++;
                released = -1;
            end
        end
        if (runs == 0) fail($sformatf("%s: no reset ended before the start's pulse", where));
        $display("%s: %0d resets ended before the pulse and ran once, %0d from %0d to %0d left no run, %0d starts after them ran once",
                 where, runs, cleared, first_cleared, offsets[$], restarts);
        void'(phases.first(first_phase));
        void'(phases.last(last_phase));
        $display("%s: the pulse rose at %0d different core_clk phases from %0d to %0d ps after a core_clk edge",
                 where, phases.num(), first_phase, last_phase);
        tck_half_ns = 20.0;
    endtask

    // Ring access with a core reset some core cycles after the node takes the frame's last byte
    // The reset is applied only while no byte of the response has left the node, and in_window tells whether it was.
    // A response leaves about five ring cycles after the frame's last byte, and a repeated one would need a new
    // handshake of that length, so 8 quiet ring cycles after the response rule out a second frame.
    localparam int RESPONSE_QUIET = 8;
    localparam int WINDOW_END_OFFSETS = 3;
    int ring_frames_base;
    int ring_frames_expected;

    function automatic void check_ring_frames(string where);
        if (u_ring.frames_seen - ring_frames_base != ring_frames_expected) begin
            fail($sformatf("%s: %0d ring frames received for %0d accesses", where, u_ring.frames_seen - ring_frames_base, ring_frames_expected));
        end
    endfunction

    task automatic ring_access_under_reset(string where, bit write, int offset, output bit in_window, output logic [31:0] value);
        string       kind = write ? "write" : "read";
        bit          seen;
        logic [5:0]  status;
        logic [31:0] after;
        int          frames_before;
        check_ring_frames(where);
        frames_before = u_ring.frames_seen;
        in_window = 0;
        fork
            u_ring.access(write, REG_ECC_INJECT, 32'h8, seen, status, value);
            begin
                int taken = 0;
                while (taken < 6) begin
                    @(posedge ring_clk);
                    if (ring_in_valid) taken++;
                end
                repeat (offset + 1) @(posedge core_clk);
                #(period_ns * 0.3);
                if (!ring_out_valid && u_ring.frame_count == 0 && u_ring.frames_seen == frames_before) begin
                    in_window = 1;
                    core_rst_n = 1'b0;
                    repeat (16) @(posedge core_clk);
                    #(period_ns * 0.3);
                    core_rst_n = 1'b1;
                end
            end
        join
        ring_frames_expected++;
        if (in_window) begin
            $display("%s: %s with a core reset %0d cycles after the frame's last byte answered status %0d data %h",
                     where, kind, offset, status, value);
        end
        if (!seen) fail($sformatf("%s: no response to a %s of ECC_INJECT with a core reset %0d cycles after the frame's last byte", where, kind, offset));
        if (status != 0) begin
            fail($sformatf("%s: %s of ECC_INJECT with a core reset %0d cycles after the frame's last byte returned status %0d",
                           where, kind, offset, status));
        end
        if (!in_window && value != 32'h8) begin
            fail($sformatf("%s: %s of ECC_INJECT without reset returned %h, expected 8", where, kind, value));
        end
        if (in_window && !write && value != 32'h0) begin
            fail($sformatf("%s: read of ECC_INJECT with a core reset %0d cycles after the frame's last byte returned %h, expected the reset value 0",
                           where, offset, value));
        end
        if (in_window && write && value != 32'h0) begin
            fail($sformatf("%s: write of 8 to ECC_INJECT with a core reset %0d cycles after the frame's last byte returned %h, expected the reset value 0 of the repeated read",
                           where, offset, value));
        end

        // Watch the output for a second response to the same access
        for (int edges = 0; edges <= RESPONSE_QUIET; edges++) begin
            if (ring_out_valid) begin
                fail($sformatf("%s: second response on the ring %0d ring cycles after the response to a %s with a core reset %0d cycles after the frame's last byte",
                               where, edges, kind, offset));
            end
            @(posedge ring_clk);
            #0.01;
        end

        // Read the register back, which must hold what the response showed
        read_reg(REG_ECC_INJECT, after);
        ring_frames_expected++;
        if (after != value) begin
            fail($sformatf("%s: %s of ECC_INJECT with a core reset %0d cycles after the frame's last byte returned %h, but the register then reads %h",
                           where, kind, offset, value, after));
        end
    endtask

    // Ring write and read of ECC_INJECT with a 16-cycle core reset in every core cycle from the frame's last byte
    // to the response's first byte
    // The ring clock of 10.037 ns drifts by 0.037 ns a ring cycle against core_clk, so the offsets meet the
    // crossing at changing phases. ECC_INJECT resets to 0, so a response of 8 after the reset shows the value from
    // before it. The node repeats a write across the reset as a read, so its response must also be 0. Because of
    // the drift an offset past the window can be followed by one inside it, so the sweep of each kind ends only
    // after three offsets in a row at which the response had started before the reset.
    task automatic ring_reset_sweep();
        string       where = "ring access under core reset";
        int          outside [2] = '{0, 0};
        int          windows [2] = '{0, 0};
        int          last_inside [2] = '{-1, -1};
        logic [31:0] held;
        ring_half_ns = 5.0185;
        ring_frames_base = u_ring.frames_seen;
        ring_frames_expected = 0;
        write_reg(REG_ECC_INJECT, 32'h8, 0);
        ring_frames_expected++;
        held = 32'h8;
        for (int offset = 0; outside[0] < WINDOW_END_OFFSETS || outside[1] < WINDOW_END_OFFSETS; offset++) begin
            if (offset > 200) fail($sformatf("%s: responses still later than a core reset 200 cycles after the frame's last byte", where));
            for (int write = 1; write >= 0; write--) begin
                bit          in_window;
                logic [31:0] value;
                if (outside[write] >= WINDOW_END_OFFSETS) continue;
                if (!write && held != 32'h8) begin
                    write_reg(REG_ECC_INJECT, 32'h8, 0);
                    ring_frames_expected++;
                end
                ring_access_under_reset(where, write, offset, in_window, value);
                held = value;
                windows[write] += in_window;
                outside[write] = in_window ? 0 : outside[write] + 1;
                if (in_window) last_inside[write] = offset;
            end
        end

        // Leave time for a second response, then count the frames
        repeat (40) @(posedge ring_clk);
        check_ring_frames(where);
        if (windows[0] < 16 || windows[1] < 16) begin
            fail($sformatf("%s: only %0d write and %0d read offsets fell before the response", where, windows[1], windows[0]));
        end
        $display("%s: %0d write and %0d read offsets up to %0d and %0d, one response each with the reset value and read back",
                 where, windows[1], windows[0], last_inside[1], last_inside[0]);
        ring_half_ns = 5.0;
        wait_init(where);
        check_config_reset();
    endtask

    // Ring reset while the node sends a response, with each of its six bytes on the output
    // ring_out_valid must fall with ring_rst_n and stay low at every edge of the reset, so the next node takes no
    // byte of the dropped frame, and nothing of the frame may follow the release.
    task automatic ring_reset_in_response();
        string where = "ring reset in a response";
        for (int k = 0; k < 6; k++) begin
            int frames_before = u_ring.frames_seen;
            fork
                u_ring.send_frame(8'h40, REG_ID, '0);
                begin
                    int edges = 0;
                    while (!ring_out_valid) begin
                        @(posedge ring_clk);
                        #0.01;
                        edges++;
                        if (edges > 100) fail($sformatf("%s: no response to a read of ID", where));
                    end
                end
            join
            repeat (k) @(posedge ring_clk);
            #2.9;
            if (!ring_out_valid) fail($sformatf("%s: response ended before byte %0d", where, k));
            ring_rst_n = 1'b0;
            #0.02;
            if (ring_out_valid !== 1'b0) begin
                fail($sformatf("%s: ring_out_valid still %b after ring_rst_n fell with byte %0d on the output", where, ring_out_valid, k));
            end
            for (int edge_count = 1; edge_count <= 4; edge_count++) begin
                @(posedge ring_clk);
                if (ring_out_valid !== 1'b0) begin
                    fail($sformatf("%s: ring_out_valid %b at edge %0d of a ring reset that fell with byte %0d on the output",
                                   where, ring_out_valid, edge_count, k));
                end
            end
            #3.3;
            ring_rst_n = 1'b1;

            // Nothing of the dropped frame may follow the release
            repeat (16) begin
                @(posedge ring_clk);
                if (ring_out_valid) fail($sformatf("%s: byte sent after the release of a reset with byte %0d on the output", where, k));
            end
            if (u_ring.frames_seen != frames_before) fail($sformatf("%s: response completed across a reset with byte %0d on the output", where, k));
            expect_reg(REG_ID, 32'hFFFF_FF00, 32'h5346_0100);
            $display("%s: reset with byte %0d on the output, ring_out_valid low from the fall and the frame dropped", where, k);
        end
    endtask

    // Case snoop order under load
    // Eight cores read and evict twelve lines of two sets in every bank at random, so that the sets overflow and
    // reads victimize lines while the snoops, GRANTs and BACK_INVALs of many reads share each channel. The
    // scoreboard holds every channel to the order of the results that produced its snoops. An eviction racing a
    // victim leaves the model unsure which allocation a later BACK_INVAL of the set belongs to until the slice is
    // quiet, so the traffic runs in short rounds with a drain after each.
    localparam int ORDER_ROUNDS = 6;
    localparam int ORDER_WINDOW = 400;
    localparam int ORDER_CHECKED_MIN = 16;

    task automatic snoop_order_under_load();
        string where = "case snoop order under load";
        int    checked = u_board.order_checked;
        int    guessed = u_board.order_guessed;
        pools_shared(12, 2, 15000);
        for (int c = 0; c < CORES; c++) begin
            offer_pct[c] = 20 + c * 20 / (CORES - 1);
            read_pct[c] = 70;
            unique_pct[c] = 40;
            credit_delay[c] = 0;
            ack_delay[c] = 1 + c % 3;
        end
        home_ready_pct = 100;
        for (int round = 0; round < ORDER_ROUNDS; round++) begin
            all_traffic(1);
            wait_cycles(ORDER_WINDOW);
            quiesce(where);
        end
        flush_all();
        checked = u_board.order_checked - checked;
        guessed = u_board.order_guessed - guessed;
        $display("%s: %0d BACK_INVAL held to the order of their victimizing reads, %0d left out with the victimizing read in doubt",
                 where, checked, guessed);
        if (checked < ORDER_CHECKED_MIN) begin
            fail($sformatf("%s: only %0d BACK_INVAL tied to their victimizing reads, at least %0d needed", where, checked, ORDER_CHECKED_MIN));
        end
    endtask

    task automatic test_stress();
        start_slice("stress");
        snoop_order_under_load();
        pools_shared(24, 4, 11000);
        for (int c = 0; c < CORES; c++) begin
            unique_pct[c] = 35;
            read_pct[c] = 100;
            offer_pct[c] = 40;
            credit_delay[c] = c % 4;
            ack_delay[c] = (c % 3) * 5;
        end
        home_ready_pct = 70;
        all_traffic(1);
        wait_cycles(2500);
        quiesce("overflowing sets");
        flush_all();
        victim_order("case split victims in pointer order", 4, 2'd0, 8'd200, 1200, 18);
        victim_order("case split victims in pointer order", 5, 2'd1, 8'd201, 1300, 18);
        $display("stress: %0d victims matched", u_board.victims_matched);
        if (u_board.victims_matched == 0) fail("stress traffic caused no victims");
        parked_read_turns();
    endtask

    // Wake of the idle slice
    // Every step starts after at least 40 quiet cycles at the ports, well past the 16 after which the top's
    // root clock gate closes, so each request, credit, ring access and MBIST start arrives at a closed gate.
    localparam int WAKE_QUIET = 40;

    logic [7:0] wake_channels = '0;
    int         wake_snoops [CORES] = '{default: 0};
    int         wake_credits [CORES] = '{default: 0};
    longint     wake_grant [CORES][line_t];

    // Watch the probe channels, snoops and credit returns
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            for (int c = 0; c < CORES; c++) begin
                if (wake_channels[c] && req_valid[c] && !req_ready[c]) begin
                    fail($sformatf("wake: request on channel %0d not accepted in the cycle it was offered", c));
                end
                if (snp_valid[c]) begin
                    wake_snoops[c]++;
                    if (snp_payload[44 * c + 41 +: 3] == SNOOP_GRANT) wake_grant[c][snp_payload[44 * c +: 41]] = cycle;
                end
                if (snp_credit[c]) wake_credits[c]++;
            end
        end
    end

    function automatic bit ports_quiet();
        return req_valid == 0 && snp_valid == 0 && snp_credit == 0 && !home_valid && !ring_in_valid && !ring_out_valid;
    endfunction

    // Wait for WAKE_QUIET quiet cycles at the ports, and with drained set also for the bench's work to finish
    task automatic wait_quiet(string where, bit drained = 1);
        longint start = cycle;
        int     quiet = 0;
        while (quiet < WAKE_QUIET) begin
            @(posedge core_clk);
            quiet = ports_quiet() && !(drained && slice_busy()) ? quiet + 1 : 0;
            if (cycle - start > 4000) fail($sformatf("%s: slice not quiet after %0d cycles", where, cycle - start));
        end
    endtask

    // Offer one read per channel at one edge of the given parity and measure GRANT and completion latency
    // Both are counted from the accepting edge, as in the latency rule of the interface. The accepting edge
    // is two edges after the send, so its parity follows the cycle count at the send.
    task automatic wake_reads(string where, int channels [$], logic [1:0] banks [$], int parity, int tag,
                              output int grant_latency [$], output int done_latency [$]);
        line_t  lines [$];
        longint offered;
        grant_latency.delete();
        done_latency.delete();
        @(posedge core_clk);
        #(period_ns / 4.0);
        if (cycle % 2 != longint'(parity)) begin
            @(posedge core_clk);
            #(period_ns / 4.0);
        end
        offered = cycle + 2;
        foreach (channels[i]) begin
            line_t line = make_line(31'(tag + i), 8'((tag + i) % 200), banks[i]);
            lines.push_back(line);
            wake_channels[channels[i]] = 1'b1;
            send(channels[i], OP_READ_SHARED, line);
        end
        foreach (channels[i]) wait_idle_core(channels[i]);
        wait_cycles(4);
        wake_channels = '0;
        foreach (channels[i]) begin
            int     c = channels[i];
            longint accepted = u_board.accept_cycle[c][lines[i]];
            if (accepted != offered) begin
                fail($sformatf("%s: read on channel %0d offered in cycle %0d was accepted in cycle %0d", where, c, offered, accepted));
            end
            if (!wake_grant[c].exists(lines[i])) fail($sformatf("%s: no GRANT of line %h on channel %0d", where, lines[i], c));
            grant_latency.push_back(int'(wake_grant[c][lines[i]] - accepted));
            done_latency.push_back(int'(completion_of(c, lines[i]).cycle - accepted));
        end
    endtask

    // Keep the slice busy with evictions of lines that no core holds, which the bank looks up and ignores
    task automatic eviction_stream(int core, logic [1:0] bank, int tag, int count);
        for (int i = 0; i < count; i++) send(core, OP_EVICT, make_line(31'(tag + i), 8'(i), bank));
    endtask

    // Read from idle and read beside other traffic, on every bank and issue phase
    // Rule checked: a lone read accepted from a quiet slice must give its GRANT and its completion in exactly
    // as many cycles as the same read on the same bank and phase while another channel streams evictions to a
    // bank of the other phase, which shares nothing with the read. Both must also meet the bound of 14 cycles
    // for a read without contention.
    task automatic wake_single_reads();
        int grant_idle [$];
        int done_idle [$];
        int grant_busy [$];
        int done_busy [$];
        int         channels [$];
        logic [1:0] banks [$];
        for (int b = 0; b < 4; b++) begin
            for (int parity = 0; parity < 2; parity++) begin
                int    c = (2 * b + parity) % CORES;
                int    other = (c + 3) % CORES;
                int    tag = 20000 + (b * 2 + parity) * 8;
                string where = $sformatf("wake read on channel %0d bank %0d phase %0d", c, b, parity);
                channels.delete();
                banks.delete();
                channels.push_back(c);
                banks.push_back(2'(b));
                wait_quiet(where);
                wake_reads({where, " from idle"}, channels, banks, parity, tag, grant_idle, done_idle);
                wait_quiet(where);
                eviction_stream(other, 2'(b ^ 1), 30000 + (b * 2 + parity) * 64, 48);
                wait_cycles(20);
                wake_reads({where, " beside traffic"}, channels, banks, parity, tag + 4, grant_busy, done_busy);
                wait_idle_core(other);
                $display("%s: GRANT after %0d cycles from idle and %0d beside traffic, completion after %0d and %0d",
                         where, grant_idle[0], grant_busy[0], done_idle[0], done_busy[0]);
                if (grant_idle[0] != grant_busy[0] || done_idle[0] != done_busy[0]) begin
                    fail($sformatf("%s: latency from idle (GRANT %0d, completion %0d) differs from the latency beside traffic (%0d, %0d)",
                                   where, grant_idle[0], done_idle[0], grant_busy[0], done_busy[0]));
                end
                if (grant_idle[0] > 14 || grant_busy[0] > 14) begin
                    fail($sformatf("%s: GRANT after %0d cycles, limit 14", where, grant_idle[0] > grant_busy[0] ? grant_idle[0] : grant_busy[0]));
                end
            end
        end
    endtask

    // Reads on two channels offered at the same edge from idle
    task automatic wake_read_pairs();
        int grant_idle [$];
        int done_idle [$];
        int grant_busy [$];
        int done_busy [$];
        int         channels [$];
        logic [1:0] banks [$];

        // Check banks of both phases against the bound for reads without contention
        for (int parity = 0; parity < 2; parity++) begin
            string where = $sformatf("wake reads on channels 2 and 5, banks 0 and 1, phase %0d", parity);
            channels.delete();
            banks.delete();
            channels.push_back(2);
            channels.push_back(5);
            banks.push_back(2'd0);
            banks.push_back(2'd1);
            wait_quiet(where);
            wake_reads(where, channels, banks, parity, 21000 + parity * 8, grant_idle, done_idle);
            $display("%s: GRANT after %0d and %0d cycles", where, grant_idle[0], grant_idle[1]);
            if (grant_idle[0] > 14 || grant_idle[1] > 14) begin
                fail($sformatf("%s: GRANT after %0d and %0d cycles, limit 14", where, grant_idle[0], grant_idle[1]));
            end
        end

        // Compare banks that share the read turn with the same pair beside traffic on the other phase
        // The turn alternates between the two banks, so which of them reads first depends on the turn left by
        // earlier reads. Compare the two latencies as a set.
        for (int parity = 0; parity < 2; parity++) begin
            string where = $sformatf("wake reads on channels 3 and 6, banks 0 and 2, phase %0d", parity);
            channels.delete();
            banks.delete();
            channels.push_back(3);
            channels.push_back(6);
            banks.push_back(2'd0);
            banks.push_back(2'd2);
            wait_quiet(where);
            wake_reads({where, " from idle"}, channels, banks, parity, 21100 + parity * 8, grant_idle, done_idle);
            wait_quiet(where);
            eviction_stream(0, 2'd1, 31000 + parity * 64, 48);
            wait_cycles(20);
            wake_reads({where, " beside traffic"}, channels, banks, parity, 21104 + parity * 8, grant_busy, done_busy);
            wait_idle_core(0);
            grant_idle.sort();
            grant_busy.sort();
            done_idle.sort();
            done_busy.sort();
            if (grant_idle[0] != grant_busy[0] || grant_idle[1] != grant_busy[1]
                || done_idle[0] != done_busy[0] || done_idle[1] != done_busy[1]) begin
                fail($sformatf("%s: latencies from idle (GRANT %0d %0d, completion %0d %0d) differ from those beside traffic (%0d %0d, %0d %0d)",
                               where, grant_idle[0], grant_idle[1], done_idle[0], done_idle[1],
                               grant_busy[0], grant_busy[1], done_busy[0], done_busy[1]));
            end
            $display("%s: GRANTs after %0d and %0d cycles both from idle and beside traffic", where, grant_idle[0], grant_idle[1]);
        end
    endtask

    // Let exactly one held credit back to the slice
    task automatic return_one_credit(int core);
        int earlier = wake_credits[core];
        @(posedge core_clk);
        #(period_ns / 4.0);
        credit_hold[core] = 0;
        @(posedge core_clk);
        #(period_ns / 4.0);
        credit_hold[core] = 1;
        wait_cycles(2);
        if (wake_credits[core] != earlier + 1) begin
            fail($sformatf("wake: %0d credits returned on channel %0d, expected one", wake_credits[core] - earlier, core));
        end
    endtask

    // Credits returned one at a time into a quiet slice
    // The channel spends its four credits on GRANTs, then gets them back one per quiet period. It must then
    // take exactly four snoops again: a fifth waits in the slice until another credit returns.
    task automatic wake_credit_returns(int core);
        string where = $sformatf("wake credits on channel %0d", core);
        int    earlier;
        wait_quiet(where);
        credit_hold[core] = 1;
        earlier = wake_snoops[core];
        for (int i = 0; i < CREDITS; i++) send(core, OP_READ_SHARED, make_line(31'(22000 + i), 8'(60 + i), 2'(i)));
        wait_idle_core(core);
        if (wake_snoops[core] != earlier + CREDITS) begin
            fail($sformatf("%s: %0d snoops while spending %0d credits", where, wake_snoops[core] - earlier, CREDITS));
        end

        // Return the credits one by one, each into a quiet slice
        for (int i = 0; i < CREDITS; i++) begin
            wait_quiet(where);
            return_one_credit(core);
            $display("%s: credit %0d returned at cycle %0d", where, i + 1, cycle);
        end

        // Hold the credits again and offer one read more than the channel has credits
        wait_quiet(where);
        earlier = wake_snoops[core];
        for (int i = 0; i <= CREDITS; i++) send(core, OP_READ_SHARED, make_line(31'(22010 + i), 8'(70 + i), 2'(i % 4)));
        wait_cycles(300);
        if (wake_snoops[core] != earlier + CREDITS || reads_pending(core) != 1) begin
            fail($sformatf("%s: %0d snoops and %0d reads waiting after %0d credits returned one at a time, expected %0d and 1",
                           where, wake_snoops[core] - earlier, reads_pending(core), CREDITS, CREDITS));
        end
        $display("%s: %0d snoops taken on the returned credits, one read waits for a credit", where, CREDITS);
        credit_hold[core] = 0;
        wait_idle_core(core);
    endtask

    // Configuration register written and read back over the ring, each access from idle
    // ECC_INJECT is armed by the write, and the next lookup write of the chosen bank returns its code to 0.
    // The corrected error shows in the next completion of that set and in ECC_CORRECTED.
    task automatic wake_register();
        string where = "wake register";
        line_t first = make_line(31'(23000), 8'd5, 2'd1);
        line_t second = make_line(31'(23001), 8'd5, 2'd1);
        u_board.ecc_allowed = 1;
        send(2, OP_READ_SHARED, first);
        wait_idle_core(2);
        wait_quiet(where);
        write_reg(REG_ECC_INJECT, 32'h5, 0);
        wait_quiet(where);
        expect_reg(REG_ECC_INJECT, 32'hF, 32'h5);
        wait_quiet(where);
        send(2, OP_READ_SHARED, second);
        wait_idle_core(2);
        wait_quiet(where);
        expect_reg(REG_ECC_INJECT, 32'h3, 32'h0);
        wait_quiet(where);
        send(3, OP_READ_SHARED, first);
        wait_idle_core(3);
        wait_cycles(10);
        if (!completion_of(3, first).payload[67] || completion_of(3, first).payload[68]) begin
            fail($sformatf("%s: read after the injection flags corrected %0d uncorrectable %0d", where,
                           completion_of(3, first).payload[67], completion_of(3, first).payload[68]));
        end
        wait_quiet(where);
        expect_reg(REG_ECC_CORRECTED, 32'hFFFF, 32'h1);
        wait_quiet(where);
        write_reg(REG_CLEAR, 32'h2, 0);
        wait_quiet(where);
        expect_reg(REG_ECC_CORRECTED, 32'hFFFF, 32'h0);
        expect_reg(REG_STATUS, 32'h3F, 32'h11);
        u_board.ecc_allowed = 0;
        $display("%s: ECC_INJECT written, read back, used and cleared, one corrected lookup counted", where);
    endtask

    // MBIST started through the TAP into a quiet slice, status read once after the initialization walk
    task automatic wake_mbist();
        string        where = "wake MBIST";
        logic [255:0] captured;
        logic [179:0] status;
        longint       started;
        wait_quiet(where);
        u_tap.load_ir(4'b1000);
        u_tap.scan_dr(1, 256'h1, captured);
        started = cycle;

        // Wait for the channels to close for MBIST and to open again after the walk
        while (req_ready != 8'h00) begin
            @(posedge core_clk);
            if (cycle - started > 300) fail($sformatf("%s: request channels still open %0d cycles after MBIST_START", where, cycle - started));
        end
        while (req_ready != 8'hFF) begin
            @(posedge core_clk);
            if (cycle - started > 8000) fail($sformatf("%s: request channels still closed %0d cycles after MBIST_START", where, cycle - started));
        end
        $display("%s: channels closed and open again %0d cycles after MBIST_START", where, cycle - started);

        // Read every field once, all done and passing
        mbist_seen = '0;
        mbist_seen_done = '0;
        read_mbist(status);
        if (check_mbist_fields(where, status) != '1) fail($sformatf("%s: MBIST not done in every macro after the walk", where));
        for (int k = 0; k < 18; k++) begin
            if (status[10 * k + 1]) fail($sformatf("%s: MBIST macro %0d fails at address %0d", where, k, status[10 * k + 2 +: 8]));
        end
        expect_reg(REG_STATUS, 32'h31, 32'h11);
        $display("%s: 18 macros done and passing", where);
    endtask

    // BI_ACK offered into a quiet slice while a read of the victim waits for it
    task automatic wake_bi_ack();
        string  where = "wake BI_ACK";
        line_t  victim;
        bit     found = 0;
        ack_hold[1] = 1;
        fill_set(1, 2'd3, 8'd240, 24000, 4, OP_READ_SHARED);
        send(4, OP_READ_SHARED, make_line(31'(24004), 8'd240, 2'd3));
        wait_idle_core(4);
        foreach (u_board.bi_open[1][line]) begin
            victim = line;
            found = 1;
        end
        if (!found) fail($sformatf("%s: read into a full set sent no BACK_INVAL", where));
        send(6, OP_READ_SHARED, victim);
        wait_quiet(where, 0);
        if (reads_pending(6) != 1) fail($sformatf("%s: read of victim %h finished earlier its BI_ACK", where, victim));
        wake_channels[1] = 1'b1;
        ack_hold[1] = 0;
        wait_idle_core(6);
        wait_cycles(10);
        wake_channels = '0;
        if (completion_of(6, victim).cycle <= u_board.bi_ack_cycle[1][victim]) begin
            fail($sformatf("%s: read of victim %h completed earlier its BI_ACK", where, victim));
        end
        $display("%s: BI_ACK of victim %h taken at cycle %0d, the waiting read completed at cycle %0d",
                 where, victim, u_board.bi_ack_cycle[1][victim], completion_of(6, victim).cycle);
    endtask

    // Every kind of work arriving at a slice whose top clock gate has closed
    task automatic test_wake();
        start_slice("wake");
        wake_mbist();
        wake_single_reads();
        wake_read_pairs();
        wake_register();
        wake_credit_returns(5);
        wake_bi_ack();
        flush_all();
        quiesce("wake");
    endtask

    // Watchdog
    initial begin
        #400us;
        fail("watchdog: run did not finish in 400 us of simulated time");
    end

    initial begin
        // Assert the resets just after time 0, so that asynchronous flops see the edge from a random start
        #0.001;
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        tap_trst_n = 1'b0;
        void'($value$plusargs("test=%s", test_name));
        $display("test %s, core_clk period %0.3f ns", test_name, period_ns);
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        tap_trst_n = 1'b0;
        if (test_name != "reset_min") begin
            #100.0;
            ring_rst_n = 1'b1;
            tap_trst_n = 1'b1;
            u_tap.go_idle();
        end
        case (test_name)
            "workload":   test_workload();
            "idle":       test_idle();
            "pairing":    test_pairing();
            "races":      test_races();
            "ecc":        test_ecc();
            "credits": begin
                test_wake();
                test_credits();
            end
            "reset_core": test_reset_core();
            "reset_ring": test_reset_ring();
            "reset_tap":  test_reset_tap();
            "reset_min":  test_reset_min();
            "mbist":      test_mbist();
            "stress":     test_stress();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        $display("test %s finished at cycle %0d, %0d completions checked", test_name, cycle, u_board.reads_checked);
        $display("snoop order: %0d BACK_INVAL checked against their victimizing reads, %0d left out", u_board.order_checked,
                 u_board.order_guessed);
        $display("BENCH PASS");
        $finish;
    end

endmodule
