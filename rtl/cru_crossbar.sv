module cru_crossbar
  import cru_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

  input  logic [PORTS-1:0]                 lane_valid,
  input  logic [PORTS*SET_BITS-1:0]        lane_set,
  input  logic [PORTS*TAG_BITS-1:0]        lane_tag,
  input  logic [PORTS*NIBBLE_BITS-1:0]     lane_nibble,
  input  logic [PORTS*COLOR_BITS-1:0]      lane_color,
  input  logic [PORTS*ID_BITS-1:0]         lane_id,
  input  logic [PORTS-1:0]                 lane_epoch,
  input  logic [SET_BITS-1:0]              seq_set,
  input  logic [TAG_BITS-1:0]              seq_tag,
  input  logic [MASK_BITS-1:0]             seq_mask,
  input  logic [SLOT_BITS-1:0]             seq_slot,
  input  logic [BANKS-1:0]                 grant_valid,
  input  logic [BANKS*SOURCE_BITS-1:0]     grant_source,

  output logic [BANKS-1:0]                 req_valid,
  output logic [BANKS*2-1:0]               req_op,
  output logic [BANKS*SET_BITS-1:0]        req_set,
  output logic [BANKS*TAG_BITS-1:0]        req_tag,
  output logic [BANKS*NIBBLE_BITS-1:0]     req_nibble,
  output logic [BANKS*COLOR_BITS-1:0]      req_color,
  output logic [BANKS*PORT_BITS-1:0]       req_port,
  output logic [BANKS*ID_BITS-1:0]         req_id,
  output logic [BANKS-1:0]                 req_epoch,
  output logic [BANKS*MASK_BITS-1:0]       req_mask,
  output logic [BANKS*SLOT_BITS-1:0]       req_slot
);

  logic [MASK_BITS-1:0] bump_mask;
  logic [SLOT_BITS-1:0] bump_slot;

  // The sequencer is granted to one bank at most in a cycle, so one register
  // of its mask and slot serves every bank.
  always_ff @(posedge clk) begin
    bump_mask <= seq_mask;
    bump_slot <= seq_slot;
  end

  assign req_mask = {BANKS{bump_mask}};
  assign req_slot = {BANKS{bump_slot}};

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SOURCE_BITS-1:0] source;
    logic [PORTS-1:0]       lane_select;
    logic                   sequencer_select;
    logic                   fill_select;
    logic                   valid_next;
    logic [SET_BITS-1:0]    set_next;
    logic [TAG_BITS-1:0]    tag_next;
    logic [NIBBLE_BITS-1:0] nibble_next;
    logic [COLOR_BITS-1:0]  color_next;
    logic [ID_BITS-1:0]     id_next;
    logic                   epoch_next;

    assign source = grant_source[b*SOURCE_BITS +: SOURCE_BITS];

    // one-hot source
    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        lane_select[p] = (source == SOURCE_BITS'(p));
      end
    end

    assign sequencer_select = (source == SOURCE_SEQUENCER);
    assign fill_select = (source == SOURCE_FILL);

    // and-or multiplexer
    always_comb begin
      valid_next = grant_valid[b] && (sequencer_select || fill_select || |(lane_select & lane_valid));
      set_next = seq_set & {SET_BITS{sequencer_select}};
      tag_next = seq_tag & {TAG_BITS{sequencer_select}};
      nibble_next = '0;
      color_next = '0;
      id_next = '0;
      epoch_next = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        set_next |= lane_set[p*SET_BITS +: SET_BITS] & {SET_BITS{lane_select[p]}};
        tag_next |= lane_tag[p*TAG_BITS +: TAG_BITS] & {TAG_BITS{lane_select[p]}};
        nibble_next |= lane_nibble[p*NIBBLE_BITS +: NIBBLE_BITS] & {NIBBLE_BITS{lane_select[p]}};
        color_next |= lane_color[p*COLOR_BITS +: COLOR_BITS] & {COLOR_BITS{lane_select[p]}};
        id_next |= lane_id[p*ID_BITS +: ID_BITS] & {ID_BITS{lane_select[p]}};
        epoch_next |= lane_epoch[p] & lane_select[p];
      end
    end

    // bank request register
    always_ff @(posedge clk) begin
      if (rst) begin
        req_valid[b] <= 1'b0;
      end else begin
        req_valid[b] <= valid_next;
      end
    end

    always_ff @(posedge clk) begin
      req_op[b*2 +: 2] <= fill_select ? OP_FILL : (sequencer_select ? OP_BUMP : OP_CHECK);
      req_port[b*PORT_BITS +: PORT_BITS] <= source[PORT_BITS-1:0];
      req_set[b*SET_BITS +: SET_BITS] <= set_next;
      req_tag[b*TAG_BITS +: TAG_BITS] <= tag_next;
      req_nibble[b*NIBBLE_BITS +: NIBBLE_BITS] <= nibble_next;
      req_color[b*COLOR_BITS +: COLOR_BITS] <= color_next;
      req_id[b*ID_BITS +: ID_BITS] <= id_next;
      req_epoch[b] <= epoch_next;
    end
  end

endmodule
