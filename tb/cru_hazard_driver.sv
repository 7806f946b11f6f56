module cru_hazard_driver #(
  parameter int PORT = 0
) (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic [39:0] address
);

  import cru_model_pkg::*;

  initial begin
    valid = 0;
    address = '0;
  end

  always @(posedge clk)
    if (valid && ready) traffic.hazard_presenting[PORT] = 0;

  always @(negedge clk) begin
    if (!traffic.hazard_presenting[PORT] && traffic.enabled && traffic.hazards[PORT].size() > 0) begin
      traffic.hazard_presenting[PORT] = 1;
      valid <= 1;
      address <= traffic.hazards[PORT].pop_front();
    end
    if (!traffic.hazard_presenting[PORT]) begin
      valid <= 0;
      address <= {8'($urandom()), $urandom()};
    end
  end

endmodule
