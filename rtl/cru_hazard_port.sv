module cru_hazard_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        whz_valid,
  output logic        whz_ready,
  input  logic [39:0] whz_addr,
  output logic        whz_grant,
  input  logic        accept_enable,
  output logic        head_valid,
  output logic [33:0] head_line,
  input  logic        head_hold
);

  localparam int QUEUE_DEPTH = 4;

  logic       arrival;
  logic       head_load;
  logic [2:0] queue_count;
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic       queue_pop;
  logic       queue_fill;
  logic [33:0] queue_line [QUEUE_DEPTH];
  logic [33:0] queue_head;

  // whz_valid comes from the top's edge register and is set only for a
  // request that was transferred at the pins, so it is never refused here.
  assign arrival = whz_valid;

  // head register
  // head_hold comes late from the pending match, so it loads only the head,
  // the grant and the queue pointers
  assign head_load = !head_valid || !head_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      whz_grant <= 1'b0;
    end else begin
      whz_grant <= head_valid && !head_hold;
      if (head_load) begin
        head_valid <= (queue_count != 3'd0) || arrival;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_line <= (queue_count != 3'd0) ? queue_head : whz_addr[39:6];
    end
  end

  // requests behind the head
  always_comb begin
    case (queue_read)
      2'd0: queue_head = queue_line[0];
      2'd1: queue_head = queue_line[1];
      2'd2: queue_head = queue_line[2];
      default: queue_head = queue_line[3];
    endcase
  end

  assign queue_pop = head_load && (queue_count != 3'd0);
  assign queue_fill = arrival && !(head_load && (queue_count == 3'd0));

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_count <= 3'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      queue_count <= queue_count + 3'(queue_fill) - 3'(queue_pop);
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      if (queue_fill) begin
        queue_write <= queue_write + 2'd1;
      end
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (arrival && queue_write == 2'(i)) begin
        queue_line[i] <= whz_addr[39:6];
      end
    end
  end

  // port ready
  // Ready is set only while at most one request is held, because up to four
  // more can arrive once it is decided: ready passes the top's register on
  // its way out, and each request the top's register on its way in.
  logic [2:0] occupancy;

  assign occupancy = 3'(head_valid) + queue_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      whz_ready <= 1'b0;
    end else begin
      whz_ready <= accept_enable && (occupancy <= 3'd1);
    end
  end

  // assertion enable
  // The checks start once the local reset has been seen, because from a random
  // start state the reset copy in cru_order is loaded only after two edges.
  // Nothing else reads the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && reset_seen) begin
      no_lost_request: assert (!arrival || head_load || queue_count != 3'(QUEUE_DEPTH));
      queue_bounded: assert (queue_count <= 3'(QUEUE_DEPTH));
      head_first: assert (head_valid || queue_count == 3'd0);
    end
  end

endmodule
