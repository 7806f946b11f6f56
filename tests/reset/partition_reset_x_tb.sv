`timescale 1ps/1ps

module partition_reset_x_tb;

  localparam time CLK_PERIOD = 714ps;
  localparam int CHECKED_CYCLES = 600;

  // At the shortest rst_n the top's partition reset register is unknown for
  // two clk cycles and then high for 66 (two synchronizer cycles and two
  // register stages after rst_n rises). Its other outputs are unknown until
  // the top's own reset reaches them, at the same time.
  localparam int UNKNOWN_CYCLES = 2;
  localparam int RESET_CYCLES = 66;

  logic clk = 1'b0;
  logic rst;

  always #(CLK_PERIOD / 2) clk = !clk;

  int unknown_count [string];
  int total_unknown = 0;
  bit checking = 1'b0;

  function automatic void report_unknown(string name);
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("unknown %s at %0t ps", name, $time);
    end
    unknown_count[name]++;
    total_unknown++;
  endfunction

  `include "reset_ports.svh"

  always @(posedge clk) if (checking) check_clk_outputs();

  initial begin
    rst = 1'bx;
    drive_inputs(1'b1);
    repeat (UNKNOWN_CYCLES) @(negedge clk);
    rst = 1'b1;
    drive_inputs(1'b0);
    repeat (RESET_CYCLES) @(negedge clk);
    rst = 1'b0;
    $display("rst unknown for %0d clk cycles, then high for %0d", UNKNOWN_CYCLES, RESET_CYCLES);
    $display("outputs: %s", PORT_SUMMARY);

    checking = 1'b1;
    repeat (CHECKED_CYCLES) @(posedge clk);
    checking = 1'b0;

    foreach (unknown_count[name]) $display("unknown %s in %0d sampled cycles", name, unknown_count[name]);
    if (total_unknown != 0) begin
      $error("%s: %0d outputs unknown after reset", LEVEL, unknown_count.num());
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS: %s, %0d clk cycles after rst fell", LEVEL, CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
