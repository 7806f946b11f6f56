`timescale 1ns / 1ps

module cru_tb;

  import cru_model_pkg::*;

  localparam int RESET_CLK_CYCLES = 64;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int RESET_GRACE = 16;
  localparam real PCLK_PERIOD = 10.0;

  // clocks and resets
  real period_ns = 0.714;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;
  longint cycle = 0;
  longint pclk_cycle = 0;
  bit armed = 0;
  longint reset_fall = 0;
  string test_name;
  int seed = 1;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.17;
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  always @(negedge clk) cycle <= cycle + 1;
  always @(posedge pclk) pclk_cycle <= pclk_cycle + 1;
  always @(cycle) if (model != null) model.cycle = cycle;

  // design ports
  logic        chk_valid [PORTS];
  logic        chk_ready [PORTS];
  logic [127:0] chk_cap [PORTS];
  logic        chk_tag [PORTS];
  logic [7:0]  chk_id [PORTS];
  logic        chk_rsp_valid [PORTS];
  logic [7:0]  chk_rsp_id [PORTS];
  logic        chk_rsp_revoke [PORTS];

  logic        free_valid;
  logic        free_ready;
  logic [39:0] free_base;
  logic [39:0] free_len;
  logic [7:0]  free_id;
  logic        free_ack_valid;
  logic [7:0]  free_ack_id;
  logic        free_ack_error;

  logic        whz_valid [HAZARD_PORTS];
  logic        whz_ready [HAZARD_PORTS];
  logic [39:0] whz_addr [HAZARD_PORTS];
  logic        whz_grant [HAZARD_PORTS];

  logic         axi_awvalid [4];
  logic         axi_awready [4];
  logic         axi_awid [4];
  logic [39:0]  axi_awaddr [4];
  logic         axi_wvalid [4];
  logic         axi_wready [4];
  logic [127:0] axi_wdata [4];
  logic         axi_bvalid [4];
  logic         axi_bready [4];
  logic         axi_bid [4];
  logic [1:0]   axi_bresp [4];
  logic         axi_arvalid [4];
  logic         axi_arready [4];
  logic [3:0]   axi_arid [4];
  logic [39:0]  axi_araddr [4];
  logic         axi_rvalid [4];
  logic         axi_rready [4];
  logic [3:0]   axi_rid [4];
  logic [127:0] axi_rdata [4];
  logic [1:0]   axi_rresp [4];

  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [9:0]  apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        scan_en = 0;
  logic [28:0] scan_in = '0;
  logic [28:0] scan_out;

`define CRU_CHECK_PORT(p) \
    .chk``p``_valid(chk_valid[p]), \
    .chk``p``_ready(chk_ready[p]), \
    .chk``p``_cap(chk_cap[p]), \
    .chk``p``_tag(chk_tag[p]), \
    .chk``p``_id(chk_id[p]), \
    .chk``p``_rsp_valid(chk_rsp_valid[p]), \
    .chk``p``_rsp_id(chk_rsp_id[p]), \
    .chk``p``_rsp_revoke(chk_rsp_revoke[p]),

