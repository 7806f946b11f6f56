module cru_writeback_buffer
  import cru_pkg::*;
#(
  localparam int LINE_BITS = TAG_BITS + SET_BITS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  input  logic                 push_valid,
  input  logic [LINE_BITS-1:0] push_line,
  input  logic [DATA_BITS-1:0] push_data,
  input  logic [SLOT_BITS-1:0] push_slot,

  input  logic [LINE_BITS-1:0] forward_line,
  output logic                 forward_hit,
  output logic [DATA_BITS-1:0] forward_data,

  output logic                 write_valid,
  output logic [LINE_BITS-1:0] write_line,
  output logic [DATA_BITS-1:0] write_data,
  input  logic                 write_grant,

  input  logic                 done_valid,
  output logic [SLOT_BITS-1:0] done_slot
);

  localparam int POINTER_BITS = $clog2(WRITEBACK_ENTRIES);

  logic [WRITEBACK_ENTRIES-1:0] entry_valid;
  logic [WRITEBACK_ENTRIES-1:0] entry_sent;
  logic [LINE_BITS-1:0]         entry_line [WRITEBACK_ENTRIES];
  logic [SLOT_BITS-1:0]         entry_slot [WRITEBACK_ENTRIES];
  logic [DATA_BITS-1:0]         entry_data [WRITEBACK_ENTRIES];
  logic [POINTER_BITS-1:0]      push_pointer;
  logic [POINTER_BITS-1:0]      send_pointer;
  logic [POINTER_BITS-1:0]      pop_pointer;

  // entry state
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_sent <= '0;
      push_pointer <= '0;
      send_pointer <= '0;
      pop_pointer <= '0;
    end else begin
      if (push_valid) begin
        entry_valid[push_pointer] <= 1'b1;
        entry_sent[push_pointer] <= 1'b0;
        push_pointer <= push_pointer + 1'b1;
      end
      if (write_valid && write_grant) begin
        entry_sent[send_pointer] <= 1'b1;
        send_pointer <= send_pointer + 1'b1;
      end
      if (done_valid) begin
        entry_valid[pop_pointer] <= 1'b0;
        pop_pointer <= pop_pointer + 1'b1;
      end
    end
  end

  // entry contents
  for (genvar index = 0; index < WRITEBACK_ENTRIES; index++) begin : g_entry
    logic                 load;
    logic                 gated_clk;
    logic [LINE_BITS-1:0] line;
    logic [SLOT_BITS-1:0] slot;
    logic [DATA_BITS-1:0] data;

    assign load = push_valid && push_pointer == POINTER_BITS'(index);

    cru_clock_gate u_gate (
      .clk(clk),
      .enable(load),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      line <= push_line;
      slot <= push_slot;
      data <= push_data;
    end

    assign entry_line[index] = line;
    assign entry_slot[index] = slot;
    assign entry_data[index] = data;
  end

  // oldest unsent entry
  assign write_valid = entry_valid[send_pointer] && !entry_sent[send_pointer];
  assign write_line = entry_line[send_pointer];
  assign write_data = entry_data[send_pointer];

  assign done_slot = entry_slot[pop_pointer];

  // newest entry of a line
  // The entry just before the push pointer is the newest, so an entry's age
  // rank is its distance from the push pointer.
  logic [WRITEBACK_ENTRIES-1:0] forward_match;
  logic [WRITEBACK_ENTRIES-1:0] forward_select;

  always_comb begin
    for (int index = 0; index < WRITEBACK_ENTRIES; index++) begin
      forward_match[index] = entry_valid[index] && entry_line[index] == forward_line;
    end
    for (int index = 0; index < WRITEBACK_ENTRIES; index++) begin
      forward_select[index] = forward_match[index];
      for (int other = 0; other < WRITEBACK_ENTRIES; other++) begin
        if (forward_match[other]
            && POINTER_BITS'(POINTER_BITS'(other) - push_pointer)
               > POINTER_BITS'(POINTER_BITS'(index) - push_pointer)) begin
          forward_select[index] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    forward_data = '0;
    for (int index = 0; index < WRITEBACK_ENTRIES; index++) begin
      forward_data = forward_data | ({DATA_BITS{forward_select[index]}} & entry_data[index]);
    end
  end

  assign forward_hit = |forward_match;

endmodule
