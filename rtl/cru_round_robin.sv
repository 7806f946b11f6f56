module cru_round_robin #(
  parameter int WIDTH = 8,
  parameter bit LATE_POINTER = 1'b0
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

  // a late pointer moves a cycle after its grant, for requesters that
  // leave at once when granted
  if (LATE_POINTER) begin : g_late
    logic [WIDTH-1:0] grant_q;
    logic [WIDTH-1:0] after_grant_q;

    always_comb begin
      for (int q = 0; q < WIDTH; q++) begin
        after_grant_q[q] = 1'b0;
        for (int p = 0; p < q; p++) begin
          after_grant_q[q] = after_grant_q[q] | grant_q[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        grant_q <= '0;
        priority_mask <= '0;
      end else begin
        grant_q <= advance ? grant : '0;
        if (|grant_q) begin
          priority_mask <= after_grant_q;
        end
      end
    end
  end else begin : g_early
    logic [WIDTH-1:0] after_grant;

    // the pointer moves to the requester after the one granted
    always_comb begin
      for (int q = 0; q < WIDTH; q++) begin
        after_grant[q] = 1'b0;
        for (int p = 0; p < q; p++) begin
          after_grant[q] = after_grant[q] | grant[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else if (advance && |request) begin
        priority_mask <= after_grant;
      end
    end
  end

endmodule
