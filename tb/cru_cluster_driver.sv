module cru_cluster_driver #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [127:0] cap,
  output logic         tag,
  output logic [7:0]   id
);

  import cru_model_pkg::*;

  initial begin
    valid = 0;
    cap = '0;
    tag = 0;
    id = '0;
  end

  always @(posedge clk)
    if (valid && ready) traffic.check_presenting[PORT] = 0;

  // a cluster keeps its outstanding IDs unique, so a new check takes an ID that is free
  always @(negedge clk) begin
    if (!traffic.check_presenting[PORT] && traffic.enabled && traffic.checks[PORT].size() > 0
        && !(traffic.idle_percent > 0 && int'($urandom_range(99)) < traffic.idle_percent)) begin
      logic [7:0] candidate;
      bit found;
      found = 0;
      candidate = 8'($urandom());
      for (int i = 0; i < 256; i++) begin
        if (!model.check_id_busy(PORT, candidate)) begin
          found = 1;
          break;
        end
        candidate++;
      end
      if (found) begin
        check_item_t item;
        item = traffic.checks[PORT].pop_front();
        traffic.check_presenting[PORT] = 1;
        valid <= 1;
        cap <= item.cap;
        tag <= item.tag;
        id <= candidate;
      end
    end
    if (!traffic.check_presenting[PORT]) begin
      valid <= 0;
      cap <= {$urandom(), $urandom(), $urandom(), $urandom()};
      tag <= 1'($urandom());
      id <= 8'($urandom());
    end
  end

endmodule
