module hazard_tb;

  localparam int RANDOM_REQUESTS = 3000;
  localparam int STREAM_REQUESTS = 300;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        whz_valid = 1'b0;
  logic        whz_ready;
  logic [39:0] whz_addr = '0;
  logic        whz_grant;
  logic        accept_enable = 1'b0;
  logic        head_valid;
  logic [33:0] head_line;
  logic        head_hold = 1'b0;

  cru_hazard_port dut (.*);

  always #5 clk = !clk;

  initial begin
    #5000000;
    $fatal(1, "time-out");
  end

  typedef struct {
    logic [33:0] line;
    longint      accepted;
  } request_t;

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

  // scoreboard: the head must be the oldest request, and each grant follows
  // the cycle in which the head was not held
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (whz_grant) begin
        if (granting.size() == 0) begin
          $error("cycle %0d: grant without a request", cycle);
          errors++;
        end else begin
          request_t request;
          request = granting.pop_front();
          if (strict_latency && cycle - request.accepted != 2) begin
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
      if (whz_valid && whz_ready) begin
        request_t request;
        request.line = whz_addr[39:6];
        request.accepted = cycle;
        waiting.push_back(request);
        accepted_count++;
      end
    end
  end

  // source and the hold from the match
  always @(posedge clk) begin
    #1;
    if (whz_valid && whz_ready) begin
      whz_valid = 1'b0;
      to_offer--;
    end
    if (!whz_valid && to_offer > 0 && $urandom_range(99) < offer_percent) begin
      whz_addr = {$urandom(), $urandom()};
      whz_valid = 1'b1;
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
    if (waiting.size() != 0 || granting.size() != 0) begin
      $error("%0d requests never granted", waiting.size() + granting.size());
      errors++;
    end
  endtask

  int ready_low;
  longint first_cycle;

  initial begin
    repeat (4) @(posedge clk);
    if (whz_ready !== 1'b0 || whz_grant !== 1'b0 || head_valid !== 1'b0) begin
      $error("port is not idle in reset");
      errors++;
    end
    #1;
    rst = 1'b0;
    accept_enable = 1'b1;

    // no holds: grant two cycles after the transfer, one a cycle
    strict_latency = 1'b1;
    first_cycle = cycle;
    ready_low = 0;
    fork
      run_requests(STREAM_REQUESTS, 100, 0);
      begin
        repeat (3) @(posedge clk);
        while (to_offer > 0) begin
          @(posedge clk);
          if (!whz_ready) ready_low++;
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

    // a held head blocks the port, which takes four requests
    hold_percent = 100;
    offer_percent = 100;
    to_offer = 10;
    repeat (20) @(posedge clk);
    if (whz_ready !== 1'b0 || waiting.size() != 4 || granted_count != accepted_count - 4) begin
      $error("held head: ready %b, %0d waiting", whz_ready, waiting.size());
      errors++;
    end
    hold_percent = 0;
    wait (to_offer == 0);
    repeat (10) @(posedge clk);
    if (waiting.size() != 0 || granting.size() != 0) begin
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
    waiting.delete();
    granting.delete();
    repeat (2) @(posedge clk);
    if (whz_ready !== 1'b0 || whz_grant !== 1'b0 || head_valid !== 1'b0) begin
      $error("reset: ready %b, grant %b, head valid %b", whz_ready, whz_grant, head_valid);
      errors++;
    end
    #1;
    rst = 1'b0;
    wait (to_offer == 0);
    hold_percent = 0;
    repeat (10) @(posedge clk);
    if (waiting.size() != 0 || granting.size() != 0) begin
      $error("requests lost after the reset");
      errors++;
    end

    #1;
    accept_enable = 1'b0;
    repeat (2) @(posedge clk);
    if (whz_ready !== 1'b0) begin
      $error("whz_ready stays high after accept_enable falls");
      errors++;
    end

    $display("hazard: %0d requests accepted, %0d granted, %0d errors", accepted_count, granted_count, errors);
    if (errors != 0) begin
      $fatal(1, "hazard port test failed");
    end
    $finish;
  end

endmodule
