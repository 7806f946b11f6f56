module cru_response_collect
  import cru_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic [PORTS-1:0]            record_sent,
  input  logic [PORTS-1:0]            record_keep,
  input  logic [PORTS*BANK_BITS-1:0]  record_bank,
  input  logic [PORTS*ID_BITS-1:0]    record_id,
  input  logic [PORTS-1:0]            record_epoch,

  input  logic [BANKS-1:0]            hit_valid,
  input  logic [BANKS-1:0]            hit_revoke,
  input  logic [BANKS-1:0]            miss_valid,
  input  logic [BANKS*PORT_BITS-1:0]  miss_port,
  input  logic [BANKS*ID_BITS-1:0]    miss_id,
  input  logic [BANKS-1:0]            miss_epoch,
  input  logic [BANKS-1:0]            miss_revoke,
  output logic [BANKS-1:0]            bank_miss_credit,

  output logic [PORTS-1:0]            chk_rsp_valid,
  output logic [PORTS*ID_BITS-1:0]    chk_rsp_id,
  output logic [PORTS-1:0]            chk_rsp_revoke,
  output logic [PORTS-1:0]            evt_check,
  output logic [PORTS-1:0]            evt_revoke,
  output logic [PORTS-1:0]            evt_unchecked,

  output logic [PORTS-1:0]            answer_valid,
  output logic [PORTS-1:0]            answer_epoch,
  output logic [PORTS-1:0]            skip,
  output logic                        idle
);

  // the lane output register is the first record stage; five more bring
  // a record to the port in the cycle of its bank's registered hit
  localparam int STAGES = 5;
  localparam int QUEUE_DEPTH = MISS_RESPONSE_CREDITS;
  localparam int EMPTY_BITS = $clog2(STAGES + 3);
  localparam int WAITING_BITS = $clog2(BANKS + 1);

  typedef struct packed {
    logic [PORT_BITS-1:0] port;
    logic [ID_BITS-1:0]   id;
    logic                 epoch;
    logic                 revoke;
  } miss_t;

  // record delay line
  logic [PORTS-1:0]           stage_sent [STAGES];
  logic [PORTS-1:0]           stage_keep [STAGES];
  logic [PORTS*BANK_BITS-1:0] stage_bank [STAGES];
  logic [PORTS*ID_BITS-1:0]   stage_id [STAGES];
  logic [PORTS-1:0]           stage_epoch [STAGES];

  // miss-response queues
  miss_t                 queue [BANKS][QUEUE_DEPTH];
  logic [1:0]            queue_count [BANKS];
  logic [BANKS-1:0]      queue_read;
  logic [BANKS-1:0]      queue_write;
  miss_t                 head [BANKS];
  logic [BANKS-1:0]      head_valid;
  logic [BANKS-1:0]      pop;

  // port selection
  logic [BANKS-1:0]          candidate [PORTS];
  logic [BANKS-1:0]          pick [PORTS];
  logic [PORTS-1:0]          hit;
  logic [PORTS-1:0]          scheduled;
  logic [PORTS-1:0]          miss_any;
  logic [EMPTY_BITS-1:0]     empty_slots [PORTS];
  logic [WAITING_BITS-1:0]   waiting [PORTS];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_sent[s] <= '0;
        stage_keep[s] <= '0;
      end
    end else begin
      stage_sent[0] <= record_sent;
      stage_keep[0] <= record_keep;
      for (int s = 1; s < STAGES; s++) begin
        stage_sent[s] <= stage_sent[s-1];
        stage_keep[s] <= stage_keep[s-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_bank[0] <= record_bank;
    stage_id[0] <= record_id;
    stage_epoch[0] <= record_epoch;
    for (int s = 1; s < STAGES; s++) begin
      stage_bank[s] <= stage_bank[s-1];
      stage_id[s] <= stage_id[s-1];
      stage_epoch[s] <= stage_epoch[s-1];
    end
  end

  // queues
  //
  // the pop is decided late, after the scheduled answer, so it moves only the
  // read pointer and the count, never the entries
  // assertion enable
  // The check starts once the local reset has been seen, because from a random
  // start state the reset copy in cru_order is loaded only after two edges.
  // Nothing else reads the flag, so synthesis removes it.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    miss_t arriving;

    assign arriving = '{
      port: miss_port[b*PORT_BITS +: PORT_BITS],
      id: miss_id[b*ID_BITS +: ID_BITS],
      epoch: miss_epoch[b],
      revoke: miss_revoke[b]
    };
    assign head_valid[b] = queue_count[b] != '0;
    assign head[b] = queue[b][queue_read[b]];

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_count[b] <= '0;
        queue_read[b] <= 1'b0;
        queue_write[b] <= 1'b0;
      end else begin
        queue_count[b] <= queue_count[b] - 2'(pop[b]) + 2'(miss_valid[b]);
        queue_read[b] <= queue_read[b] ^ pop[b];
        queue_write[b] <= queue_write[b] ^ miss_valid[b];
      end
    end

    always_ff @(posedge clk) begin
      if (miss_valid[b]) begin
        queue[b][queue_write[b]] <= arriving;
      end
    end

    // the first edge samples a reset register that is not loaded yet, so each
    // check waits for one cycle out of reset
    queue_has_room: assert property (@(posedge clk) disable iff (rst || !reset_seen)
      !rst |=> !(miss_valid[b]) || (queue_count[b] - 2'(pop[b]) < 2'(QUEUE_DEPTH)));
  end

  // each port takes the scheduled answer of its oldest record, else one
  // waiting miss response
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BANK_BITS-1:0] bank;
    miss_t chosen;

    assign bank = stage_bank[STAGES-1][p*BANK_BITS +: BANK_BITS];
    assign hit[p] = stage_sent[STAGES-1][p] && hit_valid[bank];
    assign scheduled[p] = hit[p] || stage_keep[STAGES-1][p];

    always_comb begin
      for (int b = 0; b < BANKS; b++) begin
        candidate[p][b] = head_valid[b] && head[b].port == PORT_BITS'(p);
      end
    end

    cru_round_robin #(
      .WIDTH(BANKS)
    ) u_miss_arbiter (
      .clk(clk),
      .rst(rst),
      .request(candidate[p]),
      .advance(!scheduled[p]),
      .grant(pick[p])
    );

    assign miss_any[p] = |candidate[p];

    always_comb begin
      chosen = '0;
      for (int b = 0; b < BANKS; b++) begin
        if (pick[p][b]) begin
          chosen = head[b];
        end
      end
    end

    // skip the lane while more miss responses wait than open slots are
    // already on their way to the port
    always_comb begin
      empty_slots[p] = EMPTY_BITS'(skip[p]);
      empty_slots[p] = empty_slots[p] + EMPTY_BITS'(!record_sent[p] && !record_keep[p]);
      for (int s = 0; s < STAGES; s++) begin
        empty_slots[p] = empty_slots[p] + EMPTY_BITS'(!stage_sent[s][p] && !stage_keep[s][p]);
      end
      waiting[p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        waiting[p] = waiting[p] + WAITING_BITS'(candidate[p][b]);
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        chk_rsp_valid[p] <= 1'b0;
        evt_check[p] <= 1'b0;
        evt_revoke[p] <= 1'b0;
        evt_unchecked[p] <= 1'b0;
        answer_valid[p] <= 1'b0;
        skip[p] <= 1'b0;
      end else begin
        chk_rsp_valid[p] <= scheduled[p] || miss_any[p];
        evt_check[p] <= scheduled[p] || miss_any[p];
        evt_revoke[p] <= hit[p] ? hit_revoke[bank] : !scheduled[p] && miss_any[p] && chosen.revoke;
        evt_unchecked[p] <= !hit[p] && stage_keep[STAGES-1][p];
        answer_valid[p] <= hit[p] || (!scheduled[p] && miss_any[p]);
        skip[p] <= 32'(waiting[p]) > 32'(empty_slots[p]);
      end
    end

    always_ff @(posedge clk) begin
      if (scheduled[p]) begin
        chk_rsp_id[p*ID_BITS +: ID_BITS] <= stage_id[STAGES-1][p*ID_BITS +: ID_BITS];
      end else if (miss_any[p]) begin
        chk_rsp_id[p*ID_BITS +: ID_BITS] <= chosen.id;
      end
      chk_rsp_revoke[p] <= hit[p] ? hit_revoke[bank] : !scheduled[p] && chosen.revoke;
      answer_epoch[p] <= hit[p] ? stage_epoch[STAGES-1][p] : chosen.epoch;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pop[b] = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        pop[b] = pop[b] | (pick[p][b] && !scheduled[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_miss_credit <= '0;
    end else begin
      bank_miss_credit <= pop;
    end
  end

  always_comb begin
    idle = !(|head_valid) && !(|miss_valid) && !(|record_sent) && !(|record_keep);
    for (int s = 0; s < STAGES; s++) begin
      idle = idle && !(|stage_sent[s]) && !(|stage_keep[s]);
    end
  end

endmodule
