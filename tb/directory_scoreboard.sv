// Directory reference model and checks

`timescale 1ns/1ps

module directory_scoreboard
    import sf_tb_pkg::*;
(
    input logic         core_clk,
    input logic         core_rst_n,
    input logic [7:0]   req_valid,
    input logic [7:0]   req_ready,
    input logic [383:0] req_payload,
    input logic [7:0]   snp_valid,
    input logic [351:0] snp_payload,
    input logic         home_valid,
    input logic         home_ready,
    input logic [71:0]  home_payload
);

    typedef struct packed {
        logic       valid;
        logic       owned;
        logic [7:0] sure;
        logic [7:0] maybe;
    } entry_t;

    typedef struct packed {
        line_t  line;
        longint cycle;
        logic   sticky;
    } eviction_t;

    typedef struct packed {
        line_t  line;
        logic   read_unique;
        longint cycle;
    } read_t;

    typedef struct packed {
        line_t      line;
        logic [7:0] targets;
        logic [2:0] opcode;
        logic       grant;
        logic [2:0] grant_core;
        longint     cycle;
        longint     seq;
        longint     order_id;
    } multicast_t;

    typedef struct packed {
        line_t             line;
        logic [7:0]        targets;
        longint            cycle;
        logic [7:0][15:0]  grants_before;
        longint            order_id;
    } back_inval_t;

    typedef struct packed {
        line_t      line;
        logic       group;
        logic [1:0] bank;
        logic [7:0] set;
        logic       required;
        longint     seq;
        longint     cycle;
    } victim_t;

    typedef struct packed {
        line_t      line;
        logic [7:0] targets;
    } drop_t;

    entry_t      dir_split [line_t];
    entry_t      dir_lock [line_t];
    line_t       members [int][$];
    eviction_t   evictions [CORES][4][$];
    read_t       reads [CORES][$];
    multicast_t  completion_wait [$];
    multicast_t  multicast_wait [$];
    back_inval_t bi_wait [$];
    victim_t     victim_wait [$];
    drop_t       drops_expected [$];
    drop_t       victims_settled [$];
    int          bi_open [CORES][line_t];
    int          grant_count [CORES][line_t];
    int          read_count [CORES][line_t];
    longint      accept_cycle [CORES][line_t];
    longint      bi_ack_cycle [CORES][line_t];
    logic [7:0]  evicted_bits [2][line_t];
    longint      seq = 0;

    // Switches set by the tests
    bit          ecc_allowed = 0;
    bit          walk_window = 0;
    bit          latency_check = 0;
    bit          no_victims = 0;
    bit          unmatched_acks = 0;
    int          latency_worst = 0;
    int          victims_matched = 0;
    int          drops_seen = 0;
    int          walk_drops_left [int];
    bit          walk_drops_known = 0;
    int          reads_checked = 0;
    bit          trace = 0;

    initial trace = $test$plusargs("board_trace");

    // Snoop order per channel
    // Every snoop, GRANT and BACK_INVAL that leaves is tied to the read result that produced it, numbered by its
    // completion, and each channel must see these numbers in order. A BACK_INVAL ranks just behind the snoops of
    // its victimizing read. A set and group produce their victims in the order of the allocations that need them,
    // so the n-th BACK_INVAL of a set belongs to the n-th allocation of the set that needed a victim. The tie is
    // exact while the model knows which allocations needed one, and every other BACK_INVAL is left out.
    typedef struct packed {
        longint     id;
        longint     cycle;
        logic [2:0] opcode;
    } departure_t;

    typedef struct packed {
        line_t  line;
        longint rank;
        longint completed;
        logic   known;
        logic   skipped;
    } production_t;

    departure_t  departed [CORES][$];
    production_t produced [longint];
    departure_t  order_floor [CORES];
    bit          floor_valid [CORES];
    bit          order_doubt [int];
    longint      next_order_id = 0;
    int          order_checked = 0;
    int          order_guessed = 0;
    int          order_pairs = 0;

    function automatic longint new_production(line_t line);
        production_t entry = '0;
        entry.line = line;
        produced[next_order_id] = entry;
        next_order_id++;
        return next_order_id - 1;
    endfunction

    function automatic void depart(int channel, longint id, logic [2:0] opcode);
        departure_t leaving;
        leaving.id = id;
        leaving.cycle = cycle;
        leaving.opcode = opcode;
        departed[channel].push_back(leaving);
    endfunction

    function automatic string describe(departure_t leaving);
        production_t source = produced[leaving.id];
        string       name;
        string       read = "read";
        if (leaving.opcode == SNOOP_BACK_INVAL) read = "victimizing read";
        case (leaving.opcode)
            SNOOP_SHARED:     name = "SNP_SHARED";
            SNOOP_INVALIDATE: name = "SNP_INVALIDATE";
            SNOOP_BACK_INVAL: name = "BACK_INVAL";
            default:          name = "GRANT";
        endcase
        return $sformatf("%s of line %h at cycle %0d (%s completed at cycle %0d)", name, source.line, leaving.cycle, read, source.completed);
    endfunction

    // Compare one departure with every ranked departure of its channel
    function automatic void check_departure(int channel, int index);
        departure_t  mine = departed[channel][index];
        longint      rank = produced[mine.id].rank;
        if (floor_valid[channel] && produced[order_floor[channel].id].rank > rank) begin
            fail($sformatf("snoop order on channel %0d: %s left after %s", channel, describe(mine), describe(order_floor[channel])));
        end
        foreach (departed[channel][i]) begin
            production_t other = produced[departed[channel][i].id];
            if (i == index || !other.known) continue;
            order_pairs++;
            if (i < index && other.rank > rank) begin
                fail($sformatf("snoop order on channel %0d: %s left after %s", channel, describe(mine), describe(departed[channel][i])));
            end
            if (i > index && other.rank < rank) begin
                fail($sformatf("snoop order on channel %0d: %s left after %s", channel, describe(departed[channel][i]), describe(mine)));
            end
        end
    endfunction

    // Rank a production once its read is known, then check and retire what left
    function automatic void rank_production(longint id, longint read_seq, longint completed, bit back_inval, bit sure);
        production_t entry = produced[id];
        entry.completed = completed;
        if (back_inval) begin
            if (sure) order_checked++;
            else order_guessed++;
        end
        if (!sure) begin
            entry.skipped = 1;
        end else begin
            entry.known = 1;
            entry.rank = 2 * read_seq + longint'(back_inval);
        end
        produced[id] = entry;
        for (int channel = 0; channel < CORES; channel++) begin
            if (entry.known) begin
                foreach (departed[channel][i]) begin
                    if (departed[channel][i].id == id) check_departure(channel, i);
                end
            end
            while (departed[channel].size() > 0 && (produced[departed[channel][0].id].known || produced[departed[channel][0].id].skipped)) begin
                departure_t oldest = departed[channel].pop_front();
                if (produced[oldest.id].known && (!floor_valid[channel] || produced[oldest.id].rank > produced[order_floor[channel].id].rank)) begin
                    order_floor[channel] = oldest;
                    floor_valid[channel] = 1;
                end
            end
        end
    endfunction

    // Forget the order state at a quiet slice
    function automatic void clear_order();
        for (int channel = 0; channel < CORES; channel++) begin
            departed[channel].delete();
            floor_valid[channel] = 0;
        end
        produced.delete();
        order_doubt.delete();
    endfunction

    // Victims of a set are tied to their reads exactly while the model knows how full the set is
    // A BACK_INVAL tied by a guess, or an entry that leaves the model while a victim of its set may still be on
    // its way, puts the set in doubt. The doubt ends once no allocation, BACK_INVAL or read of the set is
    // outstanding, and in the meantime every allocation of the set is kept as one that may need a victim, so
    // that none is missed.
    function automatic int first_claim(int key);
        foreach (victim_wait[i]) begin
            if (set_key(victim_wait[i].group, victim_wait[i].line) == key) return i;
        end
        return -1;
    endfunction

    function automatic int claims_in(int key);
        int count = 0;
        foreach (victim_wait[i]) begin
            if (set_key(victim_wait[i].group, victim_wait[i].line) == key) count++;
        end
        return count;
    endfunction

    // Read of the set in the group whose result is still to come
    function automatic bit reads_open(int group, line_t line);
        for (int core = 0; core < CORES; core++) begin
            if (group_of(core) != group) continue;
            foreach (reads[core][i]) begin
                if (set_key(group, reads[core][i].line) == set_key(group, line)) return 1;
            end
        end
        return 0;
    endfunction

    // Group whose set holds the victim, or -1 if neither or both could
    function automatic int victim_group(back_inval_t bi, bit claimed);
        int found = -1;
        int count = 0;
        for (int group = 0; group < 2; group++) begin
            int key = set_key(group, bi.line);
            if (!(is_member(key, bi.line) || evicted_of(group, bi.line) != 0) || !fits(group, bi)) continue;
            if (claimed && first_claim(key) < 0) continue;
            found = group;
            count++;
        end
        return count == 1 ? found : -1;
    endfunction

    // Victim of the set that may have left the directory already, before the eviction that the model applies
    // A read still to complete looked up after the eviction took effect, so only a waiting allocation or
    // BACK_INVAL can hold such a victim.
    function automatic bit victim_pending(int group, line_t line);
        if (first_claim(set_key(group, line)) >= 0) return 1;
        foreach (bi_wait[i]) begin
            if (set_key(group, bi_wait[i].line) == set_key(group, line)) return 1;
        end
        return 0;
    endfunction

    function automatic bit set_settled(int key);
        foreach (victim_wait[i]) begin
            if (set_key(victim_wait[i].group, victim_wait[i].line) == key) return 0;
        end
        foreach (bi_wait[i]) begin
            if (set_key(0, bi_wait[i].line) == (key & 1023)) return 0;
        end
        for (int core = 0; core < CORES; core++) begin
            foreach (reads[core][i]) begin
                if (set_key(0, reads[core][i].line) == (key & 1023)) return 0;
            end
        end
        return 1;
    endfunction

    function automatic void settle_doubts();
        int keys [$];
        foreach (order_doubt[key]) keys.push_back(key);
        foreach (keys[i]) begin
            if (set_settled(keys[i])) order_doubt.delete(keys[i]);
        end
    endfunction

    // Directory access
    function automatic int set_key(int group, line_t line);
        return (group << 10) | (int'(line_bank(line)) << 8) | int'(line_set(line));
    endfunction

    function automatic entry_t get_entry(int group, line_t line);
        entry_t entry = '0;
        if (group == GROUP_LOCK && dir_lock.exists(line)) begin
            entry = dir_lock[line];
        end
        if (group == GROUP_SPLIT && dir_split.exists(line)) begin
            entry = dir_split[line];
        end
        return entry;
    endfunction

    function automatic void put_entry(int group, line_t line, entry_t entry);
        entry_t old = get_entry(group, line);
        int     key = set_key(group, line);
        if ((entry.sure | entry.maybe) == 0) begin
            entry = '0;
        end
        if (entry.valid && !old.valid) begin
            members[key].push_back(line);
            evicted_bits[group].delete(line);
        end
        if (!entry.valid && old.valid) begin
            line_t list [$] = members[key];
            foreach (list[i]) begin
                if (list[i] == line) begin
                    list.delete(i);
                    break;
                end
            end
            members[key] = list;
        end
        if (group == GROUP_LOCK) begin
            if (entry.valid) dir_lock[line] = entry;
            else dir_lock.delete(line);
        end else begin
            if (entry.valid) dir_split[line] = entry;
            else dir_split.delete(line);
        end
    endfunction

    function automatic bit is_member(int key, line_t line);
        line_t list [$];
        if (!members.exists(key)) begin
            return 0;
        end
        list = members[key];
        foreach (list[i]) begin
            if (list[i] == line) begin
                return 1;
            end
        end
        return 0;
    endfunction

    // Clear one core's bit after its eviction took effect
    // Keep the bit as one that a BACK_INVAL may still name, because the read that victimized the line may have
    // issued ahead of the eviction, which then found no entry.
    function automatic void clear_bit(int core, line_t line);
        for (int group = 0; group < 2; group++) begin
            entry_t entry = get_entry(group, line);
            if (entry.valid) begin
                if (entry.sure[core] || entry.maybe[core]) begin
                    if (!evicted_bits[group].exists(line)) evicted_bits[group][line] = 0;
                    evicted_bits[group][line][core] = 1;
                end
                entry.sure[core] = 0;
                entry.maybe[core] = 0;
                if ((entry.sure | entry.maybe) == 0 && victim_pending(group, line)) begin
                    order_doubt[set_key(group, line)] = 1;
                end
                put_entry(group, line, entry);
            end
        end
    endfunction

    function automatic void drop_eviction(int core, line_t line, bit apply);
        for (int bank = 0; bank < 4; bank++) begin
            foreach (evictions[core][bank][i]) begin
                if (evictions[core][bank][i].line == line) begin
                    evictions[core][bank].delete(i);
                    if (apply) begin
                        clear_bit(core, line);
                    end
                    return;
                end
            end
        end
    endfunction

    // Apply the evictions that a bank must have seen before a later request of the same channel
    function automatic void resolve_evictions(int core, int bank, longint accepted);
        while (evictions[core][bank].size() > 0 && evictions[core][bank][0].cycle < accepted
               && !evictions[core][bank][0].sticky) begin
            eviction_t eviction = evictions[core][bank].pop_front();
            clear_bit(core, eviction.line);
        end
    endfunction

    function automatic void forget_set(logic [1:0] bank, logic [7:0] set);
        for (int group = 0; group < 2; group++) begin
            int    key = (group << 10) | (int'(bank) << 8) | int'(set);
            line_t lines [$];
            if (members.exists(key)) begin
                lines = members[key];
            end
            foreach (lines[i]) begin
                put_entry(group, lines[i], '0);
            end
            order_doubt[key] = 1;
        end
    endfunction

    function automatic logic [7:0] evicted_of(int group, line_t line);
        return evicted_bits[group].exists(line) ? evicted_bits[group][line] : 8'h00;
    endfunction

    function automatic bit fits(int group, back_inval_t bi);
        entry_t     entry = get_entry(group, bi.line);
        logic [7:0] evicted = evicted_of(group, bi.line);
        return (entry.valid || evicted != 0) && (bi.targets & ~(entry.sure | entry.maybe | evicted)) == 0
               && (entry.sure & ~bi.targets) == 0;
    endfunction

    // Victim whose sharers the model already cleared through their evictions
    function automatic bit through_evictions(int group, back_inval_t bi);
        entry_t entry = get_entry(group, bi.line);
        return !entry.valid || (bi.targets & ~(entry.sure | entry.maybe)) != 0;
    endfunction

    // Check a back-invalidation against the victim entry and remove the entry
    function automatic void apply_victim(int group, back_inval_t bi);
        entry_t entry = get_entry(group, bi.line);
        if ((bi.targets & ~(entry.sure | entry.maybe | evicted_of(group, bi.line))) != 0 || (entry.sure & ~bi.targets) != 0) begin
            fail($sformatf("BACK_INVAL of line %h to %b, directory holds sure %b maybe %b",
                           bi.line, bi.targets, entry.sure, entry.maybe));
        end
        for (int core = 0; core < CORES; core++) begin
            if (bi.targets[core]) begin
                int reads_done = read_count[core].exists(bi.line) ? read_count[core][bi.line] : 0;
                if (int'(bi.grants_before[core]) < reads_done) begin
                    fail($sformatf("BACK_INVAL of line %h reached core %0d before the GRANT of its recorded read",
                                   bi.line, core));
                end
                drop_eviction(core, bi.line, 0);
            end
        end
        put_entry(group, bi.line, '0);
        evicted_bits[group].delete(bi.line);
        victims_matched++;
        if (trace) begin
            $display("board %0d: victim %h removed from group %0d", cycle, bi.line, group);
        end
    endfunction

    function automatic void match_multicast(multicast_t expected, bit from_completion);
        if (from_completion) begin
            foreach (multicast_wait[i]) begin
                if (multicast_wait[i].line == expected.line) begin
                    multicast_t seen = multicast_wait[i];
                    if (seen.targets != expected.targets || seen.grant != expected.grant
                        || seen.grant && seen.grant_core != expected.grant_core
                        || seen.targets != 0 && seen.opcode != expected.opcode) begin
                        fail($sformatf("snoops of line %h: sent %b op %0d grant %0d core %0d, completion says %b op %0d grant %0d core %0d",
                                       expected.line, seen.targets, seen.opcode, seen.grant, seen.grant_core,
                                       expected.targets, expected.opcode, expected.grant, expected.grant_core));
                    end
                    rank_production(seen.order_id, expected.seq, expected.cycle, 0, 1);
                    multicast_wait.delete(i);
                    return;
                end
            end
            completion_wait.push_back(expected);
        end else begin
            foreach (completion_wait[i]) begin
                if (completion_wait[i].line == expected.line) begin
                    multicast_t wanted = completion_wait[i];
                    if (wanted.targets != expected.targets || wanted.grant != expected.grant
                        || wanted.grant && wanted.grant_core != expected.grant_core
                        || wanted.targets != 0 && wanted.opcode != expected.opcode) begin
                        fail($sformatf("snoops of line %h: sent %b op %0d grant %0d core %0d, completion says %b op %0d grant %0d core %0d",
                                       expected.line, expected.targets, expected.opcode, expected.grant,
                                       expected.grant_core, wanted.targets, wanted.opcode, wanted.grant, wanted.grant_core));
                    end
                    rank_production(expected.order_id, wanted.seq, wanted.cycle, 0, 1);
                    completion_wait.delete(i);
                    return;
                end
            end
            multicast_wait.push_back(expected);
        end
    endfunction

    // Check one completion against the directory and update it
    function automatic void take_completion(logic [71:0] payload);
        line_t       line = payload[40:0];
        int          core = payload[43:41];
        bit          read_unique = payload[44];
        bit          locked = payload[45];
        logic [7:0]  vector = payload[53:46];
        bit          owner_valid = payload[54];
        int          owner = payload[57:55];
        logic [7:0]  after = payload[65:58];
        bit          hit = payload[66];
        bit          corrected = payload[67];
        bit          uncorrectable = payload[68];
        int          bank = payload[70:69];
        bit          other = payload[71];
        int          found = -1;
        int          group;
        int          ways;
        logic [7:0]  me;
        logic [7:0]  sure_snoops = 0;
        logic [7:0]  maybe_snoops = 0;
        logic [7:0]  unique_owners = 0;
        entry_t      own;
        entry_t      rest;
        entry_t      updated;
        multicast_t  expected;
        read_t       record;

        seq++;
        reads_checked++;
        if (trace) begin
            $display("board %0d: completion %h core %0d unique %0d snoops %b hit %0d sharers %b", cycle, line, core, read_unique, vector, hit, after);
        end

        // Find the read
        foreach (reads[core][i]) begin
            if (reads[core][i].line == line) begin
                found = i;
                break;
            end
        end
        if (found < 0) begin
            fail($sformatf("completion for core %0d line %h without an accepted read", core, line));
            return;
        end
        record = reads[core][found];
        reads[core].delete(found);
        if (record.read_unique != read_unique) begin
            fail($sformatf("completion of line %h gives unique %0d for a read with unique %0d", line, read_unique, record.read_unique));
        end
        if (bank != line_bank(line)) begin
            fail($sformatf("completion of line %h gives bank %0d", line, bank));
        end
        if (locked != is_locked(core) || locked && core % 2 == 1) begin
            fail($sformatf("completion of line %h from core %0d gives locked %0d", line, core, locked));
        end
        if (!ecc_allowed && (corrected || uncorrectable)) begin
            fail($sformatf("completion of line %h flags an ECC error", line));
        end

        resolve_evictions(core, bank, record.cycle);
        settle_doubts();
        if (uncorrectable) begin
            forget_set(line_bank(line), line_set(line));
        end

        group = group_of(core);
        ways = ways_in(group);
        me = 8'(1) << core;
        own = get_entry(group, line);
        rest = get_entry(1 - group, line);

        // Work out the snoops the directory allows
        if (own.valid && own.owned && ((own.sure | own.maybe) & ~me) != 0) begin
            unique_owners |= (own.sure | own.maybe) & ~me;
        end
        if (rest.valid && rest.owned) begin
            unique_owners |= rest.sure | rest.maybe;
        end
        if (read_unique) begin
            sure_snoops = (own.sure | rest.sure) & ~me;
            maybe_snoops = (own.maybe | rest.maybe) & ~me;
        end else begin
            sure_snoops = unique_owners & (own.sure | rest.sure);
            maybe_snoops = unique_owners & (own.maybe | rest.maybe);
        end
        if (!uncorrectable) begin
            if ((vector & sure_snoops) != sure_snoops || (vector & ~(sure_snoops | maybe_snoops)) != 0) begin
                fail($sformatf("%s of line %h by core %0d snooped %b, directory allows %b plus %b",
                               read_unique ? "READ_UNIQUE" : "READ_SHARED", line, core, vector, sure_snoops, maybe_snoops));
            end
            if (own.valid && own.sure != 0 && !hit || !own.valid && hit) begin
                fail($sformatf("completion of line %h by core %0d gives hit %0d", line, core, hit));
            end
            if (rest.valid && rest.sure != 0 && !other || !rest.valid && other) begin
                fail($sformatf("completion of line %h by core %0d gives other group %0d", line, core, other));
            end
        end
        if (owner_valid != ((vector & unique_owners) != 0)
            || owner_valid && (vector & unique_owners) != (8'(1) << owner)
            || !owner_valid && owner != 0) begin
            fail($sformatf("completion of line %h gives owner %0d valid %0d for snoops %b", line, owner, owner_valid, vector));
        end
        if (ways == 0) begin
            if (hit || after != 0) begin
                fail($sformatf("completion of line %h in a group without ways gives hit %0d sharers %b", line, hit, after));
            end
        end else if (read_unique) begin
            if (after != me) begin
                fail($sformatf("READ_UNIQUE of line %h by core %0d leaves sharers %b", line, core, after));
            end
        end else if (hit && !uncorrectable) begin
            if ((after & (own.sure | me)) != (own.sure | me) || (after & ~(own.sure | own.maybe | me)) != 0) begin
                fail($sformatf("READ_SHARED of line %h by core %0d leaves sharers %b, directory had %b plus %b",
                               line, core, after, own.sure, own.maybe));
            end
        end else if (after != me) begin
            fail($sformatf("READ_SHARED miss of line %h by core %0d leaves sharers %b", line, core, after));
        end

        // Settle the evictions that this result reveals
        for (int evicting = 0; evicting < CORES; evicting++) begin
            bit pending = own.maybe[evicting] || rest.maybe[evicting];
            bit seen_after;
            if (!pending || evicting == core) continue;
            if (read_unique) begin
                seen_after = vector[evicting];
            end else if (own.maybe[evicting]) begin
                seen_after = hit && after[evicting];
            end else begin
                seen_after = other && (!rest.owned || vector[evicting]);
            end
            if (!seen_after && !(rest.maybe[evicting] && !read_unique && !rest.owned && other)) begin
                drop_eviction(evicting, line, 1);
            end
        end
        own = get_entry(group, line);
        rest = get_entry(1 - group, line);

        // Record the result
        if (read_unique) begin
            put_entry(1 - group, line, '0);
        end else if (rest.valid && rest.owned && (vector & (rest.sure | rest.maybe)) != 0) begin
            rest.owned = 0;
            put_entry(1 - group, line, rest);
        end
        if (ways != 0) begin
            bit allocate = !own.valid;
            updated.valid = 1;
            updated.owned = read_unique;
            updated.maybe = read_unique ? 8'h00 : (own.maybe & after);
            updated.sure = after & ~updated.maybe;
            if (allocate) begin
                take_allocation(group, line);
            end
            put_entry(group, line, updated);
        end

        if (!read_count[core].exists(line)) begin
            read_count[core][line] = 0;
        end
        read_count[core][line]++;

        expected.line = line;
        expected.targets = vector;
        expected.opcode = read_unique ? SNOOP_INVALIDATE : SNOOP_SHARED;
        expected.grant = (ways != 0);
        expected.grant_core = core[2:0];
        expected.cycle = cycle;
        expected.seq = seq;
        if (expected.targets != 0 || expected.grant) begin
            match_multicast(expected, 1);
        end
    endfunction

    // An allocation into a full group needs a victim
    function automatic void take_allocation(int group, line_t line);
        int      key = set_key(group, line);
        int      sure_count = 0;
        int      maybe_count = 0;
        int      waiting = 0;
        int      waiting_sure = 0;
        bit      full;
        bit      required;
        bit      first_wait = 1;
        victim_t victim;
        line_t   list [$];
        if (members.exists(key)) begin
            list = members[key];
            foreach (list[i]) begin
                entry_t entry = get_entry(group, list[i]);
                if (entry.sure != 0) sure_count++;
                else maybe_count++;
            end
        end
        foreach (victim_wait[i]) begin
            if (victim_wait[i].group == group && victim_wait[i].bank == line_bank(line)
                && victim_wait[i].set == line_set(line)) begin
                waiting++;
                if (victim_wait[i].required) waiting_sure++;
            end
        end

        // Count room only past the victims that are certain, because an allocation in doubt may have found a free way
        full = sure_count + maybe_count - waiting_sure >= ways_in(group);
        required = sure_count - waiting >= ways_in(group);
        if (!full && !order_doubt.exists(key)) begin
            return;
        end
        if (full && no_victims) begin
            fail($sformatf("allocation of line %h would need a victim in a run whose sets never overflow", line));
        end

        // Take a back-invalidation that already arrived for this set
        // It belongs to this allocation exactly if no earlier one of the set waits and either this one certainly
        // needed a victim or no read of the set is still to complete.
        foreach (bi_wait[i]) begin
            bit same_set = set_key(group, bi_wait[i].line) == key;
            if (same_set && (is_member(key, bi_wait[i].line) || evicted_of(group, bi_wait[i].line) != 0) && fits(group, bi_wait[i])) begin
                back_inval_t bi = bi_wait[i];
                bit          exact = first_wait && waiting == 0 && !order_doubt.exists(key) && victim_group(bi, 0) == group
                                     && !through_evictions(group, bi) && (required || !reads_open(group, line));
                bi_wait.delete(i);
                apply_victim(group, bi);
                rank_production(bi.order_id, seq, cycle, 1, exact);
                if (!exact) order_doubt[key] = 1;
                return;
            end
            if (set_key(0, bi_wait[i].line) == (key & 1023)) first_wait = 0;
        end
        victim.line = line;
        victim.group = group[0];
        victim.bank = line_bank(line);
        victim.set = line_set(line);
        victim.required = required;
        victim.seq = seq;
        victim.cycle = cycle;
        victim_wait.push_back(victim);
        if (trace) begin
            $display("board %0d: allocation of %h waits for a victim, required %0d", cycle, line, victim.required);
        end
    endfunction

    function automatic void take_back_inval(line_t line, logic [7:0] targets, longint order_id);
        back_inval_t bi;
        bi.order_id = order_id;
        bi.line = line;
        bi.targets = targets;
        bi.cycle = cycle;
        if (trace) begin
            $display("board %0d: BACK_INVAL %h to %b", cycle, line, targets);
        end
        for (int core = 0; core < CORES; core++) begin
            bi.grants_before[core] = grant_count[core].exists(line) ? 16'(grant_count[core][line]) : 16'd0;
            if (targets[core]) begin
                if (!bi_open[core].exists(line)) begin
                    bi_open[core][line] = 0;
                end
                bi_open[core][line]++;
            end
        end

        // Match a victim that a test settled before its BACK_INVAL left
        foreach (victims_settled[i]) begin
            if (victims_settled[i].line == line && victims_settled[i].targets == targets) begin
                rank_production(order_id, 0, 0, 0, 0);
                victims_settled.delete(i);
                victims_matched++;
                return;
            end
        end

        // Match a drop of the pairing walk
        if (walk_window) begin
            foreach (drops_expected[i]) begin
                if (drops_expected[i].line == line && drops_expected[i].targets == targets) begin
                    rank_production(order_id, 0, 0, 0, 0);
                    drops_expected.delete(i);
                    drops_seen++;
                    return;
                end
            end
            for (int group = 0; group < 2; group++) begin
                entry_t     entry = get_entry(group, line);
                logic [7:0] bits = walk_bits(targets);
                if (entry.valid && (bits & ~(entry.sure | entry.maybe)) == 0) begin
                    int key = (int'(line_bank(line)) << 8) | int'(line_set(line));
                    if (no_victims) begin
                        fail($sformatf("pairing walk dropped line %h to %b although no set can fill its new group", line, targets));
                    end
                    if (walk_drops_known && (!walk_drops_left.exists(key) || walk_drops_left[key] == 0)) begin
                        fail($sformatf("pairing walk dropped line %h to %b although set %0d of bank %0d had room in its new group",
                                       line, targets, line_set(line), line_bank(line)));
                    end
                    if (walk_drops_left.exists(key)) begin
                        walk_drops_left[key]--;
                    end
                    entry.sure &= ~bits;
                    entry.maybe &= ~bits;
                    put_entry(group, line, entry);
                    rank_production(order_id, 0, 0, 0, 0);
                    drops_seen++;
                    return;
                end
            end
        end

        // Match the oldest allocation of the victim's set that still waits
        // The tie is exact if that allocation certainly needed a victim, or if it is the only one waiting and no
        // read of the set is still to complete.
        for (int group = 0; group < 2; group++) begin
            int key = set_key(group, line);
            int index = -1;
            bit oldest = 1;
            if (!(is_member(key, line) || evicted_of(group, line) != 0) || !fits(group, bi)) continue;
            foreach (victim_wait[i]) begin
                if (set_key(victim_wait[i].group, victim_wait[i].line) != key) continue;
                if (victim_wait[i].line != line) begin
                    index = i;
                    break;
                end
                oldest = 0;
            end
            if (index >= 0) begin
                victim_t victim = victim_wait[index];
                bit      exact = oldest && !order_doubt.exists(key) && victim_group(bi, 1) == group
                                 && !through_evictions(group, bi)
                                 && (victim.required || claims_in(key) == 1 && !reads_open(group, line));
                victim_wait.delete(index);
                apply_victim(group, bi);
                rank_production(order_id, victim.seq, victim.cycle, 1, exact);
                if (!exact) order_doubt[key] = 1;
                if (trace) begin
                    $display("board %0d: BACK_INVAL %h tied to the allocation of %h at cycle %0d, exact %0d",
                             cycle, line, victim.line, victim.cycle, exact);
                end
                return;
            end
        end
        if (no_victims) begin
            fail($sformatf("BACK_INVAL of line %h to %b in a run whose sets never overflow", line, targets));
        end
        bi_wait.push_back(bi);
    endfunction

    function automatic void take_request(int channel, logic [47:0] payload);
        logic [3:0] opcode = payload[47:44];
        int         core = payload[43:41];
        line_t      line = payload[40:0];
        int         group = group_of(channel);
        int         me = requester(channel);
        read_t      read;
        eviction_t  eviction;
        entry_t     entry;
        if (core != channel) begin
            return;
        end
        case (opcode)
            OP_READ_SHARED, OP_READ_UNIQUE: begin
                read.line = line;
                read.read_unique = (opcode == OP_READ_UNIQUE);
                read.cycle = cycle;
                reads[me].push_back(read);
                accept_cycle[me][line] = cycle;
            end
            OP_EVICT: begin
                entry = get_entry(group, line);
                if (entry.valid && (entry.sure[me] || entry.maybe[me])) begin
                    entry.sure[me] = 0;
                    entry.maybe[me] = 1;
                    put_entry(group, line, entry);
                    eviction.line = line;
                    eviction.cycle = cycle;
                    eviction.sticky = 0;
                    evictions[me][line_bank(line)].push_back(eviction);
                end
            end
            // Match the acknowledge by channel, since a pairing change may be under way
            OP_BI_ACK: begin
                if (!bi_open[channel].exists(line) || bi_open[channel][line] == 0) begin
                    if (!unmatched_acks) begin
                        fail($sformatf("BI_ACK from core %0d for line %h without an open BACK_INVAL", channel, line));
                    end
                end else begin
                    bi_open[channel][line]--;
                    if (bi_open[channel][line] == 0) begin
                        bi_open[channel].delete(line);
                    end
                    bi_ack_cycle[channel][line] = cycle;
                end
            end
            default: begin
            end
        endcase
    endfunction

    // Group one cycle's snoop transfers by line
    function automatic void take_snoops();
        line_t      lines [$];
        for (int channel = 0; channel < CORES; channel++) begin
            if (snp_valid[channel]) begin
                line_t line = snp_payload[44 * channel +: 41];
                bit    known = 0;
                foreach (lines[i]) begin
                    if (lines[i] == line) known = 1;
                end
                if (!known) lines.push_back(line);
            end
        end
        foreach (lines[i]) begin
            multicast_t group;
            logic [7:0] back_targets = 0;
            group = '0;
            group.line = lines[i];
            group.cycle = cycle;
            for (int channel = 0; channel < CORES; channel++) begin
                logic [2:0] opcode = snp_payload[44 * channel + 41 +: 3];
                if (!snp_valid[channel] || snp_payload[44 * channel +: 41] != lines[i]) continue;
                case (opcode)
                    SNOOP_GRANT: begin
                        if (group.grant) begin
                            fail($sformatf("two GRANTs for line %h in one cycle", lines[i]));
                        end
                        group.grant = 1;
                        group.grant_core = channel[2:0];
                        if (!grant_count[channel].exists(lines[i])) begin
                            grant_count[channel][lines[i]] = 0;
                        end
                        grant_count[channel][lines[i]]++;
                        if (latency_check && accept_cycle[channel].exists(lines[i])) begin
                            int latency = int'(cycle - accept_cycle[channel][lines[i]]);
                            if (latency > latency_worst) latency_worst = latency;
                            if (latency > 14) begin
                                fail($sformatf("GRANT of line %h reached channel %0d %0d cycles after its request, limit 14",
                                               lines[i], channel, latency));
                            end
                        end
                    end
                    SNOOP_SHARED, SNOOP_INVALIDATE: begin
                        if (group.targets != 0 && group.opcode != opcode) begin
                            fail($sformatf("mixed snoop opcodes for line %h in one cycle", lines[i]));
                        end
                        group.opcode = opcode;
                        group.targets[channel] = 1;
                    end
                    SNOOP_BACK_INVAL: begin
                        back_targets[channel] = 1;
                    end
                    default: begin
                        fail($sformatf("reserved snoop opcode %0d on channel %0d", opcode, channel));
                    end
                endcase
            end
            group.order_id = new_production(lines[i]);
            for (int channel = 0; channel < CORES; channel++) begin
                if (back_targets[channel]) depart(channel, group.order_id, SNOOP_BACK_INVAL);
                if (group.targets[channel]) depart(channel, group.order_id, group.opcode);
                if (group.grant && group.grant_core == channel) depart(channel, group.order_id, SNOOP_GRANT);
            end
            if (back_targets != 0) begin
                if (group.grant || group.targets != 0) begin
                    fail($sformatf("BACK_INVAL of line %h sent with other snoops of that line", lines[i]));
                end
                take_back_inval(lines[i], back_targets, group.order_id);
            end else begin
                match_multicast(group, 0);
            end
        end
    endfunction

    function automatic void reset_model();
        dir_split.delete();
        dir_lock.delete();
        members.delete();
        for (int core = 0; core < CORES; core++) begin
            for (int bank = 0; bank < 4; bank++) begin
                evictions[core][bank].delete();
            end
            reads[core].delete();
            bi_open[core].delete();
            grant_count[core].delete();
            read_count[core].delete();
            accept_cycle[core].delete();
            bi_ack_cycle[core].delete();
        end
        victims_settled.delete();
        completion_wait.delete();
        multicast_wait.delete();
        bi_wait.delete();
        victim_wait.delete();
        drops_expected.delete();
        walk_drops_left.delete();
        walk_drops_known = 0;
        walk_window = 0;
        clear_order();
        evicted_bits[0].delete();
        evicted_bits[1].delete();
    endfunction

    // Settle the model once the slice is quiet
    function automatic void drain_check(string where);
        for (int core = 0; core < CORES; core++) begin
            if (reads[core].size() != 0) begin
                fail($sformatf("%s: core %0d has %0d reads without completion", where, core, reads[core].size()));
            end
            foreach (bi_open[core][line]) begin
                fail($sformatf("%s: BACK_INVAL of line %h to core %0d never acknowledged", where, line, core));
            end
            for (int bank = 0; bank < 4; bank++) begin
                while (evictions[core][bank].size() > 0) begin
                    eviction_t eviction = evictions[core][bank].pop_front();
                    if (!eviction.sticky) begin
                        clear_bit(core, eviction.line);
                    end
                end
            end
        end
        if (completion_wait.size() != 0) begin
            fail($sformatf("%s: completion of line %h without its snoops or GRANT", where, completion_wait[0].line));
        end
        if (multicast_wait.size() != 0) begin
            fail($sformatf("%s: snoops or GRANT of line %h without a completion", where, multicast_wait[0].line));
        end
        if (bi_wait.size() != 0) begin
            fail($sformatf("%s: BACK_INVAL of line %h matches no victim", where, bi_wait[0].line));
        end
        foreach (victim_wait[i]) begin
            if (victim_wait[i].required) begin
                fail($sformatf("%s: allocation in bank %0d set %0d evicted no victim", where, victim_wait[i].bank, victim_wait[i].set));
            end
        end
        victim_wait.delete();
        if (drops_expected.size() != 0) begin
            fail($sformatf("%s: pairing walk did not drop line %h", where, drops_expected[0].line));
        end
        if (victims_settled.size() != 0) begin
            fail($sformatf("%s: BACK_INVAL of victim %h never sent", where, victims_settled[0].line));
        end
        compare_with_caches(where);
        clear_order();
        evicted_bits[0].delete();
        evicted_bits[1].delete();
    endfunction

    // Every line an L2 holds is tracked, and every tracked sharer holds it
    function automatic void compare_with_caches(string where);
        for (int core = 0; core < CORES; core++) begin
            foreach (l2_line[core][line]) begin
                line_state_t state = l2_line[core][line];
                entry_t      entry = get_entry(group_of(core), line);
                int          me = requester(core);
                if (!state.held) continue;
                if (!entry.valid || !(entry.sure[me] || entry.maybe[me])) begin
                    fail($sformatf("%s: core %0d holds line %h that the directory does not track", where, core, line));
                end
                if (state.unique_copy && (!entry.owned || (entry.sure | entry.maybe) != (8'(1) << me))) begin
                    fail($sformatf("%s: core %0d holds line %h unique, directory has owned %0d sharers %b",
                                   where, core, line, entry.owned, entry.sure));
                end
            end
        end
        for (int group = 0; group < 2; group++) begin
            line_t lines [$];
            if (group == GROUP_LOCK) begin
                foreach (dir_lock[line]) lines.push_back(line);
            end else begin
                foreach (dir_split[line]) lines.push_back(line);
            end
            foreach (lines[i]) begin
                entry_t entry = get_entry(group, lines[i]);
                for (int core = 0; core < CORES; core++) begin
                    if (entry.sure[core] && !(l2_line[core].exists(lines[i]) && l2_line[core][lines[i]].held)) begin
                        fail($sformatf("%s: directory tracks line %h for core %0d, which does not hold it", where, lines[i], core));
                    end
                end
            end
        end
    endfunction

    // Map the channels of a walk drop, sent under the old pairing, to sharer bits of the new one
    logic [3:0] walk_from = 4'h0;

    function automatic logic [7:0] walk_bits(logic [7:0] targets);
        logic [7:0] bits = targets;
        for (int pair = 0; pair < 4; pair++) begin
            if (walk_from[pair] == active_lock[pair]) continue;
            if (active_lock[pair]) begin
                bits[2 * pair] = targets[2 * pair] | targets[2 * pair + 1];
                bits[2 * pair + 1] = 0;
            end else begin
                bits[2 * pair + 1] = targets[2 * pair];
            end
        end
        return bits;
    endfunction

    // Take a victim out of the model before its BACK_INVAL leaves
    // A test that holds the BACK_INVAL across a pairing change calls this first, because the walk no
    // longer sees the victim and the model must not fold it.
    function automatic void settle_victim(int group, line_t line, logic [7:0] targets);
        entry_t entry = get_entry(group, line);
        drop_t  settled;
        bit     found = 0;
        foreach (victim_wait[i]) begin
            if (victim_wait[i].group == group && victim_wait[i].bank == line_bank(line)
                && victim_wait[i].set == line_set(line) && victim_wait[i].line != line) begin
                victim_wait.delete(i);
                found = 1;
                break;
            end
        end
        if (!found) begin
            fail($sformatf("no allocation waits for victim %h", line));
        end
        if (!entry.valid || (entry.sure | entry.maybe) != targets) begin
            fail($sformatf("victim %h to %b, directory holds sure %b maybe %b", line, targets, entry.sure, entry.maybe));
        end
        for (int core = 0; core < CORES; core++) begin
            if (targets[core]) drop_eviction(core, line, 0);
        end
        put_entry(group, line, '0);
        settled.line = line;
        settled.targets = targets;
        victims_settled.push_back(settled);
    endfunction

    // Expect one drop for every mover of a set that finds neither an entry of its line nor a free way
    function automatic int expect_walk_drops(int to_group, line_t lines [$], logic [7:0] pair_bits);
        int need [int];
        int total = 0;
        foreach (lines[i]) begin
            entry_t from = get_entry(1 - to_group, lines[i]);
            int     key = (int'(line_bank(lines[i])) << 8) | int'(line_set(lines[i]));
            if (((from.sure | from.maybe) & pair_bits) == 0) continue;
            if (to_group == GROUP_SPLIT && from.owned) continue;
            if (get_entry(to_group, lines[i]).valid) continue;
            if (!need.exists(key)) need[key] = 0;
            need[key]++;
        end
        foreach (need[key]) begin
            int used = members.exists((to_group << 10) | key) ? members[(to_group << 10) | key].size() : 0;
            int room = ways_in(to_group) - used;
            if (need[key] > room) begin
                if (!walk_drops_left.exists(key)) walk_drops_left[key] = 0;
                walk_drops_left[key] += need[key] - (room > 0 ? room : 0);
                total += need[key] - (room > 0 ? room : 0);
            end
        end
        return total;
    endfunction

    // Compare the drops of a finished walk with those expected for lack of a way
    // Traffic during a walk only frees ways, so a walk under traffic may drop fewer lines than expected.
    function automatic void check_walk_drops(string where, bit quiet);
        if (walk_drops_known && quiet) begin
            foreach (walk_drops_left[key]) begin
                if (walk_drops_left[key] != 0) begin
                    fail($sformatf("%s: pairing walk left %0d lines of set %0d of bank %0d undropped without a free way",
                                   where, walk_drops_left[key], key & 255, key >> 8));
                end
            end
        end
        walk_drops_left.delete();
        walk_drops_known = 0;
    endfunction

    function automatic int walk_drops_total();
        int total = 0;
        foreach (walk_drops_left[key]) total += walk_drops_left[key];
        return total;
    endfunction

    // Rebuild the model for a new pairing, as the walk will
    // Each pair changes in its own walk, in ascending order, so the drops are known unless one pair's drops
    // leave the next pair's room uncertain.
    function automatic void change_pairing(logic [3:0] next_lock);
        int drops_before = 0;
        walk_from = active_lock;
        walk_drops_left.delete();
        walk_drops_known = 1;
        for (int pair = 0; pair < 4; pair++) begin
            line_t lines [$];
            logic [7:0] pair_bits = 8'(3) << (2 * pair);
            if (active_lock[pair] == next_lock[pair]) continue;
            if (drops_before != 0) begin
                walk_drops_known = 0;
            end
            if (next_lock[pair]) begin
                foreach (dir_split[line]) lines.push_back(line);
                drops_before += expect_walk_drops(GROUP_LOCK, lines, pair_bits);
                foreach (lines[i]) begin
                    entry_t from = get_entry(GROUP_SPLIT, lines[i]);
                    entry_t into = get_entry(GROUP_LOCK, lines[i]);
                    if (((from.sure | from.maybe) & pair_bits) == 0) continue;
                    into.valid = 1;
                    into.owned = from.owned;
                    if ((from.sure & pair_bits) != 0) into.sure[2 * pair] = 1;
                    else into.maybe[2 * pair] = 1;
                    from.sure &= ~pair_bits;
                    from.maybe &= ~pair_bits;
                    put_entry(GROUP_SPLIT, lines[i], from);
                    put_entry(GROUP_LOCK, lines[i], into);
                end
            end else begin
                foreach (dir_lock[line]) lines.push_back(line);
                drops_before += expect_walk_drops(GROUP_SPLIT, lines, pair_bits);
                foreach (lines[i]) begin
                    entry_t from = get_entry(GROUP_LOCK, lines[i]);
                    entry_t into = get_entry(GROUP_SPLIT, lines[i]);
                    if (((from.sure | from.maybe) & pair_bits) == 0) continue;
                    if (from.owned) begin
                        drop_t drop;
                        drop.line = lines[i];
                        drop.targets = 8'(1) << (2 * pair);
                        drops_expected.push_back(drop);
                    end else begin
                        into.valid = 1;
                        if (from.sure[2 * pair]) into.sure |= pair_bits;
                        else into.maybe |= pair_bits;
                        put_entry(GROUP_SPLIT, lines[i], into);
                    end
                    from.sure &= ~pair_bits;
                    from.maybe &= ~pair_bits;
                    put_entry(GROUP_LOCK, lines[i], from);
                end
            end
        end
        active_lock = next_lock;
    endfunction

    always @(negedge core_rst_n) begin
        reset_model();
    end

    // Watch the ports on every edge
    always @(posedge core_clk) begin
        if (core_rst_n) begin
            for (int channel = 0; channel < CORES; channel++) begin
                if (req_valid[channel] && req_ready[channel]) begin
                    take_request(channel, req_payload[48 * channel +: 48]);
                end
            end
            if (snp_valid != 0) begin
                take_snoops();
            end
            if (home_valid && home_ready) begin
                take_completion(home_payload);
            end
        end
    end

    // Keep a single writer per line in the L2s
    always @(negedge core_clk) begin
        while (changed_lines.size() > 0) begin
            line_t line;
            int    holders;
            int    owners;
            line = changed_lines.pop_front();
            holders = 0;
            owners = 0;
            for (int core = 0; core < CORES; core++) begin
                if (l2_line[core].exists(line) && l2_line[core][line].held) begin
                    holders++;
                    if (l2_line[core][line].unique_copy) owners++;
                end
            end
            if (owners > 0 && holders > 1) begin
                fail($sformatf("line %h held unique by one L2 while %0d L2s hold it", line, holders));
            end
        end
    end

endmodule
