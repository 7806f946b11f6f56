module cru_pending_match (
  input  logic [23:0]      entry_valid,
  input  logic [24*37-1:0] entry_start,
  input  logic [24*37-1:0] entry_end,
  input  logic [8*36-1:0]  check_granule,
  input  logic [2*34-1:0]  hazard_line,
  output logic [7:0]       check_hold,
  output logic [1:0]       hazard_hold
);

  localparam int ENTRIES = 24;
  localparam int CHECKS = 8;
  localparam int HAZARDS = 2;

  // check holds
  for (genvar p = 0; p < CHECKS; p++) begin : g_check
    logic [36:0]        granule;
    logic [ENTRIES-1:0] in_range;

    assign granule = {1'b0, check_granule[p*36 +: 36]};

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign in_range[e] = entry_valid[e] && (entry_start[e*37 +: 37] <= granule) && (granule < entry_end[e*37 +: 37]);
    end

    assign check_hold[p] = |in_range;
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
