module free_queue_miter
  import cru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          accept_enable,
  input  logic [WORD_BITS-1:0]          cfg_region_base,
  input  logic [WORD_BITS-1:0]          cfg_region_limit,
  input  logic                          free_valid,
  input  logic [ADDR_BITS-1:0]          free_base,
  input  logic [ADDR_BITS-1:0]          free_len,
  input  logic [ID_BITS-1:0]            free_id,
  input  logic                          epoch_current,
  input  logic [1:0]                    epoch_drained,
  input  logic                          epoch_may_flip,
  input  logic                          next_take_in,
  input  logic                          issue_valid_in,
  input  logic [SLOT_BITS-1:0]          issue_slot_in,
  input  logic                          issue_last_in,
  input  logic [BANKS-1:0]              done_valid,
  input  logic [BANKS*SLOT_BITS-1:0]    done_slot,
  input  logic [BANKS-1:0]              done_error
);

  localparam int RANGE_BITS = PENDING_ENTRIES * (GRANULE_BITS + 1);

  logic                        free_ready [2];
  logic                        free_ack_valid [2];
  logic [ID_BITS-1:0]          free_ack_id [2];
  logic                        free_ack_error [2];
  logic                        evt_free_ack [2];
  logic                        epoch_flip [2];
  logic [PENDING_ENTRIES-1:0]  pending_valid [2];
  logic [RANGE_BITS-1:0]       pending_start [2];
  logic [RANGE_BITS-1:0]       pending_end [2];
  logic [PENDING_ENTRIES-1:0]  pending_load [2];
  logic [GRANULE_BITS-1:0]     pending_load_start [2];
  logic [GRANULE_BITS-1:0]     pending_load_end [2];
  logic                        next_valid [2];
  logic [SLOT_BITS-1:0]        next_slot [2];
  logic [GRANULE_BITS-1:0]     next_start [2];
  logic [GRANULE_BITS-1:0]     next_end [2];
  logic                        idle [2];
  logic                        next_take [2];
  logic                        issue_valid;
  logic [SLOT_BITS-1:0]        issue_slot [2];
  logic                        issue_last [2];

`ifdef WITH_SEQUENCER
  // the sequencer takes the queue's frees; its grant comes from an arbiter,
  // which grants only an offered word
  logic                        offer_valid [2];
  logic [BANK_BITS-1:0]        offer_bank [2];
  logic [SET_BITS-1:0]         seq_set [2];
  logic [TAG_BITS-1:0]         seq_tag [2];
  logic [MASK_BITS-1:0]        seq_mask [2];
  logic [SLOT_BITS-1:0]        seq_slot [2];
  logic                        sequencer_idle [2];

  // a bump take of the bank arbiter needs the offer's valid
  assign issue_valid = issue_valid_in && offer_valid[0];

  for (genvar i = 0; i < 2; i++) begin : g_sequencer
    cru_bump_sequencer u_sequencer (
      .clk, .rst, .cfg_region_base, .next_valid(next_valid[i]), .next_slot(next_slot[i]),
      .next_start(next_start[i]), .next_end(next_end[i]), .next_take(next_take[i]),
      .offer_valid(offer_valid[i]), .offer_bank(offer_bank[i]), .offer_slot(issue_slot[i]),
      .offer_last(issue_last[i]), .offer_granted(issue_valid),
      .seq_set(seq_set[i]), .seq_tag(seq_tag[i]), .seq_mask(seq_mask[i]), .seq_slot(seq_slot[i]),
      .idle(sequencer_idle[i]));
  end
`else
  assign issue_valid = issue_valid_in;
  assign next_take = '{next_take_in, next_take_in};
  assign issue_slot = '{issue_slot_in, issue_slot_in};
  assign issue_last = '{issue_last_in, issue_last_in};
