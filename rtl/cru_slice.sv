module cru_slice
  import cru_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [1:0]                             slice_index,
  input  logic                                   scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0]           scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0]           scan_out,
  input  logic [GRANULE_BITS-1:0]                cfg_tag_base,
  input  logic                                   init_start,

  input  logic [BANKS_PER_SLICE-1:0]             req_valid,
  input  logic [BANKS_PER_SLICE*2-1:0]           req_op,
  input  logic [BANKS_PER_SLICE*SET_BITS-1:0]    req_set,
  input  logic [BANKS_PER_SLICE*TAG_BITS-1:0]    req_tag,
  input  logic [BANKS_PER_SLICE*NIBBLE_BITS-1:0] req_nibble,
  input  logic [BANKS_PER_SLICE*COLOR_BITS-1:0]  req_color,
  input  logic [BANKS_PER_SLICE*PORT_BITS-1:0]   req_port,
  input  logic [BANKS_PER_SLICE*ID_BITS-1:0]     req_id,
  input  logic [BANKS_PER_SLICE-1:0]             req_epoch,
  input  logic [BANKS_PER_SLICE*MASK_BITS-1:0]   req_mask,
  input  logic [BANKS_PER_SLICE*SLOT_BITS-1:0]   req_slot,

  output logic [BANKS_PER_SLICE-1:0]             rsp_ready,
  output logic [BANKS_PER_SLICE-1:0]             rsp_hit_valid,
  output logic [BANKS_PER_SLICE-1:0]             rsp_hit_revoke,
  output logic [BANKS_PER_SLICE*2-1:0]           rsp_credit,
  output logic [BANKS_PER_SLICE-1:0]             rsp_miss_valid,
  output logic [BANKS_PER_SLICE*PORT_BITS-1:0]   rsp_miss_port,
  output logic [BANKS_PER_SLICE*ID_BITS-1:0]     rsp_miss_id,
  output logic [BANKS_PER_SLICE-1:0]             rsp_miss_epoch,
  output logic [BANKS_PER_SLICE-1:0]             rsp_miss_revoke,
  input  logic [BANKS_PER_SLICE-1:0]             miss_credit,
  output logic [BANKS_PER_SLICE-1:0]             rsp_done_valid,
  output logic [BANKS_PER_SLICE*SLOT_BITS-1:0]   rsp_done_slot,
  output logic [BANKS_PER_SLICE-1:0]             rsp_done_error,
  output logic [BANKS_PER_SLICE-1:0]             rsp_fill_req,
  output logic [BANKS_PER_SLICE-1:0]             evt_miss,
  output logic [BANKS_PER_SLICE-1:0]             evt_read_error,
  output logic [BANKS_PER_SLICE-1:0]             evt_write_error,

  output logic                                   axi_awvalid,
  input  logic                                   axi_awready,
  output logic [AXI_WRITE_ID_BITS-1:0]           axi_awid,
  output logic [ADDR_BITS-1:0]                   axi_awaddr,
  output logic                                   axi_wvalid,
  input  logic                                   axi_wready,
  output logic [AXI_DATA_BITS-1:0]               axi_wdata,
  input  logic                                   axi_bvalid,
  output logic                                   axi_bready,
  input  logic [AXI_WRITE_ID_BITS-1:0]           axi_bid,
  input  logic [1:0]                             axi_bresp,
  output logic                                   axi_arvalid,
  input  logic                                   axi_arready,
  output logic [AXI_READ_ID_BITS-1:0]            axi_arid,
  output logic [ADDR_BITS-1:0]                   axi_araddr,
  input  logic                                   axi_rvalid,
  output logic                                   axi_rready,
  input  logic [AXI_READ_ID_BITS-1:0]            axi_rid,
  input  logic [AXI_DATA_BITS-1:0]               axi_rdata,
  input  logic [1:0]                             axi_rresp
);

  localparam int LINE_BITS = TAG_BITS + SET_BITS;
  localparam int ENTRY_BITS = $clog2(MISS_ENTRIES);

  // scan chains are stitched in layout
  assign scan_out = '0;

  // reset copies
  logic [BANKS_PER_SLICE-1:0] bank_rst;
  logic                       port_rst;

  always_ff @(posedge clk) begin
    bank_rst <= {BANKS_PER_SLICE{rst}};
    port_rst <= rst;
  end

  // configuration
  // The tag storage base and the slice number are static while traffic runs,
  // and their wires from the top are long, so they are registered on arrival
  // and only the copies are used.
  logic [GRANULE_BITS-1:0] tag_base;
  logic [1:0]              slice_number;

  always_ff @(posedge clk) begin
    tag_base <= cfg_tag_base;
    slice_number <= slice_index;
  end

  // banks
  logic [BANKS_PER_SLICE-1:0]            ar_valid;
  logic [BANKS_PER_SLICE*ENTRY_BITS-1:0] ar_entry;
  logic [BANKS_PER_SLICE*LINE_BITS-1:0]  ar_line;
  logic [BANKS_PER_SLICE-1:0]            ar_grant;
  logic [BANKS_PER_SLICE-1:0]            r_valid;
  logic [ENTRY_BITS-1:0]                 r_entry;
  logic [DATA_BITS-1:0]                  r_data;
  logic                                  r_error;
  logic [BANKS_PER_SLICE-1:0]            write_valid;
  logic [BANKS_PER_SLICE*LINE_BITS-1:0]  write_line;
  logic [BANKS_PER_SLICE*DATA_BITS-1:0]  write_data;
  logic [BANKS_PER_SLICE-1:0]            write_grant;
  logic [BANKS_PER_SLICE-1:0]            b_next;
  logic [BANKS_PER_SLICE-1:0]            b_valid;
  logic                                  b_error;

  for (genvar bank = 0; bank < BANKS_PER_SLICE; bank++) begin : g_bank
    cru_bank u_bank (
      .clk(clk),
      .rst(bank_rst[bank]),
      .scan_en(scan_en),
      .init_start(init_start),
      .req_valid(req_valid[bank]),
      .req_op(req_op[bank*2 +: 2]),
      .req_set(req_set[bank*SET_BITS +: SET_BITS]),
      .req_tag(req_tag[bank*TAG_BITS +: TAG_BITS]),
      .req_nibble(req_nibble[bank*NIBBLE_BITS +: NIBBLE_BITS]),
      .req_color(req_color[bank*COLOR_BITS +: COLOR_BITS]),
      .req_port(req_port[bank*PORT_BITS +: PORT_BITS]),
      .req_id(req_id[bank*ID_BITS +: ID_BITS]),
      .req_epoch(req_epoch[bank]),
      .req_mask(req_mask[bank*MASK_BITS +: MASK_BITS]),
      .req_slot(req_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .rsp_ready(rsp_ready[bank]),
      .rsp_hit_valid(rsp_hit_valid[bank]),
      .rsp_hit_revoke(rsp_hit_revoke[bank]),
      .rsp_credit(rsp_credit[bank*2 +: 2]),
      .rsp_miss_valid(rsp_miss_valid[bank]),
      .rsp_miss_port(rsp_miss_port[bank*PORT_BITS +: PORT_BITS]),
      .rsp_miss_id(rsp_miss_id[bank*ID_BITS +: ID_BITS]),
      .rsp_miss_epoch(rsp_miss_epoch[bank]),
      .rsp_miss_revoke(rsp_miss_revoke[bank]),
      .miss_credit(miss_credit[bank]),
      .rsp_done_valid(rsp_done_valid[bank]),
      .rsp_done_slot(rsp_done_slot[bank*SLOT_BITS +: SLOT_BITS]),
      .rsp_done_error(rsp_done_error[bank]),
      .rsp_fill_req(rsp_fill_req[bank]),
      .evt_miss(evt_miss[bank]),
      .evt_read_error(evt_read_error[bank]),
      .evt_write_error(evt_write_error[bank]),
      .ar_valid(ar_valid[bank]),
      .ar_entry(ar_entry[bank*ENTRY_BITS +: ENTRY_BITS]),
      .ar_line(ar_line[bank*LINE_BITS +: LINE_BITS]),
      .ar_grant(ar_grant[bank]),
      .r_valid(r_valid[bank]),
      .r_entry(r_entry),
      .r_data(r_data),
      .r_error(r_error),
      .write_valid(write_valid[bank]),
      .write_line(write_line[bank*LINE_BITS +: LINE_BITS]),
      .write_data(write_data[bank*DATA_BITS +: DATA_BITS]),
      .write_grant(write_grant[bank]),
      .b_next(b_next[bank]),
      .b_valid(b_valid[bank]),
      .b_error(b_error)
    );
  end

  // axi4 port
  cru_slice_axi u_axi (
    .clk(clk),
    .rst(port_rst),
    .scan_en(scan_en),
    .slice_index(slice_number),
    .cfg_tag_base(tag_base),
    .ar_valid(ar_valid),
    .ar_entry(ar_entry),
    .ar_line(ar_line),
    .ar_grant(ar_grant),
    .r_valid(r_valid),
    .r_entry(r_entry),
    .r_data(r_data),
    .r_error(r_error),
    .write_valid(write_valid),
    .write_line(write_line),
    .write_data(write_data),
    .write_grant(write_grant),
    .b_next(b_next),
    .b_valid(b_valid),
    .b_error(b_error),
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

endmodule
