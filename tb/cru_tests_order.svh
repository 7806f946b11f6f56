  localparam int QUEUE_ENTRIES = 24;

  // last answer on each port, and AXI writes outstanding per global bank
  longint last_answer[PORTS];
  int writes_outstanding[BANKS];
  int writes_peak[BANKS];

  always @(posedge clk) begin
    for (int p = 0; p < PORTS; p++)
      if (chk_rsp_valid[p] === 1'b1) last_answer[p] = cycle;
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        writes_outstanding[s * 2] = 0;
        writes_outstanding[s * 2 + 1] = 0;
      end else begin
        if (axi_awvalid[s] === 1'b1 && axi_awready[s]) writes_outstanding[s * 2 + int'(axi_awid[s])]++;
        if (axi_bvalid[s] && axi_bready[s] === 1'b1) writes_outstanding[s * 2 + int'(axi_bid[s])]--;
      end
    end
    for (int b = 0; b < BANKS; b++)
      if (writes_outstanding[b] > writes_peak[b]) writes_peak[b] = writes_outstanding[b];
  end

  // A check still held when a later free over its granule becomes pending is
  // not looked up before that free either, so it must wait for both
  // acknowledges. The model only links a check to frees older than the check.
  function automatic void hold_behind(cru_free later);
    for (int p = 0; p < PORTS; p++)
      for (int i = 0; i < 256; i++) begin
        cru_check check;
        bit held;
        check = model.checks[p][i];
        if (check == null || !model.granule_in_free(later, check.granule)) continue;
        held = 0;
        foreach (check.holders[j]) held |= check.holders[j].state == FREE_PENDING;
        if (!held) model.fail($sformatf("port %0d ID %0d is no longer held when free %0d becomes pending, so the case lost its timing", p, i, later.number));
        else check.holders.push_back(later);
      end
  endfunction

  // four writes outstanding in every bank while write responses are slow
  task automatic order_writeback();
    longint unsigned first;
    memory_speed(6, 10, 300, 300);
    for (int b = 0; b < BANKS; b++) writes_peak[b] = 0;
    first = word_at(0, 180, 4);
    traffic.push_free(40'(first << 9), 40'(64 * 512));
    drain();
    for (int b = 0; b < BANKS; b++)
      if (writes_peak[b] != 4)
        model.fail($sformatf("bank %0d had %0d AXI writes outstanding at most during a free of eight of its words, not 4", b, writes_peak[b]));
    check_word(first + 9, 0, 4);
    drain();
  endtask

  // a free landing in each entry of the pending queue, behind longer frees in
  // every lower entry
  task automatic order_entries();
    longint unsigned target;
    memory_speed(200, 200, 20, 20);
    target = word_at(7, 5, 1);
    check_keep(1, target << 5);
    drain();

    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      longint unsigned missed;
      cru_free free;

      // a free that covers nothing, acknowledged at once
      for (int j = 0; j < entry; j++)
        traffic.push_free(40'((word_at(j % BANKS, 64 + 2 * entry, 3 + j / BANKS) << 9) + 16 * (j % 32)), 40'(16));
      traffic.push_free(40'((target << 9) + 16 * 3), 40'(0));
      drain();

      // A one-granule free behind a slow miss. The miss keeps the fillers
      // after the first from flipping the epoch, so they and this free take
      // their epoch later.
      missed = word_at(6, 40 + entry, 2);
      check_keep(0, missed << 5);
      wait_sent();
      clocks(6);
      for (int j = 0; j < entry; j++)
        traffic.push_free(40'((word_at(j % BANKS, 65 + 2 * entry, 3 + j / BANKS) << 9) + 16 * (j % 32)), 40'(16));
      traffic.push_free(40'((target << 9) + 16 * (entry % 32)), 40'(16));
      wait_frees_sent();
      free = model.all_frees[$];
      drain();
      if (last_answer[0] <= free.transfer_cycle)
        model.fail($sformatf("the miss on port 0 was answered in cycle %0d, before free %0d was transferred, so the case lost its timing", last_answer[0], free.number));
      else if (free.state != FREE_ACKED || free.ack_cycle <= last_answer[0])
        model.fail($sformatf("free %0d in pending entry %0d was acknowledged in cycle %0d, before the check looked up ahead of it was answered in cycle %0d",
                             free.number, entry, free.ack_cycle, last_answer[0]));
    end
    check_word(target, 0, 32);
    drain();
  endtask

  // checks held by one free while a second free over their granules loads
  // into each entry of the pending queue in turn
  task automatic order_holds();
    reconfigure(WIDE_BASE, WIDE_LIMIT, WIDE_TAG_BASE);
    memory_speed(8, 12, 150, 160);

    // descending, so that every entry holds a known range when it is reused
    for (int entry = QUEUE_ENTRIES - 1; entry >= 0; entry--) begin
      longint unsigned word;
      longint unsigned first;
      int tag;
      int number;
      cru_free holder;
      cru_free later;

      // tag bit 6 sets granule bit 22
      tag = ((1 << WIDE_TAG_BITS) - 1) ^ (1 << (entry % 6));
      word = word_at(entry % BANKS, 30 + entry, tag);
      first = (word << 5) | 8;
      number = model.all_frees.size();

      // entry 0 is taken by a free that covers nothing while the holder loads
      if (entry == 0) traffic.push_free(40'(first << 4), 40'(0));
      traffic.push_free(40'(first << 4), 40'(16 * PORTS));
      for (int j = 1; j < entry; j++)
        traffic.push_free(40'(word_at((entry + j) % BANKS, 100 + j, tag ^ 'h40) << 9), 40'(16));
      wait_frees_sent();
      holder = model.all_frees[number + (entry == 0 ? 1 : 0)];

      clocks(2);
      for (int p = 0; p < PORTS; p++) check_keep(p, first + p);
      wait_sent();
      clocks(30);
      traffic.push_free(40'(first << 4), 40'(16 * PORTS));
      wait_frees_sent();
      later = model.all_frees[$];
      if (holder.state != FREE_PENDING)
        model.fail($sformatf("free %0d was acknowledged before free %0d arrived, so the case lost its timing", holder.number, later.number));
      hold_behind(later);
      drain();
      check_word(word, 8, 8);
      drain();
    end
    reconfigure(REGION_BASE, REGION_LIMIT, TAG_BASE);
  endtask

  task automatic run_order_test(input string name, output bit found);
    found = 1;
    case (name)
      "order_writeback": order_writeback();
      "order_entries": order_entries();
      "order_holds": order_holds();
      "order": begin
        order_writeback();
        order_entries();
        order_holds();
      end
      default: found = 0;
    endcase
  endtask
