module cru_slice_axi
  import cru_pkg::*;
#(
  localparam int LINE_BITS = TAG_BITS + SET_BITS,
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES)
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,
  input  logic [1:0]                            slice_index,
  input  logic [GRANULE_BITS-1:0]               cfg_tag_base,

  input  logic [BANKS_PER_SLICE-1:0]            ar_valid,
  input  logic [BANKS_PER_SLICE*ENTRY_BITS-1:0] ar_entry,
  input  logic [BANKS_PER_SLICE*LINE_BITS-1:0]  ar_line,
  output logic [BANKS_PER_SLICE-1:0]            ar_grant,
  output logic [BANKS_PER_SLICE-1:0]            r_valid,
  output logic [ENTRY_BITS-1:0]                 r_entry,
  output logic [DATA_BITS-1:0]                  r_data,
  output logic                                  r_error,
  input  logic [BANKS_PER_SLICE-1:0]            write_valid,
  input  logic [BANKS_PER_SLICE*LINE_BITS-1:0]  write_line,
  input  logic [BANKS_PER_SLICE*DATA_BITS-1:0]  write_data,
  output logic [BANKS_PER_SLICE-1:0]            write_grant,
  output logic [BANKS_PER_SLICE-1:0]            b_next,
  output logic [BANKS_PER_SLICE-1:0]            b_valid,
  output logic                                  b_error,

  output logic                                  axi_awvalid,
  input  logic                                  axi_awready,
  output logic [AXI_WRITE_ID_BITS-1:0]          axi_awid,
  output logic [ADDR_BITS-1:0]                  axi_awaddr,
  output logic                                  axi_wvalid,
  input  logic                                  axi_wready,
  output logic [AXI_DATA_BITS-1:0]              axi_wdata,
  input  logic                                  axi_bvalid,
  output logic                                  axi_bready,
  input  logic [AXI_WRITE_ID_BITS-1:0]          axi_bid,
  input  logic [1:0]                            axi_bresp,
  output logic                                  axi_arvalid,
  input  logic                                  axi_arready,
  output logic [AXI_READ_ID_BITS-1:0]           axi_arid,
  output logic [ADDR_BITS-1:0]                  axi_araddr,
  input  logic                                  axi_rvalid,
  output logic                                  axi_rready,
  input  logic [AXI_READ_ID_BITS-1:0]           axi_rid,
  input  logic [AXI_DATA_BITS-1:0]              axi_rdata,
  input  logic [1:0]                            axi_rresp
);

  localparam int BANK_BITS_IN_ID = AXI_BANK_BITS;
  localparam int OFFSET_BITS = ADDR_BITS - GRANULE_BITS;

  function automatic logic [BANKS_PER_SLICE-1:0] round_robin(
    input logic [BANKS_PER_SLICE-1:0]    requests,
    input logic [BANK_IN_SLICE_BITS-1:0] last
  );
    round_robin = '0;
    for (int step = 1; step <= BANKS_PER_SLICE; step++) begin
      for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
        if ((int'(last) + step) % BANKS_PER_SLICE == bank && round_robin == '0 && requests[bank]) begin
          round_robin[bank] = 1'b1;
        end
      end
    end
  endfunction

  function automatic logic [BANK_IN_SLICE_BITS-1:0] bank_number(input logic [BANKS_PER_SLICE-1:0] one_hot);
    bank_number = '0;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      bank_number = bank_number | ({BANK_IN_SLICE_BITS{one_hot[bank]}} & BANK_IN_SLICE_BITS'(bank));
    end
  endfunction

  // line * BANKS + bank in slice, added to the slice's base
  function automatic logic [ADDR_BITS-1:0] word_address(
    input logic [GRANULE_BITS-1:0]       base,
    input logic [BANK_IN_SLICE_BITS-1:0] bank,
    input logic [LINE_BITS-1:0]          line
  );
    logic [GRANULE_BITS-1:0] relative;
    relative = GRANULE_BITS'(line) * GRANULE_BITS'(BANKS) + GRANULE_BITS'(bank);
    word_address = {base + relative, OFFSET_BITS'(0)};
  endfunction

  // slice base
  // The tag storage base and the slice number are static while traffic
  // runs, so their sum is registered and the address adders see only the
  // line and the bank.
  logic [GRANULE_BITS-1:0] slice_base;

  always_ff @(posedge clk) begin
    slice_base <= cfg_tag_base + GRANULE_BITS'(slice_index) * GRANULE_BITS'(BANKS_PER_SLICE);
  end

  // word addresses of each bank
  // Every bank's address is summed beside the arbitration, so that only the
  // winner multiplexer lies between the adders and the address registers.
  logic [BANKS_PER_SLICE*ADDR_BITS-1:0] ar_address;
  logic [BANKS_PER_SLICE*ADDR_BITS-1:0] write_address;

  for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_address
    assign ar_address[bank*ADDR_BITS +: ADDR_BITS] =
        word_address(slice_base, BANK_IN_SLICE_BITS'(bank), ar_line[bank*LINE_BITS +: LINE_BITS]);
    assign write_address[bank*ADDR_BITS +: ADDR_BITS] =
        word_address(slice_base, BANK_IN_SLICE_BITS'(bank), write_line[bank*LINE_BITS +: LINE_BITS]);
  end

  // read address channel
  // A new address is loaded only into an empty channel register, so the
  // ready input feeds the valid flip-flops alone. One address every two
  // cycles is enough for the misses of two banks. Each valid output has a
  // twin register for the internal logic, so that the port net carries only
  // the port load.
  logic [BANKS_PER_SLICE-1:0]    ar_winner;
  logic [BANK_IN_SLICE_BITS-1:0] ar_bank;
  logic [BANK_IN_SLICE_BITS-1:0] ar_last;
  logic [ENTRY_BITS-1:0]         ar_winner_entry;
  logic [ADDR_BITS-1:0]          ar_winner_address;
  logic                          ar_load;
  logic                          ar_busy;

  assign ar_winner = round_robin(ar_valid, ar_last);
  assign ar_bank = bank_number(ar_winner);
  assign ar_load = !ar_busy && |ar_valid;
  assign ar_grant = ar_load ? ar_winner : '0;

  always_comb begin
    ar_winner_entry = '0;
    ar_winner_address = '0;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      ar_winner_entry = ar_winner_entry | ({ENTRY_BITS{ar_winner[bank]}} & ar_entry[bank*ENTRY_BITS +: ENTRY_BITS]);
      ar_winner_address = ar_winner_address | ({ADDR_BITS{ar_winner[bank]}} & ar_address[bank*ADDR_BITS +: ADDR_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_arvalid <= 1'b0;
      ar_busy <= 1'b0;
      axi_arid <= '0;
      ar_last <= BANK_IN_SLICE_BITS'(BANKS_PER_SLICE - 1);
    end else if (ar_load) begin
      axi_arvalid <= 1'b1;
      ar_busy <= 1'b1;
      axi_arid <= {BANK_BITS_IN_ID'(ar_bank), ar_winner_entry};
      ar_last <= ar_bank;
    end else if (ar_busy && axi_arready) begin
      axi_arvalid <= 1'b0;
      ar_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_load) begin
      axi_araddr <= ar_winner_address;
    end
  end

  // write address and data channels
  logic [BANKS_PER_SLICE-1:0]    write_winner;
  logic [BANK_IN_SLICE_BITS-1:0] write_bank;
  logic [BANK_IN_SLICE_BITS-1:0] write_last;
  logic [ADDR_BITS-1:0]          write_winner_address;
  logic [DATA_BITS-1:0]          write_winner_data;
  logic                          write_load;
  logic                          aw_busy;
  logic                          w_busy;

  assign write_winner = round_robin(write_valid, write_last);
  assign write_bank = bank_number(write_winner);
  assign write_load = !aw_busy && !w_busy && |write_valid;
  assign write_grant = write_load ? write_winner : '0;

  always_comb begin
    write_winner_address = '0;
    write_winner_data = '0;
    for (int bank = 0; bank < BANKS_PER_SLICE; bank++) begin
      write_winner_address = write_winner_address | ({ADDR_BITS{write_winner[bank]}} & write_address[bank*ADDR_BITS +: ADDR_BITS]);
      write_winner_data = write_winner_data | ({DATA_BITS{write_winner[bank]}} & write_data[bank*DATA_BITS +: DATA_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_awvalid <= 1'b0;
      axi_wvalid <= 1'b0;
      aw_busy <= 1'b0;
      w_busy <= 1'b0;
      axi_awid <= '0;
      write_last <= BANK_IN_SLICE_BITS'(BANKS_PER_SLICE - 1);
    end else if (write_load) begin
      axi_awvalid <= 1'b1;
      axi_wvalid <= 1'b1;
      aw_busy <= 1'b1;
      w_busy <= 1'b1;
      axi_awid <= AXI_WRITE_ID_BITS'(write_bank);
      write_last <= write_bank;
    end else begin
      if (aw_busy && axi_awready) begin
        axi_awvalid <= 1'b0;
        aw_busy <= 1'b0;
      end
      if (w_busy && axi_wready) begin
        axi_wvalid <= 1'b0;
        w_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_load) begin
      axi_awaddr <= write_winner_address;
      axi_wdata <= write_winner_data;
    end
  end

  // read data channel
  // Every bank takes a read response in the cycle after it arrives, so
  // ready is held high outside reset. The response registers load only on a
  // transfer, so that an unknown bus before reset never reaches them.
  logic                        r_open;
  logic                        r_take;
  logic                        r_gated_clk;
  logic                        r_stage_valid;
  logic [AXI_READ_ID_BITS-1:0] r_stage_id;
  logic [1:0]                  r_stage_resp;

  assign r_take = axi_rvalid && r_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_rready <= 1'b0;
      r_open <= 1'b0;
      r_stage_valid <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      r_open <= 1'b1;
      r_stage_valid <= r_take;
    end
  end

  cru_clock_gate u_read_gate (
    .clk(clk),
    .enable(r_take),
    .test_enable(scan_en),
    .gated_clk(r_gated_clk)
  );

  always_ff @(posedge r_gated_clk) begin
    r_stage_id <= axi_rid;
    r_stage_resp <= axi_rresp;
    r_data <= axi_rdata;
  end

  for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_read
    assign r_valid[bank] = r_stage_valid && r_stage_id[AXI_READ_ID_BITS-1:ENTRY_BITS] == BANK_BITS_IN_ID'(bank);
  end

  assign r_entry = r_stage_id[ENTRY_BITS-1:0];
  assign r_error = r_stage_resp != 2'b00;

  // write response channel
  // A response passes two registers. The first tells the bank one cycle
  // ahead, so that it can keep a failed-read bump completion out of the
  // cycle in which the response completes its bump.
  logic                       b_open;
  logic                       b_take;
  logic                       b_first_valid;
  logic [BANK_BITS_IN_ID-1:0] b_first_bank;
  logic [1:0]                 b_first_resp;
  logic                       b_second_valid;
  logic [BANK_BITS_IN_ID-1:0] b_second_bank;
  logic [1:0]                 b_second_resp;

  assign b_take = axi_bvalid && b_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      axi_bready <= 1'b0;
      b_open <= 1'b0;
      b_first_valid <= 1'b0;
      b_second_valid <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      b_open <= 1'b1;
      b_first_valid <= b_take;
      b_second_valid <= b_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (b_take) begin
      b_first_bank <= BANK_BITS_IN_ID'(axi_bid);
      b_first_resp <= axi_bresp;
    end
    if (b_first_valid) begin
      b_second_bank <= b_first_bank;
      b_second_resp <= b_first_resp;
    end
  end

  for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_response
    assign b_next[bank] = b_first_valid && b_first_bank == BANK_BITS_IN_ID'(bank);
    assign b_valid[bank] = b_second_valid && b_second_bank == BANK_BITS_IN_ID'(bank);
  end

  assign b_error = b_second_resp != 2'b00;

endmodule
