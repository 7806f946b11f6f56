module cru_event_counter #(
  parameter int EVENTS = 8
) (
  input  logic              clk,
  input  logic              rst,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       count
);

  // wide enough for up to 15 events a cycle
  logic [3:0] increment;

  always_comb begin
    increment = '0;
    for (int i = 0; i < EVENTS; i++) begin
      increment = increment + 4'(events[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
