`timescale 1ns / 1ps

module cru_order_smoke_tb;

  import cru_pkg::*;

  localparam int REGION_BASE = 'h400;
  localparam int REGION_WORDS = 'h800;
  localparam int HIT_LATENCY = 10;
  localparam int BANK_DELAY = 4;
  localparam int MISS_BOUND = 24;
  localparam int HOT_BOUND = 80;
  localparam int LINE_BITS = ADDR_BITS - 6;

  typedef enum int {
    PHASE_RESET,
    PHASE_THROUGHPUT,
    PHASE_MIX,
    PHASE_STARVE,
    PHASE_HOLD,
    PHASE_EPOCH,
    PHASE_HOT,
    PHASE_FULL,
    PHASE_DRAIN
  } phase_t;

  typedef struct {
    int     accept;
    longint granule;
    int     color;
    bit     lookup;
    bit     quiet;
    bit     sent;
    bit     held;
    int     sent_cycle;
    bit     epoch;
    bit     answered;
    bit     hit;
    bit     revoke;
    int     miss_cycle;
  } check_t;

  typedef struct {
    longint start;
    longint finish;
    bit     empty;
    longint next_word;
    longint last_word;
    int     words;
    int     dones;
    bit     error;
    int     transfer;
    int     pending_cycle;
  } free_t;

  typedef struct {
    int  port;
    int  id;
    bit  epoch;
    int  ready;
    int  rel;
    int  nibble;
    int  color;
  } waiter_t;

  typedef struct {
    int slot;
    int id;
    bit error;
    int ready;
  } done_t;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #0.357 clk = !clk;

  // partition ports
  logic [ORDER_SCAN_CHAINS-1:0]      scan_out;
  logic [PORTS-1:0]                  chk_valid = '0;
  logic [PORTS-1:0]                  chk_ready;
  logic [PORTS*CAP_BITS-1:0]         chk_cap = '0;
  logic [PORTS-1:0]                  chk_tag = '0;
  logic [PORTS*ID_BITS-1:0]          chk_id = '0;
  logic [PORTS-1:0]                  chk_rsp_valid;
  logic [PORTS*ID_BITS-1:0]          chk_rsp_id;
  logic [PORTS-1:0]                  chk_rsp_revoke;
  logic                              free_valid = 1'b0;
  logic                              free_ready;
  logic [ADDR_BITS-1:0]              free_base = '0;
  logic [ADDR_BITS-1:0]              free_len = '0;
  logic [ID_BITS-1:0]                free_id = '0;
  logic                              free_ack_valid;
  logic [ID_BITS-1:0]                free_ack_id;
  logic                              free_ack_error;
  logic [HAZARD_PORTS-1:0]           whz_valid = '0;
  logic [HAZARD_PORTS-1:0]           whz_ready;
  logic [HAZARD_PORTS*ADDR_BITS-1:0] whz_addr = '0;
  logic [HAZARD_PORTS-1:0]           whz_grant;
  logic                              cfg_enable = 1'b0;
  logic [PORTS-1:0]                  lane_valid;
  logic [PORTS*SET_BITS-1:0]         lane_set;
  logic [PORTS*TAG_BITS-1:0]         lane_tag;
  logic [PORTS*NIBBLE_BITS-1:0]      lane_nibble;
  logic [PORTS*COLOR_BITS-1:0]       lane_color;
  logic [PORTS*ID_BITS-1:0]          lane_id;
  logic [PORTS-1:0]                  lane_epoch;
  logic [SET_BITS-1:0]               seq_set;
  logic [TAG_BITS-1:0]               seq_tag;
  logic [MASK_BITS-1:0]              seq_mask;
  logic [SLOT_BITS-1:0]              seq_slot;
  logic [BANKS-1:0]                  grant_valid;
  logic [BANKS*SOURCE_BITS-1:0]      grant_source;
  logic [BANKS-1:0]                  bank_ready = '0;
  logic [BANKS-1:0]                  bank_hit_valid = '0;
  logic [BANKS-1:0]                  bank_hit_revoke = '0;
  logic [BANKS*2-1:0]                bank_credit = '0;
  logic [BANKS-1:0]                  bank_miss_valid = '0;
  logic [BANKS*PORT_BITS-1:0]        bank_miss_port = '0;
  logic [BANKS*ID_BITS-1:0]          bank_miss_id = '0;
  logic [BANKS-1:0]                  bank_miss_epoch = '0;
  logic [BANKS-1:0]                  bank_miss_revoke = '0;
  logic [BANKS-1:0]                  bank_done_valid = '0;
  logic [BANKS*SLOT_BITS-1:0]        bank_done_slot = '0;
  logic [BANKS-1:0]                  bank_done_error = '0;
  logic [BANKS-1:0]                  bank_fill_req = '0;
  logic [BANKS-1:0]                  bank_miss_credit;
  logic                              status_idle;
  logic [PORTS-1:0]                  evt_check;
  logic [PORTS-1:0]                  evt_revoke;
  logic [PORTS-1:0]                  evt_unchecked;
  logic [PORTS-1:0]                  evt_hold;
  logic                              evt_free_ack;

  cru_order dut (
    .clk(clk),
    .rst(rst),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .chk_valid(chk_valid),
    .chk_ready(chk_ready),
    .chk_cap(chk_cap),
    .chk_tag(chk_tag),
    .chk_id(chk_id),
    .chk_rsp_valid(chk_rsp_valid),
    .chk_rsp_id(chk_rsp_id),
    .chk_rsp_revoke(chk_rsp_revoke),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_base(free_base),
    .free_len(free_len),
    .free_id(free_id),
    .free_ack_valid(free_ack_valid),
    .free_ack_id(free_ack_id),
    .free_ack_error(free_ack_error),
    .whz_valid(whz_valid),
    .whz_ready(whz_ready),
    .whz_addr(whz_addr),
    .whz_grant(whz_grant),
    .cfg_enable(cfg_enable),
    .cfg_region_base(WORD_BITS'(REGION_BASE)),
    .cfg_region_limit(WORD_BITS'(REGION_BASE + REGION_WORDS)),
    .lane_valid(lane_valid),
    .lane_set(lane_set),
    .lane_tag(lane_tag),
    .lane_nibble(lane_nibble),
    .lane_color(lane_color),
    .lane_id(lane_id),
    .lane_epoch(lane_epoch),
    .seq_set(seq_set),
    .seq_tag(seq_tag),
    .seq_mask(seq_mask),
    .seq_slot(seq_slot),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .bank_ready(bank_ready),
    .bank_hit_valid(bank_hit_valid),
    .bank_hit_revoke(bank_hit_revoke),
    .bank_credit(bank_credit),
    .bank_miss_valid(bank_miss_valid),
    .bank_miss_port(bank_miss_port),
    .bank_miss_id(bank_miss_id),
    .bank_miss_epoch(bank_miss_epoch),
    .bank_miss_revoke(bank_miss_revoke),
    .bank_done_valid(bank_done_valid),
    .bank_done_slot(bank_done_slot),
    .bank_done_error(bank_done_error),
    .bank_fill_req(bank_fill_req),
    .bank_miss_credit(bank_miss_credit),
    .status_idle(status_idle),
    .evt_check(evt_check),
    .evt_revoke(evt_revoke),
    .evt_unchecked(evt_unchecked),
    .evt_hold(evt_hold),
    .evt_free_ack(evt_free_ack)
  );

  // bench state
  phase_t phase = PHASE_RESET;
  int     cycle = 0;
  int     errors = 0;

  check_t checks [int];
  bit     id_busy [PORTS][256];
  bit     offer_valid [PORTS];
  int     offer_id [PORTS];
  check_t offer_check [PORTS];
  free_t  frees [int];
  bit     free_offer = 1'b0;
  bit     free_pair = 1'b0;
  logic [ADDR_BITS-1:0] offer_base;
  logic [ADDR_BITS-1:0] offer_len;
  logic [ID_BITS-1:0]   offer_free_id;
  int     free_next_id = 0;
  int     hazard_line_queue [HAZARD_PORTS][$];
  int     hazard_time_queue [HAZARD_PORTS][$];
  bit     hazard_offer [HAZARD_PORTS];

  // bank stub state
  logic [127:0] memory [int];
  waiter_t      waiters [BANKS][$];
  done_t        dones [BANKS][$];
  int           sched_hit [int];
  int           sched_revoke [int];
  int           credit_owed [BANKS];
  int           wait_outstanding [BANKS];
  int           writeback_outstanding [BANKS];
  int           miss_credits [BANKS];
  bit           fill_outstanding [BANKS];
  int           last_rmw [BANKS];

  // pending snapshot of the previous cycle
  bit     prev_valid [PENDING_ENTRIES];
  longint prev_start [PENDING_ENTRIES];
  longint prev_end [PENDING_ENTRIES];

  // rates per phase, in percent
  int check_rate;
  int miss_rate;
  int free_rate;
  int hazard_rate;
  int fill_rate;
  int error_rate;
  int done_min;
  int done_max;
  int miss_min = 2;
  int miss_max = 30;

  // figures
  int     window_hits = 0;
  int     window_start = 0;
  int     window_cycles = 0;
  int     max_miss_delay = 0;
  int     responses = 0;
  int     hits_seen = 0;
  int     misses_seen = 0;
  int     unchecked_seen = 0;
  int     acks_seen = 0;
  int     error_acks_seen = 0;
  int     bumps_seen = 0;
  int     fills_seen = 0;
  int     holds_seen = 0;
  int     hazard_grants_seen = 0;
  int     ready_low_cycles = 0;
  int     hold_keeps = 0;
  longint edge_frees [10][2] = '{
    '{REGION_BASE * 512 - 16, 16},
    '{REGION_BASE * 512 - 16, 17},
    '{REGION_BASE * 512 - 1, 1},
    '{REGION_BASE * 512 - 4096, 4097},
    '{(REGION_BASE + REGION_WORDS) * 512 - 16, 16},
    '{(REGION_BASE + REGION_WORDS) * 512 - 16, 17},
    '{(REGION_BASE + REGION_WORDS) * 512 - 1, 1},
    '{(REGION_BASE + REGION_WORDS) * 512, 5000},
    '{REGION_BASE * 512 + 3, 0},
    '{REGION_BASE * 512 - 100, (REGION_WORDS + 1) * 512}
  };
  int     held_checks = 0;
  int     max_hot_latency = 0;
  logic [127:0] hold_words [16];

  function automatic void fail(string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    errors++;
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end
  endfunction

  function automatic logic [127:0] initial_word(int rel);
    logic [31:0] hash;
    hash = 32'(rel) * 32'h9E37_79B1;
    return {hash, ~hash, hash ^ 32'h5A5A_5A5A, hash + 32'd7};
  endfunction

  function automatic logic [127:0] read_word(int rel);
    return memory.exists(rel) ? memory[rel] : initial_word(rel);
  endfunction

  function automatic int version(longint granule);
    logic [127:0] word;
    word = read_word(int'(granule / 32) - REGION_BASE);
    return int'(word[(granule % 32) * 4 +: 4]);
  endfunction

  function automatic logic [31:0] word_mask(longint word, longint start, longint finish);
    logic [31:0] mask;
    for (int n = 0; n < 32; n++) begin
      mask[n] = (word * 32 + n >= start) && (word * 32 + n < finish);
    end
    return mask;
  endfunction

  function automatic bit in_pending(longint granule);
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      if (prev_valid[i] && granule >= prev_start[i] && granule < prev_end[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit line_pending(longint line);
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      if (prev_valid[i] && prev_start[i] < line * 4 + 4 && prev_end[i] > line * 4) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // a check with E = 0 and B = A[13:0], whose rebuilt base is A
  function automatic logic [127:0] capability(longint granule, int color);
    logic [127:0] cap;
    logic [39:0] address;
    cap = {$urandom, $urandom, $urandom, $urandom};
    address = {granule[35:0], 4'($urandom_range(15))};
    cap[39:0] = address;
    cap[67:64] = 4'(color);
    cap[73:68] = 6'd0;
    cap[87:74] = address[13:0];
    return cap;
  endfunction

  function automatic longint pick_granule(int p);
    longint word;
    case (phase)
      PHASE_THROUGHPUT, PHASE_STARVE: begin
        word = REGION_BASE + 8 * $urandom_range(REGION_WORDS / 8 - 1) + (p + cycle) % 8;
      end
      PHASE_HOLD: begin
        word = REGION_BASE + 'h100 + $urandom_range(15);
      end
      PHASE_HOT: begin
        word = REGION_BASE + 8 * $urandom_range(REGION_WORDS / 8 - 1) + 3;
      end
      default: begin
        if (chance(8)) begin
          word = chance(50) ? REGION_BASE - 1 - $urandom_range(50) : REGION_BASE + REGION_WORDS + $urandom_range(50);
        end else begin
          word = REGION_BASE + $urandom_range(REGION_WORDS - 1);
        end
      end
    endcase
    return word * 32 + $urandom_range(31);
  endfunction

  // bank stub: operations seen at the grant registers
  task automatic bank_requests();
    int sources [BANKS];
    for (int b = 0; b < BANKS; b++) begin
      sources[b] = -1;
      if (grant_valid[b]) begin
        sources[b] = int'(grant_source[b*SOURCE_BITS +: SOURCE_BITS]);
        if (cycle == last_rmw[b] + 3) begin
          fail($sformatf("bank %0d granted in the slot reserved for its read-modify-write", b));
        end
      end
    end

    for (int p = 0; p < PORTS; p++) begin
      int granted;
      granted = 0;
      for (int b = 0; b < BANKS; b++) begin
        if (sources[b] == p) begin
          granted++;
        end
      end
      if (lane_valid[p] && granted != 1) begin
        fail($sformatf("lane %0d sent with %0d grants", p, granted));
      end
    end

    for (int b = 0; b < BANKS; b++) begin
      if (sources[b] >= 0 && sources[b] < PORTS && lane_valid[sources[b]]) begin
        bank_check(b, sources[b]);
      end else if (sources[b] == int'(SOURCE_SEQUENCER)) begin
        bank_bump(b);
      end else if (sources[b] == int'(SOURCE_FILL)) begin
        if (!fill_outstanding[b]) begin
          fail($sformatf("fill granted to bank %0d without a request", b));
        end
        if (cycle <= last_rmw[b] + 3) begin
          fail($sformatf("fill to bank %0d within three cycles of a read-modify-write", b));
        end
        fill_outstanding[b] = 1'b0;
        last_rmw[b] = cycle;
        fills_seen++;
      end else if (sources[b] > int'(SOURCE_FILL)) begin
        fail($sformatf("bank %0d granted to source %0d", b, sources[b]));
      end
    end
  endtask

  task automatic bank_check(int b, int p);
    int key;
    int rel;
    int line;
    key = p * 256 + int'(lane_id[p*ID_BITS +: ID_BITS]);
    if (!checks.exists(key)) begin
      fail($sformatf("lane %0d sent unknown id %0d", p, key % 256));
      return;
    end
    if (!checks[key].lookup) begin
      fail($sformatf("lane %0d sent id %0d that needs no lookup", p, key % 256));
      return;
    end
    if (checks[key].sent) begin
      fail($sformatf("lane %0d sent id %0d again, first in cycle %0d", p, key % 256, checks[key].sent_cycle));
      return;
    end
    if (in_pending(checks[key].granule)) begin
      fail($sformatf("lane %0d sent id %0d inside a pending range", p, key % 256));
    end
    if (phase == PHASE_HOLD) begin
      if (version(checks[key].granule) != checks[key].color) begin
        fail($sformatf("lane %0d id %0d was looked up before its free was applied", p, key % 256));
      end else begin
        hold_keeps++;
      end
    end
    rel = int'(checks[key].granule / 32) - REGION_BASE;
    line = rel / BANKS;
    if (rel % BANKS != b || int'(lane_set[p*SET_BITS +: SET_BITS]) != line % 256 ||
        int'(lane_tag[p*TAG_BITS +: TAG_BITS]) != line / 256 ||
        int'(lane_nibble[p*NIBBLE_BITS +: NIBBLE_BITS]) != int'(checks[key].granule % 32) ||
        int'(lane_color[p*COLOR_BITS +: COLOR_BITS]) != checks[key].color) begin
      fail($sformatf("lane %0d id %0d reached bank %0d with wrong fields", p, key % 256, b));
    end
    checks[key].sent = 1'b1;
    checks[key].sent_cycle = cycle;
    checks[key].epoch = lane_epoch[p];
    wait_outstanding[b]++;
    if (wait_outstanding[b] > WAIT_CREDITS) begin
      fail($sformatf("bank %0d has more than %0d waiting operations", b, WAIT_CREDITS));
    end
    if (chance(miss_rate) && !(phase == PHASE_STARVE && p != 0)) begin
      waiters[b].push_back('{port: p, id: key % 256, epoch: lane_epoch[p],
                             ready: cycle + BANK_DELAY + $urandom_range(miss_min, miss_max), rel: rel,
                             nibble: int'(checks[key].granule % 32), color: checks[key].color});
    end else begin
      checks[key].hit = 1'b1;
      checks[key].answered = 1'b1;
      checks[key].revoke = version(checks[key].granule) != checks[key].color;
      sched_hit[(cycle + BANK_DELAY) * BANKS + b] = 1;
      sched_revoke[(cycle + BANK_DELAY) * BANKS + b] = int'(checks[key].revoke);
    end
  endtask

  task automatic bank_bump(int b);
    int slot;
    int id;
    longint word;
    logic [127:0] data;
    bit error;
    slot = int'(seq_slot);
    id = int'(dut.u_free.entry_id[slot]);
    word = REGION_BASE + ((longint'(seq_tag) << SET_BITS) + longint'(seq_set)) * BANKS + b;
    bumps_seen++;
    if (cycle <= last_rmw[b] + 3) begin
      fail($sformatf("bump to bank %0d within three cycles of a read-modify-write", b));
    end
    last_rmw[b] = cycle;
    if (!frees.exists(id)) begin
      fail($sformatf("bump for slot %0d of unknown free %0d", slot, id));
      return;
    end
    if (frees[id].pending_cycle < 0) begin
      fail($sformatf("bump of free %0d before it was pending", id));
    end
    if (word != frees[id].next_word || word > frees[id].last_word ||
        seq_mask != word_mask(word, frees[id].start, frees[id].finish)) begin
      fail($sformatf("free %0d bumped word %0h mask %h, expected word %0h mask %h", id, word, seq_mask,
                     frees[id].next_word, word_mask(frees[id].next_word, frees[id].start, frees[id].finish)));
    end
    frees[id].next_word = word + 1;
    data = read_word(int'(word) - REGION_BASE);
    for (int n = 0; n < 32; n++) begin
      if (seq_mask[n]) begin
        data[n*4 +: 4] = data[n*4 +: 4] + 4'd1;
      end
    end
    memory[int'(word) - REGION_BASE] = data;
    wait_outstanding[b]++;
    writeback_outstanding[b]++;
    if (writeback_outstanding[b] > WRITEBACK_CREDITS) begin
      fail($sformatf("bank %0d has more than %0d bumps in its writeback buffer", b, WRITEBACK_CREDITS));
    end
    sched_hit[(cycle + BANK_DELAY) * BANKS + b] = 2;
    error = chance(error_rate);
    frees[id].error |= error;
    dones[b].push_back('{slot: slot, id: id, error: error,
                         ready: cycle + BANK_DELAY + $urandom_range(done_min, done_max)});
  endtask

  // bank stub: responses driven for this cycle
  task automatic bank_responses();
    logic [BANKS-1:0] hit_valid;
    logic [BANKS-1:0] hit_revoke;
    logic [BANKS-1:0] miss_valid;
    logic [BANKS-1:0] done_valid;
    logic [BANKS-1:0] fill_req;
    hit_valid = '0;
    hit_revoke = '0;
    miss_valid = '0;
    done_valid = '0;
    fill_req = '0;
    for (int b = 0; b < BANKS; b++) begin
      int key;
      int credit;
      key = cycle * BANKS + b;
      if (sched_hit.exists(key)) begin
        if (sched_hit[key] == 1) begin
          hit_valid[b] = 1'b1;
          hit_revoke[b] = sched_revoke[key] != 0;
          sched_revoke.delete(key);
        end
        credit_owed[b]++;
        sched_hit.delete(key);
      end

      if (miss_credits[b] > 0) begin
        foreach (waiters[b][w]) begin
          if (waiters[b][w].ready <= cycle) begin
            int check_key;
            check_key = waiters[b][w].port * 256 + waiters[b][w].id;
            miss_valid[b] = 1'b1;
            bank_miss_port[b*PORT_BITS +: PORT_BITS] = PORT_BITS'(waiters[b][w].port);
            bank_miss_id[b*ID_BITS +: ID_BITS] = ID_BITS'(waiters[b][w].id);
            bank_miss_epoch[b] = waiters[b][w].epoch;
            bank_miss_revoke[b] = version(checks[check_key].granule) != waiters[b][w].color;
            checks[check_key].answered = 1'b1;
            checks[check_key].revoke = bank_miss_revoke[b];
            checks[check_key].miss_cycle = cycle;
            miss_credits[b]--;
            credit_owed[b]++;
            waiters[b].delete(w);
            break;
          end
        end
      end

      foreach (dones[b][d]) begin
        if (dones[b][d].ready <= cycle && (d == 0 || chance(50))) begin
          done_valid[b] = 1'b1;
          bank_done_slot[b*SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(dones[b][d].slot);
          bank_done_error[b] = dones[b][d].error;
          if (frees.exists(dones[b][d].id)) begin
            frees[dones[b][d].id].dones++;
          end
          writeback_outstanding[b]--;
          dones[b].delete(d);
          break;
        end
      end

      if (!fill_outstanding[b] && bank_ready[b] && chance(fill_rate)) begin
        fill_req[b] = 1'b1;
        fill_outstanding[b] = 1'b1;
      end

      credit = credit_owed[b] > 2 ? 2 : credit_owed[b];
      credit_owed[b] -= credit;
      wait_outstanding[b] -= credit;
      bank_credit[b*2 +: 2] = 2'(credit);
    end
    bank_hit_valid = hit_valid;
    bank_hit_revoke = hit_revoke;
    bank_miss_valid = miss_valid;
    bank_done_valid = done_valid;
    bank_fill_req = fill_req;
  endtask

  // responses at the check ports
  task automatic port_responses();
    for (int p = 0; p < PORTS; p++) begin
      int key;
      if (!chk_rsp_valid[p]) begin
        continue;
      end
      key = p * 256 + int'(chk_rsp_id[p*ID_BITS +: ID_BITS]);
      responses++;
      if (!checks.exists(key)) begin
        fail($sformatf("port %0d answered unknown id %0d", p, key % 256));
        continue;
      end
      if (!checks[key].lookup) begin
        unchecked_seen++;
        if (chk_rsp_revoke[p] || cycle - checks[key].accept < HIT_LATENCY || checks[key].sent ||
            (checks[key].quiet && cycle - checks[key].accept != HIT_LATENCY)) begin
          fail($sformatf("port %0d id %0d without lookup: revoke %0b latency %0d", p, key % 256,
                         chk_rsp_revoke[p], cycle - checks[key].accept));
        end
      end else if (!checks[key].answered) begin
        fail($sformatf("port %0d answered id %0d before its bank did", p, key % 256));
      end else begin
        if (chk_rsp_revoke[p] != checks[key].revoke) begin
          fail($sformatf("port %0d id %0d answered revoke %0b, bank said %0b", p, key % 256,
                         chk_rsp_revoke[p], checks[key].revoke));
        end
        if (checks[key].hit) begin
          hits_seen++;
          if (cycle != checks[key].sent_cycle + 6) begin
            fail($sformatf("port %0d id %0d hit answered %0d cycles after its send", p, key % 256,
                           cycle - checks[key].sent_cycle));
          end
          if (cycle - checks[key].accept < HIT_LATENCY ||
              (checks[key].quiet && cycle - checks[key].accept != HIT_LATENCY)) begin
            fail($sformatf("port %0d id %0d hit latency %0d", p, key % 256, cycle - checks[key].accept));
          end
          if (phase == PHASE_THROUGHPUT && cycle >= window_start && cycle < window_start + window_cycles) begin
            window_hits++;
          end
        end else begin
          misses_seen++;
          if (cycle - checks[key].miss_cycle > max_miss_delay) begin
            max_miss_delay = cycle - checks[key].miss_cycle;
          end
          if (cycle - checks[key].miss_cycle > MISS_BOUND) begin
            fail($sformatf("port %0d id %0d miss response waited %0d cycles", p, key % 256,
                           cycle - checks[key].miss_cycle));
          end
        end
      end
      if (phase == PHASE_HOT) begin
        if (cycle - checks[key].accept > max_hot_latency) begin
          max_hot_latency = cycle - checks[key].accept;
        end
        if (cycle - checks[key].accept > HOT_BOUND) begin
          fail($sformatf("port %0d id %0d waited %0d cycles for a shared bank", p, key % 256,
                         cycle - checks[key].accept));
        end
      end
      if (evt_check[p] !== 1'b1 || evt_revoke[p] !== chk_rsp_revoke[p] ||
          evt_unchecked[p] !== !checks[key].lookup) begin
        fail($sformatf("port %0d events disagree with the response", p));
      end
      checks.delete(key);
      id_busy[p][key % 256] = 1'b0;
    end
  endtask

  task automatic free_acks();
    int id;
    if (!free_ack_valid) begin
      return;
    end
    id = int'(free_ack_id);
    acks_seen++;
    if (!frees.exists(id)) begin
      fail($sformatf("acknowledge of unknown free %0d", id));
      return;
    end
    if (!frees[id].empty && (frees[id].next_word != frees[id].last_word + 1 || frees[id].dones != frees[id].words)) begin
      fail($sformatf("free %0d acknowledged after %0d of %0d words done", id, frees[id].dones, frees[id].words));
    end
    if (free_ack_error != frees[id].error) begin
      fail($sformatf("free %0d acknowledged with error %0b", id, free_ack_error));
    end
    error_acks_seen += int'(free_ack_error);
    if (frees[id].empty == (frees[id].pending_cycle >= 0)) begin
      fail($sformatf("free %0d: empty %0b, pending from %0d", id, frees[id].empty, frees[id].pending_cycle));
    end
    foreach (checks[key]) begin
      if (checks[key].sent && !frees[id].empty && checks[key].sent_cycle <= frees[id].pending_cycle) begin
        fail($sformatf("free %0d acknowledged before check %0d of port %0d, sent ahead of it", id,
                       key % 256, key / 256));
      end
    end
    if (!evt_free_ack) begin
      fail("acknowledge without its event");
    end
    frees.delete(id);
  endtask

  task automatic hazard_grants();
    for (int h = 0; h < HAZARD_PORTS; h++) begin
      if (whz_grant[h]) begin
        hazard_grants_seen++;
        if (hazard_line_queue[h].size() == 0) begin
          fail($sformatf("hazard port %0d granted with nothing accepted", h));
          continue;
        end
        if (line_pending(hazard_line_queue[h][0])) begin
          fail($sformatf("hazard port %0d granted line %0h inside a pending range", h, hazard_line_queue[h][0]));
        end
        if (cycle - hazard_time_queue[h][0] < 2) begin
          fail($sformatf("hazard port %0d granted %0d cycles after its transfer", h, cycle - hazard_time_queue[h][0]));
        end
        void'(hazard_line_queue[h].pop_front());
        void'(hazard_time_queue[h].pop_front());
      end
    end
  endtask

  task automatic watch_pending();
    for (int i = 0; i < PENDING_ENTRIES; i++) begin
      bit valid;
      longint start;
      longint finish;
      valid = dut.pending_valid[i];
      start = longint'(dut.pending_start[i*(GRANULE_BITS+1) +: GRANULE_BITS+1]);
      finish = longint'(dut.pending_end[i*(GRANULE_BITS+1) +: GRANULE_BITS+1]);
      if (valid && !prev_valid[i]) begin
        int id;
        id = int'(dut.u_free.entry_id[i]);
        if (!frees.exists(id) || frees[id].start != start || frees[id].finish != finish) begin
          fail($sformatf("entry %0d became pending with a range that no free %0d has", i, id));
        end else begin
          frees[id].pending_cycle = cycle;
          if (cycle != frees[id].transfer + 3) begin
            fail($sformatf("free %0d pending %0d cycles after its transfer", id, cycle - frees[id].transfer));
          end
        end
      end
      prev_valid[i] = valid;
      prev_start[i] = start;
      prev_end[i] = finish;
    end
  endtask

  task automatic watch_holds();
    for (int p = 0; p < PORTS; p++) begin
      int key;
      key = p * 256 + int'(dut.s2_id[p*ID_BITS +: ID_BITS]);
      if (dut.s2_valid[p] && dut.s2_lookup[p] && checks.exists(key)) begin
        if (!checks[key].held && in_pending(checks[key].granule)) begin
          checks[key].held = 1'b1;
          held_checks++;
        end
      end
    end
  endtask

  // idle is registered, so it may lag by a cycle but never covers anything
  // accepted before this cycle
  task automatic watch_idle();
    int accepted_frees;
    accepted_frees = 0;
    foreach (frees[id]) begin
      if (frees[id].transfer >= 0) begin
        accepted_frees++;
      end
    end
    if (status_idle && (checks.num() != 0 || accepted_frees != 0 || hazard_line_queue[0].size() != 0 ||
                        hazard_line_queue[1].size() != 0)) begin
      fail($sformatf("idle with %0d checks, %0d frees and %0d hazard requests outstanding", checks.num(),
                     accepted_frees, hazard_line_queue[0].size() + hazard_line_queue[1].size()));
    end
  endtask

  // traffic driven for this cycle
  task automatic drive_checks();
    for (int p = 0; p < PORTS; p++) begin
      if (!offer_valid[p] && cfg_enable && chance(check_rate) && !(phase == PHASE_STARVE && p != 0)) begin
        int id;
        check_t check;
        id = $urandom_range(255);
        while (id_busy[p][id]) begin
          id = (id + 1) % 256;
        end
        check.granule = pick_granule(p);
        check.color = chance(60) ? version(check.granule) : $urandom_range(15);
        if (phase == PHASE_HOLD) begin
          check.color = (int'(hold_words[int'(check.granule / 32) - REGION_BASE - 'h100][(check.granule % 32) * 4 +: 4]) + 1) % 16;
        end
        chk_tag[p] = !chance(phase == PHASE_MIX ? 8 : 0);
        check.lookup = chk_tag[p] && check.granule / 32 >= REGION_BASE &&
                       check.granule / 32 < REGION_BASE + REGION_WORDS;
        check.sent = 1'b0;
        check.held = 1'b0;
        check.answered = 1'b0;
        check.hit = 1'b0;
        check.miss_cycle = 0;
        offer_valid[p] = 1'b1;
        offer_id[p] = id;
        offer_check[p] = check;
        id_busy[p][id] = 1'b1;
        chk_cap[p*CAP_BITS +: CAP_BITS] = capability(check.granule, check.color);
        chk_id[p*ID_BITS +: ID_BITS] = ID_BITS'(id);
      end
      chk_valid[p] = offer_valid[p];
      if (offer_valid[p] && chk_ready[p]) begin
        offer_check[p].accept = cycle;
        offer_check[p].quiet = phase == PHASE_THROUGHPUT;
        checks[p * 256 + offer_id[p]] = offer_check[p];
        offer_valid[p] = 1'b0;
      end
    end
  endtask

  task automatic drive_free(longint base, longint length);
    longint start;
    longint finish;
    longint region_start;
    longint region_end;
    free_t entry;
    start = base >> 4;
    finish = (base + length + 15) >> 4;
    region_start = longint'(REGION_BASE) * 32;
    region_end = longint'(REGION_BASE + REGION_WORDS) * 32;
    entry.start = start > region_start ? start : region_start;
    entry.finish = finish < region_end ? finish : region_end;
    entry.empty = entry.finish <= entry.start || length == 0;
    entry.next_word = entry.start / 32;
    entry.last_word = (entry.finish - 1) / 32;
    entry.words = entry.empty ? 0 : int'(entry.last_word - entry.next_word + 1);
    entry.dones = 0;
    entry.error = 1'b0;
    entry.pending_cycle = -1;
    entry.transfer = -1;
    while (frees.exists(free_next_id)) begin
      free_next_id = (free_next_id + 1) % 256;
    end
    frees[free_next_id] = entry;
    offer_base = ADDR_BITS'(base);
    offer_len = ADDR_BITS'(length);
    offer_free_id = ID_BITS'(free_next_id);
    free_next_id = (free_next_id + 1) % 256;
    free_offer = 1'b1;
  endtask

  task automatic drive_frees();
    if (!free_offer && cfg_enable && (chance(free_rate) || free_pair) && frees.num() < 200 &&
        phase == PHASE_EPOCH) begin
      free_pair = !free_pair && chance(50);
      drive_free(longint'(REGION_BASE) * 512 + $urandom_range(0, REGION_WORDS * 512 - 1), 1);
    end else if (!free_offer && cfg_enable && chance(free_rate) && frees.num() < 200) begin
      longint base;
      longint length;
      case ($urandom_range(5))
        0: length = 0;
        1: length = $urandom_range(1, 15);
        2: length = $urandom_range(1, phase == PHASE_FULL ? 600 : 40000);
        default: length = $urandom_range(1, phase == PHASE_FULL ? 600 : 3000);
      endcase
      case ($urandom_range(7))
        0: base = longint'(REGION_BASE) * 512 - $urandom_range(1, 2000);
        1: base = longint'(REGION_BASE + REGION_WORDS) * 512 - $urandom_range(1, 2000);
        2: base = longint'(REGION_BASE + REGION_WORDS) * 512 + $urandom_range(0, 2000);
        default: base = longint'(REGION_BASE) * 512 + $urandom_range(0, REGION_WORDS * 512 - 1);
      endcase
      drive_free(base, length);
    end
    // the port changes only here, half a cycle away from the edge
    free_valid = free_offer;
    free_base = offer_base;
    free_len = offer_len;
    free_id = offer_free_id;
    if (free_offer && free_ready) begin
      frees[int'(free_id)].transfer = cycle;
      free_offer = 1'b0;
    end
    if (!free_ready) begin
      ready_low_cycles++;
    end
  endtask

  task automatic drive_hazards();
    for (int h = 0; h < HAZARD_PORTS; h++) begin
      if (!hazard_offer[h] && whz_ready[h] && cfg_enable && chance(hazard_rate)) begin
        longint line;
        line = (longint'(REGION_BASE) * 512 + $urandom_range(REGION_WORDS * 512 - 1)) / 64;
        whz_addr[h*ADDR_BITS +: ADDR_BITS] = {line[LINE_BITS-1:0], 6'($urandom_range(63))};
        hazard_offer[h] = 1'b1;
      end
      whz_valid[h] = hazard_offer[h];
      if (hazard_offer[h] && whz_ready[h]) begin
        hazard_line_queue[h].push_back(int'(whz_addr[h*ADDR_BITS + 6 +: LINE_BITS]));
        hazard_time_queue[h].push_back(cycle);
        hazard_offer[h] = 1'b0;
      end
    end
  endtask

  // one bench step a cycle, half a period after the edge
  always @(negedge clk) begin
    cycle++;
    if (phase != PHASE_RESET) begin
      if ($isunknown({chk_ready, chk_rsp_valid, free_ready, free_ack_valid, whz_ready, whz_grant, lane_valid,
                      grant_valid, bank_miss_credit, status_idle, evt_check, evt_revoke, evt_unchecked, evt_hold,
                      evt_free_ack})) begin
        fail("a control output is unknown after reset");
      end
      port_responses();
      free_acks();
      hazard_grants();
      for (int b = 0; b < BANKS; b++) begin
        if (bank_miss_credit[b]) begin
          miss_credits[b]++;
          if (miss_credits[b] > MISS_RESPONSE_CREDITS) begin
            fail($sformatf("bank %0d got back more than %0d miss-response credits", b, MISS_RESPONSE_CREDITS));
          end
        end
      end
      bank_requests();
      holds_seen += $countones(evt_hold);
      watch_pending();
      watch_holds();
      bank_responses();
      watch_idle();
      drive_checks();
      drive_frees();
      drive_hazards();
    end
  end

  task automatic set_rates(int checks_in, int misses, int frees_in, int hazards, int fills, int write_errors,
                           int first_done, int last_done);
    check_rate = checks_in;
    miss_rate = misses;
    free_rate = frees_in;
    hazard_rate = hazards;
    fill_rate = fills;
    error_rate = write_errors;
    done_min = first_done;
    done_max = last_done;
  endtask

  task automatic wait_quiet(int limit);
    int start;
    start = cycle;
    while ((checks.num() != 0 || frees.num() != 0 || free_offer ||
            hazard_line_queue[0].size() != 0 || hazard_line_queue[1].size() != 0 ||
            hazard_offer[0] || hazard_offer[1]) && cycle - start < limit) begin
      @(posedge clk);
    end
    if (cycle - start >= limit) begin
      fail($sformatf("still busy after %0d cycles: %0d checks, %0d frees", limit, checks.num(), frees.num()));
      foreach (checks[key]) begin
        $display("  port %0d id %0d accepted %0d lookup %0b sent %0b answered %0b hit %0b", key / 256, key % 256,
                 checks[key].accept, checks[key].lookup, checks[key].sent, checks[key].answered, checks[key].hit);
      end
    end
  endtask

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      miss_credits[b] = MISS_RESPONSE_CREDITS;
      last_rmw[b] = -10;
      credit_owed[b] = 0;
      wait_outstanding[b] = 0;
      writeback_outstanding[b] = 0;
      fill_outstanding[b] = 1'b0;
    end
    for (int p = 0; p < PORTS; p++) begin
      offer_valid[p] = 1'b0;
    end
    set_rates(0, 0, 0, 0, 0, 0, 2, 30);

    repeat (10) @(posedge clk);
    rst = 1'b0;
    phase = PHASE_MIX;
    repeat (20) @(posedge clk);
    if (chk_ready !== '0 || free_ready !== 1'b0 || whz_ready !== '0) begin
      fail("ports ready before the banks are");
    end
    bank_ready = '1;
    repeat (4) @(posedge clk);
    if (chk_ready !== '0) begin
      fail("check ports ready before the enable");
    end
    cfg_enable = 1'b1;

    // full-rate hits on distinct banks
    phase = PHASE_THROUGHPUT;
    set_rates(100, 0, 0, 0, 0, 0, 2, 30);
    window_start = cycle + 30;
    window_cycles = 200;
    repeat (260) @(posedge clk);
    set_rates(0, 0, 0, 0, 0, 0, 2, 30);
    wait_quiet(200);

    // frees at the region's edges
    phase = PHASE_MIX;
    foreach (edge_frees[f]) begin
      drive_free(edge_frees[f][0], edge_frees[f][1]);
      while (free_offer) begin
        @(posedge clk);
      end
    end
    wait_quiet(6000);

    // random traffic with misses, fills, frees, hazards and write errors
    set_rates(60, 20, 3, 8, 2, 5, 2, 40);
    repeat (4000) @(posedge clk);
    set_rates(0, 20, 0, 0, 2, 5, 2, 40);
    wait_quiet(3000);

    // misses under full-rate hits on one port
    phase = PHASE_STARVE;
    set_rates(100, 10, 0, 0, 1, 0, 2, 30);
    repeat (1500) @(posedge clk);
    set_rates(0, 10, 0, 0, 0, 0, 2, 30);
    wait_quiet(500);

    // checks that wait for a free and see its new versions
    phase = PHASE_HOLD;
    set_rates(0, 0, 0, 0, 0, 0, 60, 80);
    for (int w = 0; w < 16; w++) begin
      hold_words[w] = read_word('h100 + w);
    end
    drive_free(longint'(REGION_BASE + 'h100) * 512, 16 * 512);
    while (frees.num() != 0 && frees[offer_free_id].pending_cycle < 0) begin
      @(posedge clk);
    end
    set_rates(50, 0, 0, 0, 0, 0, 60, 80);
    repeat (40) @(posedge clk);
    set_rates(0, 0, 0, 0, 0, 0, 60, 80);
    wait_quiet(1000);

    // long misses sent just before a free becomes pending, with quick writes
    phase = PHASE_EPOCH;
    set_rates(100, 50, 15, 0, 0, 0, 0, 2);
    miss_min = 40;
    miss_max = 60;
    repeat (1500) @(posedge clk);
    set_rates(0, 50, 0, 0, 0, 0, 0, 2);
    wait_quiet(1000);
    miss_min = 2;
    miss_max = 30;

    // bursts of missing checks around the cycle in which a free becomes
    // pending, from a drained start
    set_rates(0, 100, 0, 0, 0, 0, 0, 2);
    miss_min = 30;
    miss_max = 40;
    for (int burst = 0; burst < 60; burst++) begin
      int lead;
      if (burst % 2 == 0) begin
        lead = $urandom_range(0, 6);
        check_rate = 70;
        repeat (lead) @(posedge clk);
        drive_free(longint'(REGION_BASE) * 512 + $urandom_range(0, REGION_WORDS * 512 - 1), 1);
        repeat (6 - lead) @(posedge clk);
        check_rate = 0;
      end else begin
        // the first free flips the epoch over the burst, and the second,
        // which cannot flip it back, must still wait for the burst
        check_rate = 70;
        repeat (6) @(posedge clk);
        check_rate = 0;
        repeat (8) @(posedge clk);
        drive_free(longint'(REGION_BASE) * 512 + $urandom_range(0, REGION_WORDS * 512 - 1), 1);
        repeat ($urandom_range(4, 8)) @(posedge clk);
        while (free_offer) begin
          @(posedge clk);
        end
        drive_free(longint'(REGION_BASE) * 512 + $urandom_range(0, REGION_WORDS * 512 - 1), 1);
      end
      wait_quiet(500);
    end
    miss_min = 2;
    miss_max = 30;

    // every port on one bank
    phase = PHASE_HOT;
    set_rates(100, 0, 0, 0, 0, 0, 2, 30);
    repeat (600) @(posedge clk);
    set_rates(0, 0, 0, 0, 0, 0, 2, 30);
    wait_quiet(500);

    // slow writebacks fill the pending queue
    phase = PHASE_FULL;
    set_rates(0, 0, 100, 0, 0, 0, 150, 300);
    ready_low_cycles = 0;
    repeat (200) @(posedge clk);
    set_rates(0, 0, 0, 0, 0, 0, 150, 300);
    wait_quiet(5000);
    if (ready_low_cycles == 0) begin
      fail("the pending queue never filled");
    end

    // lone hazard requests on a quiet unit
    phase = PHASE_DRAIN;
    set_rates(0, 0, 0, 3, 0, 0, 2, 30);
    repeat (600) @(posedge clk);
    set_rates(0, 0, 0, 0, 0, 0, 2, 30);
    wait_quiet(100);
    repeat (20) @(posedge clk);
    if (status_idle !== 1'b1) begin
      fail("not idle at the end");
    end
    if (holds_seen != held_checks) begin
      fail($sformatf("%0d hold events for %0d held checks", holds_seen, held_checks));
    end
    for (int b = 0; b < BANKS; b++) begin
      if (dut.u_arbiter.wait_credits[b] != WAIT_CREDITS || dut.u_arbiter.writeback_credits[b] != WRITEBACK_CREDITS) begin
        fail($sformatf("bank %0d ends with %0d waiting and %0d writeback credits at home", b,
                       dut.u_arbiter.wait_credits[b], dut.u_arbiter.writeback_credits[b]));
      end
      if (wait_outstanding[b] != 0 || writeback_outstanding[b] != 0 || miss_credits[b] != MISS_RESPONSE_CREDITS) begin
        fail($sformatf("bank %0d ends with %0d waiting, %0d writebacks, %0d miss credits", b,
                       wait_outstanding[b], writeback_outstanding[b], miss_credits[b]));
      end
    end

    $display("responses %0d: hits %0d, misses %0d, without lookup %0d", responses, hits_seen, misses_seen,
             unchecked_seen);
    $display("frees acknowledged %0d (%0d with error), bumps %0d, fills %0d, holds %0d, hazard grants %0d",
             acks_seen, error_acks_seen, bumps_seen, fills_seen, holds_seen, hazard_grants_seen);
    $display("longest wait of a miss response %0d cycles, held checks that saw the new version %0d",
             max_miss_delay, hold_keeps);
    $display("longest latency on a shared bank %0d cycles", max_hot_latency);
    $display("FIGURE hits_per_bank_cycle %0.3f", real'(window_hits) / real'(BANKS * window_cycles));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