`endif

  cru_free_queue u_original (
    .clk, .rst, .scan_en, .accept_enable, .cfg_region_base, .cfg_region_limit,
    .free_valid, .free_ready(free_ready[0]), .free_base, .free_len, .free_id,
    .free_ack_valid(free_ack_valid[0]), .free_ack_id(free_ack_id[0]), .free_ack_error(free_ack_error[0]),
    .evt_free_ack(evt_free_ack[0]), .epoch_current, .epoch_drained, .epoch_may_flip, .epoch_flip(epoch_flip[0]),
    .pending_valid(pending_valid[0]), .pending_start(pending_start[0]), .pending_end(pending_end[0]),
    .pending_load(pending_load[0]), .pending_load_start(pending_load_start[0]), .pending_load_end(pending_load_end[0]),
    .next_valid(next_valid[0]), .next_slot(next_slot[0]), .next_start(next_start[0]), .next_end(next_end[0]),
    .next_take(next_take[0]), .issue_valid, .issue_slot(issue_slot[0]), .issue_last(issue_last[0]),
    .done_valid, .done_slot, .done_error, .idle(idle[0]));

  cru_free_queue_mutant u_mutant (
    .clk, .rst, .scan_en, .accept_enable, .cfg_region_base, .cfg_region_limit,
    .free_valid, .free_ready(free_ready[1]), .free_base, .free_len, .free_id,
    .free_ack_valid(free_ack_valid[1]), .free_ack_id(free_ack_id[1]), .free_ack_error(free_ack_error[1]),
    .evt_free_ack(evt_free_ack[1]), .epoch_current, .epoch_drained, .epoch_may_flip, .epoch_flip(epoch_flip[1]),
    .pending_valid(pending_valid[1]), .pending_start(pending_start[1]), .pending_end(pending_end[1]),
    .pending_load(pending_load[1]), .pending_load_start(pending_load_start[1]), .pending_load_end(pending_load_end[1]),
    .next_valid(next_valid[1]), .next_slot(next_slot[1]), .next_start(next_start[1]), .next_end(next_end[1]),
    .next_take(next_take[1]), .issue_valid, .issue_slot(issue_slot[1]), .issue_last(issue_last[1]),
    .done_valid, .done_slot, .done_error, .idle(idle[1]));

  // The sequencer reads the next free only when it is valid, and an empty
  // place of the order may hold any slot.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
    assume (!scan_en);
`ifndef WITH_SEQUENCER
    // the sequencer takes only an offered free
    assume (!next_take_in || next_valid[0]);
`endif
`ifndef INVARIANT
    if (started) begin
      assert (free_ready[0] == free_ready[1]);
      assert (free_ack_valid[0] == free_ack_valid[1]);
      assert (free_ack_id[0] == free_ack_id[1]);
      assert (free_ack_error[0] == free_ack_error[1]);
      assert (evt_free_ack[0] == evt_free_ack[1]);
      assert (epoch_flip[0] == epoch_flip[1]);
      assert (pending_valid[0] == pending_valid[1]);
      assert (pending_start[0] == pending_start[1]);
      assert (pending_end[0] == pending_end[1]);
      assert (pending_load[0] == pending_load[1]);
      assert (pending_load_start[0] == pending_load_start[1]);
      assert (pending_load_end[0] == pending_load_end[1]);
      assert (next_valid[0] == next_valid[1]);
      if (next_valid[0]) begin
        assert (next_slot[0] == next_slot[1]);
        assert (next_start[0] == next_start[1]);
        assert (next_end[0] == next_end[1]);
      end
      assert (idle[0] == idle[1]);
