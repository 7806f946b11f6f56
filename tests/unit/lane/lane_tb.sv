module lane_tb;

  import cru_pkg::*;

  localparam int RANDOM_CHECKS = 4000;
  localparam int EDGE_CHECKS = 400;
  localparam int STREAM_CYCLES = 500;

  typedef struct {
    logic                 lookup;
    logic [BANK_BITS-1:0] bank;
    logic [7:0]           set;
    logic [20:0]          tag;
    logic [4:0]           nibble;
    logic [3:0]           color;
    logic [7:0]           id;
    logic [35:0]          granule;
    longint               accepted;
  } expected_t;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         chk_valid = 1'b0;
  logic         chk_ready;
  logic [127:0] chk_cap = '0;
  logic         chk_tag = 1'b0;
  logic [7:0]   chk_id = '0;
  logic         accept_enable = 1'b0;
  logic [30:0]  cfg_region_base = '0;
  logic [30:0]  cfg_region_limit = '0;
  logic         s2_valid;
  logic         s2_lookup;
  logic [BANK_BITS-1:0] s2_bank;
  logic [7:0]   s2_set;
  logic [20:0]  s2_tag;
  logic [4:0]   s2_nibble;
  logic [3:0]   s2_color;
  logic [7:0]   s2_id;
  logic [35:0]  s2_granule;
  logic [4*36-1:0] s2_next_granule;
  logic         s2_load;
  logic         s2_advance = 1'b0;

  cru_lane dut (.*);

  always #5 clk = !clk;

  initial begin
    #5000000;
    $fatal(1, "time-out");
  end

  // reference base rebuild, written from the capability format
  function automatic logic [39:0] reference_base(logic [127:0] cap);
    longint address;
    longint exponent;
    longint mantissa;
    longint middle;
    longint reference;
    longint correction;
    longint base;
    address = longint'(cap[39:0]);
    exponent = longint'(cap[73:68]);
    if (exponent > 26) begin
      exponent = 26;
    end
    mantissa = longint'(cap[87:74]);
    middle = (address >> exponent) % (64'd1 << 14);
    reference = ((mantissa >> 11) - 1) & 7;
    correction = longint'((middle >> 11) < reference) - longint'((mantissa >> 11) < reference);
    base = (((address >> (exponent + 14)) + correction) << (exponent + 14)) + (mantissa << exponent);
    return base[39:0];
  endfunction

  function automatic expected_t reference_check(logic [127:0] cap, logic tag, logic [7:0] id);
    expected_t result;
    logic [39:0] base;
    logic [30:0] word;
    logic [30:0] relative;
    longint line;
    base = reference_base(cap);
    word = base[39:9];
    relative = word - cfg_region_base;
    line = longint'(relative) / BANKS;
    result.lookup = tag && (word >= cfg_region_base) && (word < cfg_region_limit);
    result.bank = BANK_BITS'(longint'(relative) % BANKS);
    result.set = line[7:0];
    result.tag = line[28:8];
    result.nibble = base[8:4];
    result.color = cap[67:64];
    result.id = id;
    result.granule = base[39:4];
    result.accepted = 0;
    return result;
  endfunction

  // stimulus: the capability of the next check
  int  exponent_mode;
  int  region_edge_mode;

  function automatic logic [127:0] random_cap();
    logic [127:0] cap;
    logic [5:0]   exponent;
    cap = {$urandom(), $urandom(), $urandom(), $urandom()};
    case (exponent_mode)
      0: exponent = 6'd0;
      1: exponent = 6'd14;
      2: exponent = 6'd26;
      3: exponent = 6'(27 + $urandom_range(36));
      default: exponent = 6'($urandom_range(63));
    endcase
    cap[73:68] = exponent;
    return cap;
  endfunction

  // with E = 0 and B equal to address bits 13:0 the base is the address
  function automatic logic [127:0] cap_at_word(logic [30:0] word);
    logic [127:0] cap;
    cap = {$urandom(), $urandom(), $urandom(), $urandom()};
    cap[39:9] = word;
    cap[73:68] = 6'd0;
    cap[87:74] = cap[13:0];
    return cap;
  endfunction

  function automatic logic [30:0] edge_word();
    case ($urandom_range(3))
      0: return cfg_region_base - 31'd1;
      1: return cfg_region_base;
      2: return cfg_region_limit - 31'd1;
      default: return cfg_region_limit;
    endcase
  endfunction

  // scoreboard
  int offer_percent = 100;
  int advance_percent = 100;
  int checks_to_offer = 0;
  expected_t expected [$];
  longint    cycle = 0;
  int        accepted_count = 0;
  int        retired_count = 0;
  int        errors = 0;
  bit        strict_latency = 1'b0;
  bit        edge_checks = 1'b0;
  bit        measure = 1'b0;
  longint    first_accept = -1;
  longint    last_accept = -1;
  int        ready_low_cycles = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (measure && first_accept >= 0 && checks_to_offer > 0 && !chk_ready) begin
      ready_low_cycles++;
    end
    if (!rst && chk_valid && chk_ready) begin
      expected_t entry;
      entry = reference_check(chk_cap, chk_tag, chk_id);
      entry.accepted = cycle;
      expected.push_back(entry);
      if (measure) begin
        if (first_accept < 0) first_accept = cycle;
        last_accept = cycle;
      end
      accepted_count <= accepted_count + 1;
    end
    if (!rst && s2_valid && s2_advance) begin
      expected_t entry;
      if (expected.size() == 0) begin
        $error("stage 2 holds a check that was never accepted (id %0d)", s2_id);
        errors++;
      end else begin
        entry = expected.pop_front();
        if ({s2_lookup, s2_bank, s2_set, s2_tag, s2_nibble, s2_color, s2_id, s2_granule} !==
            {entry.lookup, entry.bank, entry.set, entry.tag, entry.nibble, entry.color, entry.id, entry.granule}) begin
          $error("check id %0d: got lookup %b bank %0d set %h tag %h nibble %h color %h granule %h, expected lookup %b bank %0d set %h tag %h nibble %h color %h granule %h",
                 s2_id, s2_lookup, s2_bank, s2_set, s2_tag, s2_nibble, s2_color, s2_granule,
                 entry.lookup, entry.bank, entry.set, entry.tag, entry.nibble, entry.color, entry.granule);
          errors++;
        end
        if (strict_latency && cycle - entry.accepted != 3) begin
          $error("check id %0d accepted in cycle %0d is in stage 2 in cycle %0d", s2_id, entry.accepted, cycle);
          errors++;
        end
      end
      retired_count <= retired_count + 1;
    end
  end

  // the next granule of every copy is the one that stage 2 takes
  logic            loaded = 1'b0;
  logic [4*36-1:0] loaded_granule;
  int              next_checks = 0;

  always @(posedge clk) begin
    if (!rst && loaded && s2_valid) begin
      next_checks++;
      for (int c = 0; c < 4; c++) begin
        if (loaded_granule[c*36 +: 36] !== s2_granule) begin
          $error("next granule copy %0d was %h, stage 2 took %h", c, loaded_granule[c*36 +: 36], s2_granule);
          errors++;
        end
      end
    end
    if (!rst && s2_load !== (!s2_valid || s2_advance)) begin
      $error("s2_load %b with stage 2 valid %b and advance %b", s2_load, s2_valid, s2_advance);
      errors++;
    end
    loaded <= s2_load;
    loaded_granule <= s2_next_granule;
  end

  // source: holds valid and payload until the transfer

  task automatic next_payload();
    if (edge_checks) begin
      chk_cap = cap_at_word(edge_word());
    end else begin
      chk_cap = random_cap();
    end
    chk_tag = ($urandom_range(9) != 0);
    chk_id = 8'($urandom());
  endtask

  always @(posedge clk) begin
    #1;
    if (chk_valid && chk_ready) begin
      chk_valid = 1'b0;
      checks_to_offer--;
    end
    if (!chk_valid && checks_to_offer > 0 && $urandom_range(99) < offer_percent) begin
      next_payload();
      chk_valid = 1'b1;
    end
    s2_advance = ($urandom_range(99) < advance_percent);
  end

  task automatic run_checks(int count, int offer, int advance);
    offer_percent = offer;
    advance_percent = advance;
    checks_to_offer = count;
    wait (checks_to_offer == 0);
    advance_percent = 100;
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d accepted checks never left stage 2", expected.size());
      errors++;
      expected.delete();
    end
  endtask

  task automatic random_region();
    cfg_region_base = 31'($urandom());
    cfg_region_limit = cfg_region_base + 31'($urandom_range(1, 32'h7fff_ffff));
    if (cfg_region_limit < cfg_region_base) begin
      cfg_region_limit = 31'h7fff_ffff;
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    if (chk_ready !== 1'b0) begin
      $error("chk_ready is not low in reset");
      errors++;
    end
    #1;
    rst = 1'b0;
    @(posedge clk);
    if (chk_ready !== 1'b0) begin
      $error("chk_ready is high without accept_enable");
      errors++;
    end
    #1;
    accept_enable = 1'b1;
    cfg_region_base = 31'h0000_1000;
    cfg_region_limit = 31'h4000_0000;

    // base rebuild for each exponent class, without and with stalls
    for (int mode = 0; mode < 5; mode++) begin
      exponent_mode = mode;
      random_region();
      run_checks(RANDOM_CHECKS / 5, 100, 100);
      run_checks(RANDOM_CHECKS / 5, 70, 40);
    end

    // region edges
    edge_checks = 1'b1;
    for (int round = 0; round < 4; round++) begin
      random_region();
      run_checks(EDGE_CHECKS / 4, 80, 60);
    end
    cfg_region_base = 31'd0;
    cfg_region_limit = 31'h7fff_ffff;
    run_checks(EDGE_CHECKS / 4, 100, 100);
    edge_checks = 1'b0;

    // throughput and latency without stalls
    exponent_mode = 4;
    random_region();
    strict_latency = 1'b1;
    measure = 1'b1;
    run_checks(STREAM_CYCLES, 100, 100);
    measure = 1'b0;
    strict_latency = 1'b0;
    if (last_accept - first_accept + 1 != STREAM_CYCLES || ready_low_cycles != 0) begin
      $error("stream: %0d checks in %0d cycles, ready low in %0d", STREAM_CYCLES, last_accept - first_accept + 1, ready_low_cycles);
      errors++;
    end

    // a long stall fills the lane, and ready falls
    checks_to_offer = 20;
    offer_percent = 100;
    advance_percent = 0;
    repeat (30) @(posedge clk);
    if (chk_ready !== 1'b0 || expected.size() != 5) begin
      $error("long stall: ready %b with %0d checks in the lane, expected 0 with 5", chk_ready, expected.size());
      errors++;
    end
    advance_percent = 100;
    wait (checks_to_offer == 0);
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d checks lost after the long stall", expected.size());
      errors++;
    end

    // reset in mid-traffic drops the checks in flight
    checks_to_offer = 300;
    offer_percent = 100;
    advance_percent = 50;
    repeat (20) @(posedge clk);
    #1;
    rst = 1'b1;
    @(posedge clk);
    #1;
    expected.delete();
    repeat (2) @(posedge clk);
    if (chk_ready !== 1'b0 || s2_valid !== 1'b0) begin
      $error("reset: ready %b, stage 2 valid %b", chk_ready, s2_valid);
      errors++;
    end
    #1;
    rst = 1'b0;
    wait (checks_to_offer == 0);
    advance_percent = 100;
    repeat (10) @(posedge clk);
    if (expected.size() != 0) begin
      $error("%0d checks lost after the reset", expected.size());
      errors++;
    end

    // accept_enable low closes the port
    #1;
    accept_enable = 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (chk_ready !== 1'b0) begin
      $error("chk_ready stays high after accept_enable falls");
      errors++;
    end

    $display("lane: %0d checks accepted, %0d left stage 2, %0d next granules, %0d errors", accepted_count, retired_count, next_checks, errors);
    if (errors != 0 || next_checks == 0) begin
      $fatal(1, "lane test failed");
    end
    $finish;
  end

endmodule
