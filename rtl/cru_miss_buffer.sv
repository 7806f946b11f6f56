module cru_miss_buffer
  import cru_pkg::*;
#(
  localparam int LINE_BITS = TAG_BITS + SET_BITS,
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   miss_valid,
  input  logic                   miss_bump,
  input  logic [LINE_BITS-1:0]   miss_line,
  input  logic [NIBBLE_BITS-1:0] miss_nibble,
  input  logic [COLOR_BITS-1:0]  miss_color,
  input  logic [PORT_BITS-1:0]   miss_port,
  input  logic [ID_BITS-1:0]     miss_id,
  input  logic                   miss_epoch,
  input  logic [MASK_BITS-1:0]   miss_mask,
  input  logic [SLOT_BITS-1:0]   miss_slot,

  input  logic                   push_busy,
  input  logic                   done_busy,
  input  logic                   miss_credit,

  output logic [LINE_BITS-1:0]   forward_line,
  input  logic                   forward_hit,
  input  logic [DATA_BITS-1:0]   forward_data,

  output logic                   ar_valid,
  output logic [ENTRY_BITS-1:0]  ar_entry,
  output logic [LINE_BITS-1:0]   ar_line,
  input  logic                   ar_grant,

  input  logic                   r_valid,
  input  logic [ENTRY_BITS-1:0]  r_entry,
  input  logic [DATA_BITS-1:0]   r_data,
  input  logic                   r_error,

  input  logic                   fill_op,
  output logic                   fill_write,
  output logic [LINE_BITS-1:0]   fill_line,
  output logic [DATA_BITS-1:0]   fill_data,
  output logic                   fill_req,

  output logic                   resolved,
  output logic                   push_valid,
  output logic [LINE_BITS-1:0]   push_line,
  output logic [DATA_BITS-1:0]   push_data,
  output logic [SLOT_BITS-1:0]   push_slot,
  output logic                   failed_valid,
  output logic [SLOT_BITS-1:0]   failed_slot,

  output logic                   rsp_miss_valid,
  output logic [PORT_BITS-1:0]   rsp_miss_port,
  output logic [ID_BITS-1:0]     rsp_miss_id,
  output logic                   rsp_miss_epoch,
  output logic                   rsp_miss_revoke,
  output logic                   evt_read_error
);

  localparam int WAITERS = WAIT_CREDITS;
  localparam int WAITER_BITS = $clog2(WAITERS);
  localparam int VERSION_BITS = COLOR_BITS;
  localparam int CHECK_BITS = NIBBLE_BITS + COLOR_BITS + PORT_BITS + ID_BITS + 1;
  localparam int PAYLOAD_BITS = MASK_BITS + SLOT_BITS;
  localparam int CREDIT_BITS = $clog2(MISS_RESPONSE_CREDITS + 1);
  localparam int TAIL_CYCLES = 2;

  // waiting list
  logic [WAITERS-1:0]                waiter_valid;
  logic [WAITERS-1:0]                waiter_attached;
  logic [WAITERS-1:0]                waiter_bump;
  logic [ENTRY_BITS-1:0]             waiter_entry [WAITERS];
  logic [LINE_BITS-1:0]              waiter_line [WAITERS];
  logic [PAYLOAD_BITS-1:0]           waiter_payload [WAITERS];
  logic [WAITERS-1:0][WAITERS-1:0]   waiter_before;
  logic [WAITERS-1:0][WAITERS-1:0]   waiter_earlier;

  // miss entries
  logic [MISS_ENTRIES-1:0]           entry_valid;
  logic [MISS_ENTRIES-1:0]           entry_read;
  logic [MISS_ENTRIES-1:0]           entry_loaded;
  logic [MISS_ENTRIES-1:0]           entry_error;
  logic [MISS_ENTRIES-1:0]           entry_installed;
  logic [LINE_BITS-1:0]              entry_line [MISS_ENTRIES];
  logic [DATA_BITS-1:0]              entry_data [MISS_ENTRIES];

  // resolution register
  logic                              resolve_valid;
  logic                              resolve_bump;
  logic [ENTRY_BITS-1:0]             resolve_entry;
  logic [PAYLOAD_BITS-1:0]           resolve_payload;
  logic [CREDIT_BITS-1:0]            credit_count;

  // writeback probe and read request
  logic                              probe_valid;
  logic [ENTRY_BITS-1:0]             probe_entry;
  logic [MISS_ENTRIES-1:0]           read_pending;
  logic [ENTRY_BITS-1:0]             read_choice;
  logic                              read_load;

  // fill
  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_WAIT,
    FILL_TAIL
  } fill_state_t;

  fill_state_t                       fill_state;
  logic [ENTRY_BITS-1:0]             fill_entry;
  logic                              fill_spoiled;
  logic [1:0]                        fill_count;

  // arrival order
  // waiter_before[i][j] is kept for i < j only and is set when waiter i
  // arrived before waiter j.
  always_comb begin
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      for (int other = 0; other < WAITERS; other++) begin
        if (other < waiter) begin
          waiter_earlier[waiter][other] = waiter_before[other][waiter];
        end else if (other > waiter) begin
          waiter_earlier[waiter][other] = !waiter_before[waiter][other];
        end else begin
          waiter_earlier[waiter][other] = 1'b0;
        end
      end
    end
  end

  function automatic logic [WAITERS-1:0] first_arrived(
    input logic [WAITERS-1:0]              candidates,
    input logic [WAITERS-1:0][WAITERS-1:0] earlier
  );
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      first_arrived[waiter] = candidates[waiter] && !(|(candidates & earlier[waiter]));
    end
  endfunction

  // oldest unattached waiter
  // It is registered and allocates in the next cycle if it is still
  // unattached. A waiter of its line that attached meanwhile took every
  // waiter of that line with it.
  logic [WAITERS-1:0]    unattached;
  logic                  any_unattached;
  logic [WAITERS-1:0]    unattached_first;
  logic                  unattached_picked;
  logic [WAITER_BITS-1:0] unattached_index;
  logic [LINE_BITS-1:0]  unattached_line;

  assign unattached = waiter_valid & ~waiter_attached;
  assign any_unattached = |unattached;
  assign unattached_first = first_arrived(unattached, waiter_earlier);

  always_ff @(posedge clk) begin
    if (rst) begin
      unattached_picked <= 1'b0;
      unattached_index <= '0;
    end else begin
      unattached_picked <= any_unattached;
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        if (unattached_first[waiter]) begin
          unattached_index <= WAITER_BITS'(waiter);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      if (unattached_first[waiter]) begin
        unattached_line <= waiter_line[waiter];
      end
    end
  end

  // free entry and free waiter
  logic                   free_found;
  logic [ENTRY_BITS-1:0]  free_entry;
  logic                   slot_found;
  logic [WAITER_BITS-1:0] slot_index;

  always_comb begin
    free_found = 1'b0;
    free_entry = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_found = 1'b1;
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  always_comb begin
    slot_found = 1'b0;
    slot_index = '0;
    for (int waiter = WAITERS - 1; waiter >= 0; waiter--) begin
      if (!waiter_valid[waiter]) begin
        slot_found = 1'b1;
        slot_index = WAITER_BITS'(waiter);
      end
    end
  end

  // entry of the new miss
  // An installed entry that still has waiters is never joined, because a bump
  // hit may have changed the cached word since the fill. A miss after its
  // fill means the line was evicted again, so it takes a new entry that
  // reads the newest copy. An entry loaded with an error answers only the
  // waiters that it already has, so a later miss on its line takes a new
  // entry and reads the word again.
  logic [MISS_ENTRIES-1:0] miss_match;
  logic                    miss_matched;
  logic [ENTRY_BITS-1:0]   miss_match_entry;

  always_comb begin
    miss_match_entry = '0;
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      miss_match[entry] = entry_valid[entry] && !entry_installed[entry] && !entry_error[entry]
          && entry_line[entry] == miss_line;
      miss_match_entry = miss_match_entry | ({ENTRY_BITS{miss_match[entry]}} & ENTRY_BITS'(entry));
    end
  end

  assign miss_matched = |miss_match;

  // allocation
  // Unattached waiters allocate before a new miss, oldest first, and every
  // waiter of the allocated line attaches in the same cycle. A line therefore
  // never has an unattached waiter while its entry exists.
  logic [WAITERS-1:0]   waiting_match;

  logic                 allocate_waiting;
  logic                 allocate_miss;
  logic                 allocate;
  logic [LINE_BITS-1:0] allocate_line;
  logic [WAITERS-1:0]   join_entry;
  logic                 miss_attach;
  logic [ENTRY_BITS-1:0] miss_entry;

  always_comb begin
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      waiting_match[waiter] = unattached[waiter] && waiter_line[waiter] == unattached_line;
    end
  end

  assign allocate_waiting = unattached_picked && unattached[unattached_index] && free_found;
  assign allocate_miss = !any_unattached && free_found && miss_valid && !miss_matched;
  assign allocate = allocate_waiting || allocate_miss;
  assign allocate_line = allocate_waiting ? unattached_line : miss_line;

  assign join_entry = allocate_waiting ? waiting_match : '0;

  assign miss_attach = miss_matched || allocate_miss || (allocate_waiting && miss_line == unattached_line);
  assign miss_entry = miss_matched ? miss_match_entry : free_entry;

  // waiters per entry
  logic [MISS_ENTRIES-1:0] entry_waited;
  logic [MISS_ENTRIES-1:0] entry_bump_waited;
  logic [MISS_ENTRIES-1:0] entry_attaching;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      entry_waited[entry] = 1'b0;
      entry_bump_waited[entry] = 1'b0;
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        if (waiter_valid[waiter] && waiter_attached[waiter] && waiter_entry[waiter] == ENTRY_BITS'(entry)) begin
          entry_waited[entry] = 1'b1;
          entry_bump_waited[entry] = entry_bump_waited[entry] || waiter_bump[waiter];
        end
      end
      entry_attaching[entry] = miss_valid && miss_attach && miss_entry == ENTRY_BITS'(entry);
      if (resolve_valid && resolve_entry == ENTRY_BITS'(entry)) begin
        entry_waited[entry] = 1'b1;
        entry_bump_waited[entry] = entry_bump_waited[entry] || resolve_bump;
      end
      if (entry_attaching[entry]) begin
        entry_waited[entry] = 1'b1;
      end
    end
  end

  // resolution choice
  logic [WAITERS-1:0]      eligible;
  logic [WAITERS-1:0]      resolve_select;
  logic                    select_check;
  logic                    select_bump;
  logic [ENTRY_BITS-1:0]   select_entry;
  logic [PAYLOAD_BITS-1:0] select_payload;

  always_comb begin
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      if (!waiter_valid[waiter] || !waiter_attached[waiter] || !entry_loaded[waiter_entry[waiter]]) begin
        eligible[waiter] = 1'b0;
      end else if (!waiter_bump[waiter]) begin
        eligible[waiter] = credit_count != '0;
      end else if (entry_error[waiter_entry[waiter]]) begin
        eligible[waiter] = !done_busy;
      end else begin
        eligible[waiter] = !push_busy;
      end
    end
  end

  assign resolve_select = first_arrived(eligible, waiter_earlier);

  always_comb begin
    select_bump = 1'b0;
    select_entry = '0;
    select_payload = '0;
    for (int waiter = 0; waiter < WAITERS; waiter++) begin
      select_bump = select_bump | (resolve_select[waiter] & waiter_bump[waiter]);
      select_entry = select_entry | ({ENTRY_BITS{resolve_select[waiter]}} & waiter_entry[waiter]);
      select_payload = select_payload | ({PAYLOAD_BITS{resolve_select[waiter]}} & waiter_payload[waiter]);
    end
  end

  assign select_check = |resolve_select && !select_bump;

  // waiting list update
  always_ff @(posedge clk) begin
    if (rst) begin
      waiter_valid <= '0;
      waiter_attached <= '0;
      waiter_bump <= '0;
      waiter_before <= '0;
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        waiter_entry[waiter] <= '0;
      end
    end else begin
      for (int waiter = 0; waiter < WAITERS; waiter++) begin
        if (resolve_select[waiter]) begin
          waiter_valid[waiter] <= 1'b0;
        end
        if (join_entry[waiter]) begin
          waiter_attached[waiter] <= 1'b1;
          waiter_entry[waiter] <= free_entry;
        end
      end
      if (miss_valid && slot_found) begin
        waiter_valid[slot_index] <= 1'b1;
        waiter_attached[slot_index] <= miss_attach;
        waiter_bump[slot_index] <= miss_bump;
        waiter_entry[slot_index] <= miss_entry;
        for (int other = 0; other < WAITERS; other++) begin
          if (other < int'(slot_index)) begin
            waiter_before[other][slot_index] <= 1'b1;
          end else if (other > int'(slot_index)) begin
            waiter_before[slot_index][other] <= 1'b0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (miss_valid && slot_found) begin
      waiter_line[slot_index] <= miss_line;
      if (miss_bump) begin
        waiter_payload[slot_index] <= {miss_mask, miss_slot};
      end else begin
        waiter_payload[slot_index] <= PAYLOAD_BITS'({miss_nibble, miss_color, miss_port, miss_id, miss_epoch});
      end
    end
  end

  // entry release
  logic [MISS_ENTRIES-1:0] entry_release;

  always_comb begin
    for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
      entry_release[entry] = entry_valid[entry] && !entry_waited[entry]
          && (entry_installed[entry] || (entry_loaded[entry] && entry_error[entry]));
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_read <= '0;
      entry_loaded <= '0;
      entry_error <= '0;
      entry_installed <= '0;
    end else begin
      for (int entry = 0; entry < MISS_ENTRIES; entry++) begin
        if (entry_release[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
      end
      if (allocate) begin
        entry_valid[free_entry] <= 1'b1;
        entry_read[free_entry] <= 1'b0;
        entry_loaded[free_entry] <= 1'b0;
        entry_error[free_entry] <= 1'b0;
        entry_installed[free_entry] <= 1'b0;
      end
      if (probe_valid) begin
        entry_read[probe_entry] <= !forward_hit;
        entry_loaded[probe_entry] <= forward_hit;
      end
      if (read_load) begin
        entry_read[read_choice] <= 1'b0;
      end
      if (r_valid) begin
        entry_loaded[r_entry] <= 1'b1;
        entry_error[r_entry] <= r_error;
      end
      if (fill_state == FILL_TAIL && fill_count == '0) begin
        entry_installed[fill_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      entry_line[free_entry] <= allocate_line;
    end
  end

  // writeback probe
  // The writeback buffer is searched in the cycle after allocation, from a
  // copy of the entry's line register that keeps the entry multiplexer off
  // the search. No push of that line can fall between the two cycles,
  // because a line is pushed only while it is cached or has an entry.
  logic [LINE_BITS-1:0] probe_line;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_valid <= 1'b0;
      probe_entry <= '0;
    end else begin
      probe_valid <= allocate;
      probe_entry <= free_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      probe_line <= allocate_line;
    end
  end

  assign forward_line = probe_line;

  // resolution register
  always_ff @(posedge clk) begin
    if (rst) begin
      resolve_valid <= 1'b0;
      resolve_bump <= 1'b0;
      resolve_entry <= '0;
      credit_count <= CREDIT_BITS'(MISS_RESPONSE_CREDITS);
    end else begin
      resolve_valid <= |resolve_select;
      resolve_bump <= select_bump;
      resolve_entry <= select_entry;
      credit_count <= credit_count - CREDIT_BITS'(select_check) + CREDIT_BITS'(miss_credit);
    end
  end

  always_ff @(posedge clk) begin
    resolve_payload <= select_payload;
  end

  // resolution
  logic [DATA_BITS-1:0]    resolve_data;
  logic                    resolve_error;
  logic [NIBBLE_BITS-1:0]  resolve_nibble;
  logic [COLOR_BITS-1:0]   resolve_color;
  logic [PORT_BITS-1:0]    resolve_port;
  logic [ID_BITS-1:0]      resolve_id;
  logic                    resolve_epoch;
  logic [MASK_BITS-1:0]    resolve_mask;
  logic [SLOT_BITS-1:0]    resolve_slot;
  logic [VERSION_BITS-1:0] resolve_version;

  assign resolve_data = entry_data[resolve_entry];
  assign resolve_error = entry_error[resolve_entry];
  assign {resolve_nibble, resolve_color, resolve_port, resolve_id, resolve_epoch} = resolve_payload[CHECK_BITS-1:0];
  assign {resolve_mask, resolve_slot} = resolve_payload;
  assign resolve_version = resolve_data[resolve_nibble*VERSION_BITS +: VERSION_BITS];

  cru_version_bump u_bump (
    .data(resolve_data),
    .mask(resolve_mask),
    .bumped(push_data)
  );

  assign resolved = resolve_valid;
  assign push_valid = resolve_valid && resolve_bump && !resolve_error;
  assign push_line = entry_line[resolve_entry];
  assign push_slot = resolve_slot;
  assign failed_valid = resolve_valid && resolve_bump && resolve_error;
  assign failed_slot = resolve_slot;

  // miss responses
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_miss_valid <= 1'b0;
      rsp_miss_port <= '0;
      rsp_miss_id <= '0;
      rsp_miss_epoch <= 1'b0;
      rsp_miss_revoke <= 1'b0;
      evt_read_error <= 1'b0;
    end else begin
      rsp_miss_valid <= resolve_valid && !resolve_bump;
      if (resolve_valid && !resolve_bump) begin
        rsp_miss_port <= resolve_port;
        rsp_miss_id <= resolve_id;
        rsp_miss_epoch <= resolve_epoch;
        rsp_miss_revoke <= resolve_error || resolve_version != resolve_color;
      end
      evt_read_error <= r_valid && r_error;
    end
  end

  // entry data
  for (genvar entry = 0; entry < MISS_ENTRIES; entry++) begin : g_entry
    logic                 take_forward;
    logic                 take_read;
    logic                 take_bump;
    logic                 gated_clk;
    logic [DATA_BITS-1:0] data;

    assign take_forward = probe_valid && forward_hit && probe_entry == ENTRY_BITS'(entry);
    assign take_read = r_valid && r_entry == ENTRY_BITS'(entry);
    assign take_bump = push_valid && resolve_entry == ENTRY_BITS'(entry);

    cru_clock_gate u_gate (
      .clk(clk),
      .enable(take_forward || take_read || take_bump),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (take_forward) begin
        data <= forward_data;
      end else if (take_read) begin
        data <= r_data;
      end else begin
        data <= push_data;
      end
    end

    assign entry_data[entry] = data;
  end

  // read requests
  assign read_pending = entry_valid & entry_read;

  always_comb begin
    read_choice = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (read_pending[entry]) begin
        read_choice = ENTRY_BITS'(entry);
      end
    end
  end

  assign read_load = |read_pending && (!ar_valid || ar_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid <= 1'b0;
      ar_entry <= '0;
    end else if (read_load) begin
      ar_valid <= 1'b1;
      ar_entry <= read_choice;
    end else if (ar_grant) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_load) begin
      ar_line <= entry_line[read_choice];
    end
  end

  // fill requests
  // A good entry asks for a fill once it has no bump left to apply. A bump
  // that attaches after the request spoils the fill, which is then dropped
  // and asked for again.
  logic [MISS_ENTRIES-1:0] fill_ready;
  logic [ENTRY_BITS-1:0]   fill_choice;
  logic                    spoil;

  assign fill_ready = entry_valid & entry_loaded & ~entry_error & ~entry_installed & ~entry_bump_waited;

  always_comb begin
    fill_choice = '0;
    for (int entry = MISS_ENTRIES - 1; entry >= 0; entry--) begin
      if (fill_ready[entry]) begin
        fill_choice = ENTRY_BITS'(entry);
      end
    end
  end

  // A fill and a bump miss both leave the lookup register, so a bump never
  // attaches in the cycle of the fill operation.
  assign spoil = miss_bump && entry_attaching[fill_entry];
  assign fill_write = fill_op && fill_state == FILL_WAIT && !fill_spoiled;
  assign fill_data = entry_data[fill_entry];

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_state <= FILL_IDLE;
      fill_entry <= '0;
      fill_spoiled <= 1'b0;
      fill_count <= '0;
      fill_req <= 1'b0;
    end else begin
      fill_req <= 1'b0;
      case (fill_state)
        FILL_IDLE: begin
          if (|fill_ready) begin
            fill_state <= FILL_WAIT;
            fill_entry <= fill_choice;
            fill_spoiled <= miss_bump && entry_attaching[fill_choice];
            fill_req <= 1'b1;
          end
        end
        FILL_WAIT: begin
          if (spoil) begin
            fill_spoiled <= 1'b1;
          end
          if (fill_op) begin
            fill_state <= fill_write ? FILL_TAIL : FILL_IDLE;
            fill_count <= 2'(TAIL_CYCLES - 1);
          end
        end
        default: begin
          if (fill_count == '0) begin
            fill_state <= FILL_IDLE;
          end else begin
            fill_count <= fill_count - 1'b1;
          end
        end
      endcase
    end
  end

  // The fill operation reaches the slice at least three cycles after its
  // request, so its line is copied from the chosen entry a cycle later.
  always_ff @(posedge clk) begin
    fill_line <= entry_line[fill_entry];
  end

endmodule
