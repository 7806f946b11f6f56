module cru_apb_bridge
  import cru_pkg::*;
(
  input  logic                     pclk,
  input  logic                     presetn,
  input  logic                     apb_rst,
  input  logic                     apb_psel,
  input  logic                     apb_penable,
  input  logic                     apb_pwrite,
  input  logic [APB_ADDR_BITS-1:APB_ADDR_LSB] apb_paddr,
  input  logic [APB_DATA_BITS-1:0] apb_pwdata,
  output logic [APB_DATA_BITS-1:0] apb_prdata,
  output logic                     apb_pready,
  output logic                     apb_pslverr,

  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     rst,
  output logic                     access_valid,
  output logic                     access_write,
  output logic [APB_ADDR_BITS-1:APB_ADDR_LSB] access_address,
  output logic [APB_DATA_BITS-1:0] access_write_data,
  input  logic [APB_DATA_BITS-1:0] access_read_data,
  input  logic                     access_error
);

  logic                     request;
  logic                     request_write;
  logic [APB_ADDR_BITS-1:APB_ADDR_LSB] request_address;
  logic [APB_DATA_BITS-1:0] request_write_data;
  logic                     acknowledge_synced;
  logic                     main_in_reset;
  logic                     start;
  logic                     finish;
  logic                     abort;
  logic                     reject;

  logic                     request_synced;
  logic                     request_seen_low;
  logic                     capture;
  logic                     acknowledge;
  logic [APB_DATA_BITS-1:0] response_data;
  logic                     response_error;

  // pclk side
  cru_sync #(
    .RESET_VALUE(1'b1)
  ) u_acknowledge_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(acknowledge),
    .q(acknowledge_synced)
  );

  cru_sync #(
    .RESET_VALUE(1'b1)
  ) u_main_reset_sync (
    .clk(pclk),
    .rst_n(presetn),
    .d(rst),
    .q(main_in_reset)
  );

  assign start = apb_psel && !apb_pready && !apb_rst && !request && !acknowledge_synced && !main_in_reset;
  // A rejected access is decided in its setup phase, so that PREADY and
  // PSLVERR are high in its first access-phase cycle.
  assign reject = apb_psel && !apb_pready && !apb_rst && !request && main_in_reset;
  assign abort = request && main_in_reset;
  assign finish = request && acknowledge_synced && !main_in_reset;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (abort || finish) begin
      request <= 1'b0;
    end
  end

  // The request fields have no reset and change only when a request starts. A
  // reset of pclk alone can cut a request short, and the clk side may still
  // take these fields after that, so they must not move.
  always_ff @(posedge pclk) begin
    if (start) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr;
      request_write_data <= apb_pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= finish || abort || reject;
      apb_pslverr <= abort || reject || (finish && response_error);
      if (finish) begin
        apb_prdata <= response_data;
      end else if (abort || reject) begin
        apb_prdata <= '0;
      end
    end
  end

  // clk side
  cru_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(request),
    .q(request_synced)
  );

  assign capture = request_synced && request_seen_low && !acknowledge && !access_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_seen_low <= 1'b0;
    end else if (!request_synced) begin
      request_seen_low <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
      access_write_data <= request_write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
    end else if (access_valid) begin
      acknowledge <= 1'b1;
    end else if (!request_synced) begin
      acknowledge <= 1'b0;
    end
  end

  // held while the acknowledge is high, and not reset so that a main reset
  // never changes them under a pclk side that is still taking them
  always_ff @(posedge clk) begin
    if (access_valid) begin
      response_data <= access_read_data;
      response_error <= access_error;
    end
  end

endmodule
