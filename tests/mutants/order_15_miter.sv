module order_15_miter
  import cru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic [PORTS-1:0]            record_sent,
  input  logic [PORTS-1:0]            record_keep,
  input  logic [PORTS*BANK_BITS-1:0]  record_bank,
  input  logic [PORTS*ID_BITS-1:0]    record_id,
  input  logic [PORTS-1:0]            record_epoch,
  input  logic [BANKS-1:0]            hit_valid,
  input  logic [BANKS-1:0]            hit_revoke,
  input  logic [BANKS-1:0]            miss_valid,
  input  logic [BANKS*PORT_BITS-1:0]  miss_port,
  input  logic [BANKS*ID_BITS-1:0]    miss_id,
  input  logic [BANKS-1:0]            miss_epoch,
  input  logic [BANKS-1:0]            miss_revoke
);

  logic [BANKS-1:0]         bank_miss_credit [2];
  logic [PORTS-1:0]         chk_rsp_valid [2];
  logic [PORTS*ID_BITS-1:0] chk_rsp_id [2];
  logic [PORTS-1:0]         chk_rsp_revoke [2];
  logic [PORTS-1:0]         evt_check [2];
  logic [PORTS-1:0]         evt_revoke [2];
  logic [PORTS-1:0]         evt_unchecked [2];
  logic [PORTS-1:0]         answer_valid [2];
  logic [PORTS-1:0]         answer_epoch [2];
  logic [PORTS-1:0]         skip [2];
  logic                     idle [2];

  cru_response_collect u_original (
    .clk, .rst, .record_sent, .record_keep, .record_bank, .record_id, .record_epoch,
    .hit_valid, .hit_revoke, .miss_valid, .miss_port, .miss_id, .miss_epoch, .miss_revoke,
    .bank_miss_credit(bank_miss_credit[0]), .chk_rsp_valid(chk_rsp_valid[0]), .chk_rsp_id(chk_rsp_id[0]),
    .chk_rsp_revoke(chk_rsp_revoke[0]), .evt_check(evt_check[0]), .evt_revoke(evt_revoke[0]),
    .evt_unchecked(evt_unchecked[0]), .answer_valid(answer_valid[0]), .answer_epoch(answer_epoch[0]),
    .skip(skip[0]), .idle(idle[0]));

  cru_response_collect_mutant u_mutant (
    .clk, .rst, .record_sent, .record_keep, .record_bank, .record_id, .record_epoch,
    .hit_valid, .hit_revoke, .miss_valid, .miss_port, .miss_id, .miss_epoch, .miss_revoke,
    .bank_miss_credit(bank_miss_credit[1]), .chk_rsp_valid(chk_rsp_valid[1]), .chk_rsp_id(chk_rsp_id[1]),
    .chk_rsp_revoke(chk_rsp_revoke[1]), .evt_check(evt_check[1]), .evt_revoke(evt_revoke[1]),
    .evt_unchecked(evt_unchecked[1]), .answer_valid(answer_valid[1]), .answer_epoch(answer_epoch[1]),
    .skip(skip[1]), .idle(idle[1]));

  // A main reset lasts 64 cycles or more, of which 4 are assumed. The lanes
  // and the bank response registers are cleared by it, and no bank answers
  // for far longer after it, since every port stays not ready until the
  // enable bit is written again. 4 quiet cycles are assumed.
  logic [2:0] reset_run = '0;
  logic [3:0] since_reset = '0;
  logic       reset_before = 1'b0;
  logic       armed = 1'b0;

  always_ff @(posedge clk) begin
    reset_run <= rst ? (reset_run == 3'd7 ? 3'd7 : reset_run + 3'd1) : 3'd0;
    since_reset <= rst ? 4'd0 : (since_reset == 4'd15 ? 4'd15 : since_reset + 4'd1);
    reset_before <= rst;
    if (rst && reset_run >= 3'd3) armed <= 1'b1;
  end

  always_comb begin
    if (!armed && reset_run == 3'd0) assume (rst);
    if (reset_run != 3'd0 && reset_run < 3'd4) assume (rst);
    if (reset_before) assume (record_sent == '0 && record_keep == '0 && miss_valid == '0);
`ifndef BANKS_ANSWER
    if (reset_before || since_reset < 4'd4) assume (hit_valid == '0);
`endif
    if (armed) begin
      assert (bank_miss_credit[0] == bank_miss_credit[1]);
      assert (chk_rsp_valid[0] == chk_rsp_valid[1]);
      assert (chk_rsp_id[0] == chk_rsp_id[1]);
      assert (chk_rsp_revoke[0] == chk_rsp_revoke[1]);
      assert (evt_check[0] == evt_check[1]);
      assert (evt_revoke[0] == evt_revoke[1]);
      assert (evt_unchecked[0] == evt_unchecked[1]);
      assert (answer_valid[0] == answer_valid[1]);
      assert (answer_epoch[0] == answer_epoch[1]);
      assert (skip[0] == skip[1]);
      if (!rst && since_reset >= 4'd2) assert (idle[0] == idle[1]);
    end
  end

endmodule
