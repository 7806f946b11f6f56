`timescale 1ps/1ps

module cru_crossbar_tb;
  import cru_pkg::*;

  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  logic [PORTS-1:0]             lane_valid;
  logic [PORTS*SET_BITS-1:0]    lane_set;
  logic [PORTS*TAG_BITS-1:0]    lane_tag;
  logic [PORTS*NIBBLE_BITS-1:0] lane_nibble;
  logic [PORTS*COLOR_BITS-1:0]  lane_color;
  logic [PORTS*ID_BITS-1:0]     lane_id;
  logic [PORTS-1:0]             lane_epoch;
  logic [SET_BITS-1:0]          seq_set;
  logic [TAG_BITS-1:0]          seq_tag;
  logic [MASK_BITS-1:0]         seq_mask;
  logic [SLOT_BITS-1:0]         seq_slot;
  logic [BANKS-1:0]             grant_valid;
  logic [BANKS*SOURCE_BITS-1:0] grant_source;

  logic [BANKS-1:0]             req_valid;
  logic [BANKS*2-1:0]           req_op;
  logic [BANKS*SET_BITS-1:0]    req_set;
  logic [BANKS*TAG_BITS-1:0]    req_tag;
  logic [BANKS*NIBBLE_BITS-1:0] req_nibble;
  logic [BANKS*COLOR_BITS-1:0]  req_color;
  logic [BANKS*PORT_BITS-1:0]   req_port;
  logic [BANKS*ID_BITS-1:0]     req_id;
  logic [BANKS-1:0]             req_epoch;
  logic [BANKS*MASK_BITS-1:0]   req_mask;
  logic [BANKS*SLOT_BITS-1:0]   req_slot;

  int errors = 0;
  int operations [3] = '{0, 0, 0};

  cru_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .lane_valid(lane_valid),
    .lane_set(lane_set),
    .lane_tag(lane_tag),
    .lane_nibble(lane_nibble),
    .lane_color(lane_color),
    .lane_id(lane_id),
    .lane_epoch(lane_epoch),
    .seq_set(seq_set),
    .seq_tag(seq_tag),
    .seq_mask(seq_mask),
    .seq_slot(seq_slot),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_set(req_set),
    .req_tag(req_tag),
    .req_nibble(req_nibble),
    .req_color(req_color),
    .req_port(req_port),
    .req_id(req_id),
    .req_epoch(req_epoch),
    .req_mask(req_mask),
    .req_slot(req_slot)
  );

  always #357 clk = !clk;

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  // Sources 10 to 15 are not used, so most draws name a lane, the sequencer
  // or a fill.
  task automatic drive();
    lane_valid = PORTS'($urandom);
    for (int p = 0; p < PORTS; p++) begin
      lane_set[p*SET_BITS +: SET_BITS] = SET_BITS'($urandom);
      lane_tag[p*TAG_BITS +: TAG_BITS] = TAG_BITS'($urandom);
      lane_nibble[p*NIBBLE_BITS +: NIBBLE_BITS] = NIBBLE_BITS'($urandom);
      lane_color[p*COLOR_BITS +: COLOR_BITS] = COLOR_BITS'($urandom);
      lane_id[p*ID_BITS +: ID_BITS] = ID_BITS'($urandom);
      lane_epoch[p] = 1'($urandom);
    end
    seq_set = SET_BITS'($urandom);
    seq_tag = TAG_BITS'($urandom);
    seq_mask = $urandom;
    seq_slot = SLOT_BITS'($urandom);
    grant_valid = BANKS'($urandom);
    for (int b = 0; b < BANKS; b++) begin
      grant_source[b*SOURCE_BITS +: SOURCE_BITS] = ($urandom_range(15) == 0) ? SOURCE_BITS'($urandom_range(15, 10)) : SOURCE_BITS'($urandom_range(9));
    end
  endtask

  // Compares the request registers with the inputs that they were loaded from.
  task automatic compare();
    for (int b = 0; b < BANKS; b++) begin
      int source;
      logic valid;
      source = int'(grant_source[b*SOURCE_BITS +: SOURCE_BITS]);
      valid = grant_valid[b] && (source < PORTS ? lane_valid[source] : source < 10);
      check(req_valid[b] == valid, $sformatf("bank %0d source %0d: req_valid %0d", b, source, req_valid[b]));
      if (!valid) continue;
      if (source < PORTS) begin
        operations[0]++;
        check(req_op[b*2 +: 2] == OP_CHECK, $sformatf("bank %0d: check has op %0d", b, req_op[b*2 +: 2]));
        check(req_port[b*PORT_BITS +: PORT_BITS] == PORT_BITS'(source), $sformatf("bank %0d: port", b));
        check(req_set[b*SET_BITS +: SET_BITS] == lane_set[source*SET_BITS +: SET_BITS], $sformatf("bank %0d: lane set", b));
        check(req_tag[b*TAG_BITS +: TAG_BITS] == lane_tag[source*TAG_BITS +: TAG_BITS], $sformatf("bank %0d: lane tag", b));
        check(req_nibble[b*NIBBLE_BITS +: NIBBLE_BITS] == lane_nibble[source*NIBBLE_BITS +: NIBBLE_BITS], $sformatf("bank %0d: nibble", b));
        check(req_color[b*COLOR_BITS +: COLOR_BITS] == lane_color[source*COLOR_BITS +: COLOR_BITS], $sformatf("bank %0d: color", b));
        check(req_id[b*ID_BITS +: ID_BITS] == lane_id[source*ID_BITS +: ID_BITS], $sformatf("bank %0d: id", b));
        check(req_epoch[b] == lane_epoch[source], $sformatf("bank %0d: epoch", b));
      end else if (source == int'(SOURCE_SEQUENCER)) begin
        operations[1]++;
        check(req_op[b*2 +: 2] == OP_BUMP, $sformatf("bank %0d: bump has op %0d", b, req_op[b*2 +: 2]));
        check(req_set[b*SET_BITS +: SET_BITS] == seq_set, $sformatf("bank %0d: bump set", b));
        check(req_tag[b*TAG_BITS +: TAG_BITS] == seq_tag, $sformatf("bank %0d: bump tag", b));
        check(req_mask[b*MASK_BITS +: MASK_BITS] == seq_mask, $sformatf("bank %0d: mask", b));
        check(req_slot[b*SLOT_BITS +: SLOT_BITS] == seq_slot, $sformatf("bank %0d: slot", b));
      end else begin
        operations[2]++;
        check(req_op[b*2 +: 2] == OP_FILL, $sformatf("bank %0d: fill has op %0d", b, req_op[b*2 +: 2]));
      end
    end
  endtask

  // inputs change at falling edges, and the registers are compared with them
  // at the next falling edge, before they change again
  initial begin
    drive();
    repeat (4) @(negedge clk);
    check(req_valid == '0, "request valid during reset");
    rst = 1'b0;
    drive();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      compare();
      drive();
    end
    rst = 1'b1;
    @(negedge clk);
    check(req_valid == '0, "request valid after reset");
    $display("%0d checks, %0d bumps and %0d fills compared", operations[0], operations[1], operations[2]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
