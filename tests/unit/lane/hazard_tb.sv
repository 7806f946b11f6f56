module hazard_tb;

  localparam int RANDOM_REQUESTS = 3000;
  localparam int STREAM_REQUESTS = 300;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        pin_valid = 1'b0;
  logic        pin_ready;
  logic [39:0] pin_addr = '0;
  logic        pin_grant;
  logic        whz_valid;
  logic        whz_ready;
  logic [39:0] whz_addr;
  logic        whz_grant;
  logic        accept_enable = 1'b0;
  logic        head_valid;
  logic [33:0] head_line;
  logic        head_hold = 1'b0;
  logic [1:0]  reset_delay = 2'b11;
  logic        port_rst;

  // the top's edge registers, and the port's reset two cycles after the top's
  always @(posedge clk) begin
    reset_delay <= {reset_delay[0], rst};
    if (rst) begin
      whz_valid <= 1'b0;
      pin_ready <= 1'b0;
      pin_grant <= 1'b0;
    end else begin
      whz_valid <= pin_valid && pin_ready;
      pin_ready <= whz_ready;
      pin_grant <= whz_grant;
    end
    whz_addr <= pin_addr;
  end

  assign port_rst = reset_delay[1];

  cru_hazard_port dut (
    .clk(clk),
    .rst(port_rst),
    .whz_valid(whz_valid),
    .whz_ready(whz_ready),
    .whz_addr(whz_addr),
    .whz_grant(whz_grant),
    .accept_enable(accept_enable),
    .head_valid(head_valid),
    .head_line(head_line),
    .head_hold(head_hold)
  );

  always #5 clk = !clk;

  initial begin
    #5000000;
    $fatal(1, "time-out");
  end

  typedef struct {
    logic [33:0] line;
    longint      accepted;
  } request_t;

  request_t arriving [$];
  request_t waiting [$];
  request_t granting [$];
  longint   cycle = 0;
  int       errors = 0;
  int       accepted_count = 0;
  int       granted_count = 0;
  int       hold_percent = 0;
  int       offer_percent = 100;
  int       to_offer = 0;
  bit       strict_latency = 1'b0;

  // scoreboard: every request transferred at the pins reaches the port, the
  // head must be the oldest request, and each grant at the pins follows the
  // cycle in which the head was not held by two cycles
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && !port_rst) begin
      if (pin_grant) begin
        if (granting.size() == 0) begin
          $error("cycle %0d: grant without a request", cycle);
          errors++;
        end else begin
          request_t request;
          request = granting.pop_front();
          if (strict_latency && cycle - request.accepted != 4) begin
            $error("request of cycle %0d granted in cycle %0d", request.accepted, cycle);
            errors++;
          end
          granted_count++;
        end
      end
      if (head_valid !== (waiting.size() != 0)) begin
        $error("cycle %0d: head_valid %b with %0d requests waiting", cycle, head_valid, waiting.size());
        errors++;
      end
      if (head_valid && !head_hold) begin
        if (waiting.size() == 0 || head_line !== waiting[0].line) begin
          $error("cycle %0d: head %h is not the oldest request", cycle, head_line);
          errors++;
        end else begin
          granting.push_back(waiting.pop_front());
        end
      end
      if (whz_valid) begin
        if (arriving.size() == 0 || arriving[0].line !== whz_addr[39:6]) begin
          $error("cycle %0d: request %h reaches the port out of order", cycle, whz_addr[39:6]);
          errors++;
        end else begin
          waiting.push_back(arriving.pop_front());
        end
      end
      if (pin_valid && pin_ready) begin
        request_t request;
        request.line = pin_addr[39:6];
        request.accepted = cycle;
        arriving.push_back(request);
        accepted_count++;
      end
    end
  end

  // source and the hold from the match
  always @(posedge clk) begin
    #1;
    if (pin_valid && pin_ready) begin
      pin_valid = 1'b0;
      to_offer--;
    end
    if (!pin_valid && to_offer > 0 && $urandom_range(99) < offer_percent) begin
      pin_addr = {$urandom(), $urandom()};
      pin_valid = 1'b1;
    end
    head_hold = ($urandom_range(99) < hold_percent);
  end

  task automatic run_requests(int count, int offer, int hold);
    offer_percent = offer;
    hold_percent = hold;
    to_offer = count;
    wait (to_offer == 0);
    hold_percent = 0;
    repeat (10) @(posedge clk);
    if (outstanding() != 0) begin
      $error("%0d requests never granted", outstanding());
      errors++;
    end
  endtask

  function automatic int outstanding();
    return arriving.size() + waiting.size() + granting.size();
  endfunction

  int ready_low;
  longint first_cycle;

  initial begin
    repeat (4) @(posedge clk);
    if (pin_ready !== 1'b0 || pin_grant !== 1'b0 || whz_ready !== 1'b0 || head_valid !== 1'b0) begin
      $error("port is not idle in reset");
      errors++;
    end
    #1;
    rst = 1'b0;
    accept_enable = 1'b1;

    // no holds: grant four cycles after the transfer at the pins, one a cycle
    strict_latency = 1'b1;
    first_cycle = cycle;
    ready_low = 0;
    fork
      run_requests(STREAM_REQUESTS, 100, 0);
      begin
        do @(posedge clk); while (!pin_ready);
        while (to_offer > 0) begin
          @(posedge clk);
          if (!pin_ready) ready_low++;
        end
      end
    join
    strict_latency = 1'b0;
    if (ready_low != 0) begin
      $error("ready low in %0d cycles of a stream without holds", ready_low);
      errors++;
    end

    // random holds
    run_requests(RANDOM_REQUESTS / 2, 60, 50);
    run_requests(RANDOM_REQUESTS / 2, 100, 90);

    // a held head blocks the port, which takes five requests
    hold_percent = 100;
    offer_percent = 100;
    to_offer = 10;
    repeat (20) @(posedge clk);
    if (pin_ready !== 1'b0 || waiting.size() != 5 || arriving.size() != 0 || granted_count != accepted_count - 5) begin
      $error("held head: ready %b, %0d waiting", pin_ready, waiting.size());
      errors++;
    end
    hold_percent = 0;
    wait (to_offer == 0);
    repeat (10) @(posedge clk);
    if (outstanding() != 0) begin
      $error("requests lost after the held head");
      errors++;
    end

    // reset in mid-traffic drops the queued requests
    hold_percent = 30;
    offer_percent = 100;
    to_offer = 200;
    repeat (20) @(posedge clk);
    #1;
    rst = 1'b1;
    @(posedge clk);
    #1;
    arriving.delete();
    waiting.delete();
    granting.delete();
    repeat (2) @(posedge clk);
    #1;
    if (pin_ready !== 1'b0 || pin_grant !== 1'b0 || whz_grant !== 1'b0 || head_valid !== 1'b0) begin
      $error("reset: ready %b, grant %b, head valid %b", pin_ready, pin_grant, head_valid);
      errors++;
    end
    rst = 1'b0;
    wait (to_offer == 0);
    hold_percent = 0;
    repeat (10) @(posedge clk);
    if (outstanding() != 0) begin
      $error("requests lost after the reset");
      errors++;
    end

    #1;
    accept_enable = 1'b0;
    repeat (3) @(posedge clk);
    if (pin_ready !== 1'b0) begin
      $error("ready stays high at the pins after accept_enable falls");
      errors++;
    end

    $display("hazard: %0d requests accepted, %0d granted, %0d errors", accepted_count, granted_count, errors);
    if (errors != 0) begin
      $fatal(1, "hazard port test failed");
    end
    $finish;
  end

endmodule
