// Reset synchroniser with a plain output flop, one per clock domain.
module cpr_rst_sync (
  // CLOCK AND RESET
  input  logic clk,
  input  logic rst_n,
  // TEST
  input  logic test_mode,
  // RELEASE HOLD
  input  logic hold,
  // SYNCHRONOUS RESET
  output logic rst
);

  logic [1:0] release_stages;
  logic       release_n;

  // SYNCHRONISER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      release_stages <= 2'b00;
    else
      release_stages <= {release_stages[0], 1'b1};
  end

  // TEST BYPASS
  assign release_n = test_mode ? rst_n : release_stages[1];

  // PLAIN FLOP
  // The domain's reset comes from this flop, so assertion is timed to the
  // clock as well as release. It has no reset of its own. Once asserted it
  // stays asserted while hold is high, after the synchroniser has released.
  always_ff @(posedge clk) begin
    rst <= ~release_n | (rst & hold);
  end

endmodule
