module order_96_miter
  import cru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [WORD_BITS-1:0]          cfg_region_base,
  input  logic                          next_valid,
  input  logic [SLOT_BITS-1:0]          next_slot,
  input  logic [GRANULE_BITS-1:0]       next_start,
  input  logic [GRANULE_BITS-1:0]       next_end,
  input  logic [PORTS-1:0]              lane_request,
  input  logic [PORTS*BANK_BITS-1:0]    lane_bank,
  input  logic [PORTS-1:0]              lane_sent,
  input  logic [BANKS*2-1:0]            credit_return,
  input  logic [BANKS-1:0]              done_valid,
  input  logic [BANKS-1:0]              fill_request,
  input  logic [PORTS-1:0]              lane_valid,
  input  logic [PORTS*SET_BITS-1:0]     lane_set,
  input  logic [PORTS*TAG_BITS-1:0]     lane_tag,
  input  logic [PORTS*NIBBLE_BITS-1:0]  lane_nibble,
  input  logic [PORTS*COLOR_BITS-1:0]   lane_color,
  input  logic [PORTS*ID_BITS-1:0]      lane_id,
  input  logic [PORTS-1:0]              lane_epoch
);

  logic                         next_take [2];
  logic                         offer_valid [2];
  logic [BANK_BITS-1:0]         offer_bank [2];
  logic [SLOT_BITS-1:0]         offer_slot [2];
  logic                         offer_last [2];
  logic [SET_BITS-1:0]          seq_set [2];
  logic [TAG_BITS-1:0]          seq_tag [2];
  logic [MASK_BITS-1:0]         seq_mask [2];
  logic [SLOT_BITS-1:0]         seq_slot [2];
  logic                         idle [2];
  logic [PORTS-1:0]             lane_grant;
  logic                         bump_grant;
  logic [BANKS-1:0]             grant_valid;
  logic [BANKS*SOURCE_BITS-1:0] grant_source;
  logic [BANKS-1:0]             req_valid [2];
  logic [BANKS*2-1:0]           req_op [2];
  logic [BANKS*SET_BITS-1:0]    req_set [2];
  logic [BANKS*TAG_BITS-1:0]    req_tag [2];
  logic [BANKS*NIBBLE_BITS-1:0] req_nibble [2];
  logic [BANKS*COLOR_BITS-1:0]  req_color [2];
  logic [BANKS*PORT_BITS-1:0]   req_port [2];
  logic [BANKS*ID_BITS-1:0]     req_id [2];
  logic [BANKS-1:0]             req_epoch [2];
  logic [BANKS*MASK_BITS-1:0]   req_mask [2];
  logic [BANKS*SLOT_BITS-1:0]   req_slot [2];

  cru_bump_sequencer u_sequencer_original (
    .clk, .rst, .cfg_region_base, .next_valid, .next_slot, .next_start, .next_end,
    .next_take(next_take[0]), .offer_valid(offer_valid[0]), .offer_bank(offer_bank[0]),
    .offer_slot(offer_slot[0]), .offer_last(offer_last[0]), .offer_granted(bump_grant),
    .seq_set(seq_set[0]), .seq_tag(seq_tag[0]), .seq_mask(seq_mask[0]), .seq_slot(seq_slot[0]),
    .idle(idle[0]));

  cru_bump_sequencer_mutant u_sequencer_mutant (
    .clk, .rst, .cfg_region_base, .next_valid, .next_slot, .next_start, .next_end,
    .next_take(next_take[1]), .offer_valid(offer_valid[1]), .offer_bank(offer_bank[1]),
    .offer_slot(offer_slot[1]), .offer_last(offer_last[1]), .offer_granted(bump_grant),
    .seq_set(seq_set[1]), .seq_tag(seq_tag[1]), .seq_mask(seq_mask[1]), .seq_slot(seq_slot[1]),
    .idle(idle[1]));

  // one arbiter, fed by the original sequencer, whose offer the mutant must
  // match
  cru_bank_arbiter u_arbiter (
    .clk, .rst, .lane_request, .lane_bank, .lane_sent, .lane_grant,
    .bump_valid(offer_valid[0]), .bump_bank(offer_bank[0]), .bump_grant,
    .credit_return, .done_valid, .fill_request, .grant_valid, .grant_source);

  for (genvar i = 0; i < 2; i++) begin : g_crossbar
    cru_crossbar u_crossbar (
      .clk, .rst, .lane_valid, .lane_set, .lane_tag, .lane_nibble, .lane_color, .lane_id, .lane_epoch,
      .seq_set(seq_set[i]), .seq_tag(seq_tag[i]), .seq_mask(seq_mask[i]), .seq_slot(seq_slot[i]),
      .grant_valid, .grant_source,
      .req_valid(req_valid[i]), .req_op(req_op[i]), .req_set(req_set[i]), .req_tag(req_tag[i]),
      .req_nibble(req_nibble[i]), .req_color(req_color[i]), .req_port(req_port[i]), .req_id(req_id[i]),
      .req_epoch(req_epoch[i]), .req_mask(req_mask[i]), .req_slot(req_slot[i]));
  end

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
    if (started) begin
      assert (next_take[0] == next_take[1]);
      assert (offer_valid[0] == offer_valid[1]);
      assert (offer_bank[0] == offer_bank[1]);
      assert (offer_slot[0] == offer_slot[1]);
      assert (offer_last[0] == offer_last[1]);
      assert (seq_set[0] == seq_set[1]);
      assert (seq_mask[0] == seq_mask[1]);
      assert (seq_slot[0] == seq_slot[1]);
      assert (idle[0] == idle[1]);
      assert (req_valid[0] == req_valid[1]);
      assert (req_op[0] == req_op[1]);
      assert (req_set[0] == req_set[1]);
      assert (req_nibble[0] == req_nibble[1]);
      assert (req_color[0] == req_color[1]);
      assert (req_port[0] == req_port[1]);
      assert (req_id[0] == req_id[1]);
      assert (req_epoch[0] == req_epoch[1]);
      assert (req_mask[0] == req_mask[1]);
      assert (req_slot[0] == req_slot[1]);
      for (int b = 0; b < BANKS; b++) begin
        if (req_valid[0][b]) assert (req_tag[0][b*TAG_BITS +: TAG_BITS] == req_tag[1][b*TAG_BITS +: TAG_BITS]);
      end
`ifdef EVERY_CYCLE
      assert (req_tag[0] == req_tag[1]);
`endif
    end
  end

endmodule
