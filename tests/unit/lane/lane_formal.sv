module lane_formal (
  input logic         clk,
  input logic         rst,
  input logic         chk_valid,
  input logic [127:0] chk_cap,
  input logic         chk_tag,
  input logic [7:0]   chk_id,
  input logic         accept_enable,
  input logic [30:0]  cfg_region_base,
  input logic [30:0]  cfg_region_limit,
  input logic         s2_advance
);

  logic        chk_ready;
  logic        s2_valid;
  logic        s2_lookup;
  logic [cru_pkg::BANK_BITS-1:0] s2_bank;
  logic [7:0]  s2_set;
  logic [20:0] s2_tag;
  logic [4:0]  s2_nibble;
  logic [3:0]  s2_color;
  logic [7:0]  s2_id;
  logic [35:0] s2_granule;
  logic [4*36-1:0] s2_next_granule;
  logic        s2_load;
  logic        started = 1'b0;

  cru_lane dut (.*);

  // reset first, then any traffic and any advance
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

endmodule
