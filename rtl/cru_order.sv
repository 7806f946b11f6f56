module cru_order
  import cru_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic [ORDER_SCAN_CHAINS-1:0]         scan_in,
  output logic [ORDER_SCAN_CHAINS-1:0]         scan_out,

  // check ports
  input  logic [PORTS-1:0]                     chk_valid,
  output logic [PORTS-1:0]                     chk_ready,
  input  logic [PORTS*CAP_BITS-1:0]            chk_cap,
  input  logic [PORTS-1:0]                     chk_tag,
  input  logic [PORTS*ID_BITS-1:0]             chk_id,
  output logic [PORTS-1:0]                     chk_rsp_valid,
  output logic [PORTS*ID_BITS-1:0]             chk_rsp_id,
  output logic [PORTS-1:0]                     chk_rsp_revoke,

  // free port
  input  logic                                 free_valid,
  output logic                                 free_ready,
  input  logic [ADDR_BITS-1:0]                 free_base,
  input  logic [ADDR_BITS-1:0]                 free_len,
  input  logic [ID_BITS-1:0]                   free_id,
  output logic                                 free_ack_valid,
  output logic [ID_BITS-1:0]                   free_ack_id,
  output logic                                 free_ack_error,

  // write-hazard ports
  input  logic [HAZARD_PORTS-1:0]              whz_valid,
  output logic [HAZARD_PORTS-1:0]              whz_ready,
  input  logic [HAZARD_PORTS*ADDR_BITS-1:0]    whz_addr,
  output logic [HAZARD_PORTS-1:0]              whz_grant,

  // configuration
  input  logic                                 cfg_enable,
  input  logic [WORD_BITS-1:0]                 cfg_region_base,
  input  logic [WORD_BITS-1:0]                 cfg_region_limit,

  // crossbar sources
  output logic [PORTS-1:0]                     lane_valid,
  output logic [PORTS*SET_BITS-1:0]            lane_set,
  output logic [PORTS*TAG_BITS-1:0]            lane_tag,
  output logic [PORTS*NIBBLE_BITS-1:0]         lane_nibble,
  output logic [PORTS*COLOR_BITS-1:0]          lane_color,
  output logic [PORTS*ID_BITS-1:0]             lane_id,
  output logic [PORTS-1:0]                     lane_epoch,
  output logic [SET_BITS-1:0]                  seq_set,
  output logic [TAG_BITS-1:0]                  seq_tag,
  output logic [MASK_BITS-1:0]                 seq_mask,
  output logic [SLOT_BITS-1:0]                 seq_slot,
  output logic [BANKS-1:0]                     grant_valid,
  output logic [BANKS*SOURCE_BITS-1:0]         grant_source,

  // bank responses
  input  logic [BANKS-1:0]                     bank_ready,
  input  logic [BANKS-1:0]                     bank_hit_valid,
  input  logic [BANKS-1:0]                     bank_hit_revoke,
  input  logic [BANKS*2-1:0]                   bank_credit,
  input  logic [BANKS-1:0]                     bank_miss_valid,
  input  logic [BANKS*PORT_BITS-1:0]           bank_miss_port,
  input  logic [BANKS*ID_BITS-1:0]             bank_miss_id,
  input  logic [BANKS-1:0]                     bank_miss_epoch,
  input  logic [BANKS-1:0]                     bank_miss_revoke,
  input  logic [BANKS-1:0]                     bank_done_valid,
  input  logic [BANKS*SLOT_BITS-1:0]           bank_done_slot,
  input  logic [BANKS-1:0]                     bank_done_error,
  input  logic [BANKS-1:0]                     bank_fill_req,
  output logic [BANKS-1:0]                     bank_miss_credit,

  // status and events
  output logic                                 status_idle,
  output logic [PORTS-1:0]                     evt_check,
  output logic [PORTS-1:0]                     evt_revoke,
  output logic [PORTS-1:0]                     evt_unchecked,
  output logic [PORTS-1:0]                     evt_hold,
  output logic                                 evt_free_ack
);

  localparam int LINE_BITS = ADDR_BITS - 6;
  localparam int LANE_COUNT_BITS = 4;

  // reset, configuration and enable
  logic                 reset;
  logic                 enable;
  logic [WORD_BITS-1:0] region_base;
  logic [WORD_BITS-1:0] region_limit;
  logic                 accept_enable;

  // registered bank responses
  logic [BANKS-1:0]           ready_q;
  logic [BANKS-1:0]           hit_valid_q;
  logic [BANKS-1:0]           hit_revoke_q;
  logic [BANKS*2-1:0]         credit_q;
  logic [BANKS-1:0]           miss_valid_q;
  logic [BANKS*PORT_BITS-1:0] miss_port_q;
  logic [BANKS*ID_BITS-1:0]   miss_id_q;
  logic [BANKS-1:0]           miss_epoch_q;
  logic [BANKS-1:0]           miss_revoke_q;
  logic [BANKS-1:0]           done_valid_q;
  logic [BANKS*SLOT_BITS-1:0] done_slot_q;
  logic [BANKS-1:0]           done_error_q;
  logic [BANKS-1:0]           fill_req_q;

  // decode stage 2 of the lanes
  logic [PORTS-1:0]                s2_valid;
  logic [PORTS-1:0]                s2_lookup;
  logic [PORTS*BANK_BITS-1:0]      s2_bank;
  logic [PORTS*SET_BITS-1:0]       s2_set;
  logic [PORTS*TAG_BITS-1:0]       s2_tag;
  logic [PORTS*NIBBLE_BITS-1:0]    s2_nibble;
  logic [PORTS*COLOR_BITS-1:0]     s2_color;
  logic [PORTS*ID_BITS-1:0]        s2_id;
  logic [PORTS*GRANULE_BITS-1:0]   s2_granule;
  logic [PORTS*4*GRANULE_BITS-1:0] s2_next_granule;
  logic [PORTS-1:0]                s2_load;
  logic [PORTS-1:0]                s2_advance;

  // hold, grant and send (cycle 3)
  logic [PORTS-1:0]     check_hold;
  logic [PORTS-1:0]     held;
  logic [PORTS-1:0]     hold_counted;
  logic [PORTS-1:0]     skip;
  logic [PORTS-1:0]     lane_request;
  logic [PORTS-1:0]     lane_grant;
  logic [PORTS-1:0]     send;
  logic [PORTS-1:0]     keep;
  logic [PORTS-1:0]     lane_keep;
  logic [PORTS*BANK_BITS-1:0] lane_bank;

  // write-hazard heads
  logic [HAZARD_PORTS-1:0]         head_valid;
  logic [HAZARD_PORTS*LINE_BITS-1:0] head_line;
  logic [HAZARD_PORTS-1:0]         hazard_hold;

  // pending queue and sequencer
  logic [PENDING_ENTRIES-1:0]                  pending_valid;
  logic [PENDING_ENTRIES*(GRANULE_BITS+1)-1:0] pending_start;
  logic [PENDING_ENTRIES*(GRANULE_BITS+1)-1:0] pending_end;
  logic [PENDING_ENTRIES-1:0]                  pending_load;
  logic [GRANULE_BITS-1:0]                     pending_load_start;
  logic [GRANULE_BITS-1:0]                     pending_load_end;
  logic                    next_valid;
  logic [SLOT_BITS-1:0]    next_slot;
  logic [GRANULE_BITS-1:0] next_start;
  logic [GRANULE_BITS-1:0] next_end;
  logic                    next_take;
  logic                    offer_valid;
  logic [BANK_BITS-1:0]    offer_bank;
  logic [SLOT_BITS-1:0]    offer_slot;
  logic                    offer_last;
  logic                    bump_grant;

  // epochs
  logic       epoch_current;
  logic [1:0] epoch_drained;
  logic       epoch_may_flip;
  logic       epoch_flip;
  logic [PORTS-1:0] answer_valid;
  logic [PORTS-1:0] answer_epoch;

  // idle
  logic free_idle;
  logic sequencer_idle;
  logic epoch_idle;
  logic response_idle;
  logic [LANE_COUNT_BITS-1:0]   lane_count [PORTS];
  logic lanes_empty;
  logic hazards_empty;

  // a hazard port holds requests only behind a valid head, and an offered
  // request counts as held whether or not it is taken this cycle
  assign hazards_empty = !(|head_valid) && !(|whz_valid);

  assign scan_out = '0;

  always_ff @(posedge clk) begin
    reset <= rst;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      accept_enable <= 1'b0;
    end else begin
      enable <= cfg_enable;
      accept_enable <= enable && &ready_q;
    end
  end

  always_ff @(posedge clk) begin
    region_base <= cfg_region_base;
    region_limit <= cfg_region_limit;
  end

  // bank response input register (cycle 8)
  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= '0;
      hit_valid_q <= '0;
      credit_q <= '0;
      miss_valid_q <= '0;
      done_valid_q <= '0;
      fill_req_q <= '0;
    end else begin
      ready_q <= bank_ready;
      hit_valid_q <= bank_hit_valid;
      credit_q <= bank_credit;
      miss_valid_q <= bank_miss_valid;
      done_valid_q <= bank_done_valid;
      fill_req_q <= bank_fill_req;
    end
  end

  always_ff @(posedge clk) begin
    hit_revoke_q <= bank_hit_revoke;
    miss_port_q <= bank_miss_port;
    miss_id_q <= bank_miss_id;
    miss_epoch_q <= bank_miss_epoch;
    miss_revoke_q <= bank_miss_revoke;
    done_slot_q <= bank_done_slot;
    done_error_q <= bank_done_error;
  end

  // decode lanes
  for (genvar p = 0; p < PORTS; p++) begin : g_lane
    cru_lane u_lane (
      .clk(clk),
      .rst(reset),
      .chk_valid(chk_valid[p]),
      .chk_ready(chk_ready[p]),
      .chk_cap(chk_cap[p*CAP_BITS +: CAP_BITS]),
      .chk_tag(chk_tag[p]),
      .chk_id(chk_id[p*ID_BITS +: ID_BITS]),
      .accept_enable(accept_enable),
      .cfg_region_base(region_base),
      .cfg_region_limit(region_limit),
      .s2_valid(s2_valid[p]),
      .s2_lookup(s2_lookup[p]),
      .s2_bank(s2_bank[p*BANK_BITS +: BANK_BITS]),
      .s2_set(s2_set[p*SET_BITS +: SET_BITS]),
      .s2_tag(s2_tag[p*TAG_BITS +: TAG_BITS]),
      .s2_nibble(s2_nibble[p*NIBBLE_BITS +: NIBBLE_BITS]),
      .s2_color(s2_color[p*COLOR_BITS +: COLOR_BITS]),
      .s2_id(s2_id[p*ID_BITS +: ID_BITS]),
      .s2_granule(s2_granule[p*GRANULE_BITS +: GRANULE_BITS]),
      .s2_next_granule(s2_next_granule[p*4*GRANULE_BITS +: 4*GRANULE_BITS]),
      .s2_load(s2_load[p]),
      .s2_advance(s2_advance[p])
    );
  end

  // pending match
  cru_pending_match u_match (
    .clk(clk),
    .entry_valid(pending_valid),
    .entry_start(pending_start),
    .entry_end(pending_end),
    .entry_load(pending_load),
    .load_start(pending_load_start),
    .load_end(pending_load_end),
    .check_load(s2_load),
    .check_next_granule(s2_next_granule),
    .check_granule(s2_granule),
    .hazard_line(head_line),
    .check_hold(check_hold),
    .hazard_hold(hazard_hold)
  );

  // write-hazard ports
  for (genvar h = 0; h < HAZARD_PORTS; h++) begin : g_hazard
    cru_hazard_port u_hazard (
      .clk(clk),
      .rst(reset),
      .whz_valid(whz_valid[h]),
      .whz_ready(whz_ready[h]),
      .whz_addr(whz_addr[h*ADDR_BITS +: ADDR_BITS]),
      .whz_grant(whz_grant[h]),
      .accept_enable(accept_enable),
      .head_valid(head_valid[h]),
      .head_line(head_line[h*LINE_BITS +: LINE_BITS]),
      .head_hold(hazard_hold[h] && head_valid[h])
    );
  end

  // requests and send
  //
  // a check held last cycle does not ask for a grant, so a long hold does not
  // waste one slot of its bank every cycle; it asks again the cycle after the
  // hold falls
  assign lane_request = s2_valid & s2_lookup & ~skip & ~held;
  assign send = lane_grant & ~check_hold;
  assign keep = s2_valid & ~s2_lookup & ~skip;
  assign s2_advance = send | keep;

  // the first edge samples a reset register that is not loaded yet, so each
  // check waits for one cycle out of reset
  grant_only_on_request: assert property (@(posedge clk) disable iff (reset)
    !reset |=> (lane_grant & ~lane_request) == '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      held <= '0;
      hold_counted <= '0;
      evt_hold <= '0;
      lane_valid <= '0;
      lane_keep <= '0;
    end else begin
      held <= s2_valid & s2_lookup & check_hold;
      hold_counted <= ~s2_advance & (hold_counted | (s2_valid & s2_lookup & check_hold));
      evt_hold <= s2_valid & s2_lookup & check_hold & ~hold_counted;
      lane_valid <= send;
      lane_keep <= keep;
    end
  end

  // lane output register (cycle 3); the fields follow stage 2 every cycle
  // and count only with lane_valid
  always_ff @(posedge clk) begin
    lane_set <= s2_set;
    lane_tag <= s2_tag;
    lane_nibble <= s2_nibble;
    lane_color <= s2_color;
    lane_id <= s2_id;
    lane_bank <= s2_bank;
    lane_epoch <= {PORTS{epoch_current}};
  end

  // bank grant (cycle 3)
  cru_bank_arbiter u_arbiter (
    .clk(clk),
    .rst(reset),
    .lane_request(lane_request),
    .lane_bank(s2_bank),
    .lane_sent(lane_valid),
    .lane_grant(lane_grant),
    .bump_valid(offer_valid),
    .bump_bank(offer_bank),
    .bump_grant(bump_grant),
    .credit_return(credit_q),
    .done_valid(done_valid_q),
    .fill_request(fill_req_q),
    .grant_valid(grant_valid),
    .grant_source(grant_source)
  );

  // frees
  cru_free_queue u_free (
    .clk(clk),
    .rst(reset),
    .scan_en(scan_en),
    .accept_enable(accept_enable),
    .cfg_region_base(region_base),
    .cfg_region_limit(region_limit),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_base(free_base),
    .free_len(free_len),
    .free_id(free_id),
    .free_ack_valid(free_ack_valid),
    .free_ack_id(free_ack_id),
    .free_ack_error(free_ack_error),
    .evt_free_ack(evt_free_ack),
    .epoch_current(epoch_current),
    .epoch_drained(epoch_drained),
    .epoch_may_flip(epoch_may_flip),
    .epoch_flip(epoch_flip),
    .pending_valid(pending_valid),
    .pending_start(pending_start),
    .pending_end(pending_end),
    .pending_load(pending_load),
    .pending_load_start(pending_load_start),
    .pending_load_end(pending_load_end),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .next_start(next_start),
    .next_end(next_end),
    .next_take(next_take),
    .issue_valid(bump_grant),
    .issue_slot(offer_slot),
    .issue_last(offer_last),
    .done_valid(done_valid_q),
    .done_slot(done_slot_q),
    .done_error(done_error_q),
    .idle(free_idle)
  );

  cru_bump_sequencer u_sequencer (
    .clk(clk),
    .rst(reset),
    .cfg_region_base(region_base),
    .next_valid(next_valid),
    .next_slot(next_slot),
    .next_start(next_start),
    .next_end(next_end),
    .next_take(next_take),
    .offer_valid(offer_valid),
    .offer_bank(offer_bank),
    .offer_slot(offer_slot),
    .offer_last(offer_last),
    .offer_granted(bump_grant),
    .seq_set(seq_set),
    .seq_tag(seq_tag),
    .seq_mask(seq_mask),
    .seq_slot(seq_slot),
    .idle(sequencer_idle)
  );

  cru_epoch u_epoch (
    .clk(clk),
    .rst(reset),
    .send_valid(lane_valid),
    .send_epoch(lane_epoch),
    .answer_valid(answer_valid),
    .answer_epoch(answer_epoch),
    .flip(epoch_flip),
    .current(epoch_current),
    .drained(epoch_drained),
    .may_flip(epoch_may_flip),
    .idle(epoch_idle)
  );

  // responses (cycle 9)
  cru_response_collect u_response (
    .clk(clk),
    .rst(reset),
    .record_sent(lane_valid),
    .record_keep(lane_keep),
    .record_bank(lane_bank),
    .record_id(lane_id),
    .record_epoch(lane_epoch),
    .hit_valid(hit_valid_q),
    .hit_revoke(hit_revoke_q),
    .miss_valid(miss_valid_q),
    .miss_port(miss_port_q),
    .miss_id(miss_id_q),
    .miss_epoch(miss_epoch_q),
    .miss_revoke(miss_revoke_q),
    .bank_miss_credit(bank_miss_credit),
    .chk_rsp_valid(chk_rsp_valid),
    .chk_rsp_id(chk_rsp_id),
    .chk_rsp_revoke(chk_rsp_revoke),
    .evt_check(evt_check),
    .evt_revoke(evt_revoke),
    .evt_unchecked(evt_unchecked),
    .answer_valid(answer_valid),
    .answer_epoch(answer_epoch),
    .skip(skip),
    .idle(response_idle)
  );

  // checks inside the lanes
  always_ff @(posedge clk) begin
    if (reset) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_count[p] <= '0;
      end
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        lane_count[p] <= lane_count[p] + LANE_COUNT_BITS'(chk_valid[p] && chk_ready[p])
                         - LANE_COUNT_BITS'(s2_advance[p]);
      end
    end
  end

  always_comb begin
    lanes_empty = !(|(chk_valid & chk_ready));
    for (int p = 0; p < PORTS; p++) begin
      lanes_empty = lanes_empty && lane_count[p] == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      status_idle <= 1'b0;
    end else begin
      status_idle <= free_idle && sequencer_idle && epoch_idle && response_idle &&
                     lanes_empty && hazards_empty;
    end
  end

endmodule
