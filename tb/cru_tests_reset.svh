  // clock edges in ps, and the APB bus as the reset runs judge it
  longint clk_rise_ps = 0;
  longint pclk_rise_ps = 0;
  longint pclk_edges = 0;
  longint apb_setup_edge = -1;
  longint apb_done_edge = -1;
  longint main_fall_edge = 0;
  longint main_rise_edge = 0;
  longint apb_fall_edge = 0;
  longint apb_rise_edge = 0;
  longint main_rise_cycle = 0;

  // $realtime is read into a variable first, because inside an expression
  // it comes in whole ns under Verilator 5.046.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic longint clk_period_ps();
    return longint'(period_ns * 1000.0);
  endfunction

  function automatic longint main_minimum_ps();
    longint by_clk;
    by_clk = 64 * clk_period_ps();
    return by_clk > 40000 ? by_clk : 40000;
  endfunction

  function automatic longint apb_minimum_ps();
    longint by_clk;
    by_clk = 4 * clk_period_ps();
    return by_clk > 40000 ? by_clk : 40000;
  endfunction

  always @(posedge clk) clk_rise_ps = now_ps();

  always @(posedge pclk) begin
    pclk_edges++;
    pclk_rise_ps = now_ps();
    if (apb_psel === 1'b1 && apb_penable === 1'b0) apb_setup_edge = pclk_edges;
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) apb_done_edge = pclk_edges;
  end

  // edges are counted before the event, so the first pclk edge after it is the count plus one
  always @(negedge rst_n) main_fall_edge = pclk_edges;
  always @(negedge presetn) apb_fall_edge = pclk_edges;
  always @(posedge rst_n) begin
    main_rise_edge = pclk_edges;
    main_rise_cycle = cycle;
  end
  always @(posedge presetn) apb_rise_edge = pclk_edges;

  task automatic wait_until_ps(longint at);
    if (at > now_ps()) #(real'(at - now_ps()) / 1000.0);
  endtask

  // A release point lies 0.3 clk periods before a rising clk edge and 1 to 4 ns
  // after a rising pclk edge. A port driven on the falling clk edge before it,
  // and an APB access started right after it, are then taken on the first edge
  // of each clock after the release.
  function automatic longint release_point(longint earliest);
    longint period;
    longint early_by;
    longint edge_count;
    longint at;
    longint phase;
    period = clk_period_ps();
    early_by = period * 3 / 10;
    edge_count = (earliest + early_by - clk_rise_ps + period - 1) / period;
    forever begin
      at = clk_rise_ps + edge_count * period - early_by;
      phase = (at - pclk_rise_ps) % 10000;
      if (at >= earliest && phase >= 1000 && phase <= 4000) return at;
      edge_count++;
    end
  endfunction

  // The resets fall together and each rises after exactly its minimum length,
  // or the main reset after main_length, so the main reset, which is never
  // shorter, rises at release.
  task automatic minimum_resets(bit main, bit apb, longint release_at, longint main_length = 0);
    longint fall;
    if (main_length < main_minimum_ps()) main_length = main_minimum_ps();
    fall = release_at - (main ? main_length : apb_minimum_ps());
    wait_until_ps(fall);
    if (main) rst_n = 0;
    if (apb) presetn = 0;
    if (main && apb) begin
      wait_until_ps(fall + apb_minimum_ps());
      presetn = 1;
    end
    wait_until_ps(release_at);
    if (main) rst_n = 1;
    else presetn = 1;
  endtask

  task automatic minimum_resets_now(bit main, bit apb);
    minimum_resets(main, apb, now_ps() + (main ? main_minimum_ps() : apb_minimum_ps()));
  endtask

  // the first pclk edge on which an access started now can take its setup phase
  function automatic longint next_setup_edge();
    return pclk_edges + (pclk ? 1 : 2);
  endfunction

  // register values as the bench expects them to read
  logic [31:0] region_low_expected = '0;
  logic [31:0] limit_low_expected = '0;

  function automatic bit read_value_right(logic [11:0] address, logic [31:0] data, bit before_reset);
    case (address)
      REG_ID: return data === ID_VALUE;
      REG_CTRL: return data === (before_reset ? 32'h1 : 32'h0);
      REG_REGION_BASE_LO: return data === (before_reset ? REGION_BASE[31:0] : region_low_expected);
      REG_REGION_LIMIT_LO: return data === (before_reset ? REGION_LIMIT[31:0] : 32'h0);
      default: return 1;
    endcase
  endfunction

  // a word of the region that the unit is configured with, whatever the model holds
  function automatic longint unsigned configured_word(int bank, int set, int tag_index);
    return longint'(REGION_BASE[39:9]) + (longint'(tag_index) << 11) + (longint'(set) << 3) + longint'(bank);
  endfunction

  // every register as a main reset leaves it
  task automatic expect_reset_values(string when, logic [31:0] region_low = 32'h0);
    logic [31:0] data;
    logic [11:0] cleared[$];
    apb_expect(REG_REGION_BASE_LO, region_low, $sformatf("REGION_BASE_LO %s", when));
    cleared = '{REG_CTRL, REG_REGION_BASE_HI, REG_REGION_LIMIT_LO, REG_REGION_LIMIT_HI, REG_TAG_BASE_LO, REG_TAG_BASE_HI,
                REG_CHECKS, REG_REVOKES, REG_UNCHECKED, REG_MISSES, REG_HOLDS, REG_FREES, REG_READ_ERRORS, REG_WRITE_ERRORS};
    foreach (cleared[i]) apb_expect(cleared[i], 32'h0, $sformatf("register 'h%03h %s", cleared[i], when));
    apb_read(REG_STATUS, data);
    if (data[3:2] !== 2'b00 || data[31:4] !== 28'h0) model.fail($sformatf("STATUS reads 'h%08h %s", data, when));
    apb_expect(REG_ID, ID_VALUE, $sformatf("ID %s", when));
  endtask

  // APB accesses across a main reset

  typedef struct {
    longint setup;
    longint done;
    bit write;
    logic [11:0] address;
    logic [31:0] data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
  } apb_record_t;

  int apb_normal_after_rise = 0;
  longint apb_first_normal_edge = 0;
  longint apb_loop_start = 0;

  // Judges one access against the main reset, and the APB reset when both
  // fall together. The bridge has seen the main reset by the third pclk edge
  // after its fall (seen). PREADY is registered, so an access in flight then
  // is sampled complete, with PSLVERR, by the second edge after seen, and one
  // whose setup edge comes later completes without wait states. The APB side
  // needs the same three edges to leave its own reset. Until the bridge has
  // seen the main reset end, every access ends with PSLVERR.
  function automatic void judge_main_reset_access(apb_record_t access, bit apb_reset);
    bit fell;
    bit apb_cut;
    longint seen;
    string what;
    what = $sformatf("APB %s of 'h%03h (setup on pclk edge %0d, done on %0d; rst_n fell after edge %0d, rose after edge %0d)",
                     access.write ? "write" : "read", access.address, access.setup, access.done, main_fall_edge, main_rise_edge);
    if (access.outcome == APB_HUNG) begin
      model.fail($sformatf("%s never completed", what));
      return;
    end
    apb_cut = apb_reset && apb_fall_edge >= apb_loop_start && (presetn !== 1'b1 || access.setup <= apb_rise_edge + 1);
    if (access.outcome == APB_ABORTED) begin
      if (!apb_cut) model.fail($sformatf("%s ended without PREADY, and presetn stayed high", what));
      return;
    end
    fell = main_fall_edge >= apb_loop_start && main_fall_edge < access.done;
    if (!fell) begin
      if (access.error) model.fail($sformatf("%s completed with PSLVERR before the main reset", what));
      else if (!access.write && !read_value_right(access.address, access.data, 1))
        model.fail($sformatf("%s read 'h%08h before the main reset", what, access.data));
      return;
    end
    seen = main_fall_edge + 3;
    if (apb_reset && apb_fall_edge >= apb_loop_start && apb_rise_edge + 3 > seen) seen = apb_rise_edge + 3;
    if (access.error) begin
      if (access.setup > seen && access.wait_cycles != 0)
        model.fail($sformatf("%s ended with PSLVERR after %0d wait cycles, not at once", what, access.wait_cycles));
      if (access.setup <= seen && access.done > seen + 2)
        model.fail($sformatf("%s was still in flight two pclk edges after the bridge had seen the main reset", what));
      if (apb_normal_after_rise > 0) model.fail($sformatf("%s ended with PSLVERR after an access had completed normally", what));
      return;
    end
    if (access.setup <= main_rise_edge || main_rise_edge < main_fall_edge) begin
      if (access.setup > seen)
        model.fail($sformatf("%s started during the main reset and completed without PSLVERR", what));
      else if (access.done > seen + 1)
        model.fail($sformatf("%s completed without PSLVERR after the bridge had seen the main reset", what));
      else if (!access.write && !read_value_right(access.address, access.data, 1))
        model.fail($sformatf("%s read 'h%08h as the main reset fell", what, access.data));
      return;
    end
    if (apb_normal_after_rise == 0) apb_first_normal_edge = access.done;
    apb_normal_after_rise++;
    if (access.write) begin
      if (access.address == REG_REGION_BASE_LO) region_low_expected = access.data;
    end else if (access.address == REG_STATUS) begin
      if (access.data[1] && cycle - main_rise_cycle < 256)
        model.fail($sformatf("%s reports the banks ready %0d cycles after rst_n rose", what, cycle - main_rise_cycle));
    end else if (!read_value_right(access.address, access.data, 0)) begin
      model.fail($sformatf("%s read 'h%08h after the main reset", what, access.data));
    end
  endfunction

  // Back-to-back accesses until three have completed normally after rst_n
  // rose, one of them started in the first pclk cycle after the last release
  // on the APB side: presetn's when both resets fall, else rst_n's. With
  // in_flight they start before the fall, so that one is cut by it. Writes
  // are made only while rst_n is low, because the unit is enabled before.
  task automatic apb_across_main_reset(bit apb_reset, longint release_at, bit in_flight);
    bit first_cycle_done;
    int number;
    logic [11:0] reads_before[4];
    logic [11:0] pattern[5];
    reads_before = '{REG_ID, REG_CTRL, REG_REGION_BASE_LO, REG_REGION_LIMIT_LO};
    pattern = '{REG_ID, REG_REGION_BASE_LO, REG_STATUS, REG_REGION_BASE_LO, REG_CTRL};
    region_low_expected = 32'h0;
    apb_normal_after_rise = 0;
    apb_first_normal_edge = 0;
    apb_loop_start = pclk_edges;
    number = 0;
    first_cycle_done = 0;
    if (!in_flight) wait_until_ps(release_at);
    while (apb_normal_after_rise < 3) begin
      apb_record_t access;
      logic [31:0] written;
      bit first_cycle;
      first_cycle = 0;
      if (!first_cycle_done && now_ps() + 40000 > release_at) begin
        wait_until_ps(release_at);
        first_cycle = 1;
        first_cycle_done = 1;
      end
      access.write = 0;
      access.data = '0;
      written = 32'h5A00_0000 | (32'(number) << 9);
      if (rst_n && main_fall_edge < apb_loop_start) begin
        access.address = reads_before[number % 4];
      end else begin
        access.address = pattern[number % 5];
        access.write = number % 5 == 1 && !rst_n;
      end
      apb_setup_edge = -1;
      apb_done_edge = -1;
      u_apb.access(access.write, access.address, written, access.data, access.error, access.outcome, access.wait_cycles);
      if (access.write) access.data = written;
      access.setup = apb_setup_edge < 0 ? pclk_edges : apb_setup_edge;
      access.done = apb_done_edge < 0 ? pclk_edges : apb_done_edge;
      if ($test$plusargs("trace_apb"))
        $display("apb %0d %s 'h%03h setup %0d done %0d wait %0d error %0d outcome %0d data 'h%08h; rst_n %0d..%0d presetn %0d..%0d cycle %0d",
                 number, access.write ? "write" : "read", access.address, access.setup, access.done, access.wait_cycles, access.error,
                 access.outcome, access.data, main_fall_edge, main_rise_edge, apb_fall_edge, apb_rise_edge, cycle);
      if (first_cycle && access.setup != (apb_reset ? apb_rise_edge : main_rise_edge) + 1)
        model.fail($sformatf("bench: the APB access after the release took its setup phase on pclk edge %0d, not %0d",
                             access.setup, (apb_reset ? apb_rise_edge : main_rise_edge) + 1));
      judge_main_reset_access(access, apb_reset);
      number++;
      if (number > 400) begin
        model.fail("APB accesses still end with PSLVERR 400 accesses after the main reset fell");
        break;
      end
    end
    if (apb_first_normal_edge - main_rise_edge > 40)
      model.fail($sformatf("the first normal APB access after the main reset completed %0d pclk edges after rst_n rose",
                           apb_first_normal_edge - main_rise_edge));
    $display("reset: the first normal APB access completed %0d pclk edges after rst_n rose", apb_first_normal_edge - main_rise_edge);
  endtask

  // every port driven a few cycles before the release and held, so that the
  // first edge after it sees them
  task automatic drive_every_port(longint release_at);
    wait_until_ps(release_at - 3 * clk_period_ps());
    for (int p = 0; p < PORTS; p++)
      if (!traffic.check_presenting[p] && traffic.checks[p].size() == 0)
        traffic.push_check(p, capability((configured_word(p, 116, 4) << 5) | longint'(p), 4'($urandom())), 1);
    if (!traffic.free_presenting && traffic.frees.size() == 0) traffic.push_free(40'(configured_word(1, 117, 4) << 9) + 40'(16 * 3), 40'(32));
    for (int h = 0; h < HAZARD_PORTS; h++)
      if (!traffic.hazard_presenting[h] && traffic.hazards[h].size() == 0)
        traffic.push_hazard(h, 40'(configured_word(2 + h, 118, 4) << 9) + 40'(64 * h));
  endtask

  // Main reset alone, or both resets together, in mid-traffic: checks, frees,
  // write hazards and AXI4 transfers are in flight when rst_n falls, APB
  // accesses run back to back across it, and every port is driven in the
  // first cycle after it.
  task automatic reset_main_traffic(bit apb_reset, int length_cycles = 0);
    longint release_at;
    longint apb_release;
    longint length;
    cru_free pending_at_reset[$];
    string name;
    name = apb_reset ? "both resets" : "the main reset";
    length = length_cycles * clk_period_ps();
    if (length < main_minimum_ps()) length = main_minimum_ps();
    memory_speed(30, 80, 40, 100, 85, 15);
    make_pool(24, 3);
    model.ready_in_reset = 1;
    fork
      random_traffic(240, 50, 60, 30);
      begin
        clocks(200);
        if (apb_reset) begin
          apb_release = release_point(now_ps() + apb_minimum_ps() + 15000);
          release_at = apb_release + length - apb_minimum_ps();
        end else begin
          release_at = release_point(now_ps() + length + 15000);
          apb_release = release_at;
        end
        fork
          minimum_resets(1, apb_reset, release_at, length);
          apb_across_main_reset(apb_reset, apb_release, length > main_minimum_ps());
          begin
            wait_until_ps(release_at - length);
            clocks(2);
            foreach (model.all_frees[i])
              if (model.all_frees[i].state == FREE_LOST && !model.all_frees[i].empty) pending_at_reset.push_back(model.all_frees[i]);
            wait_until_ps(release_at - 20 * clk_period_ps());
            traffic.flush();
            model.ready_percent = 100;
            drive_every_port(release_at);
            wait_until_ps(release_at);
            @(posedge clk);
            for (int p = 0; p < PORTS; p++)
              if (chk_valid[p] !== 1'b1) model.fail($sformatf("bench: chk%0d_valid is low in the first cycle after %s", p, name));
            if (free_valid !== 1'b1) model.fail($sformatf("bench: free_valid is low in the first cycle after %s", name));
            for (int h = 0; h < HAZARD_PORTS; h++)
              if (whz_valid[h] !== 1'b1) model.fail($sformatf("bench: whz%0d_valid is low in the first cycle after %s", h, name));
            for (int s = 0; s < 4; s++)
              if (axi_awready[s] !== 1'b1 || axi_wready[s] !== 1'b1 || axi_arready[s] !== 1'b1)
                model.fail($sformatf("bench: AXI4 port %0d is not ready in the first cycle after %s", s, name));
          end
        join
      end
    join
    model.ready_in_reset = 0;
    expect_reset_values($sformatf("after %s in mid-traffic", name), region_low_expected);

    // the ports driven since the first cycle are taken once the unit is enabled
    memory_speed(4, 30, 4, 30, 85, 15);
    start_unit();
    wait_sent();

    // ranges that were pending hold nothing now
    foreach (pending_at_reset[i]) begin
      check_any(i % PORTS, pending_at_reset[i].first_granule);
      if (i < 8) traffic.push_hazard(i % HAZARD_PORTS, 40'(pending_at_reset[i].first_granule << 4));
    end
    random_traffic(200, 40, 30, 20);
    drain();
    check_registers();
    $display("reset: %s of %0d ps in mid-traffic lost %0d pending frees", name, length, pending_at_reset.size());
  endtask

  // APB reset alone

  // An APB read in flight when presetn falls, and another in the first pclk
  // cycle after it rises, which must complete with the right data.
  task automatic apb_across_apb_reset(longint release_at);
    logic [31:0] data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
    longint setup;
    wait_until_ps(release_at - apb_minimum_ps() - 15000);
    u_apb.access(0, REG_TAG_BASE_LO, 32'h0, data, error, outcome, wait_cycles);
    if (outcome == APB_HUNG) model.fail("APB read cut by the APB reset never completed");
    if (outcome == APB_DONE && (error || data !== TAG_BASE[31:0]))
      model.fail($sformatf("APB read of TAG_BASE_LO before the APB reset read 'h%08h, PSLVERR %0d", data, error));
    wait_until_ps(release_at);
    setup = next_setup_edge();
    apb_setup_edge = -1;
    u_apb.access(0, REG_REGION_LIMIT_LO, 32'h0, data, error, outcome, wait_cycles);
    if (apb_setup_edge != apb_rise_edge + 1 || setup != apb_setup_edge)
      model.fail($sformatf("bench: the APB access after the APB reset took its setup phase on pclk edge %0d, not %0d", apb_setup_edge, apb_rise_edge + 1));
    if (outcome != APB_DONE || error || data !== REGION_LIMIT[31:0])
      model.fail($sformatf("APB read of REGION_LIMIT_LO in the first cycle after the APB reset: outcome %0d, PSLVERR %0d, data 'h%08h",
                           outcome, error, data));
    $display("reset: APB read in the first cycle after the APB reset took %0d wait cycles", wait_cycles);
    apb_expect(REG_ID, ID_VALUE, "ID after the APB reset");
  endtask

  // hits at full rate across the APB reset: every port stays ready and every
  // answer takes exactly the hit latency
  task automatic reset_apb_hits();
    longint unsigned words[BANKS][$];
    longint unsigned warm_list[$];
    longint release_at;
    bit running;
    memory_speed(4, 12, 4, 12);
    for (int b = 0; b < BANKS; b++)
      for (int j = 0; j < 4; j++) begin
        words[b].push_back(word_at(b, j * 16 + b + 1, 1));
        warm_list.push_back(words[b][j]);
      end
    warm(warm_list);
    model.exact_latency_phase = 1;
    running = 1;
    fork
      begin
        clocks(40);
        release_at = release_point(now_ps() + apb_minimum_ps() + 20000);
        fork
          minimum_resets(0, 1, release_at);
          apb_across_apb_reset(release_at);
        join
        clocks(40);
        running = 0;
      end
      while (running) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++) begin
          if (chk_ready[p] !== 1'b1) model.fail($sformatf("chk%0d_ready fell during full-rate hits around an APB reset", p));
          if (port_free(p)) check_any(p, (words[(p + cycle + 1) % BANKS][random_below(4)] << 5) | longint'(random_below(32)));
        end
        if (free_ready !== 1'b1) model.fail("free_ready fell around an APB reset");
        for (int h = 0; h < HAZARD_PORTS; h++)
          if (whz_ready[h] !== 1'b1) model.fail($sformatf("whz%0d_ready fell around an APB reset", h));
      end
    join
    model.exact_latency_phase = 0;
    drain();
  endtask

  // every port in the first cycle after the APB reset: hits on all eight
  // check ports, a free, both write-hazard ports, and a held write response
  // and read response on every AXI4 port
  task automatic reset_apb_first_cycle();
    longint unsigned hits[BANKS];
    longint unsigned bumped[BANKS];
    longint unsigned missed[BANKS];
    longint unsigned warm_list[$];
    longint release_at;
    longint reads_before;
    longint writes_before;
    memory_speed(4, 8, 4, 8, 100, 0);
    for (int b = 0; b < BANKS; b++) begin
      hits[b] = word_at(b, 120, 5);
      bumped[b] = word_at(b, 121, 5);
      missed[b] = word_at(b, 122, 5);
      warm_list.push_back(hits[b]);
      warm_list.push_back(bumped[b]);
    end
    warm(warm_list);

    model.responses_held = 1;
    reads_before = model.axi_reads;
    writes_before = model.axi_writes;
    for (int b = 0; b < BANKS; b++) begin
      traffic.push_free(40'(bumped[b] << 9) + 40'(16 * b), 40'(16));
      check_keep(b, (missed[b] << 5) | longint'(b));
    end
    wait_sent();
    clocks(40);
    if (model.axi_reads - reads_before != BANKS || model.axi_writes - writes_before != BANKS)
      model.fail($sformatf("bench: %0d reads and %0d writes outstanding before the APB reset, not %0d of each",
                           model.axi_reads - reads_before, model.axi_writes - writes_before, BANKS));

    release_at = release_point(now_ps() + apb_minimum_ps() + 20000);
    fork
      minimum_resets(0, 1, release_at);
      apb_across_apb_reset(release_at);
      begin
        wait_until_ps(release_at - clk_period_ps() * 7 / 10 + 50);
        model.responses_held = 0;
        for (int p = 0; p < PORTS; p++) check_any(p, (hits[(p + 3) % BANKS] << 5) | longint'(p));
        traffic.push_free(40'(word_at(5, 123, 5) << 9), 40'(48));
        for (int h = 0; h < HAZARD_PORTS; h++) traffic.push_hazard(h, 40'(word_at(h, 124, 5) << 9) + 40'(64 * h));
        @(posedge clk);
        for (int p = 0; p < PORTS; p++)
          if (!(chk_valid[p] === 1'b1 && chk_ready[p] === 1'b1))
            model.fail($sformatf("chk%0d took no check in the first cycle after the APB reset (valid %b, ready %b)", p, chk_valid[p], chk_ready[p]));
        if (!(free_valid === 1'b1 && free_ready === 1'b1))
          model.fail($sformatf("the free port took no free in the first cycle after the APB reset (valid %b, ready %b)", free_valid, free_ready));
        for (int h = 0; h < HAZARD_PORTS; h++)
          if (!(whz_valid[h] === 1'b1 && whz_ready[h] === 1'b1))
            model.fail($sformatf("whz%0d took no request in the first cycle after the APB reset (valid %b, ready %b)", h, whz_valid[h], whz_ready[h]));
        for (int s = 0; s < 4; s++)
          if (axi_bvalid[s] !== 1'b1 || axi_rvalid[s] !== 1'b1)
            model.fail($sformatf("bench: AXI4 port %0d gave no write and read response in the first cycle after the APB reset", s));
      end
    join
    drain();
    for (int b = 0; b < BANKS; b++) begin
      check_word(bumped[b], b, 1);
      check_word(missed[b], b, 1);
    end
    drain();
  endtask

  // mixed traffic with misses, frees and write hazards across the APB reset;
  // the configuration and the counters must come through it unchanged
  task automatic reset_apb_traffic();
    longint release_at;
    memory_speed(10, 60, 10, 80, 85, 15);
    make_pool(24, 3);
    fork
      random_traffic(400, 50, 60, 30);
      begin
        clocks(150);
        release_at = release_point(now_ps() + apb_minimum_ps() + 20000);
        fork
          minimum_resets(0, 1, release_at);
          apb_across_apb_reset(release_at);
        join
      end
    join
    drain();
    after_apb_reset();
    check_registers();
  endtask

  // resets in each clk cycle of an APB transfer

  bit sweep_running = 0;
  int sweep_completed = 0;
  int sweep_errors = 0;
  int sweep_cut = 0;
  int sweep_landed = 0;

  // A read carries data from the main domain to APB, and a write from APB to
  // the main domain. A write cut by the APB reset alone may land or not, but
  // never with other data. After a main reset the register reads 0.
  task automatic sweep_case(int offset, bit main, bit apb, bit write);
    apb_record_t access;
    logic [31:0] data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
    string what;
    logic [31:0] value;
    logic [31:0] value_before;
    value = 32'hA500_0000 | (32'(offset) << 9) | (32'(apb) << 20) | (32'(main) << 21);
    value_before = region_low_expected;
    what = $sformatf("%s %0d clk cycles into an APB %s", main && apb ? "both resets" : main ? "the main reset" : "the APB reset",
                     offset, write ? "write" : "read");
    apb_setup_edge = -1;
    apb_done_edge = -1;
    fork
      u_apb.access(write, write ? REG_REGION_BASE_LO : REG_ID, value, access.data, access.error, access.outcome, access.wait_cycles);
      begin
        @(posedge apb_psel);
        repeat (offset) @(posedge clk);
        #0.1;
        minimum_resets_now(main, apb);
      end
    join
    access.setup = apb_setup_edge;
    access.done = apb_done_edge;
    if (access.outcome == APB_ABORTED) sweep_cut++;
    else if (access.error) sweep_errors++;
    else sweep_completed++;
    if (access.outcome == APB_HUNG) model.fail($sformatf("APB access cut by %s never completed", what));
    if (!apb && access.outcome == APB_ABORTED) model.fail($sformatf("APB access ended without PREADY with %s alone", what));
    if (access.outcome == APB_DONE && !access.error && !write && access.data !== ID_VALUE)
      model.fail($sformatf("ID read 'h%08h with %s", access.data, what));
    if (access.outcome == APB_DONE && access.error && !(main && access.done > main_fall_edge))
      model.fail($sformatf("APB access completed with PSLVERR before %s", what));
    if (main && !apb && access.outcome == APB_DONE && access.done > main_fall_edge) begin
      if (access.done > main_fall_edge + 5)
        model.fail($sformatf("APB access ended on pclk edge %0d with %s, after the bridge had seen it (rst_n fell after edge %0d)",
                             access.done, what, main_fall_edge));
      if (access.done > main_fall_edge + 4 && !access.error)
        model.fail($sformatf("APB access ended without PSLVERR on pclk edge %0d with %s (rst_n fell after edge %0d)", access.done, what, main_fall_edge));
    end

    // the bridge comes back, and never with the data of the cut access
    if (main) begin
      longint start;
      start = pclk_edges;
      forever begin
        apb_setup_edge = -1;
        u_apb.access(0, REG_CTRL, 32'h0, data, error, outcome, wait_cycles);
        if (outcome != APB_DONE) model.fail($sformatf("APB read after %s: outcome %0d", what, outcome));
        if (!error) break;
        if (wait_cycles != 0 && !(apb && apb_setup_edge <= apb_rise_edge + 3))
          model.fail($sformatf("APB read ended with PSLVERR after %0d wait cycles following %s", wait_cycles, what));
        if (pclk_edges - start > 40) begin
          model.fail($sformatf("APB accesses still end with PSLVERR 40 pclk cycles after %s", what));
          break;
        end
      end
      if (data !== 32'h0) model.fail($sformatf("CTRL reads 'h%08h after %s", data, what));
      region_low_expected = 32'h0;
      limit_low_expected = 32'h0;
      apb_expect(REG_REGION_BASE_LO, 32'h0, $sformatf("REGION_BASE_LO after %s", what));
    end else begin
      u_apb.access(0, REG_REGION_LIMIT_LO, 32'h0, data, error, outcome, wait_cycles);
      if (outcome != APB_DONE || error || data !== limit_low_expected)
        model.fail($sformatf("APB read of REGION_LIMIT_LO after %s: outcome %0d, PSLVERR %0d, data 'h%08h", what, outcome, error, data));
      apb_read(REG_REGION_BASE_LO, data);
      if (write) begin
        if (data !== value_before && data !== value)
          model.fail($sformatf("REGION_BASE_LO reads 'h%08h after %s of 'h%08h over 'h%08h", data, what, value, value_before));
        else if (access.outcome == APB_DONE && data !== value)
          model.fail($sformatf("REGION_BASE_LO reads 'h%08h after %s of 'h%08h that completed", data, what, value));
        if (data === value) sweep_landed++;
        region_low_expected = data;
      end else if (data !== region_low_expected) begin
        model.fail($sformatf("REGION_BASE_LO reads 'h%08h after %s, not 'h%08h", data, what, region_low_expected));
      end
    end
  endtask

  task automatic sweep(int first, int last, bit main, bit apb, bit write);
    sweep_completed = 0;
    sweep_errors = 0;
    sweep_cut = 0;
    sweep_landed = 0;
    for (int offset = first; offset <= last; offset++) sweep_case(offset, main, apb, write);
    $display("reset: %s in each cycle of an APB %s: %0d completed, %0d with PSLVERR, %0d cut, %0d landed",
             main && apb ? "both resets" : main ? "the main reset" : "the APB reset", write ? "write" : "read",
             sweep_completed, sweep_errors, sweep_cut, sweep_landed);
  endtask

  task automatic reset_sweep();
    logic [31:0] data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
    int span;
    int first;
    int last;
    first = 0;
    void'($value$plusargs("sweep_first=%d", first));
    make_pool(24, 3);
    memory_speed(4, 30, 4, 30, 85, 15);

    // the transfer and both crossings of its handshake back to idle
    u_apb.access(0, REG_REGION_LIMIT_LO, 32'h0, data, error, outcome, wait_cycles);
    span = (wait_cycles + 6) * 14;
    if (!$value$plusargs("sweep_last=%d", last)) last = span;
    $display("reset: an APB read takes %0d wait cycles; resets in every clk cycle from %0d to %0d", wait_cycles, first, last);

    // the APB reset alone, with traffic running and the unit enabled
    region_low_expected = REGION_BASE[31:0];
    limit_low_expected = REGION_LIMIT[31:0];
    sweep_running = 1;
    fork
      while (sweep_running) random_traffic(50, 20, 5, 10);
      begin
        sweep(first, last, 0, 1, 0);
        sweep_running = 0;
      end
    join
    drain();
    check_registers();

    // writes, with the unit disabled so that the region may change
    set_enable(0);
    traffic.enabled = 0;
    wait_idle();
    sweep(first, last, 0, 1, 1);
    sweep(first, last, 1, 0, 1);
    sweep(first, last, 1, 1, 1);
    sweep(first, last, 1, 0, 0);
    sweep(first, last, 1, 1, 0);

    start_unit();
    for (int p = 0; p < PORTS; p++) check_any(p, pool_granule());
    traffic.push_free(40'(pool_granule() << 4), 40'(64));
    drain();
  endtask

  // main reset alone, APB reset alone and both together
  task automatic reset_domains();
    reset_main_traffic(0);
    reset_main_traffic(0, 200);
    reset_apb_hits();
    reset_apb_first_cycle();
    reset_apb_traffic();
    reset_main_traffic(1);
  endtask

  // These runs start from both resets at exactly their minimum length, and
  // read every register's reset value before they configure the unit.
  function automatic bit reset_run(string name);
    return name == "reset_domains" || name == "reset_main" || name == "reset_apb" || name == "reset_both"
        || name == "reset_sweep" || name == "reset_start";
  endfunction

  task automatic run_reset_test(input string name, output bit found);
    found = reset_run(name);
    if (!found) return;
    wait_bridge();
    expect_reset_values("after the first reset");
    start_unit();
    case (name)
      "reset_domains": reset_domains();
      "reset_main": begin
        reset_main_traffic(0);
        reset_main_traffic(0, 200);
      end
      "reset_apb": begin
        reset_apb_hits();
        reset_apb_first_cycle();
        reset_apb_traffic();
      end
      "reset_both": reset_main_traffic(1);
      "reset_sweep": reset_sweep();
      default: begin
        memory_speed(4, 40, 4, 40, 85, 15);
        make_pool(24, 3);
        random_traffic(600, 40, 40, 20);
      end
    endcase
  endtask
