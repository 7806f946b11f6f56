module cru_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  // requests at or above the pointer come first, lowest index first
  logic [WIDTH-1:0] priority_mask;
  logic [WIDTH-1:0] ahead [WIDTH];

  // the order between requesters depends on the pointer alone, so it is
  // settled before the requests arrive
  always_comb begin
    for (int p = 0; p < WIDTH; p++) begin
      for (int q = 0; q < WIDTH; q++) begin
        if (q < p) begin
          ahead[p][q] = priority_mask[q] || !priority_mask[p];
        end else if (q > p) begin
          ahead[p][q] = priority_mask[q] && !priority_mask[p];
        end else begin
          ahead[p][q] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int p = 0; p < WIDTH; p++) begin
      grant[p] = request[p] && !(|(request & ahead[p]));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (advance && |request) begin
      priority_mask <= ~((grant << 1) - WIDTH'(1));
    end
  end

endmodule
