module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int LENGTH = 1,
  parameter int PATTERN = 256
) (
  input  logic clock,
  input  logic start,
  output logic scan_in,
  input  logic scan_out,
  output logic done,
  output logic failed
);

  localparam int FLUSH = LENGTH + 64;
  localparam int CYCLES = FLUSH + LENGTH + PATTERN;

  logic driven [CYCLES + 1];
  logic [31:0] lfsr;
  int found;
  int unknown;
  int compared;
  int wrong;
  logic polarity;

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;
    found = 0;
    unknown = 0;
    compared = 0;
    wrong = 0;
    polarity = 1'bx;
    // each chain its own pattern, so that two crossed chains differ
    lfsr = 32'h1357_9bdf ^ (32'(CHAIN + 1) * 32'h9e37_79b9);
    wait (start);

    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      @(negedge clock);

      // The flush drives zeros, so the value seen after it is the
      // polarity, and the marker's arrival gives the length.
      if (cycle >= FLUSH && $isunknown(scan_out)) begin
        if (unknown < 3) $display("chain %0d: unknown scan_out at shift cycle %0d", CHAIN, cycle);
        unknown++;
      end else if (cycle == FLUSH) begin
        polarity = scan_out;
      end else if (cycle > FLUSH && !$isunknown(polarity)) begin
        if (found == 0) begin
          if (scan_out !== polarity) found = cycle - FLUSH;
        end else begin
          compared++;
          if (scan_out !== (driven[cycle - found] ^ polarity)) begin
            if (wrong < 3) $display("chain %0d: shift cycle %0d gave %b, expected %b", CHAIN, cycle, scan_out, driven[cycle - found] ^ polarity);
            wrong++;
          end
        end
      end

      // zeros to flush, one marker, then the pattern
      if (cycle < FLUSH) begin
        scan_in = 1'b0;
      end else if (cycle == FLUSH) begin
        scan_in = 1'b1;
      end else begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        scan_in = lfsr[0];
      end
      driven[cycle] = scan_in;
    end

    // Each scan flip-flop shifts from SI to QN, so a chain of odd length
    // inverts.
    failed = unknown != 0 || found != LENGTH || polarity !== 1'(LENGTH % 2) || wrong != 0 || compared < PATTERN;
    $display("chain %0d: length %s (stitch report %0d), %s (expected %s), %0d unknown samples, %0d of %0d pattern bits wrong: %s",
             CHAIN, found ? $sformatf("%0d", found) : "not found", LENGTH,
             polarity === 1'b1 ? "inverting" : polarity === 1'b0 ? "not inverting" : "polarity unknown",
             LENGTH % 2 ? "inverting" : "not inverting",
             unknown, wrong, compared, failed ? "FAIL" : "PASS");
    done = 1'b1;
  end

endmodule