`ifdef SAME_STATE
      // every register of the two queues is equal, except a place of the
      // order that lies beyond the waiting frees
      assert (u_original.in_valid == u_mutant.in_valid);
      assert (u_original.in_base == u_mutant.in_base);
      assert (u_original.in_len == u_mutant.in_len);
      assert (u_original.in_id == u_mutant.in_id);
      assert (u_original.clip_valid == u_mutant.clip_valid);
      assert (u_original.clip_start == u_mutant.clip_start);
      assert (u_original.clip_end == u_mutant.clip_end);
      assert (u_original.clip_id == u_mutant.clip_id);
      assert (u_original.clip_empty == u_mutant.clip_empty);
      assert (u_original.allocated == u_mutant.allocated);
      assert (u_original.epoch_due == u_mutant.epoch_due);
      assert (u_original.visible == u_mutant.visible);
      assert (u_original.wait_epoch == u_mutant.wait_epoch);
      assert (u_original.drained == u_mutant.drained);
      assert (u_original.issued == u_mutant.issued);
      assert (u_original.error == u_mutant.error);
      assert (u_original.done_failed_q == u_mutant.done_failed_q);
      assert (u_original.ack_pick == u_mutant.ack_pick);
      assert (u_original.ackable_q == u_mutant.ackable_q);
      assert (u_original.u_ack_arbiter.priority_mask == u_mutant.u_ack_arbiter.priority_mask);
      assert (u_original.u_ack_arbiter.g_late.grant_q == u_mutant.u_ack_arbiter.g_late.grant_q);
      assert (u_original.order_count == u_mutant.order_count);
      for (int i = 0; i < PENDING_ENTRIES; i++) begin
        assert (u_original.outstanding[i] == u_mutant.outstanding[i]);
        assert (u_original.done_count_q[i] == u_mutant.done_count_q[i]);
        assert (u_original.entry_start[i] == u_mutant.entry_start[i]);
        assert (u_original.entry_end[i] == u_mutant.entry_end[i]);
        assert (u_original.entry_id[i] == u_mutant.entry_id[i]);
        if (i < int'(u_original.order_count)) assert (u_original.order_slot[i] == u_mutant.order_slot[i]);
      end
`endif
`ifdef WITH_SEQUENCER
      assert (offer_valid[0] == offer_valid[1]);
      assert (offer_bank[0] == offer_bank[1]);
      assert (issue_slot[0] == issue_slot[1]);
      assert (issue_last[0] == issue_last[1]);
      assert (seq_set[0] == seq_set[1]);
      assert (seq_tag[0] == seq_tag[1]);
      assert (seq_mask[0] == seq_mask[1]);
      assert (seq_slot[0] == seq_slot[1]);
      assert (sequencer_idle[0] == sequencer_idle[1]);
      assert (next_take[0] == next_take[1]);
`endif
`ifdef SEQUENCER_STATE
      assert (g_sequencer[0].u_sequencer.load_valid == g_sequencer[1].u_sequencer.load_valid);
      assert (g_sequencer[0].u_sequencer.load_slot == g_sequencer[1].u_sequencer.load_slot);
      assert (g_sequencer[0].u_sequencer.load_start == g_sequencer[1].u_sequencer.load_start);
      assert (g_sequencer[0].u_sequencer.load_last == g_sequencer[1].u_sequencer.load_last);
      assert (g_sequencer[0].u_sequencer.offer_line == g_sequencer[1].u_sequencer.offer_line);
      assert (g_sequencer[0].u_sequencer.offer_left == g_sequencer[1].u_sequencer.offer_left);
      assert (g_sequencer[0].u_sequencer.offer_first == g_sequencer[1].u_sequencer.offer_first);
      assert (g_sequencer[0].u_sequencer.offer_low == g_sequencer[1].u_sequencer.offer_low);
      assert (g_sequencer[0].u_sequencer.offer_high == g_sequencer[1].u_sequencer.offer_high);
`endif
    end
`endif
  end
`ifdef QUEUE_INVARIANTS

  // invariants of the unmutated queue and sequencer
  //
  // Each invariant task asserts one group and assumes every group a cycle
  // earlier, which proves the conjunction by one-step induction in parts,
  // because the solver does not finish it as one query. The miter task
  // assumes them a cycle late too, so it rests on those tasks.
  localparam int ENTRIES = PENDING_ENTRIES;

  // lowered by the task that must fail
