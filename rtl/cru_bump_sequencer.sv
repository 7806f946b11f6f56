module cru_bump_sequencer
  import cru_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic [WORD_BITS-1:0]    cfg_region_base,

  input  logic                    next_valid,
  input  logic [SLOT_BITS-1:0]    next_slot,
  input  logic [GRANULE_BITS-1:0] next_start,
  input  logic [GRANULE_BITS-1:0] next_end,
  output logic                    next_take,

  output logic                    offer_valid,
  output logic [BANK_BITS-1:0]    offer_bank,
  output logic [SLOT_BITS-1:0]    offer_slot,
  output logic                    offer_last,
  input  logic                    offer_granted,

  output logic [SET_BITS-1:0]     seq_set,
  output logic [TAG_BITS-1:0]     seq_tag,
  output logic [MASK_BITS-1:0]    seq_mask,
  output logic [SLOT_BITS-1:0]    seq_slot,

  output logic                    idle
);

  localparam int LOW_BITS = $clog2(MASK_BITS);

  // free taken from the queue
  logic                    load_valid;
  logic [SLOT_BITS-1:0]    load_slot;
  logic [GRANULE_BITS-1:0] load_start;
  logic [GRANULE_BITS-1:0] load_last;

  // its first word
  logic [WORD_BITS-1:0]    first_word;
  logic [WORD_BITS-1:0]    last_word;
  logic [WORD_BITS-1:0]    first_relative;
  logic [WORD_BITS-1:0]    word_count;
  logic                    offer_load;

  // word on offer
  logic [WORD_BITS-1:0]    offer_line;
  logic [WORD_BITS-1:0]    offer_left;
  logic                    offer_first;
  logic [LOW_BITS-1:0]     offer_low;
  logic [LOW_BITS-1:0]     offer_high;
  logic [MASK_BITS-1:0]    offer_mask;
  logic                    bank_wraps;

  assign next_take = next_valid && !load_valid;
  assign offer_load = load_valid && !offer_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else if (next_take) begin
      load_valid <= 1'b1;
    end else if (offer_load) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (next_take) begin
      load_slot <= next_slot;
      load_start <= next_start;
      load_last <= next_end - GRANULE_BITS'(1);
    end
  end

  assign first_word = load_start[GRANULE_BITS-1:LOW_BITS];
  assign last_word = load_last[GRANULE_BITS-1:LOW_BITS];
  assign word_count = last_word - first_word;
  assign first_relative = first_word - cfg_region_base;

  // consecutive words go to consecutive banks
  assign bank_wraps = offer_bank == BANK_BITS'(BANKS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_valid <= 1'b0;
    end else if (offer_load) begin
      offer_valid <= 1'b1;
    end else if (offer_granted && offer_last) begin
      offer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (offer_load) begin
      offer_slot <= load_slot;
      offer_bank <= BANK_BITS'(first_relative % WORD_BITS'(BANKS));
      offer_line <= WORD_BITS'(first_relative / WORD_BITS'(BANKS));
      offer_left <= word_count;
      offer_first <= 1'b1;
      offer_last <= word_count == '0;
      offer_low <= load_start[LOW_BITS-1:0];
      offer_high <= load_last[LOW_BITS-1:0];
    end else if (offer_granted) begin
      offer_bank <= bank_wraps ? '0 : offer_bank + BANK_BITS'(1);
      offer_line <= offer_line + WORD_BITS'(bank_wraps);
      offer_left <= offer_left - WORD_BITS'(1);
      offer_first <= 1'b0;
      offer_last <= offer_left == WORD_BITS'(1);
    end
  end

  // granules of the word inside the range
  always_comb begin
    for (int i = 0; i < MASK_BITS; i++) begin
      offer_mask[i] = (!offer_first || LOW_BITS'(i) >= offer_low) &&
                      (!offer_last || LOW_BITS'(i) <= offer_high);
    end
  end

  always_ff @(posedge clk) begin
    if (offer_granted) begin
      seq_set <= offer_line[SET_BITS-1:0];
      seq_tag <= offer_line[SET_BITS +: TAG_BITS];
      seq_mask <= offer_mask;
      seq_slot <= offer_slot;
    end
  end

  assign idle = !load_valid && !offer_valid;

  // the first edge samples a reset register that is not loaded yet, so each
  // check waits for one cycle out of reset
  granted_only_on_offer: assert property (@(posedge clk) disable iff (rst)
    !rst |=> !(offer_granted) || (offer_valid));

endmodule
