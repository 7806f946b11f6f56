module slice_107_miter
  import cru_pkg::*;
#(
  localparam int LINE_BITS = TAG_BITS + SET_BITS,
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   miss_valid,
  input  logic                   miss_bump,
  input  logic [LINE_BITS-1:0]   miss_line,
  input  logic [NIBBLE_BITS-1:0] miss_nibble,
  input  logic [COLOR_BITS-1:0]  miss_color,
  input  logic [PORT_BITS-1:0]   miss_port,
  input  logic [ID_BITS-1:0]     miss_id,
  input  logic                   miss_epoch,
  input  logic [MASK_BITS-1:0]   miss_mask,
  input  logic [SLOT_BITS-1:0]   miss_slot,
  input  logic                   push_busy,
  input  logic                   done_busy,
  input  logic                   miss_credit,
  input  logic                   forward_hit,
  input  logic [DATA_BITS-1:0]   forward_data,
  input  logic                   ar_grant,
  input  logic                   r_valid,
  input  logic [ENTRY_BITS-1:0]  r_entry,
  input  logic [DATA_BITS-1:0]   r_data,
  input  logic                   r_error,
  input  logic                   fill_op
);

  logic [LINE_BITS-1:0]  forward_line [2];
  logic                  ar_valid [2];
  logic [ENTRY_BITS-1:0] ar_entry [2];
  logic [LINE_BITS-1:0]  ar_line [2];
  logic                  fill_write [2];
  logic [LINE_BITS-1:0]  fill_line [2];
  logic [DATA_BITS-1:0]  fill_data [2];
  logic                  fill_req [2];
  logic                  resolved [2];
  logic                  push_valid [2];
  logic [LINE_BITS-1:0]  push_line [2];
  logic [DATA_BITS-1:0]  push_data [2];
  logic [SLOT_BITS-1:0]  push_slot [2];
  logic                  failed_valid [2];
  logic [SLOT_BITS-1:0]  failed_slot [2];
  logic                  rsp_miss_valid [2];
  logic [PORT_BITS-1:0]  rsp_miss_port [2];
  logic [ID_BITS-1:0]    rsp_miss_id [2];
  logic                  rsp_miss_epoch [2];
  logic                  rsp_miss_revoke [2];
  logic                  evt_read_error [2];

  cru_miss_buffer u_original (
    .clk, .rst, .scan_en, .miss_valid, .miss_bump, .miss_line, .miss_nibble, .miss_color, .miss_port,
    .miss_id, .miss_epoch, .miss_mask, .miss_slot, .push_busy, .done_busy, .miss_credit,
    .forward_line(forward_line[0]), .forward_hit, .forward_data,
    .ar_valid(ar_valid[0]), .ar_entry(ar_entry[0]), .ar_line(ar_line[0]), .ar_grant,
    .r_valid, .r_entry, .r_data, .r_error, .fill_op,
    .fill_write(fill_write[0]), .fill_line(fill_line[0]), .fill_data(fill_data[0]), .fill_req(fill_req[0]),
    .resolved(resolved[0]), .push_valid(push_valid[0]), .push_line(push_line[0]), .push_data(push_data[0]),
    .push_slot(push_slot[0]), .failed_valid(failed_valid[0]), .failed_slot(failed_slot[0]),
    .rsp_miss_valid(rsp_miss_valid[0]), .rsp_miss_port(rsp_miss_port[0]), .rsp_miss_id(rsp_miss_id[0]),
    .rsp_miss_epoch(rsp_miss_epoch[0]), .rsp_miss_revoke(rsp_miss_revoke[0]), .evt_read_error(evt_read_error[0]));

  cru_miss_buffer_mutant u_mutant (
    .clk, .rst, .scan_en, .miss_valid, .miss_bump, .miss_line, .miss_nibble, .miss_color, .miss_port,
    .miss_id, .miss_epoch, .miss_mask, .miss_slot, .push_busy, .done_busy, .miss_credit,
    .forward_line(forward_line[1]), .forward_hit, .forward_data,
    .ar_valid(ar_valid[1]), .ar_entry(ar_entry[1]), .ar_line(ar_line[1]), .ar_grant,
    .r_valid, .r_entry, .r_data, .r_error, .fill_op,
    .fill_write(fill_write[1]), .fill_line(fill_line[1]), .fill_data(fill_data[1]), .fill_req(fill_req[1]),
    .resolved(resolved[1]), .push_valid(push_valid[1]), .push_line(push_line[1]), .push_data(push_data[1]),
    .push_slot(push_slot[1]), .failed_valid(failed_valid[1]), .failed_slot(failed_slot[1]),
    .rsp_miss_valid(rsp_miss_valid[1]), .rsp_miss_port(rsp_miss_port[1]), .rsp_miss_id(rsp_miss_id[1]),
    .rsp_miss_epoch(rsp_miss_epoch[1]), .rsp_miss_revoke(rsp_miss_revoke[1]), .evt_read_error(evt_read_error[1]));

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (rst);
    assume (!scan_en);
    if (started) begin
      assert (forward_line[0] == forward_line[1]);
      assert (ar_valid[0] == ar_valid[1]);
      assert (ar_entry[0] == ar_entry[1]);
      assert (ar_line[0] == ar_line[1]);
      assert (fill_write[0] == fill_write[1]);
      assert (fill_line[0] == fill_line[1]);
      assert (fill_data[0] == fill_data[1]);
      assert (fill_req[0] == fill_req[1]);
      assert (resolved[0] == resolved[1]);
      assert (push_valid[0] == push_valid[1]);
      assert (push_line[0] == push_line[1]);
      assert (push_data[0] == push_data[1]);
      assert (push_slot[0] == push_slot[1]);
      assert (failed_valid[0] == failed_valid[1]);
      assert (failed_slot[0] == failed_slot[1]);
      assert (rsp_miss_valid[0] == rsp_miss_valid[1]);
      assert (rsp_miss_port[0] == rsp_miss_port[1]);
      assert (rsp_miss_id[0] == rsp_miss_id[1]);
      assert (rsp_miss_revoke[0] == rsp_miss_revoke[1]);
      assert (evt_read_error[0] == evt_read_error[1]);
