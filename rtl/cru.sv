module cru
  import cru_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           pclk,
  input  logic                           presetn,
  input  logic                           scan_en,
  input  logic [SCAN_CHAINS-1:0]         scan_in,
  output logic [SCAN_CHAINS-1:0]         scan_out,

  input  logic                           chk0_valid,
  output logic                           chk0_ready,
  input  logic [CAP_BITS-1:0]            chk0_cap,
  input  logic                           chk0_tag,
  input  logic [ID_BITS-1:0]             chk0_id,
  output logic                           chk0_rsp_valid,
  output logic [ID_BITS-1:0]             chk0_rsp_id,
  output logic                           chk0_rsp_revoke,

  input  logic                           chk1_valid,
  output logic                           chk1_ready,
  input  logic [CAP_BITS-1:0]            chk1_cap,
  input  logic                           chk1_tag,
  input  logic [ID_BITS-1:0]             chk1_id,
  output logic                           chk1_rsp_valid,
  output logic [ID_BITS-1:0]             chk1_rsp_id,
  output logic                           chk1_rsp_revoke,

  input  logic                           chk2_valid,
  output logic                           chk2_ready,
  input  logic [CAP_BITS-1:0]            chk2_cap,
  input  logic                           chk2_tag,
  input  logic [ID_BITS-1:0]             chk2_id,
  output logic                           chk2_rsp_valid,
  output logic [ID_BITS-1:0]             chk2_rsp_id,
  output logic                           chk2_rsp_revoke,

  input  logic                           chk3_valid,
  output logic                           chk3_ready,
  input  logic [CAP_BITS-1:0]            chk3_cap,
  input  logic                           chk3_tag,
  input  logic [ID_BITS-1:0]             chk3_id,
  output logic                           chk3_rsp_valid,
  output logic [ID_BITS-1:0]             chk3_rsp_id,
  output logic                           chk3_rsp_revoke,

  input  logic                           chk4_valid,
  output logic                           chk4_ready,
  input  logic [CAP_BITS-1:0]            chk4_cap,
  input  logic                           chk4_tag,
  input  logic [ID_BITS-1:0]             chk4_id,
  output logic                           chk4_rsp_valid,
  output logic [ID_BITS-1:0]             chk4_rsp_id,
  output logic                           chk4_rsp_revoke,

  input  logic                           chk5_valid,
  output logic                           chk5_ready,
  input  logic [CAP_BITS-1:0]            chk5_cap,
  input  logic                           chk5_tag,
  input  logic [ID_BITS-1:0]             chk5_id,
  output logic                           chk5_rsp_valid,
  output logic [ID_BITS-1:0]             chk5_rsp_id,
  output logic                           chk5_rsp_revoke,

  input  logic                           chk6_valid,
  output logic                           chk6_ready,
  input  logic [CAP_BITS-1:0]            chk6_cap,
  input  logic                           chk6_tag,
  input  logic [ID_BITS-1:0]             chk6_id,
  output logic                           chk6_rsp_valid,
  output logic [ID_BITS-1:0]             chk6_rsp_id,
  output logic                           chk6_rsp_revoke,

  input  logic                           chk7_valid,
  output logic                           chk7_ready,
  input  logic [CAP_BITS-1:0]            chk7_cap,
  input  logic                           chk7_tag,
  input  logic [ID_BITS-1:0]             chk7_id,
  output logic                           chk7_rsp_valid,
  output logic [ID_BITS-1:0]             chk7_rsp_id,
  output logic                           chk7_rsp_revoke,

  input  logic                           free_valid,
  output logic                           free_ready,
  input  logic [ADDR_BITS-1:0]           free_base,
  input  logic [ADDR_BITS-1:0]           free_len,
  input  logic [ID_BITS-1:0]             free_id,
  output logic                           free_ack_valid,
  output logic [ID_BITS-1:0]             free_ack_id,
  output logic                           free_ack_error,

  input  logic                           whz0_valid,
  output logic                           whz0_ready,
  input  logic [ADDR_BITS-1:0]           whz0_addr,
  output logic                           whz0_grant,

  input  logic                           whz1_valid,
  output logic                           whz1_ready,
  input  logic [ADDR_BITS-1:0]           whz1_addr,
  output logic                           whz1_grant,

  output logic                           axi0_awvalid,
  input  logic                           axi0_awready,
  output logic [AXI_WRITE_ID_BITS-1:0]   axi0_awid,
  output logic [ADDR_BITS-1:0]           axi0_awaddr,
  output logic                           axi0_wvalid,
  input  logic                           axi0_wready,
  output logic [AXI_DATA_BITS-1:0]       axi0_wdata,
  input  logic                           axi0_bvalid,
  output logic                           axi0_bready,
  input  logic [AXI_WRITE_ID_BITS-1:0]   axi0_bid,
  input  logic [2-1:0]                   axi0_bresp,
  output logic                           axi0_arvalid,
  input  logic                           axi0_arready,
  output logic [AXI_READ_ID_BITS-1:0]    axi0_arid,
  output logic [ADDR_BITS-1:0]           axi0_araddr,
  input  logic                           axi0_rvalid,
  output logic                           axi0_rready,
  input  logic [AXI_READ_ID_BITS-1:0]    axi0_rid,
  input  logic [AXI_DATA_BITS-1:0]       axi0_rdata,
  input  logic [2-1:0]                   axi0_rresp,

  output logic                           axi1_awvalid,
  input  logic                           axi1_awready,
  output logic [AXI_WRITE_ID_BITS-1:0]   axi1_awid,
  output logic [ADDR_BITS-1:0]           axi1_awaddr,
  output logic                           axi1_wvalid,
  input  logic                           axi1_wready,
  output logic [AXI_DATA_BITS-1:0]       axi1_wdata,
  input  logic                           axi1_bvalid,
  output logic                           axi1_bready,
  input  logic [AXI_WRITE_ID_BITS-1:0]   axi1_bid,
  input  logic [2-1:0]                   axi1_bresp,
  output logic                           axi1_arvalid,
  input  logic                           axi1_arready,
  output logic [AXI_READ_ID_BITS-1:0]    axi1_arid,
  output logic [ADDR_BITS-1:0]           axi1_araddr,
  input  logic                           axi1_rvalid,
  output logic                           axi1_rready,
  input  logic [AXI_READ_ID_BITS-1:0]    axi1_rid,
  input  logic [AXI_DATA_BITS-1:0]       axi1_rdata,
  input  logic [2-1:0]                   axi1_rresp,

  output logic                           axi2_awvalid,
  input  logic                           axi2_awready,
  output logic [AXI_WRITE_ID_BITS-1:0]   axi2_awid,
  output logic [ADDR_BITS-1:0]           axi2_awaddr,
  output logic                           axi2_wvalid,
  input  logic                           axi2_wready,
  output logic [AXI_DATA_BITS-1:0]       axi2_wdata,
  input  logic                           axi2_bvalid,
  output logic                           axi2_bready,
  input  logic [AXI_WRITE_ID_BITS-1:0]   axi2_bid,
  input  logic [2-1:0]                   axi2_bresp,
  output logic                           axi2_arvalid,
  input  logic                           axi2_arready,
  output logic [AXI_READ_ID_BITS-1:0]    axi2_arid,
  output logic [ADDR_BITS-1:0]           axi2_araddr,
  input  logic                           axi2_rvalid,
  output logic                           axi2_rready,
  input  logic [AXI_READ_ID_BITS-1:0]    axi2_rid,
  input  logic [AXI_DATA_BITS-1:0]       axi2_rdata,
  input  logic [2-1:0]                   axi2_rresp,

  output logic                           axi3_awvalid,
  input  logic                           axi3_awready,
  output logic [AXI_WRITE_ID_BITS-1:0]   axi3_awid,
  output logic [ADDR_BITS-1:0]           axi3_awaddr,
  output logic                           axi3_wvalid,
  input  logic                           axi3_wready,
  output logic [AXI_DATA_BITS-1:0]       axi3_wdata,
  input  logic                           axi3_bvalid,
  output logic                           axi3_bready,
  input  logic [AXI_WRITE_ID_BITS-1:0]   axi3_bid,
  input  logic [2-1:0]                   axi3_bresp,
  output logic                           axi3_arvalid,
  input  logic                           axi3_arready,
  output logic [AXI_READ_ID_BITS-1:0]    axi3_arid,
  output logic [ADDR_BITS-1:0]           axi3_araddr,
  input  logic                           axi3_rvalid,
  output logic                           axi3_rready,
  input  logic [AXI_READ_ID_BITS-1:0]    axi3_rid,
  input  logic [AXI_DATA_BITS-1:0]       axi3_rdata,
  input  logic [2-1:0]                   axi3_rresp,

  input  logic                           apb_psel,
  input  logic                           apb_penable,
  input  logic                           apb_pwrite,
  input  logic [APB_ADDR_BITS-1:APB_ADDR_LSB] apb_paddr,
  input  logic [APB_DATA_BITS-1:0]       apb_pwdata,
  output logic [APB_DATA_BITS-1:0]       apb_prdata,
  output logic                           apb_pready,
  output logic                           apb_pslverr
);

  localparam int SLICE_SCAN_BASE = TOP_SCAN_CHAINS + ORDER_SCAN_CHAINS;

  logic                           rst;
  logic                           order_rst;
  logic [SLICES-1:0]              slice_rst;
  logic                           apb_rst;

  logic                           cfg_enable;
  logic [WORD_BITS-1:0]           cfg_region_base;
  logic [WORD_BITS-1:0]           cfg_region_limit;
  logic [GRANULE_BITS-1:0]        cfg_tag_base;
  logic                           init_start;
  logic                           status_idle;

  logic                           order_enable;
  logic [WORD_BITS-1:0]           order_region_base;
  logic [WORD_BITS-1:0]           order_region_limit;
  logic [GRANULE_BITS-1:0]        slice_tag_base [SLICES];

  logic [HAZARD_PORTS-1:0]        hazard_valid;
  logic [HAZARD_PORTS-1:0]        hazard_ready;
  logic [HAZARD_PORTS*ADDR_BITS-1:0] hazard_addr;
  logic [HAZARD_PORTS-1:0]        hazard_grant;

  logic                           access_valid;
  logic                           access_write;
  logic [APB_ADDR_BITS-1:APB_ADDR_LSB] access_address;
  logic [APB_DATA_BITS-1:0]       access_write_data;
  logic [APB_DATA_BITS-1:0]       access_read_data;
  logic                           access_error;

  logic [PORTS-1:0]               lane_valid;
  logic [PORTS*SET_BITS-1:0]      lane_set;
  logic [PORTS*TAG_BITS-1:0]      lane_tag;
  logic [PORTS*NIBBLE_BITS-1:0]   lane_nibble;
  logic [PORTS*COLOR_BITS-1:0]    lane_color;
  logic [PORTS*ID_BITS-1:0]       lane_id;
  logic [PORTS-1:0]               lane_epoch;
  logic [SET_BITS-1:0]            seq_set;
  logic [TAG_BITS-1:0]            seq_tag;
  logic [MASK_BITS-1:0]           seq_mask;
  logic [SLOT_BITS-1:0]           seq_slot;
  logic [BANKS-1:0]               grant_valid;
  logic [BANKS*SOURCE_BITS-1:0]   grant_source;

  logic [BANKS-1:0]               req_valid;
  logic [BANKS*2-1:0]             req_op;
  logic [BANKS*SET_BITS-1:0]      req_set;
  logic [BANKS*TAG_BITS-1:0]      req_tag;
  logic [BANKS*NIBBLE_BITS-1:0]   req_nibble;
  logic [BANKS*COLOR_BITS-1:0]    req_color;
  logic [BANKS*PORT_BITS-1:0]     req_port;
  logic [BANKS*ID_BITS-1:0]       req_id;
  logic [BANKS-1:0]               req_epoch;
  logic [BANKS*MASK_BITS-1:0]     req_mask;
  logic [BANKS*SLOT_BITS-1:0]     req_slot;

  logic [BANKS-1:0]               bank_ready;
  logic [BANKS-1:0]               bank_hit_valid;
  logic [BANKS-1:0]               bank_hit_revoke;
  logic [BANKS*2-1:0]             bank_credit;
  logic [BANKS-1:0]               bank_miss_valid;
  logic [BANKS*PORT_BITS-1:0]     bank_miss_port;
  logic [BANKS*ID_BITS-1:0]       bank_miss_id;
  logic [BANKS-1:0]               bank_miss_epoch;
  logic [BANKS-1:0]               bank_miss_revoke;
  logic [BANKS-1:0]               bank_miss_credit;
  logic [BANKS-1:0]               bank_done_valid;
  logic [BANKS*SLOT_BITS-1:0]     bank_done_slot;
  logic [BANKS-1:0]               bank_done_error;
  logic [BANKS-1:0]               bank_fill_req;

  logic [PORTS-1:0]               evt_check;
  logic [PORTS-1:0]               evt_revoke;
  logic [PORTS-1:0]               evt_unchecked;
  logic [PORTS-1:0]               evt_hold;
  logic                           evt_free_ack;
  logic [BANKS-1:0]               evt_miss;
  logic [BANKS-1:0]               evt_read_error;
  logic [BANKS-1:0]               evt_write_error;

  // tied off until layout stitches the top's own chains
  assign scan_out[TOP_SCAN_CHAINS-1:0] = '0;

  // resets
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

  // registers
  cru_apb_bridge u_apb_bridge (
    .pclk(pclk),
    .presetn(presetn),
    .apb_rst(apb_rst),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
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

  // configuration edge registers
  always_ff @(posedge clk) begin
    order_enable <= cfg_enable;
    order_region_base <= cfg_region_base;
    order_region_limit <= cfg_region_limit;
  end

  // One copy of the tag base for each slice, placed near it. A single
  // register reached the four slices at the far ends of the die 56 ps late.
  always_ff @(posedge clk) begin
    for (int slice = 0; slice < SLICES; slice++) begin
      slice_tag_base[slice] <= cfg_tag_base;
    end
  end

  // write-hazard edge registers
  // Only a request transferred at the pins is passed on, and the hazard port
  // takes it whatever its own ready is by then, because its skid buffer
  // covers the extra cycle each way.
  always_ff @(posedge clk) begin
    if (rst) begin
      hazard_valid <= '0;
      whz0_ready <= 1'b0;
      whz1_ready <= 1'b0;
      whz0_grant <= 1'b0;
      whz1_grant <= 1'b0;
    end else begin
      hazard_valid <= {whz1_valid && whz1_ready, whz0_valid && whz0_ready};
      whz0_ready <= hazard_ready[0];
      whz1_ready <= hazard_ready[1];
      whz0_grant <= hazard_grant[0];
      whz1_grant <= hazard_grant[1];
    end
  end

  always_ff @(posedge clk) begin
    hazard_addr <= {whz1_addr, whz0_addr};
  end

  // check and order partition
  cru_order u_order (
    .clk(clk),
    .rst(order_rst),
    .scan_en(scan_en),
    .scan_in(scan_in[TOP_SCAN_CHAINS +: ORDER_SCAN_CHAINS]),
    .scan_out(scan_out[TOP_SCAN_CHAINS +: ORDER_SCAN_CHAINS]),
    .chk_valid({chk7_valid, chk6_valid, chk5_valid, chk4_valid, chk3_valid, chk2_valid, chk1_valid, chk0_valid}),
    .chk_ready({chk7_ready, chk6_ready, chk5_ready, chk4_ready, chk3_ready, chk2_ready, chk1_ready, chk0_ready}),
    .chk_cap({chk7_cap, chk6_cap, chk5_cap, chk4_cap, chk3_cap, chk2_cap, chk1_cap, chk0_cap}),
    .chk_tag({chk7_tag, chk6_tag, chk5_tag, chk4_tag, chk3_tag, chk2_tag, chk1_tag, chk0_tag}),
    .chk_id({chk7_id, chk6_id, chk5_id, chk4_id, chk3_id, chk2_id, chk1_id, chk0_id}),
    .chk_rsp_valid({chk7_rsp_valid, chk6_rsp_valid, chk5_rsp_valid, chk4_rsp_valid, chk3_rsp_valid, chk2_rsp_valid, chk1_rsp_valid, chk0_rsp_valid}),
    .chk_rsp_id({chk7_rsp_id, chk6_rsp_id, chk5_rsp_id, chk4_rsp_id, chk3_rsp_id, chk2_rsp_id, chk1_rsp_id, chk0_rsp_id}),
    .chk_rsp_revoke({chk7_rsp_revoke, chk6_rsp_revoke, chk5_rsp_revoke, chk4_rsp_revoke, chk3_rsp_revoke, chk2_rsp_revoke, chk1_rsp_revoke, chk0_rsp_revoke}),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_base(free_base),
    .free_len(free_len),
    .free_id(free_id),
    .free_ack_valid(free_ack_valid),
    .free_ack_id(free_ack_id),
    .free_ack_error(free_ack_error),
    .whz_valid(hazard_valid),
    .whz_ready(hazard_ready),
    .whz_addr(hazard_addr),
    .whz_grant(hazard_grant),
    .cfg_enable(order_enable),
    .cfg_region_base(order_region_base),
    .cfg_region_limit(order_region_limit),
    .lane_valid(lane_valid),
    .lane_set(lane_set),
    .lane_tag(lane_tag),
    .lane_nibble(lane_nibble),
    .lane_color(lane_color),
    .lane_id(lane_id),
    .lane_epoch(lane_epoch),
    .seq_set(seq_set),
    .seq_tag(seq_tag),
    .seq_mask(seq_mask),
    .seq_slot(seq_slot),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .bank_ready(bank_ready),
    .bank_hit_valid(bank_hit_valid),
    .bank_hit_revoke(bank_hit_revoke),
    .bank_credit(bank_credit),
    .bank_miss_valid(bank_miss_valid),
    .bank_miss_port(bank_miss_port),
    .bank_miss_id(bank_miss_id),
    .bank_miss_epoch(bank_miss_epoch),
    .bank_miss_revoke(bank_miss_revoke),
    .bank_done_valid(bank_done_valid),
    .bank_done_slot(bank_done_slot),
    .bank_done_error(bank_done_error),
    .bank_fill_req(bank_fill_req),
    .bank_miss_credit(bank_miss_credit),
    .status_idle(status_idle),
    .evt_check(evt_check),
    .evt_revoke(evt_revoke),
    .evt_unchecked(evt_unchecked),
    .evt_hold(evt_hold),
    .evt_free_ack(evt_free_ack)
  );

  // crossbar
  cru_crossbar u_crossbar (
    .clk(clk),
    .rst(rst),
    .lane_valid(lane_valid),
    .lane_set(lane_set),
    .lane_tag(lane_tag),
    .lane_nibble(lane_nibble),
    .lane_color(lane_color),
    .lane_id(lane_id),
    .lane_epoch(lane_epoch),
    .seq_set(seq_set),
    .seq_tag(seq_tag),
    .seq_mask(seq_mask),
    .seq_slot(seq_slot),
    .grant_valid(grant_valid),
    .grant_source(grant_source),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_set(req_set),
    .req_tag(req_tag),
    .req_nibble(req_nibble),
    .req_color(req_color),
    .req_port(req_port),
    .req_id(req_id),
    .req_epoch(req_epoch),
    .req_mask(req_mask),
    .req_slot(req_slot)
  );

  // slices
  cru_slice u_slice0 (
    .clk(clk),
    .rst(slice_rst[0]),
    .slice_index(2'd0),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_tag_base(slice_tag_base[0]),
    .init_start(init_start),
    .req_valid(req_valid[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_op(req_op[0*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .req_set(req_set[0*BANKS_PER_SLICE*SET_BITS +: BANKS_PER_SLICE*SET_BITS]),
    .req_tag(req_tag[0*BANKS_PER_SLICE*TAG_BITS +: BANKS_PER_SLICE*TAG_BITS]),
    .req_nibble(req_nibble[0*BANKS_PER_SLICE*NIBBLE_BITS +: BANKS_PER_SLICE*NIBBLE_BITS]),
    .req_color(req_color[0*BANKS_PER_SLICE*COLOR_BITS +: BANKS_PER_SLICE*COLOR_BITS]),
    .req_port(req_port[0*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .req_id(req_id[0*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .req_epoch(req_epoch[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_mask(req_mask[0*BANKS_PER_SLICE*MASK_BITS +: BANKS_PER_SLICE*MASK_BITS]),
    .req_slot(req_slot[0*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_ready(bank_ready[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_valid(bank_hit_valid[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_revoke(bank_hit_revoke[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_credit(bank_credit[0*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .rsp_miss_valid(bank_miss_valid[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_port(bank_miss_port[0*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .rsp_miss_id(bank_miss_id[0*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .rsp_miss_epoch(bank_miss_epoch[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_revoke(bank_miss_revoke[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .miss_credit(bank_miss_credit[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_valid(bank_done_valid[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_slot(bank_done_slot[0*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_done_error(bank_done_error[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_fill_req(bank_fill_req[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_miss(evt_miss[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_read_error(evt_read_error[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_write_error(evt_write_error[0*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .axi_awvalid(axi0_awvalid),
    .axi_awready(axi0_awready),
    .axi_awid(axi0_awid),
    .axi_awaddr(axi0_awaddr),
    .axi_wvalid(axi0_wvalid),
    .axi_wready(axi0_wready),
    .axi_wdata(axi0_wdata),
    .axi_bvalid(axi0_bvalid),
    .axi_bready(axi0_bready),
    .axi_bid(axi0_bid),
    .axi_bresp(axi0_bresp),
    .axi_arvalid(axi0_arvalid),
    .axi_arready(axi0_arready),
    .axi_arid(axi0_arid),
    .axi_araddr(axi0_araddr),
    .axi_rvalid(axi0_rvalid),
    .axi_rready(axi0_rready),
    .axi_rid(axi0_rid),
    .axi_rdata(axi0_rdata),
    .axi_rresp(axi0_rresp)
  );

  cru_slice u_slice1 (
    .clk(clk),
    .rst(slice_rst[1]),
    .slice_index(2'd1),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_tag_base(slice_tag_base[1]),
    .init_start(init_start),
    .req_valid(req_valid[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_op(req_op[1*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .req_set(req_set[1*BANKS_PER_SLICE*SET_BITS +: BANKS_PER_SLICE*SET_BITS]),
    .req_tag(req_tag[1*BANKS_PER_SLICE*TAG_BITS +: BANKS_PER_SLICE*TAG_BITS]),
    .req_nibble(req_nibble[1*BANKS_PER_SLICE*NIBBLE_BITS +: BANKS_PER_SLICE*NIBBLE_BITS]),
    .req_color(req_color[1*BANKS_PER_SLICE*COLOR_BITS +: BANKS_PER_SLICE*COLOR_BITS]),
    .req_port(req_port[1*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .req_id(req_id[1*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .req_epoch(req_epoch[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_mask(req_mask[1*BANKS_PER_SLICE*MASK_BITS +: BANKS_PER_SLICE*MASK_BITS]),
    .req_slot(req_slot[1*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_ready(bank_ready[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_valid(bank_hit_valid[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_revoke(bank_hit_revoke[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_credit(bank_credit[1*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .rsp_miss_valid(bank_miss_valid[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_port(bank_miss_port[1*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .rsp_miss_id(bank_miss_id[1*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .rsp_miss_epoch(bank_miss_epoch[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_revoke(bank_miss_revoke[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .miss_credit(bank_miss_credit[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_valid(bank_done_valid[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_slot(bank_done_slot[1*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_done_error(bank_done_error[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_fill_req(bank_fill_req[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_miss(evt_miss[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_read_error(evt_read_error[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_write_error(evt_write_error[1*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .axi_awvalid(axi1_awvalid),
    .axi_awready(axi1_awready),
    .axi_awid(axi1_awid),
    .axi_awaddr(axi1_awaddr),
    .axi_wvalid(axi1_wvalid),
    .axi_wready(axi1_wready),
    .axi_wdata(axi1_wdata),
    .axi_bvalid(axi1_bvalid),
    .axi_bready(axi1_bready),
    .axi_bid(axi1_bid),
    .axi_bresp(axi1_bresp),
    .axi_arvalid(axi1_arvalid),
    .axi_arready(axi1_arready),
    .axi_arid(axi1_arid),
    .axi_araddr(axi1_araddr),
    .axi_rvalid(axi1_rvalid),
    .axi_rready(axi1_rready),
    .axi_rid(axi1_rid),
    .axi_rdata(axi1_rdata),
    .axi_rresp(axi1_rresp)
  );

  cru_slice u_slice2 (
    .clk(clk),
    .rst(slice_rst[2]),
    .slice_index(2'd2),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_tag_base(slice_tag_base[2]),
    .init_start(init_start),
    .req_valid(req_valid[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_op(req_op[2*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .req_set(req_set[2*BANKS_PER_SLICE*SET_BITS +: BANKS_PER_SLICE*SET_BITS]),
    .req_tag(req_tag[2*BANKS_PER_SLICE*TAG_BITS +: BANKS_PER_SLICE*TAG_BITS]),
    .req_nibble(req_nibble[2*BANKS_PER_SLICE*NIBBLE_BITS +: BANKS_PER_SLICE*NIBBLE_BITS]),
    .req_color(req_color[2*BANKS_PER_SLICE*COLOR_BITS +: BANKS_PER_SLICE*COLOR_BITS]),
    .req_port(req_port[2*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .req_id(req_id[2*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .req_epoch(req_epoch[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_mask(req_mask[2*BANKS_PER_SLICE*MASK_BITS +: BANKS_PER_SLICE*MASK_BITS]),
    .req_slot(req_slot[2*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_ready(bank_ready[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_valid(bank_hit_valid[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_revoke(bank_hit_revoke[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_credit(bank_credit[2*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .rsp_miss_valid(bank_miss_valid[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_port(bank_miss_port[2*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .rsp_miss_id(bank_miss_id[2*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .rsp_miss_epoch(bank_miss_epoch[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_revoke(bank_miss_revoke[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .miss_credit(bank_miss_credit[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_valid(bank_done_valid[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_slot(bank_done_slot[2*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_done_error(bank_done_error[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_fill_req(bank_fill_req[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_miss(evt_miss[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_read_error(evt_read_error[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_write_error(evt_write_error[2*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .axi_awvalid(axi2_awvalid),
    .axi_awready(axi2_awready),
    .axi_awid(axi2_awid),
    .axi_awaddr(axi2_awaddr),
    .axi_wvalid(axi2_wvalid),
    .axi_wready(axi2_wready),
    .axi_wdata(axi2_wdata),
    .axi_bvalid(axi2_bvalid),
    .axi_bready(axi2_bready),
    .axi_bid(axi2_bid),
    .axi_bresp(axi2_bresp),
    .axi_arvalid(axi2_arvalid),
    .axi_arready(axi2_arready),
    .axi_arid(axi2_arid),
    .axi_araddr(axi2_araddr),
    .axi_rvalid(axi2_rvalid),
    .axi_rready(axi2_rready),
    .axi_rid(axi2_rid),
    .axi_rdata(axi2_rdata),
    .axi_rresp(axi2_rresp)
  );

  cru_slice u_slice3 (
    .clk(clk),
    .rst(slice_rst[3]),
    .slice_index(2'd3),
    .scan_en(scan_en),
    .scan_in(scan_in[SLICE_SCAN_BASE + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_SCAN_BASE + 3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .cfg_tag_base(slice_tag_base[3]),
    .init_start(init_start),
    .req_valid(req_valid[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_op(req_op[3*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .req_set(req_set[3*BANKS_PER_SLICE*SET_BITS +: BANKS_PER_SLICE*SET_BITS]),
    .req_tag(req_tag[3*BANKS_PER_SLICE*TAG_BITS +: BANKS_PER_SLICE*TAG_BITS]),
    .req_nibble(req_nibble[3*BANKS_PER_SLICE*NIBBLE_BITS +: BANKS_PER_SLICE*NIBBLE_BITS]),
    .req_color(req_color[3*BANKS_PER_SLICE*COLOR_BITS +: BANKS_PER_SLICE*COLOR_BITS]),
    .req_port(req_port[3*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .req_id(req_id[3*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .req_epoch(req_epoch[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .req_mask(req_mask[3*BANKS_PER_SLICE*MASK_BITS +: BANKS_PER_SLICE*MASK_BITS]),
    .req_slot(req_slot[3*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_ready(bank_ready[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_valid(bank_hit_valid[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_hit_revoke(bank_hit_revoke[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_credit(bank_credit[3*BANKS_PER_SLICE*2 +: BANKS_PER_SLICE*2]),
    .rsp_miss_valid(bank_miss_valid[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_port(bank_miss_port[3*BANKS_PER_SLICE*PORT_BITS +: BANKS_PER_SLICE*PORT_BITS]),
    .rsp_miss_id(bank_miss_id[3*BANKS_PER_SLICE*ID_BITS +: BANKS_PER_SLICE*ID_BITS]),
    .rsp_miss_epoch(bank_miss_epoch[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_miss_revoke(bank_miss_revoke[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .miss_credit(bank_miss_credit[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_valid(bank_done_valid[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_done_slot(bank_done_slot[3*BANKS_PER_SLICE*SLOT_BITS +: BANKS_PER_SLICE*SLOT_BITS]),
    .rsp_done_error(bank_done_error[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .rsp_fill_req(bank_fill_req[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_miss(evt_miss[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_read_error(evt_read_error[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .evt_write_error(evt_write_error[3*BANKS_PER_SLICE +: BANKS_PER_SLICE]),
    .axi_awvalid(axi3_awvalid),
    .axi_awready(axi3_awready),
    .axi_awid(axi3_awid),
    .axi_awaddr(axi3_awaddr),
    .axi_wvalid(axi3_wvalid),
    .axi_wready(axi3_wready),
    .axi_wdata(axi3_wdata),
    .axi_bvalid(axi3_bvalid),
    .axi_bready(axi3_bready),
    .axi_bid(axi3_bid),
    .axi_bresp(axi3_bresp),
    .axi_arvalid(axi3_arvalid),
    .axi_arready(axi3_arready),
    .axi_arid(axi3_arid),
    .axi_araddr(axi3_araddr),
    .axi_rvalid(axi3_rvalid),
    .axi_rready(axi3_rready),
    .axi_rid(axi3_rid),
    .axi_rdata(axi3_rdata),
    .axi_rresp(axi3_rresp)
  );

endmodule
