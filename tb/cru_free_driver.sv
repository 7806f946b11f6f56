module cru_free_driver (
  input  logic        clk,
  input  logic        ready,
  output logic        valid,
  output logic [39:0] base,
  output logic [39:0] length,
  output logic [7:0]  id
);

  import cru_model_pkg::*;

  initial begin
    valid = 0;
    base = '0;
    length = '0;
    id = '0;
  end

  always @(posedge clk)
    if (valid && ready) traffic.free_presenting = 0;

  always @(negedge clk) begin
    if (!traffic.free_presenting && traffic.enabled && traffic.frees.size() > 0) begin
      logic [7:0] candidate;
      bit found;
      found = 0;
      candidate = 8'($urandom());
      for (int i = 0; i < 256; i++) begin
        if (!model.free_id_busy(candidate)) begin
          found = 1;
          break;
        end
        candidate++;
      end
      if (found) begin
        free_item_t item;
        item = traffic.frees.pop_front();
        traffic.free_presenting = 1;
        valid <= 1;
        base <= item.base;
        length <= item.length;
        id <= candidate;
      end
    end
    if (!traffic.free_presenting) begin
      valid <= 0;
      base <= {8'($urandom()), $urandom()};
      length <= {8'($urandom()), $urandom()};
      id <= 8'($urandom());
    end
  end

endmodule
