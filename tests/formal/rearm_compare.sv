// Re-arm compare of the slip detector against a copy with one difference bit inverted.
module rearm_compare #(
  parameter int FLIPPED_BIT = 7
) (
  input  logic signed [23:0] difference,
  output logic               same
);

  logic signed [23:0] flipped;

  assign flipped = difference ^ (24'sd1 << FLIPPED_BIT);
  assign same    = (difference < 24'sh10_0000) == (flipped < 24'sh10_0000);

endmodule
