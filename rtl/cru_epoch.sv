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
  output logic             idle
);

  localparam int COUNT_BITS = 8;

  logic [COUNT_BITS-1:0] count [2];
  logic [PORTS-1:0] sends [2];
  logic [PORTS-1:0] answers [2];
  logic [COUNT_BITS-1:0] up [2];
  logic [COUNT_BITS-1:0] down [2];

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

  // a check sent last cycle is still in the lane output register and not
  // yet in its counter, so it keeps its epoch from reading as drained
  always_comb begin
    for (int e = 0; e < 2; e++) begin
      drained[e] = (count[e] == '0) && !(|sends[e]);
    end
  end

  assign idle = drained[0] && drained[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      count[0] <= '0;
      count[1] <= '0;
      current <= 1'b0;
    end else begin
      count[0] <= count[0] + up[0] - down[0];
      count[1] <= count[1] + up[1] - down[1];
      current <= current ^ flip;
    end
  end

  no_underflow: assert property (@(posedge clk) disable iff (rst)
    ({1'b0, count[0]} + (COUNT_BITS+1)'(up[0]) >= (COUNT_BITS+1)'(down[0])) &&
    ({1'b0, count[1]} + (COUNT_BITS+1)'(up[1]) >= (COUNT_BITS+1)'(down[1])));

  no_overflow: assert property (@(posedge clk) disable iff (rst)
    ({1'b0, count[0]} + (COUNT_BITS+1)'(up[0]) < (COUNT_BITS+1)'(2 ** COUNT_BITS)) &&
    ({1'b0, count[1]} + (COUNT_BITS+1)'(up[1]) < (COUNT_BITS+1)'(2 ** COUNT_BITS)));

endmodule
