// ============================================================================
// agg_revision.sv : revision value on tie cells of its own
// ============================================================================
module agg_revision #(
  parameter logic [15:0] VALUE = 16'h0000
) (
  output logic [15:0] value
);

  // Every bit has a high and a low tie, and the one that it does not read
  // stays beside it, so that a new value is a change of one wire a bit.
  for (genvar index = 0; index < 16; index++) begin : g_bit
    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_R u_tie_high (
      .H (high)
    );

    TIELOx1_ASAP7_75t_R u_tie_low (
      .L (low)
    );

    assign value[index] = VALUE[index] ? high : low;
  end

endmodule
