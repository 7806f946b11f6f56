module match_tb;

  localparam int ENTRIES = 24;
  localparam int CHECKS = 8;
  localparam int HAZARDS = 2;
  localparam int ROUNDS = 3000;

  localparam int NEXT_COPIES = 4;

  logic                  clk = 1'b0;
  logic [ENTRIES-1:0]    entry_valid;
  logic [ENTRIES*37-1:0] entry_start;
  logic [ENTRIES*37-1:0] entry_end;
  logic [ENTRIES-1:0]    entry_load;
  logic [35:0]           load_start;
  logic [35:0]           load_end;
  logic [CHECKS-1:0]     check_load;
  logic [CHECKS*NEXT_COPIES*36-1:0] check_next_granule;
  logic [CHECKS*36-1:0]  check_granule;
  logic [HAZARDS*34-1:0] hazard_line;
  logic [CHECKS-1:0]     check_hold;
  logic [HAZARDS-1:0]    hazard_hold;

  cru_pending_match dut (.*);

  // The match registers its range compares a cycle ahead, so the bench keeps
  // the entry ranges and the stage 2 granules as registers: an entry takes
  // load_start and load_end when entry_load is set, a check takes its next
  // granule when check_load is set, and every hold is judged against the
  // registers of its own cycle.
  longint next_starts [ENTRIES];
  longint next_ends [ENTRIES];

  longint starts [ENTRIES];
  longint ends [ENTRIES];
  int     errors = 0;
  int     holds = 0;
  int     hazard_holds = 0;

  // a range of whole granules below 2^36, sometimes ending at 2^36
  task automatic random_entry(int e);
    longint start;
    longint length;
    start = {$urandom(), $urandom()} % (64'd1 << 36);
    case ($urandom_range(3))
      0: length = 1 + $urandom_range(7);
      1: length = 1 + $urandom_range(4095);
      2: length = 1 + ({$urandom(), $urandom()} % (64'd1 << 30));
      default: length = (64'd1 << 36) - start;
    endcase
    if (start + length > (64'd1 << 36)) begin
      length = (64'd1 << 36) - start;
    end
    next_starts[e] = start;
    next_ends[e] = start + length;
  endtask

  task automatic clock_edge();
    #1 clk = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_load[e]) begin
        starts[e] = longint'(load_start);
        ends[e] = longint'(load_end);
        entry_start[e*37 +: 37] = 37'(starts[e]);
        entry_end[e*37 +: 37] = 37'(ends[e]);
      end
    end
    for (int p = 0; p < CHECKS; p++) begin
      if (check_load[p]) begin
        check_granule[p*36 +: 36] = check_next_granule[p*NEXT_COPIES*36 +: 36];
      end
    end
    #1 clk = 1'b0;
  endtask

  // a granule at an edge of a random entry, or anywhere
  function automatic longint probe_granule();
    int e;
    longint granule;
    e = $urandom_range(ENTRIES - 1);
    case ($urandom_range(4))
      0: granule = starts[e] - 1;
      1: granule = starts[e];
      2: granule = ends[e] - 1;
      3: granule = ends[e];
      default: granule = {$urandom(), $urandom()};
    endcase
    return granule & ((64'd1 << 36) - 1);
  endfunction

  function automatic longint probe_line();
    int e;
    longint line;
    e = $urandom_range(ENTRIES - 1);
    case ($urandom_range(6))
      0: line = (starts[e] - 1) >> 2;
      1: line = starts[e] >> 2;
      2: line = (starts[e] >> 2) - 1;
      3: line = (ends[e] - 1) >> 2;
      4: line = ends[e] >> 2;
      5: line = ((ends[e] - 1) >> 2) + 1;
      default: line = {$urandom(), $urandom()};
    endcase
    return line & ((64'd1 << 34) - 1);
  endfunction

  initial begin
    // every entry and every check takes a value first
    for (int e = 0; e < ENTRIES; e++) begin
      random_entry(e);
      entry_load = '0;
      entry_load[e] = 1'b1;
      load_start = 36'(next_starts[e]);
      load_end = 36'(next_ends[e]);
      check_load = '1;
      for (int p = 0; p < CHECKS; p++) begin
        logic [35:0] granule;
        granule = 36'(probe_granule());
        for (int c = 0; c < NEXT_COPIES; c++) begin
          check_next_granule[(p*NEXT_COPIES+c)*36 +: 36] = granule;
        end
      end
      clock_edge();
    end

    for (int round = 0; round < ROUNDS; round++) begin
      // the inputs of this cycle: which entries and checks load at its end
      entry_valid = ENTRIES'({$urandom(), $urandom()});
      if (round % 7 == 0) entry_valid = '1;
      if (round % 11 == 0) entry_valid = '0;
      entry_load = '0;
      if ($urandom_range(2) == 0) begin
        int e;
        e = $urandom_range(ENTRIES - 1);
        random_entry(e);
        entry_load[e] = 1'b1;
        load_start = 36'(next_starts[e]);
        load_end = 36'(next_ends[e]);
      end else begin
        load_start = 36'({$urandom(), $urandom()});
        load_end = 36'({$urandom(), $urandom()});
      end
      check_load = CHECKS'($urandom());
      if (round % 13 == 0) check_load = '0;
      for (int p = 0; p < CHECKS; p++) begin
        logic [35:0] granule;
        granule = 36'(probe_granule());
        for (int c = 0; c < NEXT_COPIES; c++) begin
          check_next_granule[(p*NEXT_COPIES+c)*36 +: 36] = granule;
        end
      end
      for (int h = 0; h < HAZARDS; h++) begin
        hazard_line[h*34 +: 34] = 34'(probe_line());
      end
      #1;

      for (int p = 0; p < CHECKS; p++) begin
        logic expected;
        longint granule;
        granule = longint'(check_granule[p*36 +: 36]);
        expected = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          if (entry_valid[e] && starts[e] <= granule && granule < ends[e]) expected = 1'b1;
        end
        holds += int'(expected);
        if (check_hold[p] !== expected) begin
          $error("round %0d: check %0d granule %h hold %b, expected %b", round, p, granule, check_hold[p], expected);
          errors++;
        end
      end

      for (int h = 0; h < HAZARDS; h++) begin
        logic expected;
        longint line;
        line = longint'(hazard_line[h*34 +: 34]);
        expected = 1'b0;
        for (int e = 0; e < ENTRIES; e++) begin
          for (longint g = line * 4; g < line * 4 + 4; g++) begin
            if (entry_valid[e] && starts[e] <= g && g < ends[e]) expected = 1'b1;
          end
        end
        hazard_holds += int'(expected);
        if (hazard_hold[h] !== expected) begin
          $error("round %0d: hazard %0d line %h hold %b, expected %b", round, h, line, hazard_hold[h], expected);
          errors++;
        end
      end

      clock_edge();
    end

    $display("match: %0d rounds, %0d check holds, %0d hazard holds, %0d errors", ROUNDS, holds, hazard_holds, errors);
    if (errors != 0 || holds == 0 || hazard_holds == 0) begin
      $fatal(1, "match test failed");
    end
    $finish;
  end

endmodule