`ifdef SAME_STATE
      // every register of the two buffers is equal, except the epoch of the
      // miss response
      assert (u_original.ar_entry == u_mutant.ar_entry);
      assert (u_original.ar_line == u_mutant.ar_line);
      assert (u_original.ar_valid == u_mutant.ar_valid);
      assert (u_original.credit_count == u_mutant.credit_count);
      assert (u_original.entry_error == u_mutant.entry_error);
      assert (u_original.entry_installed == u_mutant.entry_installed);
      assert (u_original.entry_loaded == u_mutant.entry_loaded);
      assert (u_original.entry_read == u_mutant.entry_read);
      assert (u_original.entry_valid == u_mutant.entry_valid);
      assert (u_original.evt_read_error == u_mutant.evt_read_error);
      assert (u_original.fill_count == u_mutant.fill_count);
      assert (u_original.fill_entry == u_mutant.fill_entry);
      assert (u_original.fill_line == u_mutant.fill_line);
      assert (u_original.fill_req == u_mutant.fill_req);
      assert (u_original.fill_spoiled == u_mutant.fill_spoiled);
      assert (u_original.fill_state == u_mutant.fill_state);
      assert (u_original.probe_entry == u_mutant.probe_entry);
      assert (u_original.probe_line == u_mutant.probe_line);
      assert (u_original.probe_valid == u_mutant.probe_valid);
      assert (u_original.resolve_bump == u_mutant.resolve_bump);
      assert (u_original.resolve_entry == u_mutant.resolve_entry);
      assert (u_original.resolve_payload == u_mutant.resolve_payload);
      assert (u_original.resolve_valid == u_mutant.resolve_valid);
      assert (u_original.rsp_miss_id == u_mutant.rsp_miss_id);
      assert (u_original.rsp_miss_port == u_mutant.rsp_miss_port);
      assert (u_original.rsp_miss_revoke == u_mutant.rsp_miss_revoke);
      assert (u_original.rsp_miss_valid == u_mutant.rsp_miss_valid);
      assert (u_original.unattached_index == u_mutant.unattached_index);
      assert (u_original.unattached_line == u_mutant.unattached_line);
      assert (u_original.unattached_picked == u_mutant.unattached_picked);
      assert (u_original.waiter_attached == u_mutant.waiter_attached);
      assert (u_original.waiter_before == u_mutant.waiter_before);
      assert (u_original.waiter_bump == u_mutant.waiter_bump);
      assert (u_original.waiter_valid == u_mutant.waiter_valid);
      for (int i = 0; i < WAIT_CREDITS; i++) begin
        assert (u_original.waiter_entry[i] == u_mutant.waiter_entry[i]);
        assert (u_original.waiter_line[i] == u_mutant.waiter_line[i]);
        assert (u_original.waiter_payload[i] == u_mutant.waiter_payload[i]);
      end
      for (int i = 0; i < MISS_ENTRIES; i++) begin
        assert (u_original.entry_line[i] == u_mutant.entry_line[i]);
        assert (u_original.entry_data[i] == u_mutant.entry_data[i]);
      end
`endif
`ifdef EVERY_CYCLE
      assert (rsp_miss_epoch[0] == rsp_miss_epoch[1]);
`else
      if (rsp_miss_valid[0]) assert (rsp_miss_epoch[0] == rsp_miss_epoch[1]);
`endif
    end
  end

endmodule