`define CRU_HAZARD_PORT(h) \
    .whz``h``_valid(whz_valid[h]), \
    .whz``h``_ready(whz_ready[h]), \
    .whz``h``_addr(whz_addr[h]), \
    .whz``h``_grant(whz_grant[h]),

`define CRU_AXI_PORT(s) \
    .axi``s``_awvalid(axi_awvalid[s]), \
    .axi``s``_awready(axi_awready[s]), \
    .axi``s``_awid(axi_awid[s]), \
    .axi``s``_awaddr(axi_awaddr[s]), \
    .axi``s``_wvalid(axi_wvalid[s]), \
    .axi``s``_wready(axi_wready[s]), \
    .axi``s``_wdata(axi_wdata[s]), \
    .axi``s``_bvalid(axi_bvalid[s]), \
    .axi``s``_bready(axi_bready[s]), \
    .axi``s``_bid(axi_bid[s]), \
    .axi``s``_bresp(axi_bresp[s]), \
    .axi``s``_arvalid(axi_arvalid[s]), \
    .axi``s``_arready(axi_arready[s]), \
    .axi``s``_arid(axi_arid[s]), \
    .axi``s``_araddr(axi_araddr[s]), \
    .axi``s``_rvalid(axi_rvalid[s]), \
    .axi``s``_rready(axi_rready[s]), \
    .axi``s``_rid(axi_rid[s]), \
    .axi``s``_rdata(axi_rdata[s]), \
    .axi``s``_rresp(axi_rresp[s]),

  cru dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    `CRU_CHECK_PORT(0)
    `CRU_CHECK_PORT(1)
    `CRU_CHECK_PORT(2)
    `CRU_CHECK_PORT(3)
    `CRU_CHECK_PORT(4)
    `CRU_CHECK_PORT(5)
    `CRU_CHECK_PORT(6)
    `CRU_CHECK_PORT(7)
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_base(free_base),
    .free_len(free_len),
    .free_id(free_id),
    .free_ack_valid(free_ack_valid),
    .free_ack_id(free_ack_id),
    .free_ack_error(free_ack_error),
    `CRU_HAZARD_PORT(0)
    `CRU_HAZARD_PORT(1)
    `CRU_AXI_PORT(0)
    `CRU_AXI_PORT(1)
    `CRU_AXI_PORT(2)
    `CRU_AXI_PORT(3)
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

