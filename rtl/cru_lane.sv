module cru_lane (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          chk_valid,
  output logic                          chk_ready,
  input  logic [127:0]                  chk_cap,
  input  logic                          chk_tag,
  input  logic [7:0]                    chk_id,
  input  logic                          accept_enable,
  input  logic [30:0]                   cfg_region_base,
  input  logic [30:0]                   cfg_region_limit,
  output logic                          s2_valid,
  output logic                          s2_lookup,
  output logic [cru_pkg::BANK_BITS-1:0] s2_bank,
  output logic [7:0]                    s2_set,
  output logic [20:0]                   s2_tag,
  output logic [4:0]                    s2_nibble,
  output logic [3:0]                    s2_color,
  output logic [7:0]                    s2_id,
  output logic [35:0]                   s2_granule,
  output logic [4*36-1:0]               s2_next_granule,
  output logic                          s2_load,
  input  logic                          s2_advance
);

  import cru_pkg::*;

  typedef struct packed {
    logic                 lookup;
    logic [BANK_BITS-1:0] bank;
    logic [7:0]           set;
    logic [20:0]          tag;
    logic [3:0]           color;
    logic [7:0]           id;
    logic [35:0]          granule;
  } decoded_t;

  localparam logic [30:0] BANK_COUNT = 31'(BANKS);
  localparam int SKID_DEPTH = 2;

  // pipeline control
  logic       s0_load;
  logic       s1_valid;
  logic       s1_load;
  logic       s1_push;
  logic [1:0] skid_count;

  // input port register
  logic        s0_valid;
  logic [39:0] s0_address;
  logic [3:0]  s0_color;
  logic [5:0]  s0_exponent;
  logic [5:0]  s0_exponent_middle;
  logic [5:0]  s0_exponent_bottom;
  logic [13:0] s0_base_mantissa;
  logic        s0_tag;
  logic [7:0]  s0_id;

  assign s0_load = !s0_valid || s1_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_valid <= 1'b0;
    end else if (s0_load) begin
      s0_valid <= chk_valid && chk_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_load) begin
      s0_address <= chk_cap[CAP_ADDR_LSB +: ADDR_BITS];
      s0_color <= chk_cap[CAP_COLOR_LSB +: COLOR_BITS];
      s0_exponent <= chk_cap[CAP_EXP_LSB +: CAP_EXP_BITS];
      s0_exponent_middle <= chk_cap[CAP_EXP_LSB +: CAP_EXP_BITS];
      s0_exponent_bottom <= chk_cap[CAP_EXP_LSB +: CAP_EXP_BITS];
      s0_base_mantissa <= chk_cap[CAP_BASE_LSB +: CAP_MANTISSA_BITS];
      s0_tag <= chk_tag;
      s0_id <= chk_id;
    end
  end

  // exponent clamp and masks
  logic [4:0]  exponent;
  logic [25:0] upper_mask;
  logic [25:0] top_unit;
  logic [2:0]  middle_top;
  logic [2:0]  base_top;
  logic [2:0]  reference;
  logic        middle_below;
  logic        base_below;
  logic [35:0] bottom;

  // the exponent is registered three times, for the masks, the correction
  // and the bottom shift, to keep its fan-out small
  logic [4:0]  exponent_middle;
  logic [4:0]  exponent_bottom;

  assign exponent = (s0_exponent > 6'(CAP_MAX_EXP)) ? 5'(CAP_MAX_EXP) : s0_exponent[4:0];
  assign exponent_middle = (s0_exponent_middle > 6'(CAP_MAX_EXP)) ? 5'(CAP_MAX_EXP) : s0_exponent_middle[4:0];
  assign exponent_bottom = (s0_exponent_bottom > 6'(CAP_MAX_EXP)) ? 5'(CAP_MAX_EXP) : s0_exponent_bottom[4:0];

  // masks of address bits 39:14, from bit E+14 up
  assign upper_mask = {26{1'b1}} << exponent;
  assign top_unit = 26'd1 << exponent;

  // correction of the upper address bits
  assign middle_top = 3'(s0_address >> ({1'b0, exponent_middle} + 6'd11));
  assign base_top = s0_base_mantissa[13:11];
  assign reference = base_top - 3'd1;
  assign middle_below = middle_top < reference;
  assign base_below = base_top < reference;

  // The three possible upper parts are summed in stage 1 and the correction
  // picks one in stage 2, so neither adder follows the correction compare.
  logic [25:0] high;
  logic [25:0] high_up;
  logic [25:0] high_down;
  logic        correct_up;
  logic        correct_down;

  assign high = s0_address[39:14] & upper_mask;
  assign high_up = high + top_unit;
  assign high_down = high + upper_mask;

  // a correction of -1 adds the upper mask, which is -2^(E+14) modulo 2^40
  assign correct_up = base_below && !middle_below;
  assign correct_down = !base_below && middle_below;

  assign bottom = 36'((40'(s0_base_mantissa) << exponent_bottom) >> 4);

  // decode stage 1
  // the upper parts hold the base mantissa bits that reach above bit 9, which
  // never meet the address bits that stay
  logic [9:0]  s1_low;
  logic [25:0] s1_upper;
  logic [25:0] s1_upper_up;
  logic [25:0] s1_upper_down;
  logic        s1_up;
  logic        s1_down;
  logic [3:0]  s1_color;
  logic        s1_tag;
  logic [7:0]  s1_id;

  assign s1_push = s1_valid && (skid_count != 2'(SKID_DEPTH));
  assign s1_load = !s1_valid || s1_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else if (s1_load) begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_low <= bottom[9:0];
      s1_upper <= high | bottom[35:10];
      s1_upper_up <= high_up | bottom[35:10];
      s1_upper_down <= high_down | bottom[35:10];
      s1_up <= correct_up;
      s1_down <= correct_down;
      s1_color <= s0_color;
      s1_tag <= s0_tag;
      s1_id <= s0_id;
    end
  end

  // allocation base and region
  logic [35:0] granule;
  logic [30:0] word;
  logic        in_region;
  logic [30:0] relative_word;
  logic [28:0] line;
  decoded_t    decoded;

  always_comb begin
    granule = {s1_upper, s1_low};
    if (s1_up) begin
      granule = {s1_upper_up, s1_low};
    end else if (s1_down) begin
      granule = {s1_upper_down, s1_low};
    end
  end

  assign word = granule[35:5];
  assign in_region = (word >= cfg_region_base) && (word < cfg_region_limit);
  assign relative_word = word - cfg_region_base;
  assign line = 29'(relative_word / BANK_COUNT);

  assign decoded.lookup = s1_tag && in_region;
  assign decoded.bank = BANK_BITS'(relative_word % BANK_COUNT);
  assign decoded.set = line[7:0];
  assign decoded.tag = line[28:8];
  assign decoded.color = s1_color;
  assign decoded.id = s1_id;
  assign decoded.granule = granule;

  // skid buffer in front of stage 2
  // s2_advance arrives late, so it loads only stage 2, the skid count and the
  // skid pointers, and the skid entries load from registered state
  logic       skid_read;
  logic       skid_write;
  logic       skid_pop;
  logic       skid_fill;
  decoded_t   skid_entry [SKID_DEPTH];
  decoded_t   s2_entry;

  assign s2_load = !s2_valid || s2_advance;
  assign skid_pop = s2_load && (skid_count != 2'd0);
  assign skid_fill = s1_push && !(s2_load && (skid_count == 2'd0));

  logic [1:0] skid_count_next;
  logic       skid_read_next;

  assign skid_count_next = rst ? 2'd0 : skid_count + 2'(skid_fill) - 2'(skid_pop);
  assign skid_read_next = rst ? 1'b0 : skid_read ^ skid_pop;

  always_ff @(posedge clk) begin
    skid_count <= skid_count_next;
    skid_read <= skid_read_next;
    if (rst) begin
      skid_write <= 1'b0;
    end else begin
      skid_write <= skid_write ^ skid_fill;
    end
  end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    always_ff @(posedge clk) begin
      if (skid_count != 2'(SKID_DEPTH) && skid_write == 1'(i)) begin
        skid_entry[i] <= decoded;
      end
    end
  end

  // decode stage 2
  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else if (s2_load) begin
      s2_valid <= (skid_count != 2'd0) || s1_push;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_entry <= (skid_count != 2'd0) ? skid_entry[skid_read] : decoded;
    end
  end

  assign s2_lookup = s2_entry.lookup;
  assign s2_bank = s2_entry.bank;
  assign s2_set = s2_entry.set;
  assign s2_tag = s2_entry.tag;
  assign s2_nibble = s2_entry.granule[4:0];
  assign s2_color = s2_entry.color;
  assign s2_id = s2_entry.id;
  assign s2_granule = s2_entry.granule;

  // granule that stage 2 takes next
  //
  // The pending match compares this granule with every entry. It is built in
  // four copies, each for six entries, from one-hot selects registered apart
  // for each copy, so that no select or granule bit drives many compares.
  localparam int NEXT_COPIES = 4;

  typedef struct packed {
    logic skid0;
    logic skid1;
    logic stage1;
  } next_select_t;

  next_select_t next_select [NEXT_COPIES];
  next_select_t next_select_d;
  logic         next_up [NEXT_COPIES];
  logic         next_down [NEXT_COPIES];

  always_comb begin
    next_select_d.skid0 = skid_count_next != 2'd0 && !skid_read_next;
    next_select_d.skid1 = skid_count_next != 2'd0 && skid_read_next;
    next_select_d.stage1 = skid_count_next == 2'd0;
  end

  // assertion enable
  // The check starts once the local reset has been seen, because from a random
  // start state the reset copy in cru_order is loaded only after two edges.
  // Nothing else reads the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar c = 0; c < NEXT_COPIES; c++) begin : g_next
    next_select_t select;
    logic         plain;
    logic         up;
    logic         down;

    always_ff @(posedge clk) begin
      next_select[c] <= next_select_d;
    end

    // copies of the stage 1 correction
    always_ff @(posedge clk) begin
      if (s1_load) begin
        next_up[c] <= correct_up;
        next_down[c] <= correct_down;
      end
    end

    assign select = next_select[c];
    assign plain = select.stage1 && !next_up[c] && !next_down[c];
    assign up = select.stage1 && next_up[c];
    assign down = select.stage1 && !next_up[c] && next_down[c];
    assign s2_next_granule[c*36 +: 36] =
      ({36{select.skid0}} & skid_entry[0].granule) |
      ({36{select.skid1}} & skid_entry[1].granule) |
      {({26{plain}} & s1_upper) |
       ({26{up}} & s1_upper_up) |
       ({26{down}} & s1_upper_down),
       {10{select.stage1}} & s1_low};

    always_ff @(posedge clk) begin
      if (!rst && reset_seen && (s1_valid || skid_count != 2'd0)) begin
        next_granule_agrees: assert (s2_next_granule[c*36 +: 36] ==
                                     ((skid_count != 2'd0) ? skid_entry[skid_read].granule : granule));
      end
    end
  end

  // port ready
  // the lane holds five checks (input register, stage 1, two skid entries and
  // stage 2), and ready is registered, so it needs room for two more
  logic [2:0] occupancy;

  assign occupancy = 3'(s0_valid) + 3'(s1_valid) + 3'(skid_count) + 3'(s2_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      chk_ready <= 1'b0;
    end else begin
      chk_ready <= accept_enable && (occupancy <= 3'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst) begin
      no_lost_check: assert (!(chk_valid && chk_ready) || s0_load);
    end
  end

endmodule
