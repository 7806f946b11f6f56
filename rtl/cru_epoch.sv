module cru_epoch
  import cru_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [PORTS-1:0] send_valid,
  input  logic [PORTS-1:0] send_epoch,
  input  logic [PORTS-1:0] answer_valid,
  input  logic [PORTS-1:0] answer_epoch,
  input  logic             flip,
  output logic             current,
  output logic [1:0]       drained,
  output logic             may_flip,
  output logic             idle
);

  localparam int COUNT_BITS = 8;

  logic [COUNT_BITS-1:0] count [2];
  logic [PORTS-1:0] sends [2];
  logic [PORTS-1:0] answers [2];
  logic [COUNT_BITS-1:0] up [2];
  logic [COUNT_BITS-1:0] down [2];
  logic [COUNT_BITS-1:0] up_q [2];
  logic [COUNT_BITS-1:0] down_q [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      sends[e] = send_valid & (e == 1 ? send_epoch : ~send_epoch);
      answers[e] = answer_valid & (e == 1 ? answer_epoch : ~answer_epoch);
      up[e] = '0;
      down[e] = '0;
      for (int p = 0; p < PORTS; p++) begin
        up[e] = up[e] + COUNT_BITS'(sends[e][p]);
        down[e] = down[e] + COUNT_BITS'(answers[e][p]);
      end
    end
  end

  // sends and answers are counted a cycle before they reach the counters;
  // a send still in the lane output register or in that count keeps its
  // epoch from reading as drained
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      drained[e] = count[e] == '0 && up_q[e] == '0 && !(|sends[e]);
    end
  end

  assign idle = drained[0] && drained[1];

  // the other epoch's drain is registered for the flip, which is safe
  // because nothing is sent in that epoch once it has drained, unless a
  // flip came between; so two flips are never in consecutive cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      may_flip <= 1'b0;
    end else begin
      may_flip <= drained[!current] && !flip;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int e = 0; e < 2; e++) begin
        count[e] <= '0;
        up_q[e] <= '0;
        down_q[e] <= '0;
      end
      current <= 1'b0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        count[e] <= count[e] + up_q[e] - down_q[e];
        up_q[e] <= up[e];
        down_q[e] <= down[e];
      end
      current <= current ^ flip;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_check
    // the first edge samples a reset register that is not loaded yet, so each
    // check waits for one cycle out of reset
    no_underflow: assert property (@(posedge clk) disable iff (rst)
      !rst |=> {1'b0, count[e]} + (COUNT_BITS+1)'(up_q[e]) >= (COUNT_BITS+1)'(down_q[e]));

    no_overflow: assert property (@(posedge clk) disable iff (rst)
      !rst |=> {1'b0, count[e]} + (COUNT_BITS+1)'(up_q[e]) < (COUNT_BITS+1)'(2 ** COUNT_BITS));
  end

endmodule
