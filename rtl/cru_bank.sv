module cru_bank
  import cru_pkg::*;
#(
  localparam int LINE_BITS = TAG_BITS + SET_BITS,
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   init_start,

  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [SET_BITS-1:0]    req_set,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [NIBBLE_BITS-1:0] req_nibble,
  input  logic [COLOR_BITS-1:0]  req_color,
  input  logic [PORT_BITS-1:0]   req_port,
  input  logic [ID_BITS-1:0]     req_id,
  input  logic                   req_epoch,
  input  logic [MASK_BITS-1:0]   req_mask,
  input  logic [SLOT_BITS-1:0]   req_slot,

  output logic                   rsp_ready,
  output logic                   rsp_hit_valid,
  output logic                   rsp_hit_revoke,
  output logic [1:0]             rsp_credit,
  output logic                   rsp_miss_valid,
  output logic [PORT_BITS-1:0]   rsp_miss_port,
  output logic [ID_BITS-1:0]     rsp_miss_id,
  output logic                   rsp_miss_epoch,
  output logic                   rsp_miss_revoke,
  input  logic                   miss_credit,
  output logic                   rsp_done_valid,
  output logic [SLOT_BITS-1:0]   rsp_done_slot,
  output logic                   rsp_done_error,
  output logic                   rsp_fill_req,
  output logic                   evt_miss,
  output logic                   evt_read_error,
  output logic                   evt_write_error,

  output logic                   ar_valid,
  output logic [ENTRY_BITS-1:0]  ar_entry,
  output logic [LINE_BITS-1:0]   ar_line,
  input  logic                   ar_grant,
  input  logic                   r_valid,
  input  logic [ENTRY_BITS-1:0]  r_entry,
  input  logic [DATA_BITS-1:0]   r_data,
  input  logic                   r_error,
  output logic                   write_valid,
  output logic [LINE_BITS-1:0]   write_line,
  output logic [DATA_BITS-1:0]   write_data,
  input  logic                   write_grant,
  input  logic                   b_next,
  input  logic                   b_valid,
  input  logic                   b_error
);

  localparam int WAYS = 2;
  localparam int VERSION_BITS = COLOR_BITS;
  localparam int HALF_BITS = TAG_WORD_BITS / WAYS;
  localparam int VALID_BIT = HALF_BITS - 1;

  // write register
  logic [WAYS-1:0]          write_way;
  logic                     write_tag;
  logic                     write_bump;
  logic [SET_BITS-1:0]      write_set;
  logic [TAG_BITS-1:0]      write_line_tag;
  logic [SLOT_BITS-1:0]     write_slot;
  logic [DATA_BITS-1:0]     write_word;
  logic [TAG_WORD_BITS-1:0] write_tag_word;

  // miss buffer signals
  logic                     fill_write;
  logic [LINE_BITS-1:0]     fill_line;
  logic [DATA_BITS-1:0]     fill_data;
  logic                     resolved;
  logic                     miss_push_valid;
  logic [LINE_BITS-1:0]     miss_push_line;
  logic [DATA_BITS-1:0]     miss_push_data;
  logic [SLOT_BITS-1:0]     miss_push_slot;
  logic                     failed_valid;
  logic [SLOT_BITS-1:0]     failed_slot;
  logic [LINE_BITS-1:0]     forward_line;
  logic                     forward_hit;
  logic [DATA_BITS-1:0]     forward_data;
  logic [SLOT_BITS-1:0]     done_slot;

  // sram inputs (g+2)
  // A write slot never carries a request, so the write registers alone
  // select the address and the request pins see one multiplexer.
  logic                     request_read;
  logic [SET_BITS-1:0]      data_addr;
  logic [SET_BITS-1:0]      tag_addr;
  logic [DATA_BITS-1:0]     data_read [WAYS];
  logic [TAG_WORD_BITS-1:0] tag_read;

  assign request_read = req_valid && (req_op == OP_CHECK || req_op == OP_BUMP);
  assign data_addr = |write_way ? write_set : req_set;
  assign tag_addr = write_tag ? write_set : req_op == OP_FILL ? fill_line[SET_BITS-1:0] : req_set;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    cru_sram_256x128 u_data (
      .clk(clk),
      .enable(write_way[way] || request_read),
      .write(write_way[way]),
      .addr(data_addr),
      .write_data(write_word),
      .read_data(data_read[way])
    );
  end

  cru_sram_256x64 u_tag (
    .clk(clk),
    .enable(write_tag || req_valid),
    .write(write_tag),
    .addr(tag_addr),
    .write_data(write_tag_word),
    .read_data(tag_read)
  );

  // request stage
  logic                   stage_valid;
  logic [1:0]             stage_op;
  logic [SET_BITS-1:0]    stage_set;
  logic [TAG_BITS-1:0]    stage_tag;
  logic [NIBBLE_BITS-1:0] stage_nibble;
  logic [COLOR_BITS-1:0]  stage_color;
  logic [PORT_BITS-1:0]   stage_port;
  logic [ID_BITS-1:0]     stage_id;
  logic                   stage_epoch;
  logic [MASK_BITS-1:0]   stage_mask;
  logic [SLOT_BITS-1:0]   stage_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      stage_op <= OP_CHECK;
    end else begin
      stage_valid <= req_valid;
      stage_op <= req_op;
    end
  end

  always_ff @(posedge clk) begin
    stage_set <= req_set;
    stage_tag <= req_tag;
    stage_nibble <= req_nibble;
    stage_color <= req_color;
    stage_port <= req_port;
    stage_id <= req_id;
    stage_epoch <= req_epoch;
    stage_mask <= req_mask;
    stage_slot <= req_slot;
  end

  // tag compare and nibble select (g+3)
  logic [WAYS-1:0]         way_valid;
  logic [WAYS-1:0]         way_hit;
  logic [VERSION_BITS-1:0] way_version [WAYS];
  logic                    victim_next;
  logic                    victim;

  for (genvar way = 0; way < WAYS; way++) begin : g_compare
    assign way_valid[way] = tag_read[way*HALF_BITS + VALID_BIT];
    assign way_hit[way] = way_valid[way] && tag_read[way*HALF_BITS +: TAG_BITS] == stage_tag;
    assign way_version[way] = data_read[way][stage_nibble*VERSION_BITS +: VERSION_BITS];
  end

  assign victim = !way_valid[0] ? 1'b0 : !way_valid[1] ? 1'b1 : victim_next;

  // lookup register
  // Both words are registered and the hit way is selected after the
  // register, so that the tag compare does not drive a 128-bit select in the
  // SRAM read cycle. A fill registers the tag word in place of way 0.
  logic                    lookup_valid;
  logic [1:0]              lookup_op;
  logic                    lookup_hit;
  logic                    lookup_way;
  logic [VERSION_BITS-1:0] lookup_version;
  logic [DATA_BITS-1:0]    lookup_data [WAYS];
  logic [SET_BITS-1:0]     lookup_set;
  logic [TAG_BITS-1:0]     lookup_tag;
  logic [NIBBLE_BITS-1:0]  lookup_nibble;
  logic [COLOR_BITS-1:0]   lookup_color;
  logic [PORT_BITS-1:0]    lookup_port;
  logic [ID_BITS-1:0]      lookup_id;
  logic                    lookup_epoch;
  logic [MASK_BITS-1:0]    lookup_mask;
  logic [SLOT_BITS-1:0]    lookup_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      lookup_op <= OP_CHECK;
      lookup_hit <= 1'b0;
      lookup_way <= 1'b0;
    end else begin
      lookup_valid <= stage_valid;
      lookup_op <= stage_op;
      lookup_hit <= stage_valid && stage_op != OP_FILL && |way_hit;
      lookup_way <= stage_op == OP_FILL ? victim : way_hit[1];
    end
  end

  always_ff @(posedge clk) begin
    lookup_version <= way_hit[1] ? way_version[1] : way_version[0];
    if (stage_op == OP_FILL) begin
      lookup_data[0] <= DATA_BITS'(tag_read);
    end else begin
      lookup_data[0] <= data_read[0];
    end
    lookup_data[1] <= data_read[1];
    lookup_set <= stage_set;
    lookup_tag <= stage_tag;
    lookup_nibble <= stage_nibble;
    lookup_color <= stage_color;
    lookup_port <= stage_port;
    lookup_id <= stage_id;
    lookup_epoch <= stage_epoch;
    lookup_mask <= stage_mask;
    lookup_slot <= stage_slot;
  end

  // color compare and bump (g+4)
  logic                     check_hit;
  logic                     bump_hit;
  logic                     miss;
  logic                     fill_op;
  logic [DATA_BITS-1:0]     lookup_word;
  logic [TAG_WORD_BITS-1:0] lookup_tag_word;
  logic [DATA_BITS-1:0]     bumped_word;
  logic [HALF_BITS-1:0]     installed_half;
  logic [TAG_WORD_BITS-1:0] installed_tag_word;

  assign check_hit = lookup_valid && lookup_op == OP_CHECK && lookup_hit;
  assign bump_hit = lookup_valid && lookup_op == OP_BUMP && lookup_hit;
  assign miss = lookup_valid && (lookup_op == OP_CHECK || lookup_op == OP_BUMP) && !lookup_hit;
  assign fill_op = lookup_valid && lookup_op == OP_FILL;

  assign lookup_word = lookup_way ? lookup_data[1] : lookup_data[0];
  assign lookup_tag_word = lookup_data[0][TAG_WORD_BITS-1:0];

  cru_version_bump u_bump (
    .data(lookup_word),
    .mask(lookup_mask),
    .bumped(bumped_word)
  );

  assign installed_half = {1'b1, (HALF_BITS - 1 - TAG_BITS)'(0), fill_line[LINE_BITS-1:SET_BITS]};
  assign installed_tag_word = lookup_way ? {installed_half, lookup_tag_word[HALF_BITS-1:0]}
                                         : {lookup_tag_word[TAG_WORD_BITS-1:HALF_BITS], installed_half};

  // scheduled responses
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_hit_valid <= 1'b0;
      rsp_hit_revoke <= 1'b0;
      rsp_credit <= '0;
      evt_miss <= 1'b0;
    end else begin
      rsp_hit_valid <= check_hit;
      rsp_hit_revoke <= check_hit && lookup_version != lookup_color;
      rsp_credit <= 2'(check_hit || bump_hit) + 2'(resolved);
      evt_miss <= miss && lookup_op == OP_CHECK;
    end
  end

  // bump completions
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_done_valid <= 1'b0;
      rsp_done_slot <= '0;
      rsp_done_error <= 1'b0;
      evt_write_error <= 1'b0;
    end else begin
      rsp_done_valid <= b_valid || failed_valid;
      if (b_valid) begin
        rsp_done_slot <= done_slot;
        rsp_done_error <= b_error;
      end else if (failed_valid) begin
        rsp_done_slot <= failed_slot;
        rsp_done_error <= 1'b1;
      end
      evt_write_error <= b_valid && b_error;
    end
  end

  // write register and tag initialization
  logic                init_active;
  logic [SET_BITS-1:0] init_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_way <= '0;
      write_tag <= 1'b0;
      write_bump <= 1'b0;
      victim_next <= 1'b0;
      init_active <= 1'b1;
      init_set <= '0;
      rsp_ready <= 1'b0;
    end else begin
      write_way <= '0;
      write_tag <= 1'b0;
      write_bump <= 1'b0;
      if (bump_hit) begin
        write_way[lookup_way] <= 1'b1;
        write_bump <= 1'b1;
      end else if (fill_write) begin
        write_way[lookup_way] <= 1'b1;
        write_tag <= 1'b1;
        victim_next <= !lookup_way;
      end else if (init_active) begin
        write_tag <= 1'b1;
        init_set <= init_set + 1'b1;
        if (init_set == '1) begin
          init_active <= 1'b0;
        end
      end
      if (init_start) begin
        init_active <= 1'b1;
        init_set <= '0;
      end
      rsp_ready <= !init_active && !init_start;
    end
  end

  always_ff @(posedge clk) begin
    if (bump_hit) begin
      write_set <= lookup_set;
      write_line_tag <= lookup_tag;
      write_slot <= lookup_slot;
      write_word <= bumped_word;
    end else if (fill_write) begin
      write_set <= fill_line[SET_BITS-1:0];
      write_word <= fill_data;
      write_tag_word <= installed_tag_word;
    end else if (init_active) begin
      write_set <= init_set;
      write_tag_word <= '0;
    end
  end

  // miss buffer
  cru_miss_buffer u_miss (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .miss_valid(miss),
    .miss_bump(lookup_op == OP_BUMP),
    .miss_line({lookup_tag, lookup_set}),
    .miss_nibble(lookup_nibble),
    .miss_color(lookup_color),
    .miss_port(lookup_port),
    .miss_id(lookup_id),
    .miss_epoch(lookup_epoch),
    .miss_mask(lookup_mask),
    .miss_slot(lookup_slot),
    .push_busy(bump_hit),
    .done_busy(b_next),
    .miss_credit(miss_credit),
    .forward_line(forward_line),
    .forward_hit(forward_hit),
    .forward_data(forward_data),
    .ar_valid(ar_valid),
    .ar_entry(ar_entry),
    .ar_line(ar_line),
    .ar_grant(ar_grant),
    .r_valid(r_valid),
    .r_entry(r_entry),
    .r_data(r_data),
    .r_error(r_error),
    .fill_op(fill_op),
    .fill_write(fill_write),
    .fill_line(fill_line),
    .fill_data(fill_data),
    .fill_req(rsp_fill_req),
    .resolved(resolved),
    .push_valid(miss_push_valid),
    .push_line(miss_push_line),
    .push_data(miss_push_data),
    .push_slot(miss_push_slot),
    .failed_valid(failed_valid),
    .failed_slot(failed_slot),
    .rsp_miss_valid(rsp_miss_valid),
    .rsp_miss_port(rsp_miss_port),
    .rsp_miss_id(rsp_miss_id),
    .rsp_miss_epoch(rsp_miss_epoch),
    .rsp_miss_revoke(rsp_miss_revoke),
    .evt_read_error(evt_read_error)
  );

  // writeback buffer
  // A bump hit pushes from the write register at g+5. The miss buffer holds
  // back its own bumps in that cycle, so the buffer takes one push a cycle.
  cru_writeback_buffer u_writeback (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .push_valid(write_bump || miss_push_valid),
    .push_line(write_bump ? {write_line_tag, write_set} : miss_push_line),
    .push_data(write_bump ? write_word : miss_push_data),
    .push_slot(write_bump ? write_slot : miss_push_slot),
    .forward_line(forward_line),
    .forward_hit(forward_hit),
    .forward_data(forward_data),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_data(write_data),
    .write_grant(write_grant),
    .done_valid(b_valid),
    .done_slot(done_slot)
  );

endmodule
