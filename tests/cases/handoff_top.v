module handoff_top (
  input  clk,
  input  pclk,
  input  check_valid,
  output check_ready,
  input  apb_select,
  output apb_ready
);
  wire valid_q;
  wire ready;
  wire select_q;
  wire pready;

  DFFHQNx1_ASAP7_75t_L launch_check (.CLK(clk), .D(check_valid), .QN(valid_q));
  DFFHQNx1_ASAP7_75t_L launch_apb (.CLK(pclk), .D(apb_select), .QN(select_q));

  cru u_cru (
    .clk(clk),
    .pclk(pclk),
    .chk0_valid(valid_q),
    .chk0_ready(ready),
    .apb_psel(select_q),
    .apb_pready(pready)
  );

  DFFHQNx1_ASAP7_75t_L capture_check (.CLK(clk), .D(ready), .QN(check_ready));
  DFFHQNx1_ASAP7_75t_L capture_apb (.CLK(pclk), .D(pready), .QN(apb_ready));
endmodule