`ifndef ORDER_BOUND
`define ORDER_BOUND 22
`endif

  logic [ENTRIES-1:0]   unissued;
  logic [ENTRIES-1:0]   finished;
  logic [5:0]           unissued_count;
  logic [5:0]           reserved_count;
  logic [5:0]           order_count;
  logic                 load_valid;
  logic [SLOT_BITS-1:0] load_slot;
  logic [SLOT_BITS-1:0] offer_slot;
  logic [SLOT_BITS-1:0] last_slot;
  logic                 room_held;
  logic                 ack_held;
  logic                 count_held;
  logic                 sequencer_held;
  logic                 last_held;
  logic [ENTRIES-1:0]   place_held;
  logic                 all_held;
  logic                 held_before = 1'b1;

  assign unissued = u_original.allocated & u_original.visible & ~u_original.issued;
  assign finished = u_original.allocated & u_original.issued;
  assign order_count = 6'(u_original.order_count);
  assign reserved_count = 6'(u_original.allocated_count) + 6'(u_original.in_valid) + 6'(u_original.clip_valid);
  assign load_valid = g_sequencer[0].u_sequencer.load_valid;
  assign load_slot = g_sequencer[0].u_sequencer.load_slot;
  assign offer_slot = issue_slot[0];
  assign last_slot = seq_slot[0];

  always_comb begin
    unissued_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      unissued_count = unissued_count + 6'(unissued[i]);
    end
  end

  always_comb begin
    // room for every accepted free
    room_held = reserved_count <= 6'(ENTRIES) && (!free_ready[0] || reserved_count < 6'(ENTRIES));

    // acknowledge pipeline
    ack_held = (u_original.ackable_q & ~finished) == '0 && (u_original.ack_pick & ~finished) == '0 &&
               (u_original.ackable_q & u_original.ack_pick) == '0;

    // frees on their way to the banks
    count_held = order_count + 6'(load_valid) + 6'(offer_valid[0]) == unissued_count;
    sequencer_held = (!load_valid || (load_slot < 5'(ENTRIES) && unissued[load_slot])) &&
                     (!offer_valid[0] || (offer_slot < 5'(ENTRIES) && unissued[offer_slot])) &&
                     (!(load_valid && offer_valid[0]) || load_slot != offer_slot);
    for (int k = 0; k < ENTRIES; k++) begin
      place_held[k] = 1'b1;
      if (6'(k) < order_count) begin
        place_held[k] = u_original.order_slot[k] < 5'(ENTRIES) && unissued[u_original.order_slot[k]] &&
                        (!load_valid || load_slot != u_original.order_slot[k]) &&
                        (!offer_valid[0] || offer_slot != u_original.order_slot[k]);
        for (int j = 0; j < k; j++) begin
          place_held[k] = place_held[k] && u_original.order_slot[j] != u_original.order_slot[k];
        end
      end
    end

    // The free granted last stays allocated for two cycles after its grant,
    // so the order holds at most 22 frees whenever the sequencer can take one.
    last_held = (load_valid || offer_valid[0] || order_count <= 6'd1) &&
                (!(load_valid && !offer_valid[0] && order_count >= 6'd2) ||
                 (last_slot < 5'(ENTRIES) && finished[last_slot] && !u_original.ack_pick[last_slot])) &&
                (!(!load_valid && offer_valid[0] && order_count >= 6'd3) ||
                 (last_slot < 5'(ENTRIES) && finished[last_slot])) &&
                (load_valid || order_count <= 6'(`ORDER_BOUND));

    all_held = !started || (room_held && ack_held && count_held && sequencer_held && last_held && &place_held);
  end

  always_ff @(posedge clk) begin
    held_before <= all_held;
  end

  always_comb begin
    assume (held_before);
`ifdef INVARIANT
    if (started) assert (`INVARIANT);
`endif
  end
`endif

endmodule
