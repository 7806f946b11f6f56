module cru_slice_smoke_tb;

  import cru_pkg::*;

  localparam int B = BANKS_PER_SLICE;
  localparam int LAST = B - 1;
  localparam int LINE_BITS = TAG_BITS + SET_BITS;
  localparam logic [1:0] SLICE = 2'd1;
  localparam logic [GRANULE_BITS-1:0] TAG_BASE = 36'h0_1234_5670;
  localparam logic [GRANULE_BITS-1:0] NEXT_TAG_BASE = 36'h0_2468_0003;
  localparam int HIT_DELAY = 4;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic init_start = 1'b0;
  logic [GRANULE_BITS-1:0] tag_base = TAG_BASE;

  always #1 clk = !clk;

  // request registers, as the top holds them
  logic [B-1:0]             req_valid;
  logic [B*2-1:0]           req_op;
  logic [B*SET_BITS-1:0]    req_set;
  logic [B*TAG_BITS-1:0]    req_tag;
  logic [B*NIBBLE_BITS-1:0] req_nibble;
  logic [B*COLOR_BITS-1:0]  req_color;
  logic [B*PORT_BITS-1:0]   req_port;
  logic [B*ID_BITS-1:0]     req_id;
  logic [B-1:0]             req_epoch;
  logic [B*MASK_BITS-1:0]   req_mask;
  logic [B*SLOT_BITS-1:0]   req_slot;
  logic [B-1:0]             miss_credit;

  logic [B-1:0]             rsp_ready;
  logic [B-1:0]             rsp_hit_valid;
  logic [B-1:0]             rsp_hit_revoke;
  logic [B*2-1:0]           rsp_credit;
  logic [B-1:0]             rsp_miss_valid;
  logic [B*PORT_BITS-1:0]   rsp_miss_port;
  logic [B*ID_BITS-1:0]     rsp_miss_id;
  logic [B-1:0]             rsp_miss_epoch;
  logic [B-1:0]             rsp_miss_revoke;
  logic [B-1:0]             rsp_done_valid;
  logic [B*SLOT_BITS-1:0]   rsp_done_slot;
  logic [B-1:0]             rsp_done_error;
  logic [B-1:0]             rsp_fill_req;
  logic [B-1:0]             evt_miss;
  logic [B-1:0]             evt_read_error;
  logic [B-1:0]             evt_write_error;
  logic [SLICE_SCAN_CHAINS-1:0] scan_out;

  logic                     axi_awvalid;
  logic                     axi_awready;
  logic [AXI_WRITE_ID_BITS-1:0] axi_awid;
  logic [ADDR_BITS-1:0]     axi_awaddr;
  logic                     axi_wvalid;
  logic                     axi_wready;
  logic [DATA_BITS-1:0]     axi_wdata;
  logic                     axi_bvalid;
  logic                     axi_bready;
  logic [AXI_WRITE_ID_BITS-1:0] axi_bid;
  logic [1:0]               axi_bresp;
  logic                     axi_arvalid;
  logic                     axi_arready;
  logic [AXI_READ_ID_BITS-1:0] axi_arid;
  logic [ADDR_BITS-1:0]     axi_araddr;
  logic                     axi_rvalid;
  logic                     axi_rready;
  logic [AXI_READ_ID_BITS-1:0] axi_rid;
  logic [DATA_BITS-1:0]     axi_rdata;
  logic [1:0]               axi_rresp;

  cru_slice dut (
    .clk(clk),
    .rst(rst),
    .slice_index(SLICE),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(scan_out),
    .cfg_tag_base(tag_base),
    .init_start(init_start),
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
    .req_slot(req_slot),
    .rsp_ready(rsp_ready),
    .rsp_hit_valid(rsp_hit_valid),
    .rsp_hit_revoke(rsp_hit_revoke),
    .rsp_credit(rsp_credit),
    .rsp_miss_valid(rsp_miss_valid),
    .rsp_miss_port(rsp_miss_port),
    .rsp_miss_id(rsp_miss_id),
    .rsp_miss_epoch(rsp_miss_epoch),
    .rsp_miss_revoke(rsp_miss_revoke),
    .miss_credit(miss_credit),
    .rsp_done_valid(rsp_done_valid),
    .rsp_done_slot(rsp_done_slot),
    .rsp_done_error(rsp_done_error),
    .rsp_fill_req(rsp_fill_req),
    .evt_miss(evt_miss),
    .evt_read_error(evt_read_error),
    .evt_write_error(evt_write_error),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  int cycle = 0;
  int errors = 0;
  int reset_age = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // memory
  logic [DATA_BITS-1:0] memory [logic [ADDR_BITS-1:0]];
  bit                   read_fails [logic [ADDR_BITS-1:0]];
  bit                   write_fails [logic [ADDR_BITS-1:0]];
  int                   read_count = 0;
  int                   read_returned [logic [ADDR_BITS-1:0]];
  int                   write_count = 0;
  int                   write_latency = 6;

  function automatic logic [ADDR_BITS-1:0] address_of(input int bank, input logic [LINE_BITS-1:0] line);
    logic [GRANULE_BITS-1:0] relative;
    relative = GRANULE_BITS'(line) * BANKS + GRANULE_BITS'(SLICE) * B + GRANULE_BITS'(bank);
    return {tag_base + relative, 4'b0000};
  endfunction

  // global bank of a word address under the current tag storage base
  function automatic int bank_of(input logic [ADDR_BITS-1:0] address);
    return int'((address[ADDR_BITS-1:4] - tag_base) % BANKS);
  endfunction

  function automatic logic [DATA_BITS-1:0] stored(input logic [ADDR_BITS-1:0] address);
    if (memory.exists(address)) return memory[address];
    return {4{address[31:0] ^ 32'h9e37_79b9}};
  endfunction

  function automatic logic [3:0] version_of(input logic [DATA_BITS-1:0] word, input int nibble);
    return word[nibble*4 +: 4];
  endfunction

  // read channel
  typedef struct {
    logic [AXI_READ_ID_BITS-1:0] id;
    logic [ADDR_BITS-1:0]        address;
    int                          due;
  } read_t;

  read_t reads[$];
  logic [ADDR_BITS-1:0] returning;

  always @(posedge clk) begin
    if (rst) begin
      if (reset_age > 3) begin
        axi_arready <= 1'b0;
        axi_rvalid <= 1'b0;
      end
    end else begin
      if (axi_arvalid && axi_arready) begin
        if (int'(SLICE) * B + int'(axi_arid >> 3) != bank_of(axi_araddr)) fail("read address or ID names another bank");
        reads.push_back('{axi_arid, axi_araddr, cycle + 5 + ($urandom % 8)});
        read_count++;
      end
      axi_arready <= ($urandom % 4) != 0;
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
        read_returned[returning] = cycle;
      end
      if ((!axi_rvalid || axi_rready) && reads.size() != 0 && reads[0].due <= cycle) begin
        read_t read;
        int pick;
        pick = (reads.size() > 1 && reads[1].due <= cycle && ($urandom % 2) == 1) ? 1 : 0;
        read = reads[pick];
        reads.delete(pick);
        axi_rvalid <= 1'b1;
        returning <= read.address;
        axi_rid <= read.id;
        axi_rdata <= stored(read.address);
        axi_rresp <= read_fails.exists(read.address) ? 2'b10 : 2'b00;
      end
    end
  end

  // write channels
  typedef struct {
    logic [AXI_WRITE_ID_BITS-1:0] id;
    logic [ADDR_BITS-1:0]         address;
  } write_address_t;

  typedef struct {
    logic [AXI_WRITE_ID_BITS-1:0] id;
    logic [ADDR_BITS-1:0]         address;
    logic [DATA_BITS-1:0]         data;
    int                           due;
  } write_t;

  write_address_t     write_addresses[$];
  logic [DATA_BITS-1:0] write_beats[$];
  write_t             writes[$];

  always @(posedge clk) begin
    if (rst) begin
      if (reset_age > 3) begin
        axi_awready <= 1'b0;
        axi_wready <= 1'b0;
        axi_bvalid <= 1'b0;
      end
    end else begin
      if (axi_awvalid && axi_awready) begin
        if (int'(SLICE) * B + int'(axi_awid) != bank_of(axi_awaddr)) fail("write address or ID names another bank");
        write_addresses.push_back('{axi_awid, axi_awaddr});
      end
      if (axi_wvalid && axi_wready) begin
        write_beats.push_back(axi_wdata);
      end
      while (write_addresses.size() != 0 && write_beats.size() != 0) begin
        writes.push_back('{write_addresses[0].id, write_addresses[0].address, write_beats[0], cycle + write_latency});
        void'(write_addresses.pop_front());
        void'(write_beats.pop_front());
        write_count++;
      end
      axi_awready <= ($urandom % 3) != 0;
      axi_wready <= ($urandom % 3) != 0;
      if (axi_bvalid && axi_bready) begin
        axi_bvalid <= 1'b0;
      end
      // memory takes a write when its response is sent
      if ((!axi_bvalid || axi_bready) && writes.size() != 0 && writes[0].due <= cycle) begin
        axi_bvalid <= 1'b1;
        axi_bid <= writes[0].id;
        if (write_fails.exists(writes[0].address)) begin
          axi_bresp <= 2'b10;
        end else begin
          axi_bresp <= 2'b00;
          memory[writes[0].address] = writes[0].data;
        end
        void'(writes.pop_front());
      end
    end
  end

  // held payload while valid waits
  logic                   last_arvalid;
  logic                   last_arready;
  logic [ADDR_BITS-1:0]   last_araddr;
  logic                   last_awvalid;
  logic                   last_awready;
  logic [ADDR_BITS-1:0]   last_awaddr;
  logic                   last_wvalid;
  logic                   last_wready;
  logic [DATA_BITS-1:0]   last_wdata;

  always @(posedge clk) begin
    if (!rst) begin
      if (last_arvalid && !last_arready && (!axi_arvalid || axi_araddr != last_araddr)) fail("AR dropped before ready");
      if (last_awvalid && !last_awready && (!axi_awvalid || axi_awaddr != last_awaddr)) fail("AW dropped before ready");
      if (last_wvalid && !last_wready && (!axi_wvalid || axi_wdata != last_wdata)) fail("W dropped before ready");
    end
    last_arvalid <= axi_arvalid;
    last_arready <= axi_arready;
    last_araddr <= axi_araddr;
    last_awvalid <= axi_awvalid;
    last_awready <= axi_awready;
    last_awaddr <= axi_awaddr;
    last_wvalid <= axi_wvalid;
    last_wready <= axi_wready;
    last_wdata <= axi_wdata;
  end

  // no unknown control output once reset has acted
  // The AXI4 inputs are left unknown for the first reset cycles, as a
  // subordinate that has not yet seen ARESETn may drive them.
  always @(posedge clk) begin
    if (rst) reset_age <= reset_age + 1;
    if (reset_age > 2) begin
      if ($isunknown({rsp_ready, rsp_hit_valid, rsp_hit_revoke, rsp_credit, rsp_miss_valid, rsp_miss_port,
                      rsp_miss_id, rsp_miss_epoch, rsp_miss_revoke, rsp_done_valid, rsp_done_slot,
                      rsp_done_error, rsp_fill_req, evt_miss, evt_read_error, evt_write_error, scan_out}))
        fail("unknown response output");
      if ($isunknown({axi_awvalid, axi_awid, axi_wvalid, axi_bready, axi_arvalid, axi_arid, axi_rready}))
        fail("unknown AXI4 control output");
    end
  end

  // request driver with the order partition's slot rules
  typedef struct {
    logic [1:0]             op;
    logic [LINE_BITS-1:0]   line;
    logic [NIBBLE_BITS-1:0] nibble;
    logic [COLOR_BITS-1:0]  color;
    logic [PORT_BITS-1:0]   port;
    logic [ID_BITS-1:0]     id;
    logic                   epoch;
    logic [MASK_BITS-1:0]   mask;
    logic [SLOT_BITS-1:0]   slot;
    int                     expect_hit;
    bit                     expect_revoke;
    bit                     expect_error;
  } request_t;

  request_t queue [B][$];
  int       fills_wanted [B];
  int       fill_asked [B][$];
  int       fill_delay = 0;
  int       last_rmw [B];
  int       wait_credits [B];
  int       writeback_credits [B];
  int       fills_sent [B];
  int       hits [B];
  int       misses [B];
  int       miss_events [B];
  int       read_errors [B];
  int       write_errors [B];

  typedef struct {
    int       bank;
    int       sent;
    request_t request;
  } outstanding_t;

  int           checks_on [logic [ADDR_BITS-1:0]];
  int           bumps_on [logic [ADDR_BITS-1:0]];
  outstanding_t checks [int];
  outstanding_t bumps [int];
  outstanding_t sent_at [B][int];

  initial begin
    for (int bank = 0; bank < B; bank++) begin
      fills_wanted[bank] = 0;
      last_rmw[bank] = -100;
      wait_credits[bank] = WAIT_CREDITS;
      writeback_credits[bank] = WRITEBACK_CREDITS;
      fills_sent[bank] = 0;
      hits[bank] = 0;
      misses[bank] = 0;
      miss_events[bank] = 0;
      read_errors[bank] = 0;
      write_errors[bank] = 0;
    end
  end

  always @(posedge clk) begin
    for (int bank = 0; bank < B; bank++) begin
      bit sent;
      sent = 1'b0;
      req_valid[bank] <= 1'b0;
      if (!rst && rsp_ready[bank] && cycle != last_rmw[bank] + 3) begin
        if (fills_wanted[bank] != 0 && cycle >= last_rmw[bank] + 4 && cycle >= fill_asked[bank][0] + fill_delay) begin
          req_valid[bank] <= 1'b1;
          req_op[bank*2 +: 2] <= OP_FILL;
          req_set[bank*SET_BITS +: SET_BITS] <= 'x;
          req_tag[bank*TAG_BITS +: TAG_BITS] <= 'x;
          fills_wanted[bank]--;
          void'(fill_asked[bank].pop_front());
          fills_sent[bank]++;
          last_rmw[bank] = cycle;
        end else if (queue[bank].size() != 0 && wait_credits[bank] != 0
                     && (queue[bank][0].op == OP_CHECK
                         || (cycle >= last_rmw[bank] + 4 && writeback_credits[bank] != 0))) begin
          request_t request;
          request = queue[bank].pop_front();
          req_valid[bank] <= 1'b1;
          req_op[bank*2 +: 2] <= request.op;
          req_set[bank*SET_BITS +: SET_BITS] <= request.line[SET_BITS-1:0];
          req_tag[bank*TAG_BITS +: TAG_BITS] <= request.line[LINE_BITS-1:SET_BITS];
          req_nibble[bank*NIBBLE_BITS +: NIBBLE_BITS] <= request.op == OP_CHECK ? request.nibble : 'x;
          req_color[bank*COLOR_BITS +: COLOR_BITS] <= request.op == OP_CHECK ? request.color : 'x;
          req_port[bank*PORT_BITS +: PORT_BITS] <= request.port;
          req_id[bank*ID_BITS +: ID_BITS] <= request.id;
          req_epoch[bank] <= request.epoch;
          req_mask[bank*MASK_BITS +: MASK_BITS] <= request.op == OP_BUMP ? request.mask : 'x;
          req_slot[bank*SLOT_BITS +: SLOT_BITS] <= request.op == OP_BUMP ? request.slot : 'x;
          wait_credits[bank]--;
          if (request.op == OP_CHECK) begin
            checks[int'(request.id)] = '{bank, cycle, request};
            sent_at[bank][cycle] = '{bank, cycle, request};
          end else begin
            bumps[int'(request.slot)] = '{bank, cycle, request};
            writeback_credits[bank]--;
            last_rmw[bank] = cycle;
          end
        end
      end
    end
  end

  // response monitor
  // Miss-response credits can be held back, so that check waiters keep
  // their miss entry alive.
  bit hold_miss_credits = 1'b0;
  int held_credits [B];

  initial begin
    for (int bank = 0; bank < B; bank++) held_credits[bank] = 0;
  end

  always @(posedge clk) begin
    miss_credit <= '0;
    if (!rst) begin
      for (int bank = 0; bank < B; bank++) begin
        wait_credits[bank] += int'(rsp_credit[bank*2 +: 2]);
        if (!hold_miss_credits && held_credits[bank] != 0 && !rsp_miss_valid[bank]) begin
          miss_credit[bank] <= 1'b1;
          held_credits[bank]--;
        end
        if (evt_miss[bank]) miss_events[bank]++;
        if (evt_read_error[bank]) read_errors[bank]++;
        if (evt_write_error[bank]) write_errors[bank]++;
        if (rsp_fill_req[bank]) begin
          fills_wanted[bank]++;
          fill_asked[bank].push_back(cycle);
        end

        // hits come exactly HIT_DELAY edges after the request
        if (sent_at[bank].exists(cycle - HIT_DELAY)) begin
          outstanding_t check;
          check = sent_at[bank][cycle - HIT_DELAY];
          sent_at[bank].delete(cycle - HIT_DELAY);
          if (rsp_hit_valid[bank]) begin
            hits[bank]++;
            if (check.request.expect_hit == 0) fail($sformatf("bank %0d check %0d hit, miss expected", bank, check.request.id));
            if (rsp_hit_revoke[bank] != check.request.expect_revoke) fail($sformatf("bank %0d check %0d hit revoke %0d", bank, check.request.id, rsp_hit_revoke[bank]));
            checks_on[address_of(bank, check.request.line)]--;
            checks.delete(int'(check.request.id));
          end else begin
            misses[bank]++;
            if (check.request.expect_hit == 1) fail($sformatf("bank %0d check %0d missed, hit expected", bank, check.request.id));
          end
        end else if (rsp_hit_valid[bank]) begin
          fail($sformatf("bank %0d hit with no check in its slot", bank));
        end

        if (rsp_miss_valid[bank]) begin
          int id;
          id = int'(rsp_miss_id[bank*ID_BITS +: ID_BITS]);
          if (hold_miss_credits) held_credits[bank]++;
          else miss_credit[bank] <= 1'b1;
          if (!checks.exists(id) || checks[id].bank != bank) begin
            fail($sformatf("bank %0d miss response for unknown check %0d", bank, id));
          end else begin
            if (rsp_miss_revoke[bank] != checks[id].request.expect_revoke) fail($sformatf("bank %0d check %0d miss revoke %0d", bank, id, rsp_miss_revoke[bank]));
            if (rsp_miss_port[bank*PORT_BITS +: PORT_BITS] != checks[id].request.port) fail("miss response port");
            if (rsp_miss_epoch[bank] != checks[id].request.epoch) fail("miss response epoch");
            checks_on[address_of(bank, checks[id].request.line)]--;
            checks.delete(id);
          end
        end

        if (rsp_done_valid[bank]) begin
          int slot;
          slot = int'(rsp_done_slot[bank*SLOT_BITS +: SLOT_BITS]);
          writeback_credits[bank]++;
          if (!bumps.exists(slot) || bumps[slot].bank != bank) begin
            fail($sformatf("bank %0d done for unknown slot %0d", bank, slot));
          end else begin
            if (rsp_done_error[bank] != bumps[slot].request.expect_error) fail($sformatf("bank %0d slot %0d done error %0d", bank, slot, rsp_done_error[bank]));
            bumps_on[address_of(bank, bumps[slot].request.line)]--;
            bumps.delete(slot);
          end
        end
      end
    end
  end

  // expected versions, kept per address
  logic [DATA_BITS-1:0] model [logic [ADDR_BITS-1:0]];

  function automatic logic [DATA_BITS-1:0] expected(input int bank, input logic [LINE_BITS-1:0] line);
    logic [ADDR_BITS-1:0] address;
    address = address_of(bank, line);
    if (model.exists(address)) return model[address];
    return stored(address);
  endfunction

  int next_id = 0;

  task automatic count_check(input int bank, input logic [LINE_BITS-1:0] line);
    if (!checks_on.exists(address_of(bank, line))) checks_on[address_of(bank, line)] = 0;
    checks_on[address_of(bank, line)]++;
  endtask

  task automatic check(input int bank, input logic [LINE_BITS-1:0] line, input int nibble, input bit match, input int expect_hit);
    request_t request;
    logic [3:0] version;
    version = version_of(expected(bank, line), nibble);
    request = '{default: '0};
    request.op = OP_CHECK;
    request.line = line;
    request.nibble = NIBBLE_BITS'(nibble);
    request.color = match ? version : version ^ 4'h5;
    request.port = PORT_BITS'(next_id);
    request.id = ID_BITS'(next_id);
    request.epoch = next_id[1];
    request.expect_hit = expect_hit;
    request.expect_revoke = !match;
    next_id = (next_id + 1) % 256;
    count_check(bank, line);
    queue[bank].push_back(request);
  endtask

  task automatic failed_check(input int bank, input logic [LINE_BITS-1:0] line, input int nibble);
    request_t request;
    request = '{default: '0};
    request.op = OP_CHECK;
    request.line = line;
    request.nibble = NIBBLE_BITS'(nibble);
    request.color = version_of(expected(bank, line), nibble);
    request.id = ID_BITS'(next_id);
    request.expect_hit = 0;
    request.expect_revoke = 1'b1;
    next_id = (next_id + 1) % 256;
    count_check(bank, line);
    queue[bank].push_back(request);
  endtask

  int next_slot = 0;

  function automatic bit slot_queued(input int slot);
    for (int bank = 0; bank < B; bank++) begin
      for (int index = 0; index < queue[bank].size(); index++) begin
        if (queue[bank][index].op == OP_BUMP && int'(queue[bank][index].slot) == slot) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic bump(input int bank, input logic [LINE_BITS-1:0] line, input logic [MASK_BITS-1:0] mask, input bit error);
    request_t request;
    logic [DATA_BITS-1:0] word;
    while (bumps.exists(next_slot) || slot_queued(next_slot)) next_slot = (next_slot + 1) % PENDING_ENTRIES;
    request = '{default: '0};
    request.op = OP_BUMP;
    request.line = line;
    request.mask = mask;
    request.slot = SLOT_BITS'(next_slot);
    request.expect_error = error;
    next_slot = (next_slot + 1) % PENDING_ENTRIES;
    if (!error) begin
      word = expected(bank, line);
      for (int granule = 0; granule < MASK_BITS; granule++) begin
        word[granule*4 +: 4] = word[granule*4 +: 4] + 4'(mask[granule]);
      end
      model[address_of(bank, line)] = word;
    end
    if (!bumps_on.exists(address_of(bank, line))) bumps_on[address_of(bank, line)] = 0;
    bumps_on[address_of(bank, line)]++;
    queue[bank].push_back(request);
  endtask

  task automatic settle(input string phase);
    int start;
    int quiet;
    start = cycle;
    quiet = 0;
    while (quiet < 40 && cycle < start + 3000) begin
      @(posedge clk);
      quiet++;
      if (checks.size() != 0 || bumps.size() != 0 || reads.size() != 0 || writes.size() != 0) quiet = 0;
      for (int bank = 0; bank < B; bank++) begin
        if (queue[bank].size() != 0 || fills_wanted[bank] != 0) quiet = 0;
      end
    end
    if (checks.size() != 0 || bumps.size() != 0) fail($sformatf("%s: %0d checks and %0d bumps unanswered", phase, checks.size(), bumps.size()));
    for (int bank = 0; bank < B; bank++) begin
      if (wait_credits[bank] != WAIT_CREDITS) fail($sformatf("%s: bank %0d has %0d waiting credits", phase, bank, wait_credits[bank]));
      if (writeback_credits[bank] != WRITEBACK_CREDITS) fail($sformatf("%s: bank %0d has %0d writeback credits", phase, bank, writeback_credits[bank]));
    end
    foreach (model[address]) begin
      if (stored(address) != model[address]) fail($sformatf("%s: memory at %h differs", phase, address));
    end
    $display("phase %s done at cycle %0d, errors so far %0d", phase, cycle, errors);
  endtask

  // random traffic
  // A word takes checks or bumps, never both at once, as the order
  // partition keeps checks away from granules that are being bumped.
  task automatic random_traffic(input string phase, input int steps, input int bump_percent,
                                input int first_tag, input int tags, input int sets, input bit errors);
    for (int bank = 0; bank < B; bank++) begin
      if (errors) read_fails[address_of(bank, line_of(first_tag, 20))] = 1'b1;
    end
    for (int step = 0; step < steps; step++) begin
      for (int bank = 0; bank < B; bank++) begin
        logic [LINE_BITS-1:0] line;
        logic [ADDR_BITS-1:0] address;
        int queued_bumps;
        bit failing;
        line = line_of(first_tag + $urandom % tags, 20 + $urandom % sets);
        address = address_of(bank, line);
        failing = read_fails.exists(address);
        queued_bumps = 0;
        for (int other = 0; other < B; other++) begin
          for (int index = 0; index < queue[other].size(); index++) if (queue[other][index].op == OP_BUMP) queued_bumps++;
        end
        if (queue[bank].size() < 3) begin
          if ($urandom % 100 < bump_percent) begin
            if ((!checks_on.exists(address) || checks_on[address] == 0) && bumps.size() + queued_bumps < PENDING_ENTRIES - 2) begin
              bump(bank, line, $urandom, failing);
            end
          end else if (!bumps_on.exists(address) || bumps_on[address] == 0) begin
            if (failing) begin
              failed_check(bank, line, $urandom % 32);
            end else begin
              check(bank, line, int'($urandom % 32), 1'($urandom % 2), -1);
            end
          end
        end
      end
      if (step % 100 == 0) fill_delay = $urandom % 12;
      @(posedge clk);
    end
    fill_delay = 0;
    settle(phase);
    read_fails.delete();
    $display("%s: hits %0d %0d, misses %0d %0d, fills %0d %0d, reads %0d, writes %0d, read errors %0d %0d",
             phase, hits[0], hits[B-1], misses[0], misses[B-1], fills_sent[0], fills_sent[B-1],
             read_count, write_count, read_errors[0], read_errors[B-1]);
  endtask

  function automatic logic [LINE_BITS-1:0] line_of(input int tag, input int set);
    return {TAG_BITS'(tag), SET_BITS'(set)};
  endfunction

  initial begin
    int reads_before;
    int fills_before;

    req_valid = '0;
    miss_credit = '0;
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(posedge clk);
    while (rsp_ready != '1) @(posedge clk);
    if (cycle < 8 + 256) fail("ready before the tags were cleared");

    // miss, fill, then hits
    check(0, line_of(5, 3), 7, 1, 0);
    settle("check miss");
    if (fills_sent[0] != 1) fail($sformatf("%0d fills after one miss", fills_sent[0]));
    if (miss_events[0] != 1) fail("evt_miss count");
    check(0, line_of(5, 3), 7, 0, 1);
    check(0, line_of(5, 3), 7, 1, 1);
    check(0, line_of(5, 3), 30, 1, 1);
    settle("check hit");

    // bump hit, seen by the next check
    bump(0, line_of(5, 3), 32'h8000_0081, 0);
    settle("bump hit");
    check(0, line_of(5, 3), 7, 1, 1);
    check(0, line_of(5, 3), 0, 1, 1);
    check(0, line_of(5, 3), 31, 0, 1);
    settle("check after bump");

    // bump miss, then the installed word
    bump(0, line_of(9, 3), 32'hf0f0_0f0f, 0);
    settle("bump miss");
    check(0, line_of(9, 3), 4, 1, 1);
    check(0, line_of(9, 3), 0, 1, 1);
    settle("check after bump miss");

    // misses to one word merge into one read
    reads_before = read_count;
    for (int nibble = 0; nibble < 6; nibble++) begin
      check(LAST, line_of(77, 200), nibble * 5, 1'(nibble % 2), 0);
    end
    settle("merged misses");
    if (read_count != reads_before + 1) fail($sformatf("%0d reads for one word", read_count - reads_before));

    // read error
    read_fails[address_of(LAST, line_of(12, 40))] = 1'b1;
    fills_before = fills_sent[LAST];
    failed_check(LAST, line_of(12, 40), 3);
    settle("read error check");
    bump(LAST, line_of(12, 40), 32'h0000_0001, 1);
    settle("read error bump");
    if (read_errors[LAST] != 2) fail($sformatf("%0d read error events", read_errors[LAST]));
    if (fills_sent[LAST] != fills_before) fail("a failed read asked for a fill");
    read_fails.delete(address_of(LAST, line_of(12, 40)));
    check(LAST, line_of(12, 40), 3, 1, 0);
    settle("after read error");

    // a failed entry meets a new waiter in the cycle it would free, and the
    // next miss may take that entry
    for (int offset = 0; offset < 7; offset++) begin
      logic [LINE_BITS-1:0] failing;
      failing = line_of(700 + offset, 90);
      read_fails[address_of(0, failing)] = 1'b1;
      failed_check(0, failing, 1);
      while (!read_returned.exists(address_of(0, failing))) @(negedge clk);
      repeat (offset) @(negedge clk);
      bump(0, failing, 32'h0000_0001, 1);
      @(negedge clk);
      check(0, line_of(720 + offset, 91), 2, 1, 0);
      settle($sformatf("failed entry release, offset %0d", offset));
      read_fails.delete(address_of(0, failing));
    end

    // write error
    write_fails[address_of(LAST, line_of(77, 200))] = 1'b1;
    bump(LAST, line_of(77, 200), 32'h0000_0010, 1);
    settle("write error");
    if (write_errors[LAST] != 1) fail("evt_write_error count");
    write_fails.delete(address_of(LAST, line_of(77, 200)));

    // more words than miss entries, so some waiters wait unattached
    reads_before = read_count;
    for (int index = 0; index < 12; index++) begin
      check(0, line_of(100 + index, 50 + index % 3), index, index % 3 != 0, 0);
    end
    check(0, line_of(100, 50), 9, 1, -1);
    check(0, line_of(111, 52), 9, 0, -1);
    settle("unattached waiters");
    if (read_count != reads_before + 12) fail($sformatf("%0d reads for 12 words", read_count - reads_before));

    // a bump that attaches while the fill is asked for spoils that fill
    fill_delay = 60;
    fills_before = fills_sent[0];
    check(0, line_of(300, 9), 2, 1, 0);
    while (queue[0].size() != 0 || checks.size() != 0) @(posedge clk);
    bump(0, line_of(300, 9), 32'h0000_0004, 0);
    settle("spoiled fill");
    fill_delay = 0;
    if (fills_sent[0] != fills_before + 2) fail($sformatf("%0d fills for a spoiled fill", fills_sent[0] - fills_before));
    check(0, line_of(300, 9), 2, 1, 1);
    settle("check after spoiled fill");

    // a miss on a word whose write is still out is served from the writeback buffer
    write_latency = 400;
    bump(0, line_of(5, 3), 32'h0000_0080, 0);
    repeat (20) @(posedge clk);
    check(0, line_of(21, 3), 0, 1, 0);
    repeat (40) @(posedge clk);
    check(0, line_of(22, 3), 0, 1, 0);
    repeat (40) @(posedge clk);
    reads_before = read_count;
    check(0, line_of(5, 3), 7, 1, 0);
    repeat (40) @(posedge clk);
    if (read_count != reads_before) fail("a word in the writeback buffer was read from memory");
    write_latency = 6;
    settle("writeback forward");

    // A bump hit changes a word whose installed entry is kept by waiting
    // checks. The word is then evicted and bumped again, and that bump must
    // not take the old data of the kept entry.
    hold_miss_credits = 1'b1;
    fills_before = fills_sent[0];
    for (int nibble = 0; nibble < 5; nibble++) check(0, line_of(900, 30), nibble, 1, 0);
    while (fills_sent[0] < fills_before + 1) @(posedge clk);
    repeat (12) @(posedge clk);
    bump(0, line_of(900, 30), 32'h0000_ff00, 0);
    repeat (30) @(posedge clk);
    check(0, line_of(901, 30), 0, 1, 0);
    check(0, line_of(902, 30), 0, 1, 0);
    while (fills_sent[0] < fills_before + 3) @(posedge clk);
    repeat (12) @(posedge clk);
    bump(0, line_of(900, 30), 32'h00ff_0000, 0);
    repeat (30) @(posedge clk);
    hold_miss_credits = 1'b0;
    settle("bump after the eviction of a kept entry");
    check(0, line_of(900, 30), 12, 1, -1);
    check(0, line_of(900, 30), 20, 1, -1);
    settle("check after the eviction of a kept entry");

    // random traffic on few sets, so that fills evict and misses merge
    random_traffic("random traffic", 1500, 25, 400, 7, 3, 0);
    random_traffic("random bumps and read errors", 2500, 60, 500, 5, 2, 1);
    random_traffic("one failing word among many", 3000, 20, 600, 12, 1, 1);

    // tag initialization again, on a new tag storage base
    @(negedge clk);
    tag_base = NEXT_TAG_BASE;
    init_start = 1'b1;
    @(negedge clk);
    init_start = 1'b0;
    @(posedge clk);
    @(posedge clk);
    if (rsp_ready != '0) fail("ready during tag initialization");
    while (rsp_ready != '1) @(posedge clk);
    check(0, line_of(5, 3), 7, 1, 0);
    settle("after init");

    // an invalid way is filled before the round-robin way is evicted
    check(0, line_of(800, 60), 1, 1, 0);
    settle("first word of a set");
    check(0, line_of(801, 61), 1, 1, 0);
    settle("word of another set");
    check(0, line_of(802, 60), 1, 1, 0);
    settle("second word of the set");
    check(0, line_of(800, 60), 1, 0, 1);
    check(0, line_of(802, 60), 1, 0, 1);
    settle("both ways of the set");

    if (errors == 0) begin
      $display("smoke: 1 passed, 0 failed");
      $display("BENCH PASS");
    end else begin
      $display("smoke: 0 passed, 1 failed");
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
