`timescale 1ns/10ps

module scan_shift_tb;

  // The shift mode runs both clocks at 10 ns. pclk runs at 12 ns here, so
  // that a flip-flop on the wrong clock in a chain loses or repeats bits.
  logic clk = 1'b0;
  logic pclk = 1'b0;
  always #5 clk = !clk;
  always #6 pclk = !pclk;

  `include "scan_chains.svh"

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  logic [CHAINS-1:0] done;
  logic [CHAINS-1:0] failed;
  logic start = 1'b0;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(
      .CHAIN(chain),
      .LENGTH(LENGTH[chain])
    ) u_check (
      .clock(ON_PCLK[chain] ? pclk : clk),
      .start(start),
      .scan_in(scan_in[chain]),
      .scan_out(scan_out[chain]),
      .done(done[chain]),
      .failed(failed[chain])
    );
  end

  initial begin
    int longest;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) longest = LENGTH[chain] > longest ? LENGTH[chain] : longest;
    $display("%s: %0d chains, the longest %0d flip-flops", LEVEL, CHAINS, longest);
    repeat (2) @(posedge clk);
    start = 1'b1;

    // watchdog at twice the longest run on the slower clock
    fork
      wait (&done);
      begin
        #(24ns * (2 * longest + 400));
        $error("%s: time-out, chains done %b", LEVEL, done);
        $finish;
      end
    join_any

    if (|failed) begin
      $error("%s: %0d of %0d chains failed", LEVEL, $countones(failed), CHAINS);
      $display("SCAN FAIL");
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
