module cru_axi_memory #(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,
  input  logic         awvalid,
  output logic         awready,
  input  logic         awid,
  input  logic [39:0]  awaddr,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  output logic         bvalid,
  input  logic         bready,
  output logic         bid,
  output logic [1:0]   bresp,
  input  logic         arvalid,
  output logic         arready,
  input  logic [3:0]   arid,
  input  logic [39:0]  araddr,
  output logic         rvalid,
  input  logic         rready,
  output logic [3:0]   rid,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  input  logic         judge
);

  import cru_model_pkg::*;

  typedef struct {
    logic [3:0] id;
    longint unsigned word_address;
    logic [127:0] data;
    longint due;
  } transaction_t;

  transaction_t write_addresses[$];
  logic [127:0] write_data[$];
  transaction_t writes[$];
  transaction_t reads[$];
  transaction_t read_now;
  transaction_t write_now;
  bit read_busy;
  bit write_busy;

  // last cycle's requests, for the valid/ready rules
  logic aw_waiting;
  logic w_waiting;
  logic ar_waiting;
  logic [40:0] aw_held;
  logic [127:0] w_held;
  logic [43:0] ar_held;

  function automatic int latency(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom_range(high - low));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic bit held_word(longint unsigned word_address);
    return model.read_hold_until.exists(word_address) && model.read_hold_until[word_address] > cycle;
  endfunction

  function automatic bit id_free_before(ref transaction_t list[$], int index);
    for (int i = 0; i < index; i++)
      if (list[i].id == list[index].id) return 0;
    return 1;
  endfunction

  // a slice may only address its own banks' words
  function automatic void check_address(string channel, logic bank, logic [39:0] address);
    longint unsigned word_address;
    longint unsigned word;
    word_address = longint'(address[39:4]);
    word = word_address - model.tag_base;
    if (address[3:0] != 0) model.fail($sformatf("slice %0d %s address 'h%0h is not 16-byte aligned", SLICE, channel, address));
    if ((word & 7) != longint'({SLICE[1:0], bank}))
      model.fail($sformatf("slice %0d %s for bank %0d addresses word 'h%0h, which belongs to global bank %0d", SLICE, channel, bank, word + model.region_base, word & 7));
  endfunction

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    read_busy = 0;
    write_busy = 0;
    aw_waiting = 0;
    w_waiting = 0;
    ar_waiting = 0;
    aw_held = '0;
    w_held = '0;
    ar_held = '0;
  end

  // handshakes
  always @(posedge clk) begin
    if (!rst_n) begin
      write_addresses.delete();
      write_data.delete();
      writes.delete();
      reads.delete();
      read_busy = 0;
      write_busy = 0;
      aw_waiting = 0;
      w_waiting = 0;
      ar_waiting = 0;
    end else if (judge) begin
      if (aw_waiting && (!awvalid || {awid, awaddr} != aw_held))
        model.fail($sformatf("slice %0d AW request changed before AWREADY", SLICE));
      if (w_waiting && (!wvalid || wdata != w_held))
        model.fail($sformatf("slice %0d W data changed before WREADY", SLICE));
      if (ar_waiting && (!arvalid || {arid, araddr} != ar_held))
        model.fail($sformatf("slice %0d AR request changed before ARREADY", SLICE));
      aw_waiting = awvalid && !awready;
      w_waiting = wvalid && !wready;
      ar_waiting = arvalid && !arready;
      aw_held = {awid, awaddr};
      w_held = wdata;
      ar_held = {arid, araddr};

      if (awvalid && awready) begin
        transaction_t request;
        check_address("write", awid, awaddr);
        request.id = {3'b000, awid};
        request.word_address = longint'(awaddr[39:4]);
        request.data = '0;
        request.due = 0;
        model.memory_write_address(SLICE, request.word_address);
        model.watched_write_address(request.word_address);
        write_addresses.push_back(request);
      end
      if (wvalid && wready) write_data.push_back(wdata);
      while (write_addresses.size() > 0 && write_data.size() > 0) begin
        transaction_t request;
        request = write_addresses.pop_front();
        request.data = write_data.pop_front();
        request.due = cycle + latency(model.write_latency_min, model.write_latency_max);
        writes.push_back(request);
      end
      if (arvalid && arready) begin
        transaction_t request;
        check_address("read", arid[3], araddr);
        model.memory_read_address(SLICE, longint'(araddr[39:4]));
        model.watched_read_address(longint'(araddr[39:4]), arid);
        request.id = arid;
        request.word_address = longint'(araddr[39:4]);
        request.data = '0;
        if (model.read_latency_word.exists(request.word_address))
          request.due = cycle + model.read_latency_word[request.word_address];
        else
          request.due = cycle + latency(model.read_latency_min, model.read_latency_max);
        reads.push_back(request);
        begin
          int same_bank;
          same_bank = 0;
          foreach (reads[i]) same_bank += int'(reads[i].id[3] == arid[3]);
          if (same_bank > model.read_peak[SLICE * 2 + int'(arid[3])]) model.read_peak[SLICE * 2 + int'(arid[3])] = same_bank;
        end
      end

      if (bvalid && bready) begin
        model.memory_write_done(SLICE, write_now.word_address, write_now.data, bresp);
        write_busy = 0;
      end
      if (rvalid && rready) begin
        model.memory_read_done(SLICE, read_now.word_address, rresp);
        model.watched_read_data(read_now.word_address);
        read_busy = 0;
      end
    end
  end

  // responses, in any order between IDs and in order within one
  always @(negedge clk) begin
    if (!rst_n) begin
      awready <= 0;
      wready <= 0;
      arready <= 0;
      if (model.ready_in_reset) begin
        awready <= chance(model.ready_percent);
        wready <= chance(model.ready_percent);
        arready <= chance(model.ready_percent);
      end
      bvalid <= 0;
      rvalid <= 0;
    end else begin
      awready <= chance(model.ready_percent);
      wready <= chance(model.ready_percent);
      arready <= chance(model.ready_percent);

      if (!write_busy) begin
        int eligible[$];
        eligible.delete();
        for (int i = 0; i < writes.size(); i++)
          if (writes[i].due <= cycle && id_free_before(writes, i)) eligible.push_back(i);
        bvalid <= 0;
        if (eligible.size() > 0 && !model.responses_held && !chance(model.valid_delay_percent)) begin
          int pick;
          pick = eligible[$urandom_range(eligible.size() - 1)];
          write_now = writes[pick];
          writes.delete(pick);
          write_busy = 1;
          bvalid <= 1;
          bid <= write_now.id[0];
          bresp <= model.memory_write_response(write_now.word_address);
        end
      end

      if (!read_busy) begin
        int eligible[$];
        eligible.delete();
        for (int i = 0; i < reads.size(); i++)
          if (reads[i].due <= cycle && id_free_before(reads, i) && !held_word(reads[i].word_address)) eligible.push_back(i);
        rvalid <= 0;
        if (eligible.size() > 0 && !model.responses_held && !chance(model.valid_delay_percent)) begin
          int pick;
          logic [1:0] response;
          pick = eligible[$urandom_range(eligible.size() - 1)];
          read_now = reads[pick];
          reads.delete(pick);
          read_busy = 1;
          response = model.memory_read_response(read_now.word_address);
          rvalid <= 1;
          rid <= read_now.id;
          rresp <= response;
          rdata <= (response == RESP_OKAY) ? model.dram_word(read_now.word_address) : {4{$urandom()}};
        end
      end
    end
  end

endmodule
