package cru_model_pkg;

  localparam int PORTS = 8;
  localparam int HAZARD_PORTS = 2;
  localparam int BANKS = 8;
  localparam int HIT_LATENCY = 9;
  localparam logic [31:0] ID_VALUE = 32'h4352_5501;

  // register offsets
  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_REGION_BASE_LO = 12'h008;
  localparam logic [11:0] REG_REGION_BASE_HI = 12'h00C;
  localparam logic [11:0] REG_REGION_LIMIT_LO = 12'h010;
  localparam logic [11:0] REG_REGION_LIMIT_HI = 12'h014;
  localparam logic [11:0] REG_TAG_BASE_LO = 12'h018;
  localparam logic [11:0] REG_TAG_BASE_HI = 12'h01C;
  localparam logic [11:0] REG_CHECKS = 12'h020;
  localparam logic [11:0] REG_REVOKES = 12'h024;
  localparam logic [11:0] REG_UNCHECKED = 12'h028;
  localparam logic [11:0] REG_MISSES = 12'h02C;
  localparam logic [11:0] REG_HOLDS = 12'h030;
  localparam logic [11:0] REG_FREES = 12'h034;
  localparam logic [11:0] REG_READ_ERRORS = 12'h038;
  localparam logic [11:0] REG_WRITE_ERRORS = 12'h03C;
  localparam logic [11:0] REG_ID = 12'h0FC;

  localparam logic [1:0] RESP_OKAY = 2'd0;
  localparam logic [1:0] RESP_SLVERR = 2'd2;
  localparam logic [1:0] RESP_DECERR = 2'd3;

  typedef enum int {
    APB_DONE,
    APB_ABORTED,
    APB_HUNG
  } apb_outcome_t;

  // one transfer of a back-to-back chain, with the outcome it must have
  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] expected;
    bit expect_error;
    logic [31:0] read_data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
  } apb_transfer_t;

  typedef enum int {
    FREE_PENDING,
    FREE_ACKED,
    FREE_LOST
  } free_state_t;

  // capability decode, as the interface defines it
  function automatic logic [39:0] capability_base(logic [127:0] cap);
    logic [39:0] address;
    int exponent;
    logic [13:0] mantissa;
    logic [13:0] middle;
    logic [2:0] reference;
    int correction;
    longint top;
    longint result;
    address = cap[39:0];
    exponent = int'(cap[73:68]);
    if (exponent > 26) exponent = 26;
    mantissa = cap[87:74];
    middle = 14'(address >> exponent);
    reference = mantissa[13:11] - 3'd1;
    correction = int'(mantissa[13:11] < reference) - int'(middle[13:11] < reference);
    top = longint'(address >> (exponent + 14)) + longint'(correction);
    result = (top << (exponent + 14)) + (longint'(mantissa) << exponent);
    return result[39:0];
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // contents of DRAM before any write
  function automatic logic [127:0] initial_word(longint unsigned word_address);
    return {mix64(64'(word_address) ^ 64'h5555_0000_0000_0001), mix64(64'(word_address))};
  endfunction

  class cru_free;
    bit [7:0] id;
    logic [39:0] base;
    logic [39:0] length;
    longint unsigned first_granule;
    longint unsigned end_granule;
    longint unsigned key_offset;
    bit empty;
    longint transfer_cycle;
    longint ack_cycle;
    free_state_t state;
    bit error;
    bit error_required;
    int number;
  endclass

  class cru_check;
    int port;
    bit [7:0] id;
    logic [127:0] cap;
    bit tag;
    longint transfer_cycle;
    bit lookup;
    longint unsigned granule;
    longint unsigned key;
    logic [3:0] color;
    bit exact_latency;
    bit workload;
    bit may_hold;
    bit must_hold = 0;
    int limit;
    longint answer_cycle = 0;
    cru_free holders[$];
    cru_check ahead[$];
  endclass

  class cru_hazard;
    int port;
    logic [39:0] address;
    longint transfer_cycle;
    cru_free holders[$];
  endclass

  class cru_error_event;
    longint unsigned word_address;
    longint cycle;
    bit write;
  endclass

  class cru_model;

    longint cycle;
    int errors;
    int error_limit = 200;

    // configuration as the unit holds it
    longint unsigned region_base;
    longint unsigned region_limit;
    longint unsigned tag_base;
    bit enable;

    // judging state
    bit armed;
    bit in_reset;
    bit traffic_blocked;
    longint blocked_from;
    bit exact_latency_phase;
    bit workload_phase;
    int response_bound = 6000;
    int ack_bound = 12000;
    int grant_bound = 12000;
    int empty_ack_bound = 64;

    // granule versions: bump counts by DRAM granule key
    int unsigned all_count[longint unsigned];
    int unsigned ok_count[longint unsigned];

    // DRAM and its error injection
    logic [127:0] storage[longint unsigned];
    int read_error_count[longint unsigned];
    logic [1:0] read_error_code[longint unsigned];
    int write_error_count[longint unsigned];
    logic [1:0] write_error_code[longint unsigned];
    bit written_word[longint unsigned];
    cru_error_event error_events[$];
    int read_latency_min = 2;
    int read_latency_max = 24;
    int write_latency_min = 2;
    int write_latency_max = 24;
    int read_latency_word[longint unsigned];
    longint read_hold_until[longint unsigned];
    int ready_percent = 80;
    int valid_delay_percent = 20;
    bit responses_held = 0;
    bit ready_in_reset = 0;
    longint axi_writes;
    longint axi_reads;
    int read_peak[BANKS];

    // traffic in flight
    cru_check checks[PORTS][256];
    int outstanding[PORTS];
    cru_free frees_by_id[256];
    cru_free active_frees[$];
    cru_free all_frees[$];
    cru_hazard hazards[HAZARD_PORTS][$];

    // counter expectations since the last main reset
    longint unsigned count_checks;
    longint unsigned count_revokes;
    longint unsigned count_unchecked;
    longint unsigned count_lookups;
    longint unsigned count_frees;
    longint unsigned count_read_errors;
    longint unsigned count_write_errors;
    longint unsigned holds_min;
    longint unsigned holds_max;
    longint unsigned misses_min;
    bit touched_words[longint unsigned];
    bit sticky_read_error;
    bit sticky_write_error;
    longint unsigned uncertain_granules;

    // workload figures
    longint window_start;
    longint window_end;
    longint window_hits;
    int max_hit_latency;
    longint workload_checks;

    // per-granule bounds and the last latency seen, for directed cases
    int response_limit[longint unsigned];
    int last_latency[longint unsigned];
    longint last_answer[longint unsigned];

    // port events that a directed case reads to confirm that it met its race:
    // AXI4 handshakes of the words it watches, and every write-hazard transfer
    // and grant by port
    bit watched_word[longint unsigned];
    longint read_address_cycle[longint unsigned];
    logic [3:0] read_address_id[longint unsigned];
    longint read_data_cycle[longint unsigned];
    longint write_address_cycle[longint unsigned];
    longint hazard_transfer_cycles[HAZARD_PORTS][$];
    longint hazard_grant_cycles[HAZARD_PORTS][$];

    function new();
      cycle = 0;
      errors = 0;
      window_start = 64'h7FFF_FFFF_FFFF_FFFF;
      window_end = 0;
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("BENCH ERROR cycle %0d: %s", cycle, message);
    endfunction

    function void note(string message);
      $display("cycle %0d: %s", cycle, message);
    endfunction

    // address mapping

    function bit in_region(longint unsigned word);
      return word >= region_base && word < region_limit;
    endfunction

    function longint unsigned key_offset();
      return ((tag_base - region_base) << 5) & 41'h1FF_FFFF_FFFF;
    endfunction

    function longint unsigned granule_key(longint unsigned granule);
      return (granule + key_offset()) & 41'h1FF_FFFF_FFFF;
    endfunction

    function longint unsigned key_word_address(longint unsigned key);
      return key >> 5;
    endfunction

    function longint unsigned word_address(longint unsigned word);
      return (tag_base + word - region_base) & 36'hF_FFFF_FFFF;
    endfunction

    function logic [127:0] dram_word(longint unsigned word_address);
      if (storage.exists(word_address)) return storage[word_address];
      return initial_word(word_address);
    endfunction

    function logic [3:0] initial_version(longint unsigned key);
      logic [127:0] data;
      data = initial_word(key >> 5);
      return data[(key & 31) * 4 +: 4];
    endfunction

    function int unsigned certain_bumps(longint unsigned key);
      if (ok_count.exists(key)) return ok_count[key];
      return 0;
    endfunction

    function int unsigned possible_bumps(longint unsigned key);
      if (all_count.exists(key)) return all_count[key];
      return 0;
    endfunction

    // the version that every check will see once nothing is pending
    function logic [3:0] settled_version(longint unsigned granule);
      longint unsigned key;
      key = granule_key(granule);
      return initial_version(key) + 4'(certain_bumps(key));
    endfunction

    function bit version_possible(longint unsigned key, logic [3:0] version);
      int low;
      int high;
      low = int'(certain_bumps(key));
      high = int'(possible_bumps(key));
      if (high < low) begin
        fail($sformatf("model: granule key 'h%0h has %0d certain but %0d possible bumps", key, low, high));
        return 0;
      end
      if (high - low >= 15) return 1;
      for (int k = low; k <= high; k++)
        if (4'(initial_version(key) + 4'(k)) == version) return 1;
      return 0;
    endfunction

    function bit version_other_possible(longint unsigned key, logic [3:0] version);
      int low;
      int high;
      low = int'(certain_bumps(key));
      high = int'(possible_bumps(key));
      if (high < low) begin
        fail($sformatf("model: granule key 'h%0h has %0d certain but %0d possible bumps", key, low, high));
        return 0;
      end
      if (high - low >= 15) return 1;
      for (int k = low; k <= high; k++)
        if (4'(initial_version(key) + 4'(k)) != version) return 1;
      return 0;
    endfunction

    function bit always_read_error(longint unsigned word_address);
      return read_error_count.exists(word_address) && read_error_count[word_address] < 0;
    endfunction

    function bit always_write_error(longint unsigned word_address);
      return write_error_count.exists(word_address) && write_error_count[word_address] < 0;
    endfunction

    function bit error_event_between(longint unsigned word_address, longint first, longint last);
      foreach (error_events[i])
        if (error_events[i].word_address == word_address && error_events[i].cycle >= first && error_events[i].cycle <= last)
          return 1;
      return 0;
    endfunction

    function bit granule_in_free(cru_free free, longint unsigned granule);
      return !free.empty && granule >= free.first_granule && granule < free.end_granule;
    endfunction

    function bit line_in_free(cru_free free, logic [39:0] address);
      longint unsigned first;
      first = longint'(address[39:6]) << 2;
      return !free.empty && first < free.end_granule && first + 4 > free.first_granule;
    endfunction

    // in Verilator 5.046 a method that updates a variable in a loop calling other
    // methods reads a stale value after the loop (and loses the update of a local),
    // so such results are kept in members and read by another method
    bit holder_found;
    int exact_granules;

    // pending frees that a request transferred now must wait for: a free is
    // pending two cycles after its transfer, and is compared with checks from
    // the cycle before and with write-hazard requests from that cycle on
    function void find_holders(longint unsigned granule, bit line, logic [39:0] address, ref cru_free holders[$]);
      holder_found = 0;
      foreach (active_frees[i]) begin
        if (line ? line_in_free(active_frees[i], address) : granule_in_free(active_frees[i], granule)) begin
          holder_found = 1;
          if (active_frees[i].transfer_cycle + (line ? 2 : 1) <= cycle) holders.push_back(active_frees[i]);
        end
      end
    endfunction

    // A check reaches the pending match two cycles after its transfer, unless
    // a check ahead of it on its port still waits in decode stage 2. Each
    // check ahead that was answered within 9 cycles of this transfer had left
    // that stage in time, since the last 8 stages take a cycle each.
    function bit reached_match_in_time(cru_check check);
      foreach (check.ahead[i])
        if (check.ahead[i].answer_cycle == 0 || check.ahead[i].answer_cycle > check.transfer_cycle + 9) return 0;
      return 1;
    endfunction

    // The hold result is registered the cycle after the match, so a check
    // there is surely held only by a free acknowledged four or more cycles
    // after its transfer. A free acknowledged sooner may have left the queue.
    function bit held_past_match(cru_check check);
      foreach (check.holders[i])
        if (check.holders[i].ack_cycle >= check.transfer_cycle + 4) return 1;
      return 0;
    endfunction

    // check port

    function string answer_name(bit revoke);
      string name;
      name = revoke ? "revoke" : "keep";
      return name;
    endfunction

    function bit check_id_busy(int port, bit [7:0] id);
      return checks[port][id] != null;
    endfunction

    // a check behind a possibly held one may reach the match only after the acknowledge
    function bit port_blocked(int port);
      if (outstanding[port] == 0) return 0;
      for (int i = 0; i < 256; i++)
        if (checks[port][i] != null && checks[port][i].may_hold) return 1;
      return 0;
    endfunction

    function void check_transfer(int port, bit [7:0] id, logic [127:0] cap, bit tag);
      cru_check check;
      logic [39:0] base;
      longint unsigned word;
      if (checks[port][id] != null) fail($sformatf("port %0d reused outstanding check ID %0d", port, id));
      check = new();
      check.port = port;
      check.id = id;
      check.cap = cap;
      check.tag = tag;
      check.transfer_cycle = cycle;
      check.color = cap[67:64];
      base = capability_base(cap);
      word = longint'(base[39:9]);
      check.granule = longint'(base[39:4]);
      check.lookup = tag && in_region(word);
      check.exact_latency = exact_latency_phase;
      check.workload = workload_phase;
      check.limit = response_limit.exists(check.granule) ? response_limit[check.granule] : 0;
      if (check.lookup) begin
        check.key = granule_key(check.granule);
        find_holders(check.granule, 0, '0, check.holders);
        check.may_hold = holder_found;
        if (!touched_words.exists(check.key >> 5)) begin
          touched_words[check.key >> 5] = 1;
          misses_min++;
        end
        check.must_hold = check.holders.size() > 0 && !port_blocked(port);
      end
      if (outstanding[port] != 0)
        for (int i = 0; i < 256; i++)
          if (checks[port][i] != null) check.ahead.push_back(checks[port][i]);
      checks[port][id] = check;
      outstanding[port]++;
    endfunction

    function void check_response(int port, bit [7:0] id, bit revoke);
      cru_check check;
      int latency;
      check = checks[port][id];
      if (check == null) begin
        fail($sformatf("port %0d answered ID %0d, which has no outstanding check", port, id));
        return;
      end
      checks[port][id] = null;
      outstanding[port]--;
      check.answer_cycle = cycle;
      check.must_hold &= reached_match_in_time(check);
      check.ahead.delete();
      // port register to port register: the input port register loads at the
      // transfer edge, and the output port register one edge before the bench samples it
      latency = int'(cycle - check.transfer_cycle) - 1;
      count_checks++;
      if (revoke) count_revokes++;
      if (latency < HIT_LATENCY)
        fail($sformatf("port %0d ID %0d answered %0d cycles after its transfer, before the %0d-cycle hit latency", port, id, latency, HIT_LATENCY));
      if (check.exact_latency && latency != HIT_LATENCY)
        fail($sformatf("port %0d ID %0d answered after %0d cycles without contention, not %0d", port, id, latency, HIT_LATENCY));
      last_latency[check.granule] = latency;
      last_answer[check.granule] = cycle;
      if (check.limit > 0 && latency > check.limit)
        fail($sformatf("port %0d ID %0d (granule 'h%0h) answered after %0d cycles, over its bound of %0d", port, id, check.granule, latency, check.limit));
      if (check.workload) begin
        workload_checks++;
        if (latency > max_hit_latency) max_hit_latency = latency;
      end
      if (cycle >= window_start && cycle <= window_end) window_hits++;
      if (!check.lookup) begin
        count_unchecked++;
        if (revoke) fail($sformatf("port %0d ID %0d answered revoke without lookup (tag %0d, granule 'h%0h outside the region or untagged)", port, id, check.tag, check.granule));
        return;
      end
      count_lookups++;
      if (check.may_hold) holds_max++;
      if (check.must_hold && held_past_match(check)) holds_min++;
      foreach (check.holders[i]) begin
        cru_free free;
        free = check.holders[i];
        if (free.state == FREE_PENDING || free.ack_cycle >= cycle)
          fail($sformatf("port %0d ID %0d (granule 'h%0h, transferred in cycle %0d, %s) answered before free %0d (ID %0d, granules 'h%0h to 'h%0h, transferred in cycle %0d%s) that holds it was acknowledged",
                         port, id, check.granule, check.transfer_cycle, answer_name(revoke), free.number, free.id, free.first_granule, free.end_granule - 1,
                         free.transfer_cycle, free.state == FREE_PENDING ? ", still pending" : $sformatf(", acknowledged in cycle %0d", free.ack_cycle)));
      end
      if (always_read_error(check.key >> 5)) begin
        if (!revoke) fail($sformatf("port %0d ID %0d kept a capability whose version word 'h%0h cannot be read", port, id, check.key >> 5));
        return;
      end
      if (revoke) begin
        if (!version_other_possible(check.key, check.color) && !error_event_between(check.key >> 5, check.transfer_cycle, cycle))
          fail($sformatf("port %0d ID %0d revoked granule 'h%0h color %0d, whose version can only be %0d (bumps %0d)",
                         port, id, check.granule, check.color, check.color, certain_bumps(check.key)));
      end else begin
        if (!version_possible(check.key, check.color))
          fail($sformatf("port %0d ID %0d kept granule 'h%0h color %0d, but its version lies in %0d + [%0d, %0d] mod 16",
                         port, id, check.granule, check.color, initial_version(check.key), certain_bumps(check.key), possible_bumps(check.key)));
      end
    endfunction

    // free port

    function bit free_id_busy(bit [7:0] id);
      return frees_by_id[id] != null;
    endfunction

    function longint unsigned clip_start(logic [39:0] base);
      longint unsigned start;
      start = longint'(base) >> 4;
      if (start < (region_base << 5)) start = region_base << 5;
      return start;
    endfunction

    function longint unsigned clip_end(logic [39:0] base, logic [39:0] length);
      longint unsigned finish;
      finish = (longint'(base) + longint'(length) + 15) >> 4;
      if (finish > (region_limit << 5)) finish = region_limit << 5;
      return finish;
    endfunction

    function void free_transfer(bit [7:0] id, logic [39:0] base, logic [39:0] length);
      cru_free free;
      if (frees_by_id[id] != null) fail($sformatf("free ID %0d reused while outstanding", id));
      free = new();
      free.id = id;
      free.base = base;
      free.length = length;
      free.transfer_cycle = cycle;
      free.state = FREE_PENDING;
      free.first_granule = clip_start(base);
      free.end_granule = clip_end(base, length);
      free.empty = length == 0 || free.end_granule <= free.first_granule;
      free.key_offset = key_offset();
      free.number = all_frees.size();
      frees_by_id[id] = free;
      all_frees.push_back(free);
      if (!free.empty) begin
        active_frees.push_back(free);
        mark_possible_holds(free);
        for (longint unsigned g = free.first_granule; g < free.end_granule; g++) begin
          longint unsigned key;
          key = (g + free.key_offset) & 41'h1FF_FFFF_FFFF;
          all_count[key] = possible_bumps(key) + 1;
          touched_words[key >> 5] = 1;
          if (always_write_error(key >> 5)) free.error_required = 1;
          if (always_read_error(key >> 5) && !written_word.exists(key >> 5)) free.error_required = 1;
        end
      end
    endfunction

    function void mark_possible_holds(cru_free free);
      for (int p = 0; p < PORTS; p++) begin
        if (outstanding[p] == 0) continue;
        for (int i = 0; i < 256; i++)
          if (checks[p][i] != null && checks[p][i].lookup && granule_in_free(free, checks[p][i].granule)) checks[p][i].may_hold = 1;
      end
    endfunction

    function void free_ack(bit [7:0] id, bit error);
      cru_free free;
      free = frees_by_id[id];
      if (free == null) begin
        fail($sformatf("free acknowledge with ID %0d, which has no outstanding free", id));
        return;
      end
      frees_by_id[id] = null;
      free.state = FREE_ACKED;
      free.ack_cycle = cycle;
      free.error = error;
      count_frees++;
      if (free.empty) begin
        if (error) fail($sformatf("empty free %0d (ID %0d) acknowledged with an error", free.number, id));
        if (cycle - free.transfer_cycle > empty_ack_bound)
          fail($sformatf("empty free %0d (ID %0d) took %0d cycles to be acknowledged", free.number, id, cycle - free.transfer_cycle));
        return;
      end
      foreach (active_frees[i])
        if (active_frees[i] == free) begin
          active_frees.delete(i);
          break;
        end
      if (free.error_required && !error)
        fail($sformatf("free %0d (ID %0d) touches a word whose DRAM access always fails, but was acknowledged without error", free.number, id));
      if (error && !free_has_error_word(free))
        fail($sformatf("free %0d (ID %0d) acknowledged with an error, but none of its DRAM accesses failed", free.number, id));
      for (longint unsigned g = free.first_granule; g < free.end_granule; g++) begin
        longint unsigned key;
        longint unsigned address;
        key = (g + free.key_offset) & 41'h1FF_FFFF_FFFF;
        address = key >> 5;
        if (error && error_word(address, free)) begin
          uncertain_granules++;
          continue;
        end
        ok_count[key] = certain_bumps(key) + 1;
        if (!version_possible(key, dram_version(key)))
          fail($sformatf("free %0d (ID %0d) acknowledged, but DRAM word 'h%0h granule %0d holds version %0d, not %0d + [%0d, %0d] mod 16",
                         free.number, id, address, key & 31, dram_version(key), initial_version(key), certain_bumps(key), possible_bumps(key)));
      end
    endfunction

    function bit error_word(longint unsigned address, cru_free free);
      return error_event_between(address, free.transfer_cycle, cycle) || always_write_error(address) || always_read_error(address);
    endfunction

    function bit free_has_error_word(cru_free free);
      for (longint unsigned g = free.first_granule; g < free.end_granule; g += 32 - (g & 31))
        if (error_word(((g + free.key_offset) & 41'h1FF_FFFF_FFFF) >> 5, free)) return 1;
      return 0;
    endfunction

    function logic [3:0] dram_version(longint unsigned key);
      logic [127:0] data;
      data = dram_word(key >> 5);
      return data[(key & 31) * 4 +: 4];
    endfunction

    // write-hazard ports

    function void hazard_transfer(int port, logic [39:0] address);
      cru_hazard hazard;
      hazard = new();
      hazard.port = port;
      hazard.address = address;
      hazard.transfer_cycle = cycle;
      find_holders(0, 1, address, hazard.holders);
      hazards[port].push_back(hazard);
      hazard_transfer_cycles[port].push_back(cycle);
    endfunction

    function void hazard_grant(int port);
      cru_hazard hazard;
      if (hazards[port].size() == 0) begin
        fail($sformatf("write-hazard port %0d granted with no request waiting", port));
        return;
      end
      hazard = hazards[port].pop_front();
      hazard_grant_cycles[port].push_back(cycle);
      if (cycle - hazard.transfer_cycle < 4)
        fail($sformatf("write-hazard port %0d granted line 'h%0h %0d cycles after its transfer", port, hazard.address[39:6], cycle - hazard.transfer_cycle));
      foreach (hazard.holders[i]) begin
        cru_free free;
        free = hazard.holders[i];
        if (free.state == FREE_PENDING || free.ack_cycle >= cycle)
          fail($sformatf("write-hazard port %0d granted line 'h%0h (transferred in cycle %0d) while free %0d (ID %0d, granules 'h%0h to 'h%0h, transferred in cycle %0d) is not acknowledged",
                         port, hazard.address[39:6], hazard.transfer_cycle, free.number, free.id, free.first_granule, free.end_granule - 1, free.transfer_cycle));
      end
    endfunction

    // DRAM side, called by the memory models

    function bit address_in_storage(longint unsigned word_address);
      longint unsigned first;
      first = tag_base;
      return word_address >= first && word_address < first + (region_limit - region_base);
    endfunction

    function bit word_has_pending_free(longint unsigned word_address);
      foreach (active_frees[i]) begin
        cru_free free;
        longint unsigned first;
        longint unsigned last;
        free = active_frees[i];
        first = ((free.first_granule + free.key_offset) & 41'h1FF_FFFF_FFFF) >> 5;
        last = ((free.end_granule - 1 + free.key_offset) & 41'h1FF_FFFF_FFFF) >> 5;
        if (word_address >= first && word_address <= last) return 1;
      end
      return 0;
    endfunction

    function void watch_word(longint unsigned word_address);
      watched_word[word_address] = 1;
      read_address_cycle.delete(word_address);
      read_address_id.delete(word_address);
      read_data_cycle.delete(word_address);
      write_address_cycle.delete(word_address);
    endfunction

    function void watched_read_address(longint unsigned word_address, logic [3:0] id);
      if (!watched_word.exists(word_address)) return;
      read_address_cycle[word_address] = cycle;
      read_address_id[word_address] = id;
    endfunction

    function void watched_read_data(longint unsigned word_address);
      if (watched_word.exists(word_address)) read_data_cycle[word_address] = cycle;
    endfunction

    function void watched_write_address(longint unsigned word_address);
      if (watched_word.exists(word_address)) write_address_cycle[word_address] = cycle;
    endfunction

    function void memory_write_address(int slice, longint unsigned word_address);
      axi_writes++;
      if (!address_in_storage(word_address))
        fail($sformatf("slice %0d wrote address 'h%0h, outside the tag storage", slice, word_address << 4));
      else if (!word_has_pending_free(word_address))
        fail($sformatf("slice %0d wrote word 'h%0h, which no pending free touches", slice, word_address));
    endfunction

    function logic [1:0] memory_write_response(longint unsigned word_address);
      if (write_error_count.exists(word_address) && write_error_count[word_address] != 0) begin
        if (write_error_count[word_address] > 0) write_error_count[word_address]--;
        return write_error_code[word_address];
      end
      return RESP_OKAY;
    endfunction

    function void memory_write_done(int slice, longint unsigned word_address, logic [127:0] data, logic [1:0] response);
      cru_error_event event_record;
      if (response != RESP_OKAY) begin
        count_write_errors++;
        sticky_write_error = 1;
        event_record = new();
        event_record.word_address = word_address;
        event_record.cycle = cycle;
        event_record.write = 1;
        error_events.push_back(event_record);
        return;
      end
      for (int n = 0; n < 32; n++) begin
        longint unsigned key;
        key = (word_address << 5) | longint'(n);
        if (!version_possible(key, data[n*4 +: 4]))
          fail($sformatf("slice %0d wrote word 'h%0h granule %0d with version %0d, but it must lie in %0d + [%0d, %0d] mod 16",
                         slice, word_address, n, data[n*4 +: 4], initial_version(key), certain_bumps(key), possible_bumps(key)));
      end
      storage[word_address] = data;
      written_word[word_address] = 1;
    endfunction

    function void memory_read_address(int slice, longint unsigned word_address);
      axi_reads++;
      if (!address_in_storage(word_address))
        fail($sformatf("slice %0d read address 'h%0h, outside the tag storage 'h%0h to 'h%0h", slice, word_address << 4, tag_base << 4, (tag_base + region_limit - region_base) << 4));
    endfunction

    function logic [1:0] memory_read_response(longint unsigned word_address);
      if (read_error_count.exists(word_address) && read_error_count[word_address] != 0) begin
        if (read_error_count[word_address] > 0) read_error_count[word_address]--;
        return read_error_code[word_address];
      end
      return RESP_OKAY;
    endfunction

    function void memory_read_done(int slice, longint unsigned word_address, logic [1:0] response);
      cru_error_event event_record;
      if (response == RESP_OKAY) return;
      count_read_errors++;
      sticky_read_error = 1;
      event_record = new();
      event_record.word_address = word_address;
      event_record.cycle = cycle;
      event_record.write = 0;
      error_events.push_back(event_record);
    endfunction

    // resets and configuration

    function void main_reset();
      int dropped_checks;
      int dropped_frees;
      dropped_checks = 0;
      dropped_frees = 0;
      for (int p = 0; p < PORTS; p++) begin
        for (int i = 0; i < 256; i++)
          if (checks[p][i] != null) begin
            checks[p][i] = null;
            dropped_checks++;
          end
        outstanding[p] = 0;
      end
      for (int i = 0; i < 256; i++)
        if (frees_by_id[i] != null) begin
          frees_by_id[i].state = FREE_LOST;
          frees_by_id[i] = null;
          dropped_frees++;
        end
      active_frees.delete();
      for (int h = 0; h < HAZARD_PORTS; h++) begin
        hazards[h].delete();
        hazard_transfer_cycles[h].delete();
        hazard_grant_cycles[h].delete();
      end
      region_base = 0;
      region_limit = 0;
      tag_base = 0;
      enable = 0;
      count_checks = 0;
      count_revokes = 0;
      count_unchecked = 0;
      count_lookups = 0;
      count_frees = 0;
      count_read_errors = 0;
      count_write_errors = 0;
      holds_min = 0;
      holds_max = 0;
      misses_min = 0;
      touched_words.delete();
      sticky_read_error = 0;
      sticky_write_error = 0;
      if (dropped_checks > 0 || dropped_frees > 0)
        note($sformatf("main reset dropped %0d checks and %0d frees in flight", dropped_checks, dropped_frees));
    endfunction

    function void tags_invalidated();
      touched_words.delete();
    endfunction

    function bit drained();
      for (int p = 0; p < PORTS; p++) if (outstanding[p] != 0) return 0;
      for (int h = 0; h < HAZARD_PORTS; h++) if (hazards[h].size() != 0) return 0;
      for (int i = 0; i < 256; i++) if (frees_by_id[i] != null) return 0;
      return 1;
    endfunction

    function void report_stuck();
      int shown;
      shown = 0;
      for (int p = 0; p < PORTS; p++)
        for (int i = 0; i < 256; i++)
          if (checks[p][i] != null && shown < 10) begin
            fail($sformatf("port %0d ID %0d (granule 'h%0h, transferred in cycle %0d) was never answered", p, i, checks[p][i].granule, checks[p][i].transfer_cycle));
            shown++;
          end
      for (int i = 0; i < 256; i++)
        if (frees_by_id[i] != null)
          fail($sformatf("free %0d (ID %0d, base 'h%0h, length %0d, transferred in cycle %0d) was never acknowledged",
                         frees_by_id[i].number, i, frees_by_id[i].base, frees_by_id[i].length, frees_by_id[i].transfer_cycle));
      for (int h = 0; h < HAZARD_PORTS; h++)
        for (int i = 0; i < hazards[h].size(); i++)
          fail($sformatf("write-hazard port %0d line 'h%0h (transferred in cycle %0d) was never granted", h, hazards[h][i].address[39:6], hazards[h][i].transfer_cycle));
    endfunction

    // bounds on every answer, checked now and then
    function void check_deadlines();
      for (int p = 0; p < PORTS; p++) begin
        if (outstanding[p] == 0) continue;
        for (int i = 0; i < 256; i++) begin
          cru_check check;
          longint start;
          check = checks[p][i];
          if (check == null) continue;
          start = check.transfer_cycle;
          foreach (check.holders[j])
            if (check.holders[j].state == FREE_PENDING) start = cycle;
            else if (check.holders[j].ack_cycle > start) start = check.holders[j].ack_cycle;
          if (cycle - start > response_bound) begin
            fail($sformatf("port %0d ID %0d (granule 'h%0h, transferred in cycle %0d) not answered within %0d cycles",
                           p, i, check.granule, check.transfer_cycle, response_bound));
            checks[p][i] = null;
            outstanding[p]--;
          end
        end
      end
      foreach (active_frees[i])
        if (cycle - active_frees[i].transfer_cycle > ack_bound) begin
          fail($sformatf("free %0d (ID %0d) not acknowledged within %0d cycles", active_frees[i].number, active_frees[i].id, ack_bound));
          active_frees[i].transfer_cycle = cycle;
        end
      for (int h = 0; h < HAZARD_PORTS; h++)
        if (hazards[h].size() > 0) begin
          cru_hazard hazard;
          longint start;
          hazard = hazards[h][0];
          start = hazard.transfer_cycle;
          foreach (hazard.holders[j])
            if (hazard.holders[j].state == FREE_PENDING) start = cycle;
            else if (hazard.holders[j].ack_cycle > start) start = hazard.holders[j].ack_cycle;
          if (cycle - start > grant_bound) begin
            fail($sformatf("write-hazard port %0d line 'h%0h not granted within %0d cycles", h, hazard.address[39:6], grant_bound));
            hazard.transfer_cycle = cycle;
            hazard.holders.delete();
          end
        end
    endfunction

    // DRAM tag storage at the end of a run
    function void check_dram();
      longint unsigned keys[$];
      longint unsigned addresses[$];
      longint unsigned key;
      exact_granules = 0;
      if (all_count.first(key))
        do keys.push_back(key);
        while (all_count.next(key));
      if (keys.size() != all_count.num()) fail($sformatf("model: DRAM check found %0d of %0d granules", keys.size(), all_count.num()));
      for (int i = 0; i < keys.size(); i++) begin
        logic [3:0] version;
        version = dram_version(keys[i]);
        if (certain_bumps(keys[i]) == possible_bumps(keys[i])) exact_granules++;
        if (!version_possible(keys[i], version))
          fail($sformatf("DRAM word 'h%0h granule %0d holds version %0d, expected %0d + [%0d, %0d] mod 16",
                         keys[i] >> 5, keys[i] & 31, version, initial_version(keys[i]), certain_bumps(keys[i]), possible_bumps(keys[i])));
      end
      if (storage.first(key))
        do addresses.push_back(key);
        while (storage.next(key));
      for (int i = 0; i < addresses.size(); i++)
        for (int n = 0; n < 32; n++) begin
          key = (addresses[i] << 5) | longint'(n);
          if (!all_count.exists(key) && dram_version(key) != initial_version(key))
            fail($sformatf("DRAM word 'h%0h granule %0d changed, but no free covered it", addresses[i], n));
        end
      report_dram(keys.size(), addresses.size());
    endfunction

    function void report_dram(int granules, int words);
      note($sformatf("DRAM check: %0d bumped granules, %0d of them exact, %0d words written, %0d uncertain after errors",
                     granules, exact_granules, words, uncertain_granules));
    endfunction

  endclass

  typedef struct {
    logic [127:0] cap;
    logic tag;
  } check_item_t;

  typedef struct {
    logic [39:0] base;
    logic [39:0] length;
  } free_item_t;

  // stimulus waiting at each port
  class cru_traffic;
    check_item_t checks[PORTS][$];
    free_item_t frees[$];
    logic [39:0] hazards[HAZARD_PORTS][$];
    bit check_presenting[PORTS];
    bit free_presenting;
    bit hazard_presenting[HAZARD_PORTS];
    bit enabled;
    int idle_percent;

    function void push_check(int port, logic [127:0] cap, logic tag);
      check_item_t item;
      item.cap = cap;
      item.tag = tag;
      checks[port].push_back(item);
    endfunction

    function void push_free(logic [39:0] base, logic [39:0] length);
      free_item_t item;
      item.base = base;
      item.length = length;
      frees.push_back(item);
    endfunction

    function void push_hazard(int port, logic [39:0] address);
      hazards[port].push_back(address);
    endfunction

    function bit busy();
      for (int p = 0; p < PORTS; p++) if (check_presenting[p] || checks[p].size() > 0) return 1;
      for (int h = 0; h < HAZARD_PORTS; h++) if (hazard_presenting[h] || hazards[h].size() > 0) return 1;
      return free_presenting || frees.size() > 0;
    endfunction

    function void flush();
      for (int p = 0; p < PORTS; p++) checks[p].delete();
      for (int h = 0; h < HAZARD_PORTS; h++) hazards[h].delete();
      frees.delete();
    endfunction
  endclass

  cru_model model;
  cru_traffic traffic;

endpackage
