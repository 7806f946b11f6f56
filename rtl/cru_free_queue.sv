module cru_free_queue
  import cru_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst,
  input  logic                                         scan_en,
  input  logic                                         accept_enable,
  input  logic [WORD_BITS-1:0]                         cfg_region_base,
  input  logic [WORD_BITS-1:0]                         cfg_region_limit,

  input  logic                                         free_valid,
  output logic                                         free_ready,
  input  logic [ADDR_BITS-1:0]                         free_base,
  input  logic [ADDR_BITS-1:0]                         free_len,
  input  logic [ID_BITS-1:0]                           free_id,
  output logic                                         free_ack_valid,
  output logic [ID_BITS-1:0]                           free_ack_id,
  output logic                                         free_ack_error,
  output logic                                         evt_free_ack,

  input  logic                                         epoch_current,
  input  logic [1:0]                                   epoch_drained,
  input  logic                                         epoch_may_flip,
  output logic                                         epoch_flip,

  output logic [PENDING_ENTRIES-1:0]                   pending_valid,
  output logic [PENDING_ENTRIES*(GRANULE_BITS+1)-1:0]  pending_start,
  output logic [PENDING_ENTRIES*(GRANULE_BITS+1)-1:0]  pending_end,
  output logic [PENDING_ENTRIES-1:0]                   pending_load,
  output logic [GRANULE_BITS-1:0]                      pending_load_start,
  output logic [GRANULE_BITS-1:0]                      pending_load_end,

  output logic                                         next_valid,
  output logic [SLOT_BITS-1:0]                         next_slot,
  output logic [GRANULE_BITS-1:0]                      next_start,
  output logic [GRANULE_BITS-1:0]                      next_end,
  input  logic                                         next_take,

  input  logic                                         issue_valid,
  input  logic [SLOT_BITS-1:0]                         issue_slot,
  input  logic                                         issue_last,

  input  logic [BANKS-1:0]                             done_valid,
  input  logic [BANKS*SLOT_BITS-1:0]                   done_slot,
  input  logic [BANKS-1:0]                             done_error,

  output logic                                         idle
);

  localparam int ENTRIES = PENDING_ENTRIES;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam int OUTSTANDING_BITS = $clog2(BANKS * WRITEBACK_CREDITS + 1);
  localparam int DONE_BITS = $clog2(BANKS + 1);

  // input register (cycle 0)
  logic                 in_valid;
  logic [ADDR_BITS-1:0] in_base;
  logic [ADDR_BITS-1:0] in_len;
  logic [ID_BITS-1:0]   in_id;
  logic                 transfer;
  logic [COUNT_BITS:0]  reserved;

  // clipped range (cycle 1)
  logic                    clip_valid;
  logic [GRANULE_BITS-1:0] clip_start;
  logic [GRANULE_BITS-1:0] clip_end;
  logic [ID_BITS-1:0]      clip_id;
  logic                    clip_empty;
  logic                    range_empty;
  logic [ADDR_BITS+1:0]    past_region_end;
  logic [ADDR_BITS+1:0]    past_region_start;
  logic [GRANULE_BITS-1:0] range_start;
  logic [GRANULE_BITS-1:0] range_end;
  logic [ADDR_BITS:0]      end_sum;
  logic [GRANULE_BITS-1:0] region_start;
  logic [GRANULE_BITS-1:0] region_end;

  // entries
  logic [ENTRIES-1:0]          allocated;
  logic [ENTRIES-1:0]          epoch_due;
  logic [ENTRIES-1:0]          visible;
  logic [ENTRIES-1:0]          wait_epoch;
  logic [ENTRIES-1:0]          drained;
  logic [ENTRIES-1:0]          issued;
  logic [ENTRIES-1:0]          error;
  logic [OUTSTANDING_BITS-1:0] outstanding [ENTRIES];
  logic [GRANULE_BITS-1:0]     entry_start [ENTRIES];
  logic [GRANULE_BITS-1:0]     entry_end [ENTRIES];
  logic [ID_BITS-1:0]          entry_id [ENTRIES];
  logic [ENTRIES-1:0]          entry_clk;
  logic [COUNT_BITS-1:0]       allocated_count;
  logic [ENTRIES-1:0]          free_first;
  logic [ENTRIES-1:0]          alloc;
  logic [ENTRIES-1:0]          ackable;
  logic [ENTRIES-1:0]          ack_select;
  logic [ENTRIES-1:0]          ack_pick;
  logic [ENTRIES-1:0]          issue_hit;
  logic [DONE_BITS-1:0]        done_count [ENTRIES];
  logic [ENTRIES-1:0]          done_failed;
  logic [DONE_BITS-1:0]        done_count_q [ENTRIES];
  logic [ENTRIES-1:0]          done_failed_q;
  logic [ENTRIES-1:0]          ackable_q;
  logic                        epoch_wanted;

  // sequencing order
  logic [INDEX_BITS-1:0] order_slot [ENTRIES];
  logic [COUNT_BITS-1:0] order_count;
  logic [COUNT_BITS-1:0] order_place;
  logic [INDEX_BITS-1:0] alloc_index;
  logic                  order_push;

  // port
  //
  // Every accepted free must find an entry two cycles later, because it
  // becomes pending then, so ready counts the entries, the frees on their
  // way to one and the free taken now; acknowledges only add room.
  assign transfer = free_valid && free_ready;
  assign reserved = (COUNT_BITS+1)'(allocated_count) + (COUNT_BITS+1)'(in_valid) +
                    (COUNT_BITS+1)'(clip_valid) + (COUNT_BITS+1)'(transfer);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_ready <= 1'b0;
      in_valid <= 1'b0;
    end else begin
      free_ready <= accept_enable && reserved < (COUNT_BITS+1)'(ENTRIES);
      in_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      in_base <= free_base;
      in_len <= free_len;
      in_id <= free_id;
    end
  end

  // round out and clip
  assign end_sum = {1'b0, in_base} + {1'b0, in_len} + (ADDR_BITS+1)'(15);
  assign range_start = in_base[ADDR_BITS-1:4];
  assign range_end = end_sum[ADDR_BITS-1:4];
  assign region_start = {cfg_region_base, 5'b0};
  assign region_end = {cfg_region_limit, 5'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      clip_valid <= 1'b0;
    end else begin
      clip_valid <= in_valid;
    end
  end

  // The rounded end passes a bound g exactly when base + len > 16 * g, which
  // is the sign of one sum, so the end is compared without waiting for it.
  // The clipped range is empty if either end passes the other bound, and the
  // rounded range is empty only for a length of 0.
  assign past_region_end = {2'b0, in_base} + {2'b0, in_len} + ~{2'b0, region_end, 4'b0};
  assign past_region_start = {2'b0, in_base} + {2'b0, in_len} + ~{2'b0, region_start, 4'b0};
  assign range_empty = in_len == '0 || past_region_start[ADDR_BITS+1] ||
                       region_end <= range_start || region_end <= region_start;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      clip_start <= (range_start > region_start) ? range_start : region_start;
      clip_end <= past_region_end[ADDR_BITS+1] ? range_end : region_end;
      clip_id <= in_id;
      clip_empty <= range_empty;
    end
  end

  // allocation (cycle 2)
  always_comb begin
    allocated_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      allocated_count = allocated_count + COUNT_BITS'(allocated[i]);
    end
  end

  assign free_first = ~allocated & (allocated + ENTRIES'(1));
  assign alloc = clip_valid ? free_first : '0;

  // the range that an entry takes at this edge, for the early pending match
  assign pending_load = alloc;
  assign pending_load_start = clip_start;
  assign pending_load_end = clip_end;

  always_comb begin
    alloc_index = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (free_first[i]) begin
        alloc_index = INDEX_BITS'(i);
      end
    end
  end

  // A free is pending from its allocation, but takes its epoch only in a
  // cycle in which the other epoch has drained. The epoch then flips, and
  // the free waits for the old one, which holds every check sent before the
  // free became pending, since the older epoch has drained.
  assign epoch_wanted = |epoch_due || (clip_valid && !clip_empty);
  assign epoch_flip = epoch_wanted && epoch_may_flip;

  // done and issue decode
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      done_count[i] = '0;
      done_failed[i] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (done_valid[b] && done_slot[b*SLOT_BITS +: SLOT_BITS] == SLOT_BITS'(i)) begin
          done_count[i] = done_count[i] + DONE_BITS'(1);
          done_failed[i] = done_failed[i] | done_error[b];
        end
      end
      issue_hit[i] = issue_valid && issue_slot == SLOT_BITS'(i);
    end
  end

  // dones count one cycle after their input register, which only delays
  // the acknowledge
  always_ff @(posedge clk) begin
    if (rst) begin
      done_failed_q <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        done_count_q[i] <= '0;
      end
    end else begin
      done_failed_q <= done_failed;
      for (int i = 0; i < ENTRIES; i++) begin
        done_count_q[i] <= done_count[i];
      end
    end
  end

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      allocated <= '0;
      epoch_due <= '0;
      visible <= '0;
      wait_epoch <= '0;
      drained <= '0;
      issued <= '0;
      error <= '0;
      for (int i = 0; i < ENTRIES; i++) begin
        outstanding[i] <= '0;
      end
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (alloc[i]) begin
          allocated[i] <= 1'b1;
          epoch_due[i] <= !clip_empty && !epoch_flip;
          visible[i] <= !clip_empty;
          wait_epoch[i] <= epoch_current;
          drained[i] <= clip_empty;
          issued[i] <= clip_empty;
          error[i] <= 1'b0;
          outstanding[i] <= '0;
        end else begin
          if (ack_pick[i]) begin
            allocated[i] <= 1'b0;
            visible[i] <= 1'b0;
          end
          if (epoch_due[i] && epoch_flip) begin
            epoch_due[i] <= 1'b0;
            wait_epoch[i] <= epoch_current;
          end
          if (visible[i] && !epoch_due[i] && epoch_drained[wait_epoch[i]]) begin
            drained[i] <= 1'b1;
          end
          if (issue_hit[i] && issue_last) begin
            issued[i] <= 1'b1;
          end
          if (done_failed_q[i]) begin
            error[i] <= 1'b1;
          end
          outstanding[i] <= outstanding[i] + OUTSTANDING_BITS'(issue_hit[i])
                            - OUTSTANDING_BITS'(done_count_q[i]);
        end
      end
    end
  end

  // entry range and id, loaded only on allocation
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic [GRANULE_BITS-1:0] start_q;
    logic [GRANULE_BITS-1:0] end_q;
    logic [ID_BITS-1:0]      id_q;

    cru_clock_gate u_gate (
      .clk(clk),
      .enable(alloc[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      start_q <= clip_start;
      end_q <= clip_end;
      id_q <= clip_id;
    end

    assign entry_start[i] = start_q;
    assign entry_end[i] = end_q;
    assign entry_id[i] = id_q;

    assign pending_valid[i] = visible[i];
    assign pending_start[i*(GRANULE_BITS+1) +: GRANULE_BITS+1] = {1'b0, entry_start[i]};
    assign pending_end[i*(GRANULE_BITS+1) +: GRANULE_BITS+1] = {1'b0, entry_end[i]};
  end

  // acknowledge, one a cycle
  //
  // an entry that can be acknowledged stays so until its acknowledge, so the
  // condition is registered, and the choice is registered before the entry is
  // read and freed; both keep the chosen entry out of the next choices
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ackable[i] = allocated[i] && issued[i] && drained[i] && outstanding[i] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ackable_q <= '0;
      ack_pick <= '0;
    end else begin
      ack_pick <= ack_select;
      ackable_q <= ackable & ~ack_select & ~ack_pick;
    end
  end

  cru_round_robin #(
    .WIDTH(ENTRIES),
    .LATE_POINTER(1'b1)
  ) u_ack_arbiter (
    .clk(clk),
    .rst(rst),
    .request(ackable_q),
    .advance(1'b1),
    .grant(ack_select)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_ack_valid <= 1'b0;
      evt_free_ack <= 1'b0;
    end else begin
      free_ack_valid <= |ack_pick;
      evt_free_ack <= |ack_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (|ack_pick) begin
      free_ack_id <= '0;
      free_ack_error <= 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if (ack_pick[i]) begin
          free_ack_id <= entry_id[i];
          free_ack_error <= error[i];
        end
      end
    end
  end

  // sequencing order of the non-empty frees, oldest in place 0
  assign order_push = clip_valid && !clip_empty;
  assign order_place = order_count - COUNT_BITS'(next_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      order_count <= '0;
    end else begin
      order_count <= order_place + COUNT_BITS'(order_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (order_push && order_place == COUNT_BITS'(k)) begin
        order_slot[k] <= alloc_index;
      end else if (next_take && k < ENTRIES - 1) begin
        order_slot[k] <= order_slot[k+1];
      end
    end
  end

  assign next_slot = SLOT_BITS'(order_slot[0]);
  assign next_valid = order_count != '0 && visible[order_slot[0]];
  assign next_start = entry_start[order_slot[0]];
  assign next_end = entry_end[order_slot[0]];

  assign idle = !transfer && !in_valid && !clip_valid && !(|allocated);

  // the first edge samples a reset register that is not loaded yet, so each
  // check waits for one cycle out of reset
  allocation_has_room: assert property (@(posedge clk) disable iff (rst)
    !rst |=> !(clip_valid) || (|free_first));

  issue_targets_pending: assert property (@(posedge clk) disable iff (rst)
    !rst |=> !(issue_valid) || (allocated[issue_slot] && visible[issue_slot] && !issued[issue_slot]));

endmodule
