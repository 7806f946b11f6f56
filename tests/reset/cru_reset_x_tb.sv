`timescale 1ps/1ps

module cru_reset_x_tb;

  localparam time CLK_PERIOD = 714ps;
  localparam time PCLK_PERIOD = 10ns;
  localparam int CHECKED_CYCLES = 600;

  // shortest resets of the interface document: rst_n for 64 clk cycles (longer
  // than four pclk cycles), presetn for four pclk cycles (longer than four clk
  // cycles)
  localparam time MAIN_RESET = 64 * CLK_PERIOD;
  localparam time APB_RESET = 4 * PCLK_PERIOD;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic presetn;

  always #(CLK_PERIOD / 2) clk = !clk;
  initial #3300ps forever #(PCLK_PERIOD / 2) pclk = !pclk;

  int unknown_count [string];
  int total_unknown = 0;
  bit checking = 1'b0;
  bit apb_checking = 1'b0;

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
  always @(posedge pclk) if (apb_checking) check_pclk_outputs();

  initial begin
    time main_release;
    time apb_release;
    int cycles;

    // every register and input starts unknown; both resets fall at 1 ns
    rst_n = 1'bx;
    presetn = 1'bx;
    drive_inputs(1'b1);
    #1ns;
    drive_inputs(1'b0);
    rst_n = 1'b0;
    presetn = 1'b0;
    main_release = $time + MAIN_RESET;
    apb_release = $time + APB_RESET;

    #(APB_RESET);
    presetn = 1'b1;
    apb_checking = 1'b1;
    #(main_release - apb_release);
    rst_n = 1'b1;
    $display("rst_n low for %0t ps, presetn low for %0t ps", MAIN_RESET, APB_RESET);
    $display("outputs: %s", PORT_SUMMARY);

    checking = 1'b1;
    cycles = 0;
    while (cycles < CHECKED_CYCLES) begin
      @(posedge clk);
      cycles++;
    end
    checking = 1'b0;
    apb_checking = 1'b0;

    foreach (unknown_count[name]) $display("unknown %s in %0d sampled cycles", name, unknown_count[name]);
    if (total_unknown != 0) begin
      $error("%s: %0d outputs unknown after reset", LEVEL, unknown_count.num());
      $display("RESET X FAIL");
    end else begin
      $display("RESET X PASS: %s, %0d clk cycles after rst_n rose", LEVEL, CHECKED_CYCLES);
    end
    $finish;
  end

endmodule
