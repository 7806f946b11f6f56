module cru_event_counter #(
  parameter int EVENTS = 8,
  parameter int SUM_BITS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       count
);

  logic [SUM_BITS-1:0] event_sum;
  logic [SUM_BITS-1:0] increment;

  always_comb begin
    event_sum = '0;
    for (int i = 0; i < EVENTS; i++) begin
      event_sum = event_sum + SUM_BITS'(events[i]);
    end
  end

  // The sum is registered before the add, because the two do not fit one
  // clk cycle together.
  always_ff @(posedge clk) begin
    if (rst) begin
      increment <= '0;
      count <= '0;
    end else begin
      increment <= event_sum;
      count <= count + 32'(increment);
    end
  end

endmodule
