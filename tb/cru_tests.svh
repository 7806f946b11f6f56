  task automatic wait_checks(int limit = 20000);
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 0;
      for (int p = 0; p < PORTS; p++) busy |= model.outstanding[p] != 0 || traffic.check_presenting[p] || traffic.checks[p].size() != 0;
      if (!busy) break;
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.report_stuck();
        finish_run();
      end
    end
  endtask

  task automatic wait_frees_sent();
    while (traffic.free_presenting || traffic.frees.size() != 0) @(posedge clk);
  endtask

  function automatic void check_color(int port, longint unsigned granule, logic [3:0] color);
    traffic.push_check(port, capability(granule, color), 1);
  endfunction

  // keep and revoke checks over the first granules of a word
  function automatic void check_word(longint unsigned word, int first, int count);
    for (int n = first; n < first + count; n++) begin
      check_keep(n % PORTS, (word << 5) | longint'(n));
      check_revoke((n + 3) % PORTS, (word << 5) | longint'(n));
    end
  endfunction

  // sustained hits in a conflict-free bank rotation
  task automatic test_workload();
    longint unsigned words[BANKS][$];
    longint unsigned warm_list[$];
    int duration;
    longint first;
    real hits_per_bank_cycle;
    duration = 4200;
    void'($value$plusargs("cycles=%d", duration));
    memory_speed(4, 12, 4, 12);
    for (int b = 0; b < BANKS; b++)
      for (int j = 0; j < 16; j++) begin
        words[b].push_back(word_at(b, j * 16 + b, 0));
        warm_list.push_back(words[b][j]);
      end
    warm(warm_list);

    model.exact_latency_phase = 1;
    model.workload_phase = 1;
    first = cycle;
    model.window_start = first + 32;
    model.window_end = first + duration;
    for (int t = 0; t < duration; t++) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (port_free(p))
          check_any(p, (words[(p + cycle + 1) % BANKS][random_below(16)] << 5) | longint'(random_below(32)));
    end
    model.exact_latency_phase = 0;
    model.workload_phase = 0;
    drain();

    hits_per_bank_cycle = real'(model.window_hits) / real'(BANKS * (model.window_end - model.window_start + 1));
    $display("workload: %0d checks, %0d responses in cycles %0d to %0d", model.workload_checks, model.window_hits, model.window_start, model.window_end);
    $display("FIGURE hits_per_bank_cycle %0.4f", hits_per_bank_cycle);
    $display("FIGURE hit_latency_cycles %0d", model.max_hit_latency);
  endtask

  // fills during full-rate hits, a miss starved by hits, and a bumped word evicted and missed again
  task automatic test_misses();
    longint unsigned hot[BANKS][$];
    longint unsigned warm_list[$];
    int cold_index;
    memory_speed(10, 40, 4, 20, 90, 10);
    for (int b = 0; b < BANKS; b++)
      for (int j = 0; j < 8; j++) begin
        hot[b].push_back(word_at(b, j, 0));
        warm_list.push_back(hot[b][j]);
      end
    warm(warm_list);

    cold_index = 1;
    for (int t = 0; t < 2000; t++) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (port_free(p)) begin
          int bank;
          bank = (p + cycle + 1) % BANKS;
          if (random_below(12) == 0) begin
            check_any(p, granule_at(bank, 8 + random_below(200), cold_index, random_below(32)));
            cold_index = cold_index % 30 + 1;
          end else begin
            check_any(p, (hot[bank][random_below(8)] << 5) | longint'(random_below(32)));
          end
        end
    end
    drain();

    // the miss response must find a free output slot on a port that is answered
    // every cycle, by hits or by checks without lookup
    memory_speed(24, 24, 4, 8);
    for (int round = 0; round < 2 * PORTS; round++) begin
      int port;
      longint unsigned miss;
      port = (round * 5 + 1) % PORTS;
      miss = granule_at(port, 210 + round, 31, 5);
      model.response_limit[miss] = 9 + 24 + 96;
      for (int t = 0; t < 300; t++) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++)
          if (port_free(p)) begin
            if (p == port && t == 100) check_keep(p, miss);
            else if (p == port && round >= PORTS) check_unchecked(p);
            else check_any(p, (hot[(p + cycle + 1) % BANKS][random_below(8)] << 5) | longint'(random_below(32)));
          end
      end
      drain();
      if (!model.last_latency.exists(miss)) model.fail("the starved miss was never answered");
      else $display("misses: miss on port %0d under full-rate %s answered after %0d cycles", port, round >= PORTS ? "checks without lookup" : "hits", model.last_latency[miss]);
    end

    // bump a cached word with slow write responses, evict it, and miss on it again
    memory_speed(8, 16, 300, 400);
    for (int trial = 0; trial < 3; trial++) begin
      longint unsigned word;
      longint unsigned probe;
      int bank;
      int set;
      bit missed;
      bank = trial * 3 % BANKS;
      set = 100 + trial;
      word = word_at(bank, set, 1);
      check_keep(0, word << 5);
      drain();
      traffic.push_free(40'(word << 9), 40'(16));
      wait_frees_sent();
      clocks(30);
      missed = 0;
      for (int round = 0; round < 3 && !missed; round++) begin
        check_keep(1, granule_at(bank, set, 2 + round * 2, 0));
        wait_checks();
        check_keep(2, granule_at(bank, set, 3 + round * 2, 0));
        wait_checks();
        probe = (word << 5) | longint'(9 + round);
        check_keep(3, probe);
        wait_checks();
        missed = model.last_latency[probe] > HIT_LATENCY;
      end
      if (!missed) $display("misses: trial %0d could not evict word 'h%0h while its bump was being written", trial, word);
      drain();
      check_word(word, 0, 4);
      drain();
    end

    // the cases below use a region wide enough to set every tag bit, on freshly invalidated tags
    reconfigure(WIDE_BASE, WIDE_LIMIT, WIDE_TAG_BASE);
    misses_both_ways();
    misses_eight_entries();
    misses_forwarded();
    misses_spoiled_fill();
    misses_spoiled_fill_entries();
    misses_full_list();
    misses_entry_reuse();
    misses_place_reuse();
    misses_crowded();
    misses_bump_stream();
    reconfigure(REGION_BASE, REGION_LIMIT, TAG_BASE);
    memory_speed(2, 24, 2, 24, 80, 20);
  endtask

  // two lines in every set, their tags differing in every bit; each must then hit in 9 cycles
  task automatic misses_both_ways();
    longint unsigned first_fill[$];
    longint unsigned second_fill[$];
    longint unsigned filled[BANKS][$];
    int remaining;
    memory_speed(6, 20, 6, 20);
    for (int b = 0; b < BANKS; b++)
      for (int bit_index = 0; bit_index < WIDE_TAG_BITS; bit_index++) begin
        int single;
        int others;
        single = 1 << bit_index;
        others = ((1 << WIDE_TAG_BITS) - 1) ^ single;
        first_fill.push_back(word_at(b, 2 * bit_index, single));
        second_fill.push_back(word_at(b, 2 * bit_index, others));
        first_fill.push_back(word_at(b, 2 * bit_index + 1, others));
        second_fill.push_back(word_at(b, 2 * bit_index + 1, single));
        filled[b].push_back(word_at(b, 2 * bit_index, single));
        filled[b].push_back(word_at(b, 2 * bit_index, others));
        filled[b].push_back(word_at(b, 2 * bit_index + 1, others));
        filled[b].push_back(word_at(b, 2 * bit_index + 1, single));
      end
    warm(first_fill);
    warm(second_fill);

    model.exact_latency_phase = 1;
    remaining = first_fill.size() + second_fill.size();
    while (remaining > 0) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++) begin
        int bank;
        bank = int'((p + cycle + 1) % BANKS);
        if (port_free(p) && filled[bank].size() != 0) begin
          check_any(p, (filled[bank].pop_front() << 5) | longint'(random_below(32)));
          remaining--;
        end
      end
    end
    model.exact_latency_phase = 0;
    drain();
  endtask

  // eight misses to different words of one bank have eight reads outstanding at once
  task automatic misses_eight_entries();
    memory_speed(200, 200, 6, 20);
    for (int b = 0; b < BANKS; b++) model.read_peak[b] = 0;
    for (int j = 0; j < 8; j++)
      for (int p = 0; p < PORTS; p++) check_keep(p, granule_at((p + j) % BANKS, 100 + j, 'h300 + p, j));
    drain();
    for (int b = 0; b < BANKS; b++)
      if (model.read_peak[b] != 8) model.fail($sformatf("bank %0d had %0d reads outstanding at most for eight misses to different words", b, model.read_peak[b]));
  endtask

  // a miss served from the writeback buffer into each miss entry in turn: the
  // entries below it hold slow reads, and the word was bumped and then evicted
  task automatic misses_forwarded();
    for (int busy = 0; busy < 8; busy++) begin
      longint unsigned bumped[BANKS];
      memory_speed(6, 12, 500, 520);
      for (int b = 0; b < BANKS; b++) begin
        bumped[b] = word_at(b, 120 + busy, 'h400);
        check_keep(b, bumped[b] << 5);
      end
      drain();
      for (int b = 0; b < BANKS; b++) traffic.push_free(40'(bumped[b] << 9), 40'(64));
      wait_frees_sent();
      clocks(30);

      // the second new line of the set takes the way of the bumped word
      for (int line = 1; line <= 2; line++) begin
        for (int b = 0; b < BANKS; b++) check_keep(b, granule_at(b, 120 + busy, 'h400 + line, 0));
        wait_checks();
        clocks(40);
      end

      memory_speed(150, 160, 500, 520);
      for (int j = 0; j < busy; j++)
        for (int b = 0; b < BANKS; b++) check_keep((b + j) % PORTS, granule_at(b, 130 + j, 'h410 + busy, 0));
      clocks(busy + 12);
      for (int b = 0; b < BANKS; b++) check_keep(b, (bumped[b] << 5) | 9);
      wait_checks();
      for (int b = 0; b < BANKS; b++)
        if (model.last_latency[(bumped[b] << 5) | 9] <= HIT_LATENCY)
          $display("misses: word 'h%0h was not evicted before its forwarded miss", bumped[b]);
      drain();
      for (int b = 0; b < BANKS; b++) check_word(bumped[b], 0, 5);
      drain();
    end
  endtask

  // a bump that reaches the miss entry of its word in each cycle around the fill request
  task automatic misses_spoiled_fill();
    memory_speed(20, 20, 6, 6);
    for (int delay = 0; delay < 48; delay++) begin
      for (int b = 0; b < BANKS; b++) check_keep(b, granule_at(b, 140 + delay, 'h420, 7));
      clocks(delay);
      for (int b = 0; b < BANKS; b++) traffic.push_free(40'((word_at(b, 140 + delay, 'h420) << 9) + 7 * 16), 40'(32));
      drain();
      for (int b = 0; b < BANKS; b++) check_word(word_at(b, 140 + delay, 'h420), 6, 4);
    end
    drain();
  endtask

  // The same race in every miss entry. The entries below the target hold
  // reads that outlast the case. Another line of the bank, with three checks
  // and a bump waiting on it, is answered just before the target's bump
  // arrives. Its waiters are older, so the target's bump is applied late and
  // the fill must be dropped. Each bank runs two cycles after the one before
  // it, as its free does. The push and lag ranges were found by sweeping.
  // +spoil_shift=N moves every target bump N cycles, to show that the
  // confirmation below fails when the rounds miss the race.
  task automatic misses_spoiled_fill_entries();
    int tag;
    int shift;
    int met[BANKS][8];
    int rounds;
    int rounds_met;
    int pairs_met;
    memory_speed(20, 20, 6, 6);
    shift = 0;
    void'($value$plusargs("spoil_shift=%d", shift));
    rounds = 0;
    rounds_met = 0;
    foreach (met[b, e]) met[b][e] = 0;
    tag = 'h800;
    for (int entry = 0; entry < 8; entry++)
      for (int push = -4; push <= -2; push++)
        for (int lag = 4; lag <= 5; lag++) begin
          int held_lines;
          int first_free;
          longint release_cycle;
          held_lines = entry == 0 ? 0 : entry - 1;
          tag++;
          for (int b = 0; b < BANKS; b++) begin
            model.read_hold_until[model.word_address(word_at(b, 100, tag))] = cycle + 100000;
            model.read_hold_until[model.word_address(word_at(b, 140, tag))] = cycle + 100000;
            model.watch_word(model.word_address(word_at(b, 100, tag)));
            model.watch_word(model.word_address(word_at(b, 140, tag)));
          end
          for (int j = 0; j < held_lines; j++)
            for (int b = 0; b < BANKS; b++) begin
              read_delay(word_at(b, 200 + j, tag), 400);
              check_keep((b + j) % PORTS, word_at(b, 200 + j, tag) << 5);
            end
          clocks(held_lines + 12);

          // the other line takes its entry first, except for entry 0
          for (int step = 0; step < 2; step++)
            if ((step == 0) == (entry != 0)) begin
              for (int n = 0; n < 3; n++)
                for (int b = 0; b < BANKS; b++) check_keep((b + n) % PORTS, granule_at(b, 100, tag, n));
              for (int b = 0; b < BANKS; b++) traffic.push_free(40'((word_at(b, 100, tag) << 9) + 16 * 20), 40'(16));
              wait_sent();
              clocks(20);
            end else begin
              for (int b = 0; b < BANKS; b++) check_keep(b, granule_at(b, 140, tag, 7));
              wait_sent();
              clocks(20);
            end
          clocks(20);

          release_cycle = cycle + 20;
          for (int b = 0; b < BANKS; b++) begin
            model.read_hold_until[model.word_address(word_at(b, 140, tag))] = release_cycle + 2 * b;
            model.read_hold_until[model.word_address(word_at(b, 100, tag))] = release_cycle + 2 * b + lag;
          end
          clocks(20 + push + shift);
          first_free = model.all_frees.size();
          for (int b = 0; b < BANKS; b++) traffic.push_free(40'((word_at(b, 140, tag) << 9) + 7 * 16), 40'(32));
          drain();

          // read the port events before the checks below can read the words again
          for (int b = 0; b < BANKS; b++) begin
            int target_entry;
            rounds++;
            if (spoiled_fill_race(b, tag, first_free, release_cycle, $sformatf("entry %0d push %0d lag %0d", entry, push, lag), target_entry)) begin
              rounds_met++;
              met[b][target_entry]++;
            end
          end
          for (int b = 0; b < BANKS; b++) begin
            check_word(word_at(b, 140, tag), 6, 4);
            check_word(word_at(b, 100, tag), 19, 3);
          end
          wait_checks();
        end
    drain();

    pairs_met = 0;
    foreach (met[b, e]) begin
      if (met[b][e] > 0) pairs_met++;
      else model.fail($sformatf("misses_spoiled_fill_entries: no round showed the race's order at the ports in bank %0d, miss entry %0d", b, e));
    end
    $display("misses_spoiled_fill_entries: %0d of %0d rounds showed the race's order at the ports, in %0d of 64 pairs of bank and miss entry", rounds_met, rounds, pairs_met);
  endtask

  // What the ports show of the race in one bank: the two lines took
  // different miss entries (axi<s>_arid), the target's read returned first,
  // its bump was transferred before that read returned, and the bump was
  // written after the other line's bump, so it was applied behind the older
  // waiters. The fill operation has no effect at the ports, so a round that
  // passes may still have had its bump applied just before the fill.
  function automatic bit spoiled_fill_race(int bank, int tag, int first_free, longint release_cycle, string round, output int target_entry);
    longint unsigned target;
    longint unsigned other;
    longint free_cycle;
    longint target_answer;
    longint other_answer;
    bit seen;
    bit met;
    target = model.word_address(word_at(bank, 140, tag));
    other = model.word_address(word_at(bank, 100, tag));
    target_entry = -1;
    free_cycle = -1;
    for (int i = first_free; i < model.all_frees.size(); i++)
      if (model.all_frees[i].first_granule == granule_at(bank, 140, tag, 7)) free_cycle = model.all_frees[i].transfer_cycle;
    target_answer = model.last_answer.exists(granule_at(bank, 140, tag, 7)) ? model.last_answer[granule_at(bank, 140, tag, 7)] : -1;
    other_answer = -1;
    for (int n = 0; n < 3; n++)
      if (model.last_answer.exists(granule_at(bank, 100, tag, n)) && model.last_answer[granule_at(bank, 100, tag, n)] > other_answer)
        other_answer = model.last_answer[granule_at(bank, 100, tag, n)];
    seen = model.read_address_id.exists(target) && model.read_data_cycle.exists(target) && model.write_address_cycle.exists(target) &&
           model.read_address_id.exists(other) && model.read_data_cycle.exists(other) && model.write_address_cycle.exists(other) &&
           free_cycle >= 0 && target_answer >= 0 && other_answer >= 0;
    if (!seen) begin
      model.fail($sformatf("misses_spoiled_fill_entries: bank %0d, %s: a read, write, free or answer of the round was never seen", bank, round));
      return 0;
    end
    target_entry = int'(model.read_address_id[target][2:0]);
    met = target_entry != int'(model.read_address_id[other][2:0]) &&
          model.read_data_cycle[target] < model.read_data_cycle[other] &&
          free_cycle < model.read_data_cycle[target] &&
          model.write_address_cycle[other] < model.write_address_cycle[target];
    if ($test$plusargs("trace_race"))
      $display("spoiled fill: bank %0d %s, release in cycle %0d: entries %0d %0d, from release: free %0d, data %0d %0d, answers %0d %0d, writes %0d %0d, met %0d",
               bank, round, release_cycle, target_entry, int'(model.read_address_id[other][2:0]), free_cycle - release_cycle,
               model.read_data_cycle[target] - release_cycle, model.read_data_cycle[other] - release_cycle,
               target_answer - release_cycle, other_answer - release_cycle,
               model.write_address_cycle[target] - release_cycle, model.write_address_cycle[other] - release_cycle, met);
    return met;
  endfunction

  // A bump on a slow line waits in each place of the waiting list while lines
  // in the other miss entries are answered. Their fills wait only for bumps on
  // their own words, so each of those lines must then hit in 9 cycles. The
  // slow line is the first or the last of the eight to take an entry, unless
  // the bump comes before its first check.
  task automatic misses_full_list();
    memory_speed(20, 20, 6, 12);
    for (int place = 0; place < 16; place++)
      for (int slow = 0; slow < 8; slow += 7) begin
        int tag;
        int arrivals[$];
        int waited;
        bit answered;
        tag = 'h700 + place * 2 + slow / 7;
        for (int b = 0; b < BANKS; b++)
          for (int l = 0; l < 8; l++)
            if (l == slow) read_delay(word_at(b, 60 + l, tag), 450);
            else model.read_hold_until[model.word_address(word_at(b, 60 + l, tag))] = cycle + 100000;

        // arrivals in the order of their places: each line's first check, checks
        // on the slow line up to the bump's place, and the bump (-1)
        for (int l = 0; l < 8; l++) arrivals.push_back(l);
        while (arrivals.size() < place) arrivals.push_back(slow);
        arrivals.insert(place, -1);
        foreach (arrivals[k]) begin
          if (arrivals[k] < 0) begin
            for (int b = 0; b < BANKS; b++) traffic.push_free(40'((word_at(b, 60 + slow, tag) << 9) + 16 * 30), 40'(16));
            wait_sent();
            clocks(16);
          end else begin
            for (int b = 0; b < BANKS; b++) check_keep((b + k) % PORTS, granule_at(b, 60 + arrivals[k], tag, k));
            wait_sent();
            clocks(6);
          end
        end

        // the fast lines are answered, and then must be installed
        for (int b = 0; b < BANKS; b++)
          for (int l = 0; l < 8; l++)
            if (l != slow) model.read_hold_until[model.word_address(word_at(b, 60 + l, tag))] = cycle;
        waited = 0;
        do begin
          @(posedge clk);
          waited++;
          answered = 1;
          for (int b = 0; b < BANKS; b++)
            for (int l = 0; l < 8; l++)
              if (l != slow) answered &= model.last_latency.exists(granule_at(b, 60 + l, tag, l < place ? l : l + 1));
        end while (!answered && waited < 300);
        clocks(120);
        for (int b = 0; b < BANKS; b++)
          for (int l = 0; l < 8; l++)
            if (l != slow) begin
              model.response_limit[granule_at(b, 60 + l, tag, 31)] = HIT_LATENCY;
              check_keep(b, granule_at(b, 60 + l, tag, 31));
            end
        drain();
        for (int b = 0; b < BANKS; b++) check_word(word_at(b, 60 + slow, tag), 29, 3);
        wait_checks();
      end
    drain();
  endtask

  // The youngest of a line's checks waits for a miss-answer credit after
  // every other check of the line is answered and its fill is written, while
  // a miss on another line waits for a free entry. The entry must not be
  // reused before that check is answered, so the check must see its own
  // line's version. Each pair gives the place of that check and the entry of
  // the line, three places for each entry, and the other entries hold reads
  // that outlast the case.
  task automatic misses_entry_reuse();
    int pairs[$][2];
    memory_speed(20, 20, 6, 12);
    for (int entry = 0; entry < 8; entry++) begin
      pairs.push_back('{entry + 2, entry});
      pairs.push_back('{entry + 5, entry});
      pairs.push_back('{14, entry});
    end
    foreach (pairs[n]) begin
      int place;
      int entry;
      int tag;
      int checks;
      int arrivals[$];
      place = pairs[n][0];
      entry = pairs[n][1];
      tag = 'h900 + n;
      for (int b = 0; b < BANKS; b++) begin
        for (int l = 0; l < 8; l++)
          if (l != entry) read_delay(word_at(b, 60 + l, tag), 450);
        model.read_hold_until[model.word_address(word_at(b, 60 + entry, tag))] = cycle + 100000;
      end

      // The lines of the lower entries, then an odd number of checks on the
      // line, the last in the given place, so that the last waits alone for
      // a credit, since credits come back in pairs. Other lines fill the
      // places between, and the waiting miss comes last.
      checks = place - entry + 1;
      if (checks > 7) checks = 7;
      if (checks % 2 == 0) checks--;
      for (int l = 0; l < entry; l++) arrivals.push_back(l);
      for (int k = 0; k < checks - 1; k++) arrivals.push_back(entry);
      for (int l = entry + 1; l < 8; l++)
        if (arrivals.size() < place) arrivals.push_back(l);
      while (arrivals.size() < place) arrivals.push_back(entry == 0 ? 1 : 0);
      arrivals.push_back(entry);
      for (int l = 0; l < 8; l++) begin
        bit found;
        found = 0;
        foreach (arrivals[k]) found |= arrivals[k] == l;
        if (!found) arrivals.push_back(l);
      end
      arrivals.push_back(8);
      foreach (arrivals[k]) begin
        for (int b = 0; b < BANKS; b++) check_keep((b + k) % PORTS, granule_at(b, 60 + arrivals[k], tag, k));
        wait_sent();
        clocks(6);
      end
      clocks(20);
      for (int b = 0; b < BANKS; b++) model.read_hold_until[model.word_address(word_at(b, 60 + entry, tag))] = cycle;
      drain();
      arrivals.delete();
    end
  endtask

  // A place r of every bank's waiting list is given to a check on line C
  // while an older check on C waits in a higher place h. Line X holds the
  // places below r and between, and line B takes place r first and is
  // answered once every place up to h is taken, so the second check on C
  // finds r the lowest free place. Both checks on C become ready to answer
  // in the same cycle.
  task automatic misses_place_reuse();
    int pairs[$][2];
    memory_speed(20, 20, 6, 12);
    pairs = '{'{5, 12}, '{0, 15}, '{3, 7}, '{8, 14}, '{1, 2}, '{11, 13}};
    foreach (pairs[n]) begin
      int reused;
      int higher;
      int tag;
      int lines[$];
      reused = pairs[n][0];
      higher = pairs[n][1];
      tag = 'hA00 + n;
      for (int b = 0; b < BANKS; b++)
        for (int line = 70; line <= 72; line++) model.read_hold_until[model.word_address(word_at(b, line, tag))] = cycle + 100000;

      // line numbers by place: 70 is X, 71 is B, 72 is C
      for (int k = 0; k < higher; k++) lines.push_back(k == reused ? 71 : 70);
      lines.push_back(72);
      foreach (lines[k]) begin
        for (int b = 0; b < BANKS; b++) check_keep((b + k) % PORTS, granule_at(b, lines[k], tag, k));
        wait_sent();
        clocks(6);
      end
      for (int b = 0; b < BANKS; b++) model.read_hold_until[model.word_address(word_at(b, 71, tag))] = cycle;
      clocks(80);
      for (int b = 0; b < BANKS; b++) check_keep((b + 3) % PORTS, granule_at(b, 72, tag, 31));
      wait_sent();
      clocks(20);
      for (int b = 0; b < BANKS; b++) model.read_hold_until[model.word_address(word_at(b, 72, tag))] = cycle;
      clocks(100);
      for (int b = 0; b < BANKS; b++) model.read_hold_until[model.word_address(word_at(b, 70, tag))] = cycle;
      drain();
      lines.delete();
    end
  endtask

  // a stream of one-granule frees over a missed word, so that bumps attach to
  // its miss entry before, during and after its fill request; the entries
  // below it hold slow reads
  task automatic misses_bump_stream();
    for (int busy = 0; busy < 8; busy++)
      for (int trial = 0; trial < 2; trial++) begin
        longint unsigned target[BANKS];
        memory_speed(300, 300, 6, 12);
        for (int j = 0; j < busy; j++)
          for (int b = 0; b < BANKS; b++) check_keep((b + j) % PORTS, granule_at(b, 80 + j, 'h440 + busy * 2 + trial, 0));
        clocks(busy + 12);
        memory_speed(20, 24, 6, 12);
        for (int b = 0; b < BANKS; b++) begin
          target[b] = word_at(b, 90 + busy, 'h440 + trial);
          check_keep(b, (target[b] << 5) | 31);
        end
        clocks(20);
        for (int n = 0; n < 24; n++) begin
          int bank;
          bank = n % 2 + 2 * random_below(4);
          traffic.push_free(40'((target[bank] << 9) + 16 * random_below(24)), 40'(16));
          clocks(random_below(4));
        end
        drain();
        for (int b = 0; b < BANKS; b++) check_word(target[b], 0, 24);
        drain();
      end
  endtask

  // more lines than a bank has miss entries, more waiters than it has credits,
  // and bumps waiting on the same entries as checks
  task automatic misses_crowded();
    memory_speed(40, 160, 60, 200, 90, 10);
    for (int round = 0; round < 3; round++) begin
      longint unsigned lines[BANKS][$];
      for (int b = 0; b < BANKS; b++)
        for (int j = 0; j < 12; j++) lines[b].push_back(word_at(b, 200 + round * 12 + j, 'h430));
      for (int t = 0; t < 120; t++) begin
        @(posedge clk);
        for (int p = 0; p < PORTS; p++)
          if (port_free(p)) begin
            int bank;
            bank = random_below(BANKS);
            check_any(p, (lines[bank][random_below(12)] << 5) | longint'(random_below(32)));
          end
        if (t % 6 == 0) begin
          int bank;
          bank = random_below(BANKS);
          traffic.push_free(40'((lines[bank][random_below(12)] << 9) + 16 * random_below(32)), 40'(16 * (1 + random_below(4))));
        end
      end
      drain();
      for (int b = 0; b < BANKS; b++)
        for (int j = 0; j < 12; j++) check_word(lines[b][j], random_below(29), 3);
      drain();
    end
  endtask

  // frees: adjacent, racing fills, around the pending match, at their limits, and large
  task automatic test_frees();
    longint unsigned word;
    longint writes_before;
    int race_delays[$];
    race_delays = '{0, 1, 2, 4, 8, 16, 30, 45, 70};
    memory_speed(6, 20, 6, 20);

    // two adjacent small frees in one word, then two on one granule, in every bank
    for (int b = 0; b < BANKS; b++) begin
      word = word_at(b, 5, 2);
      check_keep(0, word << 5);
      drain();
      traffic.push_free(40'((word << 9) + 3 * 16), 40'(16));
      traffic.push_free(40'((word << 9) + 4 * 16), 40'(16));
      drain();
      traffic.push_free(40'((word << 9) + 5 * 16), 40'(16));
      traffic.push_free(40'((word << 9) + 5 * 16), 40'(16));
      drain();
      check_word(word, 2, 5);
      drain();
    end

    // a bump racing the fill of its word
    memory_speed(40, 60, 6, 20);
    foreach (race_delays[i]) begin
      int delay;
      delay = race_delays[i];
      word = word_at(i % BANKS, 20 + i, 3);
      check_keep(2, (word << 5) | 7);
      clocks(delay);
      traffic.push_free(40'((word << 9) + 7 * 16), 40'(32));
      drain();
      check_word(word, 6, 4);
      drain();
    end

    // a check that reaches the pending match in each cycle around the free becoming pending
    memory_speed(6, 20, 60, 80);
    for (int offset = -5; offset <= 6; offset++) begin
      longint unsigned granule;
      word = word_at((offset + 8) % BANKS, 40 + offset + 5, 3);
      granule = (word << 5) | 10;
      check_keep(0, word << 5);
      drain();
      if (offset < 0) begin
        check_keep(4, granule);
        clocks(-offset);
        traffic.push_free(40'(granule << 4), 40'(16));
      end else begin
        traffic.push_free(40'(granule << 4), 40'(16));
        clocks(offset);
        check_keep(4, granule);
      end
      clocks(3);
      check_revoke(5, granule);
      drain();
      check_word(word, 9, 3);
      drain();
    end

    // a second free arriving while a miss of the first free's epoch is outstanding
    // still holds the checks behind it
    memory_speed(150, 150, 6, 20);
    for (int gap = 4; gap <= 16; gap += 6) begin
      longint unsigned cached;
      cached = word_at(6, 70 + gap, 3);
      check_keep(1, cached << 5);
      drain();
      check_keep(2, granule_at(7, 70 + gap, 4, 1));
      clocks(20);
      traffic.push_free(40'(word_at(5, 70 + gap, 4) << 9), 40'(16));
      traffic.push_free(40'(cached << 9), 40'(64));
      wait_frees_sent();
      clocks(gap);
      check_keep(3, (cached << 5) | 2);
      check_revoke(4, (cached << 5) | 3);
      drain();
    end

    // frees over missed words whose answers still queue behind hits on their
    // port; each acknowledge must wait for those answers, which were looked up first
    begin
      longint unsigned hot[BANKS][$];
      longint unsigned warm_list[$];
      for (int b = 0; b < BANKS; b++)
        for (int j = 0; j < 4; j++) begin
          hot[b].push_back(word_at(b, 150 + j, 3));
          warm_list.push_back(hot[b][j]);
        end
      warm(warm_list);
      memory_speed(40, 40, 2, 2);
      for (int trial = 0; trial < 2; trial++) begin
        longint unsigned missed[$];
        missed.delete();
        for (int m = 0; m < 64; m++) missed.push_back(word_at(m % BANKS, 160 + trial * 8 + m / BANKS, 5));
        for (int t = 0; t < 400; t++) begin
          @(posedge clk);
          for (int p = 0; p < PORTS; p++)
            if (port_free(p)) begin
              if (p == 0 && t >= 20 && t < 84) check_keep(0, missed[t - 20] << 5);
              else check_any(p, (hot[(p + cycle + 1) % BANKS][random_below(4)] << 5) | longint'(random_below(32)));
            end
          if (t == 88 + trial * 10)
            for (int m = 56; m < 64; m++) traffic.push_free(40'(missed[m] << 9), 40'(32));
        end
        drain();
        for (int m = 56; m < 64; m++) check_word(missed[m], 0, 1);
        drain();
      end
    end

    // the free queue full: a large free ahead of the others, and a free with
    // nothing to bump in every entry in turn, each acknowledged at once
    memory_speed(6, 20, 300, 400);
    begin
      longint unsigned leading;
      leading = word_at(0, 176, 6);
      traffic.push_free(40'(leading << 9), 40'(16384));
      for (int n = 0; n < 23; n++) begin
        traffic.push_free(40'(granule_at(n % BANKS, 200 + n, 6, 0) << 4), 40'(0));
        traffic.push_free(40'(granule_at(n % BANKS, 200 + n, 6, n) << 4), 40'(16 * (1 + n % 3)));
      end
      wait_frees_sent();
      for (int n = 0; n < 23; n++) check_any(n % PORTS, granule_at(n % BANKS, 200 + n, 6, n));
      drain();
      for (int n = 0; n < 23; n++) check_word(word_at(n % BANKS, 200 + n, 6), n, 3);
      for (int w = 0; w < 32; w += 5) check_word(leading + w, w, 1);
      drain();
    end

    // checks from every port in each cycle around a free becoming pending, on
    // granules whose tags have every bit but one set
    reconfigure(WIDE_BASE, WIDE_LIMIT, WIDE_TAG_BASE);
    memory_speed(6, 20, 60, 80);
    for (int offset = -3; offset <= 4; offset++) begin
      longint unsigned first;
      word = word_at((offset + 8) % BANKS, 60 + offset, ((1 << WIDE_TAG_BITS) - 1) ^ (1 << (offset + 8)));
      first = (word << 5) | 8;
      check_keep(0, word << 5);
      drain();
      if (offset < 0) begin
        for (int p = 0; p < PORTS; p++) check_keep(p, first + p);
        clocks(-offset);
        traffic.push_free(40'(first << 4), 40'(16 * PORTS));
      end else begin
        traffic.push_free(40'(first << 4), 40'(16 * PORTS));
        clocks(offset);
        for (int p = 0; p < PORTS; p++) check_keep(p, first + p);
      end
      clocks(3);
      for (int p = 0; p < PORTS; p++) check_revoke(p, first + (p + 3) % PORTS);
      drain();
      check_word(word, 7, 10);
      drain();
    end
    reconfigure(REGION_BASE, REGION_LIMIT, TAG_BASE);

    // frees at their limits
    memory_speed(6, 20, 6, 20);
    word = word_at(2, 60, 4);
    check_keep(1, word << 5);
    drain();
    writes_before = model.axi_writes;
    traffic.push_free(40'(word << 9), 40'(0));
    traffic.push_free(40'((word << 9) + 16 * 7 + 5), 40'(0));
    traffic.push_free(REGION_LIMIT + 40'h1000, 40'(64));
    traffic.push_free(REGION_BASE - 40'h1000, 40'h1000);
    traffic.push_free(40'hFF_FFFF_FFF0, 40'(0));
    drain();
    if (model.axi_writes != writes_before) model.fail("a free with nothing inside the region wrote to DRAM");
    traffic.push_free(40'((word << 9) + 16 * 3 + 8), 40'(3));
    traffic.push_free(40'((word << 9) + 16 * 6 + 12), 40'(8));
    traffic.push_free(40'((word << 9) + 16 * 9 + 15), 40'(1));
    traffic.push_free(40'((word << 9) + 16 * 12 + 1), 40'(16));
    drain();
    check_word(word, 2, 14);
    traffic.push_free(REGION_BASE - 40'h1000, 40'h1000 + 40'd1024);
    traffic.push_free(REGION_LIMIT - 40'd1024, 40'h2000);
    drain();
    check_word(model.region_base, 0, 4);
    check_word(model.region_base + 1, 30, 2);
    check_word(model.region_limit - 1, 28, 4);
    drain();

    // a region that ends one word below the top of the address space
    reconfigure(40'hFF_FFF0_0000, 40'hFF_FFFF_FE00, TAG_BASE);
    for (int n = 1; n <= 4; n++) check_keep(n, (model.region_limit - n) << 5);
    drain();
    memory_speed(6, 20, 150, 200);
    traffic.push_free(40'hFF_FFFF_F800, 40'h800);
    wait_frees_sent();
    clocks(10);
    for (int n = 1; n <= 4; n++) check_word(model.region_limit - n, 0, 2);
    drain();
    memory_speed(6, 20, 6, 20);
    traffic.push_free(40'hFF_FFFF_FC05, 40'hFF_FFFF_FFFF);
    traffic.push_free(40'hFF_FFFF_FFF0, 40'h10);
    drain();
    for (int n = 1; n <= 3; n++) check_word(model.region_limit - n, 0, 2);
    drain();
    reconfigure(REGION_BASE, REGION_LIMIT, TAG_BASE);

    // 20 KB over cached words, with write responses far slower than the writeback credits
    begin
      longint unsigned first;
      longint unsigned warm_list[$];
      first = word_at(0, 64, 5);
      for (int w = 0; w < 40; w++) warm_list.push_back(first + w);
      warm(warm_list);
      memory_speed(6, 20, 200, 300);
      traffic.push_free(40'(first << 9), 40'(20480));
      wait_frees_sent();
      clocks(12);
      for (int w = 0; w < 40; w += 3) check_any(w % PORTS, ((first + w) << 5) | longint'(w % 32));
      check_any(7, (first + 40) << 5);
      check_any(6, (first - 1) << 5);
      drain();
      memory_speed(6, 20, 6, 20);
      for (int w = 0; w < 40; w++) check_keep(w % PORTS, ((first + w) << 5) | longint'((w * 7) % 32));
      drain();
    end
  endtask

  // write hazards against pending frees
  task automatic test_hazards();
    longint unsigned word;
    memory_speed(6, 20, 80, 120);

    // nothing pending: every request granted in order
    make_pool(16, 4);
    for (int i = 0; i < 24; i++) random_hazard(i % HAZARD_PORTS);
    drain();

    // requests behind a pending free wait, and so does every later request on that port
    word = word_at(3, 77, 2);
    traffic.push_free(40'((word << 9) + 64), 40'(64));
    wait_frees_sent();
    clocks(6);
    traffic.push_hazard(0, 40'((word << 9) + 64 + 17));
    traffic.push_hazard(0, 40'((word << 9) + 128));
    traffic.push_hazard(1, 40'((word << 9)));
    traffic.push_hazard(1, 40'((word << 9) + 127));
    traffic.push_hazard(1, 40'((word << 9) + 192));
    drain();

    // a request in each cycle around the free becoming pending
    for (int offset = -4; offset <= 6; offset++) begin
      word = word_at(5, 90 + offset + 4, 2);
      if (offset < 0) begin
        traffic.push_hazard(offset & 1, 40'(word << 9));
        clocks(-offset);
        traffic.push_free(40'(word << 9), 40'(512));
      end else begin
        traffic.push_free(40'(word << 9), 40'(512));
        clocks(offset);
        traffic.push_hazard(offset & 1, 40'(word << 9) + 40'(offset * 64));
      end
      clocks(2);
      traffic.push_hazard(1 - (offset & 1), 40'(word << 9) + 40'h1F0);
      drain();
    end

    hazards_queued();

    // both ports every cycle, with frees and checks over the same lines
    memory_speed(6, 30, 20, 90, 85, 15);
    make_pool(12, 2);
    random_traffic(1500, 30, 40, 100);
    drain();
  endtask

  // On each port a request held by a free that is soon acknowledged is
  // followed by one held by a slow free and one to three that nothing holds,
  // so that the second waits in the queue while later requests arrive. The
  // rounds move it through every place of the queue. +queue_delay=N sends the
  // later requests N cycles after the held ones, to show that the
  // confirmation below fails when they arrive after the second is granted.
  task automatic hazards_queued();
    longint unsigned quick[8];
    longint unsigned slow[8];
    longint unsigned warm_list[$];
    int delay;
    int first[HAZARD_PORTS];
    int queued;
    memory_speed(6, 12, 6, 12);
    delay = 0;
    void'($value$plusargs("queue_delay=%d", delay));
    queued = 0;
    for (int round = 0; round < 8; round++) begin
      quick[round] = word_at(round % BANKS, 150 + round, 5);
      slow[round] = word_at((round + 3) % BANKS, 170 + round, 5);
      warm_list.push_back(quick[round]);
    end
    warm(warm_list);

    for (int round = 0; round < 8; round++) begin
      read_delay(slow[round], 300);
      traffic.push_free(40'(quick[round] << 9), 40'(128));
      traffic.push_free(40'(slow[round] << 9), 40'(128));
      wait_frees_sent();
      clocks(4);
      for (int h = 0; h < HAZARD_PORTS; h++) begin
        first[h] = model.hazard_transfer_cycles[h].size();
        traffic.push_hazard(h, 40'(quick[round] << 9) + 40'(64 * h + 5));
        traffic.push_hazard(h, 40'(slow[round] << 9) + 40'(64 * h + 9));
      end
      if (delay > 0) clocks(delay);
      for (int h = 0; h < HAZARD_PORTS; h++)
        for (int n = 0; n <= round % 3; n++) traffic.push_hazard(h, 40'(slow[round] << 9) + 40'(256 + 64 * n));
      drain();

      // every later request must have been taken before the held one was granted
      for (int h = 0; h < HAZARD_PORTS; h++) begin
        int held;
        int later;
        held = first[h] + 1;
        later = 0;
        if (model.hazard_transfer_cycles[h].size() != held + 2 + round % 3 || model.hazard_grant_cycles[h].size() != held + 2 + round % 3) begin
          model.fail($sformatf("hazards_queued: round %0d port %0d saw %0d transfers and %0d grants, expected %0d", round, h,
                               model.hazard_transfer_cycles[h].size() - first[h], model.hazard_grant_cycles[h].size() - first[h], 3 + round % 3));
          continue;
        end
        for (int n = held + 1; n < held + 2 + round % 3; n++)
          if (model.hazard_transfer_cycles[h][n] < model.hazard_grant_cycles[h][held]) later++;
        if (later == 1 + round % 3) queued++;
        else model.fail($sformatf("hazards_queued: round %0d port %0d took %0d of %0d later requests before granting the held one (cycle %0d)", round, h,
                                  later, 1 + round % 3, model.hazard_grant_cycles[h][held]));
      end
    end
    $display("hazards_queued: %0d of %0d rounds and ports took every later request while the held one waited", queued, 8 * HAZARD_PORTS);
  endtask

  // every register, PSLVERR cases and counters
  task automatic test_apb();
    logic [31:0] data;
    logic [11:0] unlisted[$];
    logic [11:0] read_only[$];
    logic [11:0] cleared[$];

    // values after a main reset
    traffic.enabled = 0;
    main_reset_pulse();
    wait_bridge();
    cleared = '{REG_CTRL, REG_REGION_BASE_LO, REG_REGION_BASE_HI, REG_REGION_LIMIT_LO, REG_REGION_LIMIT_HI, REG_TAG_BASE_LO, REG_TAG_BASE_HI,
                REG_CHECKS, REG_REVOKES, REG_UNCHECKED, REG_MISSES, REG_HOLDS, REG_FREES, REG_READ_ERRORS, REG_WRITE_ERRORS};
    foreach (cleared[i]) apb_expect(cleared[i], 32'h0, $sformatf("register 'h%03h after reset", cleared[i]));
    apb_read(REG_STATUS, data);
    if (data[3:2] != 0 || data[31:4] != 0) model.fail($sformatf("STATUS reads 'h%08h after reset", data));

    // stored bits of each read-write register
    configure(40'hFF_FFFF_FFFF, 40'hFF_FFFF_FFFF, 40'hFF_FFFF_FFFF);
    apb_read(REG_STATUS, data);
    if (data[1]) model.fail("STATUS reports the banks ready right after a region write");
    apb_expect(REG_REGION_BASE_LO, 32'hFFFF_FE00, "REGION_BASE_LO");
    apb_expect(REG_REGION_BASE_HI, 32'h0000_00FF, "REGION_BASE_HI");
    apb_expect(REG_REGION_LIMIT_LO, 32'hFFFF_FE00, "REGION_LIMIT_LO");
    apb_expect(REG_REGION_LIMIT_HI, 32'h0000_00FF, "REGION_LIMIT_HI");
    apb_expect(REG_TAG_BASE_LO, 32'hFFFF_FFF0, "TAG_BASE_LO");
    apb_expect(REG_TAG_BASE_HI, 32'h0000_00FF, "TAG_BASE_HI");
    apb_write(REG_REGION_BASE_HI, 32'hFFFF_FF5A);
    apb_expect(REG_REGION_BASE_HI, 32'h0000_005A, "REGION_BASE_HI");
    apb_write(REG_CTRL, 32'hFFFF_FFFE);
    apb_expect(REG_CTRL, 32'h0, "CTRL");
    configure(REGION_BASE, REGION_LIMIT, TAG_BASE);
    wait_banks_ready();
    apb_write(REG_STATUS, 32'hFFFF_FFFF);
    apb_expect(REG_STATUS, 32'h0000_0003, "STATUS when idle");
    apb_expect(REG_REGION_BASE_LO, REGION_BASE[31:0], "REGION_BASE_LO");
    apb_expect(REG_REGION_LIMIT_LO, REGION_LIMIT[31:0], "REGION_LIMIT_LO");
    apb_expect(REG_TAG_BASE_LO, TAG_BASE[31:0], "TAG_BASE_LO");
    apb_expect(REG_TAG_BASE_HI, {24'h0, TAG_BASE[39:32]}, "TAG_BASE_HI");
    apb_expect(REG_ID, ID_VALUE, "ID");
    set_enable(1);
    traffic.enabled = 1;

    // PSLVERR, with no effect
    unlisted = '{12'h040, 12'h044, 12'h080, 12'h0F8, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    read_only = '{REG_CHECKS, REG_REVOKES, REG_UNCHECKED, REG_MISSES, REG_HOLDS, REG_FREES, REG_READ_ERRORS, REG_WRITE_ERRORS, REG_ID};
    foreach (unlisted[i]) begin
      apb_expect_error(0, unlisted[i]);
      apb_expect_error(1, unlisted[i]);
    end
    foreach (read_only[i]) apb_expect_error(1, read_only[i]);
    apb_expect(REG_ID, ID_VALUE, "ID after a write");
    apb_expect(REG_CTRL, 32'h1, "CTRL after rejected writes");
    check_registers();

    // counters over a sequence whose outcome is exact
    model.exact_latency_phase = 1;
    for (int i = 0; i < 40; i++) check_unchecked(i % PORTS);
    drain();
    model.exact_latency_phase = 0;
    for (int i = 0; i < 16; i++) begin
      check_keep(i % PORTS, granule_at(i % BANKS, 30 + i, 6, i));
      wait_checks();
    end
    model.exact_latency_phase = 1;
    for (int i = 0; i < 16; i++) begin
      if (i % 3 == 0) check_revoke((i + 1) % PORTS, granule_at(i % BANKS, 30 + i, 6, i));
      else check_keep((i + 1) % PORTS, granule_at(i % BANKS, 30 + i, 6, i));
    end
    drain();
    model.exact_latency_phase = 0;
    apb_read(REG_MISSES, data);
    if (data != 32'(model.misses_min)) model.fail($sformatf("MISSES reads %0d after %0d first touches and their repeats", data, model.misses_min));

    memory_speed(6, 20, 200, 250);
    traffic.push_free(40'(granule_at(2, 32, 6, 0) << 4), 40'(512));
    wait_frees_sent();
    clocks(8);
    for (int i = 0; i < 3; i++) check_keep(i, granule_at(2, 32, 6, 2 + i));
    drain();
    memory_speed(2, 24, 2, 24, 80, 20);
    apb_read(REG_HOLDS, data);
    if (data != 32'd3) model.fail($sformatf("HOLDS reads %0d after three held checks", data));
    apb_status_busy();
    check_registers();
    check_registers();
    apb_back_to_back_chains();
  endtask

  // Back-to-back transfers, reads and writes mixed, with the unit drained.
  // The first chain ends with the enable cleared, and the second rewrites the
  // configuration, which is allowed only then.
  task automatic apb_back_to_back_chains();
    apb_transfer_t steps[$];

    // counters and status
    steps = '{apb_step(1, REG_STATUS, 32'hC),
              apb_step(0, REG_ID, ID_VALUE),
              apb_step(0, REG_CHECKS, 32'(model.count_checks)),
              apb_step(0, REG_REVOKES, 32'(model.count_revokes)),
              apb_step(0, REG_UNCHECKED, 32'(model.count_unchecked)),
              apb_step(0, REG_FREES, 32'(model.count_frees)),
              apb_step(0, REG_READ_ERRORS, 32'(model.count_read_errors)),
              apb_step(0, REG_WRITE_ERRORS, 32'(model.count_write_errors)),
              apb_step(0, REG_STATUS, 32'h3),
              apb_step(1, REG_CHECKS, 32'hFFFF_FFFF, 1),
              apb_step(0, REG_CHECKS, 32'(model.count_checks)),
              apb_step(0, REG_CTRL, 32'h1),
              apb_step(1, REG_CTRL, 32'h0),
              apb_step(0, REG_CTRL, 32'h0),
              apb_step(0, REG_ID, ID_VALUE)};
    apb_chain(steps, "apb_back_to_back counters");
    model.sticky_read_error = 0;
    model.sticky_write_error = 0;
    model.enable = 0;
    model.traffic_blocked = 1;
    model.blocked_from = cycle;

    // configuration, each register read right after its own write
    steps = '{apb_step(1, REG_TAG_BASE_LO, 32'h5A5A_5A5F),
              apb_step(0, REG_ID, ID_VALUE),
              apb_step(0, REG_TAG_BASE_LO, 32'h5A5A_5A50),
              apb_step(1, REG_TAG_BASE_LO, TAG_BASE[31:0]),
              apb_step(0, REG_TAG_BASE_LO, TAG_BASE[31:0]),
              apb_step(1, REG_REGION_BASE_HI, 32'h0000_00A5),
              apb_step(0, REG_REGION_BASE_HI, 32'h0000_00A5),
              apb_step(1, 12'h040, 32'hFFFF_FFFF, 1),
              apb_step(1, REG_REGION_BASE_HI, {24'h0, REGION_BASE[39:32]}),
              apb_step(1, REG_ID, 32'h0, 1),
              apb_step(0, REG_ID, ID_VALUE),
              apb_step(0, REG_REGION_BASE_LO, REGION_BASE[31:0]),
              apb_step(0, REG_REGION_BASE_HI, {24'h0, REGION_BASE[39:32]}),
              apb_step(0, REG_REGION_LIMIT_LO, REGION_LIMIT[31:0]),
              apb_step(0, REG_REGION_LIMIT_HI, {24'h0, REGION_LIMIT[39:32]}),
              apb_step(0, REG_TAG_BASE_HI, {24'h0, TAG_BASE[39:32]}),
              apb_step(0, 12'h044, 32'h0, 1),
              apb_step(0, REG_TAG_BASE_LO, TAG_BASE[31:0])};
    apb_chain(steps, "apb_back_to_back configuration");
    model.tags_invalidated();
    wait_banks_ready();
    set_enable(1);
  endtask

  // One check at a time on each port in turn, each sent 9 cycles after the
  // one before, so that a check is always between its transfer and its
  // response. STATUS read meanwhile must never report the unit idle.
  task automatic apb_status_busy();
    logic [31:0] data;
    bit streaming;
    int idle_reads;
    for (int port = 0; port < PORTS; port++) begin
      streaming = 1;
      idle_reads = 0;
      fork
        while (streaming) begin
          @(posedge clk);
          check_unchecked(port);
          clocks(8);
        end
        begin
          clocks(40);
          for (int i = 0; i < 24; i++) begin
            apb_read(REG_STATUS, data);
            if (data[0]) idle_reads++;
          end
          streaming = 0;
        end
      join
      if (idle_reads > 0)
        model.fail($sformatf("STATUS read idle %0d times of 24 while checks from port %0d were in flight", idle_reads, port));
      drain();
    end
  endtask

  // DRAM read and write errors
  task automatic test_errors();
    longint unsigned read_slverr;
    longint unsigned read_decerr;
    longint unsigned read_once;
    longint unsigned write_slverr;
    longint unsigned bump_read;
    longint unsigned write_decerr;
    logic [31:0] data;
    memory_speed(6, 20, 6, 20);

    read_slverr = word_at(0, 11, 7);
    read_decerr = word_at(1, 12, 7);
    read_once = word_at(2, 13, 7);
    write_slverr = word_at(3, 14, 7);
    bump_read = word_at(4, 15, 7);
    write_decerr = word_at(5, 16, 7);
    model.read_error_count[model.word_address(read_slverr)] = -1;
    model.read_error_code[model.word_address(read_slverr)] = RESP_SLVERR;
    model.read_error_count[model.word_address(read_decerr)] = -1;
    model.read_error_code[model.word_address(read_decerr)] = RESP_DECERR;
    model.read_error_count[model.word_address(read_once)] = 1;
    model.read_error_code[model.word_address(read_once)] = RESP_SLVERR;

    // a check whose word cannot be read is revoked, and nothing is installed
    check_word(read_slverr, 0, 3);
    drain();
    check_word(read_decerr, 4, 2);
    drain();
    check_keep(1, read_once << 5);
    drain();
    check_word(read_once, 0, 3);
    drain();
    apb_read(REG_STATUS, data);
    if (!data[2] || data[3]) model.fail($sformatf("STATUS reads 'h%0h after read errors only", data[3:0]));
    apb_expect(REG_READ_ERRORS, 32'(model.count_read_errors), "READ_ERRORS");
    apb_write(REG_STATUS, 32'h4);
    model.sticky_read_error = 0;
    apb_expect(REG_STATUS, 32'h3, "STATUS after clearing the read error");

    // a write error gives an acknowledge with its error flag and the sticky bit
    check_keep(2, write_slverr << 5);
    drain();
    model.write_error_count[model.word_address(write_slverr)] = -1;
    model.write_error_code[model.word_address(write_slverr)] = RESP_SLVERR;
    traffic.push_free(40'((write_slverr << 9) + 32), 40'(16));
    drain();
    apb_read(REG_STATUS, data);
    if (data[3:0] != 4'hB) model.fail($sformatf("STATUS reads 'h%0h after a write error", data[3:0]));
    apb_write(REG_STATUS, 32'h8);
    model.sticky_write_error = 0;

    // a read error on a bump whose word missed
    model.read_error_count[model.word_address(bump_read)] = -1;
    model.read_error_code[model.word_address(bump_read)] = RESP_SLVERR;
    traffic.push_free(40'((bump_read << 9) + 16), 40'(48));
    drain();
    apb_read(REG_STATUS, data);
    if (data[3:0] != 4'h7) model.fail($sformatf("STATUS reads 'h%0h after a read error on a bump", data[3:0]));
    check_word(bump_read, 0, 4);
    drain();
    for (int b = 0; b < BANKS; b++) begin
      longint unsigned failing;
      failing = word_at(b, 17, 7);
      model.read_error_count[model.word_address(failing)] = -1;
      model.read_error_code[model.word_address(failing)] = RESP_SLVERR;
      traffic.push_free(40'((failing << 9) + 16 * b), 40'(32));
    end
    drain();
    for (int b = 0; b < BANKS; b++) check_word(word_at(b, 17, 7), b, 2);
    drain();
    errors_failed_bump_places();
    errors_read_under_load();

    // a free over several words, one of which fails once with DECERR
    model.write_error_count[model.word_address(write_decerr)] = 1;
    model.write_error_code[model.word_address(write_decerr)] = RESP_DECERR;
    traffic.push_free(40'(((write_decerr - 2) << 9) + 16 * 30), 40'(16 * 70));
    drain();
    if (!model.all_frees[$].error) model.fail("a free whose write failed with DECERR was acknowledged without error");
    for (longint unsigned w = write_decerr - 2; w <= write_decerr + 2; w++) check_word(w, 0, 2);
    drain();
    check_registers();
    apb_write(REG_STATUS, 32'hC);
    model.sticky_read_error = 0;
    model.sticky_write_error = 0;
    apb_expect(REG_STATUS, 32'h3, "STATUS after clearing both errors");

    // traffic over words that include failing ones
    memory_speed(4, 40, 4, 60, 85, 15);
    make_pool(20, 3);
    pool.push_back(read_slverr);
    pool.push_back(read_decerr);
    pool.push_back(write_slverr);
    random_traffic(1200, 40, 30, 10);
    drain();
  endtask

  // a bump on a word whose read fails, in every place of the waiting list,
  // with the places below it held by checks on a slow line
  task automatic errors_failed_bump_places();
    for (int place = 0; place < 16; place++) begin
      longint unsigned held[BANKS];
      longint unsigned failing[BANKS];
      for (int b = 0; b < BANKS; b++) begin
        held[b] = word_at(b, 30, 8 + place);
        failing[b] = word_at(b, 31, 8 + place);
        read_delay(held[b], 120);
        model.read_error_count[model.word_address(failing[b])] = -1;
        model.read_error_code[model.word_address(failing[b])] = RESP_SLVERR;
      end
      for (int n = 0; n < place; n++)
        for (int b = 0; b < BANKS; b++) check_keep((b + n) % PORTS, (held[b] << 5) | longint'(n));
      wait_sent();
      clocks(12);
      for (int b = 0; b < BANKS; b++) traffic.push_free(40'((failing[b] << 9) + 16 * b), 40'(32));
      drain();
      for (int b = 0; b < BANKS; b++) check_word(failing[b], b, 2);
      drain();
    end
  endtask

  // The first read of a word fails while every port offers a check on it in
  // 8% of cycles, and a free of the whole word follows 1000 cycles later. Only
  // the checks waiting for that read may be revoked for it, so a later miss
  // must read the word again before the free, and the free must bump the
  // word and be acknowledged without error.
  task automatic errors_read_under_load();
    longint unsigned word;
    longint unsigned address;
    int first_event;
    longint failed;
    longint reread;
    int later_checks;
    cru_free free;
    word = word_at(6, 40, 12);
    address = model.word_address(word);
    model.read_error_count[address] = 1;
    model.read_error_code[address] = RESP_SLVERR;
    model.watch_word(address);
    first_event = model.error_events.size();
    failed = 0;
    reread = 0;
    later_checks = 0;

    for (int t = 0; t < 1100; t++) begin
      @(posedge clk);
      if (t == 1000) traffic.push_free(40'(word << 9), 40'(512));
      for (int p = 0; p < PORTS; p++)
        if (traffic.checks[p].size() < 2 && random_below(100) < 8) begin
          check_any(p, (word << 5) | longint'(random_below(32)));
          if (failed != 0) later_checks++;
        end
      for (int i = first_event; i < model.error_events.size(); i++)
        if (failed == 0 && model.error_events[i].word_address == address && !model.error_events[i].write) failed = model.error_events[i].cycle;
      if (failed != 0 && reread == 0 && model.read_address_cycle.exists(address) && model.read_address_cycle[address] > failed)
        reread = model.read_address_cycle[address];
    end
    drain();

    free = model.all_frees[$];
    if (failed == 0) begin
      model.fail($sformatf("read under load: no read of word 'h%0h failed", word));
      return;
    end
    if (reread == 0 || reread > free.transfer_cycle)
      model.fail($sformatf("read under load: word 'h%0h, whose read failed in cycle %0d, was not read again before its free was transferred in cycle %0d", word, failed, free.transfer_cycle));
    if (free.error)
      model.fail($sformatf("read under load: the free of word 'h%0h was acknowledged with an error", word));
    if (!model.write_address_cycle.exists(address) || model.write_address_cycle[address] < free.transfer_cycle)
      model.fail($sformatf("read under load: word 'h%0h was not written after its free", word));
    model.note($sformatf("read under load: word 'h%0h failed in cycle %0d, read again in cycle %0d, %0d checks offered after the failure, free transferred in cycle %0d and acknowledged in cycle %0d with error %0d",
                         word, failed, reread, later_checks, free.transfer_cycle, free.ack_cycle, free.error));
  endtask

  // resets of each domain, alone and together, at their minimum length
  task automatic reset_during_transfer(int offset, bit main, bit apb, bit write);
    logic [31:0] data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
    fork
      u_apb.access(write, write ? REG_STATUS : REG_REGION_BASE_LO, 32'h0, data, error, outcome, wait_cycles);
      begin
        @(posedge apb_psel);
        repeat (offset) @(posedge clk);
        if (main && apb) both_resets_pulse();
        else if (main) main_reset_pulse();
        else apb_reset_pulse();
      end
    join
    if (outcome == APB_HUNG) model.fail($sformatf("APB access cut by a reset %0d clk cycles into it never completed", offset));
    if (outcome == APB_DONE && !error && !write && !main && data !== REGION_BASE[31:0])
      model.fail($sformatf("REGION_BASE_LO reads 'h%08h across an APB reset", data));
    if (!apb && outcome == APB_ABORTED) model.fail("APB access ended without PREADY during a main reset alone");
  endtask

  task automatic after_apb_reset();
    apb_expect(REG_CTRL, 32'h1, "CTRL after an APB reset");
    apb_expect(REG_REGION_BASE_LO, REGION_BASE[31:0], "REGION_BASE_LO after an APB reset");
    apb_expect(REG_TAG_BASE_LO, TAG_BASE[31:0], "TAG_BASE_LO after an APB reset");
  endtask

  task automatic test_resets();
    int step;
    int span;
    logic [31:0] data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
    step = 5;
    void'($value$plusargs("reset_step=%d", step));
    make_pool(24, 3);

    // a main reset alone in mid-traffic, with reads and writes outstanding on AXI
    memory_speed(30, 80, 40, 100, 85, 15);
    fork
      random_traffic(500, 50, 60, 30);
      begin
        clocks(350);
        fork
          main_reset_pulse(300);
          begin
            pclocks(8);
            u_apb.access(0, REG_CTRL, 32'h0, data, error, outcome, wait_cycles);
            if (outcome != APB_DONE || !error || wait_cycles != 0)
              model.fail($sformatf("APB access during a main reset: outcome %0d, PSLVERR %0d, %0d wait cycles", outcome, error, wait_cycles));
          end
        join
      end
    join
    traffic.flush();
    u_apb.access(0, REG_ID, 32'h0, data, error, outcome, wait_cycles);
    if (outcome != APB_DONE) model.fail("APB access in the first cycle after a main reset did not complete");
    clocks(100);
    memory_speed(4, 30, 4, 30, 85, 15);
    start_unit();
    random_traffic(300, 40, 30, 20);
    drain();

    // a main reset right after an acknowledge: the bump must survive
    for (int delay = 0; delay < 3; delay++) begin
      longint unsigned word;
      longint unsigned acks;
      word = word_at(delay + 2, 150 + delay, 1);
      check_keep(0, word << 5);
      drain();
      acks = model.count_frees;
      traffic.push_free(40'((word << 9) + 16 * 4), 40'(64));
      while (model.count_frees == acks) @(posedge clk);
      repeat (delay) @(negedge clk);
      main_reset_pulse();
      start_unit();
      check_word(word, 3, 6);
      drain();
    end

    // APB reset alone in each cycle of a transfer, with traffic running
    memory_speed(4, 30, 4, 30, 85, 15);
    u_apb.access(0, REG_REGION_BASE_LO, 32'h0, data, error, outcome, wait_cycles);
    span = (wait_cycles + 3) * 14;
    $display("resets: an APB read takes %0d wait cycles; sweeping resets over %0d clk cycles in steps of %0d", wait_cycles, span, step);
    fork
      random_traffic(span / step * 2 * 200, 30, 5, 10);
      for (int offset = 0; offset <= span; offset += step) begin
        reset_during_transfer(offset, 0, 1, offset / step % 2);
        after_apb_reset();
      end
    join
    drain();

    // main reset alone, and both together, in each cycle of a transfer
    for (int together = 0; together < 2; together++)
      for (int offset = 0; offset <= span; offset += step) begin
        traffic.flush();
        reset_during_transfer(offset, 1, together, 0);
        start_unit();
        for (int p = 0; p < PORTS; p++) check_any(p, pool_granule());
        drain();
      end
  endtask

  // a change of region or tag storage between idle periods must not leave stale hits
  task automatic test_config();
    longint unsigned words[$];
    logic [3:0] old_colors[$];
    memory_speed(4, 20, 4, 20);
    for (int i = 0; i < 24; i++) words.push_back(word_at(i % BANKS, 50 + i, 2));
    warm(words);
    foreach (words[i]) old_colors.push_back(model.settled_version(words[i] << 5 | 3));
    traffic.push_free(40'(words[0] << 9), 40'(512));
    drain();

    reconfigure(REGION_BASE, REGION_LIMIT, TAG_BASE + 40'h10_0000);
    foreach (words[i]) begin
      check_color(i % PORTS, words[i] << 5 | 3, old_colors[i]);
      check_keep((i + 1) % PORTS, words[i] << 5 | 3);
    end
    drain();
    traffic.push_free(40'(words[1] << 9), 40'(1024));
    drain();
    check_word(words[1], 0, 2);
    drain();

    reconfigure(REGION_BASE + 40'h10_0000, REGION_LIMIT + 40'h10_0000, TAG_BASE + 40'h10_0000);
    foreach (words[i]) begin
      check_color(i % PORTS, words[i] << 5 | 3, old_colors[i]);
      check_keep((i + 2) % PORTS, words[i] << 5 | 3);
    end
    drain();

    reconfigure(REGION_BASE, REGION_BASE + 40'h8_0000, TAG_BASE);
    foreach (words[i]) check_keep(i % PORTS, words[i] << 5 | 3);
    check_keep(0, (longint'(REGION_BASE + 40'h8_0000) >> 4) + 5);
    drain();

    reconfigure(REGION_BASE, REGION_LIMIT, TAG_BASE);
    foreach (words[i]) begin
      check_color(i % PORTS, words[i] << 5 | 3, old_colors[i]);
      check_keep((i + 3) % PORTS, words[i] << 5 | 3);
    end
    check_word(words[0], 0, 2);
    drain();

    reconfigure(WIDE_BASE, WIDE_LIMIT, WIDE_TAG_BASE);
    checks_corrected_bases();
    checks_correction_sign(40'h00_0000_4100, 14'h3800, 40'h00_0000_3800, 40'h00_0000_B800);
    checks_correction_sign(40'h00_0000_F900, 14'h0100, 40'h00_0001_0100, 40'h00_0000_8100);
    reconfigure(REGION_BASE, REGION_LIMIT, TAG_BASE);
    checks_correction_sign(REGION_LIMIT + 40'h0100, 14'h3800, REGION_LIMIT - 40'h0800, REGION_LIMIT + 40'h7800);
    checks_correction_sign(REGION_BASE + 40'h3900, 14'h0100, REGION_BASE + 40'h4100, REGION_BASE - 40'h3F00);
  endtask

  // Capabilities at exponent 0 whose address lies one 16 KB block above its
  // base (correction -1) or below it (+1). A correction of the wrong sign
  // rebuilds the other base given, two blocks away. The true granule is
  // bumped once if its version equals the other's, and every revoke carries
  // the other granule's version, so a wrong sign changes the answer of both
  // checks, or of the revoke alone where the other base lies outside the
  // region.
  task automatic checks_correction_sign(logic [39:0] address, logic [13:0] mantissa, logic [39:0] base, logic [39:0] wrong_base);
    longint unsigned granule;
    longint unsigned wrong_granule;
    bit wrong_in_region;
    logic [3:0] wrong_version;
    logic [127:0] cap;
    granule = longint'(base >> 4);
    wrong_granule = longint'(wrong_base >> 4);
    wrong_in_region = model.in_region(wrong_granule >> 5);
    cap = {$urandom(), $urandom(), $urandom(), $urandom()};
    cap[39:0] = address;
    cap[73:68] = 6'd0;
    cap[87:74] = mantissa;
    if (capability_base(cap) != base)
      model.fail($sformatf("model rebuilds base 'h%0h from address 'h%0h and mantissa 'h%0h, not 'h%0h", capability_base(cap), address, mantissa, base));
    if (!model.in_region(granule >> 5))
      model.fail($sformatf("base 'h%0h of the correction case lies outside the region", base));

    wrong_version = wrong_in_region ? model.settled_version(wrong_granule) : 4'($urandom());
    if (model.settled_version(granule) == wrong_version) begin
      traffic.push_free(base, 40'(16));
      drain();
    end

    for (int p = 0; p < PORTS; p++) begin
      cap[127:88] = {$urandom(), 8'($urandom())};
      cap[67:64] = model.settled_version(granule);
      traffic.push_check(p, cap, 1);
      cap[67:64] = wrong_version;
      traffic.push_check(p, cap, 1);
    end
    drain();
  endtask

  // checks whose base needs the correction of its upper address bits, from
  // every port at every exponent, answered keep and revoke
  task automatic checks_corrected_bases();
    memory_speed(6, 20, 6, 20);
    for (int exponent = 0; exponent <= 26; exponent++)
      for (int correction = -1; correction <= 1; correction += 2)
        for (int p = 0; p < PORTS; p++) begin
          logic [39:0] base;
          longint unsigned granule;
          logic [3:0] version;
          logic [127:0] cap;
          do begin
            base = 40'({$urandom(), $urandom()}) & 40'h7F_FFFF_FFFF;
            base &= ~((40'd1 << (exponent > 4 ? exponent : 4)) - 1);
            base[exponent + 11 +: 3] = correction < 0 ? 3'(2 + random_below(exponent == 26 ? 2 : 6)) : 3'd0;
          end while (longint'(base >> 9) >= model.region_limit);
          granule = longint'(base >> 4);
          version = model.settled_version(granule);
          if (!corrected_capability(granule, version, exponent, correction, cap))
            model.fail($sformatf("bench found no capability for base 'h%0h with exponent %0d and correction %0d", base, exponent, correction));
          traffic.push_check(p, cap, 1);
          void'(corrected_capability(granule, version + 4'(1 + random_below(15)), exponent, correction, cap));
          traffic.push_check(p, cap, 1);
        end
    drain();
  endtask

  // a random mix
  task automatic test_random();
    int duration;
    duration = 3000;
    void'($value$plusargs("cycles=%d", duration));
    memory_speed(2 + random_below(8), 20 + random_below(60), 2 + random_below(8), 20 + random_below(80), 60 + random_below(40), random_below(30));
    traffic.idle_percent = random_below(30);
    pool.delete();
    for (int i = 0; i < 40; i++) pool.push_back(word_at(random_below(8), random_below(4), random_below(6)));
    random_traffic(duration / 2, 20 + random_below(70), random_below(80), random_below(60));
    random_traffic(duration / 2, 20 + random_below(70), random_below(200), random_below(60));
    traffic.idle_percent = 0;
    drain();
  endtask
