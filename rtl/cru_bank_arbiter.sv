module cru_bank_arbiter
  import cru_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  input  logic [PORTS-1:0]              lane_request,
  input  logic [PORTS*BANK_BITS-1:0]    lane_bank,
  input  logic [PORTS-1:0]              lane_sent,
  output logic [PORTS-1:0]              lane_grant,

  input  logic                          bump_valid,
  input  logic [BANK_BITS-1:0]          bump_bank,
  output logic                          bump_grant,

  input  logic [BANKS*2-1:0]            credit_return,
  input  logic [BANKS-1:0]              done_valid,
  input  logic [BANKS-1:0]              fill_request,

  output logic [BANKS-1:0]              grant_valid,
  output logic [BANKS*SOURCE_BITS-1:0]  grant_source
);

  localparam int WAIT_BITS = $clog2(WAIT_CREDITS + 1);
  localparam int WRITEBACK_BITS = $clog2(WRITEBACK_CREDITS + 1);

  logic [WAIT_BITS-1:0]      wait_credits [BANKS];
  logic [WRITEBACK_BITS-1:0] writeback_credits [BANKS];
  logic [BANKS-1:0]          fill_pending;
  logic [2:0]                rmw_history [BANKS];
  logic [BANKS-1:0]          lane_granted;
  logic [PORTS-1:0]          request [BANKS];
  logic [PORTS-1:0]          pick [BANKS];
  logic [PORTS-1:0]          take [BANKS];
  logic [BANKS-1:0]          fill_take;
  logic [BANKS-1:0]          bump_take;
  logic [BANKS-1:0]          lane_open;
  logic [BANKS-1:0]          lane_take_any;
  logic [BANKS-1:0]          refund;
  logic [BANKS-1:0]          refund_q;

  // assertion enable
  // The checks start once the local reset has been seen, because from a random
  // start state the reset copy in cru_order is loaded only after two edges.
  // Nothing else reads the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic wait_ok;
    logic writeback_ok;
    logic rmw_busy;
    logic [WAIT_BITS-1:0] credits_kept;
    logic [WAIT_BITS-1:0] credits_spent;

    always_comb begin
      for (int p = 0; p < PORTS; p++) begin
        request[b][p] = lane_request[p] && lane_bank[p*BANK_BITS +: BANK_BITS] == BANK_BITS'(b);
      end
    end

    cru_round_robin #(
      .WIDTH(PORTS)
    ) u_lane_arbiter (
      .clk(clk),
      .rst(rst),
      .request(request[b]),
      .advance(lane_open[b]),
      .grant(pick[b])
    );

    // fill, then bump, then lanes; a read-modify-write owns slot g+3
    assign wait_ok = wait_credits[b] != '0;
    assign writeback_ok = writeback_credits[b] != '0;
    assign rmw_busy = |rmw_history[b];
    assign fill_take[b] = fill_pending[b] && !rmw_busy;
    assign bump_take[b] = bump_valid && bump_bank == BANK_BITS'(b) && !rmw_busy && wait_ok &&
                          writeback_ok && !fill_take[b];
    assign lane_open[b] = !rmw_history[b][2] && wait_ok && !fill_take[b] && !bump_take[b];
    assign take[b] = lane_open[b] ? pick[b] : '0;
    assign lane_take_any[b] = |take[b];

    // a lane grant spends its credit at once and gets it back two cycles
    // later if the hold kept the check from being sent
    assign refund[b] = lane_granted[b] &&
                       !lane_sent[grant_source[b*SOURCE_BITS +: PORT_BITS]];

    // the grant only picks one of two precomputed counts
    assign credits_kept = wait_credits[b] + WAIT_BITS'(refund_q[b]) + WAIT_BITS'(credit_return[b*2 +: 2]);
    assign credits_spent = credits_kept - WAIT_BITS'(1);

    always_ff @(posedge clk) begin
      if (rst) begin
        wait_credits[b] <= WAIT_BITS'(WAIT_CREDITS);
        writeback_credits[b] <= WRITEBACK_BITS'(WRITEBACK_CREDITS);
        fill_pending[b] <= 1'b0;
        rmw_history[b] <= '0;
        grant_valid[b] <= 1'b0;
        lane_granted[b] <= 1'b0;
        refund_q[b] <= 1'b0;
        grant_source[b*SOURCE_BITS +: SOURCE_BITS] <= '0;
      end else begin
        wait_credits[b] <= (bump_take[b] || lane_take_any[b]) ? credits_spent : credits_kept;
        refund_q[b] <= refund[b];
        writeback_credits[b] <= writeback_credits[b]
                                - WRITEBACK_BITS'(bump_take[b])
                                + WRITEBACK_BITS'(done_valid[b]);
        fill_pending[b] <= fill_request[b] || (fill_pending[b] && !fill_take[b]);
        rmw_history[b] <= {rmw_history[b][1:0], fill_take[b] || bump_take[b]};
        grant_valid[b] <= fill_take[b] || bump_take[b] || lane_take_any[b];
        lane_granted[b] <= lane_take_any[b];
        if (fill_take[b]) begin
          grant_source[b*SOURCE_BITS +: SOURCE_BITS] <= SOURCE_FILL;
        end else if (bump_take[b]) begin
          grant_source[b*SOURCE_BITS +: SOURCE_BITS] <= SOURCE_SEQUENCER;
        end else begin
          for (int p = 0; p < PORTS; p++) begin
            if (take[b][p]) begin
              grant_source[b*SOURCE_BITS +: SOURCE_BITS] <= SOURCE_BITS'(p);
            end
          end
        end
      end
    end

    // the first edge samples a reset register that is not loaded yet, so each
    // check waits for one cycle out of reset
    wait_credits_in_range: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !rst |=> wait_credits[b] <= WAIT_BITS'(WAIT_CREDITS));

    writeback_credits_in_range: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !rst |=> writeback_credits[b] <= WRITEBACK_BITS'(WRITEBACK_CREDITS));
  end

  always_comb begin
    lane_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      lane_grant = lane_grant | take[b];
    end
  end

  assign bump_grant = |bump_take;

endmodule
