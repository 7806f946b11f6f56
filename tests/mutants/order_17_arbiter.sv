module order_17_arbiter (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] request,
  input  logic       advance,
  input  logic [7:0] any_mask
);

  logic [7:0] grant;

  // the pointer may load any value, which covers every change to the logic
  // that computes it

  cru_round_robin_mutant #(.WIDTH(8)) u_arbiter (
    .clk, .rst, .request, .advance, .any_mask, .grant);

  always_comb begin
    assert ((grant & ~request) == '0);
    assert ((grant & (grant - 8'd1)) == '0);
`ifdef ALL_GRANTED
    assert (grant == request);
`else
    assert (request == '0 || grant != '0);
`endif
  end

endmodule
