module cru_config
  import cru_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     access_valid,
  input  logic                     access_write,
  input  logic [APB_ADDR_BITS-1:APB_ADDR_LSB] access_address,
  input  logic [APB_DATA_BITS-1:0] access_write_data,
  output logic [APB_DATA_BITS-1:0] access_read_data,
  output logic                     access_error,

  input  logic                     status_idle,
  input  logic [BANKS-1:0]         bank_ready,
  input  logic [PORTS-1:0]         evt_check,
  input  logic [PORTS-1:0]         evt_revoke,
  input  logic [PORTS-1:0]         evt_unchecked,
  input  logic [PORTS-1:0]         evt_hold,
  input  logic                     evt_free_ack,
  input  logic [BANKS-1:0]         evt_miss,
  input  logic [BANKS-1:0]         evt_read_error,
  input  logic [BANKS-1:0]         evt_write_error,

  output logic                     cfg_enable,
  output logic [WORD_BITS-1:0]     cfg_region_base,
  output logic [WORD_BITS-1:0]     cfg_region_limit,
  output logic [GRANULE_BITS-1:0]  cfg_tag_base,
  output logic                     init_start
);

  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] CTRL = 10'h000;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] STATUS = 10'h001;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] REGION_BASE_LO = 10'h002;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] REGION_BASE_HI = 10'h003;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] REGION_LIMIT_LO = 10'h004;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] REGION_LIMIT_HI = 10'h005;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] TAG_BASE_LO = 10'h006;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] TAG_BASE_HI = 10'h007;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] CHECKS = 10'h008;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] REVOKES = 10'h009;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] UNCHECKED = 10'h00A;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] MISSES = 10'h00B;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] HOLDS = 10'h00C;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] FREES = 10'h00D;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] READ_ERRORS = 10'h00E;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] WRITE_ERRORS = 10'h00F;
  localparam logic [APB_ADDR_BITS-1:APB_ADDR_LSB] ID = 10'h03F;

  localparam logic [APB_DATA_BITS-1:0] ID_VALUE = 32'h4352_5501;

  localparam int HIGH_BITS = ADDR_BITS - APB_DATA_BITS;
  localparam int LOW_WORD_BITS = WORD_BITS - HIGH_BITS;
  localparam int LOW_GRANULE_BITS = GRANULE_BITS - HIGH_BITS;

  logic                        write;
  logic                        region_write;
  logic                        status_write;
  logic [LOW_WORD_BITS-1:0]    region_base_low;
  logic [HIGH_BITS-1:0]        region_base_high;
  logic [LOW_WORD_BITS-1:0]    region_limit_low;
  logic [HIGH_BITS-1:0]        region_limit_high;
  logic [LOW_GRANULE_BITS-1:0] tag_base_low;
  logic [HIGH_BITS-1:0]        tag_base_high;
  logic                        idle;
  logic                        banks_ready;
  logic                        read_error;
  logic                        write_error;

  logic [PORTS-1:0]            check_events;
  logic [PORTS-1:0]            revoke_events;
  logic [PORTS-1:0]            unchecked_events;
  logic [PORTS-1:0]            hold_events;
  logic                        free_events;
  logic [BANKS-1:0]            miss_events;
  logic [BANKS-1:0]            read_error_events;
  logic [BANKS-1:0]            write_error_events;

  logic [31:0]                 checks_count;
  logic [31:0]                 revokes_count;
  logic [31:0]                 unchecked_count;
  logic [31:0]                 misses_count;
  logic [31:0]                 holds_count;
  logic [31:0]                 frees_count;
  logic [31:0]                 read_errors_count;
  logic [31:0]                 write_errors_count;

  // decode
  always_comb begin
    case (access_address)
      CTRL, STATUS, REGION_BASE_LO, REGION_BASE_HI, REGION_LIMIT_LO, REGION_LIMIT_HI, TAG_BASE_LO, TAG_BASE_HI: access_error = 1'b0;
      CHECKS, REVOKES, UNCHECKED, MISSES, HOLDS, FREES, READ_ERRORS, WRITE_ERRORS, ID: access_error = access_write;
      default: access_error = 1'b1;
    endcase
  end

  assign write = access_valid && access_write && !access_error;
  assign status_write = write && (access_address == STATUS);
  assign region_write = write && (access_address inside {REGION_BASE_LO, REGION_BASE_HI, REGION_LIMIT_LO, REGION_LIMIT_HI, TAG_BASE_LO, TAG_BASE_HI});

  // control and region registers
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b0;
    end else if (write && access_address == CTRL) begin
      cfg_enable <= access_write_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_base_low <= '0;
    end else if (write && access_address == REGION_BASE_LO) begin
      region_base_low <= access_write_data[APB_DATA_BITS-1 -: LOW_WORD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_base_high <= '0;
    end else if (write && access_address == REGION_BASE_HI) begin
      region_base_high <= access_write_data[HIGH_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_limit_low <= '0;
    end else if (write && access_address == REGION_LIMIT_LO) begin
      region_limit_low <= access_write_data[APB_DATA_BITS-1 -: LOW_WORD_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      region_limit_high <= '0;
    end else if (write && access_address == REGION_LIMIT_HI) begin
      region_limit_high <= access_write_data[HIGH_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_base_low <= '0;
    end else if (write && access_address == TAG_BASE_LO) begin
      tag_base_low <= access_write_data[APB_DATA_BITS-1 -: LOW_GRANULE_BITS];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_base_high <= '0;
    end else if (write && access_address == TAG_BASE_HI) begin
      tag_base_high <= access_write_data[HIGH_BITS-1:0];
    end
  end

  assign cfg_region_base = {region_base_high, region_base_low};
  assign cfg_region_limit = {region_limit_high, region_limit_low};
  assign cfg_tag_base = {tag_base_high, tag_base_low};

  always_ff @(posedge clk) begin
    if (rst) begin
      init_start <= 1'b0;
    end else begin
      init_start <= region_write;
    end
  end

  // status
  always_ff @(posedge clk) begin
    if (rst) begin
      idle <= 1'b0;
      banks_ready <= 1'b0;
    end else begin
      idle <= status_idle;
      banks_ready <= &bank_ready;
    end
  end

  // A new error wins over a clear in the same cycle, so that no error is lost.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_error <= 1'b0;
      write_error <= 1'b0;
    end else begin
      read_error <= (read_error && !(status_write && access_write_data[2])) || (|read_error_events);
      write_error <= (write_error && !(status_write && access_write_data[3])) || (|write_error_events);
    end
  end

  // event inputs
  always_ff @(posedge clk) begin
    if (rst) begin
      check_events <= '0;
      revoke_events <= '0;
      unchecked_events <= '0;
      hold_events <= '0;
      free_events <= 1'b0;
      miss_events <= '0;
      read_error_events <= '0;
      write_error_events <= '0;
    end else begin
      check_events <= evt_check;
      revoke_events <= evt_revoke;
      unchecked_events <= evt_unchecked;
      hold_events <= evt_hold;
      free_events <= evt_free_ack;
      miss_events <= evt_miss;
      read_error_events <= evt_read_error;
      write_error_events <= evt_write_error;
    end
  end

  // counters
  cru_event_counter #(
    .EVENTS(PORTS)
  ) u_checks (
    .clk(clk),
    .rst(rst),
    .events(check_events),
    .count(checks_count)
  );

  cru_event_counter #(
    .EVENTS(PORTS)
  ) u_revokes (
    .clk(clk),
    .rst(rst),
    .events(revoke_events),
    .count(revokes_count)
  );

  cru_event_counter #(
    .EVENTS(PORTS)
  ) u_unchecked (
    .clk(clk),
    .rst(rst),
    .events(unchecked_events),
    .count(unchecked_count)
  );

  cru_event_counter #(
    .EVENTS(BANKS)
  ) u_misses (
    .clk(clk),
    .rst(rst),
    .events(miss_events),
    .count(misses_count)
  );

  cru_event_counter #(
    .EVENTS(PORTS)
  ) u_holds (
    .clk(clk),
    .rst(rst),
    .events(hold_events),
    .count(holds_count)
  );

  cru_event_counter #(
    .EVENTS(1),
    .SUM_BITS(1)
  ) u_frees (
    .clk(clk),
    .rst(rst),
    .events(free_events),
    .count(frees_count)
  );

  cru_event_counter #(
    .EVENTS(BANKS)
  ) u_read_errors (
    .clk(clk),
    .rst(rst),
    .events(read_error_events),
    .count(read_errors_count)
  );

  cru_event_counter #(
    .EVENTS(BANKS)
  ) u_write_errors (
    .clk(clk),
    .rst(rst),
    .events(write_error_events),
    .count(write_errors_count)
  );

  // read data
  always_comb begin
    case (access_address)
      CTRL: access_read_data = APB_DATA_BITS'(cfg_enable);
      STATUS: access_read_data = APB_DATA_BITS'({write_error, read_error, banks_ready, idle});
      REGION_BASE_LO: access_read_data = {region_base_low, 9'b0};
      REGION_BASE_HI: access_read_data = APB_DATA_BITS'(region_base_high);
      REGION_LIMIT_LO: access_read_data = {region_limit_low, 9'b0};
      REGION_LIMIT_HI: access_read_data = APB_DATA_BITS'(region_limit_high);
      TAG_BASE_LO: access_read_data = {tag_base_low, 4'b0};
      TAG_BASE_HI: access_read_data = APB_DATA_BITS'(tag_base_high);
      CHECKS: access_read_data = checks_count;
      REVOKES: access_read_data = revokes_count;
      UNCHECKED: access_read_data = unchecked_count;
      MISSES: access_read_data = misses_count;
      HOLDS: access_read_data = holds_count;
      FREES: access_read_data = frees_count;
      READ_ERRORS: access_read_data = read_errors_count;
      WRITE_ERRORS: access_read_data = write_errors_count;
      ID: access_read_data = ID_VALUE;
      default: access_read_data = '0;
    endcase
  end

endmodule
