module hazard_formal (
  input logic        clk,
  input logic        rst,
  input logic        whz_valid,
  input logic [39:0] whz_addr,
  input logic        accept_enable,
  input logic        head_hold
);

  logic        whz_ready;
  logic        whz_grant;
  logic        head_valid;
  logic [33:0] head_line;
  logic        started = 1'b0;

  cru_hazard_port dut (.*);

  // reset first, then any traffic and any hold
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

endmodule
