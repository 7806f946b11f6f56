module cru_reset
  import cru_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              pclk,
  input  logic              presetn,
  output logic              rst,
  output logic              order_rst,
  output logic [SLICES-1:0] slice_rst,
  output logic              apb_rst
);

  logic main_released;
  logic apb_released;

  // main domain
  cru_sync #(
    .RESET_VALUE(1'b0)
  ) u_main_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(1'b1),
    .q(main_released)
  );

  always_ff @(posedge clk) begin
    rst <= !main_released;
  end

  // one register per partition, so that each distributed reset starts at a flip-flop
  always_ff @(posedge clk) begin
    order_rst <= rst;
    slice_rst <= {SLICES{rst}};
  end

  // apb domain
  cru_sync #(
    .RESET_VALUE(1'b0)
  ) u_apb_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(1'b1),
    .q(apb_released)
  );

  always_ff @(posedge pclk) begin
    apb_rst <= !apb_released;
  end

endmodule
