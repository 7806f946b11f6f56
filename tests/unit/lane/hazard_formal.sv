module hazard_formal (
  input logic        clk,
  input logic        rst,
  input logic        pin_valid,
  input logic [39:0] pin_addr,
  input logic        accept_enable,
  input logic        head_hold
);

  logic        pin_ready;
  logic        pin_grant;
  logic        whz_valid;
  logic [39:0] whz_addr;
  logic        whz_ready;
  logic        whz_grant;
  logic        head_valid;
  logic [33:0] head_line;
  logic        started = 1'b0;
  logic [1:0]  reset_delay = 2'b11;
  logic        port_rst;

  // rst is the top's reset, and the port's reset follows it two cycles later
  always_ff @(posedge clk) begin
    reset_delay <= {reset_delay[0], rst};
  end

  assign port_rst = reset_delay[1];

  // the top's edge registers
  always_ff @(posedge clk) begin
    if (rst) begin
      whz_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_grant <= 1'b0;
    end else begin
      whz_valid <= pin_valid && pin_ready;
      pin_ready <= whz_ready;
      pin_grant <= whz_grant;
    end
  end

  always_ff @(posedge clk) begin
    whz_addr <= pin_addr;
  end

  cru_hazard_port dut (
    .clk(clk),
    .rst(port_rst),
    .whz_valid(whz_valid),
    .whz_ready(whz_ready),
    .whz_addr(whz_addr),
    .whz_grant(whz_grant),
    .accept_enable(accept_enable),
    .head_valid(head_valid),
    .head_line(head_line),
    .head_hold(head_hold)
  );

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
