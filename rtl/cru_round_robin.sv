module cru_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  // lowest request at or above the pointer, else the lowest request
  assign masked = request & priority_mask;
  assign masked_first = masked & (~masked + WIDTH'(1));
  assign request_first = request & (~request + WIDTH'(1));
  assign grant = (|masked) ? masked_first : request_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (advance && |request) begin
      priority_mask <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
