module cru_apb_driver (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [9:0]  paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  import cru_model_pkg::*;

  localparam int ACCESS_LIMIT = 64;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
  end

  // a manager reset ends the transfer at once
  always @(negedge presetn) begin
    psel = 0;
    penable = 0;
  end

  // wait_cycles counts the access-phase cycles without PREADY
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output apb_outcome_t outcome,
                        output int wait_cycles);
    read_data = '0;
    error = 0;
    wait_cycles = 0;
    outcome = APB_ABORTED;
    @(negedge pclk);
    if (!presetn) return;
    psel = 1;
    penable = 0;
    pwrite = write;
    paddr = address[11:2];
    pwdata = data;
    @(negedge pclk);
    if (!presetn) return;
    penable = 1;
    forever begin
      @(posedge pclk);
      if (!presetn || !psel) begin
        outcome = APB_ABORTED;
        return;
      end
      if (pready) begin
        read_data = prdata;
        error = pslverr;
        outcome = APB_DONE;
        break;
      end
      wait_cycles++;
      if (wait_cycles > ACCESS_LIMIT) begin
        outcome = APB_HUNG;
        break;
      end
    end
    @(negedge pclk);
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 10'($urandom());
    pwdata = $urandom();
  endtask

endmodule
