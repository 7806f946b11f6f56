module cru_version_bump
  import cru_pkg::*;
(
  input  logic [DATA_BITS-1:0] data,
  input  logic [MASK_BITS-1:0] mask,
  output logic [DATA_BITS-1:0] bumped
);

  localparam int VERSION_BITS = DATA_BITS / MASK_BITS;

  for (genvar granule = 0; granule < MASK_BITS; granule++) begin : g_granule
    assign bumped[granule*VERSION_BITS +: VERSION_BITS] =
        data[granule*VERSION_BITS +: VERSION_BITS] + VERSION_BITS'(mask[granule]);
  end

endmodule