`undef CRU_CHECK_PORT
`undef CRU_HAZARD_PORT
`undef CRU_AXI_PORT

  // traffic sources and the memory
  for (genvar p = 0; p < PORTS; p++) begin : cluster
    cru_cluster_driver #(.PORT(p)) u_driver (
      .clk(clk),
      .ready(chk_ready[p]),
      .valid(chk_valid[p]),
      .cap(chk_cap[p]),
      .tag(chk_tag[p]),
      .id(chk_id[p])
    );
  end

  cru_free_driver u_free (
    .clk(clk),
    .ready(free_ready),
    .valid(free_valid),
    .base(free_base),
    .length(free_len),
    .id(free_id)
  );

  for (genvar h = 0; h < HAZARD_PORTS; h++) begin : hazard
    cru_hazard_driver #(.PORT(h)) u_driver (
      .clk(clk),
      .ready(whz_ready[h]),
      .valid(whz_valid[h]),
      .address(whz_addr[h])
    );
  end

  for (genvar s = 0; s < 4; s++) begin : memory
    cru_axi_memory #(.SLICE(s)) u_memory (
      .clk(clk),
      .rst_n(rst_n),
      .cycle(cycle),
      .awvalid(axi_awvalid[s]),
      .awready(axi_awready[s]),
      .awid(axi_awid[s]),
      .awaddr(axi_awaddr[s]),
      .wvalid(axi_wvalid[s]),
      .wready(axi_wready[s]),
      .wdata(axi_wdata[s]),
      .bvalid(axi_bvalid[s]),
      .bready(axi_bready[s]),
      .bid(axi_bid[s]),
      .bresp(axi_bresp[s]),
      .arvalid(axi_arvalid[s]),
      .arready(axi_arready[s]),
      .arid(axi_arid[s]),
      .araddr(axi_araddr[s]),
      .rvalid(axi_rvalid[s]),
      .rready(axi_rready[s]),
      .rid(axi_rid[s]),
      .rdata(axi_rdata[s]),
      .rresp(axi_rresp[s]),
      .judge(armed)
    );
  end

  cru_apb_driver u_apb (
    .pclk(pclk),
    .presetn(presetn),
    .psel(apb_psel),
    .penable(apb_penable),
    .pwrite(apb_pwrite),
    .paddr(apb_paddr),
    .pwdata(apb_pwdata),
    .prdata(apb_prdata),
    .pready(apb_pready),
    .pslverr(apb_pslverr)
  );

  // back-to-back APB transfers at the ports: a completion, then one setup
  // cycle, then an access phase, with PSEL never low in between
  int apb_back_to_back = 0;
  bit apb_completed = 0;
  bit apb_setup_after_completion = 0;
  bit apb_psel_fell = 0;

  always @(negedge apb_psel) apb_psel_fell = 1;

  always @(posedge pclk) begin
    if (apb_setup_after_completion && apb_psel === 1'b1 && apb_penable === 1'b1 && !apb_psel_fell) apb_back_to_back++;
    apb_setup_after_completion = apb_completed && apb_psel === 1'b1 && apb_penable === 1'b0 && !apb_psel_fell;
    apb_completed = apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1;
    apb_psel_fell = 0;
  end

  // monitor: answers first, then acknowledges, then new requests, so that a
  // request never counts as earlier than an answer given in its own cycle
  function automatic string active_outputs();
    string active;
    active = "";
    if (free_ready) active = {active, " free_ready"};
    if (free_ack_valid) active = {active, " free_ack_valid"};
    for (int p = 0; p < PORTS; p++) begin
      if (chk_ready[p]) active = {active, $sformatf(" chk%0d_ready", p)};
      if (chk_rsp_valid[p]) active = {active, $sformatf(" chk%0d_rsp_valid", p)};
    end
    for (int h = 0; h < HAZARD_PORTS; h++) begin
      if (whz_ready[h]) active = {active, $sformatf(" whz%0d_ready", h)};
      if (whz_grant[h]) active = {active, $sformatf(" whz%0d_grant", h)};
    end
    for (int s = 0; s < 4; s++) begin
      if (axi_awvalid[s]) active = {active, $sformatf(" axi%0d_awvalid", s)};
      if (axi_wvalid[s]) active = {active, $sformatf(" axi%0d_wvalid", s)};
      if (axi_arvalid[s]) active = {active, $sformatf(" axi%0d_arvalid", s)};
    end
    return active;
  endfunction

  function automatic bit controls_known();
    bit known;
    known = !$isunknown({free_ready, free_ack_valid});
    if (free_ack_valid) known &= !$isunknown({free_ack_id, free_ack_error});
    for (int p = 0; p < PORTS; p++) begin
      known &= !$isunknown({chk_ready[p], chk_rsp_valid[p]});
      if (chk_rsp_valid[p]) known &= !$isunknown({chk_rsp_id[p], chk_rsp_revoke[p]});
    end
    for (int h = 0; h < HAZARD_PORTS; h++) known &= !$isunknown({whz_ready[h], whz_grant[h]});
    for (int s = 0; s < 4; s++)
      known &= !$isunknown({axi_awvalid[s], axi_wvalid[s], axi_arvalid[s], axi_bready[s], axi_rready[s]});
    return known;
  endfunction

  // the monitor notes the main reset itself, so that it never races the test that drives it
  logic reset_seen = 0;

  always @(posedge clk) begin
    if (armed && !rst_n && !reset_seen) begin
      reset_fall = cycle;
      model.main_reset();
      model.traffic_blocked = 1;
      model.blocked_from = cycle + RESET_GRACE;
    end
    reset_seen = !rst_n;
    if (armed && !(rst_n == 0 && cycle < reset_fall + RESET_GRACE)) begin
      if (!controls_known()) model.fail("a control output is unknown after reset");
      if (!rst_n) begin
        string active;
        active = active_outputs();
        if (active != "") model.fail($sformatf("outputs active %0d cycles into a main reset:%s", cycle - reset_fall, active));
      end else begin
        for (int p = 0; p < PORTS; p++)
          if (chk_rsp_valid[p] === 1'b1) model.check_response(p, chk_rsp_id[p], chk_rsp_revoke[p]);
        for (int h = 0; h < HAZARD_PORTS; h++)
          if (whz_grant[h] === 1'b1) model.hazard_grant(h);
        if (free_ack_valid === 1'b1) model.free_ack(free_ack_id, free_ack_error);
        if (free_valid && free_ready === 1'b1) model.free_transfer(free_id, free_base, free_len);
        for (int h = 0; h < HAZARD_PORTS; h++)
          if (whz_valid[h] && whz_ready[h] === 1'b1) model.hazard_transfer(h, whz_addr[h]);
        for (int p = 0; p < PORTS; p++)
          if (chk_valid[p] && chk_ready[p] === 1'b1) model.check_transfer(p, chk_id[p], chk_cap[p], chk_tag[p]);
        if (model.traffic_blocked && cycle >= model.blocked_from) begin
          bit any_ready;
          any_ready = free_ready === 1'b1;
          for (int p = 0; p < PORTS; p++) any_ready |= chk_ready[p] === 1'b1;
          for (int h = 0; h < HAZARD_PORTS; h++) any_ready |= whz_ready[h] === 1'b1;
          if (any_ready) model.fail("a traffic port is ready while the unit is not enabled");
        end
      end
      if (cycle % 128 == 0) model.check_deadlines();
    end
  end

  // helpers

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic pclocks(int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  function automatic int unsigned random_below(int unsigned limit);
    if (limit <= 1) return 0;
    return $urandom_range(limit - 1);
  endfunction

  // region and tag storage used unless a test moves them
  localparam logic [39:0] REGION_BASE = 40'h20_0000_0000;
  localparam logic [39:0] REGION_LIMIT = 40'h20_0200_0000;
  localparam logic [39:0] TAG_BASE = 40'h01_4000_0000;

  // half the address space, so that tags reach bit 18, with tag storage in the upper half
  localparam logic [39:0] WIDE_BASE = 40'h00_0000_0000;
  localparam logic [39:0] WIDE_LIMIT = 40'h7F_FFFF_FE00;
  localparam logic [39:0] WIDE_TAG_BASE = 40'h80_0000_0000;
  localparam int WIDE_TAG_BITS = 19;

  // word in a given bank and set; tag_index steps by 1 MB inside the region
  function automatic longint unsigned word_at(int bank, int set, int tag_index);
    return model.region_base + (longint'(tag_index) << 11) + (longint'(set) << 3) + longint'(bank);
  endfunction

  function automatic longint unsigned granule_at(int bank, int set, int tag_index, int nibble);
    return (word_at(bank, set, tag_index) << 5) | longint'(nibble);
  endfunction

  // a capability whose rebuilt base is the granule's first byte
  function automatic logic [127:0] capability(longint unsigned granule, logic [3:0] color);
    logic [127:0] cap;
    logic [39:0] base;
    int exponent;
    logic [39:0] offset;
    base = 40'(granule << 4);
    exponent = random_below(5);
    cap = {$urandom(), $urandom(), $urandom(), $urandom()};
    cap[67:64] = color;
    cap[73:68] = 6'(exponent);
    cap[87:74] = 14'(base >> exponent);
    offset = 40'({$urandom(), $urandom()}) & ((40'd1 << (exponent + 13)) - 1);
    cap[39:0] = base + offset;
    if (capability_base(cap) != base) cap[39:0] = base;
    if (capability_base(cap) != base) model.fail($sformatf("bench could not build a capability for granule 'h%0h", granule));
    return cap;
  endfunction

  // A capability whose rebuilt base is the granule's first byte through the
  // correction +1 or -1 of the upper address bits. It returns 0 where the base
  // has no such encoding at this exponent.
  function automatic bit corrected_capability(longint unsigned granule, logic [3:0] color, int exponent, int correction, output logic [127:0] cap);
    logic [39:0] base;
    logic [2:0] base_top;
    logic [13:0] middle;
    longint upper;
    base = 40'(granule << 4);
    base_top = 3'(base >> (exponent + 11));
    cap = '0;
    if ((base & ((40'd1 << exponent) - 1)) != 0) return 0;
    if (correction < 0 && base_top < 2) return 0;
    if (correction > 0 && base_top != 0) return 0;
    middle = 14'($urandom());
    middle[13:11] = correction < 0 ? 3'(random_below(int'(base_top) - 1)) : 3'd7;
    upper = longint'(base >> (exponent + 14)) - longint'(correction);
    cap = {$urandom(), $urandom(), $urandom(), $urandom()};
    cap[67:64] = color;
    cap[73:68] = exponent == 26 ? 6'(26 + random_below(38)) : 6'(exponent);
    cap[87:74] = 14'(base >> exponent);
    cap[39:0] = 40'((upper << (exponent + 14)) + (longint'(middle) << exponent) + (longint'($urandom()) & ((longint'(1) << exponent) - 1)));
    if (capability_base(cap) != base)
      model.fail($sformatf("bench built a capability for granule 'h%0h with exponent %0d and correction %0d that rebuilds 'h%0h", granule, exponent, correction, capability_base(cap)));
    return 1;
  endfunction

  function automatic void check_keep(int port, longint unsigned granule);
    traffic.push_check(port, capability(granule, model.settled_version(granule)), 1);
  endfunction

  function automatic void check_revoke(int port, longint unsigned granule);
    traffic.push_check(port, capability(granule, model.settled_version(granule) + 4'(1 + random_below(15))), 1);
  endfunction

  function automatic void check_any(int port, longint unsigned granule);
    if (random_below(4) == 0) check_revoke(port, granule);
    else check_keep(port, granule);
  endfunction

  // a capability answered without lookup: untagged, or based outside the region
  function automatic void check_unchecked(int port);
    logic [127:0] cap;
    if (random_below(2) == 0) begin
      cap = capability(granule_at(random_below(8), random_below(256), random_below(16), random_below(32)), 4'($urandom()));
      traffic.push_check(port, cap, 0);
    end else begin
      cap = capability((longint'(REGION_LIMIT) >> 4) + random_below(1 << 20), 4'($urandom()));
      traffic.push_check(port, cap, 1);
    end
  endfunction

  task automatic wait_sent(int limit = 20000);
    int waited;
    waited = 0;
    while (traffic.busy()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.fail("traffic could not be sent: a port stayed not ready");
        traffic.flush();
        return;
      end
    end
  endtask

  task automatic drain(int limit = 30000);
    int waited;
    wait_sent(limit);
    waited = 0;
    while (!model.drained()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        model.report_stuck();
        finish_run();
      end
    end
    clocks(40);
    if (rst_n && presetn && model.enable) settle();
  endtask

  // with every request answered, STATUS must soon report the unit idle
  task automatic settle();
    logic [31:0] data;
    longint start;
    start = cycle;
    for (int polls = 0; polls < 30; polls++) begin
      apb_read(REG_STATUS, data);
      if (data[0]) return;
    end
    model.fail($sformatf("STATUS still not idle %0d cycles after every request was answered", cycle - start));
  endtask

  // APB

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data, output bit error);
    apb_outcome_t outcome;
    int wait_cycles;
    u_apb.access(write, address, data, read_data, error, outcome, wait_cycles);
    if (outcome == APB_HUNG) model.fail($sformatf("APB access to 'h%03h never completed", address));
    if (outcome == APB_ABORTED) model.fail($sformatf("APB access to 'h%03h was cut by the APB reset", address));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_access(0, address, '0, data, error);
    if (error) model.fail($sformatf("APB read of 'h%03h completed with PSLVERR", address));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit error;
    apb_access(1, address, data, unused, error);
    if (error) model.fail($sformatf("APB write of 'h%08h to 'h%03h completed with PSLVERR", data, address));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected) model.fail($sformatf("%s reads 'h%08h, expected 'h%08h", name, data, expected));
  endtask

  task automatic apb_expect_error(bit write, logic [11:0] address);
    logic [31:0] data;
    bit error;
    apb_access(write, address, 32'hFFFF_FFFF, data, error);
    if (!error) model.fail($sformatf("APB %s of 'h%03h completed without PSLVERR", write ? "write" : "read", address));
  endtask

  function automatic apb_transfer_t apb_step(bit write, logic [11:0] address, logic [31:0] value, bit expect_error = 0);
    apb_transfer_t step;
    step.write = write;
    step.address = address;
    step.data = write ? value : 32'h0;
    step.expected = write ? 32'h0 : value;
    step.expect_error = expect_error;
    return step;
  endfunction

  // Runs the transfers back to back and judges each one. Every transfer after
  // the first must be seen at the ports as back to back, and must take one
  // wait cycle more than the first, which follows an idle cycle, because its
  // access starts only in the first cycle of its access phase.
  task automatic apb_chain(apb_transfer_t transfers[$], string name);
    int count_before;
    int back_to_back;
    int least_wait;
    int most_wait;
    int one_more;
    count_before = apb_back_to_back;
    u_apb.chain(transfers);
    back_to_back = apb_back_to_back - count_before;
    least_wait = 0;
    most_wait = 0;
    one_more = 0;
    foreach (transfers[i]) begin
      apb_transfer_t step;
      step = transfers[i];
      if (step.outcome == APB_HUNG) model.fail($sformatf("%s: APB access %0d to 'h%03h never completed", name, i, step.address));
      if (step.outcome == APB_ABORTED) model.fail($sformatf("%s: APB access %0d to 'h%03h was cut by the APB reset", name, i, step.address));
      if (step.outcome != APB_DONE) break;
      if (step.error !== step.expect_error)
        model.fail($sformatf("%s: APB %s %0d of 'h%03h completed with PSLVERR %0b, expected %0b", name, step.write ? "write" : "read", i, step.address, step.error, step.expect_error));
      else if (!step.write && !step.error && step.read_data !== step.expected)
        model.fail($sformatf("%s: read %0d of 'h%03h gave 'h%08h, expected 'h%08h", name, i, step.address, step.read_data, step.expected));
      if (i > 0) begin
        if (i == 1 || step.wait_cycles < least_wait) least_wait = step.wait_cycles;
        if (i == 1 || step.wait_cycles > most_wait) most_wait = step.wait_cycles;
        if (step.wait_cycles == transfers[0].wait_cycles + 1)
          one_more++;
        else
          model.fail($sformatf("%s: APB %s %0d of 'h%03h took %0d wait cycles, expected %0d, one more than the %0d of the first transfer",
                               name, step.write ? "write" : "read", i, step.address, step.wait_cycles, transfers[0].wait_cycles + 1,
                               transfers[0].wait_cycles));
      end
    end
    if (back_to_back != transfers.size() - 1)
      model.fail($sformatf("%s: %0d of %0d transfers after the first were back to back at the APB port", name, back_to_back, transfers.size() - 1));
    $display("%s: %0d APB transfers, %0d of %0d back to back at the port, %0d to %0d wait cycles after the first, %0d in the first, %0d of %0d with one more",
             name, transfers.size(), back_to_back, transfers.size() - 1, least_wait, most_wait, transfers[0].wait_cycles,
             one_more, transfers.size() - 1);
  endtask

  // after a main reset the bridge answers PSLVERR until it has seen the reset end
  task automatic wait_bridge();
    logic [31:0] data;
    bit error;
    longint start;
    start = pclk_cycle;
    forever begin
      apb_access(0, REG_ID, '0, data, error);
      if (!error) break;
      if (pclk_cycle - start > 40) begin
        model.fail("APB accesses still end with PSLVERR 40 pclk cycles after the main reset ended");
        break;
      end
    end
    if (data !== ID_VALUE) model.fail($sformatf("ID reads 'h%08h", data));
  endtask

  task automatic wait_banks_ready();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, data);
      if (data[1]) break;
      polls++;
      if (polls > 200) begin
        model.fail("STATUS never reported the banks ready");
        break;
      end
    end
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      apb_read(REG_STATUS, data);
      if (data[0]) break;
      polls++;
      if (polls > 400) begin
        model.fail("STATUS never reported the unit idle");
        break;
      end
    end
  endtask

  task automatic set_enable(bit value);
    if (value) begin
      model.traffic_blocked = 0;
      apb_write(REG_CTRL, 32'h1);
      model.enable = 1;
    end else begin
      apb_write(REG_CTRL, 32'h0);
      model.enable = 0;
      model.traffic_blocked = 1;
      model.blocked_from = cycle + 8;
    end
  endtask

  task automatic configure(logic [39:0] region_base, logic [39:0] region_limit, logic [39:0] tag_base);
    apb_write(REG_REGION_BASE_LO, region_base[31:0]);
    apb_write(REG_REGION_BASE_HI, {24'h0, region_base[39:32]});
    apb_write(REG_REGION_LIMIT_LO, region_limit[31:0]);
    apb_write(REG_REGION_LIMIT_HI, {24'h0, region_limit[39:32]});
    apb_write(REG_TAG_BASE_LO, tag_base[31:0]);
    apb_write(REG_TAG_BASE_HI, {24'h0, tag_base[39:32]});
    model.region_base = longint'(region_base[39:9]);
    model.region_limit = longint'(region_limit[39:9]);
    model.tag_base = longint'(tag_base[39:4]);
    model.tags_invalidated();
  endtask

  task automatic start_unit(logic [39:0] region_base = REGION_BASE, logic [39:0] region_limit = REGION_LIMIT, logic [39:0] tag_base = TAG_BASE);
    wait_bridge();
    configure(region_base, region_limit, tag_base);
    wait_banks_ready();
    set_enable(1);
    traffic.enabled = 1;
  endtask

  task automatic reconfigure(logic [39:0] region_base, logic [39:0] region_limit, logic [39:0] tag_base);
    drain();
    set_enable(0);
    wait_idle();
    configure(region_base, region_limit, tag_base);
    wait_banks_ready();
    set_enable(1);
  endtask

  task automatic main_reset_pulse(int length = RESET_CLK_CYCLES);
    longint start_clk;
    longint start_pclk;
    rst_n = 0;
    start_clk = cycle;
    start_pclk = pclk_cycle;
    while (cycle - start_clk < length || pclk_cycle - start_pclk < RESET_PCLK_CYCLES) @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1;
  endtask

  task automatic apb_reset_pulse();
    longint start_clk;
    longint start_pclk;
    presetn = 0;
    start_clk = cycle;
    start_pclk = pclk_cycle;
    while (cycle - start_clk < 4 || pclk_cycle - start_pclk < RESET_PCLK_CYCLES) @(posedge pclk);
    #1.3;
    presetn = 1;
  endtask

  task automatic both_resets_pulse();
    fork
      main_reset_pulse();
      apb_reset_pulse();
    join
  endtask

  // counters and status once everything has drained
  task automatic check_registers();
    logic [31:0] data;
    apb_expect(REG_CHECKS, 32'(model.count_checks), "CHECKS");
    apb_expect(REG_REVOKES, 32'(model.count_revokes), "REVOKES");
    apb_expect(REG_UNCHECKED, 32'(model.count_unchecked), "UNCHECKED");
    apb_expect(REG_FREES, 32'(model.count_frees), "FREES");
    apb_expect(REG_READ_ERRORS, 32'(model.count_read_errors), "READ_ERRORS");
    apb_expect(REG_WRITE_ERRORS, 32'(model.count_write_errors), "WRITE_ERRORS");
    apb_read(REG_MISSES, data);
    if (data < 32'(model.misses_min) || data > 32'(model.count_lookups))
      model.fail($sformatf("MISSES reads %0d, expected %0d to %0d", data, model.misses_min, model.count_lookups));
    apb_read(REG_HOLDS, data);
    if (data < 32'(model.holds_min) || data > 32'(model.holds_max))
      model.fail($sformatf("HOLDS reads %0d, expected %0d to %0d", data, model.holds_min, model.holds_max));
    apb_read(REG_STATUS, data);
    if (data[3:0] !== {model.sticky_write_error, model.sticky_read_error, 1'b1, 1'b1})
      model.fail($sformatf("STATUS reads 'h%0h when drained, expected 'h%0h", data[3:0], {model.sticky_write_error, model.sticky_read_error, 2'b11}));
  endtask

  task automatic finish_test();
    drain();
    if (rst_n && model.enable) check_registers();
    model.check_dram();
    $display("test %s: %0d cycles, %0d checks, %0d frees, %0d AXI reads, %0d AXI writes",
             test_name, cycle, model.count_checks, model.all_frees.size(), model.axi_reads, model.axi_writes);
  endtask

  // random traffic over a pool of words

  longint unsigned pool[$];

  task automatic make_pool(int words, int tag_indices);
    pool.delete();
    for (int i = 0; i < words; i++)
      pool.push_back(word_at(random_below(8), random_below(32), random_below(tag_indices)));
  endtask

  function automatic longint unsigned pool_granule();
    return (pool[random_below(pool.size())] << 5) | longint'(random_below(32));
  endfunction

  function automatic void random_free();
    longint unsigned granule;
    int kind;
    granule = pool_granule();
    kind = random_below(16);
    if (kind == 0) traffic.push_free(40'(granule << 4) + 40'(random_below(16)), 40'(0));
    else if (kind < 3) traffic.push_free(40'(granule << 4) + 40'(random_below(16)), 40'(1 + random_below(40)));
    else if (kind < 5) traffic.push_free(40'((granule >> 5) << 9), 40'(512 * (1 + random_below(4))));
    else traffic.push_free(40'(granule << 4), 40'(16 * (1 + random_below(48))));
  endfunction

  function automatic void random_hazard(int port);
    traffic.push_hazard(port, 40'(pool_granule() << 4) + 40'(random_below(64)));
  endfunction

  task automatic random_traffic(int duration, int check_percent, int free_percent, int hazard_percent);
    for (int t = 0; t < duration; t++) begin
      @(posedge clk);
      for (int p = 0; p < PORTS; p++)
        if (traffic.checks[p].size() < 2 && int'(random_below(100)) < check_percent) begin
          if (random_below(10) == 0) check_unchecked(p);
          else check_any(p, pool_granule());
        end
      if (traffic.frees.size() < 2 && int'(random_below(1000)) < free_percent) random_free();
      for (int h = 0; h < HAZARD_PORTS; h++)
        if (traffic.hazards[h].size() < 2 && int'(random_below(100)) < hazard_percent) random_hazard(h);
    end
  endtask

  // fills go on after the last miss response, so wait for the unit to settle
  task automatic warm(longint unsigned words[$]);
    foreach (words[i]) check_keep(i % PORTS, words[i] << 5);
    drain();
    wait_idle();
    clocks(300);
  endtask

  // a port may take a check for the next cycle unless its current one is still waiting
  function automatic bit port_free(int port);
    return traffic.checks[port].size() == 0 && !(chk_valid[port] && chk_ready[port] !== 1'b1);
  endfunction

  function automatic void memory_speed(int read_min, int read_max, int write_min, int write_max, int ready_percent = 100, int delay_percent = 0);
    model.read_latency_min = read_min;
    model.read_latency_max = read_max;
    model.write_latency_min = write_min;
    model.write_latency_max = write_max;
    model.ready_percent = ready_percent;
    model.valid_delay_percent = delay_percent;
  endfunction

  // a read of this word that takes exactly this many cycles, whatever the memory speed
  function automatic void read_delay(longint unsigned word, int cycles);
    model.read_latency_word[model.word_address(word)] = cycles;
  endfunction

`include "cru_tests.svh"
`include "cru_tests_order.svh"
`include "cru_tests_coverage.svh"
`include "cru_tests_reset.svh"

  // run
  initial begin
    real watchdog_us;
    model = new();
    traffic = new();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    watchdog_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    fork
      begin
        #(watchdog_us * 1000.0);
        model.fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
        finish_run();
      end
    join_none

    // both resets together at their minimum length, from whatever state the design starts in
    model.traffic_blocked = 1;
    model.blocked_from = 0;
    reset_fall = 0;
    reset_seen = 1;
    fork
      if (reset_run(test_name)) minimum_resets_now(1, 1);
      else both_resets_pulse();
      begin
        clocks(RESET_GRACE);
        armed = 1;
      end
    join
    if (!reset_run(test_name)) start_unit();

    case (test_name)
      "workload": test_workload();
      "misses": test_misses();
      "frees": test_frees();
      "hazards": test_hazards();
      "apb": test_apb();
      "errors": test_errors();
      "resets": test_resets();
      "config": test_config();
      "random": test_random();
      default: begin
        bit found;
        run_order_test(test_name, found);
        if (!found) run_coverage_test(test_name, found);
        if (!found) run_reset_test(test_name, found);
        if (!found) model.fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_test();
    finish_run();
  end

endmodule
