module order_97_miter
  import cru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [PORTS-1:0]              lane_request,
  input  logic [PORTS*BANK_BITS-1:0]    lane_bank,
  input  logic [PORTS-1:0]              lane_sent,
  input  logic                          bump_valid,
  input  logic [BANK_BITS-1:0]          bump_bank,
  input  logic [BANKS*2-1:0]            credit_return,
  input  logic [BANKS-1:0]              done_valid,
  input  logic [BANKS-1:0]              fill_request
);

  logic [PORTS-1:0]             lane_grant [2];
  logic                         bump_grant [2];
  logic [BANKS-1:0]             grant_valid [2];
  logic [BANKS*SOURCE_BITS-1:0] grant_source [2];

  cru_bank_arbiter u_original (
    .clk, .rst, .lane_request, .lane_bank, .lane_sent,
    .lane_grant(lane_grant[0]), .bump_valid, .bump_bank, .bump_grant(bump_grant[0]),
    .credit_return, .done_valid, .fill_request,
    .grant_valid(grant_valid[0]), .grant_source(grant_source[0]));

  cru_bank_arbiter_mutant u_mutant (
    .clk, .rst, .lane_request, .lane_bank, .lane_sent,
    .lane_grant(lane_grant[1]), .bump_valid, .bump_bank, .bump_grant(bump_grant[1]),
    .credit_return, .done_valid, .fill_request,
    .grant_valid(grant_valid[1]), .grant_source(grant_source[1]));

  // A main reset lasts 64 cycles or more, of which 4 are assumed. The offer
  // of the bump sequencer and stage 2 of the lanes are cleared by the same
  // reset, so neither requests from its second cycle on.
  logic [2:0] reset_run = '0;
  logic       reset_before = 1'b0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst ? (reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1) : 3'd0;
    reset_before <= rst;
    if (rst && reset_run >= 3'd3) armed <= 1'b1;
  end

  always_comb begin
    if (!armed && reset_run == 3'd0) assume (rst);
    if (reset_run != 3'd0 && reset_run < 3'(`RESET_CYCLES)) assume (rst);
    if (reset_before) assume (!bump_valid && lane_request == '0);
    if (armed) begin
      assert (lane_grant[0] == lane_grant[1]);
      assert (bump_grant[0] == bump_grant[1]);
      assert (grant_valid[0] == grant_valid[1]);
      assert (grant_source[0] == grant_source[1]);
    end
  end

endmodule
