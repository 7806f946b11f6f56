module cru_pending_match (
  input  logic             clk,
  input  logic [23:0]      entry_valid,
  input  logic [24*37-1:0] entry_start,
  input  logic [24*37-1:0] entry_end,
  input  logic [23:0]      entry_load,
  input  logic [35:0]      load_start,
  input  logic [35:0]      load_end,
  input  logic [7:0]       check_load,
  input  logic [8*4*36-1:0] check_next_granule,
  input  logic [8*36-1:0]  check_granule,
  input  logic [2*34-1:0]  hazard_line,
  output logic [7:0]       check_hold,
  output logic [1:0]       hazard_hold
);

  localparam int ENTRIES = 24;
  localparam int CHECKS = 8;
  localparam int HAZARDS = 2;
  localparam int NEXT_COPIES = 4;
  localparam int COPY_ENTRIES = ENTRIES / NEXT_COPIES;

  // check holds
  //
  // The range compare is done a cycle early, on the granule that stage 2 takes
  // next and the ranges that the entries hold next, and is registered, so the
  // hold is only the valid entries' OR. An entry loaded this cycle is compared
  // through its new range. If stage 2 keeps its granule in that cycle, its
  // compare with the new range is registered apart and replaces the entry's
  // result in the next cycle, so the late stage 2 load never selects between
  // two compares of the new range. Each copy of the next granule serves six
  // entries.
  logic [ENTRIES-1:0] entry_load_q;

  always_ff @(posedge clk) begin
    entry_load_q <= entry_load;
  end

  for (genvar p = 0; p < CHECKS; p++) begin : g_check
    logic [36:0]        granule;
    logic [36:0]        next_granule [NEXT_COPIES];
    logic [ENTRIES-1:0] next_in_range;
    logic               next_in_load;
    logic               kept_in_load;
    logic [ENTRIES-1:0] in_range;
    logic               kept_in_load_q;
    logic               check_load_q;
    logic [ENTRIES-1:0] fixed_in_range;

    assign granule = {1'b0, check_granule[p*36 +: 36]};
    for (genvar c = 0; c < NEXT_COPIES; c++) begin : g_copy
      assign next_granule[c] = {1'b0, check_next_granule[(p*NEXT_COPIES+c)*36 +: 36]};
    end

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign next_in_range[e] = (entry_start[e*37 +: 37] <= next_granule[e/COPY_ENTRIES]) &&
                                (next_granule[e/COPY_ENTRIES] < entry_end[e*37 +: 37]);
    end

    assign next_in_load = ({1'b0, load_start} <= next_granule[NEXT_COPIES-1]) &&
                          (next_granule[NEXT_COPIES-1] < {1'b0, load_end});
    assign kept_in_load = ({1'b0, load_start} <= granule) && (granule < {1'b0, load_end});

    always_ff @(posedge clk) begin
      kept_in_load_q <= kept_in_load;
      check_load_q <= check_load[p];
    end

    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        fixed_in_range[e] = (entry_load_q[e] && !check_load_q) ? kept_in_load_q : in_range[e];
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (!check_load[p]) begin
          in_range[e] <= fixed_in_range[e];
        end else if (entry_load[e]) begin
          in_range[e] <= next_in_load;
        end else begin
          in_range[e] <= next_in_range[e];
        end
      end
    end

    assign check_hold[p] = |(entry_valid & fixed_in_range);
  end

  // hazard holds
  // line L holds granules 4L to 4L+3 and meets [start, end) when
  // start / 4 <= L and 4L < end, which needs no adder
  for (genvar h = 0; h < HAZARDS; h++) begin : g_hazard
    logic [33:0]        line;
    logic [36:0]        first_granule;
    logic [ENTRIES-1:0] overlap;

    assign line = hazard_line[h*34 +: 34];
    assign first_granule = {1'b0, line, 2'b00};

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign overlap[e] = entry_valid[e] && (entry_start[e*37+2 +: 35] <= {1'b0, line}) && (first_granule < entry_end[e*37 +: 37]);
    end

    assign hazard_hold[h] = |overlap;
  end

endmodule
