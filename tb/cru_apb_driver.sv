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

  // +apb_psel_drop puts an idle cycle between the transfers of a chain. It
  // exists only to show that the bench's back-to-back count fails without
  // back-to-back transfers.
  bit psel_drop;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = '0;
    pwdata = '0;
    psel_drop = $test$plusargs("apb_psel_drop");
  end

  // a manager reset ends the transfer at once
  always @(negedge presetn) begin
    psel = 0;
    penable = 0;
  end

  task automatic idle();
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 10'($urandom());
    pwdata = $urandom();
  endtask

  // Setup and access phases of one transfer, from the falling edge that
  // starts its setup phase to the falling edge after its completion. An
  // aborted transfer returns at once. wait_cycles counts the access-phase
  // cycles without PREADY.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output bit error, output apb_outcome_t outcome,
                          output int wait_cycles);
    read_data = '0;
    error = 0;
    wait_cycles = 0;
    outcome = APB_ABORTED;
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
  endtask

  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] data,
                        output logic [31:0] read_data, output bit error, output apb_outcome_t outcome,
                        output int wait_cycles);
    @(negedge pclk);
    transfer(write, address, data, read_data, error, outcome, wait_cycles);
    if (outcome != APB_ABORTED) idle();
  endtask

  // Each transfer after the first starts its setup phase on the falling edge
  // after the completion of the one before, so PSEL stays high between them.
  // The chain stops at the first transfer that does not complete.
  task automatic chain(inout apb_transfer_t transfers[$]);
    logic [31:0] read_data;
    bit error;
    apb_outcome_t outcome;
    int wait_cycles;
    foreach (transfers[i]) transfers[i].outcome = APB_ABORTED;
    @(negedge pclk);
    foreach (transfers[i]) begin
      if (i > 0 && psel_drop) begin
        idle();
        @(negedge pclk);
      end
      transfer(transfers[i].write, transfers[i].address, transfers[i].data, read_data, error, outcome, wait_cycles);
      transfers[i].read_data = read_data;
      transfers[i].error = error;
      transfers[i].outcome = outcome;
      transfers[i].wait_cycles = wait_cycles;
      if (outcome == APB_ABORTED) return;
      if (outcome == APB_HUNG) break;
    end
    idle();
  endtask

endmodule
