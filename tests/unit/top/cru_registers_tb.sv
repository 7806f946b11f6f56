`timescale 1ps/1ps

module cru_registers_tb;
  import cru_pkg::*;

  localparam int PCLK_HALF_PS = 5000;
  localparam int APB_TIMEOUT = 64;

  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] CHECKS = 12'h020;
  localparam logic [11:0] ID = 12'h0FC;
  localparam int RW_REGISTERS = 8;
  localparam int COUNTERS = 8;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic                     psel = 1'b0;
  logic                     penable = 1'b0;
  logic                     pwrite = 1'b0;
  logic [APB_ADDR_BITS-1:0] paddr = '0;
  logic [APB_DATA_BITS-1:0] pwdata = '0;
  logic [APB_DATA_BITS-1:0] prdata;
  logic                     pready;
  logic                     pslverr;

  logic                     status_idle = 1'b0;
  logic [BANKS-1:0]         bank_ready = '0;
  logic [PORTS-1:0]         evt_check = '0;
  logic [PORTS-1:0]         evt_revoke = '0;
  logic [PORTS-1:0]         evt_unchecked = '0;
  logic [PORTS-1:0]         evt_hold = '0;
  logic                     evt_free_ack = 1'b0;
  logic [BANKS-1:0]         evt_miss = '0;
  logic [BANKS-1:0]         evt_read_error = '0;
  logic [BANKS-1:0]         evt_write_error = '0;

  logic                     rst;
  logic                     order_rst;
  logic [SLICES-1:0]        slice_rst;
  logic                     apb_rst;
  logic                     access_valid;
  logic                     access_write;
  logic [APB_ADDR_BITS-1:APB_ADDR_LSB] access_address;
  logic [APB_DATA_BITS-1:0] access_write_data;
  logic [APB_DATA_BITS-1:0] access_read_data;
  logic                     access_error;
  logic                     cfg_enable;
  logic [WORD_BITS-1:0]     cfg_region_base;
  logic [WORD_BITS-1:0]     cfg_region_limit;
  logic [GRANULE_BITS-1:0]  cfg_tag_base;
  logic                     init_start;

  // The clk period can be changed to show that the bridge does not depend on
  // the ratio of the clocks. The reset lengths follow the specification's
  // minimums for the clocks in use.
  int clk_half_ps = 357;
  int main_reset_ps;
  int apb_reset_ps;

  int errors = 0;
  int transfers = 0;
  int init_pulses = 0;
  int region_writes = 0;
  logic [31:0] expected [RW_REGISTERS];
  longint unsigned event_count [COUNTERS];

  cru_reset u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .rst(rst),
    .order_rst(order_rst),
    .slice_rst(slice_rst),
    .apb_rst(apb_rst)
  );

  cru_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(presetn),
    .apb_rst(apb_rst),
    .apb_psel(psel),
    .apb_penable(penable),
    .apb_pwrite(pwrite),
    .apb_paddr(paddr[APB_ADDR_BITS-1:APB_ADDR_LSB]),
    .apb_pwdata(pwdata),
    .apb_prdata(prdata),
    .apb_pready(pready),
    .apb_pslverr(pslverr),
    .clk(clk),
    .rst_n(rst_n),
    .rst(rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .access_error(access_error)
  );

  cru_config u_config (
    .clk(clk),
    .rst(rst),
    .access_valid(access_valid),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .status_idle(status_idle),
    .bank_ready(bank_ready),
    .evt_check(evt_check),
    .evt_revoke(evt_revoke),
    .evt_unchecked(evt_unchecked),
    .evt_hold(evt_hold),
    .evt_free_ack(evt_free_ack),
    .evt_miss(evt_miss),
    .evt_read_error(evt_read_error),
    .evt_write_error(evt_write_error),
    .cfg_enable(cfg_enable),
    .cfg_region_base(cfg_region_base),
    .cfg_region_limit(cfg_region_limit),
    .cfg_tag_base(cfg_tag_base),
    .init_start(init_start)
  );

  // clocks, pclk at a random phase to clk
  initial begin
    void'($value$plusargs("clk_half_ps=%d", clk_half_ps));
    main_reset_ps = (64 * clk_half_ps > 4 * PCLK_HALF_PS) ? 2 * 64 * clk_half_ps : 2 * 4 * PCLK_HALF_PS;
    apb_reset_ps = (clk_half_ps > PCLK_HALF_PS) ? 2 * 4 * clk_half_ps : 2 * 4 * PCLK_HALF_PS;
    forever #(clk_half_ps) clk = !clk;
  end

  initial begin
    #($urandom_range(2 * PCLK_HALF_PS - 1));
    forever #(PCLK_HALF_PS) pclk = !pclk;
  end

  // watchdog
  initial begin
    #(1_000_000_000);
    $error("watchdog: the bench did not finish");
    $finish;
  end

  // protocol monitors, and no unknown output once a reset has acted
  logic pready_before = 1'b0;
  logic apb_reset_acted = 1'b0;

  always @(posedge pclk) begin
    if (apb_rst) apb_reset_acted = 1'b1;
  end

  always @(negedge pclk) begin
    if (apb_reset_acted) check(!$isunknown({pready, pslverr}), "PREADY or PSLVERR unknown");
    if (apb_reset_acted && pready) check(!$isunknown(prdata), "PRDATA unknown");
    if (presetn && !apb_rst) begin
      check(!pready || (psel && penable), "PREADY outside an access phase");
      check(!(pready && pready_before), "PREADY high in two cycles running");
    end
    pready_before = pready;
  end

  // outputs count only once the reset has acted
  logic main_reset_acted = 1'b0;

  always @(posedge clk) begin
    if (rst) main_reset_acted = 1'b1;
    if (init_start && !rst && main_reset_acted) init_pulses++;
  end

  always @(negedge clk) begin
    if (main_reset_acted) begin
      check(!$isunknown({cfg_enable, cfg_region_base, cfg_region_limit, cfg_tag_base, init_start, access_valid}),
            "configuration output unknown");
    end
  end

  // register model
  function automatic int rw_index(input logic [11:0] address);
    return int'(address[4:2]);
  endfunction

  function automatic logic [11:0] rw_address(input int index);
    return 12'(index * 4);
  endfunction

  function automatic logic [31:0] rw_mask(input int index);
    case (index)
      0: return 32'h0000_0001;
      1: return 32'h0000_000C;
      2, 4: return 32'hFFFF_FE00;
      6: return 32'hFFFF_FFF0;
      default: return 32'h0000_00FF;
    endcase
  endfunction

  function automatic logic [31:0] status_value();
    return {28'b0, expected[1][3:2], &bank_ready, status_idle};
  endfunction

  task automatic check(input logic condition, input string message);
    if (!condition) begin
      $display("ERROR at %0t: %s", $time, message);
      errors++;
    end
  endtask

  // One APB transfer, driven after rising edges and sampled at falling ones.
  // The manager drops it when presetn falls, as a manager in the same reset
  // domain would.
  task automatic apb(input logic write, input logic [11:0] address, input logic [31:0] data,
                     output logic [31:0] read_data, output logic error, output logic completed, output int cycles);
    completed = 1'b0;
    error = 1'b0;
    read_data = '0;
    cycles = 0;
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    forever begin
      @(negedge pclk);
      cycles++;
      if (!presetn) begin
        psel <= 1'b0;
        penable <= 1'b0;
        return;
      end
      if (pready) break;
      if (cycles > APB_TIMEOUT) begin
        check(1'b0, $sformatf("APB access to 0x%03h stalled", address));
        psel <= 1'b0;
        penable <= 1'b0;
        return;
      end
    end
    completed = 1'b1;
    transfers++;
    read_data = prdata;
    error = pslverr;
    @(posedge pclk);
    psel <= 1'b0;
    penable <= 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic error_expected);
    logic [31:0] unused;
    logic error;
    logic completed;
    int cycles;
    apb(1'b1, address, data, unused, error, completed, cycles);
    check(completed && error == error_expected, $sformatf("write 0x%03h: completed %0d, PSLVERR %0d", address, completed, error));
    if (completed && !error && address < 12'h020) begin
      if (address == STATUS) expected[1] = expected[1] & ~(data & 32'h0000_000C);
      else expected[rw_index(address)] = data & rw_mask(rw_index(address));
      if (address >= 12'h008) region_writes++;
    end
  endtask

  task automatic read_register(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    apb(1'b0, address, '0, data, error, completed, cycles);
    check(completed && error == error_expected && data == value,
          $sformatf("read 0x%03h: 0x%08h PSLVERR %0d, expected 0x%08h PSLVERR %0d", address, data, error, value, error_expected));
  endtask

  task automatic check_registers();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      if (i == 1) read_register(STATUS, status_value(), 1'b0);
      else read_register(rw_address(i), expected[i], 1'b0);
    end
    check(cfg_enable == expected[0][0], "cfg_enable differs from CTRL");
    check(cfg_region_base == {expected[3][7:0], expected[2][31:9]}, "cfg_region_base differs from REGION_BASE");
    check(cfg_region_limit == {expected[5][7:0], expected[4][31:9]}, "cfg_region_limit differs from REGION_LIMIT");
    check(cfg_tag_base == {expected[7][7:0], expected[6][31:4]}, "cfg_tag_base differs from TAG_BASE");
  endtask

  task automatic clear_model();
    for (int i = 0; i < RW_REGISTERS; i++) expected[i] = '0;
    for (int i = 0; i < COUNTERS; i++) event_count[i] = 0;
  endtask

  task automatic load_pattern(input int seed);
    for (int i = 0; i < RW_REGISTERS; i++) begin
      if (i != 1) write_register(rw_address(i), 32'hA5C3_F00F ^ (32'(seed) * 32'h0101_0101) ^ 32'(i), 1'b0);
    end
    write_register(CTRL, 32'h1, 1'b0);
  endtask

  // Waits until both domains are out of reset and the bridge has seen it.
  task automatic settle();
    repeat (8) @(posedge pclk);
    repeat (8) @(posedge clk);
  endtask

  // events
  task automatic drive_events(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      evt_check <= PORTS'($urandom);
      evt_revoke <= PORTS'($urandom);
      evt_unchecked <= PORTS'($urandom);
      evt_hold <= PORTS'($urandom);
      evt_free_ack <= 1'($urandom);
      evt_miss <= BANKS'($urandom);
      evt_read_error <= BANKS'($urandom) & BANKS'($urandom) & BANKS'($urandom);
      evt_write_error <= BANKS'($urandom) & BANKS'($urandom) & BANKS'($urandom);
      #1;
      event_count[0] += $countones(evt_check);
      event_count[1] += $countones(evt_revoke);
      event_count[2] += $countones(evt_unchecked);
      event_count[3] += $countones(evt_miss);
      event_count[4] += $countones(evt_hold);
      event_count[5] += $countones(evt_free_ack);
      event_count[6] += $countones(evt_read_error);
      event_count[7] += $countones(evt_write_error);
      if (|evt_read_error) expected[1][2] = 1'b1;
      if (|evt_write_error) expected[1][3] = 1'b1;
    end
    @(posedge clk);
    evt_check <= '0;
    evt_revoke <= '0;
    evt_unchecked <= '0;
    evt_hold <= '0;
    evt_free_ack <= 1'b0;
    evt_miss <= '0;
    evt_read_error <= '0;
    evt_write_error <= '0;
    repeat (4) @(posedge clk);
  endtask

  task automatic check_counters();
    for (int i = 0; i < COUNTERS; i++) begin
      read_register(CHECKS + 12'(4 * i), 32'(event_count[i]), 1'b0);
    end
  endtask

  // resets
  task automatic main_reset(input int length_ps);
    rst_n = 1'b0;
    #(length_ps);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int length_ps);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'($urandom);
    paddr = APB_ADDR_BITS'($urandom);
    pwdata = $urandom;
    presetn = 1'b0;
    #(length_ps);
    presetn = 1'b1;
  endtask

  // tests
  task automatic test_registers();
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    read_register(ID, 32'h4352_5501, 1'b0);
    read_register(12'h0FF, 32'h4352_5501, 1'b0);
    check_registers();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      if (i != 1) write_register(rw_address(i), 32'hFFFF_FFFF, 1'b0);
    end
    check_registers();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      if (i != 1) write_register(rw_address(i), $urandom, 1'b0);
    end
    check_registers();

    // errors
    for (int i = 0; i < COUNTERS; i++) write_register(CHECKS + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
    write_register(ID, 32'h0, 1'b1);
    write_register(12'h040, 32'hFFFF_FFFF, 1'b1);
    read_register(12'h040, 32'h0, 1'b1);
    read_register(12'h0F8, 32'h0, 1'b1);
    read_register(12'h100, 32'h0, 1'b1);
    read_register(12'hFFC, 32'h0, 1'b1);
    check_registers();
    check_counters();

    // status inputs
    status_idle = 1'b1;
    bank_ready = '1;
    repeat (4) @(posedge clk);
    read_register(STATUS, status_value(), 1'b0);
    bank_ready[BANKS-1] = 1'b0;
    repeat (4) @(posedge clk);
    read_register(STATUS, status_value(), 1'b0);
    status_idle = 1'b0;
    bank_ready = '1;
    repeat (4) @(posedge clk);
    read_register(STATUS, status_value(), 1'b0);

    // back-to-back reads of different registers catch a stale response
    for (int i = 0; i < 16; i++) begin
      apb(1'b0, rw_address(i % RW_REGISTERS), '0, data, error, completed, cycles);
      if (i % RW_REGISTERS != 1) check(data == expected[i % RW_REGISTERS], "back-to-back read returned another register");
    end
  endtask

  task automatic test_counters();
    drive_events(300);
    check_counters();
    read_register(STATUS, status_value(), 1'b0);

    // an error in the cycle of its clear is kept
    write_register(STATUS, 32'hC, 1'b0);
    read_register(STATUS, status_value(), 1'b0);
    fork
      write_register(STATUS, 32'h4, 1'b0);
      begin
        do @(negedge clk); while (!u_apb_bridge.capture);
        evt_read_error[2] = 1'b1;
        @(negedge clk);
        evt_read_error[2] = 1'b0;
      end
    join
    expected[1][2] = 1'b1;
    event_count[6] += 1;
    read_register(STATUS, status_value(), 1'b0);
    write_register(STATUS, 32'h8, 1'b0);
    read_register(STATUS, status_value(), 1'b0);
    write_register(STATUS, 32'h4, 1'b0);
    read_register(STATUS, status_value(), 1'b0);
    check_counters();
  endtask

  task automatic test_init_start();
    int pulses_before;
    pulses_before = init_pulses;
    region_writes = 0;
    for (int i = 2; i < RW_REGISTERS; i++) write_register(rw_address(i), $urandom, 1'b0);
    write_register(CTRL, 32'h0, 1'b0);
    write_register(STATUS, 32'h0, 1'b0);
    write_register(CHECKS, 32'h0, 1'b1);
    repeat (4) @(posedge clk);
    check(init_pulses - pulses_before == region_writes, $sformatf("%0d init_start pulses for %0d region writes", init_pulses - pulses_before, region_writes));
  endtask

  // Every access made while the main domain is in reset ends with PSLVERR in
  // its first access-phase cycle, and no write lands.
  task automatic test_access_in_main_reset();
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    fork
      main_reset(main_reset_ps * 8);
      begin
        repeat (6) @(posedge pclk);
        for (int i = 0; i < 6; i++) begin
          apb(i % 2 == 0, rw_address(i), 32'hFFFF_FFFF, data, error, completed, cycles);
          check(completed && error && cycles == 1, $sformatf("access during a main reset: completed %0d, PSLVERR %0d, %0d cycles", completed, error, cycles));
        end
      end
    join
    clear_model();
    settle();
    check_registers();
    check_counters();
  endtask

  // A main reset of exactly the minimum length that starts in cycle k of a
  // transfer. The transfer must end, and every register must be cleared.
  task automatic test_main_reset_in_transfer(input int k, input logic write);
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    load_pattern(k);
    fork
      apb(write, rw_address(2 + k % 6), 32'h1234_5678, data, error, completed, cycles);
      begin
        repeat (k) @(posedge pclk);
        #($urandom_range(2 * PCLK_HALF_PS - 1));
        main_reset(main_reset_ps);
      end
    join
    check(completed, $sformatf("main reset in cycle %0d: the transfer did not end", k));
    clear_model();
    settle();
    check_registers();
  endtask

  // The first access after a main reset ends either with PSLVERR or as a
  // normal access.
  task automatic test_access_after_main_reset();
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    load_pattern(7);
    main_reset(main_reset_ps);
    clear_model();
    @(posedge pclk);
    apb(1'b1, CTRL, 32'h1, data, error, completed, cycles);
    check(completed, "first access after a main reset did not end");
    if (!error) expected[0] = 32'h1;
    apb(1'b0, ID, '0, data, error, completed, cycles);
    check(completed && (error || data == 32'h4352_5501), "second access after a main reset");
    settle();
    check_registers();
  endtask

  // presetn alone in cycle k of a write. The write may land or not, but no
  // other register may change.
  task automatic test_apb_reset_in_transfer(input int k);
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    int target;
    logic [31:0] value;
    logic [31:0] pattern [RW_REGISTERS];
    load_pattern(k + 16);
    target = 2 + k % 6;
    value = (k % 2 == 0) ? 32'h0 : 32'hFFFF_FFFF;
    pattern = expected;
    fork
      apb(1'b1, rw_address(target), value, data, error, completed, cycles);
      begin
        repeat (k) @(posedge pclk);
        #($urandom_range(2 * PCLK_HALF_PS - 1));
        apb_reset(apb_reset_ps);
      end
    join
    settle();
    for (int i = 0; i < RW_REGISTERS; i++) begin
      logic [31:0] actual;
      if (i == 1) continue;
      apb(1'b0, rw_address(i), '0, actual, error, completed, cycles);
      check(completed && !error, "read after an APB reset failed");
      if (i == target) begin
        check(actual == pattern[i] || actual == (value & rw_mask(i)), $sformatf("APB reset in cycle %0d: register %0d holds 0x%08h", k, i, actual));
        expected[i] = actual;
      end else begin
        check(actual == pattern[i], $sformatf("APB reset in cycle %0d: register %0d changed to 0x%08h", k, i, actual));
      end
    end
    check(cfg_enable == 1'b1, "APB reset changed the enable");
  endtask

  // The first access after an APB reset ends normally.
  task automatic test_access_after_apb_reset();
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    apb_reset(apb_reset_ps);
    @(posedge pclk);
    apb(1'b0, ID, '0, data, error, completed, cycles);
    check(completed && !error && data == 32'h4352_5501, "first access after an APB reset");
  endtask

  // Both resets at their minimum lengths together, in cycle k of a transfer.
  task automatic test_both_resets_in_transfer(input int k);
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    load_pattern(k + 32);
    fork
      apb(1'b1, CTRL, 32'h0, data, error, completed, cycles);
      begin
        repeat (k) @(posedge pclk);
        #($urandom_range(2 * PCLK_HALF_PS - 1));
        fork
          main_reset(main_reset_ps);
          begin
            #($urandom_range(2 * clk_half_ps));
            apb_reset(apb_reset_ps);
          end
        join
      end
    join
    clear_model();
    settle();
    check_registers();
    check_counters();
  endtask

  // A main reset shorter than its minimum, which the pclk side sees while its
  // request is still high. The clk side must not serve that request after its
  // own reset, since the pclk side answers it with PSLVERR.
  task automatic test_short_main_reset();
    logic [31:0] data;
    logic error;
    logic completed;
    int cycles;
    for (int k = 0; k < 4; k++) begin
      load_pattern(k + 48);
      fork
        apb(1'b1, rw_address(3), 32'hFFFF_FFFF, data, error, completed, cycles);
        begin
          @(posedge pclk);
          #($urandom_range(2 * clk_half_ps - 1));
          main_reset(3 * PCLK_HALF_PS);
        end
      join
      check(completed && error, "write cut by a short main reset did not end with PSLVERR");
      clear_model();
      settle();
      check_registers();
    end
  endtask

  initial begin
    int length;
    clear_model();

    // both resets at their minimum lengths from a random start
    fork
      main_reset(main_reset_ps);
      apb_reset(apb_reset_ps);
    join
    settle();
    check(init_pulses == 0, "init_start pulsed after reset");
    check_registers();
    check_counters();

    test_registers();
    test_counters();
    test_init_start();
    test_access_in_main_reset();
    for (int k = 0; k < 14; k++) test_main_reset_in_transfer(k, k % 2 == 0);
    test_access_after_main_reset();
    for (int k = 0; k < 14; k++) test_apb_reset_in_transfer(k);
    test_access_after_apb_reset();
    for (int k = 0; k < 14; k++) test_both_resets_in_transfer(k);
    if (2 * 4 * clk_half_ps < 3 * PCLK_HALF_PS) test_short_main_reset();

    // traffic again after all of it
    drive_events(50);
    check_counters();
    test_registers();

    $display("%0d APB transfers completed", transfers);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
